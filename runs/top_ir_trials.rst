Top IR trials
=============

Top sign-off of release 1.0 reads a static drop of 4.54% on VDD (31.8 mV at ``input773``, 106.245,
365.31 um, in the north band) and 3.72% on VSS (26.1 mV at ``output1419``, 195.021, 1.62 um, in the
south band), against 2%, with the slices' own supply points at up to 2.47% and 2.53%. These trials
find where the drop lies before the next top layout changes its grid. Each builds the routed top's
grid again from ``flow/top/pdn.tcl`` on the base layout (``scripts/ir_trial.tcl``, ``make
top-ir-trial``) and runs sign-off's drop analysis alone (``signoff run --only ir``, 2 threads, about
10 minutes). Signal wires are left as they are, so a trial's layout serves the analysis only.

.. list-table::
   :header-rows: 1

   * - trial
     - grid and feed
     - VDD
     - VSS
     - slices' supply points (VDD)
   * - 0
     - the base grid built again, bumps as in sign-off (``make top-ir-trial IR_TRIAL=trial0``)
     - 4.53% (31.7 mV, input773)
     - 3.72% (26.1 mV, output1419)
     - 13.5 to 17.3 mV
   * - A
     - M8 and M9 straps 2.0 um wide in place of 1.6 (the layers' widest), band straps on M6 0.64 um
       in place of 0.288 (``IR_STRAP_WIDTH=2.0 IR_BAND_WIDTH=0.64``)
     - 4.45% (31.2 mV, input773)
     - 3.36% (23.5 mV, output1417)
     - 13.1 to 15.4 mV
   * - B
     - the base grid, fed at every M9 strap every 10 um in place of the bumps (``IR_SOURCES=strap``,
       ``scripts/ir_trial_sources.py``)
     - 4.47% (31.3 mV, input773)
     - 3.57% (25.0 mV, output1419)
     - 12.4 to 13.0 mV

All three ran through ``make top-ir-trial`` with the slice of the fifth ECO round. Before the script
and its target were written, the same three ran by hand on a copy of the grid script with the
release's slice and read 4.54%, 4.47% and 4.49% on VDD. Trial 0 gives the top's sign-off figure
exactly, so the grid built again equals the flow's. Wider straps and band straps move the worst VDD
point by 0.5 mV and the worst VSS point by 2.6 mV, and feeding every M9 strap takes the bumps' share
out of the slices' points (17.3 to 12.7 mV at u_slice_e0) but not out of the bands. The band's drop
therefore lies between M8 and the band's cells:

- In the north band's west segment (x 0 to 90 um) the drop is flat at 27 to 28 mV in trials 0 and B
  (by hand), and in the strip (x 125 to 175 um) it is 4 to 6 mV. The band's VDD strap on M6 runs in
  three pieces (7.92 to 94.44, 126.72 to 180.84 and 213.12 to 299.64 um): it stops at the token bus
  spans, where the M5 keep-outs leave no strap for it to land on. The VSS strap on M6 runs the whole
  width.
- In trial 0 (by hand), the band's segment between x 30 and 70 um draws 53 uA in all through its
  stacks between M5 and M8, against 5.3 mA along the M8 straps above it. A drop of 27 mV at that
  current puts the band's cells on a path of high resistance, such as their M1 and M2 rails (0.018
  um wide, about 70 and 46 ohm per um), and not on the stacks. Which connection the band's grid
  lacks was not traced further.
- The slices' points keep 12.4 to 13.0 mV (1.8%) with every M9 strap fed, which is the drop from M9
  down the M5 to M8 stacks (six rows of cuts each) into the slices' M5 pins and within the slice's
  point model.

The next top layout therefore needs a tracing of the band's supply path to its cells, then straps
that feed the band's rows at short intervals from M8 (with supply straps, or no cells, in the token
spans), and, for the slices, more cuts from M8 down to their M5 pins. None of these is built yet: the grid is part of the top's floorplan stage, and a
change there rebuilds the top from its floorplan.

Feeds on the routed top (trials C to G)
---------------------------------------

The sign-off analysis draws a hardened slice's current from one node at the centre of each of its
M5 supply pins (``u_slice_w3`` VDD at y 47.52 um on every VDD pin), not along the pins. In trial 0
the VDD stacks at y 46.10 um, 1.42 um away, carried 0.9 to 1.2 mA each, through six rows of cuts
(about 4.7 ohm) and then along 0.12 um of M5 (3.9 ohm per um): about 5 mV in the stack and 7 mV in
the M5. Trials C to G add the supply feeds of ``flow/top/pdn_feeds.tcl`` to the rebuilt grid of
trial 0 (``make top-ir-trial IR_FEEDS=1``). Each trial changed the feeds after reading the drop map
of the one before; signal wires were left as they are, as in the earlier trials.

