ECO, second round
=================

Release 1.0 signs off the slice of the closure pass after one ECO round (variant ``eco``), and
sign-off finds setup -16.4 ps at SS, hold -28.6 ps at FF on 211 endpoints and -9.4 ps at TT, hold
-66.3 ps in shift from scan_en, and 6 slew pins (record Release 1.0). The top misses setup by
-118.7 ps at SS and hold by -17.4 ps at FF, with 5 slew pins and 32 scan outputs without a port
buffer. This record covers a second slice round (variant ``eco2``, ``make slice-eco2``) and the
top's ECO (``make top-eco``), both on sign-off's own extraction. Seven slice tries ran; the best
(try g) routed clean and signed off better than the first round in four of five classes but worse in
setup, so the views, the top and sign-off still read the first round's slice. Figures are the ECO's
own reading (lines ``ECO ...`` of its log) unless a line names sign-off.

Diagnosis
~~~~~~~~~

- The first round reads the flow's one extraction (``6_final.spef``) at all three corners, and its
  new global route then moves every wire. Its own final reading was setup -11.4 ps at SS and hold
  -1.7 ps at FF; sign-off read -16.4 ps and -28.6 ps on the result.
- Read with sign-off's extraction of that result at each corner (``signoff run --only parasitics``,
  41 s), the ECO's start equals sign-off: setup -16.4 ps at SS, hold +3.4 ps at SS, -9.4 ps at TT and
  -28.2 ps at FF (sign-off -28.6 ps), 6 slew pins.
- The SDC's port budgets count from the register nearest the mean clock arrival, which
  ``at_mean_arrival`` picks when the SDC is read. The first round reads the SDC before the
  parasitics. On the base route the two orders picked different registers
  (``u_miss.mreq_data[143]`` before, ``u_tracker.g_payload[7].fp_stored[34]`` after) and moved the
  worst setup slack by 1.0 ps at TT and 1.5 ps at FF. A trial of the same script on the release's
  top, with the SDC read first, read setup -88.4 ps at SS against sign-off's -118.7 ps and hold
  -31.1 ps at FF against -17.4 ps. With the SDC read after sign-off's extraction, ``make top-eco``
  read -118.3 ps and -17.3 ps, sign-off's figures (below).
- In shift, scan_en's tree reaches the nearest SE pins sooner than the clock reaches their
  registers, against the slice inputs' minimum input delay of -10 ps (sign-off -66.3 ps at FF). The
  first round holds scan_en low, as func does, and so never times these paths.

- The repair placed each delay cell at its load's cell origin. For a macro pin that is the macro's
  corner, up to 90 um from the pin: the first top run put the delay cells of the slices' token
  inputs there, which is what took its setup to -502.3 ps, and on the slice the cells for the
  macros' write data and enable pins landed far from them.
- ``find_timing_paths -slack_max`` takes the session's unit (ps), and the hold step gave it the
  margin in seconds. The step therefore found only negative slacks, and lifted those to the margin.
  The first round has this behaviour, and keeps it, so that its result stays the release's.
- OpenSTA reads a script as it runs it, so an edit of ``eco.tcl`` during a run breaks that run. Try
  d's stop after its route, on ``invalid command name`` at a line that runs elsewhere, fits an edit
  during that run, and the first start of try f stopped on an incomplete command after one. Runs
  outside ``make`` now read a copy of the script.
- A full new route after the repair lengthens the nets that the repair was judged on: try f signed
  off 110 ps worse in setup than its own reading. Routed in place, the changes must stay few: try e
  (222 cells, 2,963 nets) stalled at about 3,200 markers in the dense logic below the macros, and try
  g (144 cells, 2,488 nets) routed clean.

Changes
~~~~~~~

- ``flow/slice/eco.tcl``, each step off unless its stage sets it, so that the first round is the
  release's: ``ECO_SPEF_DIR`` reads sign-off's extraction at each corner and then the SDC;
  ``ECO_HOLD_MARGIN`` sets the hold margin (6 ps by default); ``ECO_HOLD_SETUP_CHECK`` steps a delay
  cell down in size, and takes it out, while its endpoint's setup slack is under the setup margin;
  ``ECO_SHIFT_HOLD`` frees scan_en and puts delay cells between its port and the port's buffer until
  its worst hold slack at FF and TT is over the margin (test_mode stays low, since OpenSTA passes no
  edge through a clock gate whose test enable is held at 1); ``ECO_BUFFER_OUTPUTS`` buffers each
  output port that a logic cell drives (for the top). Routed in place, cells within 2 um in the same
  row and the rows above and below a changed cell route again; should the router still stop on a
  pin without access (DRT-1231), every signal net routes again from a new global route.
