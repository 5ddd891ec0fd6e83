Fourth whole sign-off, A and B steppings
========================================

Commit 534cea2 gives each SRAM clock pin a buffer of its own beside its leaf buffer. The clock tree
and everything after it were built again on 4 threads from the placement of commit 5148460, which
the commit leaves as it was, and the A stepping was judged by ``signoff run
signoff/riser_pre.toml -j 10 --record`` in 24 minutes. 27 checks passed, the clocks check among
them, and only the drop, a listed open item, failed: the verdict is SIGNOFF OPEN.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 367 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  clocks       16 of 16 items passed, 1157 s
   OPEN  ir           1 of 2 items passed, 1186 s
           fail drop/VDD: 2.1869 % (at most 2), 15.3 mV at u_delta_fifo_0/u_macro (255.982, 23.376)
   PASS  mutants      2 of 2 items passed, 1425 s
   SIGNOFF OPEN riser_pre (not signed off): 27 passed; open: ir

==========================  =============  =============
Figure                      Third run      This run
==========================  =============  =============
Setup slack, func, SS       +46.7 ps       +61.9 ps
Hold slack, worst corner    +10.8 ps (FF)  +11.3 ps (FF)
Clock slew at TT            86.6 ps        32.2 ps
Port register skew          28.6 ps        11.7 ps
Static drop                 2.19%          2.19%
Standard cells              84,966         85,183
==========================  =============  =============

The drop stays as the third run found it. Two tries at a second VDD strap over the register files
were made on the floorplan alone and not kept. The first asked the strap placement for two straps
of each net over every macro under 10 um wide, and stopped with ``no room for M9 straps over
251.90 to 260.06 um``. The second laid two straps of each net over each register file, same nets
paired, before the placement filled the rows, and kept them through its repairs; it stopped with
``no room for M9 straps over 47.63 to 52.13 um``, beside the input FIFO.

The B stepping's ECO ran the finish stage's three sessions on this routed A database at 1176 ps.
The flow read +8.0 ps there at the start and +11.7 ps after 2 resized cells and 125 added
(``make eco-budget``: 0.00% changed, 125 of 800 added).

``signoff run signoff/riser_pre_b.toml -j 12 --record`` then judged the B stepping in 23 minutes:
SIGNOFF OPEN, 28 checks passed, frozen among them (the A database's logic, clock tree, ports, pins, pin order and outline kept; 2 cells
resized, 125 added, none moved or removed, 260 nets rerouted), slack at 1176 ps (+23.0 ps of setup
at SS, +11.3 ps of hold at FF) and clocks. Only the drop, listed, failed: 2.26%, 15.8 mV at the
same register files, with the power of the faster clock.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 403 s
   PASS  slack        39 of 39 items passed, 565 s
   OPEN  ir           1 of 2 items passed, 1003 s
           fail drop/VDD: 2.257 % (at most 2), 15.8 mV at u_delta_fifo_0/u_macro (255.982, 23.376)
   PASS  clocks       16 of 16 items passed, 1389 s
   SIGNOFF OPEN riser_pre_b (not signed off): 28 passed; open: ir

``runs/signoff.csv`` holds the figures that the two runs' ``--record`` wrote.


``scripts/eco_budget.py`` was seen to fail on bad inputs against this ECO: with the cell budget
set to 100 it printed ``added 125 (at most 100)`` and ``eco budget: FAIL`` (exit 1), and on a DEF
cut short it stopped with ``unparsed line`` (exit 1).