.. list-table::
   :header-rows: 1

   * - trial
     - feeds
     - VDD
     - VSS
   * - C
     - slice feeds: an M7 bar 0.544 um wide from the nearest M8 strap of the pin's rail to each
       pin's centre, with a stack of 6 by 1 V5 and 6 by 7 V6 cuts there (336); band bars from each
       band strap on M6 to the nearest M8 strap of its rail, where the strap lies outside one (52)
     - 4.37% (30.6 mV, output1550, south band, x 110.0)
     - 2.76% (19.3 mV, output1427, south band, x 193.8)
   * - D
     - as C; the north band's VDD strap closed across its gaps on M6; a band bar at every M5 strap
       of the band, also under an M8 strap of the same rail (96); stubs of M5 across the band's rows
       in the token spans, where the signal wires leave room (28)
     - 3.26% (22.8 mV, output1557, south band, x 110.6)
     - 2.75% (19.3 mV, output1427)
   * - E
     - as D, with one stub for each rail, from the rail to its band strap, tried every 0.024 um
       (52 stubs; 25,902 places blocked by M5 token wires)
     - 3.27% (22.9 mV, output1557, on the rail at 1.35 um)
     - 3.14% (22.0 mV, hold22272, on the rail at 1.62 um)
   * - F
     - as E, with an M4 strap 0.12 um wide over each of the 4 rails nearest the core's edge across
       each span, from the last M5 strap of its rail before the span to the first after it, joined
       to its rail every 0.48 um where the vias keep their clearance (24 straps, 175 joins)
     - 1.77% (12.4 mV, input649, north band, x 197.7)
     - 1.83% (12.8 mV, output1273, south band, x 194.2)

   * - G
     - as F, on the 6 rails nearest the core's edge, joined every 0.24 um (34 straps, 294 joins)
     - 1.76% (12.3 mV, input649)
     - 1.83% (12.8 mV, output1273)
   * - H
     - as D without the rail straps, with stubs of single cuts: the kit's VIA23, VIA34, VIA45 and
       VIA56 and an M5 wire 0.024 um wide on an M5 track, at most every 0.5 um along each rail
       (195 stubs), and a band bar at stubs every 4 um
     - 3.26% (22.8 mV, output1557)
     - 2.88% (20.2 mV, output1427)
   * - I
     - as H, with M4 rail straps 0.024 um wide on the 4 rails nearest the core's edge, joined by
       VIA23 and VIA34 where they keep their clearance (24 straps, 536 joins); the feeds that
       ``make top-pdn`` applies
     - 1.71% (12.0 mV, output1557)
     - 1.60% (11.2 mV, output1275)

The slices' supply points read 5.4 to 9.9 mV on VDD and 5.8 to 9.7 mV on VSS from trial C on,
against 13.5 to 17.3 mV and up to 17.7 mV in trial 0.

What the drop map showed at each step:

- pdngen joins none of the bands' M5 straps to M8, not even under an M8 strap of their own rail: the
  other rail's band strap on M6 lies where the stack would go, so it leaves the stack out. The band
  straps on M6 reached M8 only through the strip.
- The north band's VDD strap stops at the token spans (7.92 to 94.44 um and 213.12 to 299.64 um,
  with a piece at another height over the strip), so its west and east segments had no feed: in
  trial C they still read a flat 26 mV.
- In the token spans the band has no M5 strap, and the rows next to the die's edge hold the token
  ports' buffers. The token wires on M5 leave gaps of 0.36 um, so a stub of 0.12 um with 0.08 um of
  clearance fits in few places (52 in all). The M4 rail straps reach the rails without M5.
- In trial E the VSS drop rose from 19.3 to 22.0 mV against trial D, where each stub crossed all of
  the band's rails. The cause was not traced; trial F's rail straps cover it.

Trials C to H ran with earlier states of ``flow/top/pdn_feeds.tcl`` that were not kept; the script
as committed gives trial I. Trial F passed sign-off's drop limit, but its rail straps, 0.12 um wide,
came within clearance of 790 signal nets' M4 wires in the bands (``make top-pdn-count``), and
trial G showed that two more rails gained nothing. Single-cut stubs (trial H) fit where the wide ones
did not, but not among the port buffers, whose rows still read 22.8 mV. Trial I keeps the stubs and
adds rail straps of the M4 signal width: on the base layout ``make top-pdn-count`` then finds 687
signal nets within clearance of a new shape (578 on M4, 79 on M7, 30 on M6), which the supply patch
routes again in place.

With the feeds applied by the top's ECO stage before its route, and the clean-up of the rails'
clearance, the top's sign-off reads 1.73% on VDD (12.1 mV at output1395, south band) and 1.56% on
VSS (11.0 mV at output1275), with DRC and LVS passing (record Top ECO and supply patch). The ECO's
result has 286 stubs against the 195 of trial I, since the nets that the ECO routes again had no
wires when the stubs were placed.

Feeds in the floorplan's grid (trials J to N)
---------------------------------------------

The feeds of trial I were added after routing, where they had to dodge the signal wires, and the
band bars of one rail came to lie on the other's (record Top ECO and supply patch). They are now part
of the top's grid at the floorplan stage: ``flow/top/pdn_release.tcl`` sources
``flow/top/pdn_feeds.tcl`` after pdngen, so placement and routing see every feed. With no signal
wires to read, the feeds moved to fixed places:

