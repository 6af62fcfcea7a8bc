Top layout with the lane checks
===============================

The top with the lane checks registered a cycle ahead (record Lane checks a cycle ahead) did not
clear its global route and missed setup on the check registers at its tree stage. This run
finds the causes of both, mends them in the top's flow and takes the top of commit b863812
from synthesis through its ECO to sign-off, on the slice of the main build (ECO round 7, signed
off). Synthesis gives 56,861 cells, as on that record. The test-mode assertions of commit 718e9c9
change no logic that synthesis keeps.

Congestion in the bands
-----------------------

The stopped global route's congestion report (second round, iteration 25) lists 879 overflowed
cells. 157 lie in the band above the columns and 676 over the north slices' top 40 um, all
horizontal, where a cell has three tracks, and 26 more there overflow vertically. The strip itself
has 14. A count of the placed
cells by module shows what changed against the routed top of commit 6831b1b:

.. list-table:: Cell area (um2) in the north band beside the strip, after the tree stage
   :header-rows: 1

   * - module
     - commit 6831b1b
     - lane checks (stopped run)
   * - port hold buffers of the token inputs
     - 92
     - 96
   * - unnamed logic
     - 1
     - 38
   * - lock table
     - 0
     - 22
   * - request queues 0 and 4
     - 5
     - 39
   * - clock buffers
     - 0
     - 11
   * - all
     - 123
     - 241

The lock table now compares the request ports' words, so the placer drew it to the request pins
at the north end of the strip (centroid y 341 um, against 191 um before), and logic spilled west
and east into the band. Its wires to the strip then run horizontally over the slices' corners.

The floorplan now puts soft blockages over the four bands beside the strip (flow/top/bands.tcl),
which the global placer honours. The first try left the placer's port buffers in the strip too,
and the global route then overflowed in the south band instead (888, 574 and 389 cells at extra
iterations 5, 10 and 15, nets ``tok_e_out`` and ``tok_w_out`` first), since each token bit ran
from its slice across to the strip and back to its pin. The resizer's hook now moves every port
buffer whose pin lies beside a column back to its pin's x in the band, where detailed placement
legalizes it, and removes the blockages. After global placement the bands beside the strip hold
6 um2 in the north and 6 um2 in the south. The global route ended with no overflow after about
ten extra iterations (11 overflowed cells at iteration 5, 1 at iteration 10)::

   Layer      Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2          794903    265044     33.34%         0 /  0 /  0
   M3         1086152    592824     54.58%         0 /  0 /  0
   M5          806483    410354     50.88%         0 /  0 /  0
   Total      6855953   1861756     27.16%         0 /  0 /  0

Lane checks late on the tree
----------------------------

Timed on the stopped run's tree stage (propagated clocks, placement estimates, SS), the worst
path into a check register starts at ``req0_data[15]``, whose budget counts from the mean register
arrival (625.6 ps at that stage), and ends at ``u_lock_table.locked_index[2]``, whose capture clock
arrives at 529.6 ps. The compare and the index encode take 490 ps after the port buffer. The check
registers' own outputs had at least 156 ps of slack. A trial on that database with two buffers in
the checks' leaves moved them 51 ps later and gave +22.9 ps on the inputs and +100.9 ps on the
outputs.

The tree stage now gives the 16 check registers (``locked``, ``locked_index``,
``second_locked_q``, ``in_hold``) leaves of their own after the clock balance and adds series
buffers until their mean arrival is 40 ps later than before, less half a buffer
(flow/top/late_leaves.tcl). The global route stage's balance finds those six leaves late with no
pad above them and leaves them. The specification's section Clock tree gives the plan.

.. list-table:: Flow figures at SS, lane checks
   :header-rows: 1

   * - stage
     - stopped run
     - this run
   * - check registers' mean clock arrival, tree stage
     - 528.4 ps (not moved)
     - 530.7 ps, then 580.3 ps
   * - setup after the tree stage's repair
     - -17.7 ps after hold repair
     - +8.2 ps, 9 hold buffers
   * - global route overflow
     - 879 cells, stopped
     - 0
   * - setup after the global route stage's repair
     - not reached
     - +1.5 ps, 37 hold buffers
   * - register arrivals on the guides
     - not reached
     - 552.4 to 621.0 ps (late leaves 603.6 to 620.8 ps)

