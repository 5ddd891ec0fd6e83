C stepping
==========

The C stepping lays the A netlist out again at 1111 ps in the A outline, pins and macro places, with
the clock plan of the specification (Clock tree). Four layouts decided its flow. The last, commit
e63a2d6, passed the whole sign-off alone, and that run wrote the C rows of ``runs/signoff.csv``.
Figures without a sign-off source come from ``make clock-arrivals`` and ``make checks-c`` on the
same layout. All four layouts were built with 8 threads.

.. image:: ../doc/images/routed_c.png
   :width: 600

The routed C layout of commit e63a2d6, M3 and up, drawn by ``make picture-routed-c`` and reduced
for the repository. The release run of release 1.2 built the same DEF byte for byte.

First layout, synthesized netlist (commit 31f242f)
--------------------------------------------------

The first layout started from the A floorplan, joined the chains in the order of the A chain file
before placement, and built the tree with the A settings. On that placement the tree came out at 8
to 10 levels and 26 ps over A. A trial of the tree alone on the same placement, outside the flow,
gave 312 to 334 ps with BUFx16f among the buffers, against 342 to 360 ps without it and A's 315 to
335 ps, so BUFx16f was added to the tree's buffers. Every macro aim was then
met within 10 ps at the tree stage, and the flow's own extraction gave +29.7 ps of setup at SS.

The sign-off was stopped after the frozen check failed on the logic:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 476 s
           fail logic: 12962 changes: g_engine[0].u_merge_engine.kept_record[0] (its logic differs
           from g_engine[0].u_merge_engine.u_kept_gate.u_icg.GCLK on), ...

The flop's D, scan input and clock nets were those of A. The difference lay in the enable of its
clock gate: the repair had rebuilt the gate that drives it (``OAI21x1 remap13188`` in C,
``_121316_`` in A). The repair of A had rebuilt 1,617 gates and that of C 3,069, and the logic
check allows only sizes, buffers, inverter pairs, cloned gates and swapped pins. The same run passed
slack, electrical and every check before frozen.

Second layout, the A netlist without buffers (commit 4b50787)
-------------------------------------------------------------

C now starts from the final A database with its 11,173 buffers removed, and its repair keeps the
logic. ``signoff run --only frozen`` passed (5 of 5). The whole sign-off then failed on the taps:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 67 s
           fail taps: 78299 cells lie on a well with no tap cell (LEF class CORE WELLTAP): ...

The taps of the A database are marked placed, not fixed, and a placement that starts from placed
cells had moved them with the rest. The flow now fixes them before placement.

Third layout, taps fixed (not committed)
----------------------------------------

With the taps in place the placement changed, and the ``gw_clk`` tree of 117 flops came out with 3
levels against A's 4 to 5. Its mean arrival was 102.3 ps at SS against A's 122.4 ps, which the
layout figures' ``gw_clk_insertion_match`` fails. Setup was +18.1 ps at SS by the flow's own figures.
Buffers at the ``gw_clk`` root now bring the tree to the A tree's figure at the same stage (123.7 ps
late, on placement parasitics), a level at which the estimate and the extraction agreed within 2 ps
in both layouts.

Fourth layout (commit e63a2d6)
------------------------------

Two root buffers took ``gw_clk`` from 103.2 ps to 125.0 ps at the tree stage, and every macro aim
was met within 10 ps. The sign-off passed alone, with ``--record``, in 1,472 s:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 376 s
   PASS  slack        39 of 39 items passed, 557 s
     setup/func/SS 0.030185 ns (at least 0), u_ingress/operand_bid[0]$_DFF_P_/QN to u_ingress/result_in_book$_DFF_P_/D
     hold/func/FF 0.010572 ns (at least 0), u_class_shift/price_cap[10]$_DFF_P_/QN to u_class_shift/price_old_unclamped[9]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 1090 s
     drop/VDD 0.69114 % (at most 2), 4.84 mV at u_delta_fifo_0/u_macro
     drop/VSS 0.57729 % (at most 2), 4.04 mV at macro_clock_4_pin28145
   PASS  clocks       16 of 16 items passed, 1320 s
     port_skew/func/SS/clk 0.010741 ns (at most 0.05555)
     slew/func/TT 30.731 ps (at most 60)
   PASS  mutants      2 of 2 items passed, 1464 s
     all: 86.667 % (at least 85), 26 of 30 caught
     control: 85 % (at least 70), 17 of 20 caught
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS riser_pre_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks-c`` passed scan shift through the 16 chains of the A chain file (17,480 flops), the
four-state reset of the RTL and the netlist (7 of 7 each), and the layout figures, with the mean
register insertion within 10 ps of A's at both corners.

