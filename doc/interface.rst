=====================================
spearmint-fpi interface specification
=====================================

This document gives what is seen at the ports and registers of ``fpi_top``
and ``fpi_slice``, enough to verify the block from. Every rule of the clk
domain counts rising edges of clk, and every rule of the APB domain rising
edges of apb_pclk. The reasons behind the rules are in the specification.

Ports of fpi_top
================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.111 ns in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 36
     - clk, apb_pclk
     - scan chain inputs, bits 0 to 34 on clk, bit 35 on apb_pclk, bits 0
       to 31 ignored while ``test_mode`` is 0
   * - ``scan_out``
     - out
     - 36
     - clk, apb_pclk
     - scan chain outputs, as ``scan_in``, bits 0 to 31 held at 0 while
       ``test_mode`` is 0, bits 32 to 35 at 0 in the RTL
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - clk
     - request lane valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - clk
     - request lane ready, a register output gated by the reset
   * - ``req0_data``, ``req1_data``
     - in
     - 112
     - clk
     - request (`Request format`_)
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - clk
     - response lane valid, a register output gated by the reset
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - clk
     - response lane ready
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 48
     - clk
     - response (`Response format`_)
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - memory request valid, a register output gated by the reset
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - memory request ready
   * - ``mem_req_data``
     - out
     - 288
     - clk
     - memory request (`Memory link`_)
   * - ``mem_fill_valid``
     - in
     - 1
     - clk
     - fill valid
   * - ``mem_fill_ready``
     - out
     - 1
     - clk
     - fill ready, 1 except in reset and during the tag clear
   * - ``mem_fill_data``
     - in
     - 256
     - clk
     - fill, one bucket (`Memory link`_)
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to clk
   * - ``apb_presetn``
     - in
     - 1
     - async
     - reset of the APB domain, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - transfer done, gated by the APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - transfer error, valid with ``apb_pready``
   * - ``tok_w_in``, ``tok_e_in``
     - in
     - 160
     - clk
     - token bus of the west and east column, at the north edge
   * - ``tok_w_out``, ``tok_e_out``
     - out
     - 160
     - clk
     - token bus of the west and east column, at the south edge

The token buses are unrelated to the cache. Each column has one register per
slice, so ``tok_w_out`` equals ``tok_w_in`` delayed by exactly four cycles,
and the same holds for the east column. The token registers have no reset,
so the outputs are unknown for the first four cycles after power-up.

Handshakes
==========

Every valid and ready pair of the clk domain transfers at a clk edge at which
both are 1. The sender keeps valid and data stable from the cycle in which it
raises valid until the transfer. Valid never waits for ready. The block
follows these rules on its outputs and expects them on its inputs.

The block's ready outputs do not depend on its valid inputs in the same cycle.
A transfer that the block has accepted always completes, unless rst_n is
asserted first. Requests are accepted only while ``STATUS.READY`` is 1,
``DRAIN`` is 0 and no flush is running (`Resets`_, `Registers`_).

Request format
==============

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits of ``reqN_data``
     - Meaning
   * - op
     - [111:110]
     - bit 110 is 0 for a probe and 1 for an insert, bit 111 is reserved, sent
       as 0 and ignored
   * - tag
     - [109:104]
     - chosen by the engine and echoed in the response, never interpreted
   * - stream
     - [103:98]
     - stream number
   * - epoch
     - [97:92]
     - epoch of the request
   * - location
     - [91:64]
     - chunk location, used by inserts, ignored by probes
   * - fp
     - [63:0]
     - sampled fingerprint

The fingerprint is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits of fp
     - Use
   * - slice
     - [2:0]
     - slice s, which is ``u_slice_w<s>`` for s from 0 to 3 and
       ``u_slice_e<s-4>`` for s from 4 to 7
   * - set
     - [10:3]
     - set in the slice, each set caches one bucket
   * - bucket tag
     - [27:11]
     - stored in the tag word
   * - bucket index
     - [27:0]
     - row of the DRAM table (2^28 buckets of 32 bytes)
   * - partial tag
     - [51:28]
     - stored in the entry
   * - unused
     - [63:52]
     - ignored

