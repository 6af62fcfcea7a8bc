===============================
spearmint-fpi integration notes
===============================

spearmint-fpi is delivered as one hard block, ``fpi_top``, with its eight
slices (``fpi_slice``, hardened once and placed eight times) inside. The die
is 307.314 x 367.2 um in the routed pass of commit 590fa7f. The block routes
signals on M1 to M7 and carries its power grid on M8 and M9, fed at bumps
50 um apart for each rail. Nothing of the chip may route over it below M8.
The behaviour at the ports is given in the interface specification, and the
design and its budgets in the specification.

Both levels are signed off: the slice of the fifth ECO round (record ECO,
third round) and the top after its ECO stage, its threshold swaps for flat
hold and its clean-up (record Top ECO and supply patch). The last release is
release 1.0
(commit 76bd4ea), from the ``make signoff`` run of a clean checkout of that
commit (record Release 1.0); its layouts are those of the closure pass, so
figures that name the closure pass are the release's. Every known miss of the
current layouts is listed under `Known limits and open items`_.

Ports and pin map
=================

Input and output delays count from the mean arrival of clk (or apb_pclk) at
the block's registers (`Clocks and arrivals`_). The minimum delays are 0.
Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 16 16

   * - Ports
     - Edge and layer
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - north, on the spine, M5 and M7
     - clk
     - 0.450
     - 0.500
   * - ``tok_w_in``, ``tok_e_in``
     - north, above each column, M5
     - clk
     - 0.500
     -
   * - ``tok_w_out``, ``tok_e_out``
     - south, under each column, M5
     - clk
     -
     - 0.500
   * - ``mem_*``
     - south, on the spine, M5 and M7
     - clk
     - 0.555
     - 0.555
   * - ``apb_*``
     - south, on the spine, M5 and M7
     - apb_pclk
     - 4.0
     - 4.0
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - south, on the spine, M5 and M7
     - clk
     - 0.5555 in func
     - 0.5555 in func
   * - ``scan_in[35]``, ``scan_out[35]``
     - south, on the spine, M5 and M7
     - apb_pclk
     - 5.0 in func
     - 5.0 in func
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - south, on the spine, M5 and M7
     - clk
     - constant in func
     - constant in func
   * - ``scan_en``, ``test_mode``
     - south, on the spine, M5 and M7
     - clk
     - held at 0 in func
     -
   * - ``rst_n``, ``apb_presetn``
     - south, on the spine, M5 and M7
     - asynchronous
     - see `Resets`_
     -
   * - ``clk``, ``apb_pclk``
     - south, ``clk`` on the spine's centre line, M7
     -
     -
     -
   * - every data port in shift
     -
     - clk, apb_pclk
     - 4.0
     - 4.0

Lane 0's request and response pins lie west of the spine's centre line and
lane 1's east of it. On both edges the pins alternate between M5 and M7
outwards from the centre line, four tracks apart on each layer. The token
pins lie at the x of the slices' token pins. The response ports,
``req0_ready``, ``req1_ready`` and the memory link outputs come straight from
registers, gated only by the reset, and the request and memory link inputs go
straight into registers.

While test_mode is 0, ``scan_out[31:0]`` is held at 0 and ``scan_in[31:0]``
is ignored, so the slices' chains have no functional timing path. In shift,
scan_en is timed as data with an input delay of 8.3335 ns, because the
tester changes it with both clocks stopped (see `Scan`_).

Clocks and arrivals
===================

clk runs at 1.111 ns in func and 10 ns in shift. apb_pclk runs at 10 ns and
is asynchronous to clk. Both enter at the south end of the spine, and no
driving cell is assumed on the clock ports in the timing views.

The port budgets of the top count from the mean register arrival of clk, and
the slice budgets from the slice's own mean register arrival, which its
timing views record beside each Liberty file. Head buffers in the top's
tree bring the spine's registers to the slices' mean register arrival
(`H-tree`_).

