===========================
spearmint-fpi specification
===========================

Design
======

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the
chip share. Chunking engines probe it for a sampled fingerprint or insert a new
one, on two request lanes, and get one response for each request on the
response lane of the same number. The index itself is a table of 2^28 buckets
in DRAM. The block caches 2,048 of them in eight slices and reaches the rest
over the memory link to the chip fabric.

The block is built in ASAP7 at 900 MHz as two levels. The slice (``fpi_slice``)
is hardened once and placed eight times. The top (``fpi_top``) holds the eight
slices and the spine between them. The spine distributes requests to the
slices, holds inserts to buckets that are in transit, merges the responses,
drives the memory link and holds the registers.

This document is the plan of the block and its specification. What is seen at
the ports and registers (formats, register map, epoch formulas, the outcome of
every collision) is given in the interface specification, and this document
refers to it instead of repeating it. Figures marked as estimates come from
arithmetic in this document or from the kit's Liberty files, not from a run.
Measured figures name the run that made them, and `Sizes`_ sets them
beside the plan.

Addressing and memory contents
==============================

The low bits of the 64-bit fingerprint pick one of eight slices and one of 256
sets in it. Each set caches exactly one bucket, so the cache is direct mapped
at the bucket level and four-way at the entry level. The bucket tag is the
rest of the 28-bit bucket index, and the partial tag stored in an entry is the
next 24 bits of the fingerprint. The top 12 bits of the fingerprint are not
stored. The interface specification, section Request format, gives the split.

A bucket is one 32-byte row of the DRAM table and holds four 64-bit entries
(partial tag, stream, epoch and location). An entry whose location is zero is
empty, and the DRAM table starts zeroed. Each slice stores way ``w`` of its
256 buckets in its own ``fakeram_256x64`` macro, and the tag words (bucket tag,
valid, dirty and fill pending) in one ``fakeram7_256x32`` macro. All 40 macros
are single-port with a one-cycle read. A read-modify-write therefore costs two
macro cycles, which is why an insert costs a slice two macro cycles and a probe
one.

Epochs
======

An epoch is a 6-bit count that software advances. Entries are compared modulo
64 against ``EPOCH_FLOOR``, a register in the clk domain. Only the 32 epochs
from the floor upward are live. An entry outside that window counts as empty,
so it is never a hit and it is the first victim. Without the window an entry
written long ago would come back into range after 64 epochs and return a stale
location.

The window moves only when software writes the floor, and it can only do so
while the block is drained and idle. Before the floor moves 32 epochs past an
entry, software must rewrite or clear that entry in the DRAM table, and it must
edit the DRAM table only while the block is drained and flushed, because the
slices cache buckets. The exact rules (age, live, hit, victim, ``EXISTS``) are
in the interface specification, section Epoch rules.

Ordering
========

Every request to a bucket takes effect in acceptance order, that is in the
order of the request handshakes, with lane 0 ahead of lane 1 in the same cycle.
Requests to different buckets are not ordered. The mechanisms that keep this
order are the following.

- Both lanes are checked at T+1 in acceptance order. A request waits at the
  check, and its lane stalls, while an older request to the same bucket is
  stalled there in the other lane, whatever stalls it (a full distribution
  queue or a full hold buffer). Requests to other buckets go on. Without this
  rule a held insert of one lane could leave the hold buffer ahead of an older
  probe of the other lane that was stalled on a full queue.
- Requests of one slice pass through one distribution queue in acceptance
  order, and the slice pipeline applies them in that order. A request that
  reads a set before an earlier write to it has reached the macros takes the
  write from the bypass.
- An insert to a bucket in the lock table (a fill or a writeback of it is in
  flight) goes into the hold buffer beside the lock table and its lane goes on.
  Every later request of either lane to a bucket that has an entry in the hold
  buffer follows it there. Entries leave, oldest first per bucket, once the
  lock entry that the insert met is freed. A released request enters its
  slice's queue ahead of the lanes' requests of that cycle, and the check of
  that cycle still counts it as held, so a request to its bucket checked in
  the same cycle is written behind it. Probes to a locked bucket with nothing
  held are not held, because the slice orders them through its tracking
  entries.
- A request that meets a set with a fill pending, or a set with an older
  request waiting, waits in its tracking entry. A request passes compare only
  if no older tracking entry of its set is in use, counting an entry whose
  replay is still in the pipeline. A set stays marked until its last waiting
  request has passed compare. Without this rule a new request issued while a
  replay was held back for a response credit could pass that replay.
- The memory link performs requests in order. A slice sends the writeback of a
  victim before the fill read that replaces it, and the merges on the way to
  the link keep the order of each slice.

The Murphi models that found the first and fourth rules, and that check the
whole set, are described in the document Protocol models.

Responses return on the lane of their request and may pass each other. The
engine matches them by the request tag.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Level
     - Content
   * - ingress (two)
     - top, north
     - port register with a two-entry skid, so that ready is a register
       output, and slice decode
   * - lock table
     - top, north
     - 32 entries of ``{valid, bucket[27:0]}``, allocated from miss notices,
       checked by both lanes every cycle, entries allocated in the same cycle
       included
   * - hold buffer
     - top, north
     - eight requests shared by both lanes, at most one entering per cycle,
       released per bucket in order, lowest releasable entry first
   * - distribution
     - top, north
     - one queue per slice (depth 4, a head register and three entries, one
       read port, two write ports), credit flow to the slice. The two
       writes go to the hold buffer's release, the older lane and the
       younger lane in that order, so a release stops the younger lane only
       when the release and the older lane write the same queue
   * - response merge
     - top, north
     - one queue per slice and lane (depth 4), one 8:1 round-robin arbiter per
       lane, response credits back to the slices
   * - memory unit
     - top, south
     - a request bus per column joined by each row through a 2:1 merge with a
       one-entry register, 2:1 round-robin arbiter between the columns, link
       request register, in-order table of 32 outstanding reads, one shared
       256-bit fill bus with a register for each row of slices
   * - registers
     - top, south
     - identification, control, status, ``EPOCH_FLOOR`` and counters in the
       clk domain, the APB bus state and a request and acknowledge handshake
       in the apb_pclk domain
   * - reset and test
     - top, south
     - one reset synchronizer per domain, one reset register per slice, scan
       and test mode distribution
   * - slice pipeline
     - slice
     - macro arbitration, macro access, four-way compare with epoch filter,
       insert merge and write, bypass
   * - miss tracking
     - slice
     - ``MISS_TRACK_DEPTH`` tracking entries, miss notice, writeback and fill
       sequencing, replay, tag clear and flush walk
   * - token stage
     - slice
     - one 160-bit register of the column's token bus, free running, no reset
       and no clock gate

SRAMs, clock gates and synchronizers are used only through the wrappers
``fpi_sram_256x64``, ``fpi_sram_256x32``, ``fpi_clock_gate``, ``fpi_sync`` and
``fpi_reset_sync``. Clock gates take ``scan_en | test_mode`` on their test
enable. Only the two flops of ``fpi_reset_sync`` have an asynchronous clear,
because the ASAP7 scan flops have none, and every other flop that needs a
reset has a synchronous one. Data-path registers (payloads, token stage) have
no reset.

Miss handling and the lock table
================================

Every request takes a tracking entry when it enters the slice, and the spine
holds one request credit per free entry. ``MISS_TRACK_DEPTH`` is 12. The
plan put it at 8 and accepted 4 to 12 after the trial synthesis. The trial
mapping gave 7,235 cells at 8 entries and 9,136 at 12, both far below the
first estimate of 24,000 cells a slice, which was high (`Sizes`_).
The tracking entries are the only slice size left open, and 12 comes nearest
the plan and gives the misses of the workload the most room. A request that
completes at the compare stage (``HIT``, ``MISS`` of a probe after its fill,
``INSERTED``, ``EXISTS``) frees its entry there, and an insert's write follows
from the write queue.

A request that misses keeps its entry. It writes the new bucket tag with
valid set, dirty clear and fill pending set into the tag macro, and the slice
raises a miss notice with the bucket to fill and, if the old tag word was
valid and dirty, the victim bucket. A slice handles one miss at a time from
its notice to the handshake of its fill read, and raises its notices in miss
order. The lock table picks one notice among the eight slices (round-robin),
checks it against its entries in the next cycle and grants it, so it grants
at most once in two cycles. The fill takes the lowest free entry and a dirty
victim the next. A notice whose buckets are already in the table, or that
finds too few free entries, waits without a grant until that changes. Hits go
on meanwhile.

