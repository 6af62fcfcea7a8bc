Top ECO and supply patch
========================

The top of release 1.0, with the slice of the fifth ECO round merged in, signs off with setup at
-118.7 ps (one response path), hold at -17.6 ps at FF (token ports into u_slice_e0), 5 slew pins, 32
scan outputs without a buffer and a static drop of 4.53% on VDD and 3.72% on VSS (record ECO, third
round: the top on the new slice). This record covers the top's ECO stage with the leaner settings
(``make top-eco``, variant ``eco``), the supply patch on its result (``make top-pdn``, variant
``eco_pdn``) and their sign-off. Figures are the ECO's own reading (lines ``ECO ...`` of its log)
unless a line names sign-off. The ECO and the patch used 12 threads.

ECO stage
~~~~~~~~~

The stage starts from sign-off's own extraction of the base layout at SS, TT and FF and the
slice's final views. Its settings follow the one repair-only reading of record ECO, third round
(variant ``eco_lean``), with two changes: endpoints under 4 ps of hold slack are lifted to the
margin (``ECO_HOLD_FILTER=4``) in two passes, and the settings are part of the stage's stamp.

- First run, with sizing left out (``ECO_SKIP_SIZING=1``), stopped by hand before routing: the
  clock delay step met new setup misses of up to -45.7 ps at SS on other endpoints (the hold
  buffer's release registers, ``leaf_branch_31`` and others), which the sizing step had mended in
  the repair-only reading, put 112 clock delay buffers on 57 leaves and ended at -52.0 ps with 17
  slew pins. Sizing moves the worst slack by 0.1 ps only, but not the others. The stage keeps it.
- Second run: start -118.3 ps at SS and -17.5 ps at FF with 5 slew pins (sign-off: -118.7 and
  -17.6 ps); 5 long-wire buffers; 51 clock delay buffers on 37 leaves (setup +13.3 ps, hold -64.1 ps
  at SS); 32 scan-output buffers; 126 delay cells; final setup +13.3 ps at SS, hold +13.3, +11.2 and
  +4.3 ps at SS, TT and FF, no slew pin; 214 cells added, 268 resized, 7,507 nets routed again (5,408
  cells beside changed ones).
- The second run's route in place stopped in its second optimization iteration on
  ``u_memory_unit.g_column[0].g_row[3].u_row.word[157]$_DFF_P_/D`` and
  ``u_response_merge.rsp_data[33]$_DFFE_PP_/SE``, both without an access point (DRT-1231). Its
  first retry freed 24 nets around the first pin and stopped again at the second, and its second
  and third retries took out 0 wires: every net around that pin, its own scan enable net too, has
  more than 8 pins and was kept. It was stopped by hand in its third retry.
- Third run (``make top-eco``, the settings of ``mk/flow_top.mk``): the same edits, since the
  stage's steps are deterministic, and so the same ECO figures as the second run. Before its route,
  the nets of the two pins above and of their neighbours route again from the start
  (``flow/top/eco_free_pins.txt``, 30 nets), and a stop would free every pin that it names with its
  own net (``ECO_ACCESS_OWN_NETS``). The supply feeds of ``flow/top/pdn_feeds.tcl`` join the grid
  before the route (``ECO_PDN_FEEDS``): 336 slice feeds, 124 band bars, 286 stubs, 24 rail straps
  with 714 joins and the north band's VDD gap; 530 signal nets beside them route again (429 by M4,
  73 by M7, 28 by M6). The route in place took 1 h 14 min in 7 iterations (15,658, 1,622, 1,377,
  27, 2, 2 and 0 violations) with no stop; 0 antenna violations.

The stage first applied the feeds in a stage of their own after the ECO (``flow/top/pdn_patch.tcl``),
which would have routed a second time; with the feeds in the ECO's own route the top routes once.
``pdn_patch.tcl`` stays for ``make top-pdn-count``.

Sign-off of the ECO's result and the clean-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fpi_top.toml --record`` on the variant ``eco`` (8 threads) gave SIGNOFF FAIL
with 23 checks passed. Timing, electrical and IR passed for the first time at the top, each failing
only on its pending rows, which asked to be removed:

