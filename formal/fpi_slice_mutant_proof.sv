// Miter of fpi_slice and one mutant of it, from a common reset and under shared inputs.
module fpi_slice_mutant_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  input  logic [5:0]   epoch_floor,
  input  logic         flush_start,
  input  logic         req_valid,
  input  logic         req_lane,
  input  logic         req_insert,
  input  logic [5:0]   req_tag,
  input  logic [5:0]   req_stream,
  input  logic [5:0]   req_epoch,
  input  logic [27:0]  req_location,
  input  logic [48:0]  req_fp,
  input  logic [1:0]   rsp_credit,
  input  logic         grant_valid,
  input  logic [4:0]   grant_fill_lock,
  input  logic [4:0]   grant_victim_lock,
  input  logic         mreq_ready,
  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic [255:0] fill_data,
  input  logic [159:0] tok_in,
  input  logic [31:0]  tag_read_data,        // free read data, shared by both copies
  input  logic [3:0][63:0] way_read_data,
  input  logic [1:0][7:0] tracked_sets         // sets kept exactly by the tracked memory model
);

  localparam int RESET_CYCLES = 8;           // minimum length of rst_n, in clk cycles

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic [3:0]   scan_out;
    logic         clear_busy;
    logic         idle;
    logic         req_credit;
    logic         rsp_valid;
    logic         rsp_lane;
    logic [47:0]  rsp_data;
    logic         notice_valid;
    logic [24:0]  notice_bucket;
    logic         notice_victim_valid;
    logic [24:0]  notice_victim_bucket;
    logic         unlock_valid;
    logic [4:0]   unlock_id;
    logic         mreq_valid;
    logic         mreq_write;
    logic [24:0]  mreq_bucket;
    logic         mreq_locked;
    logic [4:0]   mreq_lock;
    logic [3:0]   mreq_entry;
    logic [255:0] mreq_data;
    logic [159:0] tok_out;
  } ports_t;

  typedef struct packed {
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
  } macro_t;

  ports_t gold_ports;
  ports_t gate_ports;
  macro_t gold_macros [5];                   // tag word, then ways 0 to 3
  macro_t gate_macros [5];
  logic [31:0] gold_tag_data;
  logic [31:0] gate_tag_data;
  logic [3:0][63:0] gold_way_data;
  logic [3:0][63:0] gate_way_data;
  logic       slice_rst_n;
  logic       slice_flush_start;
  logic       slice_req_valid;
  logic [1:0] slice_rsp_credit;
  logic       slice_grant_valid;
  logic       slice_fill_valid;
  logic [3:0]   slice_scan_in;
  logic [5:0]   slice_epoch_floor;
  logic [5:0]   slice_req_tag;
  logic [5:0]   slice_req_stream;
  logic [5:0]   slice_req_epoch;
  logic [27:0]  slice_req_location;
  logic [4:0]   slice_grant_fill_lock;
  logic [4:0]   slice_grant_victim_lock;
  logic [255:0] slice_fill_data;
  logic [159:0] slice_tok_in;
  logic [31:0]  free_tag_data;
  logic [3:0][63:0] free_way_data;
  logic [3:0]  reset_count = '0;             // rst_n low cycles so far, saturating
  logic        started = 1'b0;               // the first reset has been held long enough
  logic        checked;
  (* keep *) logic reset_window_queue;      // named in relation files
  (* keep *) logic reset_window_result;
  (* keep *) logic reset_window_response;

  `define FPI_SLICE_COPY(name, ports, macros, tag_data, way_data, probes) \
  name u_``name ( \
    .clk                       (clk), \
    .rst_n                     (slice_rst_n), \
    .test_mode                 (test_mode), \
    .scan_en                   (scan_en), \
    .scan_in                   (slice_scan_in), \
    .scan_out                  (ports.scan_out), \
    .epoch_floor               (slice_epoch_floor), \
    .flush_start               (slice_flush_start), \
    .clear_busy                (ports.clear_busy), \
    .idle                      (ports.idle), \
    .req_valid                 (slice_req_valid), \
    .req_lane                  (req_lane), \
    .req_insert                (req_insert), \
    .req_tag                   (slice_req_tag), \
    .req_stream                (slice_req_stream), \
    .req_epoch                 (slice_req_epoch), \
    .req_location              (slice_req_location), \
    .req_fp                    (req_fp), \
    .req_credit                (ports.req_credit), \
    .rsp_valid                 (ports.rsp_valid), \
    .rsp_lane                  (ports.rsp_lane), \
    .rsp_data                  (ports.rsp_data), \
    .rsp_credit                (slice_rsp_credit), \
    .notice_valid              (ports.notice_valid), \
    .notice_bucket             (ports.notice_bucket), \
    .notice_victim_valid       (ports.notice_victim_valid), \
    .notice_victim_bucket      (ports.notice_victim_bucket), \
    .grant_valid               (slice_grant_valid), \
    .grant_fill_lock           (slice_grant_fill_lock), \
    .grant_victim_lock         (slice_grant_victim_lock), \
    .unlock_valid              (ports.unlock_valid), \
    .unlock_id                 (ports.unlock_id), \
    .mreq_valid                (ports.mreq_valid), \
    .mreq_ready                (mreq_ready), \
    .mreq_write                (ports.mreq_write), \
    .mreq_bucket               (ports.mreq_bucket), \
    .mreq_locked               (ports.mreq_locked), \
    .mreq_lock                 (ports.mreq_lock), \
    .mreq_entry                (ports.mreq_entry), \
    .mreq_data                 (ports.mreq_data), \
    .fill_valid                (slice_fill_valid), \
    .fill_entry                (fill_entry), \
    .fill_data                 (slice_fill_data), \
    .tok_in                    (slice_tok_in), \
    .tok_out                   (ports.tok_out), \
    .tag_macro_enable          (macros[0].enable), \
    .tag_macro_write           (macros[0].write), \
    .tag_macro_address         (macros[0].address), \
    .tag_macro_write_data      (macros[0].write_data[31:0]), \
    .tag_macro_read_data       (tag_data), \
    .way0_macro_enable         (macros[1].enable), \
    .way0_macro_write          (macros[1].write), \
    .way0_macro_address        (macros[1].address), \
    .way0_macro_write_data     (macros[1].write_data), \
    .way0_macro_read_data      (way_data[0]), \
    .way1_macro_enable         (macros[2].enable), \
    .way1_macro_write          (macros[2].write), \
    .way1_macro_address        (macros[2].address), \
    .way1_macro_write_data     (macros[2].write_data), \
    .way1_macro_read_data      (way_data[1]), \
    .way2_macro_enable         (macros[3].enable), \
    .way2_macro_write          (macros[3].write), \
    .way2_macro_address        (macros[3].address), \
    .way2_macro_write_data     (macros[3].write_data), \
    .way2_macro_read_data      (way_data[2]), \
    .way3_macro_enable         (macros[4].enable), \
    .way3_macro_write          (macros[4].write), \
    .way3_macro_address        (macros[4].address), \
    .way3_macro_write_data     (macros[4].write_data), \
    .way3_macro_read_data      (way_data[3]) \
    probes \
  );

  // Internal signals of the original copy
  logic       probe_reset_n;
  logic       probe_read_valid;
  logic [7:0] probe_read_set;
  logic       probe_older_busy;
  logic       probe_tag_pending;

  `define FPI_GOLD_PROBES , \
    .probe_reset_n             (probe_reset_n), \
    .probe_read_valid          (probe_read_valid), \
    .probe_read_set            (probe_read_set), \
    .probe_older_busy          (probe_older_busy), \
    .probe_tag_pending         (probe_tag_pending)

  `FPI_SLICE_COPY(fpi_slice_gold, gold_ports, gold_macros, gold_tag_data, gold_way_data, `FPI_GOLD_PROBES)
  `FPI_SLICE_COPY(fpi_slice_gate, gate_ports, gate_macros, gate_tag_data, gate_way_data, )

  assign gold_macros[0].write_data[63:32] = '0;
  assign gate_macros[0].write_data[63:32] = '0;

  // INPUTS SEEN BY THE COPIES
`ifndef FORMAL_DISPROOF
  assign slice_rst_n = rst_n;
  assign slice_flush_start = flush_start;
  assign slice_req_valid = req_valid;
  assign slice_rsp_credit = rsp_credit;
  assign slice_grant_valid = grant_valid;
  assign slice_fill_valid = fill_valid;
  assign slice_scan_in = scan_in;
  assign slice_epoch_floor = epoch_floor;
  assign slice_req_tag = req_tag;
  assign slice_req_stream = req_stream;
  assign slice_req_epoch = req_epoch;
  assign slice_req_location = req_location;
  assign slice_grant_fill_lock = grant_fill_lock;
  assign slice_grant_victim_lock = grant_victim_lock;
  assign slice_fill_data = fill_data;
  assign slice_tok_in = tok_in;
  assign free_tag_data = tag_read_data;
  assign free_way_data = way_read_data;
