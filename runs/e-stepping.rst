E stepping, first layout
========================

The E stepping is the frozen RTL with ``eco/relink_walk.patch``, which relinks every class of a
shared source level in one walk (Riser-PRE specification, Plan of the E stepping). ``make rtl-e``
applies the patch to a copy, ``make synth-e`` synthesizes it at 1176 ps with A's script, and the
layout is A's floorplan, placement and routing scripts with E's own utilization stop at 59%, every
signal pin copied from A's floorplan, and C's clock plan. Every run here used 8 threads. The layout
below was built by the flow of commit f94efea and signed off alone with ``make signoff-e`` on the
same tree, without ``--record``, so ``runs/signoff.csv`` has no E rows yet. Release 1.5 has not been
run.

.. image:: ../doc/images/routed_e.png
   :width: 600

The routed E layout, M3 and up, drawn by ``flow/picture.tcl`` at 0.27 µm a pixel. The macros,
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

Clock insertion. E's tree on ``clk`` has 18,755 sinks against A's 17,367 and came out with 10
levels against A's 8. Its mean register insertion, extracted, is 340.3 ps at SS and 201.0 ps at FF,
against A's 308.0 and 180.1 ps, so ``make layout-figures-e`` fails its 10 ps match by 32.3 and
20.9 ps. Trials of the tree stage alone on the placed E database (not committed) gave, at SS on
placement parasitics against 335.6 ps with A's settings: level balancing alone 335.6 ps, sink
limits of 70 and 85 ps 335.6 ps, sink clustering of 40 sinks within 150 µm 325.4 ps with 9 levels,
and larger clusters 326 to 329 ps. None reaches A's 318.2 ps at that stage, so the miss is listed in
``signoff/pending`` and the tree is left as A's settings build it. C's tree met the same match with
the larger BUFx16f buffers, which E already uses.

Results
-------

Sign-off figures are from ``make signoff-e`` of the layout above, the others from the flow's
reports and ``make checks-e``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A (release 1.4)
     - B (release 1.4)
     - E (this layout)
   * - Period
     - 1219 ps
     - 1176 ps
     - 1176 ps
   * - Cell outlines as synthesized, utilization of the frozen core
     - 10,702.9 µm², 55.9%
     - as A
     - 11,950.9 µm², 58.7%
   * - Trial route overflow at placement
     - 0
     - as A
     - 0 (816 against the reduced capacities)
   * - Worst setup at SS, after placement (ideal clocks)
     - 
     - 
     - +63.5 ps
   * - Worst setup at SS, sign-off
     - +25.5 ps
     - +13.9 ps
     - +48.7 ps, ``g_engine[3].u_merge_engine/remaining[5]`` to ``moved_total[12]``
   * - Worst hold, sign-off
     - +8.7 ps (FF)
     - +8.7 ps (FF)
     - +10.0 ps (FF), ``ord_data[47]`` to ``u_gw_port/in_data[47]``; +26.9 ps at SS
   * - Mean register insertion on ``clk``, SS / FF
     - 308.0 / 180.1 ps
     - as A
     - 340.3 / 201.0 ps (listed miss)
   * - Register skew on ``clk``, SS / FF
     - 
     - 
     - 63.7 / 45.3 ps
   * - Power on the power run
     - 88.5 mW
     - 90.9 mW
     - 91.7 mW
   * - SLVT share
     - 6.10%
     - 6.11%
     - 4.54%
   * - Wide-level wait (bench)
     - 101,344 cycles
     - as A
     - 1,780 cycles (goal 2,000)
   * - 40 classes to 40 destinations (bench)
     - 8,381 cycles
     - as A
     - 1,920 cycles, derived bound 5,560
   * - 96 scattered single-class relinks (bench)
     - 530 cycles
     - as A
     - 573 cycles

The merge loop's paths from the order bank read data are not among the 15 worst groups that the
sign-off's SS setup report lists, whose worst register path has +48.7 ps. The sign-off drew
91.7 mW on the power run, against 90.9 mW for B. Its last lines were these::

  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_classes_per_kcycle=1000 bench_bbo_delta_latency=14 bench_wide_level_wait=1780
    synth_cells=79378 ... power_mw=91.703 period_ns=1.176 setup_slack_ns=0.048673 hold_slack_ns=0.009953
  SIGNOFF FAIL riser_pre_e (not signed off): 29 passed; failed: record; not applicable: antenna,
    rebuilt, levels, faults

The placement report (``make report-e``) and the trial route of the same layout gave::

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

Every check passed but the record check, which fails because the run was not made with
``--record`` and ``runs/signoff.csv`` has no E rows. The mutants check passed, but E's draw and its
survivors are not yet copied into runs/mutants.rst.

Not done
--------

The E layout has not been built by a release run, and ``runs/signoff.csv`` has no E rows. The
clock insertion match of ``make checks-e`` fails as above. ``make arrival-aims-e``, which holds each
macro clock pin to the aim of C's plan, also failed on C's own layout in 10 of 26 pins when it was
written, and its figures for E are not recorded here.