- Stubs. The token pins lie on every second M5 track in groups, with six gaps of 0.384 or 0.48 um
  in each span. Each gap, and the 1 um margin at each end of the span, takes a VDD and a VSS stub on
  the M5 tracks either side of its middle, so every token track and both its neighbours stay free.
  A stub runs from its rail's band strap across every row of the band, with VIA23, VIA34 and VIA45
  on each rail of its net (64 stubs, 16 of the 400 M5 tracks of a span).
- Band bars at stubs. Every second pair carries a bar of VDD, the others a bar of VSS, so bars of
  the two rails stand about 2.7 um apart.
- Every feed is checked against the other rail's supply shapes, cuts included, with the layer's
  spacing (0.072 um beside wide M7), and is left out where it would break it. VDD is built first.
  At the floorplan nothing is left out.

The slice feeds, the north band's VDD gap on M6 and the bars at the bands' M5 straps are as before.
Each trial rebuilds the grid with ``scripts/ir_trial.tcl`` on the routed base layout of release 1.1
and runs ``signoff run --only ir`` on it. The drop analysis takes its activity from the workload
test on the final netlist, which fails with the bench now in work ahead of the next release
(``BENCH FAIL cycle 304: mem_fill_ready rose 262 clk edges after rst_n, expected 263``), so every
trial below ran from the sources of the release 1.1 commit. Trials J and K rebuild the release's
grid and its post-route feeds on the same base, for comparison.

.. list-table::
   :header-rows: 1

   * - trial (layout variant)
     - grid
     - VDD
     - VSS
     - worst in the bands (VDD, VSS)
   * - J (``old_nofeeds``)
     - the release's grid, without feeds
     - 4.50% (31.5 mV, input773, north band)
     - 3.67% (25.7 mV, output1419, south band)
     - 31.5, 25.7 mV
   * - K (``old_patch``)
     - the release's grid with the feeds of trial I placed around the routed wires (121 band bars,
       195 stubs, 24 rail straps with 536 joins)
     - 1.62% (11.3 mV, output1557, south band)
     - 1.50% (10.5 mV, output1275, south band)
     - 11.3, 10.5 mV
   * - L (``floorplan_grid``)
     - floorplan grid with stubs at fixed places, and M4 rail straps on the four rails nearest the
       core's edge joined every 0.54 um (128 band bars, 64 stubs, 24 straps, 840 joins)
     - 0.78% (5.48 mV, htree_row3_buffer, strip)
     - 0.76% (5.29 mV, leaf_delay_186, strip)
     - 2.24, 1.91 mV
   * - M (``norail``)
     - as L, with a rail strap on the edge rail only (4 straps, 140 joins)
     - 0.78% (5.48 mV, htree_row3_buffer)
     - 0.76% (5.29 mV, leaf_delay_186)
     - 2.68, 2.60 mV
   * - N (``floorplan_feeds``)
     - as L, without rail straps; the grid that the floorplan stage builds
     - 0.78% (5.48 mV, htree_row3_buffer)
     - 0.76% (5.29 mV, leaf_delay_186)
     - 2.68, 2.63 mV

With stubs crossing every rail at fixed places, the bands are no longer the worst part of the top:
the worst points of L to N lie in the strip, at the same cells and figures as in J and K, and the
bands come within 2.7 mV. The rail straps gained at most 0.7 mV in the bands (L against N), where
in trial I they had taken 10 mV off the rows of the token ports' buffers. They cost M4 tracks and an M3
pad every 0.54 um in exactly those rows, so the grid leaves them out.

The floorplan stage of the top with this grid ran with the synthesis and the placed slice's views
of release 1.1 (ORFS do-floorplan, called as ``make top-floorplan`` calls it, 4 threads, 3 minutes):

::

  [INFO FLW-0950] Supply feeds: 336 to slice pins, 128 to band straps, 64 stubs in 2 token spans,
    1 band gaps closed; left out for clearance: band_feed 0 stub 0 slice_feed 0.

- ``make check-supply-top`` on its database: PASS. The same check fails on the release's ECO
  layout before its clean-up (50 VDD and VSS pairs on M7, the bars of record Top ECO and supply
  patch), and ``make check-supply-selftest`` makes it fail on the floorplan's grid with one VSS bar
  moved onto a VDD bar and with one moved to 0.05 um beside it.
- ``scripts/check_floorplan.tcl`` on the floorplan: 7 targets met, and the scan chains missed, since
  they are stitched at placement.
- ``check_power_grid`` finds one unconnected M1 piece on each rail at the core's south-west corner,
  as on the same floorplan without feeds, and no other unconnected shape.

Not done: the top has not been placed or routed on this grid, so the tracks that the feeds take
from the router, and the pin access of the buffers under the stubs' stacks, are not measured. In
the trials the routed signal wires overlap some feeds, which the drop analysis ignores.