- ``mk/flow.mk``: ``slice-eco-parasitics`` runs ``signoff run signoff/fpi_slice.toml --only
  parasitics -D slice_layout=eco``, and ``slice-eco2`` runs the second round on its output with
  ``ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_CHECK=1 ECO_SHIFT_HOLD=1``. Both sign-off configurations name
  the slice's layout through ``[vars] slice_layout``, which stays ``eco``.
- ``mk/flow_top.mk``: ``top-eco-parasitics`` and ``top-eco`` do the same for the top, with
  ``ECO_BUFFER_OUTPUTS=1`` for the 32 scan outputs behind the test_mode gates. Not yet run to the
  end; sign-off reads the base top.

- New steps in ``flow/slice/eco.tcl``, again off unless a stage sets them: ``ECO_PIN_LOCATION``
  places a cell at the centre of its pin's shapes; ``ECO_HOLD_CHAIN`` gives a pin up to two more
  delay cells, each checked against setup like the first; ``ECO_HOLD_SKIP`` leaves the endpoints
  that it names to a fix at their cause; ``ECO_MARGIN_FILTER`` finds every endpoint within the
  margin; ``ECO_HOLD_MARGIN_BLOCK`` sets a larger margin at the pins of hardened blocks;
  ``ECO_CLOCK_SKEW`` puts BUFx8 clock buffers in front of the registers of a leaf whose capture
  slack at SS is under ``ECO_SKEW_MARGIN``, one at a time, while the paths that those registers
  launch keep the setup margin and their hold paths stay repairable; ``ECO_SLEW_DRIVERS`` splits the
  nets of drivers over the slew limit and buffers delay cells whose outputs are; ``ECO_WIRE_BUFFER``
  names the long-wire buffer; ``ECO_PAD_NEW`` keeps a site free beside each added cell;
  ``ECO_ACCESS_RETRY`` frees the wires around a pin without access and routes again;
  ``ECO_REPAIR_ONLY`` stops after the repair with a report of the worst paths.
- ``make slice-eco2`` runs try g's settings, and ``make top-eco`` those of the top run below.

Tries
~~~~~

.. list-table::
   :header-rows: 1

   * - try
     - base
     - what happened
     - result
   * - a
     - the first round run again with the SDC after the parasitics
     - Stopped twice in the repair. Holding test_mode high left no timed path from scan_en; one
       delay cell after the port's buffer drove the whole scan enable tree (19 slew violations)
     - led to the scan_en step as described above
   * - b
     - the same
     - Sign-off's extraction of that first round read setup -54.9 ps at SS, hold -18.4 ps at FF and 71
       slew pins, against -16.4 ps, -28.6 ps and 6 on the release's. The round read setup +11.1 ps,
       hold 0.0 ps at FF and no slew pin after 89 delay cells, 15 wire buffers and 2 scan_en cells.
       The router stopped on DRT-1231 at an SE pin in its 4th iteration (348 markers), and routing every net
       again along the kept guides ended with 334 markers after 64 iterations
     - dropped; the first round keeps the release's order, and the fallback takes a new global route
   * - c
     - the release's first round
     - Sizing took setup from -16.4 to +12.7 ps; 204 delay cells then took it to -79.7 ps at SS, and
       hold at FF to -16.2 ps, with 43 slew violations: a delay cell on a long wire costs more than
       the four times its fast delay that the guard assumed
     - stopped before routing; the setup check on each delay cell followed
   * - d
     - the release's first round
     - Sizing took setup to +12.7 ps; 203 delay cells went in and 1 came out again for setup; 2
       scan_en cells took its hold from -65.8 to +15.2 ps. Final reading: setup +14.2 ps at SS, hold
       -16.2 ps at FF on endpoints that the guard left, 43 slew violations; 210 cells added, 26
       resized, 245 moved, 3,174 nets to route again. The router stopped on DRT-1231 at
       ``u_fill.install_data[159]`` SE in its 2nd iteration (3,152 markers). The new global route had
       no overflow after 28 extra iterations, but the detailed route stayed at 3,154 markers from its
       10th to its 64th iteration, 15 of them M1 spacing, which no route makes
     - stopped at the end of the route; the moved cells, not the wires, come next
   * - e
     - the release's first round
     - Delay cells at their pins, up to three a pin, padded. Sizing +12.7 ps, 5 wire buffers, 215
       delay cells (1 out again for setup), 2 scan_en cells (hold +18.7 ps). Reading: setup +15.8 ps,
       hold +18.0, +6.5 and -16.2 ps at SS, TT and FF, no slew pin; 222 cells added, 26 resized, 5
       moved, 2,963 nets to route. The router stopped on DRT-1231 at the same SE pin; with the wires
       of 27 nets around it taken out it ran on, but stayed at 3,246 markers in its 7th iteration,
       most of them M2 to M4 shorts and end-of-line rules in the logic below the macros (x 70 to
       100 um, y 0 to 40 um)
     - stopped in the 8th iteration
   * - f
     - the release's first round
     - The same repair, then every net routed again from a new global route, as the first round
       does. Routed to 0 markers. Sign-off (``-D slice_layout=eco2``): setup -94.2 ps at SS on 15
       endpoints (way 2's ce_in), hold -5.5, -11.2 and -17.8 ps at SS, TT and FF (128 endpoints at
       FF), shift as func, 57 slew pins at SS
     - dropped: setup and slew far worse than the first round's
   * - g
     - the release's first round
     - As e, with the token stage's endpoints left out of hold repair (their cause is the token
       register's late leaf), routed in place. 137 delay cells, 2 scan_en cells; reading: setup
       +15.8 ps, hold +13.4, -3.4 and -28.2 ps at SS, TT and FF; 144 cells added, 2,488 nets. Routed
       to 0 markers in 14 iterations. Sign-off: setup -58.7 ps at SS on one endpoint (way 2's ce_in,
       behind a delay cell that legalisation put 12 fF of wire away), hold -3.1 ps at TT (2 token
       scan inputs) and -25.8 ps at FF (87 token inputs), shift as func, 3 slew pins (delay cell
       outputs, 0.356 ns)
     - best try; not taken, because its setup miss is worse than the first round's and the top was
       already repaired against the first round's views

