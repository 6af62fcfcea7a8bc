Top clock tree and routing
==========================

The top was taken from placement 4 through its H-tree, timing repair, global and detailed routing,
fill and GDS. So that both levels could route at the same time, its tree and routing were timed
against the slice's views from the slice's own tree stage (``TOP_VIEWS_FROM=cts``), whose mean
register insertion is 258 ps at SS. Sign-off reads the routed slice's views.

Placement 4
-----------

Placement 4 has the distribution queue change and the slice views with the token bus beside the
spine edge, on the die of 307.314 x 367.2 um with 4.32 um channels between the slice rows. Setup was
met with +8.24 ps of worst slack and no negative slack in total.

Clock tree
----------

The first trial of the H-tree stopped at the tree builder (CTS-0056), because the list of spine
nets reached it as a Tcl list, whose braces it read as part of the names. A trial against the
placed slice's views put the taps at 889 ps, since those views carry the unbuffered slice clock
net as a 545 fF pin. Both are fixed in the scripts.

.. code-block:: text

   htree: 2060 spine sinks on four taps
   Spine branch: taps at 233.2 ps, spine mean 475.1 ps, slice insertion 258.0 ps
   Spine branch: 1 buffers a tap, spine mean 491.3 ps, slices' registers 491.2 ps

The eight taps arrive at 233 ps at SS, and one BUFx12f at the head of each spine tap brings the
spine's registers to the slices' mean within 0.1 ps. Insertion to the registers of both levels is
therefore about 490 ps at SS against the 595 ps limit (estimate, before extraction).

Repair after the tree left setup at -86 ps on the flow's own view, in which scan enable is free:
the worst paths end at scan enable pins of APB registers and at the slices' scan inputs, which
sign-off holds constant. Hold repair found 7,506 endpoints short and ended at +10 ps.

Global route
------------

Global routing converged with no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              801854        251634           31.38%             0 /  0 /  0
   M3             1087534        539033           49.56%             0 /  0 /  0
   M4              816387        253143           31.01%             0 /  0 /  0
   M5              807839        390622           48.35%             0 /  0 /  0
   M6             1259761         55377            4.40%             0 /  0 /  0
   M7             2078449        225643           10.86%             0 /  0 /  0

The spine's south end, where the memory link, the fill bus and the column request buses meet
(design-review finding R10), is shown below as the demand of the router's guides on the busiest
layer of each 10 um bin against 75% of its tracks (``scripts/congestion_map.py``). A guide counts
a whole track for each gcell that it covers, so the map reads high against the router's own
figures, which have no overflow. The strip runs from x 123.7 to 183.7 um.

.. code-block:: text

     y \ x      114    124    134    144    154    164    174    184
       110      13%    92%    99%    98%    89%    90%    94%    13%
       100       7%    84%    96%    94%    95%   100%    93%     9%
        90      18%    88%    88%    88%    88%    92%    93%    18%
        80       2%    84%    93%    86%    89%    93%    94%     3%
        70       2%    87%    82%    92%    89%    82%    89%     3%
        60       2%    91%    72%    68%    46%    72%    79%     2%
        50       2%    79%    92%    66%    47%    65%    80%     1%
        40       2%    76%    83%    83%    47%    49%    77%     1%
        30       2%    68%    81%    80%    74%    51%    50%     2%
        20       2%    50%    59%    62%    78%    73%    57%     2%
        10       2%    53%    56%    41%    72%    73%    80%     4%
         0      23%    53%    52%    29%    67%    45%    82%    37%

After global routing, repair on the router's parasitics ended at -91 ps of setup on the same test
paths and +10 ps of hold.

Detailed route
--------------

Detailed routing ran at six threads beside the slice's runs. Its first pass took 56 minutes and
left 32,403 markers, and the first repair pass brought them to 4,359. The run had not finished when
this pass ended, so the top has no GDS, no sign-off run and no flat timing yet. Nothing about the
top's timing after routing is known beyond the flow's estimates above.
