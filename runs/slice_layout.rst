Slice clock tree and routing
============================

The slice flow was taken past placement for the first time: the clock tree with the macros on
branches of their own, timing repair on the built tree, global and detailed routing, fill and GDS.
Timing is at SS with 5% OCV unless a line says otherwise.

Clock tree 1 and 2
------------------

The macros' clock pins leave the net before the tree builder runs, because it would otherwise put
them on a tree of their own and place its buffers in the pin channels, which hold no rows. After
the tree they return through buffers that arrive ahead of the registers.

Tree 1 drove all five macros from one BUFx12f below the macro row. Its branch took 255 ps from the
tree net to the pins, since it spread over the 95 um row, and the best net it found still clocked
the macros 51 ps after the registers.

.. code-block:: text

   Macro clock pass 1: net clknet_0_clk_regs at 168.4 ps, macros at 423.4 ps, registers' mean 264.8 ps, advance -158.5 ps
   Macro clock pass 2: net clknet_0_clk at 60.5 ps, macros at 315.7 ps, registers' mean 264.8 ps, advance -50.9 ps

Tree 2 gives each macro a BUFx4 beside its clock pin and hangs it on the ungated tree net whose
arrival puts the pin about 60 ps ahead of the registers' mean. Nets behind a clock gate are not
candidates, since their enable would stop the macro. The macros came 48 to 64 ps ahead.

Hold repair on the built tree found 4,583 endpoints below the 15 ps margin (worst -98.9 ps on the
reset and scan enable inputs, whose minimum input delay is -50 ps) and added 6.4% to the cell area.
Every slice input needs about 60 ps of delay by the budget, so most of the added cells sit behind
the ports.

Global route 1: token bus over the macros
-----------------------------------------

Global routing did not converge. After 25 extra iterations 5,432 gcells were still over capacity,
most of them over ways 1 and 2 (x 25 to 55 um, y 40 to 80 um), where the token bus crossed the
macro row on M5, and over way 3 and the tag macro at y 60 um, where nets of the 8 um channels had
spilled. The token nets were named 6,619 times in the report.

The channels between facing macros carry the pins of two ways, 278 nets, against about 290
vertical tracks on M3 and M5 after the platform's 25% adjustment. We widened them to 10 um (the
specification's limit on channels), took the rows out of them, and kept M5 at 90% in global
routing.

Global route 2: wider channels
------------------------------

The token bus still failed: 1,259 congested gcells at iteration 10, most between y 70 and 85 um
over ways 1 and 2, with 320 of them short of vertical capacity. Routed alone, the 160 token nets
gave 2,103 overflows on M2 to M4 and used almost no M5, so the global router did not take the one
free layer over the macros. We did not find why. Moved to the strip between the macro row and the
spine edge (x 98.84 to 116.03 um), where every layer is open, the token nets alone routed with no
overflow, and the whole placed slice routed globally with none (44 to 47% on M2 to M4, 20% on M5).

Global route 3: hold cells beside the ports
-------------------------------------------

After the tree, the same slice had 2,414 congested gcells at iteration 5, at x 70 to 100 um and y
40 to 60 um, where nets of way 3 and the tag macro detoured over the macros. Hold repair had added
3,421 cells (349 um2), 534 of them fed straight from ports and most of them in the strip beside the
tag macro, since every slice input needs about 85 ps of delay for its -50 ps hold budget. We cut the
hold margin from 15 to 5 ps, which removed about 1,100 cells (6.4% to 4.3% of cell area), and gave
M2 to M4 80% of their tracks in global routing.

That left about 20 gcells one track over, beside the VSS strap column at x 78.7 um, and the router
did not clear them. Between its rounds it drops the wide-spacing rule of one clock net and starts
again, once for each of the 63 clock nets that have one, and after 40 minutes it was still at it.
The clock nets now route at the default rule, and the router leaves the last overflow to detailed
routing.

Layout 4: routed slice
----------------------

With those settings the global route converged with no overflow (M2 to M4 at 45 to 49% of their
tracks, M5 at 22%), and repair on the router's parasitics brought setup to +10 ps. Detailed routing
ended with two markers, both at one M4 pin edge of way 3 (net2682). The macro clock buffers now
have names of their own (macro_clock_buffer_*): the first routed run gave each buffer its output
net's name, and sign-off could not read that netlist.