The testbench keeps a tag unique among the outstanding requests of a lane.
The block does not need this.

Response format
===============

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits of ``rspN_data``
     - Meaning
   * - tag
     - [47:42]
     - the request's tag
   * - stream
     - [41:36]
     - see the table below
   * - status
     - [35:34]
     - 00 ``MISS``, 01 ``HIT``, 10 ``INSERTED``, 11 ``EXISTS``
   * - epoch
     - [33:28]
     - see the table below
   * - location
     - [27:0]
     - see the table below

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Request
     - Status
     - Stream, epoch and location
   * - probe
     - ``HIT``
     - those of the matching entry
   * - probe
     - ``MISS``
     - the request's stream and epoch, location 0
   * - insert
     - ``INSERTED``
     - the request's stream, epoch and location, as written
   * - insert
     - ``EXISTS``
     - those of the live entry with the same partial tag, nothing is written

Every accepted request gets exactly one response, on its own lane, unless
rst_n is asserted before it. Responses of a lane may come in any order.

Entry, bucket and tag word
==========================

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Entry field
     - Bits
     - Meaning
   * - partial tag
     - [63:40]
     - fp[51:28]
   * - stream
     - [39:34]
     - stream of the insert
   * - epoch
     - [33:28]
     - epoch of the insert
   * - location
     - [27:0]
     - chunk location, 0 means the entry is empty

A bucket, one row of the DRAM table and one fill, is 256 bits and holds way
w at bits [64w+63:64w]. The DRAM table starts at zero.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Tag word field
     - Bits
     - Meaning
   * - bucket tag
     - [16:0]
     - fp[27:11] of the cached bucket
   * - valid
     - [17]
     - the set holds a bucket
   * - dirty
     - [18]
     - an ``INSERTED`` has written the bucket since its fill
   * - fill pending
     - [19]
     - the fill of this bucket is in flight
   * - spare
     - [31:20]
     - written as 0, ignored on read

Memory link
===========

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits of ``mem_req_data``
     - Meaning
   * - op
     - [287:284]
     - 0 read (fill), 1 write (writeback), never another value
   * - bucket
     - [283:256]
     - bucket index
   * - data
     - [255:0]
     - the bucket for a write, 0 for a read

``mem_fill_data[255:0]`` is the bucket of the oldest unanswered read, in the
bucket layout above. Fills return in the order of the reads.

The fabric's side of the link must keep these rules.

- It performs requests in order, so a read after a write of the same bucket
  returns the written data.
- It returns one fill for each read.
- It is reset by rst_n. When rst_n is asserted it drops the reads that it has
  not answered and performs the writes that it has accepted.

``mem_fill_ready`` is 1 except while rst_n is asserted and during the tag
clear. The block drops a fill that arrives with no read outstanding (a read is
outstanding from the edge after its handshake) and counts it in
``FILL_ERROR_COUNT``. ``mem_req_valid`` is 0 from the assertion of rst_n
until the tag clear has finished.

Epoch rules
===========

Let ``floor`` be ``EPOCH_FLOOR`` and, for an epoch e,
``age(e) = (e - floor) mod 64``.

- An entry is live when its location is not 0 and ``age(entry.epoch) < 32``.
  Every other entry is empty.
- A probe hits an entry that is live, has the probe's partial tag and has
  ``age(entry.epoch) <= age(probe.epoch)``. Of several such entries the lowest
  way wins. With none the probe misses.
- An insert finds ``EXISTS`` when a live entry has its partial tag, whatever
  that entry's epoch, and reports the lowest such way. Nothing is written.
- Otherwise the insert writes ``{partial tag, stream, epoch, location}`` into
  the lowest-numbered empty way, or, with no empty way, into the live way with
  the smallest age (the oldest), the lowest way on a tie, and reports
  ``INSERTED``.
- A request whose epoch lies outside the window is handled by the same
  formulas. An insert with location 0 writes an empty entry and reports
  ``INSERTED``.

