First route of the whole design
===============================

The RTL of commit 967dd90 (four engines, 68,973 cells after synthesis) was taken from placement through the clock tree, routing and fill with the stages added in commit 9bb07f4, on 8 threads. Each stage took under a minute. The figures below are the flow's own, from its reports after each stage; the sign-off has not yet been run on this database.

.. code-block:: text

   tree: clk mean arrival at the registers, slow corner, 309.9
   tree: gw_clk mean arrival at the registers, slow corner, 99.8
   Total          5542086       1502319           27.11%             4 /  2 / 156
       Completing 100% with 1 violations.
   route: 0 antenna violations on the detailed routes
   final: 83151 standard cells, 13096.7 um2, SLVT 6191 (7.4%)

==========================  =========  ===========  ==========  ===========
Figure                      Placement  Clock tree   Global      Extracted
                                       and repair   route
==========================  =========  ===========  ==========  ===========
Setup, slow, clk (ps)       +29.9      +20.9        +24.7       +16.3
Hold, slow, clk (ps)        -5.2       +13.5        +23.0       +21.9
Hold, fast, clk (ps)        n/a        +10.0        +10.3       +4.4
Standard cells              75,994     80,751       83,151      83,151
==========================  =========  ===========  ==========  ===========

The clock tree builder put the 21 SRAMs on a tree of their own, so their clock pins were taken off before the tree and hung on the nearest register leaf net afterwards, 4 to 63 µm from the nearest flop. The largest setup skew reported is 205 ps on clk, between a class shift register on a deep leaf and the clock gate of a slot, which repair covered. The global route's congestion line shows 156 gcell edges over their reduced capacity at the worst layer pair, and the detailed router ended with 0 markers after eight passes.

Not run yet on this database: the GDS merge, the hand-off views and the whole sign-off, so the sign-off's own slack, slew and capacitance, drop, DRC and LVS are unknown. The fast-corner hold margin of 4.4 ps is small against the 4 to 6 ps that the sign-off may read worse.
