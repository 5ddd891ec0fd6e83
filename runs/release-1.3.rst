Release 1.3
===========

Release 1.3 is commit 1214896. It adds the D stepping to release 1.2: the patch of the macro
wrappers (``eco/macro_clock_gates.patch``), the D flow (``scripts/stepping_d.mk``,
``scripts/gate_list.py``, ``flow/gate_macros.tcl``, and ``flow/finish.tcl`` with every start cell
kept in place), its sign-off configuration with A's limits at 1219 ps and a power goal of 65 mW, its
own checks with the arrival of every macro clock pin against A, the proofs of the patched wrappers,
the count of macro enables in the workload, and the run that recorded D alone (run record D
stepping). It also brings the mended clock arrivals report (commit ef84c24) and the step lists of
``make ci`` and ``make signoff`` (``scripts/steps.py``). The RTL and the testbench are those of
release 1.2, and the testbench equals the locked copy. The A, B and C scripts changed only in the
finish stage's option to keep every start cell in place, which is off for them; the A and C DEFs built by
this run are byte-identical to those built from commit 08bc267 (the release 1.2 layouts), and the
D DEF to that of the flow that recorded D alone. The B DEF was not compared byte for byte; its
figures equal release 1.2's.

The release run cloned the repository at 1214896 into a fresh folder, linked ``build/`` to an empty
folder, and ran ``make signoff`` once, with an empty HOME, on the 15 cores of the build machine. It
built the four steppings from the RTL to GDS in 449 s, judged A, B, C and D one after the other
(1,627 s, 1,698 s, 1,860 s and 1,659 s), then ran each stepping's own checks, the ECO budgets of B
and D, the hand-off views of the four steppings, the mutant proofs and the gate proofs, and ended
with exit 0 after 8,481 s (141 minutes). The run recorded nothing, so the record checks of all four
compared their figures with ``runs/signoff.csv``.

.. code-block:: text

   signoff: layouts passed in 449 s
   SIGNOFF PASS riser_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS riser_pre_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks-a: 3 passed, 0 failed
   checks-b: 3 passed, 0 failed
   checks-c: 3 passed, 0 failed
   checks-d: 4 passed, 0 failed
   eco budget: PASS                (B: 1 Vt swap, 0 added)
   eco budget: PASS                (D: 27 changed, 0.03%, 40 added)
   signoff: handoff passed in 170 s
   mutant-proofs: 5 passed, 0 failed in 403 s
   gate-proofs: 8 passed, 0 failed in 1 s
   signoff: 8481 s in all
   14 passed, 0 failed

The record check passed for A, B, C and D. D's arrival window passed with its two listed misses,
order bank 5 and level bank 1 (``signoff/pending``).

Figures
-------

==============================  ==============  ==============  ==============  ==============
Figure                          A, 1219 ps      B, 1176 ps      C, 1111 ps      D, 1219 ps
==============================  ==============  ==============  ==============  ==============
Setup slack, func, SS           +25.5 ps        +13.9 ps        +30.2 ps        +18.6 ps
Hold slack, FF                  +8.7 ps         +8.7 ps         +10.6 ps        +8.7 ps
Static drop, VDD                0.64%, 4.46 mV  0.66%, 4.61 mV  0.69%, 4.84 mV  0.43%, 3.04 mV
Static drop, VSS                0.50%, 3.49 mV  0.52%, 3.62 mV  0.58%, 4.04 mV  0.35%, 2.45 mV
Clock pin slew at TT            29.0 ps         29.0 ps         30.7 ps         29.0 ps
Port register skew, SS          12.6 ps         12.6 ps         10.7 ps         14.1 ps
Power at the workload           88.6 mW         90.9 mW         94.8 mW         36.1 mW
Of it macros                    81.1 mW         83.2 mW         86.5 mW         28.8 mW
Cell area                       13,277 µm²      13,277 µm²      13,182 µm²      13,293 µm²
Line and branch coverage        98.4%, 97.9%    98.3%, 97.7%    98.3%, 97.8%    98.4%, 97.9%
Mutants, all and control        86.7%, 90%      86.7%, 90%      86.7%, 85%      86.7%, 95%
Own checks                      3 of 3          3 of 3          3 of 3          4 of 4
==============================  ==============  ==============  ==============  ==============

D's coverage and mutants are those of the patched RTL. Its worst setup path is A's, from
``delta_ready`` to ``ren_in`` of ``u_delta_fifo_0``, and its worst hold path runs inside class shift at
FF, as in A.

Not run or not met: the sign-off's drc check ran the deck on a sample of the die's windows, as in
every earlier run. Two D macro clock pins stay more than 10 ps after their A arrival at SS and are
listed. C's control draw caught 17 of 20 as in release 1.2; the cause, a random generator shared by
both clock domains of the bench, is in runs/mutants.rst.