==================================  ==========================  ==========================
Figure                              A, 1219 ps (release 1.1)    C, 1111 ps (e63a2d6)
==================================  ==========================  ==========================
Hold buffers                        6,526                       6,269
  on scan inputs                    5,305                       5,652
  on macro inputs                   715                         198
  on logic, or more than one        506                         419
Standard cells                      84,801                      84,413
``clk`` registers, SS               290.9 / 308.0 / 326.6 ps    286.4 / 302.7 / 327.8 ps
``clk`` registers, FF               169.8 / 180.1 / 191.1 ps    175.0 / 185.5 / 209.4 ps
``gw_clk`` registers, SS / FF       122.4 / 70.5 ps (mean)      126.4 / 73.9 ps (mean)
``clk`` skew, macros included, SS   152 ps                      68 ps
``clk`` skew, macros included, FF   92 ps                       51 ps
Macro clock offsets, SS             −100.7 to +53.0 ps          −41.7 to +17.8 ps
Worst setup, SS                     +25.5 ps, ``delta_ready``   +30.2 ps, ``operand_bid[0]``
                                    to ``u_delta_fifo_0``       to ``result_in_book``
                                    ``ren_in``                  (ingress)
Worst hold, FF                      +8.7 ps                     +10.6 ps, ``price_cap[10]``
                                                                to the scan input of
                                                                ``price_old_unclamped[9]``
SLVT share                          6.10%                       6.28%
Static drop, VDD / VSS              0.64% / 0.50%               0.69% / 0.58%
Power at the workload               88.6 mW                     94.8 mW
Utilization of the core             62.1%                       61.9%
==================================  ==========================  ==========================

The register arrivals are the minimum, mean and maximum of the late arrivals, and the skew is taken
over registers and macro clock pins together, as the layout figures give them. The macro clock
offsets of both layouts are those of ``make clock-arrivals`` as mended below. The worst path into
the delta FIFO read pins keeps +87.1 ps by that report and carries no hold buffer.

Clock arrivals report against the sign-off
------------------------------------------

Before the commit that adds this section, ``make clock-arrivals`` read the worst setup of C at SS as
+20.4 ps at ``result_in_book`` in ingress, where the sign-off reads +30.2 ps on the same path. The
report timed the layout in the layout tool, on the parasitics that the flow's last session extracts
(``riser_pre.spef``). The sign-off extracts the DEF again in OpenROAD with the kit's rules and via
resistances, and times it there. The two extractions differ. The flow's gives the nets more
capacitance, with another split between ground and coupling (16% more on the median signal net, 11%
on the median clock net, 162.9 pF against 150.5 pF over all nets). The same path, in ps, from the
report before the fix and from the sign-off's ``setup.rpt``:

.. code-block:: text

   report before the fix                        sign-off
    305.5 ^ operand_bid[0]$_DFF_P_/CLK           308.1 ^ operand_bid[0]$_DFF_P_/CLK
    994.1 v _111526_/Y, 15 loads, 10.06 fF        989.9 v _111526_/Y, 15 loads, 9.79 fF
   1308.95  data arrival time                   1301.6   data arrival time
   1371.0 ^ result_in_book$_DFF_P_/CLK          1373.2 ^ result_in_book$_DFF_P_/CLK
     14.6   clock reconvergence pessimism         14.8   clock reconvergence pessimism
   1329.35  data required time                  1331.7   data required time
     20.40  slack (MET)                           30.2   slack (MET)