Routed top
----------

The detailed route took 1 h 55 min at 12 threads and ended with 0 markers in the flow's report
(4th iteration: 2; then 0). The routed top was read through sign-off's own export and extraction
(``signoff run --only parasitics -D top_layout=base``, the folder that ``make top-eco`` makes
first), and the project's scripts ran on it with the signed-off slice, before the ECO:

.. list-table:: Routed top before its ECO, against the routed top of commit 6831b1b
   :header-rows: 1

   * - check
     - commit 6831b1b
     - this run
   * - flat timing, func at SS
     - -41.7 ps (queue state), -12.6 ps (response merge)
     - -61.1 ps at ``rsp0_valid``, -45.1 ps at ``u_notice_arbiter.held_victim_bucket[10]``,
       -19.9 ps at ``u_hold_buffer.in_hold[1]``
   * - flat timing, func at FF, shift at SS and FF
     - pass
     - pass
   * - clock figures at SS (insertion, register skew, tap spread)
     - 527.8, 77.1, 6.5 ps
     - 579.5, 121.8 (fails, limit 100), 5.5 ps
   * - register skew at FF
     - 64.4 ps
     - 65.8 ps
   * - budget check, failures at SS and FF
     - 236 and 310
     - 258 and 317
   * - cell mix (SLVT, hold cell area)
     - 11.19%, 9.39%
     - 13.01%, 9.50% (pass)

The late leaves set the top's latest registers: ``in_hold[0]`` at 579.5 ps, ``locked[0]`` at
578.5 ps and the other check registers at 552.9 to 572.6 ps, while the next spine register is at
557.8 ps and the earliest slice register at 457.8 ps. Without the late leaves the skew would be
about 100 ps. The global route stage's estimate had the whole spine at 552.4 to 621.0 ps, so the
offset that sat inside the spine's spread on the guides lies 20 ps above it on the extracted
wires. The input side still misses at ``in_hold[1]`` (-19.9 ps), whose leaf came out 27 ps earlier
than ``in_hold[0]``'s.

The response path fails now because the lock table took the north end of the strip: the response
merge's centroid moved from y 263 um to y 114 um (tree stage, by cell area), and ``rsp0_valid`` is decided at y 204 um
from the clk reset synchronizer at the south edge (y 3 um) and driven to its pin at the north edge
(y 367 um) through 160 um of wire after its last gate (output buffer 210.8 ps). The
``held_victim_bucket`` path runs from the slices' miss notices into the notice arbiter.

The routed top, drawn by ``make top-picture`` from sign-off's export (the H-tree in white, port
spans as bars):

.. image:: ../doc/images/fpi_top_lane_checks.png
   :width: 460

ECO
---

``make top-eco`` read the routed top at SS -48.7 ps in its own reading (sign-off's extraction,
hold +23.5 ps at SS and +3.8 ps at FF) and sized it to -20.4 ps. It resized 157 cells and added 48 (15 long wire
buffers, 32 output port buffers and one delay cell). The worst endpoints left are ``rsp0_valid`` and the
response merge's ``rsp_data`` registers. Its route in place read 12,986 markers after its first
pass and 1,540 after its second, then stopped on a pin without an access point::

   [ERROR DRT-1231] Pin u_lock_table.g_entry\[8\].stored_q\[15\]$_DFF_P_/SE does not have access point
   ECO route stopped at u_lock_table.g_entry\[8\].stored_q\[15\]$_DFF_P_ without an access point; retry 1 with 32 wires taken out around it

The retry read 14,552 markers after its first pass and 5,896 at 80% of its second. It was not
converging, so it was stopped at 05:25, about 1 h 30 min after the route in place began. This is
the same failure as on the routed top of commit 6831b1b (record Routed top with the H-tree on M6
and M7), again in the lock table's entry registers. Why those pins lose their access points was
not read. The ECO has no result, and its sizing figures are its own reading before routing.

Not run
-------

Sign-off has not run on this top, and the ECO ended without a layout. The late
leaves trade the register skew limit for the request ports' setup and met neither on the routed
top. Closing both needs the lane checks' compare out of the request ports' cycle or a shorter one,
or an input budget that the specification does not give; no such change was tried. The response
path needs the response merge back near the north pins, or its reset term from a register near
them.