- setup +8.0 ps at SS (``u_ingress0.main_q[6]`` to the distribution queue 7's write slot), the
  response path +145.6 ps at TT; hold +14.7, +11.6 and +4.2 ps at SS, TT and FF in func and +1.7 ps
  at FF in shift (``scan_in[30]`` to ``u_slice_e3``)
- no slew or capacitance pin over its limit (worst slew 0.316 ns against 0.32 ns at SS); every port
  has a buffer
- static drop 1.73% on VDD (12.1 mV at output1395, south band, x 197.2 um) and 1.56% on VSS (10.9 mV
  at output1275), against 2%
- clocks: port skew 47.8 ps at SS against 55.6 ps, clock pin slew 57.7 ps at TT against 60 ps

It failed on:

- lvs and routing: VDD shorted to VSS on M7 at (102.30, 364.29) um. Band bars at the stubs, 0.544 um
  wide, are placed for each rail without regard to the other's, and 10 VSS bars overlapped VDD bars
  in the token spans of both bands.
- drc: 14 ``M7.AUX.3`` (M7 may not bend), 6 ``M7.W.2`` (M7 wider than 0.64 um) and 6
  ``V7.S.1-2-3`` (V7 cuts 45 nm apart) markers in the windows that the deck ran, all in the north
  band's east span where those bars overlapped, the last where one of them reached a stack of a
  slice's VSS pin at 186.78, 361.4 um.
- routing: one M7 spacing marker between ``clknet_0_htree_spine2`` and ``htree_centre`` at 153.07,
  153.49 um. The ECO's route moved the spine net, a net of the H-tree's non-default rule, up to M7
  beside the trunk, with a VIA67 0.021 um from it where 0.072 um is asked; net16575 and net16793 had
  taken its straight M6 path. The router's own last check reported 0 violations.

The clean-up stage (``make top-eco-clear``, ``flow/top/feeds_clear.tcl``, variant ``eco_clear``)
takes out each VSS bar within 0.05 um of VDD on M7 with its feed vias (10 bars, 30 vias) and then
checks M3 to M7 and their cuts for a VDD shape within 0.05 um (0.03 um on M3) of a VSS shape, which
found none. A check of every band bar against the grid's own V6, M7 and V7 shapes (written for this
stage and run by hand on its result) found no further bar to take out, so it was not kept. A
route in place of the spine net and the two nets beside it was started in the same stage and
stopped after its first two iterations (539 router markers in the first, on M1 and M2 mostly) for
the session's time; the marker stays open in ``signoff/pending``.

Sign-off of the clean-up's result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fpi_top.toml --record`` on the variant ``eco_clear`` (8 threads, 53 minutes)
gave SIGNOFF FAIL with 28 checks passed and frozen, antenna, rebuilt, faults and record not
applicable; the run wrote its 15 main figures to ``runs/signoff.csv``. The one failure is the M7
spacing marker of the spine net above. Its row in ``signoff/pending`` was written while the run
was going, after it had read the list.

- slack: setup +8.0 ps at SS, hold +14.7, +11.6 and +4.2 ps at SS, TT and FF in func, +1.7 ps at FF
  in shift (``scan_in[30]`` to ``u_slice_e3``)
- electrical: no pin over its slew or capacitance limit; every port buffered
- IR: 1.73% on VDD (12.1 mV at output1395, south band, x 197.2 um), 1.56% on VSS (11.0 mV at
  output1275)
- LVS and routing: no short, no open; DRC: the deck's 258 rules with no marker beyond a stock block's
- clocks: port skew and clock pin slew met (57.7 ps at TT); 68,096 placed cells, 10,877 um2

The project's scripts on this layout (``make flat-timing clock-figures budget-check cell-mix
scan-shift views``, run while sign-off's later checks were still going):

- flat timing: setup met at SS in both modes (worst +6.2 ps inside the slices, ports +12.5 ps,
  -124.0 ps before); hold at FF spine to u_slice_e0 -4.4 ps (-4.8 ps before), scan_out[33] -2.9 ps
  in shift (-2.3 ps before), hold at SS from u_slice_e0 into the memory unit -13.0 ps (-14.4 ps
  before); the token ports into the slices meet hold (-8.9 and -5.9 ps before)
- clock figures: insertion 640.3 ps, skew 201.1 ps at SS and 137.4 ps at FF, tap spread 18.3 ps
- budget check: 697 failures at SS and 1,565 at FF
- cell mix: PASS, SLVT 11.54% (slice 12.95%, top 8.83%), hold cells 8.06% of cell area (slice 8.12%,
  top 7.94%), 198,872 cells in all
- scan shift: PASS, 36 of 36 chains traced and shifted
- views: 27 files

