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

Detailed routing ran at six threads from the global route above and finished in 2 h 44 min with no
marker (32,403, 4,359, 3,307, 102, 2, 2 and 0 after its passes; peak 26.8 GB). The final report,
fill and the GDS with the slice's merged in took 7 minutes more. The layout was built from the
top's synthesis made before two spine assertions were changed to wait for a first reset, a change
that synthesis does not see. The make stages hash their inputs, so the top's stages count as stale
against the committed RTL and rerun from synthesis. Sign-off's equivalence check compares this
layout with the synthesis of the committed RTL and passes.

.. image:: ../doc/images/fpi_top_routed.png
   :width: 60%

The picture is the flow's own view of the routed top (``make top``, final report).

Sign-off and the project's scripts
----------------------------------

``signoff run`` on the routed top was split in two, because DRC takes most of a run at this size:
every check but the function checks and DRC first (build/signoff/fpi_top), then those
(build/signoff/fpi_top_rest). The slice's views are the final ones of its ECO; the top's own tree
and repair had used the tree-stage views. Equivalence, RTL, LVS, routing, grid, placement,
crossings, constraints, exceptions, bench, coverage and gate simulation (24 of 24 runs) pass.

.. code-block:: text

   fail setup/func/SS: -0.12725 ns, scan_in[19] to u_slice_e0/scan_in[3]; 278 of 44391 endpoints miss
   fail port_skew/func/SS/clk: 0.11894 ns (at most 0.05555); 1676 of 13180 port registers over
   fail drop/VDD: 10.342 % (at most 2), 72.4 mV at output1533 (102.681, 1.35)
   fail levels fpi_slice: no run of its own has judged this GDS
   figures: hold_slack_ns=0.002438 power_mw=13.739 cell_area_um2=10166

Hold passes at every corner, with the slices timed by their views. The setup misses are the scan
inputs of the slices in func: each runs from its south port to its slice through a single BUFx12f
(52 fF, 0.52 ns of slew at the slice pin). The drop sits in the rows along the south and north die
edges outside the spine strip, which only the M1 rails feed; the strip itself drops at most 0.6%.

Flat timing (``make flat-timing``) reads both levels' final netlists with each slice copy's own
parasitics. Every boundary path meets hold at FF (at least +1.7 ps, spine to u_slice_w2), so the
views did not hide a hold miss. Setup fails where the views were too kind: the fill bus reaches
``install_data`` of the northern slices 161 ps late at SS (w0) and 143 ps (e0), a path that the
slice's 0.45 ns input budget does not cover once the spine's wire is extracted.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - measured
     - limit
   * - insertion, latest register
     - 627.9 ps (spine), 614.7 ps (slices)
     - 595 ps
   * - register skew across both levels
     - 206.2 ps, 178.0 ps at FF
     - 100 ps
   * - slice taps
     - 254.3 to 277.3 ps (23.0 ps spread)
     - 20 ps spread
   * - SLVT share, hold-cell area (assembled)
     - 9.61%, 9.52%
     - 28%, 10%

The routed taps arrive 20 to 45 ps later than the tree stage's estimate of 233 ps, and the spine's
registers spread from 422 to 628 ps, so both the insertion and the skew limits need a new balance
of the spine tree against the routed H-tree. None of these misses was repaired in this pass.

DRC (second run, 230 of the 1,147 windows that the deck samples) finds 847 markers on the H-tree
trunk at the die's centre line: the tree's non-default rule doubles the width on M6 and M7 to
0.064 um, and the kit forbids a width that is an even multiple of the minimum (M6.W.3, M7.W.3),
and the merged trunk shapes exceed the largest vertical M6 width (M6.W.2). The rule must change
and the tree and routing run again. Mutants pass there, as do the bench and coverage.

``make scan-shift`` shifted a random pattern through all 36 chains of the final netlists of both
levels (38,910 flops, 4,457 shift cycles, Icarus with the kit's cell models, about 55 minutes on
one core): every chain traced and shifted.

.. code-block:: text

      0    803        0  u_slice_w0 scan_in[0] to scan_out[0] (803 flops)
     32   4393        0  spine
     35     59        0  spine
   4457 shift cycles, chains of 59 to 4393 flops, 38910 flops in all
   SCAN SHIFT PASS: 36 of 36 chains traced and shifted
