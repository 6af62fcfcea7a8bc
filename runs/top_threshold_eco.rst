Top threshold ECO
=================

The routed top of commit e36986d (record Top layout with the port compares registered) missed
setup at SS by 45.7 ps on 28 endpoints, nearly all of them the request ports' compare registers
in the lock table and the hold buffer, and request queue clock gate enables. It also missed hold
at FF by 9.6 ps on scan inputs, clock pin slew at TT on one memory unit register, the slew limit
on two inverters, and it lacked buffers at the 32 scan outputs that leave the slices' chains.
This run replaces the top's ECO stage with flow/top/eco.tcl and signs off its result.

Cause and fix
-------------

The compare paths run 230 um from the north ports through the fan-out buffers of 43 compares.
The extracted wires read about 50 ps slower than the global route's estimate, and the clock
costs about 80 ps on these paths, so setup repair before routing aimed 25 ps above zero and
still fell short. The cells on these paths were mostly RVT and LVT. The R, L and SL flavours of
every kit cell share one footprint and pin layout (checked for all 424 pairs in the library), so
a threshold swap needs no placement and no new wire.

The earlier ECO sized cells as well. Every resized cell and its neighbours then routed again,
about 4,600 nets, and the route in place stopped twice with DRT-1231 in the lock table (record
Top layout with the lane checks). The new stage keeps the routed database and changes only:

- setup: each driver cell on a path under 10 ps at SS takes its SLVT twin, in passes until none
  is left; a swapped cell on a path under 5 ps of hold at FF goes back;
- slew: a driver over the limit takes its SLVT twin, and steps up in drive only if that is not
  enough;
- hold: an endpoint under 5 ps at FF with at least 100 ps of setup slack gets an HB1xp67 at its
  pin;
- clock pin slew: the register that sign-off named moves to the centre of its leaf;
- scan outputs: a buffer for each port whose driver is no buffer.

Only the nets of added and moved cells lose their wires.

ECO figures
-----------

Read in the ECO session against sign-off's own extraction of the base layout
(``build/fpi_top/logs/asap7/fpi_top/eco/6_0_eco.log``)::

   ECO start slow: setup -46.9 ps, hold 22.9 ps
   ECO start fast: setup 193.6 ps, hold -9.6 ps
   ECO start: 2 slew violations
   ECO setup pass 1: 133 cells to SLVT
   ECO setup pass 2: 28 cells to SLVT
   ECO setup pass 3: 6 cells to SLVT
   ECO slvt slow: setup 10.1 ps, hold 22.9 ps
   ECO setup: 167 cells to SLVT, 0 restored for hold
   ECO slew: _54947_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 251.0 ps at its worst pin
   ECO slew: _73550_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 230.9 ps at its worst pin
   ECO hold: 63 delay cells
   ECO port buffers: 32
   ECO edited fast: setup 224.3 ps, hold 5.0 ps
   ECO placement: 96 cells placed, threshold swaps aside
   ECO routing: 99 nets lose their wires

Route in place
--------------

