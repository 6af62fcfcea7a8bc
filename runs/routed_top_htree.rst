Routed top with the H-tree on M6 and M7
=======================================

The top of the build recorded in Steering mend and the H-tree on M6 and M7 (commit 6831b1b) ended
its detailed route with 0 markers in the flow's DRC report. We read that routed top through
sign-off's own export and extraction (``signoff run signoff/fpi_top.toml --only parasitics -D
top_layout=base``, the folder that ``make top-eco`` makes first) and ran the project's scripts on
it with the signed-off slice. The ECO then ran twice and was stopped, so the top has no sign-off
run on this build.

H-tree
------

The routed wires of the eight nets, summed by layer from the exported DEF (um):

.. list-table::
   :header-rows: 1

   * - net
     - M6
     - M7
     - M2 to M5
   * - htree_trunk
     - 4.5
     - 181.8
     - 0.9
   * - htree_centre
     - 9.3
     - 181.4
     - 2.0
   * - htree_north
     - 0.2
     - 90.1
     - 1.8
   * - htree_south
     - 1.1
     - 88.0
     - 3.6
   * - htree_row0
     - 57.6
     -
     - 3.9
   * - htree_row1
     - 59.5
     -
     - 1.6
   * - htree_row2
     - 57.6
     -
     - 3.3
   * - htree_row3
     - 58.6
     -
     - 2.3

The wires below M6 are the pins' access jogs and stacks, 3.9 um at most on a net. Every row now
runs on M6 both ways, where the earlier rebuild put 14.8 to 23.4 um of each east branch on M2. The
taps arrive within 6.5 ps of each other at SS:

::

   Insertion 527.8 ps (limit 595), register skew 77.1 ps (limit 100), tap spread 6.5 ps (limit 20)
   CLOCK FIGURES PASS (slow)
   Insertion 383.7 ps (limit 595), register skew 64.4 ps (limit 100), tap spread 6.3 ps (limit 20, judged at slow only)
   CLOCK FIGURES PASS (fast)

.. list-table:: Clock figures of the routed top at SS (make clock-figures)
   :header-rows: 1

   * - build
     - insertion (ps)
     - register skew (ps)
     - tap spread (ps)
   * - release 1.2 rebuild, routed top before its ECO
     - 610.1
     - 115.0
     - 24.1
   * - this build, routed top
     - 527.8
     - 77.1
     - 6.5

Against the rebuild, this slice's round 7 stops its clock delay at the first buffer and the rows
run on M6; how much of the change each gives was not measured. The slices' registers span 450.7 to 522.2 ps and the top's
477.3 to 527.8 ps at SS.

Scripts
-------

``make signoff-scripts`` on the same export (``TOP_SIGNOFF`` set to it):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing
     - func at SS fails: spine to spine -41.7 ps at ``u_distribution.g_queue[3].u_queue.space_one``,
       ports to spine -12.6 ps at ``u_response_merge.rsp_data[91]``; func at FF and shift at both
       corners pass
   * - clock figures
     - pass at SS and FF (above)
   * - budget check
     - 236 failures at SS (token inputs of u_slice_e0 139 and u_slice_w0 91, mreq_valid 5, one
       grant_valid), 310 at FF (token inputs of w0 95 and e0 53, request inputs 108, miss notices 35,
       fills 11, control inputs 8)
   * - cell mix
     - pass: SLVT 11.19%, hold cells 9.39% of cell area (top 9.17%, slice 9.51%), 209,178 cells
   * - scan shift
     - pass: 36 of 36 chains traced and shifted, 39,958 flops (58 min on one core)

The setup miss is the one path that the lane heads' lock and hold buffer compares start: from
``u_ingress0.main_q[15]`` through the lock table's compare, ``own_hold``, the steering's commit and
the queue's next state into ``space_one``, 950 ps of data with about 240 ps of buffered wire from
the head register to the compare. The head registers sit behind their clock gate and three pads at
525 ps, the queue registers at 440 ps (late and early arrivals with OCV), which takes 85 ps more.

ECO
---

``make top-eco`` read the routed top with sign-off's extraction and sized it (func, ECO's own
reading):

::

   ECO start slow: setup -41.9 ps, hold 18.6 ps
   ECO start fast: setup 256.3 ps, hold 5.8 ps
   [INFO RSZ-0051] Resized 375 instances: 87 up, 0 up match, 0 down, 288 VT
   ECO sized slow: setup -25.9 ps, hold 18.6 ps
   ECO hold: 0 delay cells, 0 taken out again for setup
   ECO nets: 5411 rerouted, 0 marker sources in the base route

Sizing left 19 endpoints under zero, all of them queue state registers (``space_one``,
``space_two``, ``write_slot_q``). A second run with the clock delay step added skipped every leaf
with a miss, because each spine leaf also clocks a clock gate, and changed nothing. Both routes in
place went the same way: 12,264 markers after the first pass and 1,462 after the second, then a
stop on ``u_lock_table.g_entry[10].stored_q[23]/D`` without an access point, and a retry with 21
wires taken out that read 13,761 and then 2,923. We stopped the second run there (19:12), since
the setup miss would have stayed and the retry had not converged in the time left. The clock delay
setting was not kept.

DRC of the supply grid
----------------------

``signoff run signoff/fpi_top.toml -D top_layout=base --only drc`` on the routed top's GDS passes
(50 min, 4 threads)::

   PASS  drc          3 of 3 items passed, 3012 s
        note: the deck ran on 230 of the die's 1147 windows; --seed draws others
        note: 82038 markers lie in 15 rules that stock blocks break too, and are not judged

No V7.S.1-2-3 or V7.W.1 marker is left, where the last top sign-off of the release 1.2 rebuild had
48 between the supply feeds' side vias and pdngen's stacks. The deck ran on its default draw of
windows only, so the rest of the die was not checked.

Not run
-------

The ECO did not finish and the top's sign-off did not run on this build, so the README keeps
release 1.1's figures. The lock and hold buffer checks registered a cycle ahead (record Lane checks
a cycle ahead) remove the failing path, since ``own_hold`` then comes from registers.
