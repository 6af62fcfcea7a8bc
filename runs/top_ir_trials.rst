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