.. list-table:: Clock arrivals at SS and FF
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Closure pass (SS)
   * - slice clock pins (H-tree taps), from the clk port
     - 254.3 to 277.3 ps
     - 183.6 to 203.1 ps
     - 254.9 to 273.3 ps
   * - tap spread (limit 20 ps at SS)
     - 23.0 ps
     - 19.5 ps
     - 18.4 ps
   * - slice mean register arrival, from the slice clock pin
     - 263.3 ps
     - 178.8 ps
     - 222.2 ps (159.6 ps at FF)
   * - latest register clock pin, from the clk port (limit 595 ps)
     - 627.9 ps
     - 441.9 ps
     - 641.2 ps (slice registers at most 541.6 ps)
   * - register arrival spread across both levels (limit 100 ps)
     - 206.2 ps
     - 178.0 ps
     - 204.8 ps

The SS and FF columns are from the routed pass of commit 590fa7f
(``make clock-figures``, and ``make views`` for the slice's mean arrival,
which is 209.6 ps at TT).

Resets
======

rst_n and apb_presetn are active low and are asserted asynchronously. The
block synchronizes their release itself, and in test mode both
synchronizers pass their pins straight through. Each reset must be held for
at least the length below, counted in cycles of both clocks, which must run
during the reset. Both lengths hold together when both resets are asserted,
in any order and with any overlap. In shift both clocks run at 10 ns, and
the lengths count in those cycles.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 20 20 30

   * - Reset
     - clk cycles
     - apb_pclk cycles
     - Clears
   * - ``rst_n``
     - 8
     - 4
     - every clk-domain register, the lock table, queues and slices
   * - ``apb_presetn``
     - 8
     - 4
     - the APB bus interface and its half of the register handshake

The path by which rst_n closes the request, response and memory ports is
bounded to one clk period, output budget included (specification, section
Timing budgets). apb_presetn is bounded the same way to one apb_pclk period.

A reset of clk alone loses every cached bucket, dirty ones included. Before a
planned rst_n, software drains and flushes the block, and the engines expect
no response to a request that was in flight. After the release each slice
clears its 256 tag words, and ``mem_fill_ready`` rises 262 clk edges after
the first edge at which rst_n is high (interface specification, section
Resets). The request ports stay low until then and until software has
cleared ``DRAIN``. Each slice takes its reset through two spine registers and
one of its own, so it enters and leaves reset two edges after the spine.

Power grid and IR drop
======================

The block has one supply pair, VDD and VSS. The top's grid has M8 and M9
straps over the whole die, fed at bumps 50 um apart for each rail, and
stacks down to the slices' M5 straps and to the spine's rails. The slice's
grid has M1 and M2 rails and M5 straps, symmetric about the slice's vertical
centre line, so that mirrored copies land on the same top grid.

The static drop limit of 3% is shared between the levels, because their drops
add. The chip's own grid above M9 is not in these figures.

.. list-table:: IR drop share
   :header-rows: 1
   :widths: 25 20 30 25

   * - Level
     - Share
     - Routed pass of commit 590fa7f
     - Closure pass
   * - ``fpi_slice``
     - 1.0%
     - 0.72% (5.07 mV)
     - 0.74% (5.19 mV)
   * - ``fpi_top``
     - 2.0%
     - 10.3% (72.4 mV), not met
     - 4.54% VDD, 3.72% VSS, not met

With the supply feeds of ``flow/top/pdn_feeds.tcl``, which the top's ECO stage
adds before its route, the top drops 1.73% on VDD (12.1 mV) and 1.56% on VSS
(11.0 mV) in its sign-off, within its share; the slice drops 0.76% in its own.

The macros draw 2.0 mW each (256x64) and 1.2 mW each (256x32), 73.6 mW for
the 40 macros. The bump positions that sign-off feeds are in the top's
sign-off configuration.

Scan
====

Shift mode has test_mode at 1 and both clocks at 100 MHz. The 36 chains are
separate per clock domain: ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``
belong to slice s (s = 0 to 3 for ``u_slice_w0`` to ``u_slice_w3``, 4 to 7
for ``u_slice_e0`` to ``u_slice_e3``), bits 32 to 34 to the spine's clk
chains and bit 35 to its apb_pclk chain.