Sign-off ran on the routed slice in both modes at all three corners. Bench, coverage, mutants,
equivalence, LVS, DRC, grid, power, IR drop, clocks, constraints and crossings pass; the misses are
in ``signoff/pending``. Gate simulation failed every run from its all-ones start: two assertions of
the spine, simulated as RTL around the slice, fired at the first clock edge, before the registered
reset had acted. They now wait for a first reset, a change that synthesis does not see, and gate
simulation then passed all 24 runs on the synthesized and the routed netlist (``signoff run --only
gatesim``).

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice
   * - cells (standard, with taps, fill excluded)
     - 16,653, 2,605 um2, 59% of the core with macros
   * - SLVT share, hold cells (cell_mix.tcl)
     - 10.5%; 2,329 cells, 9.1% of cell area
   * - setup at SS, TT, FF (func)
     - -28.4 ps (16 endpoints), +118.9 ps, +188.1 ps
   * - hold at SS, TT, FF
     - -12.8 ps, -18.5 ps, -30.0 ps (255 endpoints at FF)
   * - clock insertion, skew, slew (sign-off)
     - 294 ps, 72 ps, 44 ps
   * - max slew
     - 75 pins over 0.32 ns at SS, worst 0.407 ns
   * - power at TT, IR drop
     - 26.3 mW (22.2 mW in the macros), 0.72% (5.1 mV)
   * - router markers
     - 2 (Metal Spacing and end-of-line spacing on M4)

The setup misses are long wires: the address of the far ways and the response data, whose extracted
delay exceeds the router's estimate. The hold misses are scan inputs and the spine inputs at FF,
where the tree stage repaired with a 5 ps margin on placement parasitics. Both, the slew misses and
the two markers are left to an ECO on the routed database, which has not been written. The scan
shift through the routed slice's netlist passes on all four chains (803, 803, 803 and 800 flops,
``scripts/scan_shift.py`` with the slice as the top).

ECO on the routed database
--------------------------

The ECO stage (``make slice-eco``, ``flow/slice/eco.tcl``) reads the routed slice with the flow's
own extraction at SS, TT and FF, repairs it in the functional mode with scan_en and test_mode held
low as sign-off holds them, and writes ``6_1_fill.odb`` of the variant ``eco``, from which the
flow's final report and GDS steps run. Left free, scan_en's own paths to the scan enable pins asked
for hold cells that sign-off never times. Three rounds were run, each judged by ``signoff run
--only slack,electrical``.

Read against the extracted wires, every net that the repair creates has no parasitics at all
(EST-0027, wire load models), so the repair's own figures were optimistic by up to 150 ps.

Round 1 used the stock commands: repair_design, repair_timing for setup and then for hold. Hold
repair stopped at -26.7 ps on the token inputs (RSZ-0064) after adding 606 HB4xp67 cells, most of
them in the strip beside the spine-side ports. Rerouting only the 721 nets that the repair had
touched did not converge (12,654 markers after the first pass, 665 at the 17th after 50 minutes,
between x 70 and 100 um and y 10 and 40 um), so the whole slice was routed again from a fresh
global route (no overflow, 0 markers). Setup at SS fell to -153.8 ps on 313 endpoints, the
response and address paths behind the new hold cells.

Rounds 2 and 3 keep every wire that the repair need not touch. Setup is repaired by sizing and
threshold swaps only (+10.6 ps at SS on the extraction). Each hold miss gets one delay cell of its
own in front of its pin, placed beside it, and only where setup slack covers a multiple of the
miss. Each net whose far loads break the slew limit gets a BUFx4 for those loads. The changed nets
reroute in place, and in both rounds detailed routing ended with the two markers of the base route
at the pin of way 3 within 15 minutes. Round 2 allowed twice the miss in setup and placed the slew
buffers at the loads' centroid. Round 3 allows four times, gives an endpoint one cell at most and
puts the slew buffer halfway between driver and loads.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base route
     - round 1
     - round 2
     - round 3 (kept)
   * - setup at SS, func
     - -28.4 ps, 16 endpoints
     - -153.8 ps, 313
     - -117.9 ps, 50
     - -48.4 ps, 57
   * - hold at FF
     - -30.0 ps, 255
     - -30.9 ps, 87
     - -1.5 ps, 7
     - -34.7 ps, 42
   * - hold at TT, SS
     - -18.5 ps (44), -12.8 ps (13)
     - -29.1 ps (30), -24.9 ps (11)
     - met, met
     - -11.5 ps (13), met
   * - pins over 0.32 ns slew at SS, TT, FF
     - 75, 27, 29
     - 53, 3, 11
     - 19, 2, 0
     - 2, 0, 0
   * - cells added
     - none
     - 718
     - 528
     - 471 (447 delay cells, 24 slew buffers)
   * - router markers
     - 2
     - 0
     - 2
     - 2

Round 3 is kept because it leaves the fewest misses, but it is worse than the base route in the
worst setup and hold paths. The remaining setup misses are the token inputs, whose 0.6 ns input
budget at SS and -50 ps at FF leave a window that the delay cells of both stages overfill: the
path of ``tok_in[142]`` carries two HB4xp67 cells from the tree stage and one from the ECO, 0.46 ns
at SS. The hold misses at FF are the spine inputs behind ``grant_valid``, whose endpoints lack the
setup slack for a delay cell. Closing both needs hold repair that sees the extracted wires of its
own cells, or a change of the port budgets, neither of which was done in this pass.

The full sign-off run on round 3 (build/signoff/fpi_slice) passes 26 checks, the frozen check
among them, which finds only sizes and buffers changed since the base route (471 cells added, 10
resized). It fails on slack and slew, and the two router markers and the missing record row stay
open, each listed in ``signoff/pending``.