The first try of the route stopped in its second pass on two pins that the ECO had not touched::

   [ERROR DRT-1231] Pin u_response_merge.g_lane\[0\].g_slice\[0\].u_queue.g_entry\[2\].stored_q\[18\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_distribution.g_queue\[5\].u_queue.req_word\[11\]$_DFF_P_/D does not have access point
   ECO route stopped at u_response_merge.g_lane\[0\].g_slice\[0\].u_queue.g_entry\[2\].stored_q\[18\]$_DFF_P_/SI, try 1: 159 nets around it route again
   ECO route stopped at u_distribution.g_queue\[5\].u_queue.req_word\[11\]$_DFF_P_/D, try 1: 155 nets around it route again

The second try passed that point and ran all 64 passes. Its markers fell from 6,557 to 1,185
by the fifth pass and stayed there: metal spacing 1,137 (405 on M1, 727 on M2), shorts 23, cut
spacing 15, others 10. As in the ECO of the release 1.2 rebuild, they sit between VDD or VSS and
the nets from the clock gates' roots (``clknet_0_*gated_clk``), which carry the tree's
non-default rules, at their buffers' pins. The base route left no marker on the same wires.
Sign-off's DRC deck passed this layout. The stage ran from 22:11 to 00:26 at 12 threads, most of
it in the two tries of the route.

Sign-off of the first version
-----------------------------

The first version of the stage placed each scan output buffer at its pin (BUFx2_ASAP7_75t_L).
``signoff run signoff/fpi_top.toml --record -j 10`` on its result gave SIGNOFF FAIL with 27 checks
passed and two failed::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst eco_port_buffer30805/A 0.7529 ns (at most 0.32), eco_port_buffer30806/A 0.7281 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: _43362_ and htree_row0 at 152.440 319.600 um, _43362_ and htree_row0 at 153.992 319.600 um, eco_port_net30803 and htree_row1 at 166.512 228.656 um and 1 more
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

Slack, clocks, DRC, LVS, IR drop, levels, the bench, coverage, mutants and gate-level simulation
pass. The test_mode gates of scan outputs 0 to 31 stand up to 280 um from their pins, so a buffer
at the pin takes the whole wire on its input. The second version of the stage (the committed
flow/top/eco.tcl, ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L) puts each buffer beside its gate, so that it
drives the wire. Two of the four M6 spacing markers are on those port nets beside the H-tree's row
wires. The other two are on ``_43362_`` by ``htree_row0``. The router's own check did not report
them, and why has not been found. Sign-off notes that it holds nets with a non-default rule, such
as the H-tree's, to the LEF's spacing.

.. list-table:: Routed top before and after the ECO (first version), sign-off at SS and FF
   :header-rows: 1

   * - figure
     - base layout (e36986d)
     - after the ECO
   * - setup at SS
     - -45.7 ps, 28 endpoints
     - +10.4 ps (``req0_data[19]`` to ``u_lock_table.port_group_q[0]``)
   * - hold at FF
     - -9.6 ps, 8 endpoints
     - +2.8 ps (scan input)
   * - clock pin slew at TT
     - 65.2 ps
     - 57.2 ps
   * - pins over the slew limit at SS
     - 2
     - 18 (the scan output buffers' inputs)
   * - scan outputs without a buffer
     - 32
     - 0
   * - sign-off routing check
     - pass
     - 4 M6 spacing markers
   * - cell area
     - 11,302 um2
     - 11,308 um2
   * - static IR drop
     - 1.42%
     - 1.42%
   * - leakage power at TT
     - 0.289 mW
     - 0.291 mW

The project's scripts on the same layout (``make signoff-scripts-beside``): flat timing passes in
both modes at SS and FF, ``make clock-figures`` passes (insertion 553.6 ps, register skew 96.3 ps,
tap spread 5.8 ps at SS; register skew 65.1 ps at FF), ``make cell-mix`` passes (SLVT 13.45%, hold
cells 9.29%), and the budget check fails 164 times at SS and 367 at FF.

.. image:: ../doc/images/fpi_top_threshold_eco.png
   :width: 460

*The top after the first version of the ECO, drawn by ``make top-picture`` from sign-off's export.*

Second version
--------------

The second version (commit bce1456) differs from the first only in where it places the scan output
buffers, and in their size: a BUFx4 beside each test_mode gate. Its route in place stopped at the
same two pins in the same pass as the first version's (DRT-1231), so the stop repeats from run to
run. ``make signoff`` from a clean checkout of commit bce1456 failed the top on these items, which
the pending list does not cover::

   fpi_top:electrical:slew/func/SS: 2 pins over; worst u_memory_unit.g_column[1].g_row[0].u_row.word[268]$_DFF_P_/SI 0.4265 ns (at most 0.32), hold22328/Y 0.4251 ns (at most 0.32)
   fpi_top:electrical:slew/shift/SS: 2 pins over; worst u_memory_unit.g_column[1].g_row[0].u_row.word[268]$_DFF_P_/SI 0.4265 ns (at most 0.32), hold22328/Y 0.4251 ns (at most 0.32)
   fpi_top:routing:rules/Metal_Spacing/M6: 5 in build/signoff/fpi_top/routing/violations.txt: _43362_ and htree_row0 at 152.440 319.600 um, _43362_ and htree_row0 at 153.992 319.600 um, htree_row1 and net22327 at 176.528 228.848 um and 2 more

The scan output buffers' inputs no longer appear among the slew items. The other figures of that
run are not in this record.

Causes:

- Slew: the stage moved ``word[268]`` 68 um to the centre of its clock leaf after its hold step,
  and the base layout's delay cell ``hold22328`` (HB cell) was left to drive its scan input over
  the new wire (``net22327``). The ECO session times against the base layout's extraction, so it
  does not see a wire that a move makes longer.
- M6 spacing: rerouted nets took M6 beside the H-tree's row wires, which are 0.16 um wide under
  the non-default rule ``htree``. The LEF wants 0.072 um beside a wire wider than 0.033 um on M6.
  ``net22327`` routed again because its register moved; ``_43362_`` routed again because the
  DRT-1231 retry freed every net within 2 um of the stopped pins. The router's own check reported
  none of these markers. Why it misses them has not been found.

Third version
-------------

The committed stage (``flow/top/eco.tcl``) changes six things:

- The leaf register moves before the hold step, so that any delay cell for it goes to its new pin.
  Each of its inputs that a delay cell (HB*) or a cell of the weakest drive (x1 and below) drives
  gets a BUFx4_ASAP7_75t_L beside that cell (``ECO_MOVE_BUFFER``), which then drives the wire to
  the register.
- The incremental global route routes the changed nets on M2 to M5 (``ECO_MAX_ROUTING_LAYER``),
  below the H-tree. The range goes back to M2 to M7 for the detailed route, which follows the new
  guides. The log counts rerouted nets with a guide above M5.
- Each scan output gets repeaters (BUFx4_ASAP7_75t_L) on the straight line from its buffer to its
  pin, at most 100 um apart (``ECO_PORT_SEGMENT``), since its wire of up to 280 um no longer
  runs on M6 and M7.
- A DRT-1231 retry frees the stopped pin's own net, and within 2 um (4 um on the second retry,
  6 um on the third) only nets without a non-default rule and without a guide above M5. The
  H-tree, the clock gates' root nets and nets on M6 and M7 keep their wires.
- The slew step leaves a driver on the clock network with its cell, and logs it (below).
- The incremental global route starts after the threshold swaps and the slew step, so that the
  swapped cells' nets, which keep their wires, are not dirty for the router, whose grid then ends
  at M5. A driver that the slew step gives a larger size has its pins connected again after the
  start, so that its nets are dirty and route again.

Probe at global route
~~~~~~~~~~~~~~~~~~~~~

No routed top existed for this version: the build folder did not survive a change of machine, and
both levels are being built again. A scratch copy of the stage ran its edits, placement and
incremental global route on the base top's global route database (``5_1_grt.odb`` of the
rebuild) with placement estimates in place of sign-off's extraction, the slew step's limit raised
to 1,000 ps and the hold margin set to -40 ps, so that it added 25 delay cells rather than 1,000.
It ran no detailed route. It read, at SS:

