Release 1.1
===========

Release 1.1 is the commit tagged ``release-1.1``. Its layouts are those that ``make signoff`` built
from a clean checkout of commit 4487236 (record Closure run from a clean checkout), since no commit
after 4487236 changes an input of a stage. Both levels give SIGNOFF PASS on them, and two of the
project's scripts fail, on register skew and on the slice port budgets, so the release is not signed
off.

The commits after 4487236 add the ``make clock-leaves`` report, the picture target, the test-mode
definition with its testbench checks, the mutant proofs and documents. None of them is read by a
layout stage. The stages hash the RTL, the constraints, the flow scripts and settings and the
slice's views, and ``git diff 4487236`` of the release shows no change under ``rtl/``,
``constraints/``, ``flow/`` or ``designs/``, nor in ``mk/flow.mk`` or ``mk/flow_top.mk``. Under
``signoff/`` only the pending list changed.

Figures and their runs
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - setup, hold, slew, clocks, IR drop, DRC, LVS, routing, equivalence, gate simulation and the
       other layout checks of sign-off at both levels
     - ``make signoff`` from a clean checkout (record Closure run from a clean checkout)
     - 4487236
   * - flat timing, clock figures, budget check, cell mix, scan shift
     - the same run, the project's scripts beside the top's sign-off
     - 4487236
   * - hand-off views (27 files and the manifest)
     - the same run, ``make views``
     - 4487236
   * - design, bench, coverage and mutants at both levels
     - CI of the release commit (``signoff run --only lock,design,bench,coverage,mutants``), after
       the test-mode checks and the directed runs
     - release-1.1
   * - equivalence proofs of the surviving mutants
     - ``make mutant-proofs`` (record Mutant proofs of the slice)
     - release-1.1

The README's picture comes from a second ``make signoff``, from a clean clone of commit caef70c,
whose stage inputs are those of 4487236, started with an empty build folder on 2026-12-27 at
05:34 UTC:

- the slice's sign-off gave SIGNOFF PASS (29 passed) with a figures line equal to the recorded one
  figure for figure
- the top went through its ECO, the flat hold swaps and the clean-up with its wire edit, which
  stops unless the route holds each edited element exactly once (``Wire edit:
  clknet_0_htree_spine2 rewritten with 36 elements``); ``scripts/cell_mix.tcl`` on that layout gives
  the recorded cell mix exactly (68,096 top cells, 198,872 in all, SLVT 11.55%, hold cells 8.06%)
- ``make top-picture`` drew ``doc/images/fpi_top_release.png`` from that layout
- the top's sign-off, the project's scripts and the views had not ended when the release commit was
  made, so no figure of this record comes from them

Sign-off
~~~~~~~~

From the clean-checkout run of 4487236:

.. code-block:: text

   SIGNOFF PASS fpi_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. code-block:: text

   FLAT TIMING PASS (func, slow)
   FLAT TIMING PASS (func, fast)
   FLAT TIMING PASS (shift, slow)
   FLAT TIMING PASS (shift, fast)
   Insertion 590.6 ps (limit 595), register skew 151.4 ps (limit 100), tap spread 18.3 ps (limit 20)
   Insertion 401.6 ps (limit 595), register skew 137.4 ps (limit 100), tap spread 17.7 ps (limit 20, judged at slow only)
   BUDGET CHECK FAIL (func, slow): 697 failures
   BUDGET CHECK FAIL (func, fast): 1565 failures
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench gained two checks for this release, each inside an existing run, since the sign-off
bench holds its maximum of twelve runs:

- ``directed_resets`` ends with test mode (interface description, Test mode). With test_mode at 1
  every clock gate passes clk, and eight probes to one set of each slice must come back as the zero
  response. It kills slice mutant 11 and top mutant 17, a clock gate's test enable stuck at 0:

  .. code-block:: text

     BENCH FAIL cycle 62620: test mode: lane 0 response tag 56 MISS stream 14 epoch 59 location 0x0000000, expected a zero response on lane 0

