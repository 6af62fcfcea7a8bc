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