While test_mode is 1 every clock gate passes clk, in capture as in shift, so
every register behind a gate loads at every edge. test_mode must change only
while both clocks are stopped, and rst_n must be asserted after test mode
before func traffic resumes (interface description, Test mode).

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 30 15 30 25

   * - Chains
     - Clock
     - Routed pass of commit 590fa7f
     - Closure pass
   * - 0 to 31 (four a slice)
     - clk
     - 803, 803, 803 and 800 flops
     - 803, 803, 803 and 800 flops
   * - 32 to 34
     - clk
     - 4,393 flops each
     - 4,743, 4,743 and 4,741 flops
   * - 35
     - apb_pclk
     - 59 flops
     - 59 flops

The longest chain sets the shift time. At the 10 ns shift clock a load takes
43.9 us (4,393 cycles) in the routed pass of commit 590fa7f, and
47.4 us (4,743 cycles) in the closure pass. ``make scan-shift`` flushes every chain
through the routed netlists.

The tester must change scan_en only while both clocks are stopped, and the
next rising edge of either clock must come at least 1.667 ns after the
change.

Hold at neighbouring slices
===========================

Paths between slices (the token bus) and between a slice and the spine run
flop to flop from different taps of the tree. Each slice meets its own side
of every path alone, so that one set of slice budgets holds in all eight
placements:

- every slice output, token outputs included, changes no sooner than 60 ps
  after the slice's mean clock arrival
- every slice input may change as early as 10 ps before it, and every token
  input as early as 1 ps before it

The other end must allow for the clock terms on top of that, 61 ps at FF for
the tap spread, the spine's offset and OCV (specification, section Clock
terms). A spine path into a slice must therefore change there no sooner than
51 ps after its launching register's clock, and a spine register that
captures a slice output must take a change 1 ps before its own clock. Every
token input but a column's first is another slice's token output and counts
on its guarantee alone. A column's first token input takes the top's
``tok_w_in`` or ``tok_e_in``, and the top's own wire and cells between the
port and the slice must give at least 60 ps at FF after the block's mean and
at most 107 ps at SS. A block that replaces the spine, or a slice
placed elsewhere, must keep to the same rule. Flat timing of the routed pass
of commit 590fa7f met hold on every partition-to-partition and
partition-to-spine path at FF, by at least 1.7 ps (spine to ``u_slice_w2``).
In the current layouts flat hold is met at SS and FF in both modes, with
+2.0 ps from the spine into the tracker's location bits of u_slice_e0 at FF
(-4.4 ps before three of the spine's launching registers went to RVT) and
+25.1 ps at SS from u_slice_e0 into the memory unit's row registers (-13.0 ps
before that row's gated tree went to SLVT; its clock came about 145 ps after
the slices'). ``make flat-timing`` on the signed-off top, record Top ECO and
supply patch.

H-tree
======

clk reaches the slices through a scripted H-tree (flow/top/htree.tcl). It
enters at the south end of the spine's centre line, and every buffer of the
tree stands fixed on that line, in the spine strip. Each branch of a level
has the same length, so the eight slice clock pins see the same wire and the
same buffer chain.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Cell
     - Place and load
   * - root
     - BUFx12f_ASAP7_75t_SL
     - south end of the core, drives the trunk
   * - centre
     - BUFx12f_ASAP7_75t_SL
     - midway between the north and south row pairs, drives both halves
   * - half
     - BUFx12f_ASAP7_75t_SL
     - one at the centre of each row pair, drives two row points
   * - row point
     - BUFx12f_ASAP7_75t_SL
     - one at each row's clock pin height, drives the ``clk`` pins of the
       row's two slices and one spine tap
   * - spine tap
     - BUFx16f_ASAP7_75t_SL
     - one row of sites below each row point, drives the spine's registers
       of that quarter

The tree's nets (``htree_trunk``, ``htree_centre``, ``htree_north``,
``htree_south`` and ``htree_row0`` to ``htree_row3``) route on M6 (horizontal)
and M7 (vertical) under a non-default rule of 0.16 um width and 0.072 um
spacing. The kit allows only the widths of its table on these layers, and
no even multiple of the minimum. The routed pass of commit 590fa7f used
0.064 um, which gave 847 markers of the M6 and M7 width rules.

