Release 1.4
===========

Release 1.4 is commit 8282237. It changes the testbench and what reads its runs, and leaves the RTL,
the D patch and the four layouts of release 1.3 as they were. Each stream of stimulus has a random
generator of its own (``+test=random`` and the port processes), ``+test=cases`` gains a case that
sends a cancel of an unknown order while zero to three relinks hold merge engines, and a twelfth run,
``+test=power``, is the workload with market-data pauses on the east port, which the ``[power]``
table of every stepping's configuration names for the power check. Mutant 93 gains a proof and two
controls in ``make mutant-proofs``, ``make transfers`` compares the transfers of one run at two
periods, and the power figures of the four steppings on the power run were recorded in
``runs/signoff.csv`` before the release run (commit 883ac4b).

The release run cloned the repository at 8282237 into a fresh folder, linked ``build/`` to an empty
folder, and ran ``make signoff`` once, with an empty HOME, on the 15 cores of the build machine. It
built the four steppings from the RTL to GDS in 548 s, judged A, B, C and D one after the other
(1,944 s, 1,855 s, 1,900 s and 1,699 s), then ran each stepping's own checks, the ECO budgets of B
and D, the hand-off views of the four steppings, the mutant proofs and the gate proofs, and ended
with exit 0 after 8,942 s (149 minutes, 8 more than release 1.3, mostly from the twelfth bench run
in the gate-level simulations and the mutants check). The run recorded nothing, so the record
checks of all four compared their figures with ``runs/signoff.csv``.

.. code-block:: text

   signoff: layouts passed in 548 s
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
   signoff: handoff passed in 131 s
   mutant-proofs: 8 passed, 0 failed in 345 s
   gate-proofs: 8 passed, 0 failed in 0 s
   signoff: 8942 s in all
   14 passed, 0 failed

The DEFs that the run built were compared byte for byte with those of the release 1.3 run, all
four of them: ``riser_pre/final/riser_pre.def`` (A), ``riser_pre_b/eco/riser_pre.def`` (B),
``riser_pre_c/final/riser_pre.def`` (C) and ``riser_pre_d/eco/riser_pre.def`` (D). Each is the same
file. The bench check passed 16 of 16 items in every stepping, with 1000 classes a kilocycle and a
latency of 14 cycles from the workload run, and the gate-level check 24 of 24, every run on the
synthesized and the final netlist.

The layouts being those of release 1.3, their pictures are those committed with it and with
release 1.2: ``doc/images/routed.png`` (A and B), ``doc/images/routed_c.png`` (C) and
``doc/images/routed_d.png`` (D).

.. image:: ../doc/images/routed_d.png
   :width: 500

Figures
-------

==============================  ==============  ==============  ==============  ==============
Figure                          A, 1219 ps      B, 1176 ps      C, 1111 ps      D, 1219 ps
==============================  ==============  ==============  ==============  ==============
Setup slack, func, SS           +25.5 ps        +13.9 ps        +30.2 ps        +18.6 ps
Hold slack, FF                  +8.7 ps         +8.7 ps         +10.6 ps        +8.7 ps
Static drop, VDD                0.64%, 4.47 mV  0.66%, 4.61 mV  0.69%, 4.84 mV  0.43%, 3.04 mV
Static drop, VSS                0.50%, 3.49 mV  0.52%, 3.62 mV  0.58%, 4.03 mV  0.35%, 2.45 mV
Power, release 1.3 (workload)   88.56 mW        90.90 mW        94.82 mW        36.05 mW
Power, release 1.4 (power run)  88.55 mW        90.89 mW        94.81 mW        36.62 mW
Of it macros                    81.1 mW         83.2 mW         86.5 mW         29.3 mW
Cell area                       13,277 µm²      13,277 µm²      13,182 µm²      13,293 µm²
Line and branch coverage        98.3%, 97.7%    98.3%, 97.7%    98.4%, 97.7%    98.3%, 97.7%
Mutants, all and control        86.7%, 90%      86.7%, 90%      86.7%, 90%      86.7%, 95%
Mutant 106, run named           random seed 3   reset_gw        random seed 3   random seed 3
Own checks                      3 of 3          3 of 3          3 of 3          4 of 4
==============================  ==============  ==============  ==============  ==============

The slacks, cell areas and drops are those of release 1.3, as the layouts are. The power run reads
the delta FIFOs after each pause, which costs D 0.57 mW and changes A, B and C by less than
0.02 mW, because the fake models of an ungated macro charge every clock edge. C's control draw now
catches 18 of 20, as A's and B's do, and every stepping catches mutant 106. Coverage moved by at
most 0.2 points with the new traffic (A's lines 98.4% to 98.3%, branches 97.9% to 97.7%).

Not run or not met: the sign-off's drc check ran the deck on a sample of the die's windows, as in
every earlier run. Two D macro clock pins stay more than 10 ps after their A arrival at SS and are
listed. ``make transfers``, which is not part of the release run, fails: the random runs still send
other traffic after their first quiet point when the main clock's period changes
(runs/mutants.rst, Random traffic at two periods).
