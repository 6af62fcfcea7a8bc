ECO, third round
================

The slice of release 1.0 is its first ECO round (variant ``eco``). Its second round (variant
``eco2``, try g of record ECO, second round) routed clean and signed off better on hold and slew, but
missed setup by 58.7 ps at way 2's ce_in and still missed hold on 87 token inputs (-25.8 ps at FF).
This record covers the split of the token bus's hold margin between sender and receiver, a third
round on the second (variant ``eco3``, ``make slice-eco3``), a fourth on the third (``eco4``) and a
fifth on the fourth (``eco5``), each on sign-off's own extraction of the round before, and the
sign-off of the fifth, which passes. Figures are
the ECO's own reading (lines ``ECO ...`` of its log) unless a line names sign-off. Every run used 8
threads.

Diagnosis
~~~~~~~~~

- Token inputs. In sign-off of the second round, tok_in[105] missed hold at FF by 25.8 ps: its
  register hangs on ``clkbuf_leaf_22_clk_regs``, which arrives 68 ps after the register that the
  port budgets count from (0.2305 ns against 0.1621 ns), because that leaf's input wire from
  ``clkbuf_2_2_0_clk_regs`` is long. Other token registers hang on leaves at or after the mean
  (``clkbuf_leaf_24_clk_regs``, 8 ps after it). The input budget (-10 ps) let the input change
  before the mean, so the receiver paid for the whole margin.
- The sender guarantees more than the budget asked of it. Read with OpenSTA on sign-off's FF
  extraction of the second round, the earliest token output (tok_out[16]) changes 77.8 ps after the
  reference register's clock (0.2400 ns against 0.1621 ns, with the early derate on the launch),
  and the output check had 37.8 ps of slack on its -30 ps budget. At TT and SS the same outputs had
  61.2 and 100.7 ps. Every token input but the first of each column is such an output, and flat
  timing of the closure pass found no miss on the token bus between slices.
- ce_in. The setup miss at way 2's ce_in (-58.7 ps) came from ``eco_hold_975392``, an HB2xp67 that
  the second round added for hold and that legalisation put 12 fF of wire from the pin (0.205 ns of
  slew, 180 ps of delay). The pin's hold slack at FF was 79 ps with the cell. The third round's
  sizing step alone swapped it for a BUFx2 (setup -58.7 to +13.5 ps), so the new step for delay
  cells of earlier rounds (``ECO_DELAY_FIT``) found nothing left to do.
- rsp_credit. rsp_credit[1] missed hold into ``u_response.credit_q[1][1]`` by 13.1 ps at FF, and
  the register's D pin had 59.5 ps of setup slack at SS from the internal read path, under the
  85 ps that the guard asks for a delay cell there. The port's own path to the gate that merges the
  two has setup slack to spare.

Changes
~~~~~~~

- Token budgets (``constraints/fpi_slice.sdc``, ``signoff/fpi_slice.toml``, specification, Slice
  port budgets): tok_out's minimum output delay is -60 ps, a guarantee that the output changes no
  sooner than 60 ps after the mean arrival, and tok_in's minimum input delay is +20 ps, the same
  guarantee less the 40 ps of tap spread and OCV that every other pair of budgets keeps. The flow's
  own mode and the first two ECO rounds (``ECO_TOKEN_RECEIVER_MARGIN``) keep the earlier budgets, so
  that their results stay as they were.
- ``flow/slice/eco.tcl``, new steps, off unless a stage sets them: ``ECO_DELAY_FIT`` steps a delay
  cell of an earlier round down in size, or takes it out, while its loads miss the setup margin;
  ``ECO_HOLD_PATH`` gives a hold miss whose endpoint has no setup room for a delay cell its cell at
  the input pin nearest the start of its worst hold path that has the room (the launch clock's tree
  is not part of that path); ``ECO_KEEP_CLOCKS`` and ``ECO_NEIGHBOUR_MAX_PINS`` leave the wires of
  a neighbour's clock nets and of its nets with more pins than the limit; ``ECO_HOLD_FILTER`` takes
  every endpoint under that slack (ps) and lifts it to the margin; ``ECO_HOLD_PASSES`` repeats the
  hold step; ``ECO_HOLD_PORT_FIRST`` sends a miss whose worst path starts at an input port to the
  path step, so that one cell near the port serves every register that it reaches;
  ``ECO_SKIP_SIZING`` leaves out the sizing step; ``ECO_SLEW_LIMIT`` and ``ECO_SLEW_UPSIZE`` set a
  tighter slew limit and step drivers up before a wire buffer (tried in the fifth round, not used by
  the chain).
