Closure pass
============

The closure pass rebuilt both levels from synthesis with the changes that the first routed pass
(commit 590fa7f) asked for: the fill row registers and the test_mode gates on the slices' scan
ports, shared hold margins at the slice ports, the scan enable timed in shift, a shallower slice
tree, a legal H-tree rule, band straps at the top, and leaf balancing of the spine's tree. Timing
is at SS with 5% OCV and hold at FF unless a line says otherwise. Both levels ran at fixed thread
counts, 8 for the slice and 12 for the top.

Slice layout 4
--------------

The floorplan rounds the x of a macro that faces a pin channel down to the site grid, so both
channels came out 9.956 um wide (10.010 um before), and ``make check-floorplan`` met all 11
targets. Placement put cells, taps and macros at 54% of the core.

The tree takes SLVT buffers up to BUFx16f in place of the stock choice, which had used BUFx24 at
every level. The mean register arrival of the routed slice fell from 263.3 to 220.6 ps at SS
(179.2 ps at TT, 158.4 ps at FF), read from the slice's views. With inputs allowed to change 10 ps
before the mean arrival (50 ps before, in the first pass), hold repair on the tree added 1,194
buffers for 2,520 endpoints.

The route was clean after 24 minutes (0 violations). Read with its extraction, it missed setup by
29.0 ps at SS, hold by 35.3 ps at FF and the slew limit on 53 pins. The worst hold paths were scan
paths into ``u_tracker.g_payload[4]``, whose gated branch arrived 50 ps after the launching flop:

