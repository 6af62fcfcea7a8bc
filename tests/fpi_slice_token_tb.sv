module fpi_slice_token_tb;

  import fpi_pkg::*;

  // RUN OPTIONS
  real clk_period = 1.111;
  longint unsigned seed = 1;

  localparam int RESET_CYCLES = 8;
  localparam int RANDOM_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 8000;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  task automatic run_clk();
    real high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    real low = clk_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic rst_n = 1'b0;
  logic [TOKEN_BITS-1:0] tok_in = '0;
  logic [TOKEN_BITS-1:0] tok_out;

  logic flush_start = 1'b0;
  logic req_valid = 1'b0;
  logic req_insert = 1'b0;
  logic [TAG_BITS-1:0] req_tag = '0;
  logic [SLICE_FP_BITS-1:0] req_fp = '0;
  logic [1:0] rsp_credit = '0;
  logic grant_valid = 1'b0;
  logic [LOCK_INDEX_BITS-1:0] grant_fill_lock = '0;
  logic mreq_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [ENTRY_INDEX_BITS-1:0] fill_entry = '0;

  logic [3:0] scan_out;
  logic clear_busy;
  logic idle;
  logic req_credit;
  logic rsp_valid;
  logic rsp_lane;
  logic [RSP_BITS-1:0] rsp_data;
  logic notice_valid;
  logic [SLICE_BUCKET_BITS-1:0] notice_bucket;
  logic notice_victim_valid;
  logic [SLICE_BUCKET_BITS-1:0] notice_victim_bucket;
  logic unlock_valid;
  logic [LOCK_INDEX_BITS-1:0] unlock_id;
  logic mreq_valid;
  logic mreq_write;
  logic [SLICE_BUCKET_BITS-1:0] mreq_bucket;
  logic mreq_locked;
  logic [LOCK_INDEX_BITS-1:0] mreq_lock;
  logic [ENTRY_INDEX_BITS-1:0] mreq_entry;
  logic [BUCKET_DATA_BITS-1:0] mreq_data;

  fpi_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (4'b0),
    .scan_out             (scan_out),
    .epoch_floor          ('0),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy),
    .idle                 (idle),
    .req_valid            (req_valid),
    .req_lane             (1'b0),
    .req_insert           (req_insert),
    .req_tag              (req_tag),
    .req_stream           ('0),
    .req_epoch            ('0),
    .req_location         ('0),
    .req_fp               (req_fp),
    .req_credit           (req_credit),
    .rsp_valid            (rsp_valid),
    .rsp_lane             (rsp_lane),
    .rsp_data             (rsp_data),
    .rsp_credit           (rsp_credit),
    .notice_valid         (notice_valid),
    .notice_bucket        (notice_bucket),
    .notice_victim_valid  (notice_victim_valid),
    .notice_victim_bucket (notice_victim_bucket),
    .grant_valid          (grant_valid),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    ('0),
    .unlock_valid         (unlock_valid),
    .unlock_id            (unlock_id),
    .mreq_valid           (mreq_valid),
    .mreq_ready           (mreq_ready),
    .mreq_write           (mreq_write),
    .mreq_bucket          (mreq_bucket),
    .mreq_locked          (mreq_locked),
    .mreq_lock            (mreq_lock),
    .mreq_entry           (mreq_entry),
    .mreq_data            (mreq_data),
    .fill_valid           (fill_valid),
    .fill_entry           (fill_entry),
    .fill_data            ('0),
    .tok_in               (tok_in),
    .tok_out              (tok_out)
  );

  // RANDOM TOKENS
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [TOKEN_BITS-1:0] random_token();
    logic [TOKEN_BITS-1:0] token = '0;
    for (int word = 0; word < TOKEN_BITS; word += 64) begin
      token = (token << 64) | TOKEN_BITS'(next_random());
    end
    return token;
  endfunction

  // CHECKS
  // Tokens are driven and checked on the falling edge, half a cycle clear of
  // the register's edge. Checking starts one edge after the first drive,
  // because the register powers up unknown.
  bit failed = 1'b0;
  bit armed = 1'b0;
  int checks = 0;
  string phase = "power-up";
  logic [TOKEN_BITS-1:0] expected;

  task automatic fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic drive(logic [TOKEN_BITS-1:0] token);
    @(negedge clk);
    if (armed) begin
      for (int bit_index = 0; bit_index < TOKEN_BITS; bit_index++) begin
        if (tok_out[bit_index] !== expected[bit_index]) begin
          fail($sformatf("tok_out bit %0d is %b at cycle %0d during %s, tok_in was %b at the edge before",
                         bit_index, tok_out[bit_index], cycle, phase, expected[bit_index]));
        end
      end
      checks++;
    end
    tok_in = token;
    expected = token;
    armed = 1'b1;
  endtask

  task automatic drive_random(int count);
    repeat (count) begin
      drive(random_token());
    end
  endtask

  // SPINE MODEL
  // Grants every notice, takes memory requests while mreq_ready is 1, returns a response credit for
  // every response and answers each fill read with an empty bucket unless fills are held.
  bit fills_held = 1'b0;
  bit flush_done = 1'b0;
  int notices = 0;
  int writebacks = 0;
  int responses = 0;
  int last_grant = -10;
  logic [SLICE_BUCKET_BITS-1:0] granted_bucket [$];
  logic [SLICE_BUCKET_BITS-1:0] writeback_bucket [$];
  logic [ENTRY_INDEX_BITS-1:0] fill_reads [$];
  logic [RSP_BITS-1:0] response_data [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (grant_valid) begin
        notices++;
        granted_bucket.push_back(notice_bucket);
      end
      if (mreq_valid && mreq_ready) begin
        if (mreq_write) begin
          writebacks++;
          writeback_bucket.push_back(mreq_bucket);
        end else begin
          fill_reads.push_back(mreq_entry);
        end
      end
      if (rsp_valid) begin
        responses++;
        response_data.push_back(rsp_data);
      end
    end
  end

  always @(negedge clk) begin
    grant_valid = 1'b0;
    fill_valid = 1'b0;
    rsp_credit = '0;
    if (rst_n) begin
      if (notice_valid && int'(cycle) - last_grant >= 2) begin
        grant_valid = 1'b1;
        grant_fill_lock = LOCK_INDEX_BITS'(notices);
        last_grant = int'(cycle);
      end
      if (!fills_held && fill_reads.size() > 0) begin
        fill_valid = 1'b1;
        fill_entry = fill_reads.pop_front();
      end
      if (rsp_valid) begin
        rsp_credit[rsp_lane] = 1'b1;
      end
    end
  end

  // REQUESTS AND WAITS
  function automatic logic [SLICE_FP_BITS-1:0] bucket_fp(int set, int bucket_tag, int partial_tag);
    return {PARTIAL_TAG_BITS'(partial_tag), BUCKET_TAG_BITS'(bucket_tag), SET_BITS'(set)};
  endfunction

  task automatic send(bit insert, int set, int bucket_tag, int tag);
    @(negedge clk);
    req_valid = 1'b1;
    req_insert = insert;
    req_tag = TAG_BITS'(tag);
    req_fp = bucket_fp(set, bucket_tag, tag + 1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  typedef enum {CLEAR_BUSY, IDLE, MREQ_VALID} watched_t;

  function automatic logic level_of(watched_t signal);
    case (signal)
      CLEAR_BUSY: return clear_busy;
      IDLE: return idle;
      default: return mreq_valid;
    endcase
  endfunction

  task automatic wait_for(string what, int limit, watched_t signal, logic value);
    int waited = 0;
    while (level_of(signal) !== value) begin
      if (waited == limit) begin
        fail($sformatf("%s: not seen within %0d cycles, at cycle %0d", what, limit, cycle));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_responses(int count, int limit);
    int waited = 0;
    while (responses < count) begin
      if (waited == limit) begin
        fail($sformatf("%0d of %0d responses after %0d cycles, at cycle %0d", responses, count, limit, cycle));
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
  endtask

  // FLUSH START
  // A flush_start pulse while idle is 0 must be ignored. One while idle is 1 starts the walk, which
  // writes the dirty bucket back and invalidates it, and clear_busy stays high until that writeback
  // has left. No request is sent during the walk, as the spine sends none.
  localparam int DIRTY_SET = 255;        // the last set, so that the walk ends with its writeback held
  localparam int DIRTY_TAG = 1;

  task automatic flush_checks();
    logic [SLICE_BUCKET_BITS-1:0] dirty_bucket = {BUCKET_TAG_BITS'(DIRTY_TAG), SET_BITS'(DIRTY_SET)};

    phase = "flush_start while busy";
    wait_for("end of the tag clear", 400, CLEAR_BUSY, 1'b0);
    mreq_ready = 1'b1;
    fills_held = 1'b1;
    send(1'b1, DIRTY_SET, DIRTY_TAG, 1);
    while (fill_reads.size() == 0) begin
      @(negedge clk);
    end
    wait_for("idle low behind a held fill", 10, IDLE, 1'b0);
    pulse_flush();
    repeat (20) begin
      @(negedge clk);
      if (clear_busy !== 1'b0) begin
        fail($sformatf("clear_busy rose at cycle %0d after flush_start while idle was 0", cycle));
      end
    end
    fills_held = 1'b0;
    wait_responses(1, 100);
    if (response_data[0][35:34] != STATUS_INSERTED) begin
      fail($sformatf("insert to set %0d answered with status %0d", DIRTY_SET, response_data[0][35:34]));
    end

    phase = "flush while idle";
    wait_for("idle after the insert", 50, IDLE, 1'b1);
    mreq_ready = 1'b0;
    pulse_flush();
    wait_for("clear_busy after flush_start while idle was 1", 10, CLEAR_BUSY, 1'b1);
    wait_for("flush writeback of the dirty bucket", 600, MREQ_VALID, 1'b1);
    repeat (100) begin
      @(negedge clk);
      if (clear_busy !== 1'b1) begin
        fail($sformatf("clear_busy fell at cycle %0d with the flush writeback still held", cycle));
      end
    end
    mreq_ready = 1'b1;
    wait_for("end of the flush", 600, CLEAR_BUSY, 1'b0);
    if (writebacks != 1 || writeback_bucket[0] != dirty_bucket || notices != 1) begin
      fail($sformatf("%0d writebacks and %0d notices after the flush, expected one writeback of bucket 0x%07h",
                     writebacks, notices - 1, dirty_bucket));
    end

    phase = "probe after the flush";
    send(1'b0, DIRTY_SET, DIRTY_TAG, 2);
    wait_responses(2, 200);
    if (notices != 2 || granted_bucket[1] != dirty_bucket || response_data[1][35:34] != STATUS_MISS) begin
      fail($sformatf("probe after the flush: %0d notices, status %0d, expected a miss of the flushed bucket",
                     notices - 1, response_data[1][35:34]));
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    $display("seed %0d clk %.3f ns", seed, clk_period);
    fork
      run_clk();
      begin
        #(clk_period * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: still running at cycle %0d", cycle));
      end
    join_none

    // The token stage has no reset, so tokens keep moving while rst_n is low.
    phase = "reset";
    drive_random(RESET_CYCLES + 2);
    rst_n = 1'b1;

    phase = "walking one";
    for (int bit_index = 0; bit_index < TOKEN_BITS; bit_index++) begin
      drive(TOKEN_BITS'(1) << bit_index);
    end

    phase = "walking zero";
    for (int bit_index = 0; bit_index < TOKEN_BITS; bit_index++) begin
      drive(~(TOKEN_BITS'(1) << bit_index));
    end

    phase = "fixed patterns";
    drive('0);
    drive('1);
    drive('0);
    drive({(TOKEN_BITS / 2){2'b01}});
    drive({(TOKEN_BITS / 2){2'b10}});
    drive('1);

    phase = "random";
    drive_random(RANDOM_CYCLES / 2);

    phase = "random across a second reset";
    rst_n = 1'b0;
    drive_random(RESET_CYCLES + 2);
    rst_n = 1'b1;
    drive_random(RANDOM_CYCLES / 2);

    fork
      while (!flush_done) begin
        drive(random_token());
      end
    join_none
    flush_checks();
    flush_done = 1'b1;
    @(negedge clk);

    phase = "end";
    drive('0);
    $display("%0d cycles, %0d token checks of %0d bits", cycle, checks, TOKEN_BITS);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
