Release 1.1
===========

Release 1.1 is commit c0030ae. It adds to release 1.0 the two bench cases of commit 1a2d182 and the
mutant proofs of ``formal/`` with their make target; the RTL, the constraints and the layout
scripts are those of release 1.0. The release run cloned the repository at c0030ae into a fresh
folder, linked ``build/`` to an empty folder, and ran ``make signoff`` once, on the 15 cores of the
build machine. It built both steppings from the RTL to GDS in 176 s, judged the A stepping in
1,432 s and the B stepping in 1,396 s, one after the other, then ran each stepping's own checks,
the ECO budget, the hand-off views and the mutant proofs. It ended with exit 0 after 3,467 s
(58 minutes).

.. code-block:: text

   signoff: layouts built in 176 s
   signoff: signoff-a ended at 1608 s
   signoff: signoff-b ended at 3004 s
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks-a: 3 passed, 0 failed
   checks-b: 3 passed, 0 failed
   eco budget: PASS
   signoff: handoff passed
   mutant-proofs: 5 passed, 0 failed in 347 s
   signoff: 3467 s in all, 0 failed

The record check passed in both sign-offs: every main figure equals the one in
``runs/signoff.csv``, which the fifth run (commit 0704c18) wrote, and every figure that the record
of release 1.0 shows is the same here.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  slack        39 of 39 items passed, 622 s
   PASS  gatesim      22 of 22 items passed, 811 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1426 s
     all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_classes_per_kcycle=1000 bench_bbo_delta_latency=14 synth_cells=69776
     die_area_um2=46252 core_area_um2=44375 cell_area_um2=13277 wire_length_um=8.9682e+05
     power_mw=88.561 period_ns=1.219 setup_slack_ns=0.025456 hold_slack_ns=0.008655
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 349 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  gatesim      22 of 22 items passed, 849 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=90.899 period_ns=1.176 setup_slack_ns=0.01385 hold_slack_ns=0.008655
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

==============================  =================  =================  =================
Figure                          Release 1.0, A     A, 1219 ps         B, 1176 ps
==============================  =================  =================  =================
Setup slack, func, SS           +25.5 ps           +25.5 ps           +13.9 ps
Hold slack, FF                  +8.7 ps            +8.7 ps            +8.7 ps
Static drop, VDD                0.64%, 4.46 mV     0.64%, 4.46 mV     0.66%, 4.61 mV
Static drop, VSS                0.50%, 3.49 mV     0.50%, 3.49 mV     0.52%, 3.62 mV
Clock pin slew at TT            29.0 ps            29.0 ps            29.0 ps
Port register skew, SS          12.6 ps            12.6 ps            12.6 ps
Power at the workload           88.6 mW            88.6 mW            90.9 mW
SLVT share                      6.10%              6.10%              6.11%
Utilization of the core         62.1%              62.1%              62.1%
Line and branch coverage        98.4%, 97.9%       98.4%, 97.9%       98.3%, 97.7%
Mutants, all and control        86.7%, 80%         86.7%, 90%         86.7%, 90%
Gate-level runs                 not recorded       22 of 22           22 of 22
Mutant proofs and controls      none               5 of 5             5 of 5
==============================  =================  =================  =================

The control draw rises from 16 to 18 caught with the cases of commit 1a2d182, and the gate-level
check runs the two new cases as well. The worst paths are those of the fifth run
(runs/fifth-signoff.rst): setup at SS from ``delta_ready`` to the read enable of
``u_delta_fifo_0/u_macro``, and hold at FF on the scan path into
``u_class_shift/g_slot[1].param[53]$_DFF_P_``.

The picture in ``doc/images/routed.png`` is ``make picture-routed`` of this build, reduced to 1,200
pixels wide; it shows the layout of release 1.0 unchanged.