.. list-table:: Moved register u_memory_unit.g_column[1].g_row[0].u_row.word[268], placement estimates
   :header-rows: 1

   * - pin
     - driver
     - slew before the move (ps)
     - after the move (ps)
     - after its buffer (ps)
     - setup slack after (ps)
   * - SI
     - hold22328 (HB4xp67_ASAP7_75t_R)
     - 35.9
     - 312.7
     - 64.4
     - 716.6
   * - D
     - _82291_ (INVx1_ASAP7_75t_R)
     - 71.4
     - 241.2
     - 66.2
     - 426.8
   * - SE
     - place19934 (BUFx6f_ASAP7_75t_L)
     - 156.4
     - 179.1
     - 179.1 (no buffer)
     - not timed (constant)
   * - CLK
     - leaf buffer (BUFx16f_ASAP7_75t_SL)
     - 45.0
     - 20.5
     - 20.5
     - n/a

With the layer range at M2 to M5, every new net's guides lie on M1 to M3, and the port nets'
guides reach M6 and M7 only in the pin's own cell of the global route grid at the south edge,
where the 16 scan outputs on M7 have their pins. With one buffer a port, the global route's
estimate (``estimate_parasitics -global_routing``) gave up to 814.7 ps of slew at the scan output
pins, 13 of them over 320 ps. With the repeaters (31 in all), the worst of them reads 171.6 ps. The
worst pin on any changed net reads 231.6 ps: ``fill_row_data[357]``'s scan enable on net19933,
the scan enable net of the moved register, which routes again on M2 to M5. The block's layer range
read M2 to M7 again before the detailed route.

