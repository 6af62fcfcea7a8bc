Steering mend and the H-tree on M6 and M7
=========================================

The build folder did not survive a change of machine, so both levels were built again from their
RTL with the flow of commits 25a601e to a284c5e: the slice with 8 threads, the top with 12. Three
changes went into the run. The distribution's steering lets a younger lane head go on beside an
older head of its slice that writes no queue (review row D1). The top's global route routes the
eight H-tree nets again on M6 and M7 alone (review row K8). The supply feeds leave out the V7 side
vias that met pdngen's stacks. Slice round 7 stops its clock delay at the first buffer.

Slice
-----

The slice ran from synthesis through its seven ECO rounds in 3 h 48 min (05:32 to 09:20), with
rounds 4 and 5 on the corrected output-port search for the first time. Rounds 3 to 5 each stopped
once on a pin without an access point in ``u_write_queue`` and routed clean on the retry. The
ECO's own reading after each round (func, sign-off extraction of the round before):

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS (ps)
     - hold at FF (ps)
   * - 1
     - +2.6
     - -1.8
   * - 2
     - -10.1
     - -18.6
   * - 3
     - -12.2
     - +0.1
   * - 4
     - -13.8
     - +3.0
   * - 5
     - -15.9
     - +0.8
   * - 6
     - -979.5 (not read further)
     - +3.1
   * - 7
     - +5.1
     - +3.0

Sign-off of round 7 (``signoff run signoff/fpi_slice.toml --record``):

::

   figures: bench_requests_per_cycle=1.977 bench_hit_latency_cycles=9 synth_cells=12828
     die_area_um2=10339 core_area_um2=9898.5 cell_area_um2=2620.3 wire_length_um=2.1335e+05
     power_mw=26.437 period_ns=1.111 setup_slack_ns=0.004462 hold_slack_ns=0.00301
   SIGNOFF PASS fpi_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the slice of the earlier rebuild, setup went from +7.9 to +4.5 ps and hold from +0.3 to
+3.0 ps. Round 6's setup figure in the ECO's own reading was not looked into, since round 7 and
sign-off read the layout after it.

Steering
--------

The first mend selected the queues' first words by ``older_to_queue``, which carries the lock and
hold buffer compares. Both forms of it missed setup at the top by far:

.. list-table::
   :header-rows: 1

   * - steering of the queues' data
     - where read
     - worst setup at SS (ps)
     - failing endpoints
   * - one shared 100-bit select by ``older_to_queue``
     - repair at the tree stage
     - -99.6, repair stalled near -80
     - 3,201, every queue entry
   * - a select in each queue by ``older_to_queue``
     - repair at placement
     - -81.3
     - 3,181
   * - one shared select by ``older_early`` (committed)
     - repair at placement, then at the tree stage
     - -4.5, then -0.3
     - 243 at the tree stage

``older_early`` leaves the compares out, so the younger head still waits in the one cycle in which
the compares first hold the older head. The testbench run ``hit_beside_stall`` catches that cycle
and fails (probe not answered within 9 cycles); it stays as a listed miss, outside sign-off's
list of runs. With the committed steering the twelve sign-off runs pass, and ``make sim`` gives:

.. list-table::
   :header-rows: 1

   * - run
     - before the mend
     - committed steering
   * - ``workload``, seed 10
     - 1.976
     - 1.977
   * - ``workload``, seeds 13 to 15
     - 1.951 to 1.972
     - 1.964 to 1.984
   * - ``workload_recent``, seed 10
     - 1.871
     - 1.903
   * - ``workload_recent``, seeds 13 to 15
     - 1.893 to 1.896
     - 1.870 to 1.936
   * - ``workload_inserts``, seed 11
     - 1.990
     - 1.990
   * - hit latency (``uncontended``)
     - 9
     - 9

Seed 13 of ``workload_recent`` fell below its earlier figure; seeds 10, 14 and 15 rose.

Supply feeds
------------

A probe of every V5 to V8 cut of the supply nets on the top's floorplan found 48 pairs of V7 cuts
under the deck's 45 nm, all between the side vias of band feeds' bars (``feed_V7_19x3``) and
pdngen's M7-M8 stacks (``via7_8_120_898_6_1_80_80``), offset 32 nm, in the south band at x 104
to 121 um. The last top sign-off reported 48 V7 markers (30 V7.S.1-2-3, 18 V7.W.1). With side vias
left out where they meet a V7 cut, the floorplan reads::

   [INFO FLW-0950] Supply feeds: 336 to slice pins, 128 to band straps, 64 stubs in 2 token spans,
     1 band gaps closed, 16 side vias left out beside pdngen's stacks; left out for clearance:
     band_feed 0 stub 0 slice_feed 0.

and the probe finds no V7 pair under 45 nm. The probe is not part of the flow, and no sign-off DRC
has run on the new grid.

H-tree
------

The first global route with the reroute stopped on its own check::

   H-tree guides of htree_trunk: M4 1.1 M5 1.1
   Error: global_route.tcl, 121 the guides of htree_trunk are not on M6 and M7 alone: M4 1.1 M5 1.1

The trunk and the nets below it are non-leaf clock nets to the router, which routes them in the
clock range (M4 to M7); only the row nets, whose slice pins count as register clock pins, take the
signal range. With both ranges set to M6-M7, a session on the top's tree stage gave every wire
guide of the eight nets on M6 and M7: the trunk 179.6 um of M7, each row 30.2 um of M6 west and
30.8 um east.

The top's global route stage then ran through (10:29 to 10:58, 12 threads) and its check read::

   H-tree guides of htree_trunk: M6 4.0 M7 182.4
   H-tree guides of htree_centre: M6 3.4 M7 91.2
   H-tree guides of htree_north: M6 1.1 M7 46.2
   H-tree guides of htree_south: M6 1.1 M7 46.2
   H-tree guides of htree_row0: M6 1.1
   H-tree guides of htree_row1: M6 1.1
   H-tree guides of htree_row2: M6 1.1
   H-tree guides of htree_row3: M6 30.8 M7 1.1

The check counts only guides longer than one grid cell (0.57 um), and the router wrote most row
wires as single-cell guides, so rows 0 to 2 show 1.1 um. A single-cell guide below M6 would pass
it too, as a pin's stack does; the routed wires must show the layers. The global route has no
overflow (M6 at 5.5% and M7 at 10.1% of their resources) and 1,105,422 um of wire. The flow's
report there reads setup -25.5 ps at SS (TNS -206.7 ps) after its repair.

Not run
-------

The top's detailed route started at 11:00 from this global route. No top ECO, sign-off or script
ran on this build in the time given to it, so the routed tap spread, the V7 markers of sign-off's
DRC and the top's timing are not read; the top's figures in the README are still the earlier
rebuild's.