- ``directed_miss`` ends with hits behind misses in every slice. A hit accepted three cycles after
  a miss in the same slice reads after the miss's tag write and answers in 10 cycles, at other gaps
  in 9 (specification, Pipeline and hit latency and Fill path). It kills slice mutant 98, which
  loses that tag write:

  .. code-block:: text

     BENCH FAIL hit in slice 0 accepted 3 cycles after a miss: response handshake 9 cycles after the request handshake, expected 10

``make mutant-proofs`` (record Mutant proofs of the slice) proves slice mutant 95 equivalent at
every port while rst_n is high, and gives traces for 16, 98 and 103 in which a port differs. The
traces of 16 and 103 need a ``flush_start`` pulse while the slice is busy, which the specification
says the slice ignores but the RTL does not check. The spine never sends it, so no test of the
block can show them, and they stay open with that finding.

CI of commit 6e1bb8d (``.ci/run`` from a clean clone with an empty HOME, 12 of 12 steps passed in
2,330 s while a layout run shared the machine) ran ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels and ``make mutant-proofs``. The commits after
6e1bb8d up to the release change only documents and the README's picture.

.. list-table::
   :header-rows: 1

   * - check
     - fpi_slice
     - fpi_top
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - lines, branches
     - 100% (380 of 380), 98.6% (145 of 147)
     - 100% (924 of 924), 99.4% (341 of 343)
   * - mutants, all
     - 29 of 30 (28 by the design's own bench alone); survivor 16
     - 30 of 30, and 1 proved equivalent
   * - mutants, control
     - 18 of 20; survivors 95 and 103
     - 20 of 20

The two branches not reached are the ``else`` arms of the walk's state register
(``fpi_slice_walk.sv`` lines 39 and 52). ``make mutant-proofs`` in that CI gave the verdicts of
the record Mutant proofs of the slice again: 95 proved, 16, 98 and 103 disproved, the negative
tests as required.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit 76bd4ea) gave SIGNOFF OPEN at both levels. The work between the two releases,
each step with its own record:

- four more ECO rounds on the slice, each on sign-off's extraction of the round before and routed in
  place, with token hold budgets that count on the sender's guarantee (records ECO, second round and
  ECO, third round): the slice's setup -16.4 ps, hold -28.6 ps at FF, hold -66.3 ps in shift and six
  slew pins closed, and slice sign-off passes
- the top's ECO stage: sizing, long-wire buffers, clock delay on early capturing leaves, buffers at
  the 32 gated scan outputs and delay cells for hold, routed in place (record Top ECO and supply
  patch): the top's setup -118.7 ps and hold -17.4 ps at FF closed
- supply feeds to the slices' pin centres, straps over the die-edge bands and rails along the token
  spans, with a clean-up of the rails' clearance (records Top IR trials and Top ECO and supply
  patch): the top's IR drop from 4.54% to 1.73% on VDD and from 3.72% to 1.56% on VSS
- threshold swaps that keep every wire, on the latest memory row's gated tree, the H-tree leaf ahead
  of it, three launching registers and the scan output's inverter and buffer: flat hold at SS and
  FF and in shift met, insertion from 640.3 ps to 590.6 ps, register skew from 201.1 ps to 151.4 ps
- a wire edit of the H-tree's spine net that gives it the base layout's route for one step, which
  removed the M7 marker that the ECO's route left; the top's sign-off then gave SIGNOFF PASS
- ``make signoff`` runs the project's scripts beside the top's sign-off, on sign-off's own
  extraction of the same layout, about 45 minutes sooner
- ``make clock-leaves``, a report of the top's registers by clock leaf, which found the causes of
  the remaining skew (record Top ECO and supply patch, Register skew by leaf)

Open
~~~~

- register skew, 151.4 ps at SS and 137.4 ps at FF against 100 ps (``clock-skew``)
- slice port budgets, 697 failures at SS and 1,565 at FF (``budget-check-func-SS``,
  ``budget-check-func-FF``)
- throughput with hits on the 32 buckets that missed last, 1.871 against 1.9
  (``sim-workload_recent``)

Each stands in ``signoff/pending`` with its cause and the attempts made.