Wire edit on the H-tree's spine net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's route had taken ``clknet_0_htree_spine2`` from the M6 track at y 153.424 um to the one
at y 153.552 um over 0.128 um of M7 at x 153.040 um, with a VIA67 at each end. The upper via's M7
shape ends 0.021 um from ``htree_centre`` (0.16 um wide on M7, which asks 0.072 um). The base
layout's route of the same net made that step on M5: its M5 wire at x 152.700 um ran on to
y 153.552 um, where the M6 wire at y 153.552 um began. The two nets beside it, ``net16575`` and
``net16793``, have the same wires in both layouts, and in the ECO's result no other net has a shape
on M5 at x 152.700 um between y 153.107 and 153.637 um, nor on M6 at y 153.552 um between x 152.684
and 153.024 um.

The clean-up stage (``make top-eco-clear``) now ends with the wire edits of
``flow/top/eco_wire_edits.txt`` (``flow/common/wire_edit.tcl``), which give the net the base
layout's route for that step: the M5 wire and its VIA56 go up to y 153.552 um, the M6 wire at
y 153.552 um starts at x 152.700 um, and the M6 piece at y 153.424 um, the M7 piece and both VIA67
are taken out. The script reads the net's route from the DEF that the block writes, replaces the
listed elements, writes the wire again on the net's non-default rule, and stops unless the DEF
written afterwards gives back the same elements. It also stops on an element that the route does
not hold exactly once. ``make scripts-selftest`` runs it on a one-net DEF
(``tests/cases/wire_edit.def``): the good case gives the M5 step and no M7, an edit written for
another route fails with "appears 0 times in its route", and an edit that the DEF writer spells
otherwise fails with "reads back otherwise". On the ECO's result it rewrote the net's 36 elements
in under 10 seconds.

.. image:: ../doc/images/fpi_top_spine2_eco.png
   :width: 450
   :alt: M6 and M7 around the spine net's step before the edit: a short M7 piece beside the wide trunk

.. image:: ../doc/images/fpi_top_spine2_eco_clear.png
   :width: 450
   :alt: the same window after the edit: the M6 wire at y 153.552 um runs straight and no M7 piece is left

*M6 (green) and M7 (red) from x 152.5 to 154.3 um and y 153.0 to 153.8 um; the wide M7 wire is
htree_centre. Above, the ECO's route: the spine net steps from the lower M6 wire to the upper one
through the short M7 piece beside the trunk. Below, after the edit: the step is on M5 (not drawn)
at the left, and the upper M6 wire starts there. Drawn from each variant's 6_final.def with*
``klayout -zz -rd def=... -rd layers=M6:40b040,M7:d04040 -rd solid=1 -rd box=152.5,153.0,154.3,153.8
-rd width=900 -rd height=400 -r scripts/layout_picture.py`` *(LEF views of the kit and the slice).*

Sign-off of that result (``signoff run signoff/fpi_top.toml --record``, variant ``eco_clear`` after
the wire edit, 8 threads, 41 minutes) gave SIGNOFF PASS with 29 checks passed and frozen, antenna,
rebuilt, faults and record not applicable. The run wrote its figures to ``runs/signoff.csv``; the
pending row of the M7 marker had been taken out before it started.

- routing: 6 of 6 items passed, no marker between two nets
- slack: setup +8.0 ps at SS, hold +14.8, +11.5 and +4.2 ps at SS, TT and FF in func, +1.8 ps at
  FF in shift
- IR: 1.73% (12.1 mV); DRC: no marker beyond a stock block's; LVS: 7 of 7 items passed
- clocks: 16 of 16 items passed, clock pin slew 57.7 ps at TT

Flat hold edits
~~~~~~~~~~~~~~~

``make flat-timing`` on the ECO with the supply feeds failed hold in three places that sign-off
passed (figures above): sign-off reads the slices through their timing views. Each miss was read on
its worst path in a flat session on the same parasitics (both netlists, each slice copy with its
own extraction):

- SS, func: 15 row registers of the memory unit's column 1, row 0 missed hold from ``u_slice_e0``,
  worst -13.0 ps at ``word[274]``, and 29 lay under +5 ps. The slice's register launches at
  428.2 ps and the data takes 166.5 ps to the D pin; the row register's clock comes at 610.6 ps,
  148 ps after the H-tree leaf, through the row gate (ICGx1) and three levels of BUFx8, all LVT.
  The same paths meet hold at FF (+16.7 ps), and setup on the D pin has +315.1 ps at SS.
- FF, func: five location bits of ``u_slice_e0``'s tracker missed hold from distribution queue 4's
  request words, worst -4.4 ps; each path is one RVT inverter from its launching register (LVT) to
  the slice's pin.