After the grant the slice reads the victim's set, sends the writeback and then
the fill read on its memory request port. The fill is installed in the cycle
after it arrives. The install writes all five macros in one cycle, never waits
behind a request and is not bypassed, and the slice unlocks the fill's lock
entry one cycle later. The memory unit frees a victim's entry one cycle after
the writeback's link handshake. A lock entry freed in a cycle still holds an
insert checked in that cycle. The in-order table of outstanding reads needs 32
entries at most, whatever ``MISS_TRACK_DEPTH`` is, and needs no full check,
because every outstanding read holds a lock entry.

Fill path
---------

The fill register of the memory unit drives one 256-bit fill bus up the spine,
and each row of slices takes it through a register of its own beside the row
(``g_fill_row`` in ``fpi_top``). Row r serves ``u_slice_w<r>`` and
``u_slice_e<r>``. Its register holds ``fill_valid`` of its two slices
(``fill_row_valid``) and one copy of ``fill_entry`` and ``fill_data``
(``fill_row_entry``, ``fill_row_data``). The valid bits take the spine's
synchronous reset like the request row registers, and the entry and data
bits have no reset and load through a clock gate on either valid. We added
the stage because the bus runs about 330 um from the south end to the north
row, and flat timing of the routed top missed setup on it by 161.3 ps at
``u_slice_w0`` and 143.2 ps at ``u_slice_e0`` (record Top clock tree and
routing, flat timing). Fill latency is not part of the hit budget.

.. list-table:: Fill path, fill accepted at the link at edge F
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Register
     - Place
   * - F
     - fill register, read table popped
     - spine, south
   * - F+1
     - row register (``fill_row_*``)
     - spine, beside the row
   * - F+2
     - slice fill register
     - slice
   * - F+3
     - install into the five macros, unlock register
     - slice
   * - F+4
     - unlock register of the lock table, which frees the entry
     - spine, north

Nothing else is delayed with the fill, for the following reasons.

- Notices, grants and the fill read all come before the fill, and the slice
  unlocks only after its install, so the unlock moves with the fill and a held
  insert still leaves the hold buffer only after the install. The row register
  keeps each fill's lock entry one cycle longer, about 0.2 entries at the
  workload's fill rate.
- The memory unit pops its read table and raises ``fill_valid`` at the same
  edge, so its ``empty`` can read 1 while a fill sits in a row register, where
  the slice's ``idle`` does not see it either. ``STATUS.IDLE`` still stays 0,
  because the fill's lock entry is held until the unlock and the request that
  missed is still counted in flight. A flush therefore cannot start with a
  fill on its way, and a flush walk's own writebacks ask for no fills.
- ``FILL_ERROR_COUNT`` counts fills that are dropped in the memory unit, which
  never reach the bus.
- ``mem_fill_ready`` stays 0 in reset and during the tag clear, so no fill
  reaches a row register before the slices have cleared their tags.
- A reset of clk alone clears the row registers at the same edge as the fill
  register and the read table. A fill that left a row register at that edge
  is cleared by the slice's own reset, one edge later, and by its tag clear.
  The rule that the fabric drops its outstanding reads in reset (design
  review, R6) is unchanged, and so is the minimum length of rst_n.
- The memory request ports, their handshakes and the writeback frees of lock
  entries do not pass the fill path.

The macro priority in a slice is fill install, then queued write (insert or
miss tag write), then writeback read, then replay, then new request. Reads
issue only while the write queue is empty, so a write waits only behind fill
installs and three entries are enough. Pending writes therefore always reach
the macros before the writeback read of their set. Every ``INSERTED`` rewrites
the tag word with dirty set, and tag bits 31 to 20 are written as 0. The
bypass carries a compare's tag word and written way to the reads of the same
set at T+3 and T+4.

A waiting entry replays when its set has no fill outstanding, no older entry
of its set is waiting, and its lane has a response credit. A pass that ends
waiting or missing returns its credit at compare. Issue is strictly in order
within each class. If the oldest ready replay, or else the oldest new request,
has no credit for its lane, nothing issues in that cycle.

The slice registers ``epoch_floor`` and its reset once at its input. A request
that arrives during the tag clear is issued after the clear.

Drain and flush
===============

``CTRL.DRAIN`` closes both request ports. Requests already accepted run to
completion, and ``STATUS.IDLE`` rises when the count of accepted requests less
the responses sent is zero, the lock table and the memory unit are empty and
every slice reports ``idle`` (a registered output). A flush starts only on a
write of ``CTRL.FLUSH`` while ``DRAIN`` was already 1, the same write keeps it
1 and the block is idle. Any other flush write is ignored. Each slice then
walks its 256 sets, writes every valid dirty bucket back on the link without a
lock entry, and writes every tag word invalid. A slice ignores
``flush_start`` unless it is idle, and holds ``clear_busy`` high until its
last flush writeback has left. The request ports stay closed while any slice
is clearing its tags or flushing, whatever ``DRAIN`` holds, because a request
that reached a set between the flush's writeback read and its invalidation
would lose its write.

Pipeline and hit latency
========================

A request whose handshake is at clk edge T passes these registers on a hit.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Stage
     - Place
   * - T
     - ingress register
     - spine, north
   * - T+1
     - lock and hold check, write into the slice's queue (bypassed when
       empty)
     - spine, north
   * - T+2
     - slice input register and tracking entry write (spine crossing)
     - slice
   * - T+3
     - macro address captured
     - slice macros
   * - T+4
     - read data register (4 x 64 + 32 bits)
     - slice
   * - T+5
     - compare and select register, bypass applied
     - slice
   * - T+6
     - slice response register at the spine edge
     - slice
   * - T+7
     - merge register, the queue of the slice and lane (spine crossing)
     - spine, north
   * - T+8
     - response port register
     - spine, north

The response handshake can happen at edge T+9 at the earliest, so a hit takes
exactly the 9 cycles allowed, counted from the request handshake to the
response handshake. There is no spare cycle. If a slice stage has to be
added, the merge register becomes the response port register.

Throughput
==========

The target is 1.9 accepted requests per cycle with both lanes offering a
request every cycle, two probes to each insert, 90% of the requests to cached
buckets and the 100-cycle in-order memory model. The derivation below is an
estimate. The ``workload`` run draws its requests to cached buckets evenly
from the buckets that the cache holds at that moment, the last bucket brought
into each slice and set, fills in flight included. Requests therefore meet
buckets whose fill is in flight at their natural rate (finding P4 of the
design review). On that workload ``make sim`` measures 1.976 requests per
cycle (seed 10) and 1.951 to 1.972 with seeds 13 to 15. With inserts only
(``workload_inserts``, seed 11) it measures 1.990. Before the fill bus had
its row registers the same runs gave 1.987, 1.977 to 1.985 and 1.974, so the
extra cycle of fill latency moves the rate by about as much as a change of
seed.

The ``workload_recent`` run sends each of the 32 buckets that missed last as
many hits as each of 256 warm buckets, which holds about eight times as many
requests (``HOLD_COUNT`` 480 against 57, seed 10). It measures 1.871
requests per cycle (seed 10) and 1.893 to 1.896 with seeds 13 to 15, below
the target, and is listed as open. Without the fill row registers it gave
1.893 and 1.876 to 1.902.

Lane offer
   Both lanes offer 2 requests per cycle. The slice is picked by
   ``fp[2:0]``, so at 1.9 per cycle each slice receives 0.24 requests per
   cycle.

Per-slice load
   A probe costs one macro cycle and an insert two, or 1.33 on average. A miss
   adds a tag write, a fill install, at most one writeback read and a replay,
   at most 4.33 macro cycles, which is 0.43 per request at 10% misses. The load
   is then at most 0.24 x 1.77 = 0.42 of a slice's macro cycles.

Distribution queues
   Both lanes pick the same slice in 1/8 of the cycles. With one write port
   per slice one lane would stall in those cycles, and the block would accept
   2 - 1/8 = 1.875 per cycle. The queue of each slice takes both lanes'
   requests in one cycle and has depth 4. At 24% load a queue holds four
   requests rarely (about 0.3% of cycles, taking the load to the fourth
   power).

