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
