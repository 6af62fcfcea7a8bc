Top layout with the port compares registered
============================================

The routed top of commit b863812 (record Top layout with the lane checks) missed setup at SS on
the request ports' compares into the lane checks, at ``rsp0_valid`` and at the response merge's
port registers, and the late leaves of its lane checks broke the register skew limit. This run
takes the top of commit e36986d from synthesis through detailed routing and runs sign-off and the
project's scripts on the routed layout, before any ECO, on the slice of the main build (ECO round
7). Synthesis gives 56,045 cells, against 56,861 on b863812.

Changes
-------

- RTL (commit a6fbdbb): the lock table registers the port word's compare with its 32 entries in
  groups of eight. Each group has one hit bit, with the hit's index inside the group, and the
  grant's allocation is kept apart. The hold buffer registers the compare with each of its entries
  and with the writer, unreduced. In the next cycle an OR of these registers completes the check,
  and a select passes it to the head or the skid entry if that word came from the port
  (specification, Lane checks). The checks are the same in every cycle. ``make sim`` gives the
  same figures as before: workload 1.984 (seed 10) and 1.978, 1.991 and 1.981 (seeds 13 to 15);
  inserts only 1.990; hit latency 9; workload_recent 1.892, 1.909, 1.916 and 1.897 (seeds 10, 13,
  14 and 15). No assertion fired.
- The tree stage no longer runs flow/top/late_leaves.tcl. The script stays in the tree and runs
  at commit b863812.
- flow/top/port_registers.tcl (before global placement) places the 96 ``rsp_data`` registers and
  the two ``port_valid_q`` registers of the response merge below their pins and holds them FIRM
  there. The resizer's hook frees them (flow/top/place_buffers.tcl). After placement they stand
  within 5 um of their pins, and so do the NOR gates of ``rsp0_valid`` and ``rsp1_valid``.
- Setup repair aims at 25 ps (SETUP_SLACK_MARGIN, formerly 10). On b863812 the worst endpoints
  read 25 to 61 ps worse after extraction than the global route stage's estimates.

Flow figures at SS
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - commit b863812
     - this run
   * - setup after the placement stage's repair
     - met
     - no violation at the 25 ps margin
   * - setup after the tree stage's repair, worst endpoint
     - +8.2 ps
     - +25.0 ps (``u_lock_table.port_low_q[6]``)
   * - hold repair at the tree stage
     - met
     - 8,401 endpoints found, +10.0 ps after 710 buffers (+0.9% area)
   * - global route overflow
     - 0 after about ten extra iterations
     - 0 after extra iterations
   * - setup after the global route stage's repair, worst endpoint
     - +1.5 ps
     - +25.2 ps (``u_hold_buffer.port_hold_q[0]``), hold +10.0 ps after 843 buffers
   * - detailed route
     - 1 h 55 min, 0 markers
     - 2 h 12 min at 12 threads, 0 markers (5th iteration: 1; then 0)
   * - flow's final report, worst setup slack
     - not read
     - -31.8 ps (its own extraction)

Sign-off of the routed top
--------------------------

``signoff run signoff/fpi_top.toml -D top_layout=base -j 12`` on the routed top before its ECO:
SIGNOFF FAIL, with 25 checks passed and slack, clocks, electrical, levels and record failed::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _54947_/Y 0.3484 ns (at most 0.32), _73550_/Y 0.3221 ns (at most 0.32)
           fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ... and 27 more
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.045749 ns (at least 0), req1_data[6] to u_hold_buffer.port_hold_q[9]$_DFF_P_/D; 28 of 33266 endpoints miss
           fail hold/func/FF: -0.009647 ns (at least 0), u_memory_unit.g_column[0].g_row[3].u_row.word[19]$_DFF_P_/QN to u_hold_buffer.release_word[91]$_DFF_P_/SI; 8 of 33262 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 65.245 ps (at most 60), u_memory_unit.g_column[1].g_row[0].u_row.word[268]$_DFF_P_/CLK; 1 of 14401 pins over
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail fpi_slice: build/signoff/fpi_slice/report.json says PASS, but changed since: rtl/top/fpi_hold_buffer.sv, ...
   FAIL  record       13 of 17 items passed

