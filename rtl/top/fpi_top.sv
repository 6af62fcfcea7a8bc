// Fingerprint index cache: eight slices around the spine.
module fpi_top
  import fpi_pkg::*;
(
  // CLOCKS, RESET AND TEST
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // REQUEST LANES
  input  logic                      req0_valid,
  output logic                      req0_ready,
  input  logic [REQ_BITS-1:0]       req0_data,
  input  logic                      req1_valid,
  output logic                      req1_ready,
  input  logic [REQ_BITS-1:0]       req1_data,

  // RESPONSE LANES
  output logic                      rsp0_valid,
  input  logic                      rsp0_ready,
  output logic [RSP_BITS-1:0]       rsp0_data,
  output logic                      rsp1_valid,
  input  logic                      rsp1_ready,
  output logic [RSP_BITS-1:0]       rsp1_data,

  // MEMORY LINK
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic [MEM_REQ_BITS-1:0]   mem_req_data,
  input  logic                      mem_fill_valid,
  output logic                      mem_fill_ready,
  input  logic [MEM_FILL_BITS-1:0]  mem_fill_data,

  // APB
  input  logic                      apb_pclk,
  input  logic                      apb_presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // TOKEN BUSES
  input  logic [TOKEN_BITS-1:0]     tok_w_in,
  input  logic [TOKEN_BITS-1:0]     tok_e_in,
  output logic [TOKEN_BITS-1:0]     tok_w_out,
  output logic [TOKEN_BITS-1:0]     tok_e_out
);

  localparam int ROWS = SLICES / 2;

  // RESET AND TEST
  logic                                     clk_reset_n;
  logic                                     logic_reset_n;
  logic                                     apb_reset_n;
  logic [SLICES-1:0]                        slice_reset_n;
  logic                                     test_enable;

  // SLICE PORTS
  logic [SLICES-1:0]                        clear_busy;
  logic [SLICES-1:0]                        slice_idle;
  logic [EPOCH_BITS-1:0]                    epoch_floor;
  logic                                     flush_start;
  logic [SLICES-1:0]                        slice_req_valid;
  logic [SLICES-1:0][96:0]                  slice_req_word;
  logic [SLICES-1:0]                        slice_req_credit;
  logic [SLICES-1:0]                        slice_rsp_valid;
  logic [SLICES-1:0]                        slice_rsp_lane;
  logic [SLICES-1:0][RSP_BITS-1:0]          slice_rsp_data;
  logic [SLICES-1:0][1:0]                   slice_rsp_credit;
  logic [SLICES-1:0]                        notice_valid;
  logic [SLICES-1:0][SLICE_BUCKET_BITS-1:0] notice_bucket;
  logic [SLICES-1:0]                        notice_victim_valid;
  logic [SLICES-1:0][SLICE_BUCKET_BITS-1:0] notice_victim_bucket;
  logic [SLICES-1:0]                        grant_valid;
  logic [LOCK_INDEX_BITS-1:0]               grant_fill_lock;
  logic [LOCK_INDEX_BITS-1:0]               grant_victim_lock;
  logic [SLICES-1:0]                        unlock_valid;
  logic [SLICES-1:0][LOCK_INDEX_BITS-1:0]   unlock_index;
  logic [SLICES-1:0]                        mreq_valid;
  logic [SLICES-1:0]                        mreq_ready;
  logic [SLICES-1:0]                        mreq_write;
  logic [SLICES-1:0][SLICE_BUCKET_BITS-1:0] mreq_bucket;
  logic [SLICES-1:0]                        mreq_locked;
  logic [SLICES-1:0][LOCK_INDEX_BITS-1:0]   mreq_lock;
  logic [SLICES-1:0][ENTRY_INDEX_BITS-1:0]  mreq_entry;
  logic [SLICES-1:0][BUCKET_DATA_BITS-1:0]  mreq_data;
  logic [SLICES-1:0]                        fill_valid;
  logic [ENTRY_INDEX_BITS-1:0]              fill_entry;
  logic [BUCKET_DATA_BITS-1:0]              fill_data;
  logic [SLICES-1:0]                        fill_row_valid;
  logic [ROWS-1:0][ENTRY_INDEX_BITS-1:0]    fill_row_entry;
  logic [ROWS-1:0][BUCKET_DATA_BITS-1:0]    fill_row_data;
  logic [4*SLICES-1:0]                      slice_scan_in;
  logic [4*SLICES-1:0]                      slice_scan_out;
  logic [2:0][TOKEN_BITS-1:0]               tok_w_link;
  logic [2:0][TOKEN_BITS-1:0]               tok_e_link;

  // INGRESS AND STEERING
  logic [1:0][1:0]                          lane_count;
  logic [1:0]                               lane_accept;
  logic [1:0]                               head_valid;
  logic [1:0][99:0]                         head_word;
  logic [1:0][1:0]                          head_older;
  logic [1:0][BUCKET_BITS-1:0]              second_bucket;
  logic [1:0][BUCKET_BITS-1:0]              head_bucket;
  logic [1:0]                               head_stays;
  logic [1:0]                               second_valid;
  logic [1:0][BUCKET_BITS-1:0]              port_bucket;
  logic [1:0]                               lane_pop;
  logic [1:0]                               probe_event;
  logic [1:0]                               insert_event;
  logic [1:0]                               locked;
  logic [1:0][LOCK_INDEX_BITS-1:0]          locked_index;
  logic [1:0]                               in_hold;
  logic                                     hold_space;
  logic [SLICES-1:0]                        queue_space_one;
  logic [SLICES-1:0]                        queue_space_two;
  logic                                     release_valid;
  logic [SLICE_BITS-1:0]                    release_slice;
  logic [99:0]                              release_word;
  logic                                     hold_lane;
  logic [1:0]                               to_hold;
  logic                                     release_go;
  logic [SLICES-1:0]                        target_bus0;
  logic [SLICES-1:0]                        target_bus1;
  logic [SLICES-1:0]                        commit_bus0;
  logic [SLICES-1:0]                        commit_bus1;
  logic [SLICES-1:0][99:0]                  bus0_word;
  logic [SLICES-1:0][99:0]                  bus1_word;
  logic [1:0]                               hold_event;

  // LOCK TABLE AND NOTICES
  logic                                     held_valid;
  logic [BUCKET_BITS-1:0]                   held_fill_bucket;
  logic                                     held_victim_valid;
  logic [BUCKET_BITS-1:0]                   held_victim_bucket;
  logic                                     grant;
  logic [LOCK_INDEX_BITS-1:0]               grant_fill_index;
  logic [LOCK_INDEX_BITS-1:0]               grant_victim_index;
  logic [LOCK_ENTRIES-1:0]                  free_mask;
  logic                                     lock_empty;
  logic                                     writeback_free_valid;
  logic [LOCK_INDEX_BITS-1:0]               writeback_free_index;
  logic                                     miss_event;

  // RESPONSES, MEMORY AND REGISTERS
  logic [1:0]                               rsp_valid;
  logic [1:0]                               rsp_ready;
  logic [1:0][RSP_BITS-1:0]                 rsp_data;
  logic [1:0]                               response_event;
  logic [1:0]                               hit_event;
  logic                                     memory_empty;
  logic                                     writeback_event;
  logic                                     fill_error_event;
  logic                                     ports_open;
  logic                                     fill_open;
  logic                                     apb_request;
  logic [11:0]                              apb_request_address;
  logic [5:0]                               apb_request_data;
  logic                                     apb_request_write;
  logic                                     apb_acknowledge;
  logic [31:0]                              apb_response_data;
  logic                                     apb_response_error;
  logic                                     registers_ready;

  // RESET AND TEST
  fpi_reset_test u_reset_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_reset_n   (clk_reset_n),
    .logic_reset_n (logic_reset_n),
    .apb_reset_n   (apb_reset_n),
    .slice_reset_n (slice_reset_n),
    .test_enable   (test_enable)
  );

  // The slices' scan ports are held at 0 while test_mode is low, so that func does not time them.
  assign slice_scan_in = scan_in[4*SLICES-1:0] & {4*SLICES{test_mode}};
  assign scan_out[4*SLICES-1:0] = slice_scan_out & {4*SLICES{test_mode}};

  // The spine's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:4*SLICES] = '0;

  // INGRESS
  fpi_ingress #(
    .LANE (1'b0)
  ) u_ingress0 (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .reset_sync_n  (clk_reset_n),
    .test_enable   (test_enable),
    .open          (ports_open),
    .req_valid     (req0_valid),
    .req_ready     (req0_ready),
    .req_data      (req0_data),
    .other_count   (lane_count[1]),
    .other_accept  (lane_accept[1]),
    .other_pop     (lane_pop[1]),
    .count         (lane_count[0]),
    .accept        (lane_accept[0]),
    .head_valid    (head_valid[0]),
    .head_word     (head_word[0]),
    .head_older    (head_older[0]),
    .second_bucket (second_bucket[0]),
    .pop           (lane_pop[0]),
    .head_stays    (head_stays[0]),
    .second_valid  (second_valid[0]),
    .port_bucket   (port_bucket[0]),
    .probe_event   (probe_event[0]),
    .insert_event  (insert_event[0])
  );

  fpi_ingress #(
    .LANE (1'b1)
  ) u_ingress1 (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .reset_sync_n  (clk_reset_n),
    .test_enable   (test_enable),
    .open          (ports_open),
    .req_valid     (req1_valid),
    .req_ready     (req1_ready),
    .req_data      (req1_data),
    .other_count   (lane_count[0]),
    .other_accept  (lane_accept[0]),
    .other_pop     (lane_pop[0]),
    .count         (lane_count[1]),
    .accept        (lane_accept[1]),
    .head_valid    (head_valid[1]),
    .head_word     (head_word[1]),
    .head_older    (head_older[1]),
    .second_bucket (second_bucket[1]),
    .pop           (lane_pop[1]),
    .head_stays    (head_stays[1]),
    .second_valid  (second_valid[1]),
    .port_bucket   (port_bucket[1]),
    .probe_event   (probe_event[1]),
    .insert_event  (insert_event[1])
  );

  assign head_bucket[0] = head_word[0][BUCKET_BITS-1:0];
  assign head_bucket[1] = head_word[1][BUCKET_BITS-1:0];

  // LOCK AND HOLD CHECKS
  fpi_lock_table u_lock_table (
    .clk                  (clk),
    .rst_n                (logic_reset_n),
    .test_enable          (test_enable),
    .head_valid           (head_valid),
    .head_bucket          (head_bucket),
    .head_stays           (head_stays),
    .second_valid         (second_valid),
    .second_bucket        (second_bucket),
    .port_bucket          (port_bucket),
    .locked               (locked),
    .locked_index         (locked_index),
    .held_valid           (held_valid),
    .held_fill_bucket     (held_fill_bucket),
    .held_victim_valid    (held_victim_valid),
    .held_victim_bucket   (held_victim_bucket),
    .grant                (grant),
    .grant_fill_index     (grant_fill_index),
    .grant_victim_index   (grant_victim_index),
    .unlock_valid         (unlock_valid),
    .unlock_index         (unlock_index),
    .writeback_free_valid (writeback_free_valid),
    .writeback_free_index (writeback_free_index),
    .free_mask            (free_mask),
    .empty                (lock_empty)
  );

  fpi_hold_buffer u_hold_buffer (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .test_enable   (test_enable),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_stays    (head_stays),
    .second_valid  (second_valid),
    .second_bucket (second_bucket),
    .port_bucket   (port_bucket),
    .locked        (locked),
    .locked_index  (locked_index),
    .to_hold       (to_hold),
    .hold_lane     (hold_lane),
    .in_hold       (in_hold),
    .space         (hold_space),
    .free_mask     (free_mask),
    .release_valid (release_valid),
    .release_slice (release_slice),
    .release_word  (release_word),
    .release_go    (release_go),
    .hold_event    (hold_event)
  );

  fpi_steering u_steering (
    .clk             (clk),
    .rst_n           (logic_reset_n),
    .test_enable     (test_enable),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_older      (head_older),
    .second_bucket   (second_bucket),
    .locked          (locked),
    .in_hold         (in_hold),
    .hold_space      (hold_space),
    .queue_space_one (queue_space_one),
    .queue_space_two (queue_space_two),
    .release_valid   (release_valid),
    .release_slice   (release_slice),
    .release_word    (release_word),
    .pop             (lane_pop),
    .to_hold         (to_hold),
    .hold_lane       (hold_lane),
    .release_go      (release_go),
    .target_bus0     (target_bus0),
    .target_bus1     (target_bus1),
    .commit_bus0     (commit_bus0),
    .commit_bus1     (commit_bus1),
    .bus0_word       (bus0_word),
    .bus1_word       (bus1_word)
  );

  // DISTRIBUTION
  fpi_distribution u_distribution (
    .clk           (clk),
    .rst_n         (logic_reset_n),
    .test_enable   (test_enable),
    .target_bus0   (target_bus0),
    .target_bus1   (target_bus1),
    .commit_bus0   (commit_bus0),
    .commit_bus1   (commit_bus1),
    .bus0_word     (bus0_word),
    .bus1_word     (bus1_word),
    .space_one     (queue_space_one),
    .space_two     (queue_space_two),
    .req_credit    (slice_req_credit),
    .req_valid     (slice_req_valid),
    .req_word      (slice_req_word)
  );

  // MISS NOTICES
  fpi_notice_arbiter u_notice_arbiter (
    .clk                  (clk),
    .rst_n                (logic_reset_n),
    .notice_valid         (notice_valid),
    .notice_bucket        (notice_bucket),
    .notice_victim_valid  (notice_victim_valid),
    .notice_victim_bucket (notice_victim_bucket),
    .held_valid           (held_valid),
    .held_fill_bucket     (held_fill_bucket),
    .held_victim_valid    (held_victim_valid),
    .held_victim_bucket   (held_victim_bucket),
    .grant                (grant),
    .grant_fill_index     (grant_fill_index),
    .grant_victim_index   (grant_victim_index),
    .grant_valid          (grant_valid),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .miss_event           (miss_event)
  );

  // RESPONSE MERGE
  fpi_response_merge u_response_merge (
    .clk             (clk),
    .rst_n           (logic_reset_n),
    .reset_sync_n    (clk_reset_n),
    .test_enable     (test_enable),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_lane  (slice_rsp_lane),
    .slice_rsp_data  (slice_rsp_data),
    .rsp_credit      (slice_rsp_credit),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .response_event  (response_event),
    .hit_event       (hit_event)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];
  assign rsp_ready = {rsp1_ready, rsp0_ready};

  // MEMORY UNIT
  fpi_memory_unit u_memory_unit (
    .clk                  (clk),
    .rst_n                (logic_reset_n),
    .reset_sync_n         (clk_reset_n),
    .test_enable          (test_enable),
    .fill_open            (fill_open),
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
    .fill_data            (fill_data),
    .mem_req_valid        (mem_req_valid),
    .mem_req_ready        (mem_req_ready),
    .mem_req_data         (mem_req_data),
    .mem_fill_valid       (mem_fill_valid),
    .mem_fill_ready       (mem_fill_ready),
    .mem_fill_data        (mem_fill_data),
    .writeback_free_valid (writeback_free_valid),
    .writeback_free_index (writeback_free_index),
    .empty                (memory_empty),
    .writeback_event      (writeback_event),
    .fill_error_event     (fill_error_event)
  );

  // FILL ROW REGISTERS
  // Row r serves u_slice_w<r> (slice r) and u_slice_e<r> (slice r + 4) and sits beside them in the spine.
  for (genvar row = 0; row < ROWS; row++) begin : g_fill_row
    logic row_clk;

    always_ff @(posedge clk) begin
      if (!logic_reset_n) begin
        fill_row_valid[row] <= 1'b0;
        fill_row_valid[row + ROWS] <= 1'b0;
      end else begin
        fill_row_valid[row] <= fill_valid[row];
        fill_row_valid[row + ROWS] <= fill_valid[row + ROWS];
      end
    end

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid[row] | fill_valid[row + ROWS]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      fill_row_entry[row] <= fill_entry;
      fill_row_data[row] <= fill_data;
    end
  end

  // REGISTERS
  fpi_apb_interface u_apb_interface (
    .apb_pclk        (apb_pclk),
    .apb_reset_n     (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_data    (apb_request_data),
    .request_write   (apb_request_write),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data),
    .response_error  (apb_response_error),
    .registers_ready (registers_ready)
  );

  fpi_registers u_registers (
    .clk              (clk),
    .rst_n            (logic_reset_n),
    .request          (apb_request),
    .request_address  (apb_request_address),
    .request_data     (apb_request_data),
    .request_write    (apb_request_write),
    .acknowledge      (apb_acknowledge),
    .response_data    (apb_response_data),
    .response_error   (apb_response_error),
    .registers_ready  (registers_ready),
    .clear_busy       (clear_busy),
    .slice_idle       (slice_idle),
    .epoch_floor      (epoch_floor),
    .flush_start      (flush_start),
    .ports_open       (ports_open),
    .fill_open        (fill_open),
    .lock_empty       (lock_empty),
    .memory_empty     (memory_empty),
    .probe_event      (probe_event),
    .insert_event     (insert_event),
    .response_event   (response_event),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .writeback_event  (writeback_event),
    .hold_event       (hold_event),
    .fill_error_event (fill_error_event)
  );

  // SLICES
  // Each column's token bus passes through one register in every slice, north to south.
  fpi_slice u_slice_w0 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[3:0]),
    .scan_out             (slice_scan_out[3:0]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[0]),
    .idle                 (slice_idle[0]),
    .req_valid            (slice_req_valid[0]),
    .req_lane             (slice_req_word[0][96]),
    .req_insert           (slice_req_word[0][95]),
    .req_tag              (slice_req_word[0][94:89]),
    .req_stream           (slice_req_word[0][88:83]),
    .req_epoch            (slice_req_word[0][82:77]),
    .req_location         (slice_req_word[0][76:49]),
    .req_fp               (slice_req_word[0][48:0]),
    .req_credit           (slice_req_credit[0]),
    .rsp_valid            (slice_rsp_valid[0]),
    .rsp_lane             (slice_rsp_lane[0]),
    .rsp_data             (slice_rsp_data[0]),
    .rsp_credit           (slice_rsp_credit[0]),
    .notice_valid         (notice_valid[0]),
    .notice_bucket        (notice_bucket[0]),
    .notice_victim_valid  (notice_victim_valid[0]),
    .notice_victim_bucket (notice_victim_bucket[0]),
    .grant_valid          (grant_valid[0]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[0]),
    .unlock_id            (unlock_index[0]),
    .mreq_valid           (mreq_valid[0]),
    .mreq_ready           (mreq_ready[0]),
    .mreq_write           (mreq_write[0]),
    .mreq_bucket          (mreq_bucket[0]),
    .mreq_locked          (mreq_locked[0]),
    .mreq_lock            (mreq_lock[0]),
    .mreq_entry           (mreq_entry[0]),
    .mreq_data            (mreq_data[0]),
    .fill_valid           (fill_row_valid[0]),
    .fill_entry           (fill_row_entry[0]),
    .fill_data            (fill_row_data[0]),
    .tok_in               (tok_w_in),
    .tok_out              (tok_w_link[0])
  );

  fpi_slice u_slice_w1 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[7:4]),
    .scan_out             (slice_scan_out[7:4]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[1]),
    .idle                 (slice_idle[1]),
    .req_valid            (slice_req_valid[1]),
    .req_lane             (slice_req_word[1][96]),
    .req_insert           (slice_req_word[1][95]),
    .req_tag              (slice_req_word[1][94:89]),
    .req_stream           (slice_req_word[1][88:83]),
    .req_epoch            (slice_req_word[1][82:77]),
    .req_location         (slice_req_word[1][76:49]),
    .req_fp               (slice_req_word[1][48:0]),
    .req_credit           (slice_req_credit[1]),
    .rsp_valid            (slice_rsp_valid[1]),
    .rsp_lane             (slice_rsp_lane[1]),
    .rsp_data             (slice_rsp_data[1]),
    .rsp_credit           (slice_rsp_credit[1]),
    .notice_valid         (notice_valid[1]),
    .notice_bucket        (notice_bucket[1]),
    .notice_victim_valid  (notice_victim_valid[1]),
    .notice_victim_bucket (notice_victim_bucket[1]),
    .grant_valid          (grant_valid[1]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[1]),
    .unlock_id            (unlock_index[1]),
    .mreq_valid           (mreq_valid[1]),
    .mreq_ready           (mreq_ready[1]),
    .mreq_write           (mreq_write[1]),
    .mreq_bucket          (mreq_bucket[1]),
    .mreq_locked          (mreq_locked[1]),
    .mreq_lock            (mreq_lock[1]),
    .mreq_entry           (mreq_entry[1]),
    .mreq_data            (mreq_data[1]),
    .fill_valid           (fill_row_valid[1]),
    .fill_entry           (fill_row_entry[1]),
    .fill_data            (fill_row_data[1]),
    .tok_in               (tok_w_link[0]),
    .tok_out              (tok_w_link[1])
  );

  fpi_slice u_slice_w2 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[11:8]),
    .scan_out             (slice_scan_out[11:8]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[2]),
    .idle                 (slice_idle[2]),
    .req_valid            (slice_req_valid[2]),
    .req_lane             (slice_req_word[2][96]),
    .req_insert           (slice_req_word[2][95]),
    .req_tag              (slice_req_word[2][94:89]),
    .req_stream           (slice_req_word[2][88:83]),
    .req_epoch            (slice_req_word[2][82:77]),
    .req_location         (slice_req_word[2][76:49]),
    .req_fp               (slice_req_word[2][48:0]),
    .req_credit           (slice_req_credit[2]),
    .rsp_valid            (slice_rsp_valid[2]),
    .rsp_lane             (slice_rsp_lane[2]),
    .rsp_data             (slice_rsp_data[2]),
    .rsp_credit           (slice_rsp_credit[2]),
    .notice_valid         (notice_valid[2]),
    .notice_bucket        (notice_bucket[2]),
    .notice_victim_valid  (notice_victim_valid[2]),
    .notice_victim_bucket (notice_victim_bucket[2]),
    .grant_valid          (grant_valid[2]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[2]),
    .unlock_id            (unlock_index[2]),
    .mreq_valid           (mreq_valid[2]),
    .mreq_ready           (mreq_ready[2]),
    .mreq_write           (mreq_write[2]),
    .mreq_bucket          (mreq_bucket[2]),
    .mreq_locked          (mreq_locked[2]),
    .mreq_lock            (mreq_lock[2]),
    .mreq_entry           (mreq_entry[2]),
    .mreq_data            (mreq_data[2]),
    .fill_valid           (fill_row_valid[2]),
    .fill_entry           (fill_row_entry[2]),
    .fill_data            (fill_row_data[2]),
    .tok_in               (tok_w_link[1]),
    .tok_out              (tok_w_link[2])
  );

  fpi_slice u_slice_w3 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[15:12]),
    .scan_out             (slice_scan_out[15:12]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[3]),
    .idle                 (slice_idle[3]),
    .req_valid            (slice_req_valid[3]),
    .req_lane             (slice_req_word[3][96]),
    .req_insert           (slice_req_word[3][95]),
    .req_tag              (slice_req_word[3][94:89]),
    .req_stream           (slice_req_word[3][88:83]),
    .req_epoch            (slice_req_word[3][82:77]),
    .req_location         (slice_req_word[3][76:49]),
    .req_fp               (slice_req_word[3][48:0]),
    .req_credit           (slice_req_credit[3]),
    .rsp_valid            (slice_rsp_valid[3]),
    .rsp_lane             (slice_rsp_lane[3]),
    .rsp_data             (slice_rsp_data[3]),
    .rsp_credit           (slice_rsp_credit[3]),
    .notice_valid         (notice_valid[3]),
    .notice_bucket        (notice_bucket[3]),
    .notice_victim_valid  (notice_victim_valid[3]),
    .notice_victim_bucket (notice_victim_bucket[3]),
    .grant_valid          (grant_valid[3]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[3]),
    .unlock_id            (unlock_index[3]),
    .mreq_valid           (mreq_valid[3]),
    .mreq_ready           (mreq_ready[3]),
    .mreq_write           (mreq_write[3]),
    .mreq_bucket          (mreq_bucket[3]),
    .mreq_locked          (mreq_locked[3]),
    .mreq_lock            (mreq_lock[3]),
    .mreq_entry           (mreq_entry[3]),
    .mreq_data            (mreq_data[3]),
    .fill_valid           (fill_row_valid[3]),
    .fill_entry           (fill_row_entry[3]),
    .fill_data            (fill_row_data[3]),
    .tok_in               (tok_w_link[2]),
    .tok_out              (tok_w_out)
  );

  fpi_slice u_slice_e0 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[4]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[19:16]),
    .scan_out             (slice_scan_out[19:16]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[4]),
    .idle                 (slice_idle[4]),
    .req_valid            (slice_req_valid[4]),
    .req_lane             (slice_req_word[4][96]),
    .req_insert           (slice_req_word[4][95]),
    .req_tag              (slice_req_word[4][94:89]),
    .req_stream           (slice_req_word[4][88:83]),
    .req_epoch            (slice_req_word[4][82:77]),
    .req_location         (slice_req_word[4][76:49]),
    .req_fp               (slice_req_word[4][48:0]),
    .req_credit           (slice_req_credit[4]),
    .rsp_valid            (slice_rsp_valid[4]),
    .rsp_lane             (slice_rsp_lane[4]),
    .rsp_data             (slice_rsp_data[4]),
    .rsp_credit           (slice_rsp_credit[4]),
    .notice_valid         (notice_valid[4]),
    .notice_bucket        (notice_bucket[4]),
    .notice_victim_valid  (notice_victim_valid[4]),
    .notice_victim_bucket (notice_victim_bucket[4]),
    .grant_valid          (grant_valid[4]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[4]),
    .unlock_id            (unlock_index[4]),
    .mreq_valid           (mreq_valid[4]),
    .mreq_ready           (mreq_ready[4]),
    .mreq_write           (mreq_write[4]),
    .mreq_bucket          (mreq_bucket[4]),
    .mreq_locked          (mreq_locked[4]),
    .mreq_lock            (mreq_lock[4]),
    .mreq_entry           (mreq_entry[4]),
    .mreq_data            (mreq_data[4]),
    .fill_valid           (fill_row_valid[4]),
    .fill_entry           (fill_row_entry[0]),
    .fill_data            (fill_row_data[0]),
    .tok_in               (tok_e_in),
    .tok_out              (tok_e_link[0])
  );

  fpi_slice u_slice_e1 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[5]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[23:20]),
    .scan_out             (slice_scan_out[23:20]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[5]),
    .idle                 (slice_idle[5]),
    .req_valid            (slice_req_valid[5]),
    .req_lane             (slice_req_word[5][96]),
    .req_insert           (slice_req_word[5][95]),
    .req_tag              (slice_req_word[5][94:89]),
    .req_stream           (slice_req_word[5][88:83]),
    .req_epoch            (slice_req_word[5][82:77]),
    .req_location         (slice_req_word[5][76:49]),
    .req_fp               (slice_req_word[5][48:0]),
    .req_credit           (slice_req_credit[5]),
    .rsp_valid            (slice_rsp_valid[5]),
    .rsp_lane             (slice_rsp_lane[5]),
    .rsp_data             (slice_rsp_data[5]),
    .rsp_credit           (slice_rsp_credit[5]),
    .notice_valid         (notice_valid[5]),
    .notice_bucket        (notice_bucket[5]),
    .notice_victim_valid  (notice_victim_valid[5]),
    .notice_victim_bucket (notice_victim_bucket[5]),
    .grant_valid          (grant_valid[5]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[5]),
    .unlock_id            (unlock_index[5]),
    .mreq_valid           (mreq_valid[5]),
    .mreq_ready           (mreq_ready[5]),
    .mreq_write           (mreq_write[5]),
    .mreq_bucket          (mreq_bucket[5]),
    .mreq_locked          (mreq_locked[5]),
    .mreq_lock            (mreq_lock[5]),
    .mreq_entry           (mreq_entry[5]),
    .mreq_data            (mreq_data[5]),
    .fill_valid           (fill_row_valid[5]),
    .fill_entry           (fill_row_entry[1]),
    .fill_data            (fill_row_data[1]),
    .tok_in               (tok_e_link[0]),
    .tok_out              (tok_e_link[1])
  );

  fpi_slice u_slice_e2 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[6]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[27:24]),
    .scan_out             (slice_scan_out[27:24]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[6]),
    .idle                 (slice_idle[6]),
    .req_valid            (slice_req_valid[6]),
    .req_lane             (slice_req_word[6][96]),
    .req_insert           (slice_req_word[6][95]),
    .req_tag              (slice_req_word[6][94:89]),
    .req_stream           (slice_req_word[6][88:83]),
    .req_epoch            (slice_req_word[6][82:77]),
    .req_location         (slice_req_word[6][76:49]),
    .req_fp               (slice_req_word[6][48:0]),
    .req_credit           (slice_req_credit[6]),
    .rsp_valid            (slice_rsp_valid[6]),
    .rsp_lane             (slice_rsp_lane[6]),
    .rsp_data             (slice_rsp_data[6]),
    .rsp_credit           (slice_rsp_credit[6]),
    .notice_valid         (notice_valid[6]),
    .notice_bucket        (notice_bucket[6]),
    .notice_victim_valid  (notice_victim_valid[6]),
    .notice_victim_bucket (notice_victim_bucket[6]),
    .grant_valid          (grant_valid[6]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[6]),
    .unlock_id            (unlock_index[6]),
    .mreq_valid           (mreq_valid[6]),
    .mreq_ready           (mreq_ready[6]),
    .mreq_write           (mreq_write[6]),
    .mreq_bucket          (mreq_bucket[6]),
    .mreq_locked          (mreq_locked[6]),
    .mreq_lock            (mreq_lock[6]),
    .mreq_entry           (mreq_entry[6]),
    .mreq_data            (mreq_data[6]),
    .fill_valid           (fill_row_valid[6]),
    .fill_entry           (fill_row_entry[2]),
    .fill_data            (fill_row_data[2]),
    .tok_in               (tok_e_link[1]),
    .tok_out              (tok_e_link[2])
  );

  fpi_slice u_slice_e3 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[7]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (slice_scan_in[31:28]),
    .scan_out             (slice_scan_out[31:28]),
    .epoch_floor          (epoch_floor),
    .flush_start          (flush_start),
    .clear_busy           (clear_busy[7]),
    .idle                 (slice_idle[7]),
    .req_valid            (slice_req_valid[7]),
    .req_lane             (slice_req_word[7][96]),
    .req_insert           (slice_req_word[7][95]),
    .req_tag              (slice_req_word[7][94:89]),
    .req_stream           (slice_req_word[7][88:83]),
    .req_epoch            (slice_req_word[7][82:77]),
    .req_location         (slice_req_word[7][76:49]),
    .req_fp               (slice_req_word[7][48:0]),
    .req_credit           (slice_req_credit[7]),
    .rsp_valid            (slice_rsp_valid[7]),
    .rsp_lane             (slice_rsp_lane[7]),
    .rsp_data             (slice_rsp_data[7]),
    .rsp_credit           (slice_rsp_credit[7]),
    .notice_valid         (notice_valid[7]),
    .notice_bucket        (notice_bucket[7]),
    .notice_victim_valid  (notice_victim_valid[7]),
    .notice_victim_bucket (notice_victim_bucket[7]),
    .grant_valid          (grant_valid[7]),
    .grant_fill_lock      (grant_fill_lock),
    .grant_victim_lock    (grant_victim_lock),
    .unlock_valid         (unlock_valid[7]),
    .unlock_id            (unlock_index[7]),
    .mreq_valid           (mreq_valid[7]),
    .mreq_ready           (mreq_ready[7]),
    .mreq_write           (mreq_write[7]),
    .mreq_bucket          (mreq_bucket[7]),
    .mreq_locked          (mreq_locked[7]),
    .mreq_lock            (mreq_lock[7]),
    .mreq_entry           (mreq_entry[7]),
    .mreq_data            (mreq_data[7]),
    .fill_valid           (fill_row_valid[7]),
    .fill_entry           (fill_row_entry[3]),
    .fill_data            (fill_row_data[3]),
    .tok_in               (tok_e_link[2]),
    .tok_out              (tok_e_out)
  );

endmodule
