module fpi_slice_token_tb;

  import fpi_pkg::*;

  // RUN OPTIONS
  real clk_period = 1.111;
  longint unsigned seed = 1;

  localparam int RESET_CYCLES = 8;
  localparam int RANDOM_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 5000;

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
    .flush_start          (1'b0),
    .clear_busy           (clear_busy),
    .idle                 (idle),
    .req_valid            (1'b0),
    .req_lane             (1'b0),
    .req_insert           (1'b0),
    .req_tag              ('0),
    .req_stream           ('0),
    .req_epoch            ('0),
    .req_location         ('0),
    .req_fp               ('0),
    .req_credit           (req_credit),
    .rsp_valid            (rsp_valid),
    .rsp_lane             (rsp_lane),
    .rsp_data             (rsp_data),
    .rsp_credit           (2'b0),
    .notice_valid         (notice_valid),
    .notice_bucket        (notice_bucket),
    .notice_victim_valid  (notice_victim_valid),
    .notice_victim_bucket (notice_victim_bucket),
    .grant_valid          (1'b0),
    .grant_fill_lock      ('0),
    .grant_victim_lock    ('0),
    .unlock_valid         (unlock_valid),
    .unlock_id            (unlock_id),
    .mreq_valid           (mreq_valid),
    .mreq_ready           (1'b0),
    .mreq_write           (mreq_write),
    .mreq_bucket          (mreq_bucket),
    .mreq_locked          (mreq_locked),
    .mreq_lock            (mreq_lock),
    .mreq_entry           (mreq_entry),
    .mreq_data            (mreq_data),
    .fill_valid           (1'b0),
    .fill_entry           ('0),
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

    drive('0);
    $display("%0d cycles, %0d token checks of %0d bits", cycle, checks, TOKEN_BITS);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