Response queues
   Each lane returns about 0.95 responses per cycle. Each slice has one
   queue per lane and each lane its own 8:1 arbiter, so every lane port can
   send one response per cycle whatever the other lane does. A slice issues a
   request of lane L only with a response credit of lane L (4 per lane). The
   credit comes back about 8 cycles after issue, so one slice can issue up to
   0.5 per lane per cycle, against an offer of 0.12.

Lock table
   Fills are requested at 1.9 x 0.1 = 0.19 per cycle. A fill's lock entry is
   held from the grant until the install, about 100 cycles of memory and about
   11 of buses, link register, fill bus, row register and install, so about
   0.19 x 111 = 21
   entries are in use. A writeback's entry is held only until the link
   handshake, a few cycles, which adds less than one entry. Inserts that hit
   take no entry, so the figure holds for any mix of probes and inserts. The
   table grants at most one notice in two cycles, against 0.19 notices per
   cycle.

Tracking entries
   A hit holds its entry for about 4 cycles (T+2 to T+5) and a miss for about
   120 cycles (notice, grant, fill, replay). A slice then has about
   0.24 x 0.9 x 4 + 0.24 x 0.1 x 120 = 3.7 entries in use, about 4 of its 12.
   At 4 entries the slices would run at their limit. The 12 entries also
   absorb bursts of misses to one slice.

Memory link
   The link carries at most 0.19 reads and 0.19 writebacks per cycle, and the
   fill bus 0.19 fills per cycle.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (func), 10 ns (shift)
     - everything except the APB bus interface
   * - ``apb_pclk``
     - 10 ns, asynchronous to clk
     - APB bus state and the APB half of the register handshake

Registers, counters, ``EPOCH_FLOOR`` and ``DRAIN`` live in the clk domain. The
APB side keeps only its bus state and its half of a request and acknowledge
level handshake, which crosses through ``fpi_sync`` in both directions. Read
data and status cross as held, qualified values. No other signal crosses
between the domains.

Resets
======

The block has two active-low resets, ``rst_n`` for the clk domain and
``apb_presetn`` for the APB domain. Each enters its own ``fpi_reset_sync``,
whose output asserts with its input and releases two edges after it. In test
mode the synchronizer hands the pin straight through, so that scan controls
the reset.

The synchronizer output gates every handshake output of its domain
combinationally (``req0_ready``, ``req1_ready``, ``rsp0_valid``,
``rsp1_valid``, ``mem_req_valid`` and ``mem_fill_ready`` for rst_n, and
``apb_pready`` for apb_presetn). The spine's clk-domain flops take a
synchronous reset from a register after the synchronizer, so they enter reset
one edge after the gated ports have closed, and no port accepts a transfer at
an edge at which the logic behind it is in reset. Each slice takes its reset
from one spine register of its own and registers it again at its input. The
rst_n pin is at the south end and the request and response ports at the north
end, so the assertion path to those ports is asynchronous and is bounded to
one clk period in the top constraints (`Timing budgets`_). The APB domain
still gates ``apb_pready`` and resets its flops from the same synchronizer
output, so an apb_presetn that falls within that short path's delay before an
apb_pclk edge can complete an access at the edge at which the APB side resets.
The design review keeps this open under S1.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 12 14 58

   * - Reset
     - clk cycles
     - apb_pclk cycles
     - What the length covers
   * - ``rst_n``
     - 8
     - 4
     - the synchronizer, the slice reset register stages and the
       synchronous reset edge behind them (four clk edges), and the APB side,
       which must see the clk side in reset through its own two-flop
       synchronizer and end an access in flight before the clk side leaves
       reset (four apb_pclk edges)
   * - ``apb_presetn``
     - 8
     - 4
     - the APB synchronizer and the synchronous reset of the APB side's flops
       (four apb_pclk edges), and the clk side's sight of the request level
       falling through its two-flop synchronizer (8 clk cycles, with margin)

Both lengths must hold together when both resets are asserted, in any order
and with any overlap. In shift mode both clocks run at 10 ns, and the lengths
count in those cycles.

rst_n alone clears every clk-domain register. ``DRAIN`` resets to 1, the
counters to 0 and ``EPOCH_FLOOR`` to 0, and the lock table, hold buffer,
queues and slices are emptied. After release each slice writes its 256 tag
words to zero (about 260 cycles), and the request ports and ``mem_fill_ready``
stay low until every slice has finished. The request ports then stay low while
``DRAIN`` is 1, until software has written ``EPOCH_FLOOR`` and cleared
``DRAIN``. Cached buckets are lost in the reset, dirty ones included, so the
DRAM table afterwards holds exactly what the link had accepted as writebacks.
The fabric's end of the memory link is reset by rst_n as well and drops its
outstanding reads, because a fill carries no index and a stale fill would be
installed as the next miss's bucket.

apb_presetn alone resets the APB bus interface and its half of the handshake.
Traffic, registers and counters run on. The clk side finishes its half of an
abandoned access, and the APB side takes no new access until the handshake is
idle again. The APB side's synchronizers are not reset by apb_presetn.

Modes and scan
==============

The block has two modes. In func, scan_en and test_mode are 0 and the clocks
run at their functional periods. In shift, test_mode is 1, scan_en is 1 while
the chains shift, and both clocks run at 100 MHz. The tester changes scan_en
only with both clocks stopped (`Timing budgets`_).