``EPOCH_FLOOR`` may be written only while ``STATUS.DRAINED`` is 1. Written at
another time, each request in flight sees either the old or the new floor,
and which one is free.

Software must rewrite or clear an entry in the DRAM table before the floor
moves 32 epochs past the entry's epoch, because the entry comes back into the
window after that. It may edit the DRAM table only while the block is drained
and flushed (`Software sequences`_).

Where requests meet
===================

The reference model applies each request at its acceptance, in the order of
the request handshakes and with lane 0 before lane 1 in one cycle, to a model
of the DRAM table as the slices would see it. Every response must equal the
model's result. This rule settles every case below, and the list says what
else is seen at the ports. Requests to different buckets are not ordered
against each other, and the latency of a response is free as far as ordering
goes, while the pipeline of the specification (sections Pipeline and hit
latency, and Fill path) fixes it only for a hit in an idle slice and for a
read that waits behind a queued write. A hit is a request to a cached bucket
whose set has no fill pending, whatever its status, and takes exactly 9
cycles in an idle slice. No response is transferred before edge T+9, where T
is the edge of its request handshake.

Two lanes to one set or bucket in one cycle
   Lane 0 takes effect first and lane 1 sees its write.

Insert and probe in flight together
   A probe accepted after an insert to its bucket sees the insert's entry,
   subject to the epoch rules. A probe accepted before it does not.

Insert to a bucket with a fill or writeback in flight
   The insert goes into the hold buffer and its lane goes on.
   ``HOLD_COUNT`` counts it. Every later request of either lane to that
   bucket goes into the hold buffer behind it. A probe to such a bucket with
   nothing held is not held. Which requests are held depends on when the lock
   is granted, so only the responses are checked.

Request stalled with a younger request of the other lane to its bucket
   A request to a bucket waits, and its lane holds ready low, while an older
   request to the same bucket is stalled in the other lane, on a full
   distribution queue or a full hold buffer. The younger request then takes
   effect after the older one, even when it would be held and the older one
   would not.

Miss in a set with a fill pending
   The request waits in the slice and takes effect after the fill is
   installed and after every earlier request to the set, including one whose
   replay is held back because its response lane is full.

Writeback then fill of one bucket
   The writeback leaves on the link before the fill read, and the fill returns
   the data written back.

Full lock table
   Misses wait for their lock entries, hits go on. Nothing else is seen.

Full tracking entries
   The slice's distribution queue fills (four requests). A lane whose oldest
   request is for that slice holds ready low until the queue has room, so
   requests of that lane for other slices wait too.

Full hold buffer
   A lane whose request must be held accepts at most one more request and
   then holds ready low until an entry leaves. At most one request enters
   the hold buffer per cycle. The other lane goes on unless its request must
   be held too or is to the bucket of the stalled request. The stall does
   not delay the other lane's requests, even those for the stalled
   request's slice, so a hit of the other lane in an idle slice still takes
   9 cycles.

Epoch wrap
   All epoch arithmetic is modulo 64, and an entry outside the window is
   empty, cached or not.

Flush
   A flush writes every valid dirty cached bucket back on the link and
   invalidates every set. The request ports stay closed until
   ``FLUSH_BUSY`` is 0, even if ``DRAIN`` is cleared earlier.

Resets
   See `Resets`_.

Registers
=========

The registers sit in the clk domain and are reached over APB. Addresses are
byte addresses of 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4650_4901
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``DRAIN``, [1] ``FLUSH``, [2] ``COUNT_CLEAR``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_000B
     - [0] ``READY``, [1] ``IDLE``, [2] ``FLUSH_BUSY``, [3] ``DRAINED``
   * - 0x00C
     - ``EPOCH_FLOOR``
     - RW
     - 0x0000_0000
     - [5:0] floor
   * - 0x010
     - ``CONFIG``
     - RO
     - 0x0000_220C
     - [3:0] ``MISS_TRACK_DEPTH`` (12), [9:4] lock entries (32), [13:10]
       slices (8)
   * - 0x020
     - ``PROBE_COUNT``
     - RO
     - 0
     - probes accepted
   * - 0x024
     - ``INSERT_COUNT``
     - RO
     - 0
     - inserts accepted
   * - 0x028
     - ``HIT_COUNT``
     - RO
     - 0
     - responses ``HIT`` or ``EXISTS`` transferred
   * - 0x02C
     - ``MISS_COUNT``
     - RO
     - 0
     - miss notices granted (fills requested)
   * - 0x030
     - ``WRITEBACK_COUNT``
     - RO
     - 0
     - writebacks transferred on the link, those of a flush included
   * - 0x034
     - ``HOLD_COUNT``
     - RO
     - 0
     - requests moved into the hold buffer
   * - 0x038
     - ``FILL_ERROR_COUNT``
     - RO
     - 0
     - fills that arrived with no read outstanding