The data arrived 7.4 ps later in the report and the capture clock 2.2 ps earlier. Each cause was
taken alone on the same path:

==========================  ====================  =======================
Timer                       Flow's extraction     Sign-off's extraction
==========================  ====================  =======================
Layout tool                 +20.4 ps (report)     +28.6 ps
OpenROAD                    +21.9 ps              +30.2 ps (sign-off)
==========================  ====================  =======================

The extraction accounts for 8.2 ps and the timer for 1.6 ps. A agreed only at its worst endpoint.
That path runs from the ``delta_ready`` port into ``ren_in`` of ``u_delta_fifo_0``. Its data path is
mostly the port's budget and four hold cells, and the port path has no clock reconvergence credit.
Its launch (the budget's reference register) and its capture (the macro clock) both lie in the
clock tree, which the report read earlier on both sides, at 308.0 and 1478.7 ps against 312.1 and
1484.4 ps, so the errors cancelled (+25.9 against +25.5 ps). Most other units of A were read 5 to
30 ps low, as on C. For example, ingress read +72.6 against +87.8 ps and the level bank inputs +53.7
against +75.4 ps.

The report's C slack figures were not lower bounds of the sign-off's. At SS it read the delta
emitter at +57.9 ps against the sign-off's +56.2 ps. At FF it read the hold of the delta FIFO inputs
at +22.9 against +20.5 ps, and that of the class key inputs at +30.9 against +28.9 ps.

The report now extracts the DEF itself in OpenROAD, with the kit's rules and the via resistances of
the platform's RC settings, and times it in OpenROAD. Its endpoints are the timer's own, which adds
the clock gate enables that the sign-off times. Its SPEF equals the sign-off's apart from the
header. Each layout was checked against ``signoff run --only slack`` of the same layout, with the C
layout rebuilt by ``make gds-c`` (setup +0.030185 ns, hold +0.010572 ns, as in the run above). On
A and C, at SS and at FF, the worst setup and hold slack of every unit (32 figures a corner) equals
the sign-off's at the same endpoint to 0.1 ps. A run takes about 4 minutes where it took under
10 s.

==========================  ==================  ==================  ==================
Worst setup at SS, C        Report before       Report after        Sign-off
==========================  ==================  ==================  ==================
Ingress                     +20.4 ps            +30.2 ps            +30.2 ps
Level updater               +23.2 ps            +37.6 ps            +37.6 ps
Order bank inputs           +25.7 ps            +41.0 ps            +41.0 ps
Merge engines               +29.5 ps            +49.1 ps            +49.1 ps
Class shift                 +33.9 ps            +45.7 ps            +45.7 ps
Delta emitter               +57.9 ps            +56.2 ps            +56.2 ps
Delta FIFO read pins        +84.9 ps            +87.1 ps            +87.1 ps
==========================  ==================  ==================  ==================

The arrivals moved with the extraction. The mean at the ``clk`` registers of C at SS is 305.6 ps by
the report and 302.7 ps by the layout figures, and that of A 312.9 ps against 308.0 ps. The layout
figures, with the insertion match of C against A, still read the flow's extraction in the layout
tool. By the report C lies 7.3 ps before A at SS and 4.2 ps after it at FF, and by the layout
figures in the table above 5.3 ps before and 5.4 ps after.

Not mended, and listed:

- The hold buffers on scan inputs did not fall. The chains keep the A order on a new placement, so
  neighbours in a chain lie farther apart on different leaves.
- In the control draw of the mutants, 106 (``found`` of merge engine 1 inverted) survived this run,
  while the A run of release 1.1 caught it, which gives 17 of 20 against 18. The RTL and the
  testbench are the same, and the cause was not traced.
- The sign-off's drc check ran the deck on 98 of the die's 486 windows, as for A and B.
- The clock arrivals report leaves out the scan inputs as before, so the sign-off's worst hold of C
  (+10.6 ps at a scan input) is not among its figures. Its arrivals were not compared with a
  sign-off figure, since only the slack group was run beside it.
