RTL mends, first layouts
========================

The RTL of commit 9ef3074 carries the mends of five defects that every stepping had (README, Closed
and open). This record is of one run of the flow of that commit on the mended RTL: ``make gds gds-b
gds-c gds-d gds-e`` from an empty build folder, 8 threads. No sign-off was run on these layouts, so
every slack here is the flow's own after its extraction, at SS for setup and FF for hold, and none
of them is signed off.

.. image:: ../doc/images/routed_mended.png
   :width: 600

The routed A layout of the mended RTL, M3 and up, drawn by ``flow/picture.tcl`` and scaled to about
0.25 µm a pixel.

========  =======  ============  ==========  ==================================================
Stepping  Period   Setup (SS)    Hold (FF)   Notes
========  =======  ============  ==========  ==================================================
A         1219 ps  +22.8 ps      +9.2 ps     70,002 cells by synthesis, 56.1% of the core;
                                             router DRC 0
B         1176 ps  +11.9 ps      +9.7 ps     ECO round from -18.9 ps: 4 cells resized, 11 Vt
                                             swaps, 0 added, 60 nets rerouted
C         1111 ps  +13.5 ps      +8.2 ps     router DRC 0
D         1219 ps  +21.9 ps      +9.7 ps     router DRC 0
E         1176 ps  +47.4 ps      +9.0 ps     12,021.6 µm² of cells, 58.9% of the core; 1,429
                                             clock gate copies; router DRC 0
========  =======  ============  ==========  ==================================================

The slacks of the same flow on the RTL before the mends, which the sign-off then confirmed within a
few ps, were +25.5, +13.9, +30.2 and +18.6 ps (A, B, C, D, release 1.4). The mean register insertion
on ``clk`` of the mended A at SS, by the flow's extraction, is 296.9 ps against 284.7 ps before, so
the A tree that B keeps and that C's and D's clock plans are held to is about 12 ps later, and the
chip side of the hand-off views moves with it. E's is 307.6 ps, 10.7 ps after the mended A by the
same measure, against 14.2 ps before the mends. On the layouts before the mends the sign-off's
measure, with the derate, put E 2 ps further after A than the flow's did, so E is likely still
over the 10 ps match.

Lines from the logs::

  eco: setup slack at the slow corner -18.9 ps before, 11.9 ps after
  eco: hold slack at the fast corner 9.7 ps before, 9.7 ps after
  riser_pre: clk mean arrival at the registers, slow corner, 296.9
  riser_pre: 84079 standard cells, 13269.1 um2, SLVT 2162 (2.6%)

Not run: the sign-off of every stepping, the stepping checks (scan shift, reset, layout figures, D's
arrival windows, E's clock match), the ECO budgets and the hand-off views, all on these layouts.