Full scan uses separate chains per clock domain, all brought to top ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Owner
     - Length (estimate)
   * - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - slice s, clk
     - about 800 flops each (3,209 per slice in the trial mapping)
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - spine, clk
     - about 4,400 flops each (13,202 in the spine's generic synthesis)
   * - ``scan_in[35]``, ``scan_out[35]``
     - spine, apb_pclk
     - about 100 flops

The RTL passes the slice scan pins through the top and ties the spine's
``scan_out[35:32]`` to 0. The flow stitches the chains after placement. The
spine chains are about five times the length of the slice chains, which sets
the shift time (about 44 us a load at 100 MHz). The 36 ports are fixed, so we
accept the imbalance.

Each bit of ``scan_in[31:0]`` reaches its slice through an AND with
test_mode, and each bit of ``scan_out[31:0]`` leaves its slice through one.
While test_mode is 0, ``scan_out[31:0]`` is held at 0 and ``scan_in[31:0]``
is ignored, so func has no timing path through the slices' chains. Without
the gates the top's sign-off timed those paths at 900 MHz and missed setup
by 127.3 ps from ``scan_in[19]`` to ``u_slice_e0`` (record Top clock tree and
routing, sign-off). In shift test_mode is 1 and the gates pass the chains.

While test_mode is 1, every clock gate passes clk, because each gate's test
enable is ``scan_en | test_mode``, so every register behind a gate loads at
every clk edge. The interface specification (section Test mode) gives what
the ports then show, and ``directed_resets`` checks it in all eight slices
before the rst_n that ends test mode.

Partitions and floorplan
========================

Outline
-------

The slices form two columns of four on either side of a vertical spine strip.
The west column (``u_slice_w0`` to ``u_slice_w3``, north to south) is placed
in R0 and the east column (``u_slice_e0`` to ``u_slice_e3``) in MY, so every
slice has its ports on the edge that faces the spine. Slice s is
``u_slice_w<s>`` for s from 0 to 3 and ``u_slice_e<s-4>`` for s from 4 to 7.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - cells
     - 13,644 and 924 taps, 3,209 flops placed (slice placement run 3);
       16,653 routed with the tree and hold cells (slice layout 4), 17,124
       after the ECO (round 3)
   * - cell area
     - 2,176 um2 placed (slice placement run 3), 2,605 um2 routed (slice
       layout 4), 2,641 um2 after the ECO (sign-off run of round 3)
   * - macro area
     - 4 x 702.24 + 351.12 = 3,160 um2 (``fakeram_256x64`` is 16.72 x 42 um,
       ``fakeram7_256x32`` 8.36 x 42 um)
   * - outline
     - 119.664 x 86.4 um (1.39:1), core inset 1.08 um, core 117.504 x
       84.24 um (9,899 um2)
   * - utilization
     - 53.9 to 54.2% at the floorplan
   * - headroom
     - at 65% the core holds 3,270 um2 of cells, 1.5 times the placed area
       (estimate)

The plan first drew the slice at 126 x 90 um for the first estimate of
24,000 cells. The trial mapping showed that estimate to be high, and the
first placement sat at 48%, so the outline was redrawn from the measured
netlist. Its width is a multiple of the site and of the M5 pitch, and its
height of the row and of the M4 pitch.

The five macros stand in a row along the slice's north edge, from y 43.20 to
85.20 um. Their pins are on one side, so they are placed in pairs whose pin
edges face a shared channel of 10 um rounded down to the site grid, with the
tag macro nearest the spine. Slice layout 4 rounded up, to 10.010 um, and the
positions below are from that layout. A channel carries the pins of two ways,
278 nets, which leave it downwards on M3 and M5. At 8 um the channels held
about 290 such tracks after the global router's adjustment and overflowed
(runs/slice_layout.rst), and 10 um is the specification's limit on channels.
Rows stop 5 um from a macro's side, so a channel holds no cells.

.. list-table:: Macro placement in the slice (R0 view, spine edge east, slice layout 4)
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Orientation
     - x (um)
   * - way 0
     - MY
     - 1.08 to 17.80
   * - way 1
     - R0
     - 27.81 to 44.53
   * - way 2
     - MY
     - 44.55 to 61.27
   * - way 3
     - R0
     - 71.28 to 88.00
   * - tag
     - MY
     - 88.02 to 96.38

The logic fills the 42 um band below the macros and the 22 um strip between
the tag macro and the spine edge, where the ports are. The token bus runs
down that strip on M5, every other track from x 98.84 to 116.03 um, clear of
the straps, because over the macros only M5 is open and the global router
did not use it there. The token register sits under the bus in the middle of
the band, in a fence of its own.

The die follows from the slices: two columns of four, 5 um channels between
the rows of a column, and the 60 um spine strip between the columns.

.. list-table:: Die (estimate)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - width
     - 119.664 + 60 + 119.664 = 299.3 um, plus 4 um at each edge, 307.3 um
   * - height
     - 4 x 86.4 + 3 x 5 = 360.6 um, plus 5 um at each edge, 370.6 um
   * - channels
     - 5 um between the rows of a column, slices abut the spine strip
   * - spine strip
     - 60 x 360.6 um (21,640 um2)

The top floorplan settles the die. It snaps the figures to the row and site
grid, and top placement 1 used 307.314 x 370.710 um, against 320 x 385 um in
the plan.

The spine's north end holds ingress, lock table, hold buffer, queues and
merge. Its south end holds the memory unit, registers, reset and test. The
middle carries the buses between them and the slices, and each row's two 2:1
memory request merges sit in the strip beside that row.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Pins
     - Layers and placement
   * - top, north, on the spine
     - request and response lanes, 328, lane 0 west of the centre line and
       lane 1 east
     - M5 and M7, alternating outwards from the centre line, four tracks
       apart on each layer
   * - top, north, above each column
     - ``tok_w_in``, ``tok_e_in``, 160 each
     - M5, at the slices' token x
   * - top, south, on the spine
     - memory link 548, APB 83, clk, rst_n, scan_en, test_mode, scan 72, in
       all 707
     - clk on M7 at the centre line, the rest on M5 and M7, alternating
       outwards from it, four tracks apart on each layer
   * - top, south, under each column
     - ``tok_w_out``, ``tok_e_out``, 160 each
     - M5, at the slices' token x
   * - slice, spine edge
     - every port except the token bus, 796
     - 399 on M4 and 397 on M2, alternating, clk alone at mid-height on M4
   * - slice, north and south
     - ``tok_in``, ``tok_out``, 160 each, at the same x in every slice
     - M5, x 33.95 to 51.13 um, over the macro row (the macros block M1 to
       M4 only)

On the slice's spine edge the port groups run from north to south: requests
(99 pins), responses (52), notices, grants and unlocks (69), memory requests
(294), fills (261), control (10) and scan and test (10).

Wires in the spine
------------------

The spine strip has about 2,890 vertical tracks on M3, M5 and M7 after the
routing adjustment, before the H-tree, the power vias and repeaters. The wires
that cross a horizontal cut of the strip are counted below (estimate).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus
     - Rows 0 and 1
     - Rows 1 and 2
     - Rows 2 and 3
   * - per-slice buses to the north end (220 a slice: request 98, credits 3,
       response 50, notice 52, grant 11, unlock 6)
     - 1,320
     - 880
     - 440
   * - per-slice control and scan from the south end (20 a slice)
     - 40
     - 80
     - 120
   * - fill bus (256 data, 4 entry, a valid per slice north of the cut)
     - 262
     - 264
     - 266
   * - two column request buses (297 each)
     - 594
     - 594
     - 594
   * - between the north and south ends (lock release, counters, status)
     - 20
     - 20
     - 20
   * - total
     - 2,236 (77%)
     - 1,838 (64%)
     - 1,440 (50%)

The busiest cut is therefore the one below the north row, not the one north of
the south row, where the first count put about 1,200 wires. The
north end of the spine sits around this cut. We keep the 60 um strip for the
first global route of the top and hold the die width open to about 317 um (a
70 um strip, about 3,370 tracks) in case that route overflows there. The
global route of top layout 1 had no overflow on any layer, with M3 and M5 at
50% and 48% of their tracks, so the strip stays at 60 um.

Routing layers
--------------

Slices route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power.

Clock tree
==========

clk enters at the south end of the spine. A scripted H-tree on M6 and M7, with
its buffers in the spine strip, runs a trunk to the strip's centre and
branches symmetrically in three levels to eight taps (flow/top/htree.tcl).
Each tap is a slice's clock pin on its spine edge at mid-height (the branch
points lie at the centre, at the row-pair centres and at the row centres, and
the last level splits west and east). Every tap sees the same wire, about
190 um of trunk and about 170 um of branches, and the same chain of four
BUFx12f, all on the strip's centre line. The spine's own registers hang on a
BUFx8 spine tap one row below each row point, and the tree builder buffers
only below those taps.

H-tree wires
------------

The H-tree nets carry a routing rule of their own on M6 and M7, 0.16 um wide
with 0.072 um spacing. The kit's width table allows only certain widths on
these layers and no even multiple of the minimum width. The first rule
doubled the width to 0.064 um, which gave 847 DRC markers along the trunk in
top layout 1 (M6.W.2, M6.W.3 and M7.W.3), so the rule now takes the table's
0.16 um. The tree is estimated with the clock wire parasitics of M5, whose
resistance is near that of M6 and M7, in place of the platform's average.

Slice tree
----------

The slice builds its tree from SLVT buffers no larger than BUFx16f
(BUFx8, BUFx12f and BUFx16f, with a BUFx16f at the root, flow/slice/layout.mk).
With the default buffer list every level was a BUFx24, whose input load slowed
the level above, and the tree took 294 ps with 72 ps of skew at SS in slice
layout 4. The smaller buffers keep the tree shallower.

Spine balance
-------------

The spine's registers are balanced to the slices' mean register arrival,
which is the mean tap arrival plus the slice's own mean insertion that its
timing view records (flow/top/spine_balance.tcl). It works in two steps.

- Buffers (BUFx12f) go in at the head of all four spine taps together, one
  at a time, until the latest leaf of the spine's tree reaches the slices'
  mean register arrival, within half a buffer. The leaves behind clock gates
  come latest. The script stops with an error beyond 12 buffers a tap.
- Every leaf net whose mean register arrival is more than 15 ps ahead of its
  target then gets a BUFx8 between the net and its registers, again until it
  is within 15 ps. The target is the later of the slices' mean register
  arrival and the latest leaf less 30 ps. Clock gates stay on the leaf net,
  so that their own leaves are not delayed twice, and leaves later than the
  target stay as they are.

Clock budget
------------

The budget below holds the planned figures at SS beside those of top layout
2 of the closure pass (``make clock-figures``, and the slice's views for its
mean arrival). Register skew counts registers only, so the macros' early
clock (below) is outside it.

.. list-table:: Clock budget at SS
   :header-rows: 1
   :widths: 32 17 17 22 12

   * - Item
     - Planned arrival (ps)
     - Planned spread (ps)
     - Top layout 2 (ps)
     - Limit (ps)
   * - H-tree, clk port to the eight slice taps
     - 235 to 255
     - 20
     - 254.9 to 273.3, spread 18.4
     - 20 (tap spread)
   * - slice tree, tap to registers (mean about 240)
     - 215 to 265
     - 50
     - mean 222.2, skew 61.7
     -
   * - slice registers, from the clk port
     - 450 to 520
     - 70
     - 453.8 to 541.6
     -
   * - spine registers, balanced inside the slices' window
     - 450 to 520
     - 0 added
     - 436.4 to 641.2
     -
   * - insertion, latest register
     - 520
     -
     - 641.2
     - 595
   * - skew across both levels
     -
     - 70
     - 204.8
     - 100

