// One cache slice: 256 cached buckets, miss tracking and one token bus stage.
module fpi_slice
  import fpi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,                // synchronous, registered in the spine
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,             // driven by scan stitching after placement

  // CONTROL
  input  logic [EPOCH_BITS-1:0]        epoch_floor,
  input  logic                         flush_start,          // one-cycle pulse
  output logic                         clear_busy,           // tag clear or flush walking the sets
  output logic                         idle,                 // no tracking entry or memory request in use

  // REQUESTS FROM DISTRIBUTION
  input  logic                         req_valid,
  input  logic                         req_lane,
  input  logic                         req_insert,
  input  logic [TAG_BITS-1:0]          req_tag,
  input  logic [STREAM_BITS-1:0]       req_stream,
  input  logic [EPOCH_BITS-1:0]        req_epoch,
  input  logic [LOCATION_BITS-1:0]     req_location,
  input  logic [SLICE_FP_BITS-1:0]     req_fp,               // fp[51:3]
  output logic                         req_credit,           // one tracking entry freed

  // RESPONSES TO THE MERGE
  output logic                         rsp_valid,
  output logic                         rsp_lane,
  output logic [RSP_BITS-1:0]          rsp_data,
  input  logic [1:0]                   rsp_credit,           // one slot freed in that lane's queue

  // MISS NOTICES AND LOCK GRANTS
  output logic                         notice_valid,         // held until grant_valid
  output logic [SLICE_BUCKET_BITS-1:0] notice_bucket,        // fp[27:3] of the bucket to fill
  output logic                         notice_victim_valid,
  output logic [SLICE_BUCKET_BITS-1:0] notice_victim_bucket,
  input  logic                         grant_valid,
  input  logic [LOCK_INDEX_BITS-1:0]   grant_fill_lock,
  input  logic [LOCK_INDEX_BITS-1:0]   grant_victim_lock,
  output logic                         unlock_valid,         // fill installed
  output logic [LOCK_INDEX_BITS-1:0]   unlock_id,

  // MEMORY REQUESTS
  output logic                         mreq_valid,
  input  logic                         mreq_ready,
  output logic                         mreq_write,
  output logic [SLICE_BUCKET_BITS-1:0] mreq_bucket,
  output logic                         mreq_locked,          // a writeback that holds mreq_lock
  output logic [LOCK_INDEX_BITS-1:0]   mreq_lock,
  output logic [ENTRY_INDEX_BITS-1:0]  mreq_entry,           // tracking entry of a fill read
  output logic [BUCKET_DATA_BITS-1:0]  mreq_data,

  // FILLS
  input  logic                         fill_valid,
  input  logic [ENTRY_INDEX_BITS-1:0]  fill_entry,
  input  logic [BUCKET_DATA_BITS-1:0]  fill_data,

  // TOKEN BUS STAGE
  input  logic [TOKEN_BITS-1:0]        tok_in,
  output logic [TOKEN_BITS-1:0]        tok_out
);

  logic                                 reset_n;
  logic                                 test_enable;
  logic [EPOCH_BITS-1:0]                epoch_floor_q;

  logic                                 candidate_valid;
  logic [ENTRY_INDEX_BITS-1:0]          candidate_entry;
  logic                                 candidate_lane;
  logic [SET_BITS-1:0]                  candidate_set;
  logic                                 request_fire;
  logic [1:0]                           credit_available;

  logic                                 address_request;
  logic                                 address_writeback;
  logic                                 address_flush;
  logic [ENTRY_INDEX_BITS-1:0]          address_entry;
  logic [SET_BITS-1:0]                  address_set;
  logic [SLICE_FP_BITS-1:0]             address_fp;
  logic [EPOCH_BITS-1:0]                address_epoch;
  logic [MISS_TRACK_DEPTH-1:0]          address_blockers;
  logic [WAYS-1:0][ENTRY_BITS-1:0]      way_read_data;
  logic [TAG_WORD_BITS-1:0]             tag_read_data;

  logic                                 read_valid;
  logic [ENTRY_INDEX_BITS-1:0]          read_entry;
  logic [SET_BITS-1:0]                  read_set;
  logic [MISS_TRACK_DEPTH-1:0]          read_blockers;
  logic [WAYS-1:0]                      read_live;
  logic [WAYS-1:0]                      read_match;
  logic [WAYS-1:0]                      read_not_newer;
  logic [WAYS-1:0][EPOCH_BITS-1:0]      read_age;
  logic [WAYS-1:0][STREAM_BITS+EPOCH_BITS+LOCATION_BITS-1:0] read_data;
  logic                                 read_tag_valid;
  logic                                 read_tag_dirty;
  logic                                 read_tag_pending;
  logic                                 read_tag_match;
  logic [BUCKET_TAG_BITS-1:0]           read_tag;
  logic                                 forward_same_set;
  logic                                 forward_live;
  logic                                 forward_match;
  logic                                 forward_not_newer;
  logic [EPOCH_BITS-1:0]                forward_age;
  logic                                 forward_tag_match;

  logic                                 compare_lane;
  logic                                 compare_insert;
  logic [TAG_BITS-1:0]                  compare_tag;
  logic [STREAM_BITS-1:0]               compare_stream;
  logic [EPOCH_BITS-1:0]                compare_epoch;
  logic [LOCATION_BITS-1:0]             compare_location;
  logic [SLICE_FP_BITS-1:0]             compare_fp;
  logic [MISS_TRACK_DEPTH-1:0]          entry_busy;
  logic                                 compare_done;
  logic                                 compare_wait;
  logic                                 compare_miss;
  logic                                 compare_victim_valid;
  logic [BUCKET_TAG_BITS-1:0]           compare_victim_tag;
  logic                                 result_valid;
  logic                                 result_lane;
  logic [RSP_BITS-1:0]                  result_data;
  logic                                 return_valid;
  logic                                 return_lane;

  logic                                 enqueue;
  logic [SET_BITS-1:0]                  enqueue_set;
  logic [BUCKET_TAG_BITS-1:0]           enqueue_tag;
  logic                                 enqueue_dirty;
  logic                                 enqueue_pending;
  logic [WAYS-1:0]                      enqueue_way;
  logic [ENTRY_BITS-1:0]                enqueue_entry;
  logic                                 write_valid;
  logic [SET_BITS-1:0]                  write_set;
  logic [BUCKET_TAG_BITS-1:0]           write_tag;
  logic                                 write_dirty;
  logic                                 write_pending;
  logic [WAYS-1:0]                      write_way;
  logic [ENTRY_BITS-1:0]                write_entry;
  logic                                 write_fire;
  logic                                 last_valid;
  logic [SET_BITS-1:0]                  last_set;
  logic [BUCKET_TAG_BITS-1:0]           last_tag;
  logic                                 last_dirty;
  logic                                 last_pending;
  logic [WAYS-1:0]                      last_way;
  logic [ENTRY_BITS-1:0]                last_entry;

  logic                                 notice_candidate_valid;
  logic [ENTRY_INDEX_BITS-1:0]          notice_candidate_entry;
  logic [SLICE_BUCKET_BITS-1:0]         notice_candidate_bucket;
  logic                                 notice_candidate_victim_valid;
  logic [BUCKET_TAG_BITS-1:0]           notice_candidate_victim_tag;
  logic                                 grant_write;
  logic [ENTRY_INDEX_BITS-1:0]          grant_entry;
  logic                                 fill_read_sent;
  logic [ENTRY_INDEX_BITS-1:0]          fill_read_entry;
  logic                                 writeback_valid;
  logic [SET_BITS-1:0]                  writeback_set;
  logic                                 writeback_fire;
  logic                                 miss_busy;

  logic                                 install_valid;
  logic [ENTRY_INDEX_BITS-1:0]          install_entry;
  logic [BUCKET_DATA_BITS-1:0]          install_data;
  logic [SET_BITS-1:0]                  install_set;
  logic [BUCKET_TAG_BITS-1:0]           install_tag;
  logic [LOCK_INDEX_BITS-1:0]           install_lock;

  logic                                 walk_valid;
  logic                                 walk_write;
  logic [SET_BITS-1:0]                  walk_set;
  logic                                 walk_fire;

  logic                                 all_free;
  logic                                 response_busy;

  // RESET, TEST AND CONTROL INPUTS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    epoch_floor_q <= epoch_floor;
  end

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // TRACKING ENTRIES
  fpi_slice_tracker u_tracker (
    .clk                           (clk),
    .reset_n                       (reset_n),
    .test_enable                   (test_enable),
    .req_valid                     (req_valid),
    .req_lane                      (req_lane),
    .req_insert                    (req_insert),
    .req_tag                       (req_tag),
    .req_stream                    (req_stream),
    .req_epoch                     (req_epoch),
    .req_location                  (req_location),
    .req_fp                        (req_fp),
    .req_credit                    (req_credit),
    .candidate_valid               (candidate_valid),
    .candidate_entry               (candidate_entry),
    .candidate_lane                (candidate_lane),
    .candidate_set                 (candidate_set),
    .request_fire                  (request_fire),
    .address_entry                 (address_entry),
    .address_fp                    (address_fp),
    .address_epoch                 (address_epoch),
    .address_blockers              (address_blockers),
    .compare_entry                 (read_entry),
    .compare_lane                  (compare_lane),
    .compare_insert                (compare_insert),
    .compare_tag                   (compare_tag),
    .compare_stream                (compare_stream),
    .compare_epoch                 (compare_epoch),
    .compare_location              (compare_location),
    .compare_fp                    (compare_fp),
    .entry_busy                    (entry_busy),
    .compare_done                  (compare_done),
    .compare_wait                  (compare_wait),
    .compare_miss                  (compare_miss),
    .compare_victim_valid          (compare_victim_valid),
    .compare_victim_tag            (compare_victim_tag),
    .notice_candidate_valid        (notice_candidate_valid),
    .notice_candidate_entry        (notice_candidate_entry),
    .notice_candidate_bucket       (notice_candidate_bucket),
    .notice_candidate_victim_valid (notice_candidate_victim_valid),
    .notice_candidate_victim_tag   (notice_candidate_victim_tag),
    .grant_write                   (grant_write),
    .grant_entry                   (grant_entry),
    .grant_lock                    (grant_fill_lock),
    .fill_read_sent                (fill_read_sent),
    .fill_read_entry               (fill_read_entry),
    .install_valid                 (install_valid),
    .install_entry                 (install_entry),
    .install_set                   (install_set),
    .install_tag                   (install_tag),
    .install_lock                  (install_lock),
    .all_free                      (all_free)
  );

  // MACRO ACCESS
  fpi_slice_issue u_issue (
    .clk               (clk),
    .reset_n           (reset_n),
    .install_valid     (install_valid),
    .install_set       (install_set),
    .install_tag       (install_tag),
    .install_data      (install_data),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .write_tag         (write_tag),
    .write_dirty       (write_dirty),
    .write_pending     (write_pending),
    .write_way         (write_way),
    .write_entry       (write_entry),
    .write_fire        (write_fire),
    .walk_valid        (walk_valid),
    .walk_write        (walk_write),
    .walk_set          (walk_set),
    .walk_fire         (walk_fire),
    .writeback_valid   (writeback_valid),
    .writeback_set     (writeback_set),
    .writeback_fire    (writeback_fire),
    .candidate_valid   (candidate_valid),
    .candidate_credit  (credit_available[candidate_lane]),
    .candidate_entry   (candidate_entry),
    .candidate_set     (candidate_set),
    .request_fire      (request_fire),
    .address_request   (address_request),
    .address_writeback (address_writeback),
    .address_flush     (address_flush),
    .address_entry     (address_entry),
    .address_set       (address_set),
    .way_read_data     (way_read_data),
    .tag_read_data     (tag_read_data)
  );

  // READ DATA STAGE
  fpi_slice_read u_read (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .epoch_floor       (epoch_floor_q),
    .address_request   (address_request),
    .address_entry     (address_entry),
    .address_set       (address_set),
    .address_fp        (address_fp),
    .address_epoch     (address_epoch),
    .address_blockers  (address_blockers),
    .way_read_data     (way_read_data),
    .tag_read_data     (tag_read_data),
    .last_valid        (last_valid),
    .last_set          (last_set),
    .last_tag          (last_tag),
    .last_dirty        (last_dirty),
    .last_pending      (last_pending),
    .last_way          (last_way),
    .last_entry        (last_entry),
    .compare_epoch     (compare_epoch),
    .compare_location  (compare_location),
    .compare_fp        (compare_fp),
    .read_valid        (read_valid),
    .read_entry        (read_entry),
    .read_set          (read_set),
    .read_blockers     (read_blockers),
    .read_live         (read_live),
    .read_match        (read_match),
    .read_not_newer    (read_not_newer),
    .read_age          (read_age),
    .read_data         (read_data),
    .read_tag_valid    (read_tag_valid),
    .read_tag_dirty    (read_tag_dirty),
    .read_tag_pending  (read_tag_pending),
    .read_tag_match    (read_tag_match),
    .read_tag          (read_tag),
    .forward_same_set  (forward_same_set),
    .forward_live      (forward_live),
    .forward_match     (forward_match),
    .forward_not_newer (forward_not_newer),
    .forward_age       (forward_age),
    .forward_tag_match (forward_tag_match)
  );

  // COMPARE STAGE
  fpi_slice_compare u_compare (
    .read_valid           (read_valid),
    .read_set             (read_set),
    .read_blockers        (read_blockers),
    .read_live            (read_live),
    .read_match           (read_match),
    .read_not_newer       (read_not_newer),
    .read_age             (read_age),
    .read_data            (read_data),
    .read_tag_valid       (read_tag_valid),
    .read_tag_dirty       (read_tag_dirty),
    .read_tag_pending     (read_tag_pending),
    .read_tag_match       (read_tag_match),
    .read_tag             (read_tag),
    .forward_same_set     (forward_same_set),
    .forward_live         (forward_live),
    .forward_match        (forward_match),
    .forward_not_newer    (forward_not_newer),
    .forward_age          (forward_age),
    .forward_tag_match    (forward_tag_match),
    .last_valid           (last_valid),
    .last_tag             (last_tag),
    .last_dirty           (last_dirty),
    .last_pending         (last_pending),
    .last_way             (last_way),
    .last_entry           (last_entry),
    .compare_lane         (compare_lane),
    .compare_insert       (compare_insert),
    .compare_tag          (compare_tag),
    .compare_stream       (compare_stream),
    .compare_epoch        (compare_epoch),
    .compare_location     (compare_location),
    .compare_fp           (compare_fp),
    .entry_busy           (entry_busy),
    .compare_done         (compare_done),
    .compare_wait         (compare_wait),
    .compare_miss         (compare_miss),
    .compare_victim_valid (compare_victim_valid),
    .compare_victim_tag   (compare_victim_tag),
    .result_valid         (result_valid),
    .result_lane          (result_lane),
    .result_data          (result_data),
    .return_valid         (return_valid),
    .return_lane          (return_lane),
    .enqueue              (enqueue),
    .enqueue_set          (enqueue_set),
    .enqueue_tag          (enqueue_tag),
    .enqueue_dirty        (enqueue_dirty),
    .enqueue_pending      (enqueue_pending),
    .enqueue_way          (enqueue_way),
    .enqueue_entry        (enqueue_entry)
  );

  // WRITES
  fpi_slice_write_queue u_write_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .enqueue         (enqueue),
    .enqueue_set     (enqueue_set),
    .enqueue_tag     (enqueue_tag),
    .enqueue_dirty   (enqueue_dirty),
    .enqueue_pending (enqueue_pending),
    .enqueue_way     (enqueue_way),
    .enqueue_entry   (enqueue_entry),
    .head_valid      (write_valid),
    .head_set        (write_set),
    .head_tag        (write_tag),
    .head_dirty      (write_dirty),
    .head_pending    (write_pending),
    .head_way        (write_way),
    .head_entry      (write_entry),
    .write_fire      (write_fire),
    .last_valid      (last_valid),
    .last_set        (last_set),
    .last_tag        (last_tag),
    .last_dirty      (last_dirty),
    .last_pending    (last_pending),
    .last_way        (last_way),
    .last_entry      (last_entry)
  );

  // RESPONSES AND CREDITS
  fpi_slice_response u_response (
    .clk              (clk),
    .reset_n          (reset_n),
    .result_valid     (result_valid),
    .result_lane      (result_lane),
    .result_data      (result_data),
    .return_valid     (return_valid),
    .return_lane      (return_lane),
    .request_fire     (request_fire),
    .request_lane     (candidate_lane),
    .credit_available (credit_available),
    .rsp_valid        (rsp_valid),
    .rsp_lane         (rsp_lane),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit),
    .busy             (response_busy)
  );

  // MISS SEQUENCING
  fpi_slice_miss u_miss (
    .clk                           (clk),
    .reset_n                       (reset_n),
    .test_enable                   (test_enable),
    .notice_candidate_valid        (notice_candidate_valid),
    .notice_candidate_entry        (notice_candidate_entry),
    .notice_candidate_bucket       (notice_candidate_bucket),
    .notice_candidate_victim_valid (notice_candidate_victim_valid),
    .notice_candidate_victim_tag   (notice_candidate_victim_tag),
    .notice_valid                  (notice_valid),
    .notice_bucket                 (notice_bucket),
    .notice_victim_valid           (notice_victim_valid),
    .notice_victim_bucket          (notice_victim_bucket),
    .grant_valid                   (grant_valid),
    .grant_victim_lock             (grant_victim_lock),
    .grant_write                   (grant_write),
    .grant_entry                   (grant_entry),
    .fill_read_sent                (fill_read_sent),
    .fill_read_entry               (fill_read_entry),
    .writeback_valid               (writeback_valid),
    .writeback_set                 (writeback_set),
    .writeback_fire                (writeback_fire),
    .address_writeback             (address_writeback),
    .address_flush                 (address_flush),
    .address_set                   (address_set),
    .way_read_data                 (way_read_data),
    .tag_read_data                 (tag_read_data),
    .mreq_valid                    (mreq_valid),
    .mreq_ready                    (mreq_ready),
    .mreq_write                    (mreq_write),
    .mreq_bucket                   (mreq_bucket),
    .mreq_locked                   (mreq_locked),
    .mreq_lock                     (mreq_lock),
    .mreq_entry                    (mreq_entry),
    .mreq_data                     (mreq_data),
    .busy                          (miss_busy)
  );

  // FILLS
  fpi_slice_fill u_fill (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .install_valid (install_valid),
    .install_entry (install_entry),
    .install_data  (install_data),
    .install_lock  (install_lock),
    .unlock_valid  (unlock_valid),
    .unlock_id     (unlock_id)
  );

  // TAG CLEAR AND FLUSH
  fpi_slice_walk u_walk (
    .clk         (clk),
    .reset_n     (reset_n),
    .flush_start (flush_start),
    .idle        (idle),
    .mreq_valid  (mreq_valid),
    .walk_valid  (walk_valid),
    .walk_write  (walk_write),
    .walk_set    (walk_set),
    .walk_fire   (walk_fire),
    .clear_busy  (clear_busy)
  );

  // IDLE
  // A transfer on a port in this cycle counts as busy, so that a request,
  // response or memory request between slice and spine is always seen on one side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= all_free & ~req_valid & ~miss_busy & ~write_valid & ~install_valid & ~fill_valid & ~unlock_valid & ~response_busy;
    end
  end

  // TOKEN BUS
  fpi_token_stage u_token_stage (
    .clk     (clk),
    .tok_in  (tok_in),
    .tok_out (tok_out)
  );

endmodule
