Move test, layouts and sign-off
===============================

Class shift took the classes of a burst one a cycle and knew whether a class moved only once it had
read the class's key, so each class that gave no move and was taken ahead of the first moving class
cost the first move delta a cycle. Commit d3e5521 gives class shift a move state for every class and
tests every class of an arriving bitmap word against the new reference level, so that only classes
that move enter the work mask (Riser-PRE specification, Move test). This record covers the bench
figures before and after, the cost in cells, the layouts of the five steppings from that RTL and
their sign-off.

.. image:: ../doc/images/routed_movetest.png
   :width: 600

The routed A layout of the move-test RTL, M3 and up, drawn by ``flow/picture.tcl``. The C layout is
``doc/images/routed_c_movetest.png``, and the D layout, drawn by ``make picture-routed-d`` after its
sign-off runs, ``doc/images/routed_d_movetest.png``. The E layout, drawn by ``make
picture-routed-e`` after its sign-off and scaled to 60%, is ``doc/images/routed_e_movetest.png``.

Bench
-----

The first move delta of each update, in cycles from the update's transfer, on the RTL before the
move test (commit b129f17) and after it (commit 66fd826), from ``+test=latency_behind_parked`` in
the simulator. Each case puts 12 or more classes that give no move in lower class numbers than the
one moving class, and gives the worst over its updates.

=============================================================  =======  ==============  =============
Case                                                           Updates  Before          After
=============================================================  =======  ==============  =============
parked classes ahead, mover in the book                        8        24              12
parked classes ahead, mover entering the book                  8        24              12
a rise of 60 ticks carries the parked classes over the window  4        24              12
buy classes at their cap, uncapped mover                       6        12              12
buy classes at their cap, mover just at its cap                6        24              12
sell side, mover in the book and mover entering                6, 6     24, 24          12, 12
midpoint reference, mover entering                             6        24              12
tick shift 2, mover entering                                   6        24              12
window base 0, classes held at price 0                         6        24              12
buy caps below the window base                                 6        12              12
the bid turning valid and invalid                              6        24              12
16 parked classes in each quarter of the word, mover at 255    4        76              12
sell classes held at 65535 with tick shift 2                   6        24              12
buy classes at cap 0                                           6        12              12
=============================================================  =======  ==============  =============

The cases that gave 12 before have their quiet classes at their cap, which the at-cap register took
last. ``+test=latency``, which runs these cases after its own twelve updates, reports
``FIGURE bbo_delta_latency 13`` after the move test and 76 before. The other listed runs give the
figures they gave before, and ``one_class_bursts`` stays at 1,000 moves a kilocycle.

``make move-test`` draws 2,000,000 cases of side, tick, base, cap, offset and old and new reference,
of which 1,741,966 change the word, and finds no case in which the move test of a class's state and
the price function's old and new results disagree. With the upper bound of the window left out of
the test it reports 20,324 mismatches and FAIL. The class shift unit testbench checks the scan of
every burst against a model of the move test (2,485 checks) and failed on seven copies of the RTL,
each with one fault put in.

Cost
----

================================  ====================  ====================
Synthesized                       Before (b129f17)      After (d3e5521)
================================  ====================  ====================
Cells, A                          70,002                88,184
Registers, A                      17,590                20,469
Cell outlines, A                  10,776.1 µm²          13,337.2 µm²
Utilization of the frozen core    56.1% (A), 58.9% (E)  61.9% (A), 64.6% (E)
================================  ====================  ====================

The move state is 3,072 flops in 256 rows, each behind its own clock gate, and the test of each class
takes its side's reference level from the word that holds it. The die is a limit of the sign-off, so
the floorplan stops rise to 62.5% for A to D and 65% for E, and the 56% at which the outline was
sized is listed in ``signoff/pending`` as ``starting_utilization``. ``make check-floorplan`` reports
61.70% as sized and 67.2% placed with taps, scan swap and repair.

Layouts
-------

The four layouts were built at 8 threads in a clean clone with an empty build folder: A and B by
``make gds gds-b`` at commit 0bd4188, and C and D by ``make gds-c gds-d`` once commit 8e6e330 had
given C's clock plan the aims of the new A tree. No input of A, B or D changed after them. A placed at +73.9 ps (1219 ps) and +32.2 ps (1176 ps)
on placement parasitics at SS and routed with no marker. The flow's own slacks after extraction:

