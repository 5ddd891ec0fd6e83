B stepping, ECO round 1
=======================

The B stepping runs ``clk`` at 1176 ps on the routed A database, changed by timing ECO alone.
``make eco`` applies the rounds listed in ``ECO_ROUNDS`` in order, each a script of its own, and the
first is ``flow/eco_round1.tcl``. The round reads the A database with the A stepping's extracted
parasitics and the functional constraints at 1176 ps, and repairs with a setup margin of 10 ps at
the slow corner and a hold margin of 5 ps at the fast corner. Cells on the short paths are first
swapped to a faster threshold voltage (setup) or a slower one (hold), where the other check through
the cell keeps its margin. Timing repair may then resize cells, and hold repair adds buffers only at
ends that still miss the hold margin. The cells of the clock tree are held as they are and where they
are. Only resized and added cells may move in legalization, and only the nets of changed or moved
cells are routed again.

Round 1 was run on two A databases: the copy of the routed A database of commit 534cea2, which the
fourth sign-off judged, and an A database rebuilt by ``make`` from commit 53a0585 (the outline frozen
at 637 rows and the register file straps), both on 8 threads.

Start of commit 534cea2
-----------------------

At 1176 ps the flow read one end under the setup margin, the ingress result that the price compare
feeds (+8.0 ps), and no end under the hold margin. The round swapped one cell of that path from LVT
to SLVT and changed nothing else.

.. code-block:: text

   before
     1    1.4   20.0   28.5 1383.4 v _122388_/Y (AO21x1_ASAP7_75t_L)
     1    1.6   41.6   22.8 1406.2 ^ _122392_/Y (AOI22x1_ASAP7_75t_L)
     1    1.1   21.4   10.1 1416.3 v remap14566/Y (NAND3x1_ASAP7_75t_SL)
     1    0.6   14.5   10.4 1426.7 ^ remap14567/Y (NOR2x1_ASAP7_75t_SL)
                14.5    0.0 1426.7 ^ u_ingress/result_in_book$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                               8.0   slack (MET)
   after
     1    1.4   20.3   28.7 1383.6 v _122388_/Y (AO21x1_ASAP7_75t_L)
     1    1.6   40.1   19.3 1402.9 ^ _122392_/Y (AOI22x1_ASAP7_75t_SL)
     1    1.1   21.0   10.1 1413.0 v remap14566/Y (NAND3x1_ASAP7_75t_SL)
     1    0.6   14.5   10.4 1423.4 ^ remap14567/Y (NOR2x1_ASAP7_75t_SL)
                14.5    0.0 1423.4 ^ u_ingress/result_in_book$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                              11.3   slack (MET)

   eco: 1 threshold voltage swaps for setup
   eco: 0 threshold voltage swaps for hold
   eco: 0 cells resized
   eco: 1 cells swapped to another threshold voltage
   eco: 0 cells added
   eco: 0 unchanged cells moved
   eco: 5 nets rerouted
   eco: setup slack at the slow corner 8.0 ps before, 11.3 ps after
   eco: hold slack at the fast corner 11.4 ps before, 11.4 ps after
   eco: 0 slew and 0 capacitance violations

The sign-off's timing, electrical, clock and frozen checks were run on this round's layout with
``signoff run signoff/riser_pre_b.toml --only slack,electrical,clocks,frozen`` (21 minutes on 4
jobs). All four passed: setup +23.1 ps at SS, hold +11.3 ps at FF, +19.6 ps at TT and +34.7 ps at SS,
no pin over its slew or capacitance limit, and the frozen table kept with 1 cell resized, none added,
moved or removed, and 3 nets rerouted. The whole sign-off was not run on it.

Start of commit 53a0585
-----------------------

The rebuilt A database read +4.0 ps of setup at 1176 ps, on the read enable of the delta FIFO
register files from ``delta_ready``. Its last inverter, which drives the four register files, was
swapped from LVT to SLVT, and setup rose to +12.0 ps. Hold stayed at +8.3 ps at the fast corner.

.. code-block:: text

   before
     4   39.4  133.9   66.3 1330.4 ^ _104851_/Y (INVx4_ASAP7_75t_L)
               104.9   16.0 1346.4 ^ u_delta_fifo_0/u_macro/ren_in (fakeregfile_64x64)
                               4.0   slack (MET)

   eco: 1 threshold voltage swaps for setup
   eco: 1 cells swapped to another threshold voltage
   eco: 0 cells added
   eco: 2 nets rerouted
   eco: setup slack at the slow corner 4.0 ps before, 12.0 ps after
   eco: hold slack at the fast corner 8.3 ps before, 8.3 ps after
   eco: 0 slew and 0 capacitance violations

Figures
-------

All slacks are the flow's own after its extraction, in ps, in the functional mode.

===========================  ===========  ===========  ===========  ===========
Figure                       534cea2      534cea2      53a0585      53a0585
                             A at 1176    round 1      A at 1176    round 1