The tap points are the eight slice ``clk`` pins, which face each other across
the strip at each row's mid-height, and the four spine taps. The tree builder
builds below the spine taps with the slices' SLVT buffers (BUFx8, BUFx12f and
BUFx16f), each tap a clock of its own while it runs, and on apb_pclk. The
group balance (flow/common/clock_balance.tcl) then brings every group of
spine registers, behind a gate or on a tap's ungated tree, to the slices'
mean late register arrival plus 15 ps at SS with pad buffers, and the
global route stage evens out the leaves on the guides
(flow/common/grt_balance.tcl). The lane checks of the lock table and the hold
buffer are balanced with the other spine registers. The script that clocked
them about 40 ps late (flow/top/late_leaves.tcl) stays in the tree outside
the flow; it runs at commit b863812. The specification's
section Clock tree gives the plan with its arrivals at SS and FF. The figures below are those of
release 1.1's tree.

.. list-table:: Tap arrivals of top layout 2 (``make clock-figures``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - West taps (w0 to w3)
     - East taps (e0 to e3)
     - Spread
     - Limit
   * - SS
     - 254.9, 263.1, 257.9, 255.4 ps
     - 266.3, 273.3, 267.2, 270.5 ps
     - 18.4 ps
     - 20 ps
   * - FF
     - 183.6, 191.5, 185.9, 183.9 ps
     - 194.6, 201.4, 194.9, 198.6 ps
     - 17.8 ps
     - judged at SS only

Memory link
===========

The fabric's end of the memory link must be reset by the same rst_n as the
block. When rst_n is asserted it drops every read that it has not answered,
because a fill carries no index and a stale fill would be installed as the
bucket of the next miss. It performs every write that it has accepted. It
performs requests in order and returns one fill per read, in the order of
the reads. ``mem_fill_ready`` is 0 during the reset and the tag clear that
follows it, and the block drops and counts a fill that arrives with no read
outstanding.

Engines
=======

The engines must take the responses of each lane whatever happens on the
other lane, and must not make accepting responses wait for their requests to
be accepted. Both lanes share the block's queues, so a response lane held at
ready 0 stops the other lane's requests too. Request tags are the engines'
own, and responses of a lane may return in any order.

The token buses take exactly four cycles from ``tok_w_in`` to ``tok_w_out``
and from ``tok_e_in`` to ``tok_e_out``. Their registers have no reset.

Software
========

The sequences after rst_n and for editing the DRAM table or moving the epoch
floor are given in the interface specification, section Software sequences.
Firmware must run the first after every rst_n, because the request ports stay
closed until it clears ``DRAIN``.

Hand-off views
==============

``make views`` writes every view into one folder, ``build/handoff`` (or
``HANDOFF=``), from the databases and sign-off runs under ``build`` (or
``BUILD=``). It runs at the end of ``make signoff``. The layouts are those that
the sign-off configurations name, the netlists and parasitics are sign-off's
own, and the slice's timing views are written from its signed-off database
in a session of their own for each mode and corner. None of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``fpi_slice.gds``, ``fpi_top.gds``
     - layouts of both levels (the slice after its ECO, the top with the
       slice's layout merged in)
   * - ``fpi_slice.lef``
     - abstract of the slice, written from its signed-off database
   * - ``fpi_slice_MODE_CORNER.lib``
     - timing models of the slice in func and shift at SS, TT and FF, each
       with one corner loaded, without driving cells, on sign-off's
       parasitics
   * - ``fpi_slice_MODE_CORNER.clock``
     - the slice's mean register clock arrival (ps) for that view
   * - ``fpi_slice.v``, ``fpi_top.v``
     - netlists of both levels after routing
   * - ``fpi_slice_CORNER.spef``, ``fpi_top_CORNER.spef``
     - parasitics of both levels at SS, TT and FF
   * - ``fpi_slice_MODE.sdc``, ``fpi_top_MODE.sdc``
     - constraints of both levels in func and shift, each starting with its
       mode setting
   * - ``MANIFEST.txt``
     - the commit (``-dirty`` if the checkout had changes), then each file's
       sha256 and size

The target fails if an input is missing or empty, naming the file, and if any
view is missing or empty at the end. The constraints read
``/opt/signoff/sdc.tcl`` for the mean-arrival helpers, which the integrator
must provide. The H-tree script and the port budgets above are part of the
hand-off too. A LEF abstract and Liberty views of ``fpi_top`` itself are not
written yet.

The macro views (``fakeram_256x64`` and ``fakeram7_256x32``) come from the
ASAP7 platform and have a typical timing view only, so every timing figure
that rests on them is an estimate.

Known limits and open items
===========================

The figures below are those of release 1.1. The main branch rebuilds both
levels for release 1.2 (new clock plan, one set of port budgets, supply feeds
in the top's floorplan grid, a second reset stage to each slice), and no
sign-off has been run on that rebuild yet. In release 1.1 both levels are
routed to GDS and run through sign-off in both modes at every corner. The
slice of the fifth ECO round gives SIGNOFF PASS with setup +9.6 ps at SS and
hold +2.6 ps at FF.

Top (sign-off of the top's ECO with the supply feeds, the flat hold swaps and
the wire edit of the H-tree's spine net, release 1.1's variant ``eco_clear``,
whose patch chain the rebuild no longer has): SIGNOFF PASS,
with setup +8.0 ps at SS, hold +3.9 ps at FF and +1.6 ps in shift, no pin
over its slew limit, every port buffered, static IR drop 1.73% on VDD, DRC,
LVS and routing passing.

Both levels together (``make flat-timing``, ``make clock-figures`` and
``make budget-check`` on the same layouts):

- setup met at SS and hold met at SS and FF in both modes; the closest are
  +0.2 ps inside the slices at FF and +1.9 ps at ``scan_out[33]`` in shift
- insertion 590.6 ps against 595 ps and tap spread 18.3 ps against 20 ps
  are met; register skew is 151.4 ps against 100 ps at SS and 137.4 ps at
  FF, set by one memory row's gated words (561.8 to 590.6 ps at SS), the
  spine's earliest leaves (from 439.2 ps) and, at FF, the spine's registers
  ahead of the slices' (``make clock-leaves``)
- the slice port budgets, with 697 failures at SS and 1,565 at FF

Main branch (top of commit e36986d after its ECO stage, first version, with
the slice of the rebuild, record Top threshold ECO): sign-off meets setup at
SS (+10.4 ps), hold at FF (+2.8 ps), the clock checks (57.2 ps of clock pin
slew at TT), DRC, LVS and IR drop (1.42%). It fails the slew limit at 18
inputs of the scan output buffers, which that version placed at the pins, and
four M6 spacings between rerouted nets and the H-tree's row wires. On that
layout, flat timing passes in both modes at SS and FF, insertion (553.6 ps),
register skew (96.3 ps) and tap spread (5.8 ps) are met at SS, register skew
(65.1 ps) at FF, and the budget check fails 164 times at SS and 367 at FF.
With the buffers beside their test_mode gates (commit bce1456), ``make signoff`` fails
the slew limit at SS on the scan input of
``u_memory_unit.g_column[1].g_row[0].u_row.word[268]`` (0.4265 ns against
0.32 ns) and on its delay cell ``hold22328`` (0.4251 ns), and five M6
spacings beside the H-tree's row wires. The committed ECO stage buffers that
register's weakly driven inputs, routes the changed nets below the H-tree and
adds repeaters on the scan outputs' wires; it has not run on a routed top.

Other open items:

- the throughput run ``workload_recent`` gives 1.892 requests per cycle
  against at least 1.9 with seed 10 and 1.897 with seed 15 (1.909 and 1.916
  with seeds 13 and 14), while the specification's workload gives 1.984
- the hand-off has no LEF or Liberty view of ``fpi_top``
- slice mutants 103 and 16 (the wait on older entries of a set) survive the
  benches. Now that a slice starts its flush walk only while ``idle`` is 1,
  they differ from the design only if requests reach a slice during its
  flush walk, which the spine never sends. Their equivalence under the
  spine's rules is not proved (record Mutant proofs of the slice)
