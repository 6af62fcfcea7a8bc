Runs
====

Every run that decided something has a record beside this table. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% derate on the macros and 35 ps of setup uncertainty, on ideal
clocks before the clock tree and on the built tree after it. Figures of the flow are its own view,
in which scan enable is free; sign-off holds it constant in each mode. Hold is at the fast corner.
Areas are placed standard cells without taps and fill, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial mapping, depth 8 and 12
     - fpi_slice
     - mapped netlist
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 7,235 and 9,136 cells
     - trial_synthesis.rst
   * - slice placement 1 (126 x 90 um)
     - fpi_slice
     - detailed placement
     - +58.5
     - 0
     - not read
     - not run
     - not run
     - not read (48% utilization)
     - slice_placement.rst
   * - slice placement 2 (119.664 x 86.4 um)
     - fpi_slice
     - detailed placement
     - +50.9
     - 0
     - not read
     - not run
     - not run
     - not read
     - slice_placement.rst
   * - slice placement 3 (chain stitch fix)
     - fpi_slice
     - detailed placement
     - +52.8
     - 0
     - -52 (fill inputs, left for hold repair)
     - not run
     - not run
     - 2,176
     - slice_placement.rst
   * - top placement 1
     - fpi_top
     - detailed placement
     - -126.7
     - -521 (all groups)
     - -1.4
     - not run
     - not run
     - about 9,000 (spine)
     - top_placement.rst
   * - top placement 2 (grant check split, reset stage)
     - fpi_top
     - detailed placement
     - +2.9
     - 0
     - -1.4
     - not run
     - not run
     - about 9,000 (spine)
     - top_placement.rst
   * - top placement 3 (rows on a 2.16 um grid, die 307.314 x 367.2 um)
     - fpi_top
     - detailed placement
     - +9.9
     - 0
     - not read
     - not run
     - not run
     - not read
     - top_layout.rst
   * - slice layout 1 (8 um channels, token bus over the macros)
     - fpi_slice
     - global route, stopped
     - +0.2 (tree)
     - 0
     - -6.9 (tree)
     - 5,432 gcells at iteration 25
     - not run
     - not read
     - slice_layout.rst
   * - slice layout 2 (10 um channels)
     - fpi_slice
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,259 gcells at iteration 10
     - not run
     - not read
     - slice_layout.rst
   * - slice layout 3 (token bus beside the spine edge)
     - fpi_slice
     - global route, stopped
     - not read
     - not read
     - not read
     - 2,414 gcells at iteration 5, then about 20
     - not run
     - not read
     - slice_layout.rst
   * - top placement 4 (distribution queue ports)
     - fpi_top
     - detailed placement
     - +8.2
     - 0
     - not read
     - not run
     - not run
     - not read
     - top_layout.rst
   * - slice layout 4 (routed, sign-off)
     - fpi_slice
     - GDS, sign-off
     - -28.4 (sign-off)
     - -0.25 (sign-off)
     - -30.0 at FF (sign-off)
     - 0
     - 2 router markers
     - 2,605
     - slice_layout.rst
   * - top layout 1 (against the slice's tree-stage views)
     - fpi_top
     - GDS, sign-off without DRC and mutants in the first run
     - -127.3 (sign-off)
     - not read
     - +2.4 at FF (sign-off)
     - 0
     - 0 router markers
     - 10,166 (spine)
     - top_layout.rst
   * - slice ECO round 1 (stock repair, full reroute)
     - fpi_slice
     - GDS, sign-off timing only
     - -153.8 (sign-off)
     - not read
     - -30.9 at FF (sign-off)
     - 0
     - 0
     - not read
     - slice_layout.rst
   * - slice ECO round 2 (own delay cells, nets rerouted in place)
     - fpi_slice
     - GDS, sign-off timing only
     - -117.9 (sign-off)
     - not read
     - -1.5 at FF (sign-off)
     - n/a
     - 2 router markers
     - not read
     - slice_layout.rst
   * - slice ECO round 3 (kept)
     - fpi_slice
     - GDS, sign-off
     - -48.4 (sign-off)
     - -0.84 (sign-off)
     - -34.7 at FF (sign-off)
     - n/a
     - 2 router markers
     - 2,641
     - slice_layout.rst
   * - slice layout 4 (closure pass, routed before the ECO)
     - fpi_slice
     - GDS
     - -29.0 (ECO's reading of the extraction)
     - not read
     - -35.3 at FF (the same)
     - 0
     - 0 router markers
     - 5,666 with macros (57%)
     - closure.rst
   * - slice layout 4, ECO with full reroute (kept)
     - fpi_slice
     - GDS, sign-off
     - -16.4 (sign-off)
     - -0.016 (sign-off)
     - -28.6 at FF in func, -66.3 in shift (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 2,496
     - closure.rst
   * - top layout 2 (closure pass)
     - fpi_top
     - GDS, sign-off in three parts
     - -118.7 (sign-off)
     - -3.07 (sign-off)
     - -17.4 at FF (sign-off)
     - 0
     - 0 router markers
     - 10,849 (sign-off)
     - closure.rst
   * - release 1.0: make signoff of a clean checkout of 76bd4ea, slice
     - fpi_slice
     - GDS, sign-off (SIGNOFF OPEN)
     - -16.4 (sign-off)
     - -0.016 (sign-off)
     - -28.6 at FF in func, -66.3 in shift (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 2,496
     - release_1_0.rst
   * - release 1.0: make signoff of a clean checkout of 76bd4ea, top
     - fpi_top
     - GDS, sign-off (SIGNOFF OPEN)
     - -118.7 (sign-off)
     - -3.07 (sign-off)
     - -17.4 at FF (sign-off)
     - 0
     - 0 router markers
     - 10,849 (sign-off)
     - release_1_0.rst
   * - slice ECO, second round, try b (the closure ECO run again with the SDC after the parasitics)
     - fpi_slice
     - routed, 334 markers after 64 iterations; dropped
     - +11.1 (ECO's reading of sign-off's extraction)
     - not read
     - 0.0 at FF (the same)
     - n/a
     - 334 router markers
     - not read
     - slice_eco2.rst
   * - slice ECO, second round, try c (on the release's slice)
     - fpi_slice
     - repair only; stopped before routing
     - -79.7 (ECO's reading after the delay cells)
     - not read
     - -16.2 at FF (the same)
     - n/a
     - not routed
     - not read
     - slice_eco2.rst
   * - slice ECO, second round, try d (setup check on each delay cell)
     - fpi_slice
     - routed from a new global route, 3,154 markers after 64 iterations; dropped
     - +14.2 (ECO's reading of sign-off's extraction, before routing)
     - not read
     - -16.2 at FF (the same)
     - 0 (the new global route)
     - 3,154 router markers
     - not read
     - slice_eco2.rst
   * - top ECO (make top-eco on the release's top)
     - fpi_top
     - repair only; stopped before routing
     - -502.3 (ECO's reading of sign-off's extraction, after 35 port buffers; -118.3 at its start)
     - not read
     - +0.2 at FF (the same; -17.3 at its start)
     - n/a
     - not routed
     - not read
     - slice_eco2.rst
   * - slice ECO, second round, try e (delay cells at their pins, routed in place)
     - fpi_slice
     - repair and route in place; stopped at 3,246 markers in the 7th iteration
     - +15.8 (ECO's reading of sign-off's extraction, before routing)
     - not read
     - -16.2 at FF (the same)
     - n/a
     - 3,246 router markers
     - not read
     - slice_eco2.rst
   * - slice ECO, second round, try f (as e, every net routed anew)
     - fpi_slice
     - GDS, sign-off (-D slice_layout=eco2)
     - -94.2 (sign-off)
     - not read
     - -17.8 at FF (sign-off)
     - 0 (the new global route)
     - 0 router markers
     - 2,514 (sign-off)
     - slice_eco2.rst
   * - slice ECO, second round, try g (token endpoints left to their cause, routed in place)
     - fpi_slice
     - GDS, sign-off (-D slice_layout=eco2)
     - -58.7 (sign-off, one endpoint)
     - not read
     - -25.8 at FF on 87 token inputs, -3.1 at TT; scan_en met in shift (sign-off)
     - n/a
     - 0 router markers
     - not read
     - slice_eco2.rst
   * - top ECO, repair-only runs 2 to 9 (make top-eco with ECO_REPAIR_ONLY)
     - fpi_top
     - repair only
     - -45.8 to +10.0 (ECO's reading of sign-off's extraction)
     - not read
     - +0.2 to +8.0 at FF (the same)
     - n/a
     - not routed
     - not read
     - slice_eco2.rst
   * - top ECO run (make top-eco, against the first slice round's views)
     - fpi_top
     - repair, then route in place; stopped twice on DRT-1231 in its third iteration, then stopped
     - +10.0 (ECO's reading of sign-off's extraction, before routing)
     - not read
     - +8.0 at FF (the same)
     - n/a
     - 2,600 and 5,237 router markers after the second iteration of each start
     - not read
     - slice_eco2.rst
   * - slice ECO, third round, try a (token budgets split, routed in place)
     - fpi_slice
     - GDS, sign-off (-D slice_layout=eco3a)
     - +17.0 (sign-off)
     - not read
     - -10.6 at FF on 27 endpoints (sign-off); clocks failed on 5 pins' slew at TT
     - n/a
     - 0 router markers
     - not read
     - slice_eco3.rst
   * - slice ECO, third round, try d (make slice-eco3)
     - fpi_slice
     - GDS, sign-off (-D slice_layout=eco3)
     - +14.9 (sign-off)
     - not read
     - -1.1 at FF on 2 endpoints (sign-off)
     - n/a
     - 0 router markers
     - 2,510.3 (sign-off)
     - slice_eco3.rst
   * - slice ECO, fourth round (make slice-eco4)
     - fpi_slice
     - GDS, sign-off (-D slice_layout=eco4)
     - +9.5 (sign-off)
     - not read
     - +2.5 at FF (sign-off)
     - n/a
     - 0 router markers
     - 2,514.7 (sign-off)
     - slice_eco3.rst
   * - top IR trials 0, A and B (make top-ir-trial)
     - fpi_top
     - grid built again on the routed top, drop analysis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_ir_trials.rst
   * - slice ECO, fifth round, try e (make slice-eco5; SIGNOFF PASS)
     - fpi_slice
     - GDS, sign-off with --record
     - +9.6 (sign-off)
     - 0
     - +2.6 at FF (sign-off)
     - n/a
     - 0 router markers
     - 2,514.8 (sign-off)
     - slice_eco3.rst
   * - top layout 2 with the slice of the fifth ECO round (make top-final, make signoff-top)
     - fpi_top
     - GDS, sign-off (SIGNOFF OPEN)
     - -118.7 (sign-off)
     - -3.07 (sign-off)
     - -17.6 at FF (sign-off)
     - 0
     - 0 router markers
     - 10,849 (sign-off)
     - slice_eco3.rst
   * - top ECO, lean settings, repair only (by hand, variant eco_lean)
     - fpi_top
     - repair only; not routed
     - +13.3 (ECO's reading of sign-off's extraction)
     - not read
     - 0.0 at FF (the same)
     - n/a
     - not routed
     - not read
     - slice_eco3.rst
   * - top IR trials C to I (make top-ir-trial IR_FEEDS=1; sign-off's ir check alone)
     - fpi_top
     - grid of the base layout with supply feeds; signal wires as they are
     - n/a
     - n/a
     - n/a
     - n/a
     - not checked
     - n/a
     - top_ir_trials.rst
   * - top ECO with the leaner settings and the supply feeds (make top-eco, variant eco; sign-off)
     - fpi_top
     - GDS, sign-off (SIGNOFF FAIL: VDD to VSS on M7)
     - +8.0 (sign-off)
     - 0
     - +4.2 at FF, +1.7 in shift (sign-off)
     - 0
     - 0 router markers; sign-off: 1 M7 spacing marker, 26 DRC markers where bars overlapped
     - 10,877 (sign-off)
     - top_eco.rst
   * - top ECO after the feeds' clean-up (make top-eco-clear, variant eco_clear; sign-off with --record)
     - fpi_top
     - GDS, sign-off (SIGNOFF FAIL: 1 M7 spacing marker; 28 passed)
     - +8.0 (sign-off)
     - 0
     - +4.2 at FF, +1.7 in shift (sign-off)
     - 0
     - 1 M7 spacing marker (sign-off); DRC passed
     - 10,877 (sign-off)
     - top_eco.rst
   * - top wire edit of the H-tree's spine net (make top-eco-clear, variant eco_clear; sign-off with --record)
     - fpi_top
     - GDS, sign-off (SIGNOFF PASS, 29 passed)
     - +8.0 (sign-off)
     - 0
     - +4.2 at FF, +1.8 in shift (sign-off)
     - 0
     - 0 (sign-off routing and DRC)
     - 10,877 (sign-off)
     - top_eco.rst
   * - flat what-if runs A to C (threshold swaps by replace_cell in flat sessions)
     - both levels, flat
     - netlist only, on sign-off's parasitics
     - flat: met at SS (run C)
     - n/a
     - flat: met at SS and FF in both modes (run C)
     - n/a
     - n/a
     - n/a
     - top_eco.rst
   * - top flat hold swaps, clean-up and wire edit (make top-eco-flat top-eco-clear; sign-off with --record; make signoff-scripts)
     - fpi_top
     - GDS, sign-off (SIGNOFF PASS, 29 passed)
     - +8.0 (sign-off); flat met
     - 0
     - +3.9 at FF, +1.6 in shift (sign-off); flat met
     - 0
     - 0 (sign-off routing and DRC)
     - 10,877 (sign-off)
     - top_eco.rst
   * - register skew by leaf on the final top (make clock-leaves; a report)
     - both levels, flat
     - netlist only, on sign-off's parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_eco.rst
   * - make signoff from a clean checkout of 4487236 (both levels from the RTL, every ECO stage, sign-off, scripts, views)
     - both levels
     - GDS, sign-off (SIGNOFF PASS at both, 29 passed each)
     - slice +9.6, top +8.0 (sign-off); flat met
     - 0
     - slice +2.6, top +1.6 in shift (sign-off); flat met
     - 0
     - 0 (sign-off routing and DRC)
     - slice 2,514.8, top 10,877 (sign-off)
     - closure_checkout.rst
   * - mutant proofs of the slice (make mutant-proofs: 95 proved, 16, 98 and 103 disproved by traces)
     - fpi_slice, RTL
     - proof and counterexample search
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutant_proofs.rst
   * - release 1.1 (layouts of the clean-checkout run of 4487236; bench, coverage and mutants in CI of the release commit)
     - both levels
     - GDS, sign-off (SIGNOFF PASS at both)
     - slice +9.6, top +8.0 (sign-off); flat met
     - 0
     - slice +2.6, top +1.6 in shift (sign-off); flat met
     - 0
     - 0 (sign-off routing and DRC)
     - slice 2,514.8, top 10,877 (sign-off)
     - release_1_1.rst
   * - top floorplan with the feeds in its grid (do-floorplan on release 1.1's synthesis); top IR trials J to N (scripts/ir_trial.tcl on release 1.1's base layout; sign-off's ir check alone)
     - fpi_top
     - floorplan; for the trials, the grid built again on the routed top, signal wires as they are
     - n/a
     - n/a
     - n/a
     - n/a
     - supply clearance PASS at the floorplan (make check-supply-top); trials not checked
     - n/a
     - top_ir_trials.rst
   * - clock tree trials A to E3 on the placed top of release 1.1 (H-tree, per-tap tree builder, group balance on placement estimates and on the guides); a slice of the 1.2 RTL to global route; calibration of the estimates on release 1.1
     - fpi_top, fpi_slice
     - clock tree and global route
     - not read (slice -2.9 after the global route stage's repair)
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - clock_tree_trials.rst
   * - release 1.2 rebuild, to the top's global route (make tree-judge and make budget-check on the top's tree stage and the routed slice)
     - both levels
     - slice ECO round 3, top global route; top detailed route running
     - top +10.2 at global route (flow); slice -12.2 at the start of ECO round 3 (func, sign-off extraction)
     - not read
     - top +10.0 at global route (flow); slice -17.2 at FF at the start of round 3
     - 0 (top global route)
     - slice route 0 markers
     - top 92,812 um2 at the tree stage (design area, 83%)
     - rebuild_1_2.rst
   * - steering mend and H-tree on M6 and M7 (both levels from the RTL on a new machine; slice sign-off with --record)
     - both levels
     - slice ECO round 7, signed off; top global route; top detailed route running
     - slice +4.5 (sign-off); top -25.5 at global route (flow)
     - top -0.207 at global route (flow)
     - slice +3.0 (sign-off)
     - 0 (top global route)
     - slice: sign-off's drc passed
     - slice 2,620.3 um2 (sign-off)
     - steering_htree.rst
   * - routed top of the steering and H-tree build (sign-off's export and extraction; the project's scripts; ECO stopped)
     - fpi_top
     - detailed route; ECO stopped in its route in place
     - -41.7 (flat timing); -25.9 after the ECO's sizing (ECO's reading)
     - not read
     - +5.8 at FF (ECO's reading); flat timing passes at FF
     - n/a
     - sign-off's drc passed (230 of 1,147 windows)
     - 32,019.0 um2 with the eight slices (make cell-mix)
     - routed_top_htree.rst
   * - lane checks a cycle ahead (top synthesis to the tree stage on the slice of the main build; global route stopped)
     - fpi_top
     - tree stage; global route stopped with overflow
     - +2.1 after placement (flow); -17.7 at the tree stage after hold repair (propagated clocks)
     - 0 after placement; -0.57 at the tree stage
     - not read
     - 879 at the second round's iteration 25, not cleared
     - n/a
     - 92,677 um2 at placement (design area, 83%)
     - early_check.rst
   * - top with the lane checks, bands kept free and late leaves (commit b863812; synthesis to the ECO)
     - fpi_top
     - detailed route, 0 markers; ECO stopped in its route in place (DRT-1231, retry not converging)
     - +1.5 at global route (flow); -61.1 routed before the ECO (flat timing); -20.4 after the ECO's sizing (ECO's reading)
     - not read
     - +3.8 at FF before the ECO (ECO's reading); flat timing passes at FF
     - 0 at global route
     - flow report 0 markers
     - 32,648.6 um2 with the eight slices (make cell-mix)
     - top_lane_checks.rst
   * - top with the port compares registered and the response port registers below their pins (commit e36986d; synthesis to detailed route, sign-off before the ECO)
     - fpi_top
     - detailed route, 0 markers; SIGNOFF FAIL (25 passed; slack, clocks, electrical, levels, record failed); no ECO
     - +25.2 at global route (flow); -45.7 in sign-off, -29.3 and -30.8 flat (make flat-timing)
     - not read
     - -9.6 at FF in sign-off (8 endpoints); -9.5 flat
     - 0 at global route
     - flow report 0 markers; sign-off drc passed
     - 32,264.6 um2 with the eight slices (make cell-mix)
     - top_port_registers.rst
   * - top threshold ECO, first version with the scan output buffers at their pins (make top-eco on the top of commit e36986d; sign-off with --record)
     - fpi_top
     - ECO route in place, second try, 1,185 markers of the router's own check; SIGNOFF FAIL (27 passed; electrical, routing failed)
     - +10.1 (ECO's reading); +10.4 in sign-off; flat timing passes
     - 0
     - +2.8 at FF in sign-off; flat timing passes
     - n/a
     - sign-off drc passed; routing check 4 M6 spacings
     - 11,308.3 um2 (sign-off)
     - top_threshold_eco.rst
   * - top threshold ECO, second version with the scan output buffers beside their gates (make signoff from a clean checkout of commit bce1456)
     - fpi_top
     - SIGNOFF FAIL: slew at SS on 2 pins (word[268]/SI 0.4265 ns, hold22328/Y 0.4251 ns), 5 M6 spacings beside the H-tree; other figures not recorded
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - routing check 5 M6 spacings
     - not recorded
     - top_threshold_eco.rst
   * - top threshold ECO, third version, edits and incremental global route on the base top's global route database with placement estimates (probe, no detailed route)
     - fpi_top
     - edits, placement and incremental global route (probe, placement and global route estimates); scan output pins at most 171.6 ps of slew at SS, new nets on M1 to M3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_threshold_eco.rst
   * - rebuild of commit ef50baa, slice through ECO round 7 and make signoff-slice
     - fpi_slice
     - sign-off, SIGNOFF PASS (30 checks)
     - +4.5 (SS)
     - not recorded
     - +3.0 (FF)
     - n/a
     - passed
     - 2620.3
     - top_threshold_eco.rst
   * - rebuild of commit ef50baa, top through detailed route; top threshold ECO, third version (commit 7a62cc7)
     - fpi_top
     - base detailed route 0 markers; ECO edits and global route, then detailed route stopped on DRT-1231 at two pins, retry not ended
     - -46.9 to +10.1 (SS, ECO's own reading)
     - not recorded
     - -9.6 to +5.0 (FF, ECO's own reading)
     - n/a
     - not known
     - not recorded
     - top_threshold_eco.rst