Against the first round's sign-off (record Release 1.0), try g gives:

.. list-table::
   :header-rows: 1

   * - sign-off row
     - first round (release)
     - try g
   * - setup/func/SS
     - -16.4 ps, 1 endpoint
     - -58.7 ps, 1 endpoint
   * - hold/func/TT
     - -9.4 ps, 10 endpoints
     - -3.1 ps, 2 endpoints
   * - hold/func/FF
     - -28.6 ps, 211 endpoints
     - -25.8 ps, 87 endpoints
   * - hold/shift/FF (scan_en)
     - -66.3 ps, 278 endpoints
     - the func figure; scan_en met
   * - slew/func/SS
     - 6 pins
     - 3 pins

Top ECO
~~~~~~~

The first ``make top-eco`` ran on the release's top (12 threads) and was stopped before routing.
Its start equalled sign-off (setup -118.3 ps at SS, hold -17.3 ps at FF, 5 slew pins), sizing
gained nothing on the response path, and after 35 output buffers and 63 delay cells setup at SS
read -502.3 ps with 69 slew and 16 capacitance violations. The delay cells of the slices' token
inputs had gone to the slices' corners (see the diagnosis), and the output step had buffered three
ports besides the 32 scan outputs.

The worst setup path, as run 2 below read it after its wire buffer, starts at rsp1_ready (0.45 ns of input budget, counted from the register
nearest the mean clock arrival at 489.5 ps) and runs through the response merge's enable logic to
``u_response_merge.rsp_data[54]``, whose leaf arrives at 388.2 ps:

.. code-block:: text

     1   17.07   24.78   28.24 1396.83 ^ place14213/Y (BUFx10_ASAP7_75t_SL)
     1   15.29   57.17   70.53 1467.36 ^ eco_wire_buffer30742/Y (BUFx4_ASAP7_75t_L)
     1    0.60   23.95   22.76 1490.12 v _78595_/Y (AOI21x1_ASAP7_75t_SL)
                 23.95    0.04 1490.16 v u_response_merge.rsp_data[54]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    ...
     1    0.77   10.41   21.92 1473.33 ^ leaf_delay_33/Y (BUFx8_ASAP7_75t_L)
     6    6.08   17.88   25.42 1498.75 ^ leaf_delay_272/Y (BUFx8_ASAP7_75t_L)
                 17.92    0.41 1499.16 ^ u_response_merge.rsp_data[54]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -45.78   slack (VIOLATED)

