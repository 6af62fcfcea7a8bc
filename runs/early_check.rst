Lane checks a cycle ahead
=========================

The steering waited for the older lane head's lock and hold buffer compares before it let a
younger head of the same slice go on, because those compares arrived too late to select the
queues' words. In the one cycle in which the compares first held the older head, the younger head
waited, and ``hit_beside_stall`` failed (review row D1). The checks are now registered one cycle
ahead for the word that will be each head (specification, Lane checks), and the steering selects
the queues' words by ``older_to_queue``. The probe case is back in ``directed_hold`` and passes.

We placed the top three times from its RTL, each time with the slice stages of the main build
copied in, so that only the top's synthesis, floorplan and placement ran (12 threads, nice 10).
The main build's placement of the committed steering is the reference.

Placement
---------

The first form compared two words of each lane in both units, the head and the word it loads,
with the skid entry or the port's word selected by ``skid_valid_q`` ahead of the compare. That
select sat on the port's path after the 450 ps input delay::

   req0_data[14] (in)                       513.14
   _73931_/Y (NAND2x1_ASAP7_75t_SL)         574.24
   _73932_/Y (OA21x2_ASAP7_75t_SL)          623.79
   ...
   u_lock_table.locked[0]$_SDFF_PN0_/D     1080.64
   -28.92   slack (VIOLATED)

The second form compared the three words apart in both units. The port's path then met
placement's repair to -5.7 ps, but the spine grew by 8,815 cells and the response merge's wires
stretched to -46.8 ps (``u_response_merge.rsp_data[67]``, one wire of 118 ps).

The committed form compares only the port's word with the lock table's 32 entries. The head and
the skid entry keep the check and the lock entry index that they arrived with, less a freed entry,
plus the next cycle's grant. The hold buffer still compares all three words with its eight entries.
Placement's repair ended clean::

   [INFO RSZ-0094] Found 73 endpoints with setup violations.
       0* | ... |  -50.818 | ... |     73 | u_response_merge.rsp_data\[49\]$_DFFE_PP_/D
   final | ... |    2.188 | ... |      0 | u_lock_table.locked_index\[9\]$_DFFE_PP_/D
   detailed place report_worst_slack   worst slack max 2.08

.. list-table:: Top placement at SS, ideal clocks
   :header-rows: 1

   * - build
     - cells after synthesis
     - before repair (ps, endpoints)
     - after detailed placement (ps)
     - failing endpoints
   * - main
     - 53,544
     - -149.6, 688
     - +3.1
     - 0
   * - two words, select before the compare
     - 57,370
     - -205.3, 12
     - -28.9
     - 2
   * - three words in both units
     - 62,359
     - -182.7, 86
     - -46.8
     - 22
   * - port's word only in the lock table (committed)
     - 56,861
     - -50.8, 73
     - +2.1
     - 0

On the committed placement the groups read as follows (estimated parasitics after detailed
placement): the check registers +2.1 ps, the 3,240 distribution queue registers +18.3 ps, the
hold buffer +15.8 ps and the response merge +8.4 ps. The worst path through the new compares runs
from ``req1_data[10]`` through the lock table's compare and index encode to
``u_lock_table.locked_index[9]``, and the worst into ``in_hold`` from ``req1_data[17]`` keeps
+15.8 ps. The main build's queue registers had +3.1 ps. Placed instances rose from 59,726 to
62,320 and the design area from 92,261 to 92,677 um2 (83%).

Tree stage
----------

``make top-cts`` ran on the committed placement. The stage's setup repair started at -97.8 ps on
241 endpoints (main build -97.5 ps on 1,366, in both at a queue entry's clock gate enable) and ended at
+10.0 ps with its 10 ps margin in both builds. Its hold repair then inserted 5,481 buffers (main
8,125). Timed afterwards with propagated clocks and the stage's own constraints:

.. list-table:: Top tree stage at SS, after hold repair
   :header-rows: 1

   * - build
     - worst setup (ps)
     - failing endpoints
     - where
   * - main
     - -8.2
     - 9
     - response merge
   * - committed
     - -17.7
     - 67
     - the 24 check registers (worst -17.7 at ``locked_index``, -16.3 at ``locked``, -14.0 at
       ``in_hold``) and the response merge (-15.1)

The request inputs count from the block's mean register arrival (625.6 ps at this stage), and the
check registers are clocked at about 530 ps, so the ports' compares lose about 96 ps against
placement's ideal clocks. The stage's report (``4_cts_final.rpt``) reads -437.5 ps in both builds,
on the clk to apb_pclk crossing that its spine tap clocks time. The queue registers keep +15.6 ps.

Global route
------------

The merged RTL (with the one-entry assertion written without ``$onehot0``) ran again from
synthesis to the global route in a build folder of its own, with 12 threads beside the project's
scripts on the routed top. Synthesis, placement and the tree stage took 35 minutes. The global
route did not clear its overflow. Its first round of 30 extra iterations ended near 820 overflowed
cells, after which the router took the non-default rule off a lock table entry's gated clock net
and began again; the second round read 1,195 at iteration 15 and 879 at iteration 25, and took the
rule off a request queue head's gated clock net before a third round. Of the 879 cells, 849
overflow horizontally, and they lie at y 340 to 380 um and x 80 to 220 um, where the lanes' ingress, the lock table and the hold buffer
are placed (congestion report, second round, iteration 25)::

   cells per 20 um square   x 180, y 340: 203   x 100, y 340: 186   x 100, y 360: 98
                            x 120, y 340: 97    x 180, y 360: 71    x 200, y 360: 65

The build of the earlier steering cleared its overflow within six extra iterations. We stopped the
run at 21:20, at the third round's fifth iteration, since it was not converging. The likely
source is the wiring of the port's compares into the lock table and of the hold buffer's
three-word compares across that band, but neither the nets in the overflowed cells nor the
placement density there were read.

Not run
-------

The routed top's repair, the ECO and sign-off's timing have not run on this RTL, so the tree
stage's misses on the check registers are not yet known to close. The slice was not rebuilt,
since its RTL is unchanged.