.. code-block:: text

   u_tracker.g_payload[4].location_stored[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  232.38  197.06  -35.32 (VIOLATED)
   u_tracker.g_payload[4].stream_stored[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  231.56  197.23  -34.33 (VIOLATED)

ECO
---

The ECO script repairs on the routed slice's extraction and then routes what it changed. Three
attempts at the routing step failed before the fourth.

.. list-table::
   :header-rows: 1

   * - attempt
     - routing step
     - result
   * - 1
     - incremental, two rounds
     - DRT-1231 in round 1 on ``u_tracker.g_payload[2].fp_stored[10]$_DFF_P_/SE``, a pin whose
       net the ECO had not touched
   * - 2
     - incremental, with the nets of every cell within 1 um of a changed one rerouted too (942
       cells, 1,565 nets)
     - DRT-1231 again in round 2 (``fp_stored[37]/D``); the full route that the script then
       tried in the same session ended with 1,924 shorts
   * - 3
     - new global route without the incremental one started
     - segmentation fault in repair_timing
   * - 4
     - incremental global route for the repair, then every signal net from a new global route
     - see below

The first round's repair, the same in every attempt, reached:

.. code-block:: text

   ECO final slow: setup -11.4 ps, hold 12.4 ps
   ECO final fast: setup 226.6 ps, hold -1.7 ps
   ECO final: 0 slew and 0 capacitance violations
   ECO cells: 241 added, 21 resized, 4 moved

Top layout 2
------------

Synthesis gave 54,051 cells with the eight slice instances (52,382 in the first pass); the fill row
registers add 1,048 flops.

Power grid
~~~~~~~~~~

The first pass's grid broke M6.W.2 at every M5-to-M8 stack, since the stack's M6 pad was a column of
20 cuts, 1.574 um tall against the 0.64 um limit, and its rows along the die edges were fed only
through their M1 and M2 rails. A script read the grid that the new pdn.tcl builds on the first
pass's floorplan before the run: the tallest M6 shape other than a band strap is 0.454 um (six rows
of cuts), the bands hold 18 VDD and 19 VSS M5 straps at the south edge, and no M6 shape touches a
band strap of the other net. Without the M6 pair, pdngen stopped (PDN-0179), because no M8 strap of
VSS crosses either band, so its M5 straps there could not connect.

Clock tree
~~~~~~~~~~

The H-tree's rule is 0.16 um wide with 0.072 um spacing on M6 and M7 (0.064 um before). On the
routed slice's views the taps arrived at a mean of 250.0 ps and the slices' registers at 470.6 ps,
while the spine's leaves spread from 400 to 616 ps:

.. code-block:: text

   Spine branch: taps at 250.0 ps, spine mean 493.1 ps, latest leaf 616.0 ps, slice insertion 220.6 ps
   Late leaf: clknet_leaf_23_u_memory_unit.g_column\[1\].g_row\[0\].u_row.u_gate.gated_clk at 616.0 ps

The first tree stage lifted every leaf to the latest less 30 ps (586 ps), which took 5,192 buffers
and put the spine 115 ps after the slices. It was stopped before routing. The second lifts only the
leaves that are more than 15 ps ahead of the slices' registers: 382 buffers, leaves from 455.8 to
616.0 ps. Of the 152 leaves more than 60 ps late, 100 sit behind the memory unit's row gates
(``u_row.u_gate``), 51 behind the fill row gates and one behind the fill gate, and they stay late;
the 24 latest, at 600 to 616 ps, are all behind row gates. Hold repair on the tree then met its 10 ps
margin with 0.9% more area.

Slice sign-off
~~~~~~~~~~~~~~

The fourth attempt routed clean: the new global route had no overflow and detailed routing ended
with 0 violations. ``make signoff-slice`` (8 threads for the flow, 4 for sign-off) then gave:

.. code-block:: text

   SIGNOFF FAIL fpi_slice (not signed off): 26 passed; failed: routing, slack, electrical; open: record;
   not applicable: antenna, rebuilt, levels, faults

The routing check failed only on the two pending rows for the first pass's M4 markers, which no
longer occur (0 router markers, 0 DRC markers in the 36 windows that the deck ran), and the rows
were removed. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (ECO round 3)
     - closure pass
   * - setup, func, SS
     - -48.4 ps, 57 endpoints
     - -16.4 ps, 1 endpoint
   * - hold, func, FF
     - -34.7 ps, 42 endpoints
     - -28.6 ps, 211 endpoints (token inputs)
   * - hold, func, TT
     - -11.5 ps, 13 endpoints
     - -9.4 ps, 10 endpoints
   * - hold, shift, FF
     - -34.7 ps (scan_en held)
     - -66.3 ps, 278 endpoints (scan_en now timed)
   * - slew over 0.32 ns at SS
     - 2 pins
     - 6 pins
   * - clock latency, skew at SS (sign-off figures)
     - 
     - 255.6 ps, 61.7 ps
   * - static IR drop
     - 0.72%
     - 0.74%
   * - cells placed, utilization
     - 
     - 16,094, 57.4%
   * - mutants caught, coverage of lines and branches
     - 
     - 86.7% (control 85.0%), 100% and 98.6%

The token inputs' hold comes from the tree, not the budget: the token register's leaf
(``clkbuf_leaf_22_clk_regs``) arrives at 229.8 ps at FF, 70 ps after the mean register arrival that
the budgets count from, so an input allowed to change 10 ps early needs 80 ps of delay before it.
The shift misses are new: shift now times scan_en as data with the slice inputs' -10 ps minimum,
and the ECO repairs in func only.

Top route
~~~~~~~~~

Global routing ended with no overflow (25% of the resources on M1 to M7, 5.8% on M6 and 11.8% on M7,
which carry the H-tree). Detailed routing took 1 h 35 min at 12 threads and 29.6 GB, against 2 h
44 min at 6 threads in the first pass, and its violations fell 33,973, 4,145, 2,928, 126, 23, 12, 3,
3 and 0. The repair after global routing was left with -67.4 ps on the scan enable pins of the APB
domain's registers, which the flow's own constraints time through the clk-to-apb_pclk bound while
sign-off holds scan_en in func and gives it 1666.5 ps in shift.

The picture of the top in the README is the final report's clock view (doc/images/fpi_top_clocks.png,
written by the flow's final report): the eight slice outlines, the spine's clock nets and the
H-tree's trunk down the middle of the strip.

Top sign-off
~~~~~~~~~~~~

The top's sign-off ran in three parts with their own output folders: the function checks (design,
bench, coverage, mutants), the DRC deck alone, and every other check. The last gave:

.. code-block:: text

   SIGNOFF FAIL fpi_top (not signed off): 18 passed; failed: slack, clocks, electrical, goals;
   open: ir, levels, record; not applicable: frozen, antenna, rebuilt, faults;
   not run: design, bench, coverage, mutants, drc