The slew step of the stage chose ``htree_root`` in this probe, since the placement estimates put
its load at 336 ps; in the probe's first run it resized that fixed buffer, and legalization then
failed on its overlap with a neighbour (DPL-0033). The step now leaves every driver on the clock
network as it is (``sta::is_clock`` on its output pin) and logs it. On the slice's tree-stage
database with placement estimates and the limit set to 25 ps, a scratch copy of the step logged 114
clock gates and clock buffers as kept and resized the data drivers; ``sta::is_clock`` agreed with
the database's clock signal type on all 3,988 buffer and inverter outputs there. A clock driver
over the limit therefore stays a miss for sign-off's electrical check.

Run on the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~

Both levels were built again from commit ef50baa in an empty build folder. The slice through its
seven ECO rounds gives SIGNOFF PASS with 30 checks (``make signoff-slice``: setup +4.5 ps at SS,
hold +3.0 ps at FF). The top's detailed route ended with 0 markers after 2 h 07 min at 12
threads.

``make top-eco`` with the stage of commit 7a62cc7 logged the same edits as the first version on
the same base layout: 167 cells to SLVT (setup -46.9 to +10.1 ps at SS in its own reading), the
two slew drivers ``_54947_`` and ``_73550_`` to their SLVT twins, the move of ``word[268]`` with a
BUFx4 after ``_82291_`` (D) and after ``hold22328`` (SI), 63 delay cells (hold -9.6 to +5.0 ps at
FF), 32 scan output buffers with 31 repeaters, 129 cells placed and 99 nets freed. The global
route ended, and 14 rerouted nets have guides above M5, all of them scan outputs whose pins lie
on M7. The detailed route stopped in its second optimization pass, about 55 minutes in, on
DRT-1231 at two pins it had not touched::

   u_response_merge.g_lane[0].g_slice[0].u_queue.g_entry[2].stored_q[18]$_DFF_P_/SI
   u_distribution.g_queue[5].u_queue.req_word[11]$_DFF_P_/D

The retry freed 158 nets around the first (1 kept its wires) and 150 around the second (5 kept).
Its first pass read about 3,000 markers at 60%. It had not ended when this record was written,
so the stage's markers, sign-off and the project's scripts are not known for it.

``ECO_ACCESS_PINS`` (mk/flow_top.mk) names these two pins, and the stage frees them and the
nets within 2 um of them, as on a first retry, before its route starts. That setting has not run.

Not run
~~~~~~~

Sign-off has not run on this version, so the electrical and routing items of the second version
(the slew of ``word[268]``'s scan input and of ``hold22328``, and the M6 spacings) are not known
for it. The risks left are the scan enable net above, the M6 and M7 via stacks at the scan output
pins, which stand 9 to 13 um east of the clock pin (M7, x 153.6 um), and further DRT-1231 stops.
