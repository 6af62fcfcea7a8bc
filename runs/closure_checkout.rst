Closure run from a clean checkout
=================================

This run is ``make signoff`` from a clean checkout of commit 4487236, in a folder of its own with an
empty ``build/``, on this machine (15 cores, 47 GB). It built both levels from the RTL and ran every
stage of the closure: the slice's five ECO rounds and the top's ECO, flat hold swaps, and clean-up
with its wire edit. It then ran ``signoff run`` on each level, the project's scripts and
``make views``. Stage thread counts are the committed ones: 8 for the slice, 12 for the top, 8 for
each sign-off run and 3 for each script session. The commits after 4487236 change no input of a stage;
they add the ``make clock-leaves`` report and documents.

The run took 4 h 48 min and at most 33.4 GB. ``make`` exited with status 2, because the project's
clock figures and budget check fail. Both levels give SIGNOFF PASS with 29 checks passed.

Timeline
~~~~~~~~

Times are UTC on 2026-12-26, read from the run's log and the stage stamps of its build folder. The
machine also ran flat report sessions at 2 threads and one CI run meanwhile, so the durations are
upper bounds.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - start
     - 18:00:36
     -
   * - slice synthesis to routed layout and views
     - 18:31:46
     - 31 min
   * - slice ECO rounds 1 to 5, each on sign-off's extraction of the round before, and its views
     - 20:12:00
     - 1 h 40 min
   * - slice sign-off (beside the top's route)
     - 20:26:33
     - 14 min
   * - top synthesis, floorplan, placement (beside the slice)
     - 18:20:32
     - 20 min
   * - top tree and global route
     - 18:56:36
     - 36 min
   * - top detailed route
     - 20:27:33
     - 1 h 31 min
   * - top final, sign-off's extraction of it
     - 20:34:47
     - 7 min
   * - top ECO (repair and route in place)
     - 21:49:45
     - 1 h 15 min
   * - top flat hold swaps, clean-up and wire edit
     - 21:59:48
     - 10 min
   * - top sign-off, with the project's scripts beside it on its extraction (``fpi_top_extract``)
     - 22:39:54
     - 40 min
   * - views
     - 22:48:37
     - 9 min
   * - whole run
     - 22:48:37
     - 4 h 48 min

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable here because the checkout stands in a folder without the locked
limits beside it. The project's copies in ``signoff/`` are the limits that both runs used.

fpi_slice figures line:

.. code-block:: text

   figures: bench_requests_per_cycle=1.976 bench_hit_latency_cycles=9 synth_cells=12532 die_area_um2=10339
     core_area_um2=9898.5 cell_area_um2=2514.8 wire_length_um=1.948e+05 power_mw=26.297 period_ns=1.111
     setup_slack_ns=0.009584 hold_slack_ns=0.00263 timed_endpoints=17889 exceptions=3 excepted_endpoints=0

fpi_top figures line:

.. code-block:: text

   figures: bench_requests_per_cycle=1.976 bench_hit_latency_cycles=9 synth_cells=54043 die_area_um2=1.1285e+05
     core_area_um2=1.1139e+05 cell_area_um2=10877 wire_length_um=9.9655e+05 power_mw=225.83 period_ns=1.111
     setup_slack_ns=0.007986 hold_slack_ns=0.001623 timed_endpoints=81978 exceptions=17 excepted_endpoints=509
     max_delays_ns=11.111

Both lines equal the recorded runs' rows in ``runs/signoff.csv`` figure for figure.

Project scripts
~~~~~~~~~~~~~~~

.. code-block:: text

   FLAT TIMING PASS (func, slow)
   FLAT TIMING PASS (func, fast)
   FLAT TIMING PASS (shift, slow)
   FLAT TIMING PASS (shift, fast)
   Insertion 590.6 ps (limit 595), register skew 151.4 ps (limit 100), tap spread 18.3 ps (limit 20)
   Insertion 401.6 ps (limit 595), register skew 137.4 ps (limit 100), tap spread 17.7 ps (limit 20, judged at slow only)
   BUDGET CHECK FAIL (func, slow): 697 failures
   BUDGET CHECK FAIL (func, fast): 1565 failures
   {"cells": 198872, "slvt_cells": 22975, "slvt_pct": 11.55, "hold_cells": 25675, "hold_area_pct": 8.06, "verdict": "PASS"}
   4807 shift cycles, chains of 59 to 4743 flops, 39958 flops in all
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted

The closest flat hold endpoints are +0.2 ps inside the slices at FF (a scan input of
``u_slice_e3``'s tracker), +3.0 ps inside the spine at FF (``fill_row_data[83]``, scan input) and
+1.9 ps at ``scan_out[33]`` in shift at FF. ``make views`` wrote all 27 views and a manifest that
names commit 4487236.

Reproduction
~~~~~~~~~~~~

The build folder that the recorded sign-off runs read (``runs/top_eco.rst``) was compared with this
run's:

- the top's final database (``eco_clear/6_final.odb``) is byte for byte the same
- the final GDS of both levels is the same record for record, except for the dates in the library
  and structure headers
- every script log, from its ``Parasitics:`` line on, and the cell mix summary are the same line
  for line
- the scripts' extraction (``signoff run --only parasitics`` into ``fpi_top_extract``) and the full
  sign-off run's give the same netlist and the same SPEF at SS, TT and FF, except for the SPEF's date
  line

The stages are deterministic at their fixed thread counts, so the layouts, the sign-off figures and
the scripts' figures in the README stand for a clean checkout of the landing commit.

Open after this run
~~~~~~~~~~~~~~~~~~~

- register skew: 151.4 ps at SS and 137.4 ps at FF against 100 ps (``clock-skew`` in
  ``signoff/pending``; causes by leaf in ``runs/top_eco.rst``, Register skew by leaf)
- slice port budgets: 697 failures at SS and 1,565 at FF (``budget-check-func-SS`` and
  ``budget-check-func-FF``)
