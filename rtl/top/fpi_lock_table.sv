// Lock table: buckets with a fill or writeback in flight, checked for both lanes every cycle.
module fpi_lock_table
  import fpi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // LANE CHECKS
  input  logic [1:0][BUCKET_BITS-1:0]            lane_bucket,
  output logic [1:0]                             locked,
  output logic [1:0][LOCK_INDEX_BITS-1:0]        locked_index,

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
  logic [1:0][LOCK_ENTRIES-1:0]             hit;
  logic [1:0]                               new_fill_hit;
  logic [1:0]                               new_victim_hit;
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
  // Entries allocated at the end of this cycle count too, through the notice under grant. An entry
  // freed in this cycle still counts, to keep the free decode out of the check; the hold buffer
  // sees that free when it writes the request, so the request does not wait for it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
        hit[lane][entry] = valid_q[entry] & (bucket_q[entry] == lane_bucket[lane]);
      end
      new_fill_hit[lane] = grant & (held_fill_bucket == lane_bucket[lane]);
      new_victim_hit[lane] = grant & held_victim_valid & (held_victim_bucket == lane_bucket[lane]);
      locked[lane] = (|hit[lane]) | new_fill_hit[lane] | new_victim_hit[lane];
      locked_index[lane] = '0;
      for (int entry = 0; entry < LOCK_ENTRIES; entry++) begin
        locked_index[lane] = locked_index[lane] | (hit[lane][entry] ? LOCK_INDEX_BITS'(entry) : '0);
      end
      locked_index[lane] = locked_index[lane] | (new_fill_hit[lane] ? grant_fill_index : '0);
      locked_index[lane] = locked_index[lane] | (new_victim_hit[lane] ? grant_victim_index : '0);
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

  // The check waits for a first reset, since registers may start at any value. The flag drives
  // nothing else, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < LOCK_ENTRIES; entry++) begin : g_victim_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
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
      check_ready_q <= match_ready_q & !grant;
      grant_ok_q <= !(|(match_q & valid_q)) & enough_free;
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
