// Hold buffer: requests that wait for their bucket's lock entry, released oldest first per bucket.
module fpi_hold_buffer
  import fpi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // LANE HEADS AND DECISIONS
  input  logic [1:0]                       head_valid,         // for the assertion only
  input  logic [1:0][99:0]                 head_word,
  input  logic [1:0]                       head_stays,
  input  logic [1:0]                       second_valid,
  input  logic [1:0][BUCKET_BITS-1:0]      second_bucket,
  input  logic [1:0][BUCKET_BITS-1:0]      port_bucket,
  input  logic [1:0]                       locked,
  input  logic [1:0][LOCK_INDEX_BITS-1:0]  locked_index,
  input  logic [1:0]                       to_hold,            // only the hold lane, at most one per cycle
  input  logic                             hold_lane,          // registered: which head may be written
  output logic [1:0]                       in_hold,            // from registers, for the heads
  output logic                             space,

  // LOCK FREES
  input  logic [LOCK_ENTRIES-1:0]          free_mask,

  // RELEASE
  output logic                             release_valid,
  output logic [SLICE_BITS-1:0]            release_slice,
  output logic [99:0]                      release_word,
  input  logic                             release_go,

  // EVENTS
  output logic [1:0]                       hold_event
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]                           valid_q;
  logic [ENTRIES-1:0][99:0]                     word_q;
  logic [ENTRIES-1:0]                           lock_wait_q;
  logic [ENTRIES-1:0][LOCK_INDEX_BITS-1:0]      lock_index_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]              behind_q;      // older entries of the same bucket
  logic [3:0]                                   count_q;
  logic [ENTRIES-1:0]                           release_pick_q;
  logic [ENTRIES-1:0]                           writer_match;
  logic [ENTRIES-1:0]                           staying;
  logic [1:0][2:0][BUCKET_BITS-1:0]             next_bucket;   // the head, the second entry, the port
  logic [1:0][1:0]                              next_hold;     // the head, the second entry
  logic [1:0][ENTRIES:0]                        port_hold;     // the port's compare with each entry and the writer
  logic [1:0][ENTRIES:0]                        port_hold_q;
  logic [1:0]                                   in_hold_q;     // the head's check when it did not come from the port
  logic [1:0]                                   head_from_port_q;
  logic [ENTRIES-1:0]                           free_slots;
  logic [ENTRIES-1:0]                           free_slot;
  logic [ENTRIES-1:0]                           leaving;
  logic [ENTRIES-1:0]                           releasable;
  logic [ENTRIES-1:0]                           release_pick;
  logic [99:0]                                  release_word_next;
  logic                                         release_clk;
  logic [ENTRIES-1:0]                           write;
  logic [ENTRIES-1:0]                           entry_clk;
  logic                                         writer_lane;
  logic                                         write_one;
  logic [99:0]                                  writer_word;
  logic                                         writer_lock_wait;
  logic [LOCK_INDEX_BITS-1:0]                   writer_lock_index;
  logic [ENTRIES-1:0]                           writer_behind;
  logic [3:0]                                   count_next;

  // BUCKET CHECK FOR BOTH LANES
  // Formed one cycle ahead, for the word that will be the head, against the entries as they will be,
  // and picked last by pop. A released entry still counts in the cycle in which it leaves. The port's
  // word arrives late in the cycle, so its compare with each entry is registered as it is and
  // reduced in the next cycle, when the head takes it if it was loaded from the port.
  assign staying = valid_q & ~leaving;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      next_bucket[lane] = {port_bucket[lane], second_bucket[lane], head_word[lane][BUCKET_BITS-1:0]};
      for (int word = 0; word < 2; word++) begin
        next_hold[lane][word] = write_one & (writer_word[BUCKET_BITS-1:0] == next_bucket[lane][word]);
        for (int entry = 0; entry < ENTRIES; entry++) begin
          next_hold[lane][word] = next_hold[lane][word]
                                  | (staying[entry] & (word_q[entry][BUCKET_BITS-1:0] == next_bucket[lane][word]));
        end
      end
      port_hold[lane][ENTRIES] = write_one & (writer_word[BUCKET_BITS-1:0] == port_bucket[lane]);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        port_hold[lane][entry] = staying[entry] & (word_q[entry][BUCKET_BITS-1:0] == port_bucket[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold_q <= '0;
      head_from_port_q <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        in_hold_q[lane] <= head_stays[lane] ? next_hold[lane][0] : next_hold[lane][1];
        head_from_port_q[lane] <= !head_stays[lane] & !second_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    port_hold_q <= port_hold;
  end

  assign in_hold[0] = head_from_port_q[0] ? (|port_hold_q[0]) : in_hold_q[0];
  assign in_hold[1] = head_from_port_q[1] ? (|port_hold_q[1]) : in_hold_q[1];

  // The checks wait for a first reset, since registers may start at any value. The flag drives
  // nothing else, so synthesis removes it. In test mode the clock gates pass clk, the entries reload
  // at every edge and one bucket may stand in several of them, so the checks are off.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The registered check of a valid head equals the compare of that head with the entries now.
  function automatic logic entries_hold(logic [BUCKET_BITS-1:0] bucket);
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      found = found | (valid_q[entry] & (word_q[entry][BUCKET_BITS-1:0] == bucket));
    end
    return found;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
      !head_valid[lane] | (in_hold[lane] == entries_hold(head_word[lane][BUCKET_BITS-1:0])));
  end

  // WRITER
  // A new entry waits for the lock entry that its insert found, and behind every entry of its bucket.
  assign free_slots = ~valid_q;

  fpi_first_one #(
    .WIDTH (ENTRIES)
  ) u_free_slot (
    .bits  (free_slots),
    .first (free_slot),
    .above ()
  );

  assign write_one = |to_hold;
  assign writer_lane = hold_lane;
  assign leaving = release_go ? release_pick_q : '0;
  assign writer_word = head_word[writer_lane];
  assign writer_lock_wait = writer_word[98] & locked[writer_lane] & !free_mask[locked_index[writer_lane]];
  assign writer_lock_index = locked_index[writer_lane];
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      writer_match[entry] = valid_q[entry] & (word_q[entry][BUCKET_BITS-1:0] == writer_word[BUCKET_BITS-1:0]);
    end
  end

  assign writer_behind = writer_match & ~leaving;
  assign write = write_one ? free_slot : '0;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      lock_wait_q <= '0;
      behind_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write[entry]) begin
          valid_q[entry] <= 1'b1;
          lock_wait_q[entry] <= writer_lock_wait;
          behind_q[entry] <= writer_behind;
        end else begin
          valid_q[entry] <= valid_q[entry] & !leaving[entry];
          lock_wait_q[entry] <= lock_wait_q[entry] & !free_mask[lock_index_q[entry]];
          behind_q[entry] <= behind_q[entry] & ~leaving;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write[entry]) begin
        lock_index_q[entry] <= writer_lock_index;
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [99:0] stored_q;

    fpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored_q <= writer_word;
    end

    assign word_q[entry] = stored_q;
  end

  // RELEASE PICK
  // Registered one cycle ahead; the entry that leaves now is taken out of the next pick.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      releasable[entry] = valid_q[entry] & !lock_wait_q[entry] & (behind_q[entry] == '0) & !leaving[entry];
    end
  end

  fpi_first_one #(
    .WIDTH (ENTRIES)
  ) u_release_pick (
    .bits  (releasable),
    .first (release_pick),
    .above ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pick_q <= '0;
    end else begin
      release_pick_q <= release_pick;
    end
  end

  // The picked entry's word is copied into a register, so that a release leaves from a register
  // and not through a read of the eight entries.
  always_comb begin
    release_word_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_word_next = release_word_next | ({100{release_pick[entry]}} & word_q[entry]);
    end
  end

  always_ff @(posedge release_clk) begin
    release_word <= release_word_next;
  end

  fpi_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (|release_pick),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  assign release_slice = release_word[SLICE_BITS-1:0];

  assign release_valid = |release_pick_q;

  // ROOM
  assign count_next = count_q + {3'd0, write_one} - {3'd0, |leaving};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      space <= 1'b1;
      hold_event <= 2'd0;
    end else begin
      count_q <= count_next;
      space <= count_next <= 4'd7;
      hold_event <= to_hold;
    end
  end

endmodule