- ``mk/flow.mk``: the rounds after the first as two macros, one for a round and one for sign-off's
  extraction of it, and the targets ``slice-eco2-parasitics`` to ``slice-eco5``. The views, the top's
  final stage and sign-off read the fifth round.

Tries of the third round
~~~~~~~~~~~~~~~~~~~~~~~~

All start from sign-off's extraction of the second round, which read setup -58.7 ps at SS, hold
-3.1 ps at TT and -13.9 ps at FF (token scan inputs and rsp_credit, the token data inputs now meeting
their budget) and 3 slew pins.

.. list-table::
   :header-rows: 1

   * - try
     - settings
     - what happened
     - result
   * - a
     - margin 8 ps on negative slacks, delay cells at their pins, slew step, delay fit
     - Sizing +13.5 ps at SS. 29 delay cells; rsp_credit[1] kept -13.3 ps at FF, since its endpoint
       had no setup room. 32 cells added, 1,160 nets routed in place to 0 markers. Sign-off
       (``-D slice_layout=eco3a``): setup +17.0 ps, hold -10.6 ps at FF (27 endpoints, rsp_credit),
       clocks failed on 5 register clock pins at 64.6 ps of slew at TT, and 21 SE pins up to
       0.341 ns at SS: leaf and scan enable nets of neighbour cells, routed again in place
     - not taken; the path step and the kept neighbour nets followed
   * - b
     - as a, with the path step choosing the pin nearest the endpoint
     - The cell went on one branch of rsp_credit[1] (``_17380_/A``), and another branch then set
       the miss: -21.3 to -23.0 ps
     - stopped before routing; the pin nearest the path's start followed
   * - c
     - as b, nearest the start, and neighbours' clock nets kept
     - rsp_credit[1] -21.3 to +4.6 ps and rsp_credit[0] -16.5 to -0.5 ps after the 8 ps margin, with
       HB3xp67 and HB2xp67 before the ports' buffers
     - stopped in routing once try a's sign-off named the scan enable nets
   * - d
     - as c, and neighbours' nets of more than 8 pins kept (``make slice-eco3``)
     - Reading: setup +13.5 ps at SS, hold +12.4, +6.9 and -0.4 ps at SS, TT and FF, no slew pin;
       34 cells added, 946 nets routed in place to 0 markers. Sign-off (``-D slice_layout=eco3``):
       27 checks passed, among them clocks, DRC, LVS, IR, routing and mutants; setup +14.9 ps at SS;
       hold -1.1 ps at FF on 2 endpoints (req_location[15] and [11] into the tracker's location
       bits), with 131 more within 4 ps; 1 slew pin (``eco_hold_565350/Y``, 0.324 ns)
     - taken as the third round

Fourth and fifth rounds
~~~~~~~~~~~~~~~~~~~~~~~

The fourth round (``make slice-eco4``) starts from sign-off's extraction of the third, which read
setup +14.0 ps at SS, hold -1.6 ps at FF and 1 slew pin. It takes every endpoint under 3 ps of hold
slack (``ECO_HOLD_FILTER=3``) and lifts it to the 8 ps margin, in two passes, with a port's misses
sent to the path step (``ECO_HOLD_PORT_FIRST``).

- Its first start put delay cells on clock buffers (``clkbuf_0_clk/A``, ``clkbuf_leaf_21_clk_regs/A``):
  the path's pin list runs on through the launch clock's tree, and every register's path then counted
  as starting at the clk port. It was stopped before routing, and the step now walks the data path
  only, from the endpoint back to the launching register's clock pin or the input port.
- The second start added 73 delay cells, 21 of them by the path step on the paths from the request
  ports into the tracker's twelve entries (``req_location``, ``req_stream``, ``req_tag``,
  ``req_epoch``): 20 at the inputs of hold buffers that the flow had put on those paths and one at a
  port buffer (``input297``).
  Reading: setup +14.0 ps at SS, hold +11.9, +7.2 and +3.0 ps at SS, TT and FF, no slew pin. 74 cells
  added, 1,416 nets routed in place to 0 markers.
