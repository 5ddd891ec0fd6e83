E stepping, layout and record
=============================

The E stepping is the frozen RTL with ``eco/relink_walk.patch``, which relinks every class of a
shared source level in one walk (Riser-PRE specification, Plan of the E stepping). ``make rtl-e``
applies the patch to a copy, ``make synth-e`` synthesizes it at 1176 ps with A's script, and the
layout is A's floorplan, placement and routing scripts with E's own utilization stop at 59%, every
signal pin copied from A's floorplan, and C's clock plan with gate copies and BUFx24 in the tree.
Every run here used 8 threads. The first layout was built by the flow of commit f94efea and signed
off alone without ``--record``. The layout below was built by the flow of commit 6b36780 and signed
off alone with ``make signoff-e SIGNOFF_FLAGS=--record``, which wrote E's rows of
``runs/signoff.csv`` (commit f5fc563).

.. image:: ../doc/images/routed_e.png
   :width: 600

The routed E layout of commit 6b36780, M3 and up, drawn by ``flow/picture.tcl`` and scaled to
about 0.25 µm a pixel. The macros,
their orientations and the pins are A's, and the walk unit lies with the engines between the order
bank rows.

Attempts that decided the layout
--------------------------------

Eight staging lists. The first patch kept 8 staging lists. Synthesis at 1176 ps gave 12,122.7 µm²
of cells, and the floorplan stopped at 59.1% of the frozen core, over E's stop of 59%. The worst
case of the walk is set by its 4 parked lists, not by the level lists, so the patch of commit
0783c44 keeps 6 lists and the bound stays as derived. Synthesis then gave 11,950.9 µm², 58.7% of the
core, against A's 10,702.9 µm² and 55.9%.

Pins of E's own. The first E floorplan placed its pins from E's netlist, as A's script does, and
the sign-off's frozen check failed: 405 pins had moved and 391 stood in another order along their
edge (``fail pins: 405 changes: bbo_data[0] (was M6 0.0 58.24 0.069 58.272, is M6 0.0 58.88 ...``).
The floorplan script now takes every signal pin from the PINS section of A's floorplan when
``PIN_DEF`` names it (commit f94efea), and A's floorplan DEF, built again with the changed script,
is byte for byte that of release 1.4. The PINS sections of the A and E final DEFs are then the same,
and the frozen check passes 4 of 4.

Clock insertion. E's tree on ``clk`` has 18,755 sinks against A's 17,367 and came out of A's
settings with 10 levels against A's 8, 1,104 leaf buffers against 871 and 73,900 µm of wire against
55,700. Its mean register insertion, extracted, was 340.3 ps at SS and 201.0 ps at FF against A's
308.0 and 180.1 ps, so ``make layout-figures-e`` failed its 10 ps match by 32.3 and 20.9 ps. Level
balancing, sink slew limits of 70 and 85 ps and sink clustering of 40 sinks within 150 µm reached at
best 325.4 ps at the tree stage against A's 318.2 ps.

The cause is the walk unit's lookup of the relink state by class. It pulls the 11 flops of each
class row apart, so the 256 clock gates of the rows drive groups of 13,300 µm of half-perimeter in
all against 5,800 µm in A (the next largest increase, the staging lists, is 1,100 µm). The layout of
commit 6b36780 lets the tree builder copy clock gates next to their flops, which made 1,339 copies,
and adds BUFx24 to the tree's buffers. Trials of the tree stage alone on the placed database (not
committed) gave these means at SS on placement parasitics:

=============================================  ======  ======  ===========
Tree                                           SS      FF      Levels
=============================================  ======  ======  ===========
E, A's settings                                336.4   203.0   10
E, BUFx24 in the buffer list                   326.0   199.5   9
E, gate copies                                 330.4   201.4   9
E, gate copies and BUFx24                      322.1   196.0   9
A, A's settings                                318.1   193.9   9
=============================================  ======  ======  ===========