`else
  // A search for a counterexample starts from registers at 0 and holds the inputs quiet until the
  // tag clear after reset has ended, so that the solver unrolls the first 265 cycles as constants.
  logic quiet;
  logic clear_done = 1'b0;

  always_ff @(posedge clk) begin
    if (started & ~gold_ports.clear_busy) begin
      clear_done <= 1'b1;
    end
  end

  assign quiet = ~started | ~clear_done & gold_ports.clear_busy;
  assign slice_rst_n = started;
  assign slice_flush_start = flush_start & ~quiet;
`ifdef FORMAL_EARLY_REQUESTS
  // A directed search may send its first requests during the tag clear, one a cycle from cycle 16.
  // They wait for the end of the clear, and the frames stay constant.
  logic [8:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 9'd1;
    end
  end

  assign slice_req_valid = quiet ? (cycle >= 9'd16) & (cycle < 9'(16 + `FORMAL_EARLY_REQUESTS)) : req_valid;
`else
  assign slice_req_valid = req_valid & ~quiet;
`endif
  assign slice_rsp_credit = rsp_credit & {2{~quiet}};
  assign slice_grant_valid = grant_valid & ~quiet;
  assign slice_fill_valid = fill_valid & ~quiet;

  // Fields that only carry data are held at 0, which leaves the solver fewer free bits per cycle.
  assign slice_scan_in = '0;
  assign slice_epoch_floor = '0;
  assign slice_req_tag = '0;
  assign slice_req_stream = '0;
  assign slice_req_epoch = '0;
  assign slice_req_location = '0;
  assign slice_grant_fill_lock = '0;
  assign slice_grant_victim_lock = '0;
  assign slice_fill_data = '0;
  assign slice_tok_in = '0;
  assign free_tag_data = '0;
  assign free_way_data = '0;
`endif

  // RESET SEQUENCE

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      reset_count <= (reset_count == 4'(RESET_CYCLES)) ? reset_count : reset_count + 4'd1;
    end else begin
      reset_count <= '0;
    end
    if (!slice_rst_n & (reset_count == 4'(RESET_CYCLES - 1))) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!slice_rst_n);
    end
    if ((reset_count != '0) & (reset_count < 4'(RESET_CYCLES))) begin
      assume (!slice_rst_n);
    end
  end

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  assign checked = started & slice_rst_n;

  // The slice registers rst_n once. Saying so shortens the induction, which otherwise has to rule
  // out a reset register that disagrees with the pin.
  logic previous_rst_n_pin;
  logic powered = 1'b0;

  always_ff @(posedge clk) begin
    previous_rst_n_pin <= slice_rst_n;
    powered <= 1'b1;
  end

  always_comb begin
    if (powered) begin
      assert (probe_reset_n == previous_rst_n_pin);
    end
  end

  // The first edges of a reset still see the pipeline of the cycle before it. A mutant whose
  // difference is confined to reset may differ in these cycles, one stage later each cycle, which
  // a relation file allows. The power-up cycle counts as a first reset edge.
  assign reset_window_queue = (reset_count == 4'd1) | (reset_count == 4'd2);
  assign reset_window_result = (reset_count == 4'd2) | (reset_count == 4'd3);
  assign reset_window_response = (reset_count == 4'd3) | (reset_count == 4'd4);

`ifndef FORMAL_TRACKED_SETS
  // MACRO MODEL
  // Both copies read the same free data, which is sound for as long as their macro accesses agree.
  assign gold_tag_data = free_tag_data;
  assign gate_tag_data = free_tag_data;
  assign gold_way_data = free_way_data;
  assign gate_way_data = free_way_data;

  // Macro accesses are compared from the first cycle, since a write in reset also changes the memories.
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      assert (gold_macros[m].enable == gate_macros[m].enable);
      if (gold_macros[m].enable) begin
        assert (gold_macros[m].write == gate_macros[m].write);
        assert (gold_macros[m].address == gate_macros[m].address);
        if (gold_macros[m].write) begin
          assert (gold_macros[m].write_data == gate_macros[m].write_data);
        end
      end
    end
  end
`else
  // MACRO MODEL
  // Each copy has its own memories, kept exactly for two sets, and reads of other sets return free
  // data. With FORMAL_TRACKED_ONLY requests go only to those sets and no read of another set is
  // allowed, so every value read is what the macro would return.
  logic [1:0][7:0] tracked_set;
  logic [1:0][7:0] tracked_set_q;
  logic        first_cycle = 1'b1;
  logic [4:0][1:0][63:0] gold_words;
  logic [4:0][1:0][63:0] gate_words;
  logic [4:0][63:0]      gold_read;
  logic [4:0][63:0]      gate_read;

  // The two sets are free in the first cycle and held from then on.
  assign tracked_set = first_cycle ? tracked_sets : tracked_set_q;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    tracked_set_q <= tracked_set;
  end

`ifdef FORMAL_FILLERS
  logic [3:0] requests_sent = '0;

  always_ff @(posedge clk) begin
    if (slice_req_valid & (requests_sent != 4'hf)) begin
      requests_sent <= requests_sent + 4'd1;
    end
  end
`endif

  always_comb begin
    assume (tracked_set[0] != tracked_set[1]);
`ifdef FORMAL_TRACKED_ONLY
    if (slice_req_valid) begin
      assume ((req_fp[7:0] == tracked_set[0]) | (req_fp[7:0] == tracked_set[1]));
    end
`endif
`ifdef FORMAL_FILLERS
    // A directed search. The first requests go to the second set, so that those that follow take
    // the higher entries, and every request is a probe of lane 0 to bucket 0 of its set.
    if (slice_req_valid) begin
      assume (req_fp[7:0] == ((requests_sent < 4'(`FORMAL_FILLERS)) ? tracked_set[1] : tracked_set[0]));
      assume (req_fp[48:8] == '0);
      assume (!req_insert & !req_lane);
    end
`endif
    for (int m = 0; m < 5; m++) begin
`ifdef FORMAL_TRACKED_ONLY
      if (gold_macros[m].enable & ~gold_macros[m].write) begin
        assume ((gold_macros[m].address == tracked_set[0]) | (gold_macros[m].address == tracked_set[1]));
      end
      if (gate_macros[m].enable & ~gate_macros[m].write) begin
        assume ((gate_macros[m].address == tracked_set[0]) | (gate_macros[m].address == tracked_set[1]));
      end
`endif
      if (first_cycle) begin
        assume (gold_read[m] == gate_read[m]);
        for (int k = 0; k < 2; k++) begin
          assume (gold_words[m][k] == gate_words[m][k]);
        end
      end
    end
  end

  `define FPI_TRACKED_MACROS(macros, words, read_q) \
  always_ff @(posedge clk) begin \
    for (int m = 0; m < 5; m++) begin \
      read_q[m] <= (m == 0) ? {32'b0, free_tag_data} : free_way_data[m-1]; \
      for (int k = 0; k < 2; k++) begin \
        if (macros[m].enable & (macros[m].address == tracked_set[k])) begin \
          read_q[m] <= words[m][k]; \
          if (macros[m].write) begin \
            words[m][k] <= macros[m].write_data; \
          end \
        end \
      end \
    end \
  end

  `FPI_TRACKED_MACROS(gold_macros, gold_words, gold_read)
  `FPI_TRACKED_MACROS(gate_macros, gate_words, gate_read)

  assign gold_tag_data = gold_read[0][31:0];
  assign gate_tag_data = gate_read[0][31:0];

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign gold_way_data[w] = gold_read[w+1];
    assign gate_way_data[w] = gate_read[w+1];
  end
`endif

`ifdef FORMAL_SPINE
  // SPINE
  // The inputs follow the rules that the spine keeps at the slice ports.
  logic [3:0] request_credits;
  logic [1:0][2:0] responses_held;
  logic [11:0] fills_owed;
  logic       flushing;
  logic       previous_rst_n;

  always_ff @(posedge clk) begin
    previous_rst_n <= slice_rst_n;
    if (!slice_rst_n) begin
      request_credits <= 4'd12;
      responses_held[0] <= '0;
      responses_held[1] <= '0;
      fills_owed <= '0;
      flushing <= 1'b0;
    end else begin
      request_credits <= request_credits - 4'(slice_req_valid) + 4'(gold_ports.req_credit);
      for (int lane = 0; lane < 2; lane++) begin
        responses_held[lane] <= responses_held[lane] + 3'(gold_ports.rsp_valid & (gold_ports.rsp_lane == 1'(lane)))
          - 3'(slice_rsp_credit[lane]);
      end
      if (gold_ports.mreq_valid & mreq_ready & ~gold_ports.mreq_write) begin
        fills_owed[gold_ports.mreq_entry] <= 1'b1;
      end
      if (slice_fill_valid) begin
        fills_owed[fill_entry] <= 1'b0;
      end
      flushing <= slice_flush_start | (flushing & gold_ports.clear_busy);
    end
  end

  always_comb begin
    if (slice_req_valid) begin
      assume (started & slice_rst_n & previous_rst_n);
      assume (request_credits != '0);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (slice_rsp_credit[lane]) begin
        assume (responses_held[lane] != '0);
      end
    end
    if (slice_grant_valid) begin
      assume (gold_ports.notice_valid);
    end
    if (slice_fill_valid) begin
      assume (fills_owed[fill_entry]);
    end
  end

`ifdef FORMAL_FLUSH_WHEN_IDLE
  // The spine starts a flush only when the block is idle and drained, and sends no request until
  // the walk has ended. The slice also ignores a pulse while idle is 0.
  always_comb begin
    if (slice_flush_start) begin
      assume (gold_ports.idle);
    end
    if (slice_req_valid) begin
      assume (~flushing & ~slice_flush_start);
    end
  end
`endif
`endif

`ifdef FORMAL_MASKING
  // MASKING
  // A pass that finds an older entry of its set still in use must also find the fill pending. Then
  // the wait on older entries never decides a pass alone, and removing it changes nothing.
  always_comb begin
    if (started & probe_read_valid & (probe_read_set == tracked_set[0])) begin
      assert (~probe_older_busy | probe_tag_pending);
    end
  end
`elsif FORMAL_TRANSFERS
  // PORTS
  // A search for a counterexample compares what the spine takes: every valid and level in every
  // cycle, and the fields of a transfer only while it is valid.
  always_comb begin
    if (checked) begin
      assert (gold_ports.clear_busy == gate_ports.clear_busy);
      assert (gold_ports.idle == gate_ports.idle);
      assert (gold_ports.req_credit == gate_ports.req_credit);
      assert (gold_ports.rsp_valid == gate_ports.rsp_valid);
      assert (gold_ports.notice_valid == gate_ports.notice_valid);
      assert (gold_ports.unlock_valid == gate_ports.unlock_valid);
      assert (gold_ports.mreq_valid == gate_ports.mreq_valid);
      assert (gold_ports.tok_out == gate_ports.tok_out);
      if (gold_ports.rsp_valid) begin
        assert (gold_ports.rsp_lane == gate_ports.rsp_lane);
        assert (gold_ports.rsp_data == gate_ports.rsp_data);
      end
      if (gold_ports.notice_valid) begin
        assert (gold_ports.notice_bucket == gate_ports.notice_bucket);
        assert (gold_ports.notice_victim_valid == gate_ports.notice_victim_valid);
        if (gold_ports.notice_victim_valid) begin
          assert (gold_ports.notice_victim_bucket == gate_ports.notice_victim_bucket);
        end
      end
      if (gold_ports.unlock_valid) begin
        assert (gold_ports.unlock_id == gate_ports.unlock_id);
      end
      if (gold_ports.mreq_valid) begin
        assert (gold_ports.mreq_write == gate_ports.mreq_write);
        assert (gold_ports.mreq_bucket == gate_ports.mreq_bucket);
        assert (gold_ports.mreq_locked == gate_ports.mreq_locked);
        assert (gold_ports.mreq_lock == gate_ports.mreq_lock);
        assert (gold_ports.mreq_entry == gate_ports.mreq_entry);
        assert (gold_ports.mreq_data == gate_ports.mreq_data);
      end
    end
  end
`else
  // PORTS
  always_comb begin
    if (checked) begin
      assert (gold_ports == gate_ports);
    end
  end
`endif

endmodule
