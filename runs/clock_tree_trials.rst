Clock tree trials
=================

These trials tried the clock plan of release 1.2 (specification, Clock tree) on the placed top of
release 1.1 (``3_place.odb`` of its clean build, with its slice views, mean insertion 225.5 ps at SS
and 162.6 ps at FF) before the plan went into the flow, and on a slice built from the 1.2 RTL. Each
top trial ran the H-tree script and the tree builder on that placement with 8 threads and measured
the register arrivals late, with the 5% derate, one corner loaded, on placement estimates (the
clock wires at M5's resistance) or on the global route in the same session. The trial scripts
were scratch copies of the flow's scripts and are not kept. The calibration runs read three stages
of release 1.1 at SS.

Top trials
----------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - spine registers at SS (ps)
     - at FF (ps)
   * - A
     - spine taps BUFx16f in SLVT, one clock per tap, stock tree builder with the slices' SLVT
       buffers, no balance
     - 428.5 to 529.3, mean 474.4
     - 281.3 to 352.6, mean 312.1
   * - B
     - A with ``-balance_levels``
     - identical to A
     - identical to A
   * - C
     - A, every gate moved to its sinks, group balance with one tolerance of 6 ps
     - 477.7 to 520.7, mean 501.0 (pads swung on and off round the target from round 8)
     - 311.7 to 351.1, mean 328.4
   * - D
     - C with raising first and alone, then pads with separate thresholds (8 ps early, 14 ps
       late)
     - 487.8 to 521.6, mean 503.2 (target 499.7)
     - 317.5 to 344.8, mean 330.0
   * - E
     - D after global route (854 to 910 s), balanced on the guides with a reroute after each round
     - 497.2 to 559.2 before the balance
     - not measured
   * - E2
     - as E, on leaf nets, with raising
     - 275 leaves raised in the first round, registers 459.7 to 620.7, stopped
     - not measured
   * - E3
     - as E, on leaf nets, pads only, target the mean of the leaves (516.6 ps)
     - 506.3 to 559.2 (180 pads)
     - not measured

The tree builder balances each tap's gated branches against its ungated one only coarsely: in
trial A the groups of one tap lay up to 100 ps apart, while each group (the registers behind one
gate, or on one tap's ungated tree) lay within 3 to 20 ps. The group balance brought the spine
from 101 ps to 34 ps of spread on placement estimates (D). On the guides the spine spread to 62 ps
(E), and the leaves behind the memory unit's and fill rows' gates came latest. In E each round's
reroute of the changed nets took over ten minutes on the top, so the balance on the guides now
measures again without routing and routes once at the end. Raising a leaf buffer's input onto the
net above loads that net with the buffer and its wire, which made every other leaf there later
(E2), so on the guides only pads move. E3 left the late tail as it was: the leaves later than the
mean have no pad to give up.

Review row K1 found the target in D 27 ps short of the slices' true mean (the view's midpoint at
an ideal slew against the late arrival at the row node's slew), so E and E3 balance to a target
that is too early. The flow now takes the views' late mean at the pin's slew.

Calibration of the estimates
----------------------------

Release 1.1 at SS, the top's own registers and the slice's registers, measured on the tree stage
with placement estimates and on the routed layout before its ECO with sign-off's extraction
(``eco_parasitics``):

.. list-table::
   :header-rows: 1

   * - level
     - tree stage, placement estimate (ps)
     - routed, sign-off extraction (ps)
   * - top, spine registers
     - 454.3 to 623.2, mean 496.6
     - 441.4 to 646.1, mean 489.7
   * - slice, registers from its clock pin
     - 210.2 to 239.3, mean 225.1
     - 250.2 to 316.4, mean 275.8

The top's placement estimate came within 7 ps of the routed mean, so the spine's absolute level
is set at the tree stage. The slice's routed tree came 51 ps later than its estimate and spread
over 66 ps instead of 29 ps, so the slice's views, which are written from the routed slice, give
the top its target, and the slice is balanced again on its guides. Reading the stage's guides back
(``read_guides``) into a later session gave estimates far below both (121.5 ps at the top's taps),
so the guide balance runs in the session that routes.

Slice trial
-----------

The slice of the 1.2 RTL, built to global route with the flow of this release in a trial folder
(8 threads), balanced at the tree stage on placement estimates and again on its guides:

.. list-table::
   :header-rows: 1

   * - stage
     - registers at SS (ps)
   * - tree, before the balance
     - 216.6 to 256.1 (29 groups)
   * - tree, after the balance (18 pads, target the latest group, 255.3 ps)
     - 240.4 to 274.5
   * - global route, before the balance
     - 277.6 to 355.8 (225 leaves)
   * - global route, after the balance (target the mean of the leaves, 313.1 ps)
     - 303.4 to 355.8, with 53 leaves of the ungated tree late by up to 42 ps

Setup after the stage's repair was -2.9 ps at a payload gate's enable, whose clock pin the tree
stage had raised.

Open points
-----------

- On the guides the late leaves stay late, so the spread there is set by the latest leaves: 53 ps
  for the spine in E3 and 52 ps for the slice.
- No trial has been routed. Whether the guides' estimates hold after detailed routing is judged on
  the rebuild.