Unlisted bits read 0 and ignore writes. The reset value of ``STATUS`` is the
value of the first read that succeeds after rst_n (ready, idle and drained).
A read returns the value of some clk cycle during the access.

- ``DRAIN`` at 1 closes both request ports from the second clk edge after the
  write at the latest, which is before the write's ``apb_pready``. ``DRAIN``
  at 0 opens both request ports from the second clk edge after the write,
  before its ``apb_pready``, unless the tag clear or a flush keeps them
  closed.
- ``FLUSH`` reads 0. Writing 1 starts a flush only when ``DRAIN`` was 1
  before the write, the same write keeps it at 1 and ``IDLE`` is 1.
  Otherwise the bit is ignored, and ``DRAIN`` still takes the written value.
- ``COUNT_CLEAR`` reads 0. Writing 1 clears every counter one cycle after
  the write. Events reach the counters one cycle late, so whether events
  near the clear are counted is free.
- ``READY`` is 1 once the tag clear after rst_n has finished. ``IDLE`` is 1
  when every accepted request has been answered (the responses sent equal
  the requests accepted), the lock table and the memory unit are empty and
  every slice is idle. ``IDLE`` rises within four clk cycles of the last
  response handshake. ``FLUSH_BUSY`` is 1 from the flush write until every
  slice has walked its sets and the link has accepted every writeback of the
  flush. ``DRAINED`` is ``DRAIN`` and ``IDLE``.
- The counters are 32 bits, wrap, count up to two events a cycle, and are
  cleared by rst_n and ``COUNT_CLEAR``.
- ``PROBE_COUNT``, ``INSERT_COUNT`` and ``HIT_COUNT`` follow from the
  requests and responses alone. ``MISS_COUNT``, ``WRITEBACK_COUNT`` and
  ``HOLD_COUNT`` depend on timing inside the block, so a testbench can bound
  them but not predict them.

APB behaviour
=============

The bus is APB without ``pstrb`` and ``pprot``. Every access crosses into the
clk domain and back through two-flop synchronizers, so only an access refused
during rst_n or the tag clear ends within one wait state. With clk at its
functional period any other access takes two to six wait states, so
``apb_pready`` is sampled high at the third to seventh rising edge of
apb_pclk after the setup phase. With clk at 10 ns an access takes six to 13
wait states. The longest case is an access that follows the previous one
back to back, because the handshake must first return to idle.

``apb_pslverr`` is 1 in these cases, and 0 otherwise.

- The address is not in the map, or ``apb_paddr[1:0]`` is not 0. The access
  takes the usual wait states, a write has no effect and a read returns 0.
- rst_n is asserted or the tag clear is running. The access has no effect and
  a read returns 0. An access that starts four or more apb_pclk edges after
  rst_n falls ends after at most one wait state. An access already in flight
  when rst_n falls ends within five wait states, either normally or with
  ``apb_pslverr``, which one is free, and rst_n clears whatever it wrote.
  The APB side sees the end of the tag clear at most four apb_pclk edges
  after edge 262 (`Resets`_), and an access that starts later completes
  normally.

Writes to read-only registers are ignored without error.

Resets
======

The minimum lengths of both resets, in cycles of both clocks, are given in
the specification, section Resets. Each reset may be asserted at any time,
alone or together with the other, in any order and overlap.