The slices now keep to their part, and the tap spread meets its limit. The
spine's registers behind the memory unit's row gates, the fill row gates and
the fill gate arrive up to 145 ps after the slices' registers, because each
gate hangs on a leaf of the tap's tree and adds its own subtree below it, and
they set both the insertion and the skew (record Closure pass, Clock tree).
On the signed-off top the latest of them, the memory unit's column 1, row 0,
has its gated tree and the H-tree leaf ahead of its gate in SLVT: insertion
590.6 ps (met) and skew 151.4 ps (open), with that row's gated words at 561.8
to 590.6 ps and the spine's earliest at 439.2 ps. At FF the spine's registers
lie ahead of the slices' (mean 257.2 ps against 293.6 to 310.4 ps), because
its branches were balanced at SS only (record Top ECO and supply patch,
Register skew by leaf).

This leaves 75 ps of insertion and 30 ps of skew, and nothing of the tap
spread, which the symmetric H-tree must meet by construction. In top layout 1
``make clock-figures`` measured taps at 254.3 to 277.3 ps (23.0 ps of
spread), slice registers at 507.6 to 614.7 ps and spine registers at 421.7 to
627.9 ps, so insertion was 627.9 ps and skew 206.2 ps. The slices' registers
alone then spread over about 107 ps, which the shallower slice tree and the
20 ps tap spread must bring to about 70 ps.

Macro clocks
------------

The macros are clocked early. Their clock pins leave the clock net before the
tree is built, and afterwards each returns through a BUFx4 beside it, hung on
the ungated tree net whose arrival puts the pin about 60 ps ahead of the
registers' mean at SS (flow/slice/macro_clock.tcl). Nets behind a clock gate
are never used, since their enable would stop the macro. The tree's buffers
run about 1.8 times faster at FF, so the advance is about 33 ps there. The
macros have a typical view only, with a 218 ps read, a 50 ps setup and a
50 ps hold on every input. The arithmetic below uses the SDFHx1
clock-to-output of about 60 ps at SS and 30 ps at FF and is an estimate.

Hold at the macro inputs (FF)
   The data needs clock-to-output plus path plus advance of at least hold plus
   hold uncertainty plus OCV on the last level: 30 + d + 33 >= 50 + 10 + 3, so
   d >= 0. With the registers' clock instead, d would have to be at least
   33 ps, which is two delay cells on each of the 338 macro inputs of a slice.
   At 0 ps the margin is thin, and with the 10% derate of a typical-only view
   on the hold check it is short by about 5 ps. Hold repair may add one
   HB1xp67 per macro input (338 in a slice, about 20 um2).

Setup at the macro inputs (SS)
   The advance is taken from the address path: 60 + d <= 1,111 - 60 - 55 -
   35 - 10, so the arbitration path into the macro has about 890 ps.

Read path (SS)
   The read data leave 60 ps early, at 240 ps (the 218 ps read with its 10%
   derate) after the macro clock, which is 180 ps after the register clock.
   The read data register follows the macros directly, so the path has about
   840 ps of slack. The compare is in the next stage.

By the planned figures the macro pins sit at about 425 ps, 60 ps ahead of the
slices' mean register arrival of about 485 ps.

Power grid and IR drop
======================

The slice grid has M1 and M2 rails under the cells and M5 straps, placed
symmetrically about the slice's vertical centre line so that the mirrored
copies land on the same top grid, and it reaches the macros' M4 supply pins.
The top grid has M8 and M9 straps over the whole die and stacks down to the
slices' M5 straps and the spine's rails. It is fed at bumps 50 um apart for
each rail, about 45 bumps per rail on this die (estimate).

The top's own M5 straps cover the spine strip and the bands along the north
and south die edges, and stay out of the slice columns (flow/top/pdn.tcl). In
the bands they leave a 1 um margin on each side of the token buses' path,
which runs on M5 from the top ports to the slices. In top layout 1 the band
rows hung on M1 rails fed from the strip and dropped 10.3% on VDD and 9.2% on
VSS, while the strip itself dropped at most 0.6%.

A band is only a few microns tall, so it lies under an M8 strap of one rail
only, and its M5 straps could not reach the other rail from above. Each band
therefore carries a pair of M6 straps (VDD and VSS, 0.288 um wide on 1 um
centres) that run along it and across the strip, where the strip's M5 straps
feed them.

The stacks from M5 straps up to M8 leave a pad on M6 as tall as their column
of cuts, and M6 may be at most 0.64 um wide (M6.W.2). Each M5-to-M8 stack
therefore takes six rows of cuts (0.454 um), over the strip and the bands as
well as over the slices. Their cuts sit on a 0.08 um pitch, and those of V8
on 0.114 um, because the tool's default pitch breaks the V6 and V8 spacing
rules.

The macros draw 2.0 mW each (256x64) and 1.2 mW each (256x32), 9.2 mW per
slice and 73.6 mW in all. Over the 3,160 um2 of a macro row that is about
2.9 W/mm2. Because the drops of the two levels add, the 3% static limit is
shared as 1.0% inside the slice and 2.0% at the top, and each bump is given to
the drop analysis as several points spread over its pad.

The top's share is tight. By the figures of finding R12 in the design review, a
mesh of this kind drops 1.3% at 1.6 W/mm2 fed across each pad, so a 50 um bump
cell that lies wholly over macro rows would drop about 2.4% at 2.9 W/mm2 if the
drop scales with density. A bump cell covers at most 42 um of a macro row in
its 50 um, and the logic band around it draws far less, so we expect about
2.0%. The top's drop analysis decides, and the share is not raised. Top layout 2
of the closure pass, with the band straps, dropped 4.54% on VDD and 3.72% on
VSS at its worst points in the north and south bands, against 10.3% and 9.2%
without them, and the slice 0.74% (sign-off of the closure pass). The top's
share is not met: the bands' M6 pair is fed only where the strip's M5 straps
cross it.

Supply feeds bring the top within its share (flow/top/pdn_feeds.tcl, applied
by the top's ECO stage before its route in place). Sign-off's drop analysis draws a
hardened slice's current from the centre of each of its M5 supply pins, 1.4 to
1.7 um from the nearest stack of the pin's rail, so an M7 bar 0.544 um wide
runs from the nearest M8 strap of that rail to each pin's centre, with a stack
down to the pin there. pdngen joins none of the bands' M5 straps to M8, since
the other rail's band strap lies where each stack would go, and the north
band's VDD strap stopped at the token spans: M6 closes that strap's gaps, and
M7 bars join each band strap to the nearest M8 strap of its rail. In the token
spans, where the bands have no M5 strap, single-cut stubs join each rail to
its band strap wherever the signal wires leave room, and an M4 strap 0.024 um
wide over each of the four rails nearest the core's edge crosses each span
between M5 straps of its rail. A clean-up stage takes out bars of one rail
that come within 0.05 um of the other's and checks the two rails' clearance
on M3 to M7. The record Top IR trials gives the steps and their figures. In
the top's sign-off after its ECO the drop is 1.73% on VDD and 1.56% on VSS,
against the 2.0% share.

Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C, with 5% OCV and 35 ps of setup
uncertainty. Hold is checked at FF with 10 ps of hold uncertainty. The macros
have a typical view only and carry a 10% derate. SLVT is held to 28% of the
cells, and LVT is unrestricted.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input (ns)
     - Output (ns)
     - Modes
   * - request and response lanes
     - 0.450
     - 0.500
     - func
   * - memory link
     - 0.555
     - 0.555
     - func
   * - token buses
     - 0.500
     - 0.500
     - func
   * - APB
     - 4.0
     - 4.0
     - func, shift
   * - ``scan_in[34:0]``, ``scan_out[34:0]`` and ``scan_en``, on clk
     - 0.5555
     - 0.5555
     - func
   * - ``scan_in[35]``, ``scan_out[35]``, on apb_pclk
     - 5.0
     - 5.0
     - func
   * - ``scan_en``
     - 8.3335
     -
     - shift
   * - every other data port, scan ports included
     - 4.0
     - 4.0
     - shift

The minimum input and output delays are 0. Every port is driven by a
BUFx4_ASAP7_75t_L and loaded with 10 fF. The response ports and the memory
link outputs come straight from registers, gated only by the reset. The
memory link inputs and the request inputs go straight into registers.

The scan ports in func take half the period of their clock, the default of
the locked limits. The func sign-off and the flat run hold test_mode and
scan_en at 0. With test_mode at 0 the slices' ``scan_in[31:0]`` and
``scan_out[31:0]`` are constant at the top (`Modes and scan`_), so no func
path runs through the slices' chains.

The flow reads the func constraints without a mode set (``::sdc_mode``
unset) and leaves scan_en free, so that hold is repaired on the paths that
it starts. Only there does scan_en keep a multicycle path of two clk cycles
for setup, with its hold check on the launching edge, because the tester
changes it only with the clocks stopped.

Shift holds only test_mode at 1 and times scan_en as data, so that the scan
enable tree to every SE pin is bounded in some mode. scan_en has an input
delay of 8.3335 ns on clk and a max delay of 10 ns towards apb_pclk, which
leave the tree 1.6665 ns to every SE pin of both domains. That is two func
clk periods less the 0.5555 ns input delay of func. The testbench's scan
enable check fails a run in which a rising edge of clk or of apb_pclk comes
less than 1.6665 ns after a change of scan_en. The test scan_enable stops
both clocks around each change of scan_en, and a run that moves scan_en with
clk running must fail the check (``make sim-scan-protocol``, in CI).

rst_n is an asynchronous input. Its release is timed through the
synchronizer as a clocked path. Its assertion path from the pin through the
synchronizer's clear to each gated handshake output has no hold check and is
held by a max-delay constraint to one clk period, counted with the output
budget, which leaves 0.611 ns inside the block for the request and response
ports (about 0.36 ns of wire and gates from the south end to the north ports,
estimate). apb_presetn is bounded the same way to one apb_pclk period. In
shift both resets reach their flops from the pins and are bounded to one
10 ns period.

Slice port budgets
------------------

The slice has one set of budgets for all eight placements, given in the slice
constraints and counted from the mean clock arrival at the slice's registers.
A boundary path runs flop to flop between two partitions on different taps,
so the budgets of its two ends share the cycle and the clock terms. With T'
the period less setup uncertainty (1.076 ns), a path closes at SS when

   (T' - O_sender) + wire + (T' - I_receiver) <= T' - tap spread - OCV

so the sender's output budget and the receiver's input budget must add up to
at least T' plus the wire and the clock terms. At FF the receiver's minimum
input delay may be at most the sender's guaranteed earliest change (the
negated minimum output delay) less the tap spread and OCV. Hold uncertainty
appears on both sides and cancels.

