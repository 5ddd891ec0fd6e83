Trial netlist in CI
===================

CI (``make ci``) ran on a clean checkout of commit 967dd90 with an empty HOME in 13 minutes on 15 cores: synthesis 9 s, floorplan 2 s, placement 32 s, reports 4 s, the equivalence proof of the placed netlist under a minute, the early sign-off on the placed DEF about 6 minutes, and the sign-off checks of the RTL (lock, design, bench, mutants, coverage) 13 minutes beside them. Every step passed except mutants.

.. code-block:: text

   cells 68973
   registers 17445
   core 257.580 x 171.720 um, utilization 60.5% of the core (cells and macros)
   SLVT 4536 of 75994 standard cells, 6.0%
   func_1219 ... worst slack max 29.9  tns max 0.0  hold worst slack min -5.2
   func_1176 ... worst slack max -11.8  tns max -21.4  hold worst slack min -5.2
   Verdict: EQUIVALENT (exit 0)
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   figures: bench_classes_per_kcycle=969 bench_bbo_delta_latency=14

The RTL has grown since the engine count was chosen: with the queued bursts and the at-cap bits of commit 9b33fd3 it synthesizes to 68,973 cells and 17,445 registers with four engines, against 60,403 at c5da609. Four is still the smallest count allowed, so the planned size is corrected to about 69,000 cells. The floorplan is sized from the synthesized area and came out at 261.9 x 176.0 µm, 55.8% as sized.

The floorplan and scan check was run on a copy of the placed DEF with ``u_class_state/u_macro`` turned from N to S, and failed as it should:

.. code-block:: text

   FAIL pin_channels       u_class_state/u_macro faces u_in_fifo/u_macro at 4.02 um
   FAIL orientation        u_class_key/u_macro MY has no partner facing it, ...
   checks: 2 failed

The seven surviving mutants and the class rate stand in ``signoff/pending``.