rst_n
   From the assertion, ``req0_ready``, ``req1_ready``, ``rsp0_valid``,
   ``rsp1_valid``, ``mem_req_valid`` and ``mem_fill_ready`` are 0, and no
   port accepts a transfer at an edge at which the logic behind it is in
   reset. Every accepted request that has not been answered is lost, as are
   the cached buckets, dirty ones included. The DRAM table then holds the
   writes that the link had accepted. Every register takes its reset value,
   so ``DRAIN`` is 1, ``EPOCH_FLOOR`` 0 and every counter 0. After the
   release the slices clear their tags. In func ``mem_fill_ready`` rises
   after the 262nd clk edge counted from the first edge at which rst_n is
   high (that edge is 0), so the first fill can be accepted at edge 263. In
   test mode ``mem_fill_ready`` rises after edge 260, so the first fill can
   be accepted at edge 261. The request ports stay closed until software
   clears ``DRAIN``. The first request accepted after that is handled like
   any other.

apb_presetn
   ``apb_pready`` is 0 from the assertion. An access in flight is abandoned,
   and whether a write in flight takes effect is free. Traffic, registers and
   counters are not affected. The APB side's synchronizers are not reset.
   The first access after the release completes normally, with the usual
   wait states.

Both
   Each acts as above. The block is ready when rst_n's tag clear has
   finished and the APB side is out of reset.

Software sequences
==================

After rst_n:

#. Read ``STATUS`` until the read succeeds (no ``apb_pslverr``) with
   ``READY`` at 1.
#. Write ``EPOCH_FLOOR``.
#. Write ``CTRL`` with ``DRAIN`` at 0.

To edit the DRAM table, to move ``EPOCH_FLOOR`` or before a planned rst_n:

#. Write ``CTRL`` with ``DRAIN`` at 1.
#. Read ``STATUS`` until ``DRAINED`` is 1.
#. Write ``CTRL`` with ``DRAIN`` and ``FLUSH`` at 1.
#. Read ``STATUS`` until ``FLUSH_BUSY`` is 0.
#. Edit the DRAM table or write ``EPOCH_FLOOR``.
#. Write ``CTRL`` with ``DRAIN`` at 0.

A ``FLUSH`` written while ``DRAINED`` is 0 is ignored, and ``FLUSH_BUSY``
then reads 0 as after a finished flush, so step 2 must not be skipped.
Because the write completes only after the clk side has acted on it, a read
of ``STATUS`` after a flush write sees ``FLUSH_BUSY`` at 1 until the flush is
done.

Backpressure and progress
=========================

Both lanes share the distribution queues and the tracking entries. A response
lane held at ``ready`` 0 fills its response queues, after which the slices
stop issuing that lane's requests, and the other lane's requests stop behind
them. The engines must therefore take the responses of each lane whatever
happens on the other lane, and must not make accepting responses wait for
their requests to be accepted.

If every response lane is eventually ready, ``mem_req_ready`` is eventually
1, every read gets its fill and no reset is asserted, every accepted request
gets its response.

Test mode
=========

While ``test_mode`` is 1, every clock gate of the block passes clk, so every
register behind a gate loads at every clk edge, whether or not its stage has
work. Scan needs this, and func never uses it. ``test_mode`` changes only
while both clocks are stopped. The open gates lose the state that traffic
left in the block, so rst_n must be asserted after test mode before func
traffic resumes.

With the gates open the block does not keep a request that waits inside it.
A slice reloads its copy of each waiting request at every edge from the
request path that feeds it, and that path carries zeros once the request
ports are idle, whatever data the idle ports carry. A testbench sees this
with ``scan_en`` at 0 under these conditions:

- the cache holds no bucket (after a flush, or after rst_n and its tag
  clear), DRAM buckets 0 to 7 are empty, and ``rsp0_ready``, ``rsp1_ready``
  and ``mem_req_ready`` are held at 1
- up to eight probes are sent on lane 0, to one set of one slice, at least
  four cycles apart

Each of these probes is answered on lane 0 with all 48 bits of ``rsp0_data``
at 0 (tag 0, ``MISS``, stream 0, epoch 0, location 0), whatever its own
fields. In func the same probes are answered with their own tags and epochs.