The spine has no budgets of its own, because it is timed flat with the
slices. For a slice input from the spine the outside part is the spine
register's clock to output, its logic and the wire, and for a slice output it
is the wire, the spine's capture logic and the setup.

Clock terms
~~~~~~~~~~~

The outside part of each path is measured from the launching register's own
clock pin, so that the budgets do not move when the tree is rebalanced. The
clock terms are then added as separate items.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - SS (ps)
     - FF (ps)
     - Set by
   * - tap spread
     - 20
     - 20
     - the specification's limit at SS (23.0 at SS and 19.5 at FF in
       ``make clock-figures`` on top layout 1)
   * - spine-to-slice mean offset
     - 0
     - 0
     - spine registers balanced to the slices' mean (`Clock tree`_), 37 to
       65 ps early in top layout 1
   * - OCV, 5% on the divergent tree
     - 45
     - 30
     - 2 x 450 ps at SS and 2 x 300 ps at FF of unshared tree (estimate)
   * - sum
     - 65
     - 50
     -

The divergent tree is largest for a south-row slice and the north end of the
spine, and for w1 to w2 and e1 to e2 on the token bus, where the paths share
only the trunk to the spine's centre. Same-row paths share the tree down to
the row point and carry about 32 ps of OCV at SS, but one set of budgets
covers every placement, so the worst pair sets the term. The offset is 0 on
the balanced tree. In top layout 1 the spine's registers were still ahead of
the slices' (421.7 to 627.9 ps against 507.6 to 614.7 ps at SS in ``make
clock-figures``), which is why the measurement starts at each register's own
clock pin and not at the mean arrival.

Budgets by port group
~~~~~~~~~~~~~~~~~~~~~

Each budget is set by the worst of the eight placements. The first table
gives the terms from which each budget is built. The second gives the worst
outside part of each port group over the eight placements, from ``make
budget-check`` (func, SS for max and FF for min) on top layout 1 with the
slice of ECO round 3, with the copy that sets it (N is the west column, FN
the mirrored east column). That layout predates these budgets, the fill row
registers and the test_mode gates on the scan ports, so several groups miss,
and the margins show by how much.

.. list-table:: Slice port budgets and the terms that make them up (ps, SS for max, FF for min)
   :header-rows: 1

   * - Ports
     - Budget
     - Sender clock to output and logic
     - Wire
     - Tap spread
     - Offset
     - OCV
     - Capture, setup or hold
     - Sum
   * - spine inputs, max (requests, ``rsp_credit``, grants, ``mreq_ready``,
       fills, control)
     - 450
     - 180 (estimate)
     - 230
     - 20
     - 0
     - 45
     -
     - 475
   * - spine outputs, max (``req_credit``, responses, notices, unlocks,
       memory requests, ``clear_busy``, ``idle``)
     - 500
     -
     - 230
     - 20
     - 0
     - 45
     - 205 (logic, delay cell, setup)
     - 500
   * - ``tok_in``, max
     - 600
     - 184.8 with the wire (top layout 1)
     -
     - 20
     - 0
     - 45
     -
     - 250
   * - ``tok_out``, max
     - 560
     -
     - under 19
     - 20
     - 0
     - 45
     - 476 (next copy, 1,076 - 600)
     - 560
   * - every input but ``tok_in``, min
     - -10
     - 30 (the sender's minimum)
     -
     - -20
     - 0
     - -30
     -
     - -20
   * - every output but ``tok_out``, min
     - -30
     - 30 (clock to output at FF)
     -
     -
     -
     -
     -
     - 30
   * - ``tok_in``, min
     - 20
     - 60 (the guarantee of ``tok_out``)
     -
     - -20
     - 0
     - -20
     -
     - 20
   * - ``tok_out``, min
     - -60
     - 77.8 at FF (token register, inverter and port buffer; sign-off
       extraction of ECO round 2)
     -
     -
     -
     -
     -
     - 60
   * - scan ports in shift, max
     - 4,500
     - 4,000 (tester)
     - 500
     -
     -
     -
     -
     - 4,500

Setup and hold uncertainty (35 and 10 ps) are part of T' and of the hold
check at both ends and do not appear in the sums.

Every token input but the first of each column is the previous slice's token
output, and no spine logic lies between them. The token registers' leaves
arrive at or after the slice's mean (8 to 68 ps after it at FF in ECO round
2), so a token output changes 77.8 ps after the mean at the earliest, and the
slice guarantees 60 ps, which its own output check holds it to. The receiving
token input takes that guarantee less the same 40 ps of tap spread and OCV
that the slice constraints keep between every other input and output pair
(-10 and -30 ps). Until this split the receiver held the whole margin (-10 ps)
and its token registers needed up to 80 ps of delay cells at FF, which the
setup guard of the ECO did not let it add. The first slice of each column
takes its token bus from the top's port, whose own budget (0 ps) the top
times against the slice's timing view. The flow and the ECO's first two
rounds repaired against the earlier token budgets. The offset is that of the
balanced tree. In top layout 1 the spine's registers averaged 499.5 ps at SS
against 536.1 to 564.4 ps for the slice copies, 37 to 65 ps early (271.2 ps
against 317.1 to 336.7 ps at FF), in ``make budget-check`` on that layout.