The clocks check failed only on its five pending rows, because port skew and clock pin slew now meet
their limits at every corner, and the rows were removed, as was the row for scan_out's output setup.
The goals check could not read the bench's figures in a run without the bench; the function run
measured 1.976 requests per cycle and a 9-cycle hit. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - top layout 1
     - top layout 2
   * - setup, func, SS
     - -127.3 ps (scan inputs of the slices)
     - -118.7 ps, 225 endpoints (rsp1_ready into the response merge)
   * - hold, FF
     - +2.4 ps
     - -17.4 ps, 63 endpoints (tok_e_in into u_slice_e0)
   * - slew over 0.32 ns at SS
     - 26 pins
     - 5 pins, and 32 scan_out ports without a buffer
   * - port skew, clock pin slew
     - 1,676 registers over at SS; 96.6 ps at TT
     - met at every corner
   * - static IR drop, VDD and VSS
     - 10.3%, 9.2%
     - 4.54%, 3.72%

The setup miss is one response path: the port's budget counts from the mean register arrival
(u_hold_buffer.g_entry[3].stored_q[78] at 490 ps), while the capturing register of
``u_response_merge.rsp_data[54]`` sits on a leaf at 386 ps, and a BUFx10 drives 44.6 fF of wire into
the last gate (0.388 ns of slew, 171 ps). The hold miss is the token port into ``u_slice_e0``: the
slice's token register sits on a leaf 70 ps after its mean arrival, and the top's repair read the
slice's views from before the ECO. The band straps cut the IR drop by more than half; the worst
points are still in the bands, at (106.245, 365.31) on VDD and (195.021, 1.62) on VSS, where the M6
pair is fed only where the strip's M5 straps cross it.

Project scripts
~~~~~~~~~~~~~~~

.. code-block:: text

   Insertion 641.2 ps (limit 595), register skew 204.8 ps (limit 100), tap spread 18.4 ps (limit 20)
   slice register      25672      453.8      541.6
   top register        14230      436.4      641.2
   FLAT TIMING FAIL (func, slow): 11 failures
   FLAT TIMING PASS (shift, slow)
   FAIL: hold spine -> u_slice_e2 -19.7 ps at u_slice_e2/u_response.credit_q[1][1]$_SDFF_PN0_/D
   BUDGET CHECK FAIL (func, slow): 698 failures
   BUDGET CHECK FAIL (func, fast): 877 failures
   assembled              196634   70782  103304   22548    11.47        23613       7.62
   CELL MIX PASS
   4807 shift cycles, chains of 59 to 4743 flops, 39958 flops in all
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted

Flat setup at SS no longer misses on the fill bus or the scan ports; what is left is the top's
response path, each slice copy's own path into way 1's address pin, and one hold path at SS from
``u_slice_e0`` into the memory unit's row registers, which arrive about 145 ps after the slices'. At
FF the spine's rsp_credit reaches ``u_slice_e2`` and ``u_slice_e3`` up to 19.7 ps too early. The taps
arrive 10 ps earlier on the west column than on the east at both corners (254.9 to 263.1 ps against
266.3 to 273.3 ps at SS), so the spread left is the columns', not the rows'.

DRC
~~~

The deck ran on 230 of the top's 1,147 windows (2,977 s at 4 threads) and found no marker in a rule
that sign-off judges; 72,840 markers lie in the 15 rules that stock blocks break too. The three rows
of the first pass (M6.W.2 at the stacks' M6 pads, M6.W.3 and M7.W.3 on the H-tree's 0.064 um wires)
failed only as stale and were removed.

What is next
~~~~~~~~~~~~

- the spine's row gates: move their clock pins up the spine's tree, so that their leaves arrive with
  the others, which also clears the insertion and skew limits
- a top ECO round (make top-eco, written but not run) for the response path, the token port's hold,
  the slew pins and buffers at scan_out[31:0]
- a second slice ECO round for the token inputs' hold and for scan_en in shift, which needs the ECO
  to time shift as well
- the band straps' feed, with M6 pairs tied to the M8 straps above them through M7
