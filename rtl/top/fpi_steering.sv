// Decides for both lane heads whether each goes to its slice queue, into the hold buffer or waits.
module fpi_steering
  import fpi_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,      // for the assertions only

  // LANE HEADS
  input  logic [1:0]                        head_valid,
  input  logic [1:0][99:0]                  head_word,
  input  logic [1:0][1:0]                   head_older,
  input  logic [1:0][BUCKET_BITS-1:0]       second_bucket,

  // CHECKS, FORMED FROM REGISTERS FOR THE HEADS
  input  logic [1:0]                        locked,
  input  logic [1:0]                        in_hold,

  // ROOM
  input  logic                              hold_space,
  input  logic [SLICES-1:0]                 queue_space_one,
  input  logic [SLICES-1:0]                 queue_space_two,
  input  logic                              release_valid,
  input  logic [SLICE_BITS-1:0]             release_slice,
  input  logic [99:0]                       release_word,

  // DECISIONS
  output logic [1:0]                        pop,
  output logic [1:0]                        to_hold,
  output logic                              hold_lane,        // the lane that may enter the hold buffer
  output logic                              release_go,

  // QUEUE WRITES ON TWO BUSES, BUS 0 AHEAD OF BUS 1
  output logic [SLICES-1:0]                 target_bus0,      // early: where the data is placed
  output logic [SLICES-1:0]                 target_bus1,
  output logic [SLICES-1:0]                 commit_bus0,      // late: whether the write counts
  output logic [SLICES-1:0]                 commit_bus1,
  output logic [SLICES-1:0][99:0]           bus0_word,
  output logic [SLICES-1:0][99:0]           bus1_word
);

  logic [1:0][BUCKET_BITS-1:0] bucket;
  logic [1:0][SLICE_BITS-1:0]  slice;
  logic [1:0][SLICES-1:0]      target;
  logic [1:0]                  insert;
  logic                        lane1_first;
  logic                        same_bucket;
  logic                        same_slice;
  logic [1:0]                  own_hold;
  logic [1:0]                  blocked;
  logic [SLICES-1:0]           release_target;
  logic [1:0]                  fits_first;
  logic [1:0]                  fits_second;
  logic                        older;
  logic                        younger;
  logic                        older_marked;
  logic                        older_to_queue;
  logic                        older_pop;
  logic                        younger_hold;
  logic                        younger_to_queue;
  logic                        younger_pop;
  logic                        older_wait;
  logic                        younger_wait;
  logic [1:0]                  to_queue;
  logic [1:0]                  hold_wait;
  logic [1:0]                  hold_write;
  logic                        hold_pending_q;
  logic                        hold_lane_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      bucket[lane] = head_word[lane][BUCKET_BITS-1:0];
      slice[lane] = head_word[lane][SLICE_BITS-1:0];
      insert[lane] = head_word[lane][98];
      target[lane] = '0;
      target[lane][slice[lane]] = head_valid[lane];
    end
  end

  // ORDER BETWEEN THE HEADS
  // Lane 0's head counts older lane 1 entries, so a nonzero count means lane 1's head came first.
  assign lane1_first = head_valid[1] & (!head_valid[0] | (head_older[0] != 2'd0));
  assign same_bucket = head_valid[0] & head_valid[1] & (bucket[0] == bucket[1]);
  assign same_slice = |(target[0] & target[1]);

  // An older entry of the same bucket still in the other lane's second place blocks the head.
  assign blocked[0] = head_older[0][1] & (bucket[0] == second_bucket[1]);
  assign blocked[1] = head_older[1][1] & (bucket[1] == second_bucket[0]);

  // HOLD
  // A head found to hold is marked in a register and enters the hold buffer in the next cycle,
  // whatever the lock check says then, so the buffer's write waits for no compare. A head that
  // the mark sends to the buffer counts as held for the ordering of the other lane.
  assign hold_write[0] = head_valid[0] & hold_pending_q & !hold_lane_q & hold_space;
  assign hold_write[1] = head_valid[1] & hold_pending_q & hold_lane_q & hold_space;
  assign own_hold = (insert & locked) | in_hold | hold_write;

  // QUEUE ROOM
  // A release takes bus 0 and moves the heads to bus 1. Data are placed by target before the
  // decisions are known; only the word on the first bus of a queue that both heads target waits
  // for the older head's decision (first_word below).
  assign release_go = release_valid & queue_space_one[release_slice];

  always_comb begin
    release_target = '0;
    release_target[release_slice] = release_go;
  end

  // Each head's room if it were the older one, and if it were the younger one.
  assign fits_first[0] = (|(release_target & target[0])) ? queue_space_two[slice[0]] : queue_space_one[slice[0]];
  assign fits_first[1] = (|(release_target & target[1])) ? queue_space_two[slice[1]] : queue_space_one[slice[1]];
  // Each queue takes its two writes from the release and the heads in that order. fits_second is
  // the younger head's room behind the older head in a shared queue; a release stops it only when
  // the release and the older head both take that queue.
  logic [1:0] release_same;
  assign release_same[0] = |(release_target & target[0]);
  assign release_same[1] = |(release_target & target[1]);
  assign fits_second[0] = !(release_same[0] & same_slice)
                          & ((release_same[0] | same_slice) ? queue_space_two[slice[0]] : queue_space_one[slice[0]]);
  assign fits_second[1] = !(release_same[1] & same_slice)
                          & ((release_same[1] | same_slice) ? queue_space_two[slice[1]] : queue_space_one[slice[1]]);

  // OLDER AND YOUNGER HEAD
  // The lock and hold buffer checks are formed from registers, so older_to_queue is known early enough to
  // steer the queues' data. A marked head goes only to the hold buffer, or waits unmarked for a
  // cycle once its lock has gone.
  assign older = lane1_first;
  assign younger = !lane1_first;
  assign older_marked = hold_pending_q & (hold_lane_q == older);
  assign older_to_queue = head_valid[older] & !older_marked & !blocked[older] & fits_first[older]
                          & !own_hold[older];
  assign older_pop = older_to_queue | hold_write[older];
  assign younger_hold = own_hold[younger] | (same_bucket & own_hold[older]);
  // When the older head writes no queue, the younger head is placed and counted as if the older
  // head targeted another queue.
  assign younger_to_queue = head_valid[younger] & !younger_hold & !blocked[younger]
                            & !(same_bucket & !older_to_queue)
                            & ((same_slice & older_to_queue) ? fits_second[younger] : fits_first[younger]);
  assign younger_pop = younger_to_queue | hold_write[younger];

  assign to_queue = lane1_first ? {older_to_queue, younger_to_queue} : {younger_to_queue, older_to_queue};
  assign pop = lane1_first ? {older_pop, younger_pop} : {younger_pop, older_pop};
  assign to_hold = hold_write;

  // The next mark goes to the older head that must hold and stays, unless an older entry of its
  // bucket stays too: that one goes first.
  assign older_wait = head_valid[older] & own_hold[older] & !older_pop & !blocked[older];
  assign younger_wait = head_valid[younger] & younger_hold & !younger_pop & !blocked[younger]
                        & !(same_bucket & !older_pop);
  assign hold_wait = lane1_first ? {older_wait, younger_wait} : {younger_wait, older_wait};

  // The checks wait for a first reset, since registers may start at any value. The flag drives
  // nothing else, so synthesis removes it. In test mode the clock gates pass clk and the lane
  // registers reload at every edge, so the mark's check is off.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A marked head never passes an older entry of its bucket: the mark waited for those.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    !((|(hold_write & blocked)) | (hold_write[younger] & same_bucket & !older_pop)));

  // A younger head never enters a queue ahead of an older head of its bucket.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(younger_to_queue & same_bucket & !older_to_queue));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending_q <= 1'b0;
      hold_lane_q <= 1'b0;
    end else begin
      hold_pending_q <= |hold_wait;
      hold_lane_q <= (hold_wait[1] & lane1_first) | (hold_wait[1] & !hold_wait[0]);
    end
  end

  assign hold_lane = hold_lane_q;

  // QUEUE WRITES
  // Each queue's two ports take the release, the older head and the younger head, in that order,
  // and places both words by target. In the queue that both heads target, the first of the heads'
  // places takes first_word: the older head's word if it writes the queue, else the younger's,
  // which then counts alone.
  logic [99:0] first_word;

  assign first_word = older_to_queue ? head_word[older] : head_word[younger];

  always_comb begin
    for (int queue = 0; queue < SLICES; queue++) begin
      logic from_release;
      logic from_older;
      logic from_younger;
      logic older_here;
      logic younger_here;
      logic [99:0] heads_word;
      from_release = release_target[queue];
      from_older = target[older][queue];
      from_younger = target[younger][queue];
      older_here = from_older & older_to_queue;
      younger_here = from_younger & younger_to_queue;
      heads_word = (from_older & from_younger) ? first_word : (from_older ? head_word[older] : head_word[younger]);
      target_bus0[queue] = from_release | from_older | from_younger;
      target_bus1[queue] = from_release ? (from_older | from_younger) : (from_older & from_younger);
      commit_bus0[queue] = from_release | older_here | younger_here;
      commit_bus1[queue] = from_release ? (older_here | younger_here) : (older_here & younger_here);
      bus0_word[queue] = from_release ? release_word : heads_word;
      bus1_word[queue] = from_release ? heads_word : head_word[younger];
    end
  end

endmodule
