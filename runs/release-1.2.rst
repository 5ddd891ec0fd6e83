Release 1.2
===========

Release 1.2 is commit 56a875a. It adds the C stepping to release 1.1: the C flow
(``scripts/stepping_c.mk``, ``flow/place_c.tcl``, ``flow/cts_c.tcl``, ``flow/clock_c.tcl``), its
sign-off configuration with the locked limits at 1111 ps, its own checks and hand-off views, the
clock arrivals report, and the run that recorded C alone (run record C stepping). The RTL and the
testbench are those of release 1.1, and the testbench equals the locked copy. The A and B scripts
changed only where C's settings pass through (``flow/route.tcl``) and in the finish stage, which now
always runs the detailed route; the A DEF built by this run is byte-identical to that of the
release 1.1 flow.

The release run cloned the repository at 56a875a into a fresh folder, linked ``build/`` to an
empty folder, and ran ``make signoff`` once, on the 15 cores of the build machine. It built the
three steppings from the RTL to GDS in 493 s, judged A, B and C one after the other (1,821 s,
1,657 s and 1,696 s), then ran each
stepping's own checks, the ECO budget, the hand-off views of the three steppings and the mutant
proofs, and ended with exit 0 after 6,436 s (107 minutes). The run recorded nothing, so the record checks of all three compared their figures with
``runs/signoff.csv``.

.. code-block:: text

   signoff: layouts of the three steppings
   signoff: layouts built in 493 s
   signoff: signoff-a ended at 2314 s
   signoff: signoff-b ended at 3971 s
   signoff: signoff-c ended at 5667 s
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks-a: 3 passed, 0 failed
   signoff: checks-a passed
   checks-b: 3 passed, 0 failed
   signoff: checks-b passed
   checks-c: 3 passed, 0 failed
   signoff: checks-c passed
   eco budget: PASS
   signoff: eco-budget passed
   signoff: handoff passed
   mutant-proofs: 5 passed, 0 failed in 515 s
   signoff: mutant-proofs passed
   signoff: 6436 s in all, 0 failed

The layouts are those of the pictures ``doc/images/routed.png`` (A, whose DEF is unchanged since release 1.0) and ``doc/images/routed_c.png`` (C, run record C stepping).

The record check passed for A, B and C (17 of 17 items each). The C layout is byte-identical in its
DEF to the one that was recorded alone at commit e63a2d6, and the figures of A and B equal those of
release 1.1.

Figures
-------

==============================  =================  =================  =================
Figure                          A, 1219 ps         B, 1176 ps         C, 1111 ps
==============================  =================  =================  =================
Setup slack, func, SS           +25.5 ps           +13.9 ps           +30.2 ps
Hold slack, FF                  +8.7 ps            +8.7 ps            +10.6 ps
Static drop, VDD                0.64%, 4.46 mV     0.66%, 4.61 mV     0.69%, 4.84 mV
Static drop, VSS                0.50%, 3.49 mV     0.52%, 3.62 mV     0.58%, 4.04 mV
Clock pin slew at TT            29.0 ps            29.0 ps            30.7 ps
Port register skew, SS          12.6 ps            12.6 ps            10.7 ps
Power at the workload           88.6 mW            90.9 mW            94.8 mW
Cell area                       13,277 µm²         13,277 µm²         13,182 µm²
Line and branch coverage        98.4%, 97.9%       98.3%, 97.7%       98.3%, 97.8%
Mutants, all and control        86.7%, 90%         86.7%, 90%         86.7%, 85%
Own checks                      3 of 3             3 of 3             3 of 3
==============================  =================  =================  =================

The worst setup path of C runs inside ingress, from ``operand_bid[0]`` to ``result_in_book``, and
its worst hold path from ``price_cap[10]`` to the scan input of ``price_old_unclamped[9]`` in class
shift, at FF. C's mean register insertion lies 5.3 ps before A's at SS and 5.4 ps after it at FF on
``clk``, and 4.0 ps and 3.4 ps after A's on ``gw_clk`` (``make layout-figures-c``).

Not run or not met: the sign-off's drc check ran the deck on a sample of the die's windows, as in
every earlier run. In C's mutant run the control draw caught 17 of 20, one fewer than in A and B
(mutant 106 survived), over the bar of 70%; the cause was not traced.
