Third whole sign-off, A and B steppings
=======================================

Commit 5148460 was built from synthesis to GDS on 8 threads in 14 minutes and judged by
``signoff run signoff/riser_pre.toml -j 10 --record`` in 24 minutes. 26 checks passed, among them
slack in both modes at every corner, electrical, DRC (no marker beyond the stock classes), LVS,
routing, crossings, structure, equivalence, gate-level simulation, coverage and mutants. Two failed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 444 s
   FAIL  ir           1 of 2 items passed, 1037 s
           fail drop/VDD: 2.1869 % (at most 2), 15.3 mV at u_delta_fifo_0/u_macro (255.982, 23.376)
   PASS  drc          3 of 3 items passed, 1110 s
   FAIL  clocks       14 of 16 items passed, 1251 s
           fail slew/func/TT: 86.593 ps (at most 60), u_delta_emitter/fresh[0]$_DFF_P_/CLK; 28 of 17484 pins over
   PASS  mutants      2 of 2 items passed, 1425 s
   SIGNOFF FAIL riser_pre (not signed off): 26 passed; failed: ir, clocks

==========================  =============  =============
Figure                      Second run     This run
==========================  =============  =============
Setup slack, func, SS       +51.9 ps       +46.7 ps
Hold slack, worst corner    -13.9 ps (FF)  +10.8 ps (FF)
Clock slew at TT            71.2 ps        86.6 ps
Port register skew          39.1 ps        28.6 ps
DRC markers (not stock)     7,925          0
Static drop                 1.96%          2.19%
Mutants caught              24 of 30       26 of 30
==========================  =============  =============

The hold repair at each corner alone mended the port paths, and the M2 rails with four-column
stacks cleared the deck. Two misses remain, both traced:

- The drop is the same 15.3 mV at all four delta FIFOs, and 10.3 mV at the input FIFO, all
  register files of 8.4 um, against 3.4 mV at the worst standard cell. Each has one M9 strap of
  each net over its pins, and the stacks under it lost a third of their cuts when they were cut
  to four columns. A first try at a second strap of each net over the register files left the
  strap placement with no room at the east edge (``no room for M9 straps over 251.90 to 260.06
  um``) and was not kept.
- The slowest clock edges are on the leaf net that the first delta FIFO's clock pins were hung on
  after the tree, 50 um from its buffer: u_delta_fifo_1 at (251.8, 52.7) on a net whose buffer
  stands at (241.8, 102.1). The macro's 25 fF and that wire slow its 13 registers too.

The B stepping's ECO ran the finish stage's three sessions on the routed A database at 1176 ps:
the A database started at -4.5 ps there, and 11 resized cells and 104 buffers brought it to
+10.8 ps at the slow corner with the flow's extraction, well inside the budget of 3% of
instances changed and 800 cells added (``make eco-budget``).

``signoff run signoff/riser_pre_b.toml -j 8 --record`` then judged the B stepping in 23 minutes:
27 checks passed, among them frozen (the logic, clock tree, pins, order and outline of the A
database kept; 11 cells resized, 104 added, none moved or removed, 239 nets rerouted) and slack at
1176 ps (+20.9 ps at SS, +10.8 ps of hold at FF). It failed on the same two items: drop 2.26%
(15.8 mV at the same register files, with the power at the faster clock) and the same clock slew.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 336 s
   PASS  slack        39 of 39 items passed, 566 s
   FAIL  ir           1 of 2 items passed, 1258 s
           fail drop/VDD: 2.257 % (at most 2), 15.8 mV at u_delta_fifo_0/u_macro (255.982, 23.376)
   FAIL  clocks       14 of 16 items passed, 1356 s
   SIGNOFF FAIL riser_pre_b (not signed off): 27 passed; failed: ir, clocks

The B run's ``--record`` wrote its rows of ``runs/signoff.csv`` over a copy of the file that still
held the second run's A rows; those rows were set again from this run's own report
(report.json), in the form that ``--record`` writes.