Ports of fpi_slice
==================

The slice is seen only by the spine. Its ports are listed here for the
slice's own testbench and budgets. Every port is on clk except the scan ports
in shift. ``rst_n`` is synchronous and comes from the second of two spine
registers, so a slice enters and leaves reset two clk edges after the spine's
own flops. The slice registers ``rst_n`` and ``epoch_floor`` once at its
input. Every output comes
straight from a register. The budgets are in the specification, section
Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, a tap of the H-tree
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls, 0 in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched after placement
   * - ``epoch_floor``
     - in
     - 6
     - ``EPOCH_FLOOR``
   * - ``flush_start``
     - in
     - 1
     - one-cycle pulse that starts a flush walk, ignored unless ``idle`` is 1
   * - ``clear_busy``
     - out
     - 1
     - tag clear or flush walk running, until the last flush writeback has
       left
   * - ``idle``
     - out
     - 1
     - no tracking entry or memory request in use, registered
   * - ``req_valid``
     - in
     - 1
     - request, sent only with a request credit, no ready, issued after the
       tag clear if it arrives during it, never sent from a ``flush_start``
       that the slice takes until ``clear_busy`` has fallen
   * - ``req_lane``
     - in
     - 1
     - lane of the request
   * - ``req_insert``
     - in
     - 1
     - 1 for an insert
   * - ``req_tag``, ``req_stream``, ``req_epoch``
     - in
     - 6 each
     - request fields
   * - ``req_location``
     - in
     - 28
     - request location
   * - ``req_fp``
     - in
     - 49
     - fp[51:3]
   * - ``req_credit``
     - out
     - 1
     - one tracking entry freed, the spine's counter starts at
       ``MISS_TRACK_DEPTH`` (12)
   * - ``rsp_valid``, ``rsp_lane``
     - out
     - 1 each
     - response and its lane, sent only with a response credit of that lane
   * - ``rsp_data``
     - out
     - 48
     - response in the top's format
   * - ``rsp_credit``
     - in
     - 2
     - bit L: one slot freed in lane L's queue, the slice's counters start at 4
   * - ``notice_valid``
     - out
     - 1
     - miss notice, held until ``grant_valid``, one miss at a time from its
       notice to its fill read's handshake, notices in miss order
   * - ``notice_bucket``
     - out
     - 25
     - bucket index bits [27:3] of the bucket to fill
   * - ``notice_victim_valid``, ``notice_victim_bucket``
     - out
     - 1, 25
     - dirty victim and its bucket index bits [27:3]
   * - ``grant_valid``
     - in
     - 1
     - one-cycle grant of the notice
   * - ``grant_fill_lock``, ``grant_victim_lock``
     - in
     - 5 each
     - lock entries of the fill and of the victim
   * - ``unlock_valid``, ``unlock_id``
     - out
     - 1, 5
     - fill installed, frees that lock entry, one cycle after the install
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - 1 each
     - memory request handshake to the row merge
   * - ``mreq_write``
     - out
     - 1
     - 1 for a writeback, 0 for a fill read
   * - ``mreq_bucket``
     - out
     - 25
     - bucket index bits [27:3], the spine adds the slice number as [2:0]
   * - ``mreq_locked``, ``mreq_lock``
     - out
     - 1, 5
     - a writeback that holds this lock entry, freed on the link handshake,
       0 and 0 for a fill read and a flush writeback
   * - ``mreq_entry``
     - out
     - 4
     - tracking entry of the miss, for a fill read and its writeback, 0 for
       a flush writeback
   * - ``mreq_data``
     - out
     - 256
     - bucket of a writeback, 0 for a fill read
   * - ``fill_valid``, ``fill_entry``
     - in
     - 1, 4
     - one-cycle fill for this tracking entry, always taken, installed in
       the next cycle
   * - ``fill_data``
     - in
     - 256
     - the bucket
   * - ``tok_in``, ``tok_out``
     - in, out
     - 160 each
     - token stage, ``tok_out`` is ``tok_in`` one cycle later