========  =======  ================  ===============================================
Stepping  Period   Setup, SS (flow)  Note
========  =======  ================  ===============================================
A         1219 ps  +5.8 ps           hold repair took 45.7 ps of setup slack at the tree stage,
                                     where cells made way for hold cells in packed rows
B         1176 ps  +10.9 ps          the ECO round swapped 14 cells to another threshold voltage,
                                     from -35.9 ps, with none resized or added
C         1111 ps  +15.7 ps          clock plan with the new A aims
D         1219 ps  +0.7 ps           gates 21 to 52 µm from their macro pins
========  =======  ================  ===============================================

The round of B, from its log::

  eco: 0 cells resized
  eco: 14 cells swapped to another threshold voltage
  eco: 0 cells added
  eco: setup slack at the slow corner -35.9 ps before, 10.9 ps after

Clock trees
-----------

On the new placement A's clk tree reaches its registers at a mean of 302.7 ps at SS and 181.1 ps at
FF (``make clock-arrivals``), 18.1 ps earlier than before. Its estimate at the tree stage was 302.7
ps, and extraction took 27 ps off it. C's tree, built by the C clock plan, had the same estimate
(303.5 ps) but lost only 3 ps to extraction, and reaches its registers at 328.5 ps at SS and 204.9 ps
at FF. ``make layout-figures-c``, which holds C's mean insertion within 10 ps of A's, fails::

  FAIL clk_insertion_match mean register insertion 325.87 ps against 299.49 ps in the reference, +26.38 ps (at most 10), slow corner
  FAIL clk_insertion_match mean register insertion 202.68 ps against 178.71 ps in the reference, +23.97 ps (at most 10), fast corner

The plan can only add delay at the root, so three other builds of C's tree were tried, each through its route and finish, with the flow's mean
at SS after extraction:

========================================================  ===============  ==================
C tree                                                    Leaf buffers     Mean, flow (SS)
========================================================  ===============  ==================
the plan's buffers, BUFx6f to BUFx16f                     898              300.5 ps
A's buffers, BUFx6f to BUFx12f                            880              304.0 ps
with BUFx24 on the trunk                                  995              296.9 ps
sink clusters of at most 16 registers                     1,190            298.7 ps
A, for the match                                          1,270            276.1 ps
========================================================  ===============  ==================

Clusters of 12 stopped in the plan's root delay step. None comes within 10 ps of A, and the miss is
listed as ``c_clock_insertion``. The gw_clk aim now comes from A's new tree (118.9 ps), which gives
C one root delay instead of two: 115.5 ps at SS against A's 118.9.

D keeps 25 of its 26 macro clock pins within 10 ps of their A arrival. Order bank 6 arrives 13.2 ps
late at SS, because the gate ECO found no free place nearer than 51.7 µm for its clock gate
(``arrival_window_d``, ``make arrival-window-d``)::

  arrival window: u_order_bank_6/u_macro/clk slow +13.2 fast +11.6 hold 28.8 ps, listed miss at the slow corner
  arrival window: 26 pins, 25 kept, 1 listed misses, 0 misses

Sign-off
--------

The first A sign-off of commit 8e6e330 failed its mutants check alone::

  FAIL  mutants      1 of 2 items passed, 3893 s
  SIGNOFF FAIL riser_pre (not signed off): 27 passed; failed: mutants

25 of the 30 mutants of the main draw were caught (83.3%, against 85%). The survivors were the four
known mutations (here 5, 9, 19 and 20) and mutant 29, the code 5 test of class 91 stuck at moving. A
class held at its lower limit is then scanned for nothing, which costs the first move one cycle, and
the bound of 14 let that pass. Commit 66fd826 holds every latency case to edge 12 of the latency
table, since each changes one bitmap word, and fills the class table with held classes in the window
base 0 case. A copy of the RTL with that test stuck for class 91 then fails the latency run.

The second run, on commit 66fd826, and the run of B after it, each alone with
``SIGNOFF_FLAGS=--record`` and ``-j 10``:

========  =======  ===============================  ==========  ==========  ========  ========
Stepping  Period   Verdict                          Setup (SS)  Hold (FF)   Power     Run time
========  =======  ===============================  ==========  ==========  ========  ========
A         1219 ps  SIGNOFF PASS, 28 passed          +32.5 ps    +10.8 ps    89.96 mW  63 min
B         1176 ps  SIGNOFF PASS, 29 passed          +22.9 ps    +10.8 ps    92.35 mW  65 min
C         1111 ps  SIGNOFF PASS, 29 passed          +31.3 ps    +10.4 ps    96.22 mW  59 min
D         1219 ps  SIGNOFF OPEN, 28 passed          +27.9 ps    +10.8 ps    37.99 mW  54 min
========  =======  ===============================  ==========  ==========  ========  ========

Lines from the sign-off logs::

  SIGNOFF PASS riser_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
  SIGNOFF PASS riser_pre_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS riser_pre_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 3210 s
  SIGNOFF OPEN riser_pre_d (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The survivors of the main draw are the four known mutations (runs/mutants.rst), and the control
draw caught 19 of 20. The sign-off reads A's setup 26.7 ps above the flow's own figure (+5.8 ps),
where it read 11.6 ps above on the mended RTL; the cause was not traced. The static drop is 0.66%
on VDD and 0.98% on VSS in A, the worst on VSS at the clock buffer of order bank 6.

A run of the whole sign-off was stopped when the disk filled beside a CI run: its routing and bench
checks could not write their reports. Build folders of earlier layouts were removed, and the
run was made again alone.

C and D were signed off in the same clone, each alone, on commit 4fe981e (the RTL and bench of
66fd826), C in 59 minutes. C's setup at SS is +31.3 ps against the flow's +15.7 ps, and its
static drop 0.73% on both nets. The first D run failed its mutants check alone, with 25 of 30 of the
main draw caught: D draws from its patched copy, and besides the four known survivors it drew 20,
the test enable of ``u_ref_bitmap_1``'s new clock gate stuck high, which clocks the idle macro on
every edge and changes nothing at the ports (runs/mutants.rst, Draws on the move-test RTL). A
monitor of the macro clock pins in D's bench caught it, but the sign-off's design check refuses a
bench that reaches inside the design, so the monitor became ``make macro-clocks-d``, and the item
was listed with a ``tool:`` reason as ``riser_pre_d:mutants:all``. D's second run, on commit
6d5de70 with the same RTL and bench, gives ``SIGNOFF OPEN``, open on that item alone, with +27.9 ps
of setup at SS against the flow's +0.7 ps, 37.99 mW and 0.66% / 0.71% of drop. D is therefore not
signed off. Their checks were run before: ``make checks-c`` passes scan shift and reset and fails
the layout figures on the clock match above, and ``make checks-d`` passes 4 of 4 with order bank 6
listed. ``make eco-budget-d`` gives 18 changed cells and 47 added.

``make handoff`` in the same clone also built an E layout of this RTL, since E's views depend on it.
Its flow gave +51.7 ps of setup at 1176 ps by its own extraction. It was later signed off alone in
the same clone with ``make signoff-e SIGNOFF_FLAGS=--record`` on commit 9c1cb0e (the RTL and bench
of 66fd826), in 74 minutes, and its figures stand in ``runs/signoff.csv`` since commit 8418eae:

========  =======  ===============================  ==========  ==========  ========  ========
Stepping  Period   Verdict                          Setup (SS)  Hold (FF)   Power     Run time
========  =======  ===============================  ==========  ==========  ========  ========
E         1176 ps  SIGNOFF PASS, 29 passed          +46.8 ps    +10.5 ps    95.54 mW  74 min
========  =======  ===============================  ==========  ==========  ========  ========

::

  PASS  mutants      2 of 2 items passed, 4408 s
  SIGNOFF PASS riser_pre_e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its static drop is 0.72% on VDD and 0.80% on VSS, and its netlist has 97,182 cells by the sign-off's
count (114,936 placed). Its main draw caught 27 of 30 (90.0%), with survivors 5, 20 and 21, three of
the known mutations (the write-back, the write enable of ``u_delta_fifo_0`` and the reference
validity of the ingress price function), and the control draw 19 of 20, with 93 surviving
(runs/mutants.rst, Draws on the move-test RTL). ``make checks-e`` then passed scan shift (16 chains,
21,851 flops) and the four-state reset (7 of 7 on the patched RTL and on the netlist) and failed two
checks, both listed in ``signoff/pending``. The layout figures pass the utilization stop (64.6%
against 65%) and fail the insertion match: E's registers are reached at 330.1 ps (SS) and 200.9 ps
(FF) on ``clk``, 30.6 and 22.2 ps after A's, and at 146.0 and 85.6 ps on ``gw_clk``, 25.7 and 16.4
ps after A's (``e_clock_insertion``). The flows' own figures at their finish differ as much (303.8
against 276.1 ps on ``clk``, 134.6 against 110.4 ps on ``gw_clk``), so the gap lies in the trees as
built, not in extraction: E's ``clk`` tree, built with the settings chosen on the RTL before the
mends, did not come out early as A's did on this placement, and its ``gw_clk`` tree has a level more
than A's (depth 5 to 6 and 25 buffers against 4 to 5 and 19). The arrival aims hold 18 of 26 macro
clock pins within 10 ps of the aims of C's clock plan; ``u_level_bank_1`` (+13.3 ps), both pins of
``u_delta_fifo_2`` (+12.3, +13.0), of ``u_delta_fifo_1`` (-10.9, -10.3) and of ``u_delta_fifo_0``
(-10.8, -10.1) and the read clock of ``u_in_fifo`` (-10.3) miss (``arrival_aims_e``).

Lines from ``make checks-e``::

  checks-e: scan-shift-e passed in 53 s, see build/riser_pre_e/checks/scan-shift.out
  checks-e: reset-known-e passed in 11 s, see build/riser_pre_e/checks/reset-known.out
  checks-e: layout-figures-e failed in 27 s, see build/riser_pre_e/checks/layout-figures.out
  checks-e: arrival-aims-e failed in 887 s, see build/riser_pre_e/checks/arrival-aims.out
  PASS utilization        64.6% of the frozen core as synthesized (at most 65%)
  FAIL clk_insertion_match mean register insertion 330.11 ps against 299.49 ps in the reference, +30.62 ps (at most 10), slow corner
  FAIL gw_clk_insertion_match mean register insertion 145.95 ps against 120.21 ps in the reference, +25.74 ps (at most 10), slow corner
  FAIL clk_insertion_match mean register insertion 200.89 ps against 178.71 ps in the reference, +22.18 ps (at most 10), fast corner
  FAIL gw_clk_insertion_match mean register insertion 85.55 ps against 69.12 ps in the reference, +16.43 ps (at most 10), fast corner
  arrival aims: 18 of 26 macro clock pins within 10 ps of their aim, 8 missed and not listed

``arrival-aims-e`` says "not listed" because it reads only rows named ``arrival_aims_e:PIN``; the
misses stand in the one row ``arrival_aims_e``, as on the RTL before the mends.

A probe then ran E's tree stage alone on the same placement, with the flow's tree script but without
the gate copies and BUFx24 that E's settings add, into a scratch folder; it was not kept and nothing
after it was built. By the flow's timer after the tree, at SS, the registers are reached at:

=====================================  ============  ============
Tree                                   ``clk``       ``gw_clk``
=====================================  ============  ============
A, the A settings                      302.7 ps      111.2 ps
E, gate copies and BUFx24 (E's flow)   331.1 ps      135.4 ps
E, neither (probe)                     336.9 ps      110.9 ps
=====================================  ============  ============

Without them E's ``gw_clk`` tree has A's 5 levels (22 buffers against A's 19) and matches A's, where
that of E's flow holds copies of the gateway port's clock gates and 6 levels, so the copies and
BUFx24 cost ``gw_clk`` its match, while ``clk`` stays about 30 ps late either way (332.8 to 371.6 ps
in the probe's tree, with 1,633 buffers and 10 levels). A tree with them on ``clk`` alone has not
been built, and no E layout has been routed again for this RTL.