LVS, IR drop, routing, DRC, crossings, equivalence, the bench, coverage, mutants and gate-level
simulation all pass. The scan output ports have no buffers because the ECO adds them
(ECO_BUFFER_OUTPUTS), and this layout has had no ECO. ``levels`` fails because the slice's
sign-off report lists the top's RTL among its inputs, and these commits change that RTL; the
slice itself is unchanged. ``record`` compares the figures with release 1.1's.

The worst setup path runs from ``req1_data[6]`` to a hold buffer port compare register. In the
top's own timing, the input delay counts from the clock arrival at
``u_distribution.g_queue[3].u_queue.req_word[54]`` (524.5 ps, late). The capture register's early
arrival is 444.9 ps, and the flat session gives it 498.8 to 520.6 ps late, so with the 5% derates
the clock costs about 80 ps on this path. After the input, three buffers take 230 ps to fan the
bit out to its 43 compares: a BUFx10 drives 23 loads and a BUFx5 drives 12 over 118 ps. The XOR
then takes 120 ps and three AND gates 150 ps.

Project scripts on the routed top
---------------------------------

Run on sign-off's export and extraction (``make flat-timing clock-figures budget-check cell-mix
TOP_SIGNOFF=<the run's folder>``):

.. list-table::
   :header-rows: 1

   * - check
     - commit b863812
     - this run
   * - flat timing, func at SS
     - -61.1 ps at ``rsp0_valid``, -45.1 ps in the notice arbiter, -19.9 ps at ``in_hold[1]``
     - -30.8 ps at ``u_distribution.g_queue[4].u_queue.g_entry[0].u_gate.u_icg/ENA``, -29.3 ps at
       ``u_hold_buffer.port_hold_q[9]``; the response ports and the notice arbiter pass
   * - flat timing, func at FF
     - pass
     - -9.5 ps hold at ``u_hold_buffer.release_word[91]`` (scan input)
   * - flat timing, shift at SS and FF
     - pass
     - pass
   * - clock figures at SS (insertion, register skew, tap spread)
     - 579.5, 121.8 (fails, limit 100), 5.5 ps
     - 552.3, 95.1, 5.8 ps (pass)
   * - clock figures at FF
     - register skew 65.8 ps
     - insertion 388.6 ps, register skew 64.1 ps, tap spread 5.1 ps (pass)
   * - budget check, failures at SS
     - 258
     - 162 (token bus inputs 155, memory requests 4, responses to the merge 2, requests from
       distribution 1)
   * - budget check, failures at FF
     - 317
     - 380 (token bus inputs 218, requests from distribution 107, miss notices and lock grants 35,
       fills 11, control 8, responses to the merge 1)
   * - cell mix (SLVT, hold cell area)
     - 13.01%, 9.50%
     - 13.38%, 9.28% (pass; 209,976 cells assembled, the top's 69,896)

The routed top, drawn by ``make top-picture`` from sign-off's export (the H-tree in white, port
spans as bars):

.. image:: ../doc/images/fpi_top_port_registers.png
   :width: 460

Not run
-------

The ECO (``make top-eco``) and a sign-off of its result were not run. The ECO adds the scan
output buffers and delay cells for the FF hold misses. Its route in place stopped on both earlier
layouts with DRT-1231 in the lock table's entries, and that stop has not been explained. The
request ports' compare path still misses by 29.3 ps flat and 45.7 ps in the top's own sign-off.
The causes read above are the input bit's fan-out to 43 compares and the clock terms on an input
whose budget counts from another register's late arrival. The slice's sign-off was not run again
for the top's RTL change.