.. list-table:: Outside parts in top layout 1 (make budget-check)
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Outside part at SS
     - Margin
     - Worst copy
     - Min (ps)
     - Outside part at FF
     - Margin
     - Worst copy
   * - requests from distribution
     - input
     - 450
     - 376.4
     - 8.6
     - u_slice_w2 N (``req_valid``)
     - -10
     - 37.8
     - -2.2
     - u_slice_e0 FN (``req_tag[0]``)
   * - requests from distribution
     - output
     - 500
     - 135.4
     - 299.6
     - u_slice_e2 FN (``req_credit``)
     - -30
     - -10.1
     - -9.9
     - u_slice_w3 N (``req_credit``)
   * - responses to the merge
     - input
     - 450
     - 337.0
     - 48.0
     - u_slice_e2 FN (``rsp_credit[1]``)
     - -10
     - 109.3
     - 69.3
     - u_slice_w3 N (``rsp_credit[1]``)
   * - responses to the merge
     - output
     - 500
     - 472.7
     - -37.7
     - u_slice_e0 FN (``rsp_lane``)
     - -30
     - 3.8
     - -23.8
     - u_slice_w2 N (``rsp_data[1]``)
   * - miss notices and lock grants
     - input
     - 450
     - 423.5
     - -38.5
     - u_slice_w3 N (``grant_victim_lock[2]``)
     - -10
     - 62.5
     - 22.5
     - u_slice_e1 FN (``grant_victim_lock[1]``)
   * - miss notices and lock grants
     - output
     - 500
     - 232.0
     - 203.0
     - u_slice_e3 FN (``unlock_valid``)
     - -30
     - 3.4
     - -23.4
     - u_slice_w1 N (``unlock_id[4]``)
   * - memory requests
     - input
     - 450
     - 381.7
     - 3.3
     - u_slice_w3 N (``mreq_ready``)
     - -10
     - 83.0
     - 43.0
     - u_slice_w1 N (``mreq_ready``)
   * - memory requests
     - output
     - 500
     - 739.0
     - -304.0
     - u_slice_e1 FN (``mreq_valid``)
     - -30
     - -5.3
     - -14.7
     - u_slice_e0 FN (``mreq_data[45]``)
   * - fills
     - input
     - 450
     - 573.2
     - -188.2
     - u_slice_w0 N (``fill_data[36]``)
     - -10
     - 43.9
     - 3.9
     - u_slice_w3 N (``fill_valid``)
   * - control
     - input
     - 450
     - 556.8
     - -171.8
     - u_slice_e1 FN (``rst_n``)
     - -10
     - 59.0
     - 19.0
     - u_slice_e3 FN (``flush_start``)
   * - control
     - output
     - 500
     - 204.7
     - 230.3
     - u_slice_e0 FN (``idle``)
     - -30
     - -8.0
     - -12.0
     - u_slice_w2 N (``idle``)
   * - scan and test
     - input
     - 450
     - 755.1
     - -370.1
     - u_slice_e0 FN (``scan_in[3]``)
     - -10
     - 18.2
     - -21.8
     - u_slice_w3 N (``scan_in[1]``)
   * - scan and test
     - output
     - 500
     - 858.7
     - -423.7
     - u_slice_e0 FN (``scan_out[1]``)
     - -30
     - -24.1
     - 4.1
     - u_slice_e3 FN (``scan_out[3]``)
   * - token stage from or to a top port
     - output
     - 560
     - 551.4
     - -56.4
     - u_slice_e3 FN (``tok_out[71]``)
     - -30
     - -20.8
     - 0.8
     - u_slice_e3 FN (``tok_out[137]``)
   * - token stage, w<r> to w<r+1>, e<r> to e<r+1>
     - output
     - 560
     - 518.1
     - -23.1
     - u_slice_w1 N (``tok_out[142]``)
     - -30
     - -127.8
     - 107.8
     - u_slice_e0 FN (``tok_out[134]``)
   * - token stage from or to a top port
     - input
     - 600
     - 672.1
     - -137.1
     - u_slice_w0 N (``tok_in[86]``)
     - -10
     - 19.1
     - -20.9
     - u_slice_w0 N (``tok_in[57]``)
   * - token stage, w<r> to w<r+1>, e<r> to e<r+1>
     - input
     - 600
     - 184.8
     - 350.2
     - u_slice_e1 FN (``tok_in[73]``)
     - -10
     - 58.6
     - 18.6
     - u_slice_e3 FN (``tok_in[140]``)

The measured column is the outside part of the path. For an input it runs
from the launching register's clock pin to the first cell inside the slice,
so it holds the sender's clock to output, its logic and the wire (for the
token stage also the sending copy's own path from its register to its pin).
For an output it runs from the slice's driver to the capturing register and
holds the wire, the capture logic and the setup, or at FF the hold less the
path. A path from or to a top port counts from the block's mean register
arrival, because the top's port budgets do. The clock terms are added to the
measured part at SS and taken from it at FF. In top layout 1 the check found
1,427 ports over their budgets at SS and 803 at FF.

The terms are read as follows.

Spine inputs, 0.450 ns
   Spine register clock to output and one gate (180 ps, estimate), up to
   330 um of buffered wire (230 ps), and 65 ps of clock terms, 475 ps in all.
   The slice keeps 1.111 - 0.035 - 0.450 = 0.626 ns from pin to register, so
   the spine side has 385 ps, 25 ps less than planned. In top layout 1 the
   request inputs fit (376.4 ps at worst, u_slice_w2), the grants missed by
   up to 38.5 ps (u_slice_w3), and the fills, rst_n and ``epoch_floor`` of
   the two north rows missed by up to 188.2 ps (``fill_data[36]``,
   u_slice_w0). The fill bus now passes a register beside each row (`Fill
   path`_). The control inputs still come from the south end. In top layout 2 the
   fills fit (+24.1 ps at worst), and rst_n and the grants miss their
   budgets by up to 311.1 ps and 52.5 ps (``make budget-check`` at SS), so
   the control inputs need a shorter path or a budget of their own.

Spine outputs, 0.500 ns
   The same wire and clock terms, and the spine's capture logic and setup,
   which have 435 ps. The slice keeps 0.576 ns from register to pin. In top
   layout 1 the response outputs and the column request bus (``mreq_valid``,
   whose select fans out to all 288 bits of the row merge) missed.

Token stage, 0.600 ns in and 0.560 ns out
   The output budget of w<r> (e<r>) and the input budget of w<r+1> (e<r+1>)
   must add up to at least 1,076 + 65 ps plus the wire in the 4.32 um
   channel. They add up to 1,160 ps. The sending side took 184.8 ps in every
   copy of top layout 1, which fits 600 - 65. The receiving side took
   517.8 ps there, because the delay cells that the earlier -0.050 ns
   minimum asked for fill the receiver's 476 ps. The new minimum no longer
   asks for them.

Minimum delays, -0.010 ns in and -0.030 ns out
   A slice output changes no sooner than 30 ps after the mean arrival, and an
   input may change up to 10 ps before it. The 40 ps between them must cover
   the tap spread and the OCV at FF, which we estimate at 50 ps, so by the
   estimate the minima are 10 ps short. This is open. The flat hold at FF of
   the closure layout (``make flat-timing``) and ``make budget-check``
   decide it, and the constraints keep -0.010 and -0.030 ns until then. In
   top layout 2 flat hold at FF missed from the spine into the slices by up
   to 19.7 ps, and the budget check failed 877 times at FF, so the minima
   stay open. With the slice of the fifth ECO round flat hold misses by
   4.8 ps into u_slice_e0, and the budget check fails 1,609 times at FF. If
   they miss, the input minimum moves to -0.020 ns, which covers the 50 ps
   with the outputs at -0.030 ns. The spine's request outputs, 37.8 ps at
   their earliest in top layout 1 (u_slice_e0), would meet it with 7.8 ps to
   spare. Note that the outputs' minimum already asks the spine's capture
   registers to tolerate a change 20 ps before their own clock once the
   clock terms are taken off. In top layout 1 they needed up to 3.8 ps after
   it (``rsp_data[1]`` of u_slice_w2), so the spine's hold repair must add
   about 24 ps there.

Scan in shift, 4.5 ns
   The top's 4 ns tester budget and the spine's wires. When the slice is
   timed alone in func its scan ports carry the spine budgets. At the top
   they are constant in func, because the test_mode gates hold them.

In the slice flow scan_en and test_mode are left free, with the input
budgets of the spine's buses in func, so that hold is repaired on the scan
paths too. Slice sign-off holds both at 0 in func, and in shift it holds only
test_mode at 1 and times scan_en as data, with the 4.5 ns of the scan ports.
Every slice output comes straight from a register.

Hold buffers must stay under 10% of the cell area at each level. The flow
frees HB1xp67 to HB4xp67, which the platform bars, for hold repair.

Longest crossing
----------------

The longest flop-to-flop crossing is from a south-row slice to the north
merge, about 330 um. We book it at about 870 ps in all with uncertainty, OCV
and delay cells. Item by item it stands as follows (estimate).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS
     - ps
   * - clock to output, SDFHx1
     - 60
   * - buffered wire, 330 um
     - 230
   * - delay cell at the capture (about 30 ps at FF)
     - 55
   * - setup
     - 25
   * - setup uncertainty
     - 35
   * - tap spread
     - 20
   * - OCV on the unshared tree, 5% of about 2 x 450 ps
     - 45
   * - OCV on the data path, 5%
     - 20
   * - sum without logic
     - 490