- Sign-off (``-D slice_layout=eco4``): 27 checks passed; setup +9.5 ps at SS and hold +2.5 ps at FF,
  both met in func and shift at every corner; 1 slew pin, ``_11192_/A`` at 0.324 ns.

The fifth round (``make slice-eco5``) starts from sign-off's extraction of the fourth, whose one miss
was ``_11192_/A`` at 0.324 ns of slew at SS. Every try kept the third round's guards on hold. Each
resized cell and each added cell's nets route again, so the tries differ in how many nets that
reaches.

.. list-table::
   :header-rows: 1

   * - try
     - settings
     - what happened
     - result
   * - a
     - sizing for setup, long-wire step at the kit's limit, then a 300 ps limit
       (``ECO_SLEW_LIMIT``) for the delay cells' outputs
     - Sizing took setup from +9.5 to +13.3 ps at SS with one resized cell; 1 long-wire buffer,
       5 buffers after delay cells; 6 cells added, 158 nets routed in place to 0 markers. Sign-off:
       slack met, 3 loads of a 55-pin net (``net2913``, a BUFx10 over 64 um) at 0.3201 ns at FF
     - not taken
   * - b
     - the 300 ps limit set before the long-wire step
     - 13 long-wire buffers; reading setup +14.5 ps at SS; 13 cells added, 294 nets routed in place.
       Sign-off: slew met, setup -10.0 ps at SS on 17 endpoints: the buffer on ``net2913``'s late
       loads added 132 ps to the grant_valid paths, which the session, with no parasitics for a new
       net (EST-0027), did not see
     - not taken
   * - c
     - as b, with drivers stepped up first (``ECO_SLEW_UPSIZE``)
     - 4 drivers stepped up, 9 wire buffers still
     - stopped before routing
   * - d
     - as c, with wire buffers only where a load is over the kit's 320 ps
     - 4 drivers stepped up (one BUFx10 to BUFx24), 1 wire buffer, 5 buffers after delay cells; 271
       nets routed in place. Sign-off: slack met, 27 SE pins over the limit at FF (0.336 ns at
       ``u_response.rsp_data[28]``), on a scan enable net that a stepped-up driver took with it
     - not taken
   * - e
     - no sizing (``ECO_SKIP_SIZING``), the kit's slew limit, hold misses only (``make slice-eco5``)
     - 1 wire buffer on ``_11192_``'s net, no delay cell; 1 cell added, 14 nets routed in place to 0
       markers. Sign-off: see below
     - taken

Sign-off
~~~~~~~~

``signoff run signoff/fpi_slice.toml --record -j 8`` on the fifth round (``slice_layout =
"eco5"``), with every ``fpi_slice`` row taken off the pending list:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 52 s
   PASS  slack        36 of 36 items passed, 57 s
   PASS  clocks       10 of 10 items passed, 158 s
   PASS  drc          3 of 3 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 889 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpi_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +9.6 ps at SS (grant_valid into ``u_miss.mreq_data``), hold slack +2.6 ps at FF,
+6.7 ps at TT and +11.3 ps at SS in both modes; the shift mode's scan_en paths meet hold at every
corner. Clock skew is 57.9 ps and clock pin slew 54.9 ps at TT. IR drop is 0.76% against 1%. Cell
area is 2,514.8 um2 (2,496 in the release), 16,347 cells placed, and power 26.30 mW.

Against the release's slice (setup -16.4 ps, hold -28.6 ps at FF and -9.4 ps at TT, -66.3 ps in
shift, 6 slew pins) every timing and electrical miss is gone. The views, the top's final stage and
the top's sign-off read this slice. The margins are thin: 2.6 ps of hold at FF, where flat timing of
the assembled design has read a block's internal hold a few ps worse than the block alone (its run
is in the README's table), and 9.6 ps of setup at SS.

What stays open
~~~~~~~~~~~~~~~

- Five rounds are a long chain for a rebuild (about 35 minutes each with their extractions). The
  rounds were needed because each route in place moved slacks and slews by a few ps: the first
  rounds' steps had no margin filter, no guard on rerouting big nets and no setup check on long-wire
  buffers. A rebuild from placement with the new budgets would need fewer.
