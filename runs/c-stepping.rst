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
Macro clock offsets, SS             −100.7 to +51.2 ps          −42.5 to +14.1 ps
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
over registers and macro clock pins together, as the layout figures give them. The worst path into
the delta FIFO read pins keeps +84.9 ps by ``make clock-arrivals`` and carries no hold buffer.

That report reads the worst setup of C lower than the sign-off does: +20.4 ps at the same ingress
endpoint (``result_in_book``) against the sign-off's +30.2 ps, and +23.2 ps in the level updater. On
the A layout the two agreed within 0.4 ps (+25.9 against +25.5 ps). The cause was not traced, so the
report's slack figures for C in this record and in the specification are lower bounds of that
report's own, not sign-off figures.

Not mended, and listed:

- The hold buffers on scan inputs did not fall. The chains keep the A order on a new placement, so
  neighbours in a chain lie farther apart on different leaves.
- In the control draw of the mutants, 106 (``found`` of merge engine 1 inverted) survived this run,
  while the A run of release 1.1 caught it, which gives 17 of 20 against 18. The RTL and the
  testbench are the same, and the cause was not traced.
- The sign-off's drc check ran the deck on 98 of the die's 486 windows, as for A and B.