Against the 870 ps booked this leaves about 380 ps for logic at the two
ends, and about 240 ps of slack in the cycle.

Verification and sign-off
=========================

The two levels are ``fpi_slice`` and ``fpi_top``, with the clocks clk and
apb_pclk and the modes func and shift above. Each has its sign-off
configuration in ``signoff/``, which includes the specification's limits.

The top testbench is self-checking and is written from the interface
specification. It compares every response with a reference model that applies
each request at its acceptance, in acceptance order. Its memory model holds a
sparse DRAM table, answers reads in order 100 cycles after acceptance, may
apply backpressure on ``mem_req_ready`` and gaps on ``mem_fill_valid``, and
drops its outstanding reads when rst_n is asserted. The runs are these.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=directed_order``
     - both lanes to one set and one bucket in one cycle, inserts and probes in
       flight together, back-to-back requests to a set
   * - ``+test=directed_hold``
     - inserts and probes of both lanes to buckets with a fill or writeback in
       flight, a full hold buffer, a full lock table
   * - ``+test=directed_miss``
     - more misses to one set than tracking entries with the fill delayed, a
       queued request to the set in the cycle after the install, writeback
       then fill of one bucket
   * - ``+test=directed_epoch``
     - floor moves and the epoch wrap with stale entries in cached and filled
       buckets
   * - ``+test=directed_flush``
     - the DRAM editing sequence, ``FLUSH`` when not drained, ``DRAIN``
       cleared during a flush
   * - ``+test=directed_resets``
     - each reset alone and both together at their minimum lengths, asserted
       in every phase of a handshake and of an APB access, mid-traffic with
       fills outstanding, and an access in the first cycle after each reset
       ends
   * - ``+test=directed_apb``
     - register map, reset values, ``PSLVERR`` rules, wait states
   * - ``+test=random_backpressure``
     - random traffic with random ready on both response ports and on the
       memory link, long stalls of one response lane (seeds 8 and 9)
   * - ``+test=workload``
     - the throughput workload, counters checked, activity for power
   * - ``+test=workload_recent``
     - the throughput workload with hits concentrated on the 32 buckets that
       missed last, held to 1.9 requests per cycle by the run itself (``make
       sim`` only, since a failing run stops coverage and mutants in sign-off)
   * - ``+test=workload_inserts``
     - the throughput workload with inserts only, which keeps the lock table
       busiest, held to 1.9 requests per cycle by the run itself
   * - ``+test=uncontended``
     - single requests on an idle block, hit latency

The workload run prints ``FIGURE requests_per_cycle``, which is held to at
least 1.9. The uncontended run prints ``FIGURE hit_latency_cycles``, counted
from handshake to handshake, which is held to at most 9. No other run prints
them. The ``workload_recent`` and inserts-only runs print their rates as
plain text.

.. list-table:: Testbench results
   :header-rows: 1
   :widths: 50 25 25

   * - Result
     - Value
     - Run
   * - runs passed
     - 12 of 12
     - all of the above except ``workload_recent``
   * - ``requests_per_cycle``
     - 1.976
     - ``workload``, seed 10
   * - requests per cycle, hits on recent misses
     - 1.871 (below the 1.9 target)
     - ``workload_recent``, seed 10, ``make sim``
   * - requests per cycle, inserts only
     - 1.990
     - ``workload_inserts``, seed 11
   * - ``hit_latency_cycles``
     - 9
     - ``uncontended``

The protocol of hold buffer, lock table, slice pipeline, tracking entries and
memory link was checked in two Murphi models (``make model``) before the RTL
was committed, one of the messages and one of the slice pipeline. Their
sizes, results, counterexamples and what they leave out are in the document
Protocol models. The two counterexamples gave the first and fourth rules of
`Ordering`_.

Sign-off has run in full on the first routed pass (slice ECO round 3 and top
layout 1), on the closure pass, and in the ``make signoff`` run of release
1.0 (commit 76bd4ea, record Release 1.0), which gave SIGNOFF OPEN at both
levels; every miss of that run stands in ``signoff/pending``. The design is
signed off when one run of ``make signoff`` gives SIGNOFF PASS at
both levels and the project's own checks pass: scan shift through every
chain, a four-state simulation after reset, flat timing of the assembled
block, the clock figures with tap spread, the slice port budgets in all eight
placements and the cell mix.

Sizes
=====

The slice is about 12,500 cells after synthesis and the spine about 54,000.
The requirements' first estimate was 24,000 cells a slice and 16,000 in the
spine, 208,000 routed cells in all, and the first routed pass came to about
200,000 (below). The ceilings are the cell settings of the locked limits,
25,000 for ``fpi_slice`` and 95,000 for ``fpi_top``. Each is twice the
synthesized count of an earlier pass (12,532 for the slice and 47,540 for the
top in top placement 1), and sign-off's size check allows 1.5 times the
setting.

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 22 28

   * - Figure
     - Planned
     - Limit or setting
     - Measured
     - Run
   * - slice cells, depth 8
     -
     -
     - 7,235
     - trial mapping
   * - slice cells, depth 12
     - about 12,500
     - 25,000
     - 9,136
     - trial mapping
   * -
     -
     -
     - 12,532
     - ORFS synthesis of the slice, every pass so far
       (``synth_stat.txt`` of build/fpi_slice)
   * -
     -
     -
     - 13,644 and 924 taps
     - slice placement run 3
   * -
     -
     -
     - 17,124 routed
     - ``make cell-mix``, slice ECO round 3
   * - slice flops
     - 3,300
     -
     - 3,209
     - trial mapping, ORFS synthesis
   * - slice cell area (um2)
     - 2,900
     -
     - 2,176, then 2,641
     - slice placement run 3, slice ECO round 3
   * - slice macro area (um2)
     - 3,160
     - goal, at least 3,160
     - 3,160
     - ORFS synthesis of the slice
   * - slice SLVT share
     -
     - 28%
     - 19.0%, then 12.2%
     - ORFS synthesis, slice placement run 3
   * - slice outline (um)
     - 126 x 90
     - goal, at most 10,339 um2
     - 119.664 x 86.4
     - slice placement runs 2 and 3
   * - slice utilization
     - 54%
     -
     - 53.9 to 54.2%
     - slice placement run 3
   * - slice worst setup slack
     -
     - 0
     - +52.8 ps, ideal clocks
     - slice placement run 3
   * - top cells, slice instances included
     - about 54,000
     - 95,000
     - 47,540
     - ORFS synthesis of the top, top placement 1
   * -
     -
     -
     - 52,382
     - ORFS synthesis of the top, top layout 1
   * -
     -
     -
     - 54,051
     - ORFS synthesis of the top, closure pass
       (``synth_stat.txt`` of build/fpi_top)
   * - spine cells, routed
     -
     -
     - 63,069, taps and fill excluded
     - ``make cell-mix``, top layout 1
   * - spine flops
     - 12,000
     -
     - 13,202
     - spine mapping estimate (generic)
   * -
     -
     -
     - 14,293
     - ORFS synthesis of the top, closure pass
   * - cells in all, routed
     - 208,000
     -
     - 200,061
     - ``make cell-mix``, top layout 1 with slice ECO round 3
   * - die (um)
     - 320 x 385
     - goal, at most 112,846 um2
     - 307.314 x 367.2
     - top placement 3

The synthesis counts of the top include the eight slice instances. The top
had 47,540 cells in top placement 1, 52,382 in top layout 1 and 54,051 in the
closure pass, whose fill row registers add 1,048 flops. The spine's size
comes from its queues and the registers of the column request buses, and its
flops follow from the stores below. The slice has synthesized to 12,532 cells
in every pass so far.

.. list-table:: Spine flops (spine mapping estimate)
   :header-rows: 1
   :widths: 60 40

   * - Store
     - Flops
   * - distribution queues, depth 4 per slice
     - 3,240
   * - response queues, 16 of four 48-bit entries
     - 3,380
   * - one 295-bit register per row of each column bus
     - about 2,900
   * - lock table
     - 1,040
   * - hold buffer
     - about 1,040
   * - fill row registers (closure pass, four rows of 262)
     - 1,048