- ``ECO_DELAY_FIT``, ``ECO_SLEW_LIMIT`` and ``ECO_SLEW_UPSIZE`` stay in the script, off in every
  stage that the chain runs: the first found nothing to do in the third round, and the other two
  were tried in the fifth round's tries a to d, which were not taken.

The top and the project's scripts on this slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages read the routed slice's views from before its ECO (``TOP_VIEWS_FROM=route``), so
only its final stage ran again, to merge the new slice's GDS (``make top-final``, 12 threads). Then
``make signoff-top`` (8 threads) and ``make flat-timing clock-figures budget-check cell-mix
scan-shift`` (4 threads a session, two at a time):

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 1007 s
           fail setup/func/SS: -0.11872 ns, rsp1_ready to u_response_merge.rsp_data[54]
           fail hold/func/FF: -0.017643 ns, tok_e_in[84] to u_slice_e0/tok_in[84]; 60 endpoints
   OPEN  ir           0 of 2 items passed, 1454 s
           fail drop/VDD: 4.5263 %, 31.7 mV at input773; fail drop/VSS: 3.7224 %, 26.1 mV at output1419
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2601 s   (230 of 1,147 windows)
   SIGNOFF OPEN fpi_top (not signed off): 26 passed; open: ir, slack, electrical, record

   FLAT TIMING FAIL (func, slow): 3 failures    setup -124.0 ps ports to spine, -60.8 ps in the
                                                spine; hold u_slice_e0 to spine -14.4 ps
   FLAT TIMING FAIL (func, fast): 4 failures    hold spine to u_slice_e0 -4.8 ps, ports to u_slice_e0
                                                -8.9 ps and to u_slice_w0 -5.9 ps, in the spine -2.4 ps
   FLAT TIMING PASS (shift, slow)
   FLAT TIMING FAIL (shift, fast): 2 failures   scan_out[33] -2.3 ps, ports to u_slice_e0 -0.5 ps
   Insertion 641.3 ps (limit 595), register skew 204.8 ps (limit 100), tap spread 18.4 ps (limit 20)
   BUDGET CHECK FAIL (func, slow): 698 failures
   BUDGET CHECK FAIL (func, fast): 1609 failures
   assembled  198658 cells, SLVT 11.45%, hold area 8.03% (slice 8.12%, top 7.86%)   CELL MIX PASS
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted (39,958 flops)

The slice copies meet setup and hold in flat timing at both corners (+6.2 and +10.2 ps at SS, +0.2 ps
of hold at FF), against -19.1 ps of setup and -25.9 ps of hold in the release. The budget check's
new failures at FF are on the token inputs: it counts a path from its launching register's own
clock, which for a token register lies 8 to 68 ps after its slice's mean, and keeps 50 ps of clock
terms against the 40 ps that the constraints share between the ends.

A leaner top ECO, repair only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO stage (``make top-eco``) stopped twice in its route in place after giving delay cells
to every endpoint within its margins (309 cells, 9,797 nets; record ECO, second round). With the new
steps, its command ran once more by hand in the variant ``eco_lean``: on the top's sign-off
extraction with this slice's views, without ``ECO_MARGIN_FILTER``, with ``ECO_HOLD_PATH=1
ECO_HOLD_PORT_FIRST=1 ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8`` and with ``ECO_REPAIR_ONLY=1``,
12 threads. Its reading:

- start: setup -118.3 ps at SS, hold -17.5 ps at FF, 5 slew pins
- 5 long-wire buffers, 51 BUFx8 clock delay buffers on 37 early capture leaves (setup +13.3 ps, hold
  -64.1 ps at SS before the hold step), 32 scan-output buffers
- 96 delay cells, 57 of them by the path step, most before the port buffers of ``tok_w_in`` and
  ``tok_e_in`` or on their branches into u_slice_w0 and u_slice_e0 (HB4xp67, -35.0 to +2.9 ps at
  worst)
- final: setup +13.3 ps at SS, hold +13.3, +6.5 and 0.0 ps at SS, TT and FF, no slew pin

That is 184 added cells against 399 in the stage's own run. It was not routed, and ``make top-eco``
keeps the settings that ran to routing. A hold filter (``ECO_HOLD_FILTER``) would leave margin at FF,
where this reading ends at 0.0 ps.
