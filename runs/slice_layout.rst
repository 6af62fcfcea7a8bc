Slice clock tree and routing
============================

The slice flow was taken past placement for the first time: the clock tree with the macros on
branches of their own, timing repair on the built tree, global and detailed routing, fill and GDS.
Timing is at SS with 5% OCV unless a line says otherwise.

Clock tree 1 and 2
------------------

The macros' clock pins leave the net before the tree builder runs, because it would otherwise put
them on a tree of their own and place its buffers in the pin channels, which hold no rows. After
the tree they return through buffers that arrive ahead of the registers.

Tree 1 drove all five macros from one BUFx12f below the macro row. Its branch took 255 ps from the
tree net to the pins, since it spread over the 95 um row, and the best net it found still clocked
the macros 51 ps after the registers.

.. code-block:: text

   Macro clock pass 1: net clknet_0_clk_regs at 168.4 ps, macros at 423.4 ps, registers' mean 264.8 ps, advance -158.5 ps
   Macro clock pass 2: net clknet_0_clk at 60.5 ps, macros at 315.7 ps, registers' mean 264.8 ps, advance -50.9 ps

Tree 2 gives each macro a BUFx4 beside its clock pin and hangs it on the ungated tree net whose
arrival puts the pin about 60 ps ahead of the registers' mean. Nets behind a clock gate are not
candidates, since their enable would stop the macro. The macros came 48 to 64 ps ahead.

Hold repair on the built tree found 4,583 endpoints below the 15 ps margin (worst -98.9 ps on the
reset and scan enable inputs, whose minimum input delay is -50 ps) and added 6.4% to the cell area.
Every slice input needs about 60 ps of delay by the budget, so most of the added cells sit behind
the ports.

Global route 1: token bus over the macros
-----------------------------------------

Global routing did not converge. After 25 extra iterations 5,432 gcells were still over capacity,
most of them over ways 1 and 2 (x 25 to 55 um, y 40 to 80 um), where the token bus crossed the
macro row on M5, and over way 3 and the tag macro at y 60 um, where nets of the 8 um channels had
spilled. The token nets were named 6,619 times in the report.

The channels between facing macros carry the pins of two ways, 278 nets, against about 290
vertical tracks on M3 and M5 after the platform's 25% adjustment. We widened them to 10 um (the
specification's limit on channels), took the rows out of them, and kept M5 at 90% in global
routing.

Global route 2: wider channels
------------------------------

The channels cleared, but the token bus still failed: 1,259 congested gcells at iteration 10,
between y 70 and 85 um over ways 1 and 2. Routed alone, the 160 token nets gave 2,103 overflows
on M2 to M4 and used almost no M5, so the global router did not take the one free layer over the
macros. Moved to the strip between the macro row and the spine edge (x 98.8 to 116.0 um), where
every layer is open, the token nets alone routed with no overflow.
