Release 1.0
===========

Release 1.0 is commit f123ae9. The release run cloned the repository at that commit into a fresh
folder, linked ``build/`` to an empty folder, and ran ``make signoff`` once, on the 15 cores of the
build machine. It built both steppings from the RTL to GDS in 182 s, judged the A stepping in 1,483 s
and the B stepping in 1,618 s, one after the other, then ran each stepping's own checks, the ECO
budget and the hand-off views of both. It ended with exit 0 after 3,406 s (57 minutes).

.. code-block:: text

   signoff: layouts built in 182 s
   signoff: signoff-a ended at 1665 s
   signoff: signoff-b ended at 3283 s
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks-a: 3 passed, 0 failed
   checks-b: 3 passed, 0 failed
   eco budget: PASS
   signoff: handoff passed
   signoff: 3406 s in all, 0 failed

The record check passed in both sign-offs: every main figure equals the one that the fifth run
(commit 0704c18) wrote into ``runs/signoff.csv``. The DEF of each stepping is byte for byte the one
of the fifth run, and so are the abstract, the timing models and the netlists of the hand-off.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 558 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_classes_per_kcycle=1000 bench_bbo_delta_latency=14 synth_cells=69776
     die_area_um2=46252 core_area_um2=44375 cell_area_um2=13277 wire_length_um=8.9682e+05
     power_mw=88.561 period_ns=1.219 setup_slack_ns=0.025456 hold_slack_ns=0.008655
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 484 s
   PASS  slack        39 of 39 items passed, 609 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=90.899 period_ns=1.176 setup_slack_ns=0.01385 hold_slack_ns=0.008655
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

==============================  =================  =================
Figure                          A, 1219 ps         B, 1176 ps
==============================  =================  =================
Setup slack, func, SS           +25.5 ps           +13.9 ps
Hold slack, FF                  +8.7 ps            +8.7 ps
Static drop, VDD                0.64%, 4.46 mV     0.66%, 4.61 mV
Static drop, VSS                0.50%, 3.49 mV     0.52%, 3.62 mV
Clock pin slew at TT            29.0 ps            29.0 ps
Port register skew, SS          12.6 ps            12.6 ps
Power at the workload           88.6 mW            90.9 mW
Placed cells                    84,801             84,801
SLVT share                      6.10%              6.11%
Line and branch coverage        98.4%, 97.9%       98.3%, 97.7%
Mutants, all and control        86.7%, 80%         86.7%, 80%
ECO                             none               1 Vt swap, 0 added
==============================  =================  =================

The worst paths are those of the fifth run (runs/fifth-signoff.rst): setup at SS from
``delta_ready`` to the read enable of ``u_delta_fifo_0/u_macro``, and hold at FF on the scan path
into ``u_class_shift/g_slot[1].param[53]$_DFF_P_``.

First try
---------

The first release run, on commit 07dc40c, ran the two sign-offs side by side. The A stepping's
passed, record included, but the kernel killed the B stepping's sign-off after its frozen check, for
want of memory, when the equivalence proofs of both sign-offs ran at the same time. Commit f123ae9
runs the two sign-offs one after the other and changes nothing else that the layout reads, and the
release run above started again from an empty build folder.

The picture in ``doc/images/routed.png`` is ``make picture-routed`` of the release build, reduced to
1,200 pixels wide.