So the miss is the port budget's 100 ps between the reference register and these early leaves, plus
a long wire. Eight repair-only runs (``ECO_REPAIR_ONLY``, 4 threads, numbered 2 to 9 after the first
run) judged the fixes before any routing:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS
     - hold at FF
     - slew pins
   * - 2
     - delay cells at their pins, scan outputs only, clock delay on failing leaves
     - -45.8 ps
     - +0.2 ps
     - 2
   * - 3
     - BUFx12f for long wires
     - -41.8 ps
     - +0.2 ps
     - 2
   * - 4
     - scan inputs left out of the clock step's hold check
     - -18.3 ps
     - +0.2 ps
     - 2
   * - 6
     - every hold path that a delay cell can mend left out of that check
     - +3.7 ps
     - +0.2 ps
     - 2
   * - 7
     - driver pins over the slew limit split like long wires; up to three clock passes
     - +3.7 ps
     - +0.2 ps
     - 0
   * - 8
     - clock step aims at 25 ps, hold margin 30 ps at the slices' pins
     - +3.7 ps
     - +0.2 ps
     - 0
   * - 9
     - margins given in ps
     - +10.0 ps
     - +8.0 ps
     - 1 (a delay cell's output)

Run 5 crashed on path ends that a later slack query had freed. Run 8 changed nothing, which showed
that the clock step and the hold step filtered their margins in seconds. In run 9 the clock step put
52 buffers on 38 leaves, and 309 delay cells met hold with the margin. The slices' pins get 30 ps,
because flat timing read the credit paths into ``u_slice_e2`` 17 ps worse than the slice's timing
view did (-19.7 ps against -2.7 ps at FF). The gap is not the extraction: a fast view written from
sign-off's FF extraction (``VIEW_SPEF``) is byte for byte the view that the flow's extraction gives.
The view's constraints are single values, so the likely cause is the 5% OCV that flat timing puts on
the slice's own clock and data paths (about 8 ps on its 160 ps insertion at FF); this was not
checked further. A buffer after each delay cell over the slew limit was
the last step added.

The ECO run itself (``make top-eco``, 12 threads, against the first round's slice views) read:

.. code-block:: text

   ECO clock delay: 52 buffers on 38 leaves
   ECO skewed slow: setup 10.0 ps, hold -64.1 ps
   ECO output ports: 32 buffers
   ECO hold: 309 delay cells, 0 taken out again for setup
   ECO delay cell outputs: 1 buffers
   ECO final slow: setup 10.0 ps, hold 14.8 ps
   ECO final typical: setup 156.4 ps, hold 15.7 ps
   ECO final fast: setup 222.5 ps, hold 8.0 ps
   ECO final: 0 slew and 0 capacitance violations
   ECO cells: 399 added, 257 resized, 0 moved
   ECO nets: 9797 rerouted, 0 marker sources in the base route

The route in place began with 27,604 markers after its first iteration and 2,600 after its second
(29 and 25 minutes). In its third the router stopped on DRT-1231 at the D pin of
``u_memory_unit.g_column[0].g_row[3].u_row.word[157]``. The retry took the wires of 37 nets around
that pin out and started the route again from its first iteration (30,511 and 5,237 markers), and
stopped in the same iteration at the D pin of ``u_memory_unit.g_column[1].g_row[0].u_row.word[175]``.
The run was stopped there, after about two hours of routing at up to 33.2 GB (12 threads), so the
top has no ECO result that sign-off reads. A copy of the ECO script that stops after placement
(run ``ecodiag``, 4 threads) shows no cell of the ECO within 3 um of either register, and neither
register moved; the D net of ``word[175]`` runs 76 um from its driver ``place17397``, as in the base
route. Why their pins lost every access point was not found. Each stop throws the router's work
away, so the next try must either route fewer nets in place (the neighbour rule of 2 um and one row
took 6,028 cells' nets in) or find the cause before the route starts.

Sign-off of the first round again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new bench runs, ``make signoff-slice`` on the first round's slice (8 threads) gave SIGNOFF
OPEN with 27 checks passed and the release's figures line for line (setup -16.4 ps, hold -66.3 ps
in shift, cell area 2,496.3 um2). The mutant checks caught 28 of 30 (all) and 17 of 20 (control),
against 26 and 17 in the release run: the directed run ``directed_miss`` now kills 25, and the token
bench kills 12. By the design's own bench alone, which is what binds at a release, they are 90.0%
and 85.0%.

What is next
~~~~~~~~~~~~

- A third slice round on try g, routed in place: size or buffer the delay cell in front of way 2's
  ce_in and the three delay cells over the slew limit, with each new net judged on the wire that
  legalisation gives it rather than none.
- Fix the token inputs' hold at its cause: the token register's leaf arrives 70 ps after the
  slice's mean at FF. Either hang the token stage on an earlier leaf, or derive the token budgets
  from the sending slice's guaranteed change after its own mean (record Release 1.0 gives 59 ps from
  the launching register's clock at FF, which the budget check compares against the mean).
- Move the views, the top and ``[vars] slice_layout`` to a round that beats the first on every row,
  and repair the top against those views.
- Route the top's ECO without the router's stop on pins that lose their access points, or with
  fewer changed nets (9,797 in the run above).