Routed and extracted, the layout of gate copies and BUFx24 has a mean of 324.2 ps at SS and 193.2
ps at FF, 16.2 and 13.1 ps over A's, and the check still fails. Two more full layouts tried the
rest of the excess: non-default rules on every level of the tree gave 15.3 and 12.6 ps, and RVT
clock gates barred from the tree 24.4 and 18.9 ps, so neither was kept. What is left has two parts.
E's trunk has two buffers of fanout 1 after the root (65 and 126 µm from the west edge) before its
first branch, where A's has one, and the second costs about 32 ps. A buffer spacing of 150 or 200 µm
left it in place. E's clock wires also lose about 9 ps more than A's between the global
route estimate (314.7 ps against A's 309.6 ps) and the extracted layout. The miss stays listed.

Results
-------

Sign-off figures are from ``make signoff-e`` of each layout, the others from the flow's reports and
``make checks-e``. The first layout's sign-off ran without ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - A (release 1.4)
     - B (release 1.4)
     - E, commit f94efea
     - E, commit 6b36780
   * - Period
     - 1219 ps
     - 1176 ps
     - 1176 ps
     - 1176 ps
   * - Cell outlines as synthesized, utilization of the frozen core
     - 10,702.9 µm², 55.9%
     - as A
     - 11,950.9 µm², 58.7%
     - as f94efea
   * - Trial route overflow at placement
     - 0
     - as A
     - 0 (816 against the reduced capacities)
     - as f94efea
   * - Worst setup at SS, after placement (ideal clocks)
     - 
     - 
     - +63.5 ps
     - as f94efea
   * - Worst setup at SS, sign-off
     - +25.5 ps
     - +13.9 ps
     - +48.7 ps
     - +42.3 ps, ``g_engine[3].u_merge_engine/moving_word[33]`` to ``u_order_bank_6/u_macro/wd_in[43]``
   * - Worst hold, sign-off
     - +8.7 ps (FF)
     - +8.7 ps (FF)
     - +10.0 ps (FF)
     - +10.2 ps (FF), ``ord_data[4]`` to ``u_gw_port/in_data[4]``; +31.7 ps at SS
   * - Mean register insertion on ``clk``, SS / FF
     - 308.0 / 180.1 ps
     - as A
     - 340.3 / 201.0 ps
     - 324.2 / 193.2 ps (listed miss)
   * - Mean register insertion on ``gw_clk``, SS / FF
     - 122.4 / 70.5 ps
     - as A
     - 
     - 120.3 / 69.7 ps
   * - Register skew on ``clk``, SS / FF
     - 151.9 / 92.2 ps
     - as A
     - 63.7 / 45.3 ps
     - 66.0 / 38.1 ps
   * - Cell area, routed
     - 13,277 µm²
     - 13,277 µm²
     - 
     - 15,041 µm²
   * - Power on the power run
     - 88.5 mW
     - 90.9 mW
     - 91.7 mW
     - 94.3 mW
   * - Static drop, VDD / VSS
     - 0.64% / 0.50%
     - 0.66% / 0.52%
     - 
     - 0.66% / 0.70%
   * - SLVT share
     - 6.10%
     - 6.11%
     - 4.54%
     - 3.59%
   * - Line and branch coverage
     - 98.3%, 97.7%
     - 98.3%, 97.7%
     - 
     - 98.4%, 97.8%
   * - Mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%
     - 
     - 86.7%, 90%
   * - Wide-level wait (bench)
     - 101,344 cycles
     - as A
     - 1,780 cycles (goal 2,000)
     - 1,780 cycles
   * - 40 classes to 40 destinations (bench)
     - 8,381 cycles
     - as A
     - 1,920 cycles, derived bound 5,560
     - 1,920 cycles
   * - 96 scattered single-class relinks (bench)
     - 530 cycles
     - as A
     - 573 cycles
     - 573 cycles

The gate copies add 1,339 clock gates and take out about 520 leaf buffers. Power rose by 2.6 mW on
the power run, and the register skew on ``clk`` is less than half of A's. The last lines of the
recorded sign-off were these::

  PASS  mutants      2 of 2 items passed, 3818 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_classes_per_kcycle=1000 bench_bbo_delta_latency=14 bench_wide_level_wait=1780
    synth_cells=79378 ... power_mw=94.31 period_ns=1.176 setup_slack_ns=0.042329
  SIGNOFF PASS riser_pre_e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks-e`` on the same layout::

  checks-e: scan-shift-e passed in 53 s
  checks-e: reset-known-e passed in 13 s
  checks-e: layout-figures-e failed in 28 s
  checks-e: arrival-aims-e failed in 954 s
  FAIL clk_insertion_match mean register insertion 324.15 ps against 307.95 ps in the reference,
    +16.20 ps (at most 10), slow corner
  PASS gw_clk_insertion_match mean register insertion 120.30 ps against 122.37 ps in the reference,
    -2.07 ps (at most 10), slow corner
  PASS slvt_share         3405 of 94811 cells SLVT (3.59%, at most 28%), 10565 LVT, 80841 RVT
  arrival aims: 21 of 26 macro clock pins within 10 ps of their aim, 5 missed and not listed

The macro clock pins that miss the aims of C's plan by more than 10 ps are ``u_order_bank_6``
(+18.9 ps), ``u_level_bank_1`` (+15.0), ``u_level_bank_3`` (+14.2), the read clock of ``u_in_fifo``
(-11.4) and ``u_order_bank_3`` (-10.3). The check also fails on C's own layout, in 10 of 26 pins.

The placement report (``make report-e``) and the trial route, unchanged since commit f94efea, gave::

  SLVT 4427 of 88381 standard cells, 5.0%
  func_1176, clk at 1176 ps and gw_clk at 2560 ps, slow corner, placement parasitics
  worst slack max 63.5
  hold worst slack min 17.4
  Total          7304592       1717280           23.51%             0 /  0 /  0

The bench lines of the sign-off's ``+test=wide_level`` run::

  FIGURE wide_level_wait 1780
  bench: walk destinations bound: 11 walks reading 1518 records, merges reading 42, 5560 cycles
  bench: walk destinations: execution waited 1920 cycles, bound 5560
  bench: scattered relinks: 96 classes of 485 orders on levels of their own, moved by 4 updates;
    the executions behind them started 573 cycles after the first update (serial bound 4735)

The A figures of the bench rows in the table (101,344, 8,381 and 530 cycles) come from the same
cases run by hand on A's RTL with the testbench of commit e70b985, where ``+test=wide_level`` fails
its wait limit and its walk bound as intended. That run is not part of any make target.

Not done
--------

The clock insertion match of ``make layout-figures-e`` and ``make arrival-aims-e`` fail as above,
and both are listed. The release run that builds E beside A, B, C and D is recorded in its own run
record (Release 1.5).
