Release 1.0
===========

Release 1.0 is commit 76bd4ea. Its run is ``make signoff`` from a clean checkout of that commit, in
a folder of its own with an empty ``build/``, on this machine (15 cores, 47 GB). The run built both
levels from the RTL, ran ``signoff run`` on each, then the project's own scripts and ``make views``.
Stage thread counts are the committed ones: 8 for the slice, 12 for the top, 8 for each sign-off
run, 4 for each script session.

The run took 4 h 33 min and at most 29.6 GB (the top's detailed route), and ``make`` exited with
status 2, because the project's flat timing, clock figures and budget check fail. The release is not
signed off: neither level gives SIGNOFF PASS. Every check that fails is on the
pending list (``signoff/pending``), so sign-off ends in SIGNOFF OPEN at both levels, and the
project's scripts fail where the pending list says.

Timeline
~~~~~~~~

Times are UTC on 2026-12-25, read from the run's log and the stage stamps of its build folder.
Other runs shared the machine meanwhile (the second slice ECO round at lower priority, and CI), so
the durations are upper bounds.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 17:02:46
     -
   * - slice synthesis, floorplan, placement
     - 17:08:52
     - 6 min
   * - slice tree, global route, detailed route, final
     - 17:41:05
     - 32 min
   * - top synthesis, floorplan, placement (beside the slice)
     - 17:30:10
     - 17 min
   * - slice ECO
     - 18:15:21
     - 34 min
   * - slice sign-off (beside the top's layout)
     - 18:37:18
     - 20 min
   * - top tree and global route (against the routed slice's views)
     - 18:16:28
     - 46 min
   * - top detailed route
     - 19:59:53
     - 1 h 43 min
   * - top final
     - 20:06:05
     - 6 min
   * - top sign-off
     - 20:48:38
     - 42 min
   * - scripts and views, three at a time
     - 21:35:41
     - 47 min (the scan shift on one core)
   * - whole run
     - 21:35:41
     - 4 h 33 min

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF OPEN fpi_slice (not signed off): 27 passed; open: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN fpi_top (not signed off): 25 passed; open: ir, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

fpi_slice figures line:

.. code-block:: text

   figures: bench_requests_per_cycle=1.976 bench_hit_latency_cycles=9 synth_cells=12532 die_area_um2=10339
     core_area_um2=9898.5 cell_area_um2=2496.3 wire_length_um=1.9401e+05 power_mw=26.29 period_ns=1.111
     setup_slack_ns=-0.016441 hold_slack_ns=-0.066305 timed_endpoints=17889 exceptions=3 excepted_endpoints=0

fpi_top figures line:

.. code-block:: text

   figures: bench_requests_per_cycle=1.976 bench_hit_latency_cycles=9 synth_cells=54043 die_area_um2=1.1285e+05
     core_area_um2=1.1139e+05 cell_area_um2=10849 wire_length_um=9.9546e+05 power_mw=225.52 period_ns=1.111
     setup_slack_ns=-0.11871 hold_slack_ns=-0.017381 timed_endpoints=81978 exceptions=17 excepted_endpoints=509
     max_delays_ns=11.111

The open checks, each a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - level, check
     - release 1.0
   * - fpi_slice, slack
     - setup -16.4 ps at SS (1 endpoint, into way 1's address pin); hold -28.6 ps at FF (211
       endpoints, token inputs), -9.4 ps at TT; hold in shift -66.3 ps at FF from scan_en
   * - fpi_slice, electrical
     - 6 pins over 0.32 ns of slew at SS, worst 0.419 ns
   * - fpi_top, slack
     - setup -118.7 ps at SS (225 endpoints, worst rsp1_ready into the response merge); hold -17.4 ps
       at FF in func and shift (tok_e_in into u_slice_e0)
   * - fpi_top, electrical
     - 5 pins over 0.32 ns at SS; scan_out[31:0] without a buffer after the test_mode gates
   * - fpi_top, ir
     - 4.54% on VDD, 3.72% on VSS, against 2%
   * - fpi_top, levels
     - the slice's run is OPEN
   * - both, record
     - runs/signoff.csv has no row; it is taken from a run without misses

The slice's DRC ran on 36 of its 108 windows and the top's on 230 of its 1,147 windows, as the deck
samples them; neither found a marker in a rule that sign-off judges (72,840 markers at the top lie in
15 rules that stock blocks break too). Both mutant checks passed their bars with survivors that no
bench run kills: at the slice, 4 of the 30 over all modules (11, 12, 16, 25) and 3 of the 20 in
control logic (95, 98, 103); at the top, 1 (17, a clock gate's test enable stuck at 0 in
u_slice_w3, the fault of the slice's 11). They stand as open items of the bench.

Project scripts
~~~~~~~~~~~~~~~

``make views`` wrote all 27 views and their manifest (commit 76bd4ea, no local change) into
``build/handoff``.

.. code-block:: text

   FLAT TIMING FAIL (func, slow): 11 failures
   FLAT TIMING FAIL (func, fast): 17 failures
   FLAT TIMING PASS (shift, slow)
   FLAT TIMING FAIL (shift, fast): 15 failures
   Insertion 641.2 ps (limit 595), register skew 204.8 ps (limit 100), tap spread 18.4 ps (limit 20)
   Insertion 402.4 ps (limit 595), register skew 138.3 ps (limit 100), tap spread 17.8 ps (limit 20, judged at slow only)
   BUDGET CHECK FAIL (func, slow): 698 failures
   BUDGET CHECK FAIL (func, fast): 877 failures
   assembled              196634   70782  103304   22548    11.47        23613       7.62
   CELL MIX PASS
   4807 shift cycles, chains of 59 to 4743 flops, 39958 flops in all
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted

Worst path of each boundary class, flat, every slice copy with its own parasitics (func; ps):

.. code-block:: text

   From func slow             To             Setup ps    Hold ps  Worst hold endpoint
   u_slice_e0                 u_slice_e1        597.4      182.7  u_slice_e1/u_token_stage.tok_out[144]
   spine                      u_slice_w0         97.0      145.2  u_slice_w0/u_tracker.g_payload[9].tag_stored[2]
   u_slice_e2                 spine              24.9       95.4  u_response_merge.g_lane[1].g_slice[6].u_queue...
   u_slice_e0                 spine             208.6      -13.0  u_memory_unit.g_column[1].g_row[0].u_row.word[274]
   inside slices                                -19.1        3.4  u_slice_e0/u_tracker.g_payload[9].location_stored[12]/SI
   inside spine                                 -60.8       25.8  u_distribution.g_queue[3].u_queue.g_entry[2].stored_q[92]/SI
   ports                                       -122.8       52.2  u_memory_unit.writeback_event

   From func fast             To             Setup ps    Hold ps  Worst hold endpoint
   u_slice_e0                 u_slice_e1        830.6       68.0  u_slice_e1/u_token_stage.tok_out[144]
   spine                      u_slice_e2        583.0      -19.7  u_slice_e2/u_response.credit_q[1][1]
   spine                      u_slice_e3        553.0      -19.6  u_slice_e3/u_response.credit_q[1][1]
   u_slice_e0                 spine             517.9       12.9  u_memory_unit.g_column[1].g_row[0].u_row.word[82]
   inside slices                                360.9      -25.9  u_slice_w0/u_issue.g_way[2].u_way.u_macro/wd_in[13]
   inside spine                                 366.6       -2.4  u_distribution.g_queue[1].u_queue.g_entry[2].stored_q[77]/SI
   ports                                         72.5       -9.7  u_slice_e0/u_token_stage.tok_out[84]

The token stage between neighbouring slices meets hold by at least 68.0 ps at FF and setup by at
least 577.9 ps at SS in every pair. Spine to slice misses hold at FF on rsp_credit into the response
credit registers of u_slice_e2 and u_slice_e3 (-19.7 and -19.6 ps); slice to spine misses hold at SS
into the memory unit's row registers behind their row gates (-13.0 ps). The full tables of all four
sessions are in ``build/scripts/flat_timing_*.log`` of the run.

Reproduction
~~~~~~~~~~~~

Every sign-off figure and every script log of the release run equals the closure pass's on commit
d64e4ac (``runs/closure.rst``), compared line by line: the stages are deterministic at their fixed
thread counts, and no commit between changed an input of a stage. The budget check's summaries differ
only in the path of the SDC that they name.
