  // BACKGROUND TRAFFIC
  bit generating = 1'b0;
  bucket_t traffic_buckets [$];
  logic [23:0] traffic_tags [$];
  int insert_percent = 40;
  int fresh_percent = 0;          // requests to a bucket never used before
  int empty_location_percent = 2;

  // Sets 0 to 15 hold the warm buckets and sets 96 to 127 the lock table cases, so fresh buckets stay clear of them.
  function automatic bucket_t fresh_bucket(int slice = -1);
    int set = int'(random_below(208));
    set = set < 80 ? 16 + set : 48 + set;
    return bucket_of(slice < 0 ? int'(random_below(8)) : slice, set, int'(random_word()));
  endfunction

  function automatic void make_pool(int buckets, int sets, int tags);
    bucket_t homes [$];
    traffic_buckets.delete();
    traffic_tags.delete();
    for (int index = 0; index < sets; index++) begin
      homes.push_back(fresh_bucket());
    end
    for (int index = 0; index < buckets; index++) begin
      bucket_t home = homes[index % sets];
      traffic_buckets.push_back(bucket_of(slice_of(home), set_of(home), int'(random_word())));
    end
    for (int index = 0; index < tags; index++) begin
      traffic_tags.push_back(24'(random_word()));
    end
  endfunction

  function automatic request_t random_request();
    bucket_t bucket;
    logic [27:0] location = chance(empty_location_percent) ? 28'h0 : new_location();
    if (traffic_buckets.size() == 0 || chance(fresh_percent)) begin
      bucket = fresh_bucket();
    end else begin
      bucket = traffic_buckets[random_below(traffic_buckets.size())];
    end
    return make_request(chance(insert_percent), bucket, traffic_tags[random_below(traffic_tags.size())],
                        live_epoch(), location, 6'(random_below(64)));
  endfunction

  task automatic run_generator();
    forever begin
      @(negedge clk);
      if (generating) begin
        for (int lane = 0; lane < 2; lane++) begin
          while (pending[lane].size() < 3) begin
            pending[lane].push_back(random_request());
          end
        end
      end
    end
  endtask

  task automatic stop_traffic();
    generating = 1'b0;
    wait_responses();
  endtask

  function automatic void random_backpressure(int low);
    valid_percent[0] = random_range(low, 100);
    valid_percent[1] = random_range(low, 100);
    rsp_ready_percent[0] = random_range(low, 100);
    rsp_ready_percent[1] = random_range(low, 100);
    u_memory.ready_percent = random_range(low, 100);
    u_memory.gap_percent = random_range(0, 100 - low);
  endfunction

  function automatic void no_backpressure();
    valid_percent = '{100, 100};
    rsp_ready_percent = '{100, 100};
    u_memory.ready_percent = 100;
    u_memory.gap_percent = 0;
  endfunction

  // A random row of live, expired and empty entries.
  function automatic row_t random_row(logic [23:0] partial_tags [$]);
    row_t row;
    for (int way = 0; way < 4; way++) begin
      logic [5:0] epoch = chance(70) ? live_epoch() : software_floor + 6'(random_range(32, 63));
      logic [27:0] location = chance(10) ? 28'h0 : new_location();
      row[64*way +: 64] = make_entry(partial_tags[random_below(partial_tags.size())], 6'(random_below(64)), epoch,
                                     location);
    end
    return row;
  endfunction

  // Software clears every entry that is empty under either floor, so that none comes back into the window.
  function automatic void clear_expired(logic [5:0] new_floor);
    foreach (dram[bucket]) begin
      row_t row = dram[bucket];
      for (int way = 0; way < 4; way++) begin
        entry_t entry = row[64*way +: 64];
        logic [5:0] old_age = entry.epoch - software_floor;
        logic [5:0] new_age = entry.epoch - new_floor;
        if (old_age >= 6'd32 || new_age >= 6'd32) begin
          row[64*way +: 64] = '0;
        end
      end
      edit_dram(bucket, row);
    end
  endfunction

  task automatic finish_with_flush(string what);
    stop_traffic();
    drain();
    flush();
    compare_dram(what);
  endtask

  task automatic check_hold_count(longint base, longint delta, string what);
    logic [31:0] now;
    reg_read(REG_HOLD_COUNT, now);
    if (longint'(now) - base != delta) begin
      bench_fail($sformatf("%s: HOLD_COUNT rose by %0d, expected %0d", what, longint'(now) - base, delta));
    end
  endtask

  // Warm buckets in slices 1 to 7, for hits beside the slice under test.
  bucket_t warm [8];

  task automatic warm_up();
    for (int slice = 1; slice < 8; slice++) begin
      warm[slice] = bucket_of(slice, slice, int'(random_word()));
      send(slice % 2, 1'b1, warm[slice], 24'(random_word()));
    end
    wait_responses();
  endtask

  function automatic void send_hits(int lane, int count);
    for (int index = 0; index < count; index++) begin
      send(lane, chance(30), warm[1 + random_below(7)], 24'(random_word()));
    end
  endfunction

  // The lock of a bucket is certain once its fill read or its writeback has reached the link.
  task automatic wait_fill_read(bucket_t bucket, int reads_before, string what);
    for (int waited = 0; u_memory.read_count(bucket) == reads_before; waited++) begin
      if (waited > 400) begin
        bench_fail($sformatf("%s: no fill read of bucket 0x%07h", what, bucket));
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_link_reads(int count, string what);
    for (int waited = 0; u_memory.reads < count; waited++) begin
      if (waited > 400) begin
        bench_fail($sformatf("%s: %0d link reads, expected %0d", what, u_memory.reads, count));
      end
      wait_cycles(1);
    end
  endtask

  // Exactly one fill crosses the link, the oldest, once it is due.
  task automatic release_one_fill();
    int taken = u_memory.fills;
    u_memory.fills_held = 1'b0;
    while (!u_memory.offering && u_memory.fills == taken) begin
      wait_cycles(1);
    end
    u_memory.fills_held = 1'b1;
    while (u_memory.fills == taken) begin
      wait_cycles(1);
    end
  endtask

  // A fresh bucket of the slice in a set that none of the given buckets uses.
  function automatic bucket_t bucket_apart(int slice, bucket_t others [$]);
    bucket_t bucket;
    bit clash;
    do begin
      bucket = fresh_bucket(slice);
      clash = 1'b0;
      foreach (others[index]) begin
        clash |= set_of(others[index]) == set_of(bucket);
      end
    end while (clash);
    return bucket;
  endfunction

  task automatic wait_writeback_offered(bucket_t bucket, string what);
    for (int waited = 0; !(mem_req_valid && mem_req_data[287:284] == MEM_OP_WRITE &&
                           mem_req_data[283:256] == bucket); waited++) begin
      if (waited > 400) begin
        bench_fail($sformatf("%s: no writeback of bucket 0x%07h offered on the link", what, bucket));
      end
      wait_cycles(1);
    end
  endtask

  // Inserts that arrive while their bucket's writeback waits on a stalled link.
  task automatic held_behind_writeback(bit both_lanes, string what);
    bucket_t victim = fresh_bucket(0);
    bucket_t other = bucket_of(0, set_of(victim), int'(random_word()));
    logic [23:0] tag = 24'(random_word());
    logic [31:0] holds;
    send(0, 1'b1, victim, tag);
    wait_responses();
    reg_read(REG_HOLD_COUNT, holds);
    u_memory.link_stalled = 1'b1;
    send(0, 1'b0, other, 24'(random_word()));
    wait_writeback_offered(victim, what);
    send(1, 1'b1, victim, 24'(random_word()));
    wait_cycles(2);
    send(both_lanes ? 0 : 1, 1'b0, victim, tag);
    send(1, 1'b1, victim, tag);
    send_hits(0, 4);
    send_hits(1, 4);
    wait_open_at_most(4, 400, {what, ": lanes go on past inserts held behind a writeback"});
    u_memory.link_stalled = 1'b0;
    wait_responses();
    check_hold_count(longint'(holds), 3, what);
    send(0, 1'b0, victim, tag);
    send(1, 1'b0, other, tag);
    wait_responses();
  endtask

  // The insert to X waits in the hold buffer for X's fill, which comes last, behind inserts to other
  // locked buckets that take the first hold buffer entries. Probes of X sent after each of the other
  // fills must find X's insert still held and go in behind it.
  task automatic held_across_fills(int ahead);
    bucket_t others [$];
    bucket_t target = fresh_bucket(0);
    logic [23:0] tag = 24'(random_word());
    logic [31:0] holds;
    int held = 1;
    int reads;
    for (int index = 0; index < (ahead > 2 ? ahead : 2); index++) begin
      others.push_back(fresh_bucket(1 + index % 7));
    end
    reg_read(REG_HOLD_COUNT, holds);
    u_memory.fills_held = 1'b1;
    foreach (others[index]) begin
      reads = u_memory.read_count(others[index]);
      send(index % 2, 1'b0, others[index], 24'(random_word()));
      wait_fill_read(others[index], reads, "held across fills");
    end
    reads = u_memory.read_count(target);
    send(0, 1'b0, target, 24'(random_word()));
    wait_fill_read(target, reads, "held across fills");
    for (int index = 0; index < ahead; index++) begin
      send(index % 2, 1'b1, others[index], 24'(random_word()));
      wait_cycles(2);
    end
    send(1, 1'b1, target, tag);
    wait_cycles(10);

    foreach (others[index]) begin
      send(0, 1'b0, others[index], 24'(random_word()));
      send(1, 1'b0, others[index], 24'(random_word()));
      held += index < ahead ? 2 : 0;
      send_hits(0, 2);
      send_hits(1, 2);
      wait_cycles(20);
      release_one_fill();
      wait_cycles(20);
      send(index % 2, 1'b0, target, tag);
      held++;
      wait_cycles(10);
    end
    u_memory.fills_held = 1'b0;
    wait_responses();
    check_hold_count(longint'(holds), ahead + held,
                     $sformatf("probes behind an insert held across other fills, %0d ahead", ahead));
  endtask

  // ORDER OF REQUESTS THAT MEET
  // Responses of two slices wait on one lane, four in each slice's queue and more in the slices. Once the
  // lane is ready the two slices take turns.
  task automatic responses_take_turns(int lane, int first, int second);
    bucket_t cached [2];
    int start;
    cached[0] = fresh_bucket(first);
    cached[1] = fresh_bucket(second);
    touch(cached[0]);
    touch(cached[1]);
    rsp_ready_percent[lane] = 0;
    wait_cycles(2);
    foreach (cached[index]) begin
      repeat (2 * RSP_QUEUE_DEPTH) begin
        send(lane, 1'b0, cached[index], 24'(random_word()));
      end
    end
    wait_open_at_most(4 * RSP_QUEUE_DEPTH, 200, "responses held on one lane");
    wait_cycles(50);
    start = response_slices[lane].size();
    rsp_ready_percent[lane] = 100;
    wait_responses();
    for (int index = start + 1; index < start + 2 * RSP_QUEUE_DEPTH; index++) begin
      if (response_slices[lane][index] == response_slices[lane][index - 1]) begin
        bench_fail($sformatf("lane %0d: slice %0d sent two responses in a row, slices %0d and %0d both waiting",
                             lane, response_slices[lane][index], first, second));
      end
    end
  endtask

  // A lane 0 probe misses and waits for its fill while lane 0's response queue of that slice is full.
  // Once the fill is in, a lane 1 insert with the probe's partial tag follows, and lane 0 is let go in
  // the same cycle or later. The probe was accepted first, so it must answer MISS and the insert
  // INSERTED.
  task automatic insert_beside_held_replay(int slice, int delay, int credit_delay);
    bucket_t cached = fresh_bucket(slice);
    bucket_t target = bucket_of(slice, set_of(cached), int'(random_word()));
    bucket_t other = bucket_apart(slice, '{cached});
    logic [23:0] tag = 24'(random_word());
    int reads;
    touch(cached);
    touch(other);

    u_memory.fills_held = 1'b1;
    reads = u_memory.read_count(target);
    send(0, 1'b0, target, tag);
    wait_fill_read(target, reads, "probe beside a held replay");
    rsp_ready_percent[0] = 0;
    wait_cycles(2);
    repeat (RSP_QUEUE_DEPTH + 1) begin
      send(0, 1'b0, other, 24'(random_word()));
    end
    wait_open_at_most(RSP_QUEUE_DEPTH + 2, 200, "lane 0 responses held");
    wait_cycles(20);

    release_one_fill();
    wait_cycles(delay);
    send(1, 1'b1, target, tag);
    wait_cycles(credit_delay);
    rsp_ready_percent[0] = 100;
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  task automatic test_order();
    bucket_t first;
    bucket_t second;
    logic [23:0] tag;
    software_start();

    // two lanes to one bucket in one cycle
    for (int round = 0; round < 16; round++) begin
      first = fresh_bucket();
      tag = 24'(random_word());
      if (round[2]) begin
        touch(first);
      end
      send_pair(round[0], first, tag, round[1], first, round[3] ? tag : 24'(random_word()),
                "two lanes to one bucket");
      send_pair(1'b0, first, tag, 1'b1, first, tag, "two lanes to one bucket, read back");
    end

    // two lanes to one set in one cycle
    for (int round = 0; round < 8; round++) begin
      first = fresh_bucket();
      second = bucket_of(slice_of(first), set_of(first), int'(random_word()));
      tag = 24'(random_word());
      if (round[2]) begin
        touch(round[0] ? second : first);
      end
      send_pair(round[0], first, tag, round[1], second, tag, "two lanes to one set");
      send_pair(1'b0, first, tag, 1'b0, second, tag, "two lanes to one set, read back");
    end

    // insert and probe in flight together
    for (int gap = 0; gap < 8; gap++) begin
      for (int variant = 0; variant < 4; variant++) begin
        first = fresh_bucket();
        tag = 24'(random_word());
        if (variant[0]) begin
          touch(first);
        end
        send(0, 1'b1, first, tag);
        wait_cycles(gap);
        send(variant[1], 1'b0, first, tag);
        send(1, 1'b1, first, tag);
        send(0, 1'b1, bucket_of(slice_of(first), set_of(first), int'(random_word())), tag);
        wait_responses();
      end
    end

    // an insert behind a probe whose replay waits for a response credit
    for (int delay = 0; delay < 6; delay++) begin
      insert_beside_held_replay(delay, delay, delay % 2 == 0 ? 0 : 4);
    end

    // back-to-back requests to one set, through the bypass
    for (int round = 0; round < 8; round++) begin
      logic [23:0] tags [3];
      first = fresh_bucket();
      second = bucket_of(slice_of(first), set_of(first), int'(random_word()));
      for (int index = 0; index < 3; index++) begin
        tags[index] = 24'(random_word());
      end
      touch(first);
      for (int index = 0; index < 12; index++) begin
        send(round % 2, random_below(2) == 0, random_below(4) == 0 ? second : first, tags[random_below(3)],
             6'(random_below(32)));
      end
      wait_responses();
    end

    // responses of two slices on one lane
    for (int lane = 0; lane < 2; lane++) begin
      responses_take_turns(lane, 0, 5);
      responses_take_turns(lane, 7, 2);
    end

    finish_with_flush("order");
  endtask

  // HELD REQUESTS AND THE LOCK TABLE
  // Fillers in four other slices take every lock entry, then two slices each queue a tracking entry's
  // worth of misses. As the fillers' fills free one entry at a time, the two slices must take turns.
  // Each time the second slice has been granted, a lone miss of a third, lower slice is sent, so that it
  // turns up while the first slice holds the next grant. It must not take the second slice's turn.
  task automatic notices_take_turns(int first, int second, int late);
    bucket_t buckets [$];
    int slices [2] = '{first, second};
    int start;
    int late_misses = 0;
    int turns [$];
    u_memory.fills_held = 1'b1;
    for (int slice = 0; slice < 8 && buckets.size() < LOCK_ENTRIES; slice++) begin
      if (slice != first && slice != second && slice != late) begin
        for (int index = 0; index < LOCK_ENTRIES / 4; index++) begin
          buckets.push_back(bucket_of(slice, 96 + index, int'(random_word())));
        end
      end
    end
    foreach (buckets[index]) begin
      send(index % 2, 1'b0, buckets[index], 24'(random_word()));
    end
    wait_link_reads(u_memory.reads + LOCK_ENTRIES, "lock table filled");
    for (int index = 0; index < track_depth; index++) begin
      foreach (slices[lane]) begin
        send(lane, 1'b0, bucket_of(slices[lane], 105 + index, int'(random_word())), 24'(random_word()));
      end
    end
    wait_cycles(100);

    start = u_memory.read_order.size();
    repeat (LOCK_ENTRIES / 2) begin
      release_one_fill();
      wait_cycles(15);
      if (late >= 0 && slice_of(u_memory.read_order[$]) == second) begin
        send(0, 1'b0, bucket_of(late, 105 + late_misses, int'(random_word())), 24'(random_word()));
        late_misses++;
      end
      wait_cycles(25);
    end
    for (int index = start; index < u_memory.read_order.size(); index++) begin
      if (slice_of(u_memory.read_order[index]) != late) begin
        turns.push_back(slice_of(u_memory.read_order[index]));
      end
    end
    for (int index = 1; index < turns.size(); index++) begin
      if (turns[index] == turns[index - 1]) begin
        bench_fail($sformatf("slices %0d and %0d wait for lock entries, and slice %0d was granted twice in a row",
                             first, second, turns[index]));
      end
    end
    if (u_memory.read_order.size() - start != LOCK_ENTRIES / 2) begin
      bench_fail($sformatf("%0d fill reads after %0d lock entries were freed", u_memory.read_order.size() - start,
                           LOCK_ENTRIES / 2));
    end
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  // The insert lane fills the hold buffer with inserts to eight buckets whose fills are held, then sends
  // an insert to a ninth locked bucket of slice 0, which must wait for a free entry. The other lane probes
  // a cached bucket of slice 0 beside it. The probe is to another bucket, so it must not wait behind the
  // stalled insert and hits in 9 cycles. The block must be drained with nothing cached on entry.
  task automatic hit_beside_full_hold_buffer(int insert_lane);
    int probe_lane = 1 - insert_lane;
    bucket_t cached = bucket_of(0, 201, int'(random_word()));
    bucket_t locked [9];
    logic [23:0] tag = 24'(random_word());
    logic [31:0] holds;
    longint probe_cycle;
    longint hits;
    int reads;
    string what = $sformatf("lane %0d probe of a cached bucket beside a lane %0d insert on a full hold buffer",
                            probe_lane, insert_lane);

    // cached bucket, with an entry for the probe
    edit_dram(cached, 256'(make_entry(tag, 6'(random_below(64)), software_floor, new_location())));
    software_start();
    no_backpressure();
    send(probe_lane, 1'b0, cached, 24'(random_word()));
    wait_responses();
    poll_status(STATUS_IDLE, 1'b1, what);

    // nine misses with their fills held
    u_memory.fills_held = 1'b1;
    reads = u_memory.reads;
    foreach (locked[index]) begin
      locked[index] = bucket_of(index % 4, 30 + index, int'(random_word()));
      send(insert_lane, 1'b0, locked[index], 24'(random_word()));
    end
    wait_link_reads(reads + 9, what);

    // full hold buffer
    reg_read(REG_HOLD_COUNT, holds);
    for (int index = 0; index < 8; index++) begin
      send(insert_lane, 1'b1, locked[index], 24'(random_word()));
    end
    wait_open_at_most(17, 200, what);
    wait_cycles(4);
    check_hold_count(longint'(holds), 8, {what, ", hold buffer filled"});

    // stalled insert and probe
    // Lane 0 is the older of two requests accepted at one edge, so a lane 1 insert goes one edge ahead.
    // The register read ends on apb_pclk, so a falling clk edge comes first.
    wait_cycles(1);
    hits = status_count[STATUS_HIT];
    send(insert_lane, 1'b1, locked[8], 24'(random_word()));
    if (insert_lane == 1) begin
      wait_cycles(1);
    end
    send(probe_lane, 1'b0, cached, tag);
    wait_open_at_most(19, 50, what);
    probe_cycle = last_accept[probe_lane];
    if (last_accept[insert_lane] != probe_cycle - longint'(insert_lane)) begin
      bench_fail($sformatf("%s: insert accepted at cycle %0d and probe at cycle %0d", what,
                           last_accept[insert_lane], probe_cycle));
    end
    while (cycle < probe_cycle + 9) begin
      wait_cycles(1);
    end
    if (lane_open[probe_lane] != 0) begin
      bench_fail($sformatf("%s: probe accepted at cycle %0d not answered within 9 cycles", what, probe_cycle));
    end
    if (status_count[STATUS_HIT] != hits + 1) begin
      bench_fail($sformatf("%s: the probe answered at cycle %0d did not hit", what, last_response[probe_lane]));
    end
    check_hold_count(longint'(holds), 8, {what, ", insert stalled"});

    // The first fill frees a hold buffer entry, and the stalled insert takes it while its own fill is held.
    release_one_fill();
    wait_cycles(20);
    check_hold_count(longint'(holds), 9, {what, ", insert held after the first fill"});
    u_memory.fills_held = 1'b0;
    finish_with_flush(what);
  endtask

  task automatic test_hold();
    bucket_t target;
    bucket_t spread [40];
    logic [23:0] tags [3];
    logic [31:0] holds;
    longint released;
    int reads;

    // a probe beside the other lane's insert stalled on a full hold buffer, from rst_n on
    hit_beside_full_hold_buffer(0);
    hit_beside_full_hold_buffer(1);

    software_start();
    warm_up();

    // one lane: an insert held behind a fill, the lane goes on
    target = fresh_bucket(0);
    tags[0] = 24'(random_word());
    reg_read(REG_HOLD_COUNT, holds);
    u_memory.fills_held = 1'b1;
    reads = u_memory.read_count(target);
    send(0, 1'b0, target, tags[0]);
    wait_fill_read(target, reads, "held behind a fill");
    send(0, 1'b1, target, tags[0]);
    send(0, 1'b1, target, 24'(random_word()));
    send_hits(0, 4);
    send_hits(1, 4);
    wait_open_at_most(3, 400, "lane goes on past an insert held behind a fill");
    u_memory.fills_held = 1'b0;
    wait_responses();
    check_hold_count(longint'(holds), 2, "inserts held behind a fill");
    send(1, 1'b0, target, tags[0]);
    wait_responses();

    // a held insert stays held while the fills of other buckets go in, so later probes queue behind it
    for (int ahead = 0; ahead < 8; ahead++) begin
      held_across_fills(ahead);
    end

    // inserts held behind a writeback, from one lane and from both
    held_behind_writeback(1'b0, "one lane");
    held_behind_writeback(1'b1, "both lanes");

    // both lanes to one bucket during a fill: lanes go on, then a full hold buffer, then one lane alone
    for (int round = 0; round < 3; round++) begin
      int per_lane = round == 0 ? 3 : 6;
      target = fresh_bucket(round * 3);
      for (int index = 0; index < 3; index++) begin
        tags[index] = 24'(random_word());
      end
      reg_read(REG_HOLD_COUNT, holds);
      u_memory.fills_held = 1'b1;
      reads = u_memory.read_count(target);
      send(1, 1'b0, target, tags[0]);
      wait_fill_read(target, reads, "both lanes during a fill");
      for (int index = 0; index < per_lane; index++) begin
        send(0, index != 2, target, tags[index % 3]);
        if (round < 2) begin
          send(1, index != 1, target, tags[(index + 1) % 3]);
        end else begin
          send(0, 1'b1, target, tags[(index + 1) % 3]);
        end
      end
      if (round == 0) begin
        send_hits(0, 3);
        send_hits(1, 3);
        wait_open_at_most(1 + 2 * per_lane, 400, "lanes go on past held requests");
      end else if (round == 2) begin
        // lane 0 fills the hold buffer and stalls, lane 1 goes on
        send_hits(1, 6);
        for (int waited = 0; lane_open[1] > 1 || pending[1].size() > 0 || presenting[1]; waited++) begin
          if (waited > 400) begin
            bench_fail("lane 1 stopped while lane 0 waited on a full hold buffer");
          end
          wait_cycles(1);
        end
      end else begin
        wait_cycles(100);
      end
      u_memory.fills_held = 1'b0;
      released = cycle;
      wait_responses();
      // Held requests leave in acceptance order once the fill is in, so none waits long.
      if (cycle - released > 300) begin
        bench_fail($sformatf("held requests took %0d cycles to finish after the fill", cycle - released));
      end
      check_hold_count(longint'(holds), 2 * per_lane, "requests held behind a fill");
    end

    // full lock table: 40 inserts that fill empty sets, then 40 probes that evict those dirty buckets
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 40; index++) begin
        spread[index] = bucket_of(index % 8, 100 + index / 8, int'(random_word()));
      end
      u_memory.fills_held = 1'b1;
      for (int index = 0; index < 40; index++) begin
        send(index % 2, round == 0, spread[index], 24'(random_word()));
      end
      wait_cycles(300);
      // With dirty victims each grant needs two free entries, so one entry stays free once 31 fills wait.
      if (u_memory.outstanding() != LOCK_ENTRIES - round) begin
        bench_fail($sformatf("round %0d: %0d fills requested with 40 misses waiting, expected %0d", round,
                             u_memory.outstanding(), LOCK_ENTRIES - round));
      end
      send_hits(0, 6);
      send_hits(1, 6);
      wait_open_at_most(40, 300, "hits while the lock table is full");
      u_memory.fills_held = 1'b0;
      wait_responses();
    end
    notices_take_turns(0, 7, -1);
    notices_take_turns(1, 7, 0);
    notices_take_turns(5, 6, 2);

    finish_with_flush("hold");
  endtask

  // MISSES, TRACKING ENTRIES AND REPLAYS
  // Once a fill is in, the requests waiting on it replay, whatever other fills of the slice are still
  // out. Every tracking entry is in use: the early miss, the insert miss to the target on lane 0, the
  // miss to the other set and probes of the target on lane 1. The other miss comes before or after the
  // probes, and the request that takes the early miss's entry goes to the target's or the other set.
  task automatic replay_beside_fill(int slice, bit owner_last);
    bucket_t early = fresh_bucket(slice);
    bucket_t target = bucket_apart(slice, '{early});
    bucket_t other = bucket_apart(slice, '{early, target});
    logic [23:0] tag = 24'(random_word());
    int reads;
    u_memory.fills_held = 1'b1;
    reads = u_memory.read_count(early);
    send(1, 1'b0, early, 24'(random_word()));
    wait_fill_read(early, reads, "replay beside a fill");
    reads = u_memory.read_count(target);
    send(0, 1'b1, target, tag);
    wait_fill_read(target, reads, "replay beside a fill");
    if (!owner_last) begin
      send(1, 1'b0, other, 24'(random_word()));
    end
    for (int index = 0; index < track_depth - 3; index++) begin
      send(1, 1'b0, target, tag);
    end
    if (owner_last) begin
      send(1, 1'b0, other, 24'(random_word()));
      send(1, 1'b0, target, tag);
    end else begin
      send(1, 1'b0, other, 24'(random_word()));
    end
    wait_cycles(150);

    // the early fill frees an entry for the last request, then the target's goes in, the other held
    release_one_fill();
    wait_cycles(40);
    release_one_fill();
    wait_open_at_most(owner_last ? 1 : 2, 300, "requests waiting on an installed fill, another fill held");
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  // Misses to the starter bucket keep all but two tracking entries busy, and a hit in their burst
  // leaves a free entry at the given place. A hit to the cached bucket takes it, and a miss to its set
  // takes the last entry right behind. Once the hit has left, a miss to the third set takes the entry
  // and its fill is held. The first miss must still replay as soon as its own fill is in. All eight
  // slices run at once, four on each lane, so that no lane runs out of tags.
  bucket_t reuse_cached [8];   // held in the first miss's set
  bucket_t reuse_hit [8];      // cached in another set
  bucket_t reuse_third [8];    // a bucket of the third set

  task automatic entry_reuse_round(int entry);
    bucket_t starter [8];
    bucket_t missed [8];
    int reads;
    u_memory.fills_held = 1'b1;
    reads = u_memory.reads;
    for (int slice = 0; slice < 8; slice++) begin
      starter[slice] = bucket_apart(slice, '{reuse_cached[slice], reuse_hit[slice], reuse_third[slice]});
      send(slice / 4, 1'b0, starter[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 8, "entry reuse");
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 1; index <= track_depth - 2; index++) begin
        send(slice / 4, 1'b0, index == entry ? reuse_hit[slice] : starter[slice], 24'(random_word()));
      end
    end
    wait_open_at_most(8 * (track_depth - 2), 200, "entry reuse");
    wait_cycles(10);

    reads = u_memory.reads;
    for (int slice = 0; slice < 8; slice++) begin
      missed[slice] = bucket_of(slice, set_of(reuse_cached[slice]), int'(random_word()));
      send(slice / 4, 1'b0, reuse_cached[slice], 24'(random_word()));
      send(slice / 4, 1'b0, missed[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 8, "entry reuse");
    wait_open_at_most(8 * (track_depth - 1), 200, $sformatf("hits in entry %0d beside held misses", entry));
    reads = u_memory.reads;
    for (int slice = 0; slice < 8; slice++) begin
      reuse_third[slice] = bucket_of(slice, set_of(reuse_third[slice]), int'(random_word()));
      send(slice / 4, 1'b0, reuse_third[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 8, "entry reuse");

    // the fills of the starters and of the first misses go in, those of the third set stay held
    repeat (16) begin
      release_one_fill();
    end
    wait_open_at_most(8, 300, $sformatf("misses with entry %0d reused by a held miss", entry));
    u_memory.fills_held = 1'b0;
    wait_responses();
    reuse_cached = missed;
  endtask

  localparam int QUEUE_DEPTH = 4;   // distribution queue of a slice

  // Slices 0 and 1 are full, and slice 1's fill comes first. Lane 0 stalls on slice 0, lane 1 sends an
  // insert to a cached bucket of slice 1, then lane 0 a probe of that bucket behind its stalled request.
  // Once slice 1 has room the insert must go on, because it is older than the probe and the stalled
  // request is to another bucket.
  task automatic insert_beside_stalled_lane();
    bucket_t stalled = fresh_bucket(0);
    bucket_t cached = fresh_bucket(1);
    bucket_t busy = bucket_apart(1, '{cached});
    logic [23:0] tag = 24'(random_word());
    int reads;
    touch(cached);
    u_memory.fills_held = 1'b1;
    reads = u_memory.reads;
    repeat (track_depth + QUEUE_DEPTH) begin
      send(1, 1'b0, busy, 24'(random_word()));
    end
    wait_link_reads(reads + 1, "slice 1 filled");
    repeat (track_depth + QUEUE_DEPTH + 1) begin
      send(0, 1'b0, stalled, 24'(random_word()));
    end
    wait_link_reads(reads + 2, "slice 0 filled");
    wait_open_at_most(2 * (track_depth + QUEUE_DEPTH) + 1, 200, "both slices filled");
    wait_cycles(10);
    send(1, 1'b1, cached, tag);
    wait_cycles(5);
    send(0, 1'b0, cached, tag);
    send_hits(1, 6);
    wait_cycles(20);

    release_one_fill();
    for (int waited = 0; lane_open[1] > 0 || pending[1].size() > 0 || presenting[1]; waited++) begin
      if (waited > 400) begin
        bench_fail("lane 1 stopped behind a younger lane 0 probe of its bucket");
      end
      wait_cycles(1);
    end
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  // Two held misses share every tracking entry. The early one owns entry 0 and also waits in entries k
  // and k + 1, the late one owns entry 1 and waits in the rest. Once the early fill is in, three hits take
  // the entries it freed and must finish beside the older entries still waiting on the late fill.
  task automatic hits_into_freed_entries(int entry);
    bucket_t early [8];
    bucket_t late [8];
    int reads;
    u_memory.fills_held = 1'b1;
    foreach (early[slice]) begin
      early[slice] = bucket_apart(slice, '{reuse_cached[slice], reuse_hit[slice], reuse_third[slice]});
      late[slice] = bucket_apart(slice, '{reuse_cached[slice], reuse_hit[slice], reuse_third[slice], early[slice]});
    end
    reads = u_memory.reads;
    foreach (early[slice]) begin
      send(slice / 4, 1'b0, early[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 8, "freed entries");
    foreach (late[slice]) begin
      send(slice / 4, 1'b0, late[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 16, "freed entries");
    foreach (early[slice]) begin
      for (int index = 2; index < track_depth; index++) begin
        send(slice / 4, 1'b0, index == entry || index == entry + 1 ? early[slice] : late[slice], 24'(random_word()));
      end
    end
    wait_open_at_most(8 * track_depth, 200, "freed entries");

    repeat (8) begin
      release_one_fill();
    end
    wait_open_at_most(8 * (track_depth - 3), 200, "freed entries");
    foreach (early[slice]) begin
      repeat (3) begin
        send(slice / 4, 1'b0, reuse_hit[slice], 24'(random_word()));
      end
    end
    wait_open_at_most(8 * (track_depth - 3), 200, $sformatf("hits in freed entries 0, %0d and %0d", entry, entry + 1));
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  // First every tracking entry takes a request to the primer's set. Then misses to a filler bucket
  // take the entries around the given one, a miss to another bucket of the primer's set takes the
  // given entry, and a miss to a third set takes the last entry. Once the filler and early fills are
  // in, the early miss must replay while the third set's fill is still held.
  task automatic replay_beside_later_miss(int entry);
    bucket_t primer [8];
    bucket_t early [8];
    bucket_t filler [8];
    bucket_t late [8];
    int reads;

    // entries last used by the primer's set
    u_memory.fills_held = 1'b1;
    reads = u_memory.reads;
    for (int slice = 0; slice < 8; slice++) begin
      primer[slice] = fresh_bucket(slice);
      early[slice] = bucket_of(slice, set_of(primer[slice]), int'(random_word()));
      filler[slice] = bucket_apart(slice, '{primer[slice]});
      late[slice] = bucket_apart(slice, '{primer[slice], filler[slice]});
      repeat (track_depth) begin
        send(slice / 4, 1'b0, primer[slice], 24'(random_word()));
      end
    end
    wait_link_reads(reads + 8, "primer misses");
    u_memory.fills_held = 1'b0;
    wait_responses();

    // filler, early miss, filler, late miss, in that order of entries and of link reads
    u_memory.fills_held = 1'b1;
    reads = u_memory.reads;
    for (int slice = 0; slice < 8; slice++) begin
      repeat (entry) begin
        send(slice / 4, 1'b0, filler[slice], 24'(random_word()));
      end
    end
    wait_link_reads(reads + 8, "filler misses");
    for (int slice = 0; slice < 8; slice++) begin
      send(slice / 4, 1'b0, early[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 16, "early misses");
    for (int slice = 0; slice < 8; slice++) begin
      repeat (track_depth - 2 - entry) begin
        send(slice / 4, 1'b0, filler[slice], 24'(random_word()));
      end
      send(slice / 4, 1'b0, late[slice], 24'(random_word()));
    end
    wait_link_reads(reads + 24, "late misses");
    wait_open_at_most(8 * track_depth, 200, "entries around a later miss");

    repeat (16) begin
      release_one_fill();
    end
    wait_open_at_most(8, 300, $sformatf("early miss in entry %0d with a later miss to another set held", entry));
    u_memory.fills_held = 1'b0;
    wait_responses();
  endtask

  // HIT BEHIND A MISS
  // A miss accepted at edge T reads at T+3, and its compare at T+5 queues the new tag word. Nothing else
  // wants the macros, so the write takes them at T+6 and no read issues at that edge. A hit accepted at
  // T+3 reads at T+7 instead of T+6 and answers in 10 cycles. Hits accepted at T+1, T+2 and T+4 read at
  // T+4, T+5 and T+7 and answer in 9.
  function automatic int latency_behind_miss(int gap);
    return gap == 3 ? 10 : 9;
  endfunction

  task automatic wait_lane_answered(int lane, string what);
    for (int waited = 0; lane_open[lane] > 0 || pending[lane].size() > 0 || presenting[lane]; waited++) begin
      if (waited > 200) begin
        bench_fail($sformatf("%s: lane %0d not answered in 200 cycles", what, lane));
      end
      wait_cycles(1);
    end
  endtask

  // The probe of the cached bucket goes on lane 1 and the miss on lane 0, so each lane's last handshakes
  // are those of this pair.
  task automatic hit_latency_check(int gap, bucket_t cached, logic [23:0] tag, bucket_t missed, output int latency);
    string what = gap < 0 ? $sformatf("uncontended hit in slice %0d", slice_of(cached))
                          : $sformatf("hit in slice %0d accepted %0d cycles after a miss", slice_of(cached), gap);
    longint hits = hit_responses;
    int expected_latency = gap < 0 ? 9 : latency_behind_miss(gap);
    if (gap >= 0) begin
      send(0, 1'b0, missed, 24'(random_word()));
      wait_cycles(gap);
    end
    send(1, 1'b0, cached, tag);
    wait_lane_answered(1, what);

    if (gap >= 0 && last_accept[1] - last_accept[0] != longint'(gap)) begin
      bench_fail($sformatf("%s: the hit was accepted at cycle %0d and the miss at cycle %0d", what, last_accept[1],
                           last_accept[0]));
    end
    if (hit_responses != hits + 1) begin
      bench_fail($sformatf("%s: the probe of a cached bucket did not hit", what));
    end
    latency = int'(last_response[1] - last_accept[1]);
    if (latency != expected_latency) begin
      bench_fail($sformatf("%s: response handshake %0d cycles after the request handshake, expected %0d", what,
                           latency, expected_latency));
    end
    wait_responses();
  endtask

  // Every set is invalid after the flush, so no miss has a victim to read back.
  task automatic test_hit_behind_miss();
    bucket_t cached [8];
    logic [23:0] tags [8];
    bucket_t used [$];
    bucket_t missed;
    int latency;
    string seen;
    no_backpressure();
    undrain();
    for (int slice = 0; slice < 8; slice++) begin
      cached[slice] = fresh_bucket(slice);
      tags[slice] = 24'(random_word());
      send(slice % 2, 1'b1, cached[slice], tags[slice]);
    end
    wait_responses();

    for (int slice = 0; slice < 8; slice++) begin
      used = {cached[slice]};
      hit_latency_check(-1, cached[slice], tags[slice], '0, latency);
      seen = $sformatf("alone %0d", latency);
      for (int gap = 1; gap <= 4; gap++) begin
        missed = bucket_apart(slice, used);
        used.push_back(missed);
        hit_latency_check(gap, cached[slice], tags[slice], missed, latency);
        seen = {seen, $sformatf(", %0d after a miss %0d", gap, latency)};
      end
      $display("hit latency in slice %0d: %s", slice, seen);
    end
    finish_with_flush("hits behind misses");
  endtask

  task automatic test_miss();
    bucket_t first;
    bucket_t second;
    logic [23:0] tag;
    logic [23:0] tags [3];
    longint released;
    software_start();
    warm_up();

    // more same-bucket misses than tracking entries, with the fill delayed; lane 1 goes on
    first = fresh_bucket(0);
    u_memory.fills_held = 1'b1;
    for (int index = 0; index < 20; index++) begin
      send(0, 1'b0, first, 24'(random_word()));
    end
    send_hits(1, 20);
    wait_cycles(20);
    for (int waited = 0; lane_open[1] > 0 || pending[1].size() > 0 || presenting[1]; waited++) begin
      if (waited > 600) begin
        bench_fail("hits of lane 1 stopped while slice 0 ran out of tracking entries");
      end
      wait_cycles(1);
    end
    wait_cycles(200);
    u_memory.fills_held = 1'b0;
    wait_responses();

    // lane 0 stalls on a full slice, a lane 1 insert follows, then a lane 0 probe of that bucket
    insert_beside_stalled_lane();

    // the same with both lanes, inserts and probes mixed
    first = fresh_bucket(0);
    for (int index = 0; index < 3; index++) begin
      tags[index] = 24'(random_word());
    end
    u_memory.fills_held = 1'b1;
    for (int index = 0; index < 16; index++) begin
      send(index % 2, chance(50), first, tags[random_below(3)]);
    end
    wait_cycles(300);
    u_memory.fills_held = 1'b0;
    wait_responses();

    // a queued request to a set in the cycles around its fill
    for (int offset = 0; offset < 14; offset++) begin
      first = fresh_bucket(offset % 8);
      second = bucket_of(slice_of(first), set_of(first), int'(random_word()));
      tag = 24'(random_word());
      u_memory.fills_held = 1'b1;
      send(0, 1'b1, first, tag);
      send(1, 1'b0, first, tag);
      wait_cycles(10);
      while (!u_memory.fill_due()) begin
        wait_cycles(1);
      end
      u_memory.fills_held = 1'b0;
      released = cycle;
      fork
        begin
          wait_cycles(2);
          if (u_memory.last_fill_cycle != released + 2) begin
            bench_fail($sformatf("fill taken at cycle %0d, expected %0d", u_memory.last_fill_cycle, released + 2));
          end
        end
      join_none
      wait_cycles(offset);
      send(0, 1'b0, first, tag);
      send(1, offset[0], second, 24'(random_word()));
      wait_responses();
    end

    // every tracking entry in use, replays after one fill while another is held
    for (int slice = 0; slice < 8; slice++) begin
      reuse_cached[slice] = fresh_bucket(slice);
      reuse_hit[slice] = bucket_apart(slice, '{reuse_cached[slice]});
      reuse_third[slice] = bucket_apart(slice, '{reuse_cached[slice], reuse_hit[slice]});
      send(slice % 2, 1'b0, reuse_cached[slice], 24'(random_word()));
      send(slice % 2, 1'b0, reuse_hit[slice], 24'(random_word()));
    end
    wait_responses();
    for (int entry = 1; entry < track_depth - 1; entry++) begin
      entry_reuse_round(entry);
    end
    for (int entry = 2; entry < track_depth - 1; entry++) begin
      hits_into_freed_entries(entry);
    end

    // replays beside a later miss to another set, the entries' last contents in the replay's set
    for (int entry = 1; entry < track_depth - 1; entry++) begin
      replay_beside_later_miss(entry);
    end
    for (int slice = 0; slice < 8; slice++) begin
      replay_beside_fill(slice, 1'b0);
      replay_beside_fill(slice, 1'b1);
    end

    // a miss in a set with a fill pending
    for (int round = 0; round < 4; round++) begin
      first = fresh_bucket();
      second = bucket_of(slice_of(first), set_of(first), int'(random_word()));
      tag = 24'(random_word());
      u_memory.fills_held = 1'b1;
      send(0, round[0], first, tag);
      wait_cycles(30);
      send(1, 1'b0, second, tag);
      send(0, 1'b1, first, tag);
      send(1, 1'b1, second, tag);
      send(0, 1'b0, second, tag);
      send(1, round[1], first, tag);
      wait_cycles(60);
      u_memory.fills_held = 1'b0;
      wait_responses();
      send_pair(1'b0, first, tag, 1'b0, second, tag, "miss in a set with a fill pending, read back");
    end

    // writeback then fill of one bucket
    u_memory.ready_percent = 60;
    for (int gap = 0; gap < 6; gap++) begin
      first = fresh_bucket();
      second = bucket_of(slice_of(first), set_of(first), int'(random_word()));
      tag = 24'(random_word());
      send(0, 1'b1, first, tag);
      wait_responses();
      send(0, 1'b0, second, tag);
      wait_cycles(gap);
      send(1, 1'b0, first, tag);
      send(1, 1'b1, first, 24'(random_word()));
      wait_responses();
      send(0, 1'b0, first, tag);
      wait_responses();
    end
    u_memory.ready_percent = 100;

    finish_with_flush("miss");

    // hits whose macro read meets a miss's tag write
    test_hit_behind_miss();
  endtask

  // EPOCH RULES AND VICTIM CHOICE
  task automatic run_requests(int count);
    longint target = accepted_count + count;
    generating = 1'b1;
    while (accepted_count < target) begin
      wait_cycles(1);
    end
    stop_traffic();
  endtask

  task automatic move_floor(logic [5:0] new_floor, bit clear);
    drain();
    flush();
    compare_dram($sformatf("flush before the floor moves to %0d", new_floor));
    if (clear) begin
      clear_expired(new_floor);
    end
    set_floor(new_floor);
    undrain();
  endtask

  task automatic test_epoch();
    bucket_t directed [4];
    logic [23:0] tag [12];
    row_t row;
    for (int index = 0; index < 12; index++) begin
      tag[index] = 24'(random_word());
    end
    for (int index = 0; index < 4; index++) begin
      directed[index] = fresh_bucket();
    end

    // rows loaded while nothing is cached
    software_floor = 6'd0;
    row = '0;
    row[0 +: 64] = make_entry(tag[0], 6'd1, 6'd10, new_location());
    row[64 +: 64] = make_entry(tag[1], 6'd2, 6'd5, new_location());
    row[128 +: 64] = make_entry(tag[0], 6'd3, 6'd3, new_location());
    row[192 +: 64] = make_entry(tag[2], 6'd4, 6'd7, 28'h0);
    edit_dram(directed[0], row);
    row[0 +: 64] = make_entry(tag[3], 6'd1, 6'd7, new_location());
    row[64 +: 64] = make_entry(tag[4], 6'd2, 6'd2, new_location());
    row[128 +: 64] = make_entry(tag[5], 6'd3, 6'd2, new_location());
    row[192 +: 64] = make_entry(tag[6], 6'd4, 6'd9, new_location());
    edit_dram(directed[1], row);
    row[0 +: 64] = make_entry(tag[7], 6'd1, 6'd40, new_location());
    row[64 +: 64] = make_entry(tag[8], 6'd2, 6'd1, new_location());
    row[128 +: 64] = make_entry(tag[7], 6'd3, 6'd2, new_location());
    row[192 +: 64] = make_entry(tag[9], 6'd4, 6'd33, new_location());
    edit_dram(directed[2], row);
    row[0 +: 64] = make_entry(tag[10], 6'd1, 6'd0, new_location());
    row[64 +: 64] = make_entry(tag[11], 6'd2, 6'd33, new_location());
    row[128 +: 64] = make_entry(tag[10], 6'd3, 6'd31, new_location());
    row[192 +: 64] = '0;
    edit_dram(directed[3], row);
    make_pool(24, 8, 6);
    foreach (traffic_buckets[index]) begin
      edit_dram(traffic_buckets[index], random_row(traffic_tags));
    end
    software_start();

    // probe filter, EXISTS and victim choice
    send(0, 1'b0, directed[0], tag[0], 6'd4);
    send(0, 1'b0, directed[0], tag[0], 6'd12);
    send(0, 1'b0, directed[0], tag[0], 6'd2);
    send(0, 1'b0, directed[0], tag[2], 6'd9);
    send(0, 1'b1, directed[0], tag[1], 6'd1);
    send(0, 1'b1, directed[0], tag[3], 6'd6);
    send(0, 1'b1, directed[0], tag[4], 6'd6);
    send(0, 1'b0, directed[0], tag[0], 6'd4);
    send(1, 1'b1, directed[1], tag[0], 6'd8);
    send(1, 1'b1, directed[1], tag[1], 6'd8);
    send(1, 1'b0, directed[2], tag[7], 6'd5);
    send(1, 1'b1, directed[2], tag[7], 6'd5);
    send(1, 1'b1, directed[2], tag[5], 6'd5);
    send(1, 1'b1, directed[2], tag[6], 6'd5);
    send(1, 1'b1, directed[2], tag[9], 6'd5);
    send(1, 1'b0, directed[3], tag[10], 6'd31);
    send(0, 1'b1, directed[3], tag[11], 6'd20);
    wait_responses();
    random_backpressure(60);
    run_requests(300);

    // stale entries in a cached bucket and a filled one, floor moved by 32 without a flush
    send(0, 1'b1, directed[0], tag[5], 6'd0);
    send(0, 1'b1, directed[0], tag[6], 6'd1);
    wait_responses();
    drain();
    set_floor(6'd32);
    undrain();
    for (int index = 0; index < 4; index++) begin
      send(index % 2, 1'b0, directed[index], tag[index * 3 % 12], 6'd31);
      send(index % 2, 1'b1, directed[index], tag[(index * 3 + 1) % 12], 6'd2);
      send(index % 2, 1'b0, directed[index], tag[(index * 3 + 1) % 12], 6'd0);
    end
    wait_responses();
    run_requests(300);

    // floor steps across the wrap, with software clearing expired entries after each flush
    move_floor(6'd56, 1'b1);
    run_requests(300);
    move_floor(6'd16, 1'b1);
    run_requests(300);

    // an entry left behind comes back into the window, as the formulas say
    move_floor(6'd50, 1'b0);
    run_requests(200);

    finish_with_flush("epoch");
  endtask

  // FLUSH AND THE DRAM EDITING SEQUENCE
  task automatic test_flush();
    bucket_t cached [8];
    bucket_t dirty [$];
    bucket_t written [$];
    logic [23:0] tags [8];
    logic [31:0] status;
    longint busy_start = -1;
    int reads;
    int writes;
    software_start();
    make_pool(24, 8, 4);
    random_backpressure(60);
    run_requests(300);
    no_backpressure();

    // drain, flush, edit the table, reopen
    drain();
    flush();
    compare_dram("flush before an edit");
    foreach (traffic_buckets[index]) begin
      if (index % 3 == 0) begin
        edit_dram(traffic_buckets[index], random_row(traffic_tags));
      end else if (index % 3 == 1) begin
        edit_dram(traffic_buckets[index], '0);
      end
    end
    undrain();
    run_requests(300);

    // a flush invalidates every cached bucket
    for (int index = 0; index < 8; index++) begin
      cached[index] = bucket_of(index, 150 + index, int'(random_word()));
      tags[index] = 24'(random_word());
      send(index % 2, 1'b1, cached[index], tags[index]);
    end
    wait_responses();
    drain();
    flush();
    compare_dram("flush of inserted buckets");
    undrain();
    reads = u_memory.reads;
    for (int index = 0; index < 8; index++) begin
      send(index % 2, 1'b0, cached[index], tags[index]);
    end
    wait_responses();
    if (u_memory.reads - reads != 8) begin
      bench_fail($sformatf("%0d fills for 8 buckets after a flush, expected 8", u_memory.reads - reads));
    end

    // a flush writes back the dirty buckets and leaves the clean ones
    for (int index = 0; index < 8; index++) begin
      dirty.push_back(bucket_of(index, 160 + index, int'(random_word())));
      send(index % 2, 1'b1, dirty[index], tags[index]);
    end
    wait_responses();
    drain();
    writes = u_memory.write_order.size();
    flush();
    compare_dram("flush of clean and dirty buckets");
    written = u_memory.write_order[writes:$];
    if (written.size() != dirty.size()) begin
      bench_fail($sformatf("flush of 8 dirty and 8 clean buckets wrote %0d buckets back", written.size()));
    end
    foreach (written[index]) begin
      if (!(written[index] inside {dirty})) begin
        bench_fail($sformatf("flush wrote back bucket 0x%07h, which no insert had changed", written[index]));
      end
    end
    undrain();
    foreach (cached[index]) begin
      send(index % 2, 1'b0, cached[index], tags[index]);
    end
    wait_responses();

    // responses waiting in the response queues keep the block from IDLE, so a flush is ignored
    rsp_ready_percent = '{0, 0};
    wait_cycles(2);
    foreach (cached[index]) begin
      send(index % 2, 1'b0, cached[index], tags[index]);
    end
    wait_open_at_most(8, 200, "responses held in the queues");
    wait_cycles(50);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1, "responses waiting in the queues");
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 32'h1, "flush written while responses wait");
    rsp_ready_percent = '{100, 100};
    poll_status(STATUS_DRAINED, 1'b1, "drain once the responses are taken");
    wait_responses();
    undrain();

    // FLUSH on an open block, and FLUSH with DRAIN cleared by the same write, are ignored
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        drain();
      end
      reg_write(REG_CTRL, 32'h2);
      reg_expect(REG_STATUS, 32'h3, "flush written without DRAIN");
      reads = u_memory.reads;
      for (int index = 0; index < 8; index++) begin
        send(index % 2, 1'b0, cached[index], 24'(random_word()));
      end
      wait_responses();
      if (u_memory.reads != reads) begin
        bench_fail("cached buckets were refilled after a flush that should have been ignored");
      end
    end

    // FLUSH while requests are in flight is ignored
    u_memory.fills_held = 1'b1;
    for (int index = 0; index < 8; index++) begin
      send(index % 2, 1'b0, bucket_of(index, 200, int'(random_word())), 24'(random_word()));
    end
    wait_cycles(40);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 32'h1, "flush written while not idle");
    writes = u_memory.writes;
    u_memory.fills_held = 1'b0;
    poll_status(STATUS_DRAINED, 1'b1, "drain after an ignored flush");
    wait_responses();
    if (u_memory.writes != writes) begin
      bench_fail("writebacks after a flush that should have been ignored");
    end
    reg_expect(REG_STATUS, 32'hb, "STATUS drained");
    undrain();

    // DRAIN cleared while a flush runs: the ports stay closed until FLUSH_BUSY falls
    run_requests(200);
    drain();
    reg_write(REG_CTRL, 32'h3);
    generating = 1'b1;
    watch_accepts();
    reg_write(REG_CTRL, 32'h0);
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_FLUSH_BUSY]) begin
        break;
      end
      busy_start = apb_start_cycle;
    end
    if (busy_start < 0) begin
      bench_fail("FLUSH_BUSY was not seen after DRAIN was cleared during a flush");
    end
    while (first_watched_accept <= 0) begin
      wait_cycles(1);
    end
    if (first_watched_accept <= busy_start) begin
      bench_fail($sformatf("request accepted at cycle %0d, while FLUSH_BUSY read 1 from cycle %0d",
                           first_watched_accept, busy_start));
    end

    finish_with_flush("flush");
  endtask

  // REGISTERS
  longint probes_base = 0;
  longint inserts_base = 0;
  longint hits_base = 0;
  longint reads_base = 0;
  longint writes_base = 0;

  task automatic check_counters(string what);
    check_counter(REG_PROBE_COUNT, probes_accepted - probes_base, {what, ": PROBE_COUNT"});
    check_counter(REG_INSERT_COUNT, inserts_accepted - inserts_base, {what, ": INSERT_COUNT"});
    check_counter(REG_HIT_COUNT, hit_responses - hits_base, {what, ": HIT_COUNT"});
    check_counter(REG_MISS_COUNT, longint'(u_memory.reads) - reads_base, {what, ": MISS_COUNT"});
    check_counter(REG_WRITEBACK_COUNT, longint'(u_memory.writes) - writes_base, {what, ": WRITEBACK_COUNT"});
  endtask

  // Counters restart from the bench's counts at this point.
  function automatic void counters_cleared();
    probes_base = probes_accepted;
    inserts_base = inserts_accepted;
    hits_base = hit_responses;
    reads_base = u_memory.reads;
    writes_base = u_memory.writes;
  endfunction

  task automatic expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(write, address, 32'hffff_ffff, data, error, aborted);
    if (!error || aborted) begin
      bench_fail($sformatf("APB %s of 0x%03h ended without PSLVERR", write ? "write" : "read", address));
    end
  endtask

  int refused_wait_states = 0;

  task automatic test_apb();
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'hffc, 12'h006};
    logic [11:0] counters [7] = '{REG_PROBE_COUNT, REG_INSERT_COUNT, REG_HIT_COUNT, REG_MISS_COUNT,
                                   REG_WRITEBACK_COUNT, REG_HOLD_COUNT, REG_FILL_ERROR_COUNT};

    // during the tag clear
    expect_error(1'b0, REG_ID);
    refused_wait_states = apb_wait_cycles;
    expect_error(1'b1, REG_EPOCH_FLOOR);
    refused_wait_states = refused_wait_states > apb_wait_cycles ? refused_wait_states : apb_wait_cycles;
    wait_ready();

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_expect(REG_CTRL, 32'h1, "CTRL after reset");
    reg_expect(REG_EPOCH_FLOOR, 32'h0, "EPOCH_FLOOR after reset");
    reg_expect(REG_STATUS, 32'hb, "STATUS after reset");
    foreach (counters[index]) begin
      reg_expect(counters[index], 32'h0, "counter after reset");
    end

    // unmapped addresses
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index]);
      expect_error(1'b1, unmapped[index]);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_PROBE_COUNT, 32'h1234);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_expect(REG_PROBE_COUNT, 32'h0, "PROBE_COUNT after a write");

    // writable fields only
    reg_write(REG_EPOCH_FLOOR, 32'hffff_ffc5);
    reg_expect(REG_EPOCH_FLOOR, 32'h5, "EPOCH_FLOOR field");
    reg_write(REG_CTRL, 32'hffff_fff9);
    reg_expect(REG_CTRL, 32'h1, "CTRL fields");

    software_floor = 6'd60;
    software_start();
    reg_expect(REG_STATUS, 32'h3, "STATUS open and idle");

    // counters under light traffic
    make_pool(16, 6, 4);
    random_backpressure(50);
    run_requests(400);
    check_counters("light traffic");
    reg_expect(REG_FILL_ERROR_COUNT, 32'h0, "FILL_ERROR_COUNT");

    // counter clear
    reg_write(REG_CTRL, 32'h4);
    counters_cleared();
    foreach (counters[index]) begin
      reg_expect(counters[index], 32'h0, "counter after COUNT_CLEAR");
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after COUNT_CLEAR");

    // a fill that no read asked for
    u_memory.stray_fill = 1'b1;
    wait_cycles(20);
    reg_expect(REG_FILL_ERROR_COUNT, 32'h1, "FILL_ERROR_COUNT after a stray fill");
    run_requests(200);
    check_counters("after a stray fill");

    // during rst_n
    refused_during_reset();
    software_start();
    run_requests(100);

    finish_with_flush("registers");
    check_counters("end");

    // refused accesses end after at most one wait state
    if (refused_wait_states > 1) begin
      bench_fail($sformatf("APB access refused during rst_n or the tag clear took %0d wait states",
                           refused_wait_states));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int phases = 5;
    software_floor = 6'(random_word());
    make_pool(random_range(12, 40), random_range(3, 10), random_range(3, 8));
    foreach (traffic_buckets[index]) begin
      if (chance(40)) begin
        edit_dram(traffic_buckets[index], random_row(traffic_tags));
      end
    end
    software_start();
    for (int phase = 0; phase < phases; phase++) begin
      random_backpressure(30);
      insert_percent = random_range(20, 70);
      fresh_percent = random_range(0, 5);
      u_memory.latency = chance(30) ? random_range(4, 30) : 100;
      generating = 1'b1;
      for (int step = 0; step < 8; step++) begin
        wait_cycles(random_range(100, 400));
        case (random_below(4))
          0: begin
            u_memory.fills_held = 1'b1;
            wait_cycles(random_range(20, 200));
            u_memory.fills_held = 1'b0;
          end
          1: begin
            u_memory.link_stalled = 1'b1;
            wait_cycles(random_range(20, 200));
            u_memory.link_stalled = 1'b0;
          end
          2: random_backpressure(30);
          default: begin
            rsp_ready_percent[random_below(2)] = 0;
            wait_cycles(random_range(50, 600));
            random_backpressure(30);
          end
        endcase
      end
      stop_traffic();
      if (phase < phases - 1) begin
        case (random_below(3))
          0: move_floor(software_floor + 6'(random_range(1, 20)), 1'b1);
          1: begin
            drain();
            flush();
            compare_dram("random flush");
            undrain();
          end
          default: ;
        endcase
      end
    end
    u_memory.latency = 100;
    finish_with_flush("random");
  endtask

  // THROUGHPUT WORKLOADS
  bit workload_on = 1'b0;

  // Both lanes offer a request every cycle, one insert to two probes, and 90% go to cached buckets. The
  // main workload ("cached") keeps a map of what the cache holds, one bucket per slice and set, and moves
  // a set to its new bucket as the miss is sent, so that hits meet buckets whose fill is still in flight
  // at their natural rate. The other two draw hits from 256 warm buckets in sets 0 to 31 and send misses
  // to the other sets: "recent" adds, with the same weight per bucket, the buckets of the last misses,
  // and "inserts" sends only inserts.
  task automatic test_workload(string mode);
    localparam int WARM = 256;
    localparam int CACHED = 2048;
    localparam int WINDOW = 8000;
    bit inserts_only = mode == "inserts";
    bit whole_cache = mode == "cached";
    int pool_size = whole_cache ? CACHED : WARM;
    bucket_t pool [CACHED];
    logic [23:0] pool_tags [CACHED][3];
    bucket_t recent [$];
    logic [23:0] recent_tags [$];
    longint recent_requests = 0;
    longint start;
    longint accepted;
    longint stalls [2];
    longint gaps [2];
    logic [31:0] holds;
    logic [31:0] misses;
    logic [31:0] writebacks;
    real rate;
    software_start();

    // warm-up: the cached buckets, with entries
    if (whole_cache) begin
      // Every set takes its miss before any second insert is sent, so that no insert is held.
      for (int index = 0; index < CACHED; index++) begin
        pool[index] = bucket_of(index % 8, index / 8, int'(random_word()));
      end
      for (int way = 0; way < 3; way++) begin
        for (int index = 0; index < CACHED; index++) begin
          pool_tags[index][way] = 24'(random_word());
          send(index % 2, 1'b1, pool[index], pool_tags[index][way]);
        end
        wait_responses();
      end
    end else begin
      for (int index = 0; index < WARM; index++) begin
        pool[index] = bucket_of(index % 8, index / 8, int'(random_word()));
        for (int way = 0; way < 3; way++) begin
          pool_tags[index][way] = 24'(random_word());
          send(index % 2, 1'b1, pool[index], pool_tags[index][way]);
        end
      end
      wait_responses();
    end
    reg_write(REG_CTRL, 32'h4);
    counters_cleared();

    // In "recent" the list of missed buckets is as long as the lock table can hold fills, and a miss in
    // the set of a listed bucket takes that bucket's place, since it evicts it.
    workload_on = 1'b1;
    fork
      begin
        while (workload_on) begin
          @(negedge clk);
          for (int lane = 0; lane < 2; lane++) begin
            while (pending[lane].size() < 4) begin
              bit insert = inserts_only || random_below(3) == 0;
              bucket_t bucket;
              logic [23:0] tag = 24'(random_word());
              if (chance(90)) begin
                int index = int'(random_below(pool_size + recent.size()));
                if (index < pool_size) begin
                  bucket = pool[index];
                  tag = chance(50) ? pool_tags[index][random_below(3)] : tag;
                end else begin
                  bucket = recent[index - pool_size];
                  tag = chance(50) ? recent_tags[index - pool_size] : tag;
                  recent_requests++;
                end
              end else if (whole_cache) begin
                do begin
                  bucket = bucket_of(int'(random_below(8)), int'(random_below(256)), int'(random_word()));
                end while (bucket == pool[bucket[10:0]]);
                pool[bucket[10:0]] = bucket;
                pool_tags[bucket[10:0]] = '{tag, tag, tag};
              end else begin
                bucket = bucket_of(int'(random_below(8)), 32 + int'(random_below(224)), int'(random_word()));
                if (!inserts_only) begin
                  for (int index = recent.size() - 1; index >= 0; index--) begin
                    if (bucket[10:0] == recent[index][10:0]) begin
                      recent.delete(index);
                      recent_tags.delete(index);
                    end
                  end
                  recent.push_back(bucket);
                  recent_tags.push_back(tag);
                  if (recent.size() > LOCK_ENTRIES) begin
                    void'(recent.pop_front());
                    void'(recent_tags.pop_front());
                  end
                end
              end
              pending[lane].push_back(make_request(insert, bucket, tag, live_epoch(), new_location(),
                                                   6'(random_below(64))));
            end
          end
        end
      end
    join_none
    wait_cycles(500);
    start = cycle;
    accepted = accepted_count;
    stalls = ready_low_cycles;
    gaps = no_offer_cycles;
    wait_cycles(WINDOW);
    rate = real'(accepted_count - accepted) / real'(cycle - start);
    $display("window of %0d cycles: ready low %0d and %0d cycles, no request offered %0d and %0d cycles",
             cycle - start, ready_low_cycles[0] - stalls[0], ready_low_cycles[1] - stalls[1],
             no_offer_cycles[0] - gaps[0], no_offer_cycles[1] - gaps[1]);
    workload_on = 1'b0;
    wait_cycles(1);
    pending[0].delete();
    pending[1].delete();
    wait_responses();
    reg_read(REG_HOLD_COUNT, holds);
    reg_read(REG_MISS_COUNT, misses);
    reg_read(REG_WRITEBACK_COUNT, writebacks);
    if (mode == "recent") begin
      $display("%0d requests to recently missed buckets", recent_requests);
    end
    $display("HOLD_COUNT %0d, MISS_COUNT %0d, WRITEBACK_COUNT %0d", holds, misses, writebacks);
    case (mode)
      "cached": $display("FIGURE requests_per_cycle %.3f", rate);
      "recent": $display("hits on recently missed buckets: %.3f requests per cycle", rate);
      default: $display("inserts only: %.3f requests per cycle", rate);
    endcase

    // event counters against the bench's own counts
    check_counters("workload");
    reg_expect(REG_FILL_ERROR_COUNT, 32'h0, "FILL_ERROR_COUNT after the workload");

    // The main workload's rate is held to 1.9 by the sign-off goal on its figure.
    if (!whole_cache && rate < 1.9) begin
      bench_fail($sformatf("%.3f requests per cycle accepted (%s workload), below 1.9", rate, mode));
    end
  endtask

  // HIT LATENCY
  task automatic test_uncontended();
    bucket_t cached [16];
    logic [23:0] tags [16];
    software_start();
    for (int index = 0; index < 16; index++) begin
      cached[index] = fresh_bucket(index % 8);
      tags[index] = 24'(random_word());
      send(index % 2, 1'b1, cached[index], tags[index]);
    end
    wait_responses();
    measure_latency = 1'b1;
    for (int index = 0; index < 48; index++) begin
      int pick = int'(random_below(16));
      send(int'(random_below(2)), index % 3 == 0, cached[pick], chance(50) ? tags[pick] : 24'(random_word()));
      wait_responses();
      wait_cycles(int'(random_below(4)));
    end
    measure_latency = 1'b0;
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_worst > 9) begin
      bench_fail($sformatf("hit latency %0d cycles, above 9", latency_worst));
    end
  endtask

  // RESETS
  // After rst_n the next access on the APB port, in its first pclk cycle, still meets the tag clear.
  task automatic clk_reset_then_access(real length);
    logic [31:0] data;
    bit error;
    bit aborted;
    pulse_reset(CLK_DOMAIN, length);
    apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
    if (!error || aborted) begin
      bench_fail("APB read in the first cycle after rst_n did not end with PSLVERR");
    end
  endtask

  task automatic apb_reset_then_access(real length);
    logic [31:0] data;
    bit error;
    bit aborted;
    pulse_reset(APB_DOMAIN, length);
    apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
    if (error || aborted || data !== ID_VALUE) begin
      bench_fail($sformatf("APB read of ID in the first cycle after apb_presetn: PSLVERR %0d data 0x%08h", error,
                           data));
    end
  endtask

  // Wait at a falling edge until the condition of one phase of one handshake holds.
  function automatic bit handshake_phase(int handshake, int phase);
    case (handshake)
      0: return phase == 0 ? req_valid[0] && !req_ready[0] : phase == 1 ? req_valid[0] && req_ready[0] :
                last_accept[0] == cycle;
      1: return phase == 0 ? rsp_valid[1] && !rsp_ready[1] : phase == 1 ? rsp_valid[1] && rsp_ready[1] :
                last_response[1] == cycle;
      2: return phase == 0 ? mem_req_valid && !mem_req_ready : phase == 1 ? mem_req_valid && mem_req_ready :
                u_memory.last_request_cycle == cycle;
      default: return phase == 0 ? u_memory.outstanding() > 0 && !mem_fill_valid :
                      phase == 1 ? mem_fill_valid && mem_fill_ready : u_memory.last_fill_cycle == cycle;
    endcase
  endfunction

  task automatic refused_during_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      pulse_reset(CLK_DOMAIN, 200.0);
      begin
        #(60.0);
        apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted);
        if (!error || aborted) begin
          bench_fail("APB read during rst_n did not end with PSLVERR");
        end
        refused_wait_states = refused_wait_states > apb_wait_cycles ? refused_wait_states : apb_wait_cycles;
      end
    join
  endtask

  task automatic clk_reset_cases();
    logic [31:0] data;
    bit error;
    bit aborted;
    bucket_t stale [$];

    // in mid-traffic with fills outstanding, then misses to those buckets
    for (int round = 0; round < 3; round++) begin
      fresh_percent = 30;
      insert_percent = 50;
      random_backpressure(60);
      generating = 1'b1;
      wait_cycles(random_range(100, 300));
      while (u_memory.outstanding() < 5) begin
        wait_cycles(1);
      end
      stale.delete();
      foreach (u_memory.pending[index]) begin
        stale.push_back(u_memory.pending[index].bucket);
      end
      generating = 1'b0;
      clk_reset_then_access(RESET_NS);
      software_start();
      foreach (stale[index]) begin
        send(index % 2, 1'b0, stale[index], traffic_tags[index % traffic_tags.size()]);
        send(1 - index % 2, 1'b1, stale[index], 24'(random_word()));
      end
      wait_responses();
    end
    fresh_percent = 5;

    // in every phase of every handshake
    for (int handshake = 0; handshake < 4; handshake++) begin
      for (int phase = 0; phase < 3; phase++) begin
        random_backpressure(40);
        generating = 1'b1;
        if (handshake == 0 && phase == 0) begin
          reg_write(REG_CTRL, 32'h1);
        end
        if (handshake == 1) begin
          rsp_ready_percent[1] = 50;
        end
        if (handshake == 2) begin
          u_memory.ready_percent = 50;
        end
        wait_cycles(50);
        for (int waited = 0; !handshake_phase(handshake, phase); waited++) begin
          if (waited > 5000) begin
            bench_fail($sformatf("handshake %0d phase %0d never came", handshake, phase));
          end
          wait_cycles(1);
        end
        clk_reset_then_access(RESET_NS);
        software_start();
        wait_cycles(100);
      end
    end
    stop_traffic();

    // an access while rst_n is held
    refused_during_reset();
    software_start();
    generating = 1'b1;
    wait_cycles(300);
    stop_traffic();
  endtask

  task automatic apb_reset_cases();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint transfer_cycles;
    fresh_percent = 5;
    random_backpressure(60);

    // during traffic; counters and registers run on
    generating = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_range(50, 300));
      apb_reset_then_access(RESET_NS);
    end
    stop_traffic();
    check_counters("apb_presetn during traffic");
    reg_expect(REG_CTRL, 32'h0, "CTRL after apb_presetn");

    // during a drain the request ports stay closed
    generating = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(50);
    apb_reset_then_access(RESET_NS);
    wait_cycles(300);
    reg_expect(REG_CTRL, 32'h1, "CTRL.DRAIN after apb_presetn during a drain");
    poll_status(STATUS_DRAINED, 1'b1, "drain across apb_presetn");
    undrain();

    // in every clk cycle of a transfer
    transfer_cycles = cycle;
    reg_read(REG_STATUS, data);
    transfer_cycles = cycle - transfer_cycles + 4;
    for (longint offset = 0; offset < transfer_cycles; offset++) begin
      fork
        apb_transfer(offset[0], offset[0] ? REG_CTRL : REG_ID, 32'h0, data, error, aborted);
        begin
          @(posedge apb_psel);
          #(real'(offset) * clk_period);
          pulse_reset(APB_DOMAIN, RESET_NS);
        end
      join
      if (!aborted && (error || (!offset[0] && data !== ID_VALUE))) begin
        bench_fail($sformatf("transfer completed across apb_presetn with PSLVERR %0d data 0x%08h", error, data));
      end
      apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
      if (error || aborted || data !== ID_VALUE) begin
        bench_fail("APB read of ID after apb_presetn inside a transfer");
      end
    end
    stop_traffic();
    check_counters("apb_presetn inside transfers");
  endtask

  task automatic both_reset_cases();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint transfer_cycles;
    fresh_percent = 10;

    // both together, from a random state of traffic, in either order
    for (int round = 0; round < 4; round++) begin
      random_backpressure(40);
      insert_percent = random_range(20, 70);
      generating = 1'b1;
      wait_cycles(random_range(20, 600));
      fork
        begin
          #(real'(random_below(20000)) / 1000.0);
          pulse_reset(CLK_DOMAIN, RESET_NS);
        end
        begin
          #(real'(random_below(20000)) / 1000.0);
          pulse_reset(APB_DOMAIN, RESET_NS);
        end
      join
      software_start();
    end
    stop_traffic();

    // rst_n, and both, in every clk cycle of a transfer that writes EPOCH_FLOOR on a drained block
    reg_write(REG_CTRL, 32'h1);
    transfer_cycles = cycle;
    reg_read(REG_STATUS, data);
    transfer_cycles = cycle - transfer_cycles + 4;
    for (longint offset = 0; offset < transfer_cycles; offset++) begin
      fork
        apb_transfer(1'b1, REG_EPOCH_FLOOR, 32'h2a, data, error, aborted);
        begin
          @(posedge apb_psel);
          #(real'(offset) * clk_period);
          if (offset % 3 == 2) begin
            fork
              pulse_reset(CLK_DOMAIN, RESET_NS);
              pulse_reset(APB_DOMAIN, RESET_NS);
            join
          end else begin
            pulse_reset(CLK_DOMAIN, RESET_NS);
          end
        end
      join
      wait_ready();
      reg_expect(REG_EPOCH_FLOOR, 32'h0, "EPOCH_FLOOR after rst_n inside its write");
      reg_expect(REG_CTRL, 32'h1, "CTRL after rst_n");
    end
    software_start();
    generating = 1'b1;
    wait_cycles(300);
    stop_traffic();
  endtask

  // TEST MODE
  // The tester moves test_mode only with both clocks stopped, as it does scan_en.
  task automatic set_test_mode(logic level);
    stop_clk();
    #(3.0 * clk_period);
    test_mode = level;
    #(3.0 * clk_period);
    start_clk();
  endtask

  // Eight probes to one set of each slice in turn, four cycles apart, so that they take the slice's
  // first eight tracking entries behind the first one's miss. Each must come back on lane 0 as the zero
  // response. Their epochs are never 0, so a probe that keeps its own fields cannot pass for one.
  task automatic test_mode_probes();
    localparam int PROBES = 8;
    longint start;
    int answered;
    no_backpressure();
    undrain();
    for (int slice = 0; slice < 8; slice++) begin
      edit_dram(bucket_of(slice, 0, 0), '0);
    end
    set_test_mode(1'b1);
    test_mode_traffic = 1'b1;

    for (int slice = 0; slice < 8; slice++) begin
      answered = test_mode_answered[0];
      for (int index = 0; index < PROBES; index++) begin
        pending[0].push_back(make_request(1'b0, bucket_of(slice, 0, int'(random_word())), 24'(random_word()),
                                          6'(random_range(1, 63)), new_location(), 6'(random_below(64))));
        wait_cycles(4);
      end
      start = cycle;
      while (test_mode_answered[0] < answered + PROBES) begin
        if (cycle - start > 1000) begin
          bench_fail($sformatf("test mode: slice %0d answered %0d of %0d probes in 1000 cycles", slice,
                               test_mode_answered[0] - answered, PROBES));
        end
        wait_cycles(1);
      end
      wait_cycles(20);
    end
    if (test_mode_accepted != 8 * PROBES || test_mode_answered[0] != 8 * PROBES || test_mode_answered[1] != 0) begin
      bench_fail($sformatf("test mode: %0d probes accepted, %0d and %0d answered on lanes 0 and 1", test_mode_accepted,
                           test_mode_answered[0], test_mode_answered[1]));
    end

    // only rst_n brings back the state that the open gates have lost
    set_test_mode(1'b0);
    pulse_reset(CLK_DOMAIN, RESET_NS);
    test_mode_traffic = 1'b0;
    software_start();
  endtask

  // Probes to different buckets of one set of slice 4, after an rst_n taken in test mode. Their misses
  // hold several lock entries at once, and the open gates reload those entries at every edge, so one
  // bucket can stand in two of them.
  task automatic test_mode_reset_probes();
    int probes = random_range(4, 8);
    int set = int'(random_below(256));
    bucket_t buckets [$];
    int accepted;
    int answered;
    int reads_before;
    longint start;

    // empty buckets for every fill
    while (buckets.size() < probes) begin
      bucket_t bucket = bucket_of(4, set, int'(random_word()));
      if (!(bucket inside {buckets})) begin
        buckets.push_back(bucket);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      edit_dram(bucket_of(slice, 0, 0), '0);
    end
    foreach (buckets[index]) begin
      edit_dram(buckets[index], '0);
    end

    // test mode, then rst_n and its tag clear
    no_backpressure();
    lane_request[1] = '0;
    set_test_mode(1'b1);
    if (scan_en !== 1'b0) begin
      bench_fail("test mode reset: scan_en is not 0");
    end
    test_mode_traffic = 1'b1;
    pulse_reset(CLK_DOMAIN, RESET_NS);
    software_start();

    // probes on lane 0, at least four cycles apart
    accepted = test_mode_accepted;
    answered = test_mode_answered[0];
    reads_before = u_memory.read_order.size();
    foreach (buckets[index]) begin
      pending[0].push_back(make_request(1'b0, buckets[index], 24'(random_word()), 6'(random_range(1, 63)),
                                        new_location(), 6'(random_below(64))));
      start = cycle;
      while (test_mode_accepted < accepted + index + 1) begin
        if (cycle - start > 200) begin
          bench_fail($sformatf("test mode reset: probe %0d of %0d not accepted in 200 cycles", index + 1, probes));
        end
        wait_cycles(1);
      end
      wait_cycles(random_range(4, 8));
    end

    // every probe answered on lane 0 with the zero response
    start = cycle;
    while (test_mode_answered[0] < answered + probes) begin
      if (cycle - start > 1000) begin
        bench_fail($sformatf("test mode reset: %0d of %0d probes answered in 1000 cycles",
                             test_mode_answered[0] - answered, probes));
      end
      wait_cycles(1);
    end
    wait_cycles(20);
    if (test_mode_answered[0] != answered + probes || test_mode_answered[1] != 0) begin
      bench_fail($sformatf("test mode reset: %0d probes, %0d and %0d answered on lanes 0 and 1", probes,
                           test_mode_answered[0] - answered, test_mode_answered[1]));
    end
    for (int index = reads_before; index < u_memory.read_order.size(); index++) begin
      if (dram_row(u_memory.read_order[index]) !== '0) begin
        bench_fail($sformatf("test mode reset: link read of bucket 0x%07h, which is not empty",
                             u_memory.read_order[index]));
      end
    end

    // leave test mode as the tester does
    set_test_mode(1'b0);
    pulse_reset(CLK_DOMAIN, RESET_NS);
    test_mode_traffic = 1'b0;
    software_start();
  endtask

  task automatic test_resets();
    software_start();
    make_pool(24, 8, 4);
    clk_reset_cases();
    apb_reset_cases();
    both_reset_cases();
    finish_with_flush("resets");

    // test mode, then traffic again after the reset that ends it
    test_mode_probes();
    generating = 1'b1;
    wait_cycles(300);
    finish_with_flush("after test mode");

    // rst_n in test mode, probes, then traffic again
    test_mode_reset_probes();
    generating = 1'b1;
    wait_cycles(300);
    finish_with_flush("after the test mode reset");
  endtask

  // SCAN ENABLE
  // The tester moves scan_en and test_mode only with both clocks stopped, and keeps them stopped for three clk
  // periods on each side of the change. +scan_enable_violation moves them at a falling edge of a running clk
  // instead, which the scan enable check must reject.
  task automatic scan_mode_step(logic level, bit violation);
    if (violation) begin
      wait_cycles(1);
      scan_en = level;
      test_mode = level;
      return;
    end
    stop_clk();
    #(3.0 * clk_period);
    scan_en = level;
    test_mode = level;
    #(3.0 * clk_period);
    start_clk();
  endtask

  task automatic test_scan_enable();
    bit violation = $test$plusargs("scan_enable_violation");
    software_start();
    make_pool(16, 8, 4);
    generating = 1'b1;
    wait_cycles(300);
    stop_traffic();

    // shift with the ports quiet
    // Shift opens every clock gate, so the gated registers lose their state until the reset below.
    drain();
    rsp_ready_percent = '{0, 0};
    u_memory.link_stalled = 1'b1;
    scan_mode_step(1'b1, violation);
    wait_cycles(40);
    scan_mode_step(1'b0, violation);
    wait_cycles(8);

    // reset, then traffic again
    fork
      pulse_reset(CLK_DOMAIN, RESET_NS);
      pulse_reset(APB_DOMAIN, RESET_NS);
    join
    u_memory.link_stalled = 1'b0;
    no_backpressure();
    software_start();
    generating = 1'b1;
    wait_cycles(300);
    finish_with_flush("scan enable");

    if (u_scan_enable_check.changes_checked < 2 || u_scan_enable_check.apb_changes_checked < 2) begin
      bench_fail($sformatf("the scan enable check saw %0d scan_en changes at clk and %0d at apb_pclk, expected 2",
                           u_scan_enable_check.changes_checked, u_scan_enable_check.apb_changes_checked));
    end
  endtask

  task automatic run_test();
    fork
      run_generator();
    join_none
    case (test_name)
      "directed_order": test_order();
      "directed_hold": test_hold();
      "directed_miss": test_miss();
      "directed_epoch": test_epoch();
      "directed_flush": test_flush();
      "directed_resets": test_resets();
      "directed_apb": test_apb();
      "random_backpressure": test_random();
      "workload": test_workload("cached");
      "workload_recent": test_workload("recent");
      "workload_inserts": test_workload("inserts");
      "uncontended": test_uncontended();
      "scan_enable": test_scan_enable();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