===========================  ===========  ===========  ===========  ===========
Setup, slow, clk             +8.0         +11.3        +4.0         +12.0
Hold, fast, clk              +11.4        +11.4        +8.3         +8.3
Hold, slow, clk              +33.7        +33.7        +28.3        +28.3
Cells resized                             0                         0
Threshold voltage swaps                   1                         1
Cells added                               0                         0
Cells removed                             0                         0
SLVT share                   2.0%         2.0%         6.1%         6.1%
===========================  ===========  ===========  ===========  ===========

``make eco-budget`` counts the same changes from the DEFs (53a0585, 84,822 instances):

.. code-block:: text

   round 1: resized 0, Vt swapped 1, added 0, removed 0, other function 0, unchanged cells moved 0
   all rounds: resized 0, Vt swapped 1, added 0, removed 0, other function 0, unchanged cells moved 0
   changed 1 (0.00%, at most 3.0%)
   added 0 (at most 800)
   SLVT 5178 (6.1%, at most 28.0%)
   eco budget: PASS

``make eco-equiv`` proved the round's netlist equivalent to the frozen A netlist, register by
register and with the scan chains compared as well, in under 10 s for each start. Both netlists carry the
same ports and chains, so no scan output is taken off and ``scan_en`` is not held, unlike the
comparison with the RTL.

The round takes 18 to 26 s, most of it in the detailed route of the changed nets and the extraction.

Repair where more is asked
--------------------------

Both starts needed one cell. To see the other steps of the round at work, it was also run on the
534cea2 database with margins of 40 ps (setup) and 15 ps (hold). It made 175 threshold voltage swaps
for setup, 5 for hold, 3 resizes and 279 hold buffers, and one unchanged flop was shifted by one
site during repair. Setup rose from +8.0 to +35.2 ps and hold at the fast corner from
+11.4 to +15.0 ps. The layout had no DRC marker and no slew or capacitance violation, the
equivalence check passed, and the sign-off's frozen check passed with 279 cells added, 192 resized,
1 moved and 1,089 nets rerouted. These margins are not the B stepping's, and the layout was not kept.

Failed tries
------------

The first version of the round kept the wires of cells swapped to another threshold voltage, since
the pin shapes are the same at every threshold voltage of the kit. The incremental global route
takes the wires off every net whose pins change all the same, so two nets were left open and the
extraction stopped. Every net of a changed cell is now routed again.

The first hold repair added 111 buffers on the 534cea2 database, where every end met the 5 ps margin
by 6 ps or more, because the layout tool by default also pads ends that meet the margin narrowly. An
option of the layout tool in ``tools/eco.mk`` now limits hold repair to ends that miss the margin.

The checks were seen to fail. With one ``AND2x2`` of the round's netlist changed to ``OR2x2`` (cell
``_072432_``) in a copy of the ECO folder, ``make eco-equiv ECO_DIR=COPY`` ended with exit 1 and a
verdict of not equivalent. ``make eco-budget ECO_DIR=COPY`` failed on a copy of the round's DEF
without cell ``_072450_`` (``removed 1``, ``FAIL 1 cells of the start database removed``), on one
with ``_072432_`` changed from ``AND2x2`` to ``OR2x2`` (``other function 1``, ``FAIL round 1 gave
1 cells another function``), and on an empty DEF (``no COMPONENTS section``).

Sign-off of round 1
-------------------

The whole sign-off of the B stepping judged round 1 of the A database of commit 0704c18, which
``make signoff SIGNOFF_FLAGS=--record`` built from a clean build folder with the same grid and
outline as 53a0585 (runs/fifth-signoff.rst). It gave SIGNOFF PASS, 29 checks passed, the frozen
check among them, so no second round was added.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 443 s
   PASS  slack        39 of 39 items passed, 630 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1623 s
   SIGNOFF PASS riser_pre_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ===========  ===========
Slack at 1176 ps, ps         Flow         Sign-off
===========================  ===========  ===========
Setup, SS                    +12.0        +13.9
Hold, FF                     +8.3         +8.7
===========================  ===========  ===========

The worst setup path at SS is the one that the round mended, from ``delta_ready`` through
``_072445_`` (OR2x6), three gates, two hold buffers (HB4xp67, HB3xp67) and ``_104851_``, now
INVx4 in SLVT, to the read enable of ``u_delta_fifo_0/u_macro``. The two hold buffers take 208 ps of
the path, for the hold that the register file inputs need at the fast corner.

Not checked
-----------

The round repairs with both corners loaded in one session, where the port budgets count from a
register picked for both corners. On the 534cea2 database that session read the hold of the scan
outputs at the fast corner 6 ps better than a session of the fast corner alone (+43.8 against
+37.7 ps), and the input ports the same. The sign-off's hold at the ports passed on round 1 all the
same. A swap is kept for any gain, however small, and counts against the budget of 3%.
