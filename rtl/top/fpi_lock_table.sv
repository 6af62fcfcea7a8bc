// Lock table: buckets with a fill or writeback in flight, checked for both lanes every cycle.
module fpi_lock_table
  import fpi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // LANE CHECKS, REGISTERED FOR THE NEXT HEADS
  input  logic [1:0]                             head_valid,         // for the assertion only
  input  logic [1:0][BUCKET_BITS-1:0]            head_bucket,
  input  logic [1:0]                             head_stays,
  input  logic [1:0]                             second_valid,
  input  logic [1:0][BUCKET_BITS-1:0]            second_bucket,
  input  logic [1:0][BUCKET_BITS-1:0]            port_bucket,
  output logic [1:0]                             locked,
  output logic [1:0][LOCK_INDEX_BITS-1:0]        locked_index,       // the entry that the head found

  // MISS NOTICE UNDER CHECK AND GRANT
  input  logic                                   held_valid,
  input  logic [BUCKET_BITS-1:0]                 held_fill_bucket,
  input  logic                                   held_victim_valid,
  input  logic [BUCKET_BITS-1:0]                 held_victim_bucket,
  output logic                                   grant,
  output logic [LOCK_INDEX_BITS-1:0]             grant_fill_index,
  output logic [LOCK_INDEX_BITS-1:0]             grant_victim_index,

  // FREES
  input  logic [SLICES-1:0]                      unlock_valid,       // straight from the slices
  input  logic [SLICES-1:0][LOCK_INDEX_BITS-1:0] unlock_index,
  input  logic                                   writeback_free_valid,
  input  logic [LOCK_INDEX_BITS-1:0]             writeback_free_index,
  output logic [LOCK_ENTRIES-1:0]                free_mask,
  output logic                                   empty
);

  localparam int PORT_GROUPS = 4;
  localparam int GROUP_SIZE = LOCK_ENTRIES / PORT_GROUPS;
  localparam int GROUP_INDEX_BITS = $clog2(GROUP_SIZE);

  logic [LOCK_ENTRIES-1:0]                  valid_q;
  logic [LOCK_ENTRIES-1:0][BUCKET_BITS-1:0] bucket_q;
  logic [SLICES-1:0]                        unlock_valid_q;
  logic [SLICES-1:0][LOCK_INDEX_BITS-1:0]   unlock_index_q;
  logic [LOCK_ENTRIES-1:0]                  match_q;            // entries holding the held fill bucket
  logic                                     match_ready_q;      // match_q belongs to the held notice
  logic                                     check_ready_q;      // grant_ok_q belongs to the held notice
  logic                                     grant_ok_q;
  logic [LOCK_ENTRIES-1:0]                  fill_slot_q;
  logic [LOCK_ENTRIES-1:0]                  victim_slot_q;
  logic [LOCK_ENTRIES-1:0]                  valid_after_free;
  logic                                     check_ready_next;
  logic                                     grant_ok_next;
  logic                                     grant_next;
  logic                                     held_allocates;
  logic [LOCK_INDEX_BITS-1:0]               held_fill_index;
  logic [LOCK_INDEX_BITS-1:0]               held_victim_index;
  logic [LOCK_INDEX_BITS-1:0]               next_fill_index;
  logic [LOCK_INDEX_BITS-1:0]               next_victim_index;
  logic [1:0]                               locked_q;           // the head's check when it did not come from the port
  logic [1:0][LOCK_INDEX_BITS-1:0]          locked_index_q;
  logic [1:0]                               second_locked_q;
  logic [1:0][LOCK_INDEX_BITS-1:0]          second_index_q;
  logic [1:0]                               second_locked;
  logic [1:0][LOCK_INDEX_BITS-1:0]          second_index;
  logic [1:0]                               head_from_port_q;   // the head was loaded from the port
  logic [1:0]                               second_from_port_q;
  logic [1:0][PORT_GROUPS-1:0]              port_group_q;       // the port's compare, reduced by groups of entries
  logic [1:0][PORT_GROUPS-1:0][GROUP_INDEX_BITS-1:0] port_low_q;
  logic [1:0]                               port_extra_q;       // the port's bucket is allocated by the grant
  logic [1:0][LOCK_INDEX_BITS-1:0]          port_extra_index_q;
  logic [1:0][PORT_GROUPS-1:0]              port_group;
  logic [1:0][PORT_GROUPS-1:0][GROUP_INDEX_BITS-1:0] port_low;
  logic [1:0]                               port_extra;
  logic [1:0][LOCK_INDEX_BITS-1:0]          port_extra_index;
  logic [1:0]                               port_check;         // the port's check, in the next cycle
  logic [1:0][LOCK_INDEX_BITS-1:0]          port_check_index;
  logic [1:0][1:0][BUCKET_BITS-1:0]         kept_bucket;        // the head, the second entry
  logic [1:0][1:0]                          kept_locked_q;
  logic [1:0][1:0][LOCK_INDEX_BITS-1:0]     kept_index_q;
  logic [1:0][1:0]                          kept_fill_hit;
  logic [1:0][1:0]                          kept_victim_hit;
  logic [1:0][1:0]                          kept_locked;
  logic [1:0][1:0][LOCK_INDEX_BITS-1:0]     kept_index;
  logic [1:0][LOCK_ENTRIES-1:0]             port_hit;
  logic [1:0]                               port_fill_hit;
  logic [1:0]                               port_victim_hit;
  logic [LOCK_ENTRIES-1:0]                  match;
  logic [LOCK_ENTRIES-1:0]                  free_slots;
  logic [LOCK_ENTRIES-1:0]                  first_free;
  logic [LOCK_ENTRIES-1:0]                  other_free;
  logic [LOCK_ENTRIES-1:0]                  second_free;
  logic                                     one_free_q;         // free entries in the previous cycle
  logic                                     two_free_q;
  logic                                     enough_free;
  logic [LOCK_ENTRIES-1:0]                  allocate_fill;
  logic [LOCK_ENTRIES-1:0]                  allocate_victim;
  logic [LOCK_ENTRIES-1:0]                  entry_clk;

  // FREES
  // Unlocks are captured at the slice boundary and applied one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlock_valid_q <= '0;
    end else begin
      unlock_valid_q <= unlock_valid;
    end
  end

  always_ff @(posedge clk) begin
    unlock_index_q <= unlock_index;
  end

  always_comb begin
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      free_mask[entry] = writeback_free_valid & (writeback_free_index == LOCK_INDEX_BITS'(entry));
      for (int slice = 0; slice < SLICES; slice++) begin
        free_mask[entry] = free_mask[entry] | (unlock_valid_q[slice] & (unlock_index_q[slice] == LOCK_INDEX_BITS'(entry)));
      end
    end
  end

  assign valid_after_free = valid_q & ~free_mask;

  // LANE CHECKS
  // Each check is registered one cycle ahead, for the word that will be the head, against the table
  // as it will be. Entries allocated at the end of the head's cycle count too. An entry freed in the
  // head's cycle still counts, to keep the free decode out of the check; the hold buffer sees that
  // free when it writes the request, so the request does not wait for it.
  assign check_ready_next = match_ready_q & !grant;
  assign grant_ok_next = !(|(match_q & valid_q)) & enough_free;

  // A notice that can be granted in the next cycle is held now and stays, so its buckets are known.
  assign grant_next = check_ready_next & grant_ok_next;
  assign held_allocates = grant | grant_next;

  always_comb begin
    next_fill_index = '0;
    next_victim_index = '0;
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      next_fill_index = next_fill_index | (first_free[entry] ? LOCK_INDEX_BITS'(entry) : '0);
      next_victim_index = next_victim_index | (second_free[entry] ? LOCK_INDEX_BITS'(entry) : '0);
    end
  end

  assign held_fill_index = grant ? grant_fill_index : next_fill_index;
  assign held_victim_index = grant ? grant_victim_index : next_victim_index;

  // A word that stays in its register keeps its check. It loses the entry it found if that entry is
  // freed now, and gains one if the next cycle's grant allocates its bucket. This holds because a
  // bucket is in at most one entry, since a notice waits while its fill bucket is in the table and a
  // victim bucket is never in it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      kept_bucket[lane] = {second_bucket[lane], head_bucket[lane]};
      kept_locked_q[lane] = {second_locked[lane], locked[lane]};
      kept_index_q[lane] = {second_index[lane], locked_index[lane]};
      for (int word = 0; word < 2; word++) begin
        kept_fill_hit[lane][word] = grant_next & (held_fill_bucket == kept_bucket[lane][word]);
        kept_victim_hit[lane][word] = grant_next & held_victim_valid & (held_victim_bucket == kept_bucket[lane][word]);
        kept_locked[lane][word] = (kept_locked_q[lane][word] & !free_mask[kept_index_q[lane][word]])
                                  | kept_fill_hit[lane][word] | kept_victim_hit[lane][word];
        kept_index[lane][word] = kept_index_q[lane][word];
        if (kept_fill_hit[lane][word]) begin
          kept_index[lane][word] = next_fill_index;
        end
        if (kept_victim_hit[lane][word]) begin
          kept_index[lane][word] = next_victim_index;
        end
      end
    end
  end

  // The port's word arrives late in the cycle, so its compare meets no select and is registered
  // before it is reduced: by groups of entries, with each group's hit encoded within the group, and
  // with the grant's allocation apart. The next cycle completes the check from these registers, and
  // the head or the second entry takes it if it was loaded from the port. A bucket is in at most one
  // entry, and a bucket that the grant allocates is in none, so at most one group or the grant hits
  // and the index is the OR of the parts.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
        port_hit[lane][entry] = valid_after_free[entry] & (bucket_q[entry] == port_bucket[lane]);
      end
      for (int group = 0; group < PORT_GROUPS; group++) begin
        port_group[lane][group] = |port_hit[lane][group*GROUP_SIZE +: GROUP_SIZE];
        port_low[lane][group] = '0;
        for (int entry = 0; entry < GROUP_SIZE; entry++) begin
          port_low[lane][group] = port_low[lane][group]
                                  | (port_hit[lane][group*GROUP_SIZE + entry] ? GROUP_INDEX_BITS'(entry) : '0);
        end
      end
      port_fill_hit[lane] = held_allocates & (held_fill_bucket == port_bucket[lane]);
      port_victim_hit[lane] = held_allocates & held_victim_valid & (held_victim_bucket == port_bucket[lane]);
      port_extra[lane] = port_fill_hit[lane] | port_victim_hit[lane];
      port_extra_index[lane] = (port_fill_hit[lane] ? held_fill_index : '0)
                               | (port_victim_hit[lane] ? held_victim_index : '0);
    end
  end

  always_ff @(posedge clk) begin
    port_group_q <= port_group;
    port_low_q <= port_low;
    port_extra_q <= port_extra;
    port_extra_index_q <= port_extra_index;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      port_check[lane] = (|port_group_q[lane]) | port_extra_q[lane];
      port_check_index[lane] = port_extra_index_q[lane];
      for (int group = 0; group < PORT_GROUPS; group++) begin
        port_check_index[lane] = port_check_index[lane]
                                 | (port_group_q[lane][group]
                                    ? LOCK_INDEX_BITS'((group * GROUP_SIZE) | int'(port_low_q[lane][group])) : '0);
      end
    end
  end

  assign locked[0] = head_from_port_q[0] ? port_check[0] : locked_q[0];
  assign locked[1] = head_from_port_q[1] ? port_check[1] : locked_q[1];
  assign locked_index[0] = head_from_port_q[0] ? port_check_index[0] : locked_index_q[0];
  assign locked_index[1] = head_from_port_q[1] ? port_check_index[1] : locked_index_q[1];
  assign second_locked[0] = second_from_port_q[0] ? port_check[0] : second_locked_q[0];
  assign second_locked[1] = second_from_port_q[1] ? port_check[1] : second_locked_q[1];
  assign second_index[0] = second_from_port_q[0] ? port_check_index[0] : second_index_q[0];
  assign second_index[1] = second_from_port_q[1] ? port_check_index[1] : second_index_q[1];

  // CHECK REGISTERS
  // The head keeps its word, loads the second entry or loads the port's word; pop picks last. A word
  // from the port takes the port's registered compare above.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= '0;
      second_locked_q <= '0;
      head_from_port_q <= '0;
      second_from_port_q <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        locked_q[lane] <= head_stays[lane] ? kept_locked[lane][0] : kept_locked[lane][1];
        second_locked_q[lane] <= kept_locked[lane][1];
        head_from_port_q[lane] <= !head_stays[lane] & !second_valid[lane];
        second_from_port_q[lane] <= !second_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      locked_index_q[lane] <= head_stays[lane] ? kept_index[lane][0] : kept_index[lane][1];
      second_index_q[lane] <= kept_index[lane][1];
    end
  end

  // NOTICE CHECK
  // A notice is compared with the table in its first cycle, checked in the second and granted in
  // the third at the earliest. The free entry count is registered alongside the compare, so it lags
  // the table by a cycle. Only a grant allocates, and a grant replaces the held notice, so the
  // compare and the free entries stay true while a notice waits; frees in between only delay a grant.
  // A victim bucket needs no check against the table: it is cached and dirty, so its fill has been
  // installed and unlocked, and any earlier writeback of it was sent before that fill was granted.
  always_comb begin
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      match[entry] = bucket_q[entry] == held_fill_bucket;
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
  end

  // The checks wait for a first reset, since registers may start at any value. The flag drives
  // nothing else, so synthesis removes it. In test mode the clock gates pass clk, the entries reload
  // at every edge and one bucket may stand in several of them, so the checks are off.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The registered check of a valid head equals the compare of that head with the table now.
  function automatic logic table_holds(logic [BUCKET_BITS-1:0] bucket);
    logic found;
    found = grant & (held_fill_bucket == bucket);
    found = found | (grant & held_victim_valid & (held_victim_bucket == bucket));
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      found = found | (valid_q[entry] & (bucket_q[entry] == bucket));
    end
    return found;
  endfunction

  // A locked head's index names the entry that holds its bucket, or the one that a grant now allocates.
  function automatic logic index_holds(logic [BUCKET_BITS-1:0] bucket, logic [LOCK_INDEX_BITS-1:0] index);
    logic found;
    found = valid_q[index] & (bucket_q[index] == bucket);
    found = found | (grant & (held_fill_bucket == bucket) & (grant_fill_index == index));
    found = found | (grant & held_victim_valid & (held_victim_bucket == bucket) & (grant_victim_index == index));
    return found;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      !head_valid[lane] | (locked[lane] == table_holds(head_bucket[lane])));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      !head_valid[lane] | !locked[lane] | index_holds(head_bucket[lane], locked_index[lane]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      !second_valid[lane] | (second_locked[lane] == table_holds(second_bucket[lane])));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      (port_hit[lane] & (port_hit[lane] - 1'b1)) == '0);
  end

  for (genvar entry = 0; entry < LOCK_ENTRIES; entry++) begin : g_victim_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      !(held_valid & held_victim_valid & valid_q[entry] & (bucket_q[entry] == held_victim_bucket)));
  end

  assign free_slots = ~valid_q;

  fpi_first_one #(
    .WIDTH (LOCK_ENTRIES)
  ) u_first_free (
    .bits  (free_slots),
    .first (first_free),
    .above (other_free)
  );

  fpi_first_one #(
    .WIDTH (LOCK_ENTRIES)
  ) u_second_free (
    .bits  (other_free & free_slots),
    .first (second_free),
    .above ()
  );

  always_ff @(posedge clk) begin
    one_free_q <= |free_slots;
    two_free_q <= |(other_free & free_slots);
  end

  assign enough_free = held_victim_valid ? two_free_q : one_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_ready_q <= 1'b0;
      check_ready_q <= 1'b0;
      grant_ok_q <= 1'b0;
    end else begin
      match_ready_q <= held_valid & !grant;
      check_ready_q <= check_ready_next;
      grant_ok_q <= grant_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= first_free;
    victim_slot_q <= held_victim_valid ? second_free : '0;
  end

  assign grant = held_valid & check_ready_q & grant_ok_q;

  always_comb begin
    grant_fill_index = '0;
    grant_victim_index = '0;
    for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
      grant_fill_index = grant_fill_index | (fill_slot_q[entry] ? LOCK_INDEX_BITS'(entry) : '0);
      grant_victim_index = grant_victim_index | (victim_slot_q[entry] ? LOCK_INDEX_BITS'(entry) : '0);
    end
  end

  // ALLOCATION
  assign allocate_fill = grant ? fill_slot_q : '0;
  assign allocate_victim = grant ? victim_slot_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_after_free | allocate_fill | allocate_victim;
    end
  end

  for (genvar entry = 0; entry < LOCK_ENTRIES; entry++) begin : g_entry
    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_fill[entry] | allocate_victim[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [BUCKET_BITS-1:0] stored_q;

    always_ff @(posedge entry_clk[entry]) begin
      stored_q <= ({BUCKET_BITS{victim_slot_q[entry]}} & held_victim_bucket)
                  | ({BUCKET_BITS{fill_slot_q[entry]}} & held_fill_bucket);
    end

    assign bucket_q[entry] = stored_q;
  end

  assign empty = !(|valid_q);

endmodule