- FF, shift: ``scan_out[33]`` -2.9 ps at the port, behind the chain's last register, an LVT
  inverter and the port's LVT buffer.

Delay cells would need a route in place of the top (1 h 14 min for the ECO's). A swap between
threshold flavours keeps the outline and the pins, and so every wire. Each what-if run replaced the
cells in flat sessions (``replace_cell``) and printed the flat-timing script's own table:

- Run A: the row's gated tree in SLVT, the inverter and port buffer of ``scan_out[33]`` in RVT, and
  the three launching registers of the FF misses in RVT. Func at SS: PASS, ``u_slice_e0`` to the
  spine +25.1 ps. Func at FF: PASS, the spine to ``u_slice_e0`` +2.0 ps. Shift at FF: the session
  stopped on an error of the what-if script itself, before any table.
- Run B: the same edits as a list. Shift at FF: PASS, ``scan_out[33]`` +1.9 ps. Shift at SS: PASS.
  Clock figures at SS: insertion 601.1 ps (640.3 before), register skew 161.9 ps (201.1 before),
  the latest pins still in that row.
- Run C: B and the H-tree leaf buffer ahead of the row gate (``clkbuf_leaf_3_htree_spine2``, which
  also drives the gates of fill row 1 and two response queue entries) in SLVT. All four flat runs
  PASS: inside the spine setup +7.7 ps at SS and hold +3.0 ps at FF (``fill_row_data[83]``, scan
  input), the other tables as in run A. Clock figures at SS: insertion 590.7 ps against 595 ps,
  register skew 151.5 ps.

Register skew stays open: the row's own registers spread from 474.2 to 590.7 ps at SS in run C, more
than the 100 ps that the specification allows across the die, so no swap of the row's tree closes
it. The cause is the balance of that tree's leaves, and a new tree for the row needs a route.

The stage ``make top-eco-flat`` (``flow/top/flat_hold.tcl``, variant ``eco_flat``) applies the
edits of ``flow/top/flat_hold_edits.txt`` (run C) to the ECO's result: a ``tree`` line swaps a clock
gate and every buffer that drives loads below it, a ``swap`` line one cell, each checked for the
same outline and pin shapes, and a ``delay`` line would add a delay cell and route its nets. It
swapped 34 cells, added none and left every wire as it was; the clean-up stage reads its result.

Sign-off of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco-clear`` then ran the clean-up and the wire edit on the swapped result, and
``signoff run signoff/fpi_top.toml --record`` on it (8 threads, 46 minutes) gave SIGNOFF PASS with
29 checks passed and frozen, antenna, rebuilt, faults and record not applicable. This run's figures
replaced those of the wire edit's run in ``runs/signoff.csv``.

- slack: setup +8.0 ps at SS, hold +11.4, +4.9 and +3.9 ps at SS, TT and FF in func, +1.6 ps at FF
  in shift
- electrical: no pin over its slew or capacitance limit; every port buffered
- IR: 1.73% on VDD (12.1 mV) and 1.56% on VSS (11.0 mV)
- DRC, LVS and routing passed: no marker beyond a stock block's, no short, no open, no marker
  between two nets
- clocks: 16 of 16 items passed, clock pin slew 55.9 ps at TT; 68,096 placed cells, 10,877 um2

The project's scripts on this layout (``make flat-timing clock-figures budget-check cell-mix
scan-shift``, run beside sign-off's later checks, 3 threads a session):

- flat timing: PASS in func and shift at SS and FF. Setup: worst +6.2 ps inside the slices at SS.
  Hold: worst +0.2 ps inside the slices at FF (a scan input of ``u_slice_e3``'s tracker, as before),
  +2.0 ps from the spine into ``u_slice_e0``, +1.9 ps at ``scan_out[33]`` in shift and +10.2 ps at
  SS
- clock figures: insertion 590.6 ps against 595 ps and tap spread 18.3 ps (met); register skew
  151.4 ps at SS and 137.4 ps at FF against 100 ps (open)
- budget check: 697 failures at SS and 1,565 at FF, as before the swaps
- cell mix: PASS, SLVT 11.55% (slice 12.95%, top 8.87%), hold cells 8.06% of cell area (slice
  8.12%, top 7.94%), 198,872 cells in all
- scan shift: PASS, 36 of 36 chains traced and shifted

Register skew by leaf
~~~~~~~~~~~~~~~~~~~~~

``make clock-leaves`` (``scripts/clock_leaves.tcl``, a report, not a check) lists the top's own
registers on ``clk`` by leaf driver, in the same flat session as the clock figures, on the final
layout's sign-off extraction (``build/scripts/clock_leaves_slow.txt`` and ``_fast.txt``). It
corrects one reading above: the row's registers at 474.3 ps are its two control registers
(``valid`` and ``slice_ready``), which the row gate does not gate. They hang on a clock delay
buffer of the ECO. The row's gated words spread over 28.8 ps, from 561.8 to 590.6 ps. The row gate's
own clock pin is at 401.7 ps, so the words come 160 to 189 ps after it, through the gate and three
levels of BUFx8 in SLVT. The slices' registers lie at 455.3 to 540.6 ps at SS and at 317.9 to 401.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - top registers on clk (14,230)
     - SS
     - FF
   * - earliest (leaves behind the spine branch's leaf buffers, ``leaf_delay_*``)
     - 439.2 ps
     - 264.3 ps
   * - under 450 ps at SS
     - 777
     -
   * - bulk, in 10 ps bins
     - 440 to 550 ps: 13,899
     - 270 to 330 ps: 13,826
   * - fill row 0, its leaf 23 (5 registers)
     - 559.0 to 566.1 ps
     - 336.8 to 343.1 ps
   * - memory unit column 1, row 0, gated words
     - 561.8 to 590.6 ps
     - 345.8 to 373.2 ps

Three causes follow:

- At SS the row's gated words lie up to 35.3 ps past 555.3 ps, the latest arrival that the slices'
  earliest register (455.3 ps) leaves within 100 ps. They come at least 160 ps after the row
  gate's clock pin, so a swap cannot bring them in; the gated tree itself must be shorter.
- Without that row and fill row 0's leaf 23, the spine's registers still span 440 to 550 ps at SS.
  That is 110 ps, more than the limit. The leaves that the tree builder hung on each tap's branch
  are balanced only to within that span. The earliest hang on the leaf buffers that
  ``flow/top/spine_balance.tcl`` added after the tree. It balanced them on placement estimates
  with a 15 ps tolerance, and on the routed wires they come 40 to 50 ps ahead of the slices' mean.
- At FF most of the spine's registers (270 to 310 ps) lie ahead of the slices' registers (317.9 to
  401.6 ps). The budget check reads the spine's mean at 257.2 ps against the slices' 293.6 to
  310.4 ps at FF (482.8 against 483.7 to 504.0 ps at SS). The spine's branches were balanced to
  the slices at SS, but they scale with the corner otherwise than the slices' own trees do. The
  script's traces show it stage by stage (``CLOCK_TRACE`` set to the four registers of the
  reports' trace sections: one in ``u_slice_e0`` at the slices' mean, the notice arbiter's
  ``grant_fill_lock[0]``, distribution queue 0's ``read_slot_q[2]`` and the row's ``word[274]``):

  - In ``u_slice_e0``, from the first buffer behind the slice's clock pin to a register at the
    slice's mean: 241.7 ps at SS and 173.7 ps at FF (ratio 0.72). These are BUFx16f in SLVT with
    long wires between the stages.
  - In the spine, from the tap buffer ``htree_spine1_buffer`` to a register of the notice arbiter:
    201.8 ps at SS and 116.6 ps at FF (ratio 0.58). These are BUFx8 and BUFx12f in LVT, with
    short wires.

  A spine register balanced to the slices' mean at SS therefore comes about 48 ps ahead of it at FF.

The next attempt therefore needs a new tree for the spine, not an ECO of the routed one. It
would balance the spine's branches to the slices' registers at both SS and FF. Their stages would
scale as the slices' own trees do (the same cells and comparable wire between stages), and each
row gate's tree would be built to that target. That
means a new clock tree stage and route for the top, and the slice port budgets follow it (class of
the budget check).

Weaknesses of these stages:

- The wire edits name the exact elements of one route. Any change upstream of the clean-up stage
  that moves the spine net's wires makes the stage stop, and the edits must then be read again
  from sign-off's routing check.
- The swaps were chosen on flat what-if runs on the parasitics of the layout before them. A swap
  changes no wire, and the flat runs on the final layout (with the wire edit, extracted again) came
  within 1.5 ps of run C's tables, but a later route would need the what-if runs again.
- ``flow/top/flat_hold.tcl`` shares the shape of its route-and-write tail with
  ``flow/top/pdn_patch.tcl``, and its pin and instance look-ups share one shape (``duplicates
  --change``). They stay as they are, since the signed-off layout was built with them; the delay
  cell branch of the stage has not been run.
