module fpi_top_tb;

  import fpi_pkg::*;
  import fpi_tb_pkg::*;

  // RUN OPTIONS
  real clk_period = 1.111;
  real apb_period = 10.0;
  real apb_phase = 0.0;
  string test_name = "ordering";
  int unsigned seed = 1;

  localparam real RESET_NS = 40.0;    // 4 apb_pclk cycles, above 8 clk cycles
  localparam int FILL_READY_EDGES = 263;  // first edge with rst_n high to first edge with mem_fill_ready high
  localparam int STALL_LIMIT = 4000;  // cycles without progress while work is open

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  longint cycle = 0;

  bit clk_hold = 1'b0;               // stop clk low at the end of the current cycle
  bit clk_stopped = 1'b0;

  task automatic run_clk();
    real high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    real low = clk_period - high;
    forever begin
      if (clk_hold) begin
        clk_stopped = 1'b1;
        wait (!clk_hold);
        clk_stopped = 1'b0;
      end
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  // Both clocks stop and start together, each after a whole low phase.
  logic apb_hold = 1'b0;
  logic apb_stopped = 1'b0;

  task automatic stop_clk();
    clk_hold = 1'b1;
    apb_hold = 1'b1;
    wait (clk_stopped && apb_stopped);
  endtask

  task automatic start_clk();
    clk_hold = 1'b0;
    apb_hold = 1'b0;
    wait (!clk_stopped && !apb_stopped);
  endtask

  task automatic run_apb_pclk();
    #(apb_phase);
    forever begin
      if (apb_hold) begin
        apb_stopped = 1'b1;
        wait (!apb_hold);
        apb_stopped = 1'b0;
      end
      apb_pclk = 1'b1;
      #(apb_period / 2.0);
      apb_pclk = 1'b0;
      #(apb_period / 2.0);
    end
  endtask

  // DUT
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [1:0] req_valid = '0;
  logic [1:0] req_ready;
  request_t req_data [2];
  logic [1:0] rsp_valid;
  logic [1:0] rsp_ready = '0;
  response_t rsp_data [2];

  logic mem_req_valid;
  logic mem_req_ready;
  logic [MEM_REQ_BITS-1:0] mem_req_data;
  logic mem_fill_valid;
  logic mem_fill_ready;
  logic [MEM_FILL_BITS-1:0] mem_fill_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [TOKEN_BITS-1:0] tok_w_in = '0;
  logic [TOKEN_BITS-1:0] tok_e_in = '0;
  logic [TOKEN_BITS-1:0] tok_w_out;
  logic [TOKEN_BITS-1:0] tok_e_out;

  fpi_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_ready     (rsp_ready[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_ready     (rsp_ready[1]),
    .rsp1_data      (rsp_data[1]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_data  (mem_fill_data),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tok_w_in       (tok_w_in),
    .tok_e_in       (tok_e_in),
    .tok_w_out      (tok_w_out),
    .tok_e_out      (tok_e_out)
  );

  fpi_memory_model u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_data  (mem_fill_data)
  );

  fpi_scan_enable_check u_scan_enable_check (
    .clk       (clk),
    .apb_pclk  (apb_pclk),
    .scan_en   (scan_en),
    .period_ns (clk_period)
  );

  // SCOREBOARD STATE
  typedef struct {
    request_t  request;
    response_t response;
    longint    accepted;
    bit        open;
  } expected_t;

  fpi_reference reference;
  request_t pending [2][$];
  request_t lane_request [2];
  bit [1:0] presenting = '0;
  bit [63:0] tag_used [2];
  expected_t expected [2][64];
  int valid_percent [2] = '{100, 100};
  int rsp_ready_percent [2] = '{100, 100};

  int outstanding = 0;
  int lane_open [2] = '{0, 0};
  longint accepted_count = 0;
  longint probes_accepted = 0;
  longint inserts_accepted = 0;
  longint responses_seen = 0;
  longint hit_responses = 0;
  longint status_count [4] = '{0, 0, 0, 0};
  longint last_accept [2] = '{-1, -1};
  longint last_response [2] = '{-1, -1};
  longint last_progress = 0;
  longint last_quiet = 0;           // last cycle with no request open
  longint first_watched_accept = -1;  // first acceptance after watch_accepts()
  longint ready_low_cycles [2] = '{0, 0};   // request offered and not taken
  longint no_offer_cycles [2] = '{0, 0};
  int response_slices [2][$];       // slice of each response, in the order of the lane
  bit measure_latency = 1'b0;
  int latency_worst = 0;
  int latency_samples = 0;

  bit drain_expected = 1'b1;        // CTRL.DRAIN is known to be 1
  bit fill_ready_expected = 1'b0;   // tag clear known to be over
  bit clk_reset_seen = 1'b0;
  longint release_edge = -1;        // first edge with rst_n high after a reset in func
  logic [5:0] software_floor = '0;
  int next_location = 1;
  int track_depth = 0;              // CONFIG.MISS_TRACK_DEPTH

  // RESET GATING
  // Every handshake output of the clk domain must be low at an edge where rst_n is low.
  function automatic void check_clk_reset_gating();
    if (req_ready !== 2'b00 || rsp_valid !== 2'b00 || mem_req_valid !== 1'b0 || mem_fill_ready !== 1'b0) begin
      bench_fail($sformatf("cycle %0d: handshake output high while rst_n is low (req_ready %b rsp_valid %b mem_req_valid %b mem_fill_ready %b)",
                           cycle, req_ready, rsp_valid, mem_req_valid, mem_fill_ready));
    end
  endfunction

  // RESET RELEASE
  // In func the tag clear ends, and mem_fill_ready rises, a fixed number of clk edges after rst_n rises.
  function automatic void check_fill_ready_edge();
    if (release_edge < 0 || !mem_fill_ready) begin
      return;
    end
    if (cycle - release_edge != FILL_READY_EDGES) begin
      bench_fail($sformatf("cycle %0d: mem_fill_ready rose %0d clk edges after rst_n, expected %0d", cycle,
                           cycle - release_edge, FILL_READY_EDGES));
    end
    release_edge = -1;
  endfunction

  function automatic void lose_outstanding();
    for (int lane = 0; lane < 2; lane++) begin
      for (int tag = 0; tag < 64; tag++) begin
        if (expected[lane][tag].open) begin
          expected[lane][tag].open = 1'b0;
          tag_used[lane][tag] = 1'b0;
        end
      end
      lane_open[lane] = 0;
    end
    outstanding = 0;
  endfunction

  // RESPONSE MONITOR
  function automatic void check_response(int lane);
    response_t got = rsp_data[lane];
    int tag = int'(got.tag);
    int latency;
    if (!expected[lane][tag].open) begin
      bench_fail($sformatf("cycle %0d: lane %0d response %s with no request of that tag outstanding", cycle, lane,
                           response_text(got)));
      return;
    end
    if (got !== expected[lane][tag].response) begin
      bench_fail($sformatf("cycle %0d: lane %0d response %s, expected %s, for %s accepted at cycle %0d", cycle, lane,
                           response_text(got), response_text(expected[lane][tag].response),
                           request_text(expected[lane][tag].request), expected[lane][tag].accepted));
    end
    latency = int'(cycle - expected[lane][tag].accepted);
    if (measure_latency) begin
      latency_samples++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
    end
    expected[lane][tag].open = 1'b0;
    tag_used[lane][tag] = 1'b0;
    response_slices[lane].push_back(slice_of(expected[lane][tag].request.fp[27:0]));
    outstanding--;
    lane_open[lane]--;
    last_response[lane] = cycle;
    responses_seen++;
    if (got.status == STATUS_HIT || got.status == STATUS_EXISTS) begin
      hit_responses++;
    end
    status_count[got.status]++;
    last_progress = cycle;
  endfunction

  // ACCEPTANCE
  function automatic void accept(int lane);
    request_t request = lane_request[lane];
    int tag = int'(request.tag);
    expected[lane][tag].request = request;
    expected[lane][tag].response = reference.apply(request);
    expected[lane][tag].accepted = cycle;
    expected[lane][tag].open = 1'b1;
    presenting[lane] = 1'b0;
    outstanding++;
    lane_open[lane]++;
    accepted_count++;
    if (request.op[0] == OP_INSERT) begin
      inserts_accepted++;
    end else begin
      probes_accepted++;
    end
    last_accept[lane] = cycle;
    last_progress = cycle;
    if (first_watched_accept == 0) begin
      first_watched_accept = cycle;
    end
  endfunction

  // TEST MODE
  // Requests sent while test_mode is high are held to the interface specification's rule for test mode,
  // not to the reference model.
  bit test_mode_traffic = 1'b0;
  int test_mode_accepted = 0;
  int test_mode_answered [2] = '{0, 0};

  function automatic void accept_in_test_mode(int lane);
    presenting[lane] = 1'b0;
    tag_used[lane][lane_request[lane].tag] = 1'b0;
    test_mode_accepted++;
    last_accept[lane] = cycle;
    last_progress = cycle;
  endfunction

  function automatic void check_test_mode_response(int lane);
    if (lane != 0 || rsp_data[lane] !== '0) begin
      bench_fail($sformatf("cycle %0d: test mode: lane %0d response %s, expected a zero response on lane 0", cycle,
                           lane, response_text(rsp_data[lane])));
    end
    test_mode_answered[lane]++;
    last_progress = cycle;
  endfunction

  function automatic void watch_accepts();
    first_watched_accept = 0;
  endfunction

  // REQUEST DRIVERS
  function automatic int free_tag(int lane);
    int start = int'(random_below(64));
    for (int step = 0; step < 64; step++) begin
      int tag = (start + step) % 64;
      if (!tag_used[lane][tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void present_next(int lane);
    int tag;
    if (presenting[lane] || pending[lane].size() == 0 || !chance(valid_percent[lane])) begin
      return;
    end
    tag = free_tag(lane);
    if (tag < 0) begin
      return;
    end
    lane_request[lane] = pending[lane].pop_front();
    lane_request[lane].tag = 6'(tag);
    tag_used[lane][tag] = 1'b1;
    presenting[lane] = 1'b1;
  endfunction

  // TOKEN BUSES
  logic [TOKEN_BITS-1:0] token_w_sent [$];
  logic [TOKEN_BITS-1:0] token_e_sent [$];

  function automatic logic [TOKEN_BITS-1:0] random_token();
    return {random_word(), random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Each column crosses four slices with one register each.
  function automatic void check_tokens();
    if (token_w_sent.size() == 4) begin
      if (tok_w_out !== token_w_sent[0] || tok_e_out !== token_e_sent[0]) begin
        bench_fail($sformatf("cycle %0d: token bus output is not the input of four cycles before", cycle));
      end
      void'(token_w_sent.pop_front());
      void'(token_e_sent.pop_front());
    end
    token_w_sent.push_back(tok_w_in);
    token_e_sent.push_back(tok_e_in);
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    check_tokens();

    if (!rst_n) begin
      check_clk_reset_gating();
      if (!clk_reset_seen) begin
        lose_outstanding();
        counters_cleared();
        reference.load_from_dram();
        drain_expected = 1'b1;
        fill_ready_expected = 1'b0;
        clk_reset_seen = 1'b1;
      end
    end else begin
      if (clk_reset_seen) begin
        release_edge = test_mode ? -1 : cycle;
      end
      clk_reset_seen = 1'b0;
      check_fill_ready_edge();
      for (int lane = 0; lane < 2; lane++) begin
        if (rsp_valid[lane] && rsp_ready[lane]) begin
          if (test_mode_traffic) begin
            check_test_mode_response(lane);
          end else begin
            check_response(lane);
          end
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_valid[lane] && req_ready[lane]) begin
          if (test_mode_traffic) begin
            accept_in_test_mode(lane);
          end else begin
            accept(lane);
          end
        end else if (req_valid[lane]) begin
          ready_low_cycles[lane]++;
        end else begin
          no_offer_cycles[lane]++;
        end
      end
      if (outstanding == 0) begin
        last_quiet = cycle;
      end
      if (drain_expected && req_ready != 2'b00) begin
        bench_fail($sformatf("cycle %0d: request port ready while CTRL.DRAIN is 1", cycle));
      end
      if (!fill_ready_expected && mem_req_valid) begin
        bench_fail($sformatf("cycle %0d: mem_req_valid high before the tag clear was seen to end", cycle));
      end
      if (fill_ready_expected && !mem_fill_ready) begin
        bench_fail($sformatf("cycle %0d: mem_fill_ready low after the tag clear", cycle));
      end
    end

    if ((outstanding > 0 || presenting != 2'b00) && cycle - last_progress > STALL_LIMIT && !u_memory.fills_held &&
        !u_memory.link_stalled) begin
      bench_fail($sformatf("cycle %0d: no request accepted and no response for %0d cycles, %0d outstanding", cycle,
                           STALL_LIMIT, outstanding));
    end

    for (int lane = 0; lane < 2; lane++) begin
      present_next(lane);
      req_valid[lane] <= presenting[lane];
      req_data[lane] <= lane_request[lane];
      rsp_ready[lane] <= chance(rsp_ready_percent[lane]);
    end
    tok_w_in <= random_token();
    tok_e_in <= random_token();
  end

  // APB MASTER
  longint apb_transfers = 0;
  realtime apb_setup_time = 0;
  int apb_wait_cycles = 0;          // wait states of the last transfer
  longint apb_start_cycle = 0;
  bit apb_reset_recent = 1'b1;      // the next access may wait for the handshake to settle

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready !== 1'b0) begin
      bench_fail("apb_pready high while apb_presetn is low");
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge apb_pclk);
    while (!apb_presetn) begin
      @(posedge apb_pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    apb_setup_time = $realtime;
    apb_start_cycle = cycle;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    aborted = !apb_presetn;
    while (!aborted) begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1'b1;
      end else if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        bench_fail($sformatf("APB %s of 0x%03h got no pready in 200 cycles", write ? "write" : "read", address));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_transfers++;
    apb_wait_cycles = waited;
    if (!aborted) begin
      apb_reset_recent = 1'b0;
    end
    if (!aborted && error && read_data !== '0) begin
      bench_fail($sformatf("APB access to 0x%03h ended with PSLVERR and read data 0x%08h", address, read_data));
    end
    if (!write && !aborted && !error && address == REG_STATUS) begin
      check_idle(read_data);
    end
  endtask

  // STATUS comes from one clk cycle of the access, so IDLE needs a cycle in it with every accepted
  // request answered. Two cycles of slack cover the handshake edge against the status register.
  function automatic void check_idle(logic [31:0] status);
    if ((status[STATUS_IDLE] || status[STATUS_DRAINED]) && last_quiet < apb_start_cycle - 2) begin
      bench_fail($sformatf("STATUS 0x%08h read in cycles %0d to %0d, but requests were open from cycle %0d on",
                           status, apb_start_cycle, cycle, last_quiet + 1));
    end
  endfunction

  // An access that the clk side serves crosses both ways and takes two to six wait states.
  function automatic void check_wait_states(bit recent, logic [11:0] address);
    if (!recent && (apb_wait_cycles < 2 || apb_wait_cycles > 6)) begin
      bench_fail($sformatf("APB access to 0x%03h took %0d wait states", address, apb_wait_cycles));
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit recent = apb_reset_recent;
    if (address == REG_CTRL && !value[CTRL_DRAIN]) begin
      drain_expected = 1'b0;
    end
    apb_transfer(1'b1, address, value, unused, error, aborted);
    if (error || aborted) begin
      bench_fail($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR %0d, aborted %0d", value, address,
                           error, aborted));
    end
    check_wait_states(recent, address);
    if (address == REG_CTRL && value[CTRL_DRAIN]) begin
      drain_expected = 1'b1;
    end
    if (address == REG_EPOCH_FLOOR) begin
      software_floor = value[5:0];
      reference.floor = value[5:0];
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    bit recent = apb_reset_recent;
    apb_transfer(1'b0, address, '0, value, error, aborted);
    if (error || aborted) begin
      bench_fail($sformatf("APB read of 0x%03h ended with PSLVERR %0d, aborted %0d", address, error, aborted));
    end
    check_wait_states(recent, address);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== value) begin
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, got, value));
    end
  endtask

  // SOFTWARE SEQUENCES
  task automatic wait_ready();
    logic [31:0] status;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 500; attempt++) begin
      bit recent = apb_reset_recent;
      apb_transfer(1'b0, REG_STATUS, '0, status, error, aborted);
      if (error && !recent && apb_wait_cycles > 1) begin
        bench_fail($sformatf("APB access refused during the tag clear took %0d wait states", apb_wait_cycles));
      end
      if (!error && !aborted) begin
        check_wait_states(recent, REG_STATUS);
      end
      if (!error && !aborted && status[STATUS_READY]) begin
        fill_ready_expected = 1'b1;
        return;
      end
    end
    bench_fail("STATUS.READY never rose after reset");
  endtask

  task automatic software_start();
    logic [31:0] config_value;
    wait_ready();
    if (track_depth == 0) begin
      reg_read(REG_CONFIG, config_value);
      track_depth = int'(config_value[3:0]);
    end
    reg_write(REG_EPOCH_FLOOR, 32'(software_floor));
    reg_write(REG_CTRL, 32'h0);
  endtask

  task automatic poll_status(int bit_index, bit value, string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    bench_fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  task automatic drain();
    reg_write(REG_CTRL, 32'h1);
    poll_status(STATUS_DRAINED, 1'b1, "drain");
    wait_responses();
  endtask

  task automatic flush();
    logic [31:0] status;
    bit busy_seen = 1'b0;
    reg_write(REG_CTRL, 32'h3);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_FLUSH_BUSY]) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        break;
      end else if (attempt > 1) begin
        bench_fail("STATUS.FLUSH_BUSY was never seen after a flush on a drained and idle block");
      end
    end
    poll_status(STATUS_IDLE, 1'b1, "flush");
  endtask

  task automatic set_floor(logic [5:0] floor);
    reg_write(REG_EPOCH_FLOOR, 32'(floor));
  endtask

  task automatic undrain();
    reg_write(REG_CTRL, 32'h0);
  endtask

  // The DRAM table must hold exactly what the reference holds once the block is flushed.
  function automatic void compare_dram(string what);
    foreach (reference.rows[bucket]) begin
      if (dram_row(bucket) !== reference.rows[bucket]) begin
        bench_fail($sformatf("%s: DRAM bucket 0x%07h is %h, reference %h", what, bucket, dram_row(bucket),
                             reference.rows[bucket]));
        return;
      end
    end
    foreach (dram[bucket]) begin
      if (dram[bucket] !== reference.row(bucket)) begin
        bench_fail($sformatf("%s: DRAM bucket 0x%07h is %h, reference %h", what, bucket, dram[bucket],
                             reference.row(bucket)));
        return;
      end
    end
  endfunction

  // Software edits the table only while the block is drained and flushed.
  function automatic void edit_dram(bucket_t bucket, row_t row);
    dram[bucket] = row;
    reference.rows[bucket] = row;
  endfunction

  // RESETS
  // A reset edge on a clock edge would race the flops, so both resets keep 10 ps clear of every clock edge.
  function automatic bit near_edge(real period, real offset);
    real position = $realtime - offset;
    position = position - $floor(position / (period / 2.0)) * (period / 2.0);
    return position < 0.01 || position > period / 2.0 - 0.01;
  endfunction

  function automatic bit near_clock_edge();
    real low = clk_period - $floor(clk_period * 500.0 + 0.5) / 1000.0;
    return near_edge(apb_period, apb_phase) || near_edge(clk_period, 0.0) || near_edge(clk_period, low);
  endfunction

  localparam bit CLK_DOMAIN = 1'b0;
  localparam bit APB_DOMAIN = 1'b1;

  task automatic drive_reset(bit domain, logic level);
    while (near_clock_edge()) begin
      #0.013;
    end
    if (domain == APB_DOMAIN) begin
      apb_presetn = level;
      apb_reset_recent = 1'b1;
    end else begin
      rst_n = level;
    end
  endtask

  // Assert inside the current clk cycle, clear of both clocks' edges.
  task automatic pulse_reset(bit domain, real length);
    #(0.05 + 0.4 * clk_period * real'(random_below(100)) / 100.0);
    drive_reset(domain, 1'b0);
    #(length);
    drive_reset(domain, 1'b1);
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit lanes_empty();
    return pending[0].size() == 0 && pending[1].size() == 0 && presenting == 2'b00;
  endfunction

  task automatic wait_responses(int limit = 50000);
    int waited = 0;
    while (!lanes_empty() || outstanding > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("cycle %0d: %0d responses still open after %0d cycles", cycle, outstanding, limit));
      end
    end
  endtask

  // Everything sent is accepted and at most count responses are still open.
  task automatic wait_open_at_most(int count, int limit, string what);
    int waited = 0;
    while (!lanes_empty() || outstanding > count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: %0d requests open after %0d cycles, expected at most %0d", what,
                             outstanding + pending[0].size() + pending[1].size(), limit, count));
      end
    end
  endtask

  // STIMULUS
  function automatic logic [27:0] new_location();
    next_location++;
    return 28'(next_location);
  endfunction

  function automatic logic [5:0] live_epoch();
    return software_floor + 6'(random_below(32));
  endfunction

  function automatic void send(int lane, bit insert, bucket_t bucket, logic [23:0] partial_tag,
                               logic [5:0] epoch_offset = 6'd4);
    pending[lane].push_back(make_request(insert, bucket, partial_tag, software_floor + epoch_offset,
                                         new_location(), 6'(random_below(64))));
  endfunction

  task automatic touch(bucket_t bucket);
    send(0, 1'b0, bucket, 24'(random_word()));
    wait_responses();
  endtask

  // Both requests are offered in one cycle and must be accepted in one.
  task automatic send_pair(bit insert0, bucket_t bucket0, logic [23:0] partial_tag0, bit insert1,
                           bucket_t bucket1, logic [23:0] partial_tag1, string what);
    longint start_cycle = cycle;
    wait_responses();
    send(0, insert0, bucket0, partial_tag0);
    send(1, insert1, bucket1, partial_tag1);
    wait_open_at_most(2, 200, what);
    if (last_accept[0] != last_accept[1] || last_accept[0] < start_cycle) begin
      bench_fail($sformatf("%s: lanes accepted at cycles %0d and %0d, not in one cycle", what, last_accept[0],
                           last_accept[1]));
    end
    wait_responses();
  endtask

  task automatic check_counter(logic [11:0] address, longint value, string name);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== 32'(value)) begin
      bench_fail($sformatf("%s reads %0d, expected %0d", name, got, value));
    end
  endtask

  `include "fpi_top_tests.svh"

  // MAIN
  initial begin
    real watchdog_ns = 2_000_000.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    reference = new();
    for (int lane = 0; lane < 2; lane++) begin
      tag_used[lane] = '0;
      lane_request[lane] = '0;
      req_data[lane] = '0;
    end
    apb_phase = real'(random_range(1, 9999)) / 1000.0;
    $display("test %s seed %0d clk %.3f ns apb_pclk %.3f ns phase %.3f ns", test_name, seed, clk_period, apb_period,
             apb_phase);
    fork
      run_clk();
      run_apb_pclk();
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: test %s still running at %.0f ns", test_name, watchdog_ns));
      end
    join_none

    // reset at power up, both domains together, as edges so that the synchronizers clear at once
    #(0.3);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS + 5.0);
    drive_reset(CLK_DOMAIN, 1'b1);
    #(real'(random_range(0, 3000)) / 1000.0);
    drive_reset(APB_DOMAIN, 1'b1);
    wait_cycles(2);

    run_test();
    wait_responses();
    $display("%0d clk cycles, %0d requests, %0d link reads, %0d link writes", cycle, accepted_count, u_memory.reads,
             u_memory.writes);
    $display("responses: %0d MISS, %0d HIT, %0d INSERTED, %0d EXISTS", status_count[STATUS_MISS],
             status_count[STATUS_HIT], status_count[STATUS_INSERTED], status_count[STATUS_EXISTS]);
    $display("%0d scan_en changes checked at clk, %0d at apb_pclk", u_scan_enable_check.changes_checked,
             u_scan_enable_check.apb_changes_checked);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
