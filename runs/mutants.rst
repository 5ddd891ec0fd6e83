Surviving mutants of the last sign-off
======================================

The mutants check of the last sign-off drew 30 mutants over all modules and 20 in control logic,
on the RTL and bench of commit 11c04bc. Four of the first draw survived the eleven bench runs, so
that draw passed at its bar of 26 caught. Each survivor was traced from the mutated expression to
the behaviour it implements, and then to what it can change at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Mutant
     - Change
     - What it changes at the ports
     - Answer
   * - 4
     - ``busy_delayed[writeback_inst]`` stuck at 0 in ``writeback_blocked`` of the merging buffer
     - the cycle in which some write-backs complete, so only the timing of ``exe_ready`` and of
       later deltas
     - none from the specification, which leaves that timing free
   * - 7
     - bit 2 of the scan pointer of the relink scan stuck at 1
     - the order in which pending relinks are dispatched, so only the timing of relinks and of
       the deltas behind them
     - none from the specification, which leaves the order free
   * - 16
     - the write enable of ``u_delta_fifo_0`` stuck at 1
     - nothing that can be seen
     - a proof was tried and gave no answer
   * - 17
     - the match of the first case item in the reference validity of the ingress price function
       stuck at 1
     - nothing that can be seen
     - a proof was tried and gave no answer. The R2-4 case now covers sell classes that need the
       bid.

Port record
-----------

Every survivor was simulated in all eleven bench runs beside the unmutated RTL, with the mutated
netlist that the check builds and a private copy of the bench that prints every change of
``bbo_ready``, ``exe_ready``, ``delta_valid``, ``delta_data`` and ``ord_ready`` with its cycle.

=======  =================================================================
Mutant   Runs whose port record differs from the unmutated RTL
=======  =================================================================
4        none of 11
7        8 of 11 (not cases, directed, latency): deltas at other cycles
16       none of 11
17       none of 11
=======  =================================================================

Every run passed with every mutant, as the sign-off found.

Mutant 17 and the sell side of R2-4
-----------------------------------

The price function takes its reference validity from a case on ``{side, reference}``. As the check
reads it, the choice is a tree in which the other items take precedence over the first
(``3'b000, 3'b101``), so holding the first match at 1 changes only the default item. The mutant
therefore prices a class of reference 3 as valid whenever the bid is valid, and leaves the sell
class on the market reference, and every other class, as it was. The bench already showed this,
because the reference validity case of ``+test=directed`` adds sell classes on the bid with the bid
invalid and the mutant passed it.

Reference 3 never reaches the price function of ingress. An add with reference 3 is rejected with
reason 1 before it is priced, so the price key is loaded only from adds of references 0 to 2, or
from the class table for a cancel. The class table holds only keys of such adds, tombstones and
empty slots, which are 0 in every field, and initialization clears it before ``engine_ready``
rises. No input can therefore show the mutant.

The R2-4 finding concerns the sell side as well, and its case in ``+test=cases`` had added
only a buy class on the bid and a sell class on the midpoint. ``case_sell_without_bid`` now follows
``case_invalid_reference`` on instrument 4, with a window of 200 to 231 at a tick of 1:

1. The bid is made invalid with 215 in its price field. Sell classes on the market reference
   (offset 2, cap 212), on the midpoint (offset 1, cap 214) and on the market reference with no
   cap are added. Each add delta must report the class parked at price 0, and the published
   state of each class must match the price function of the bench model.
2. Sell executions at 212, 214, 217 and 218 must fill nothing. 212 and 214 are the caps, where
   R2-4 put the orders, and 217 is where the price field of the invalid bid would put them.
3. The bid becomes valid at 216. Every class must enter the book at the price that the model
   gives (218, 224 and 219), and a sell execution at 218 must fill one order.
4. The bid turns invalid again with 226 in its field. Every class must leave the book, and a
   cancel of the first two classes must report them parked at price 0.

The expected values come from the interface (Prices and levels) through the model's price
function, never from the RTL. The case was run against hand-made mutants of a copy of the RTL, in
a build folder outside the repository:

======  ===============================================  ===================  ==========================
Copy    Change                                           +test=cases before   +test=cases after
======  ===============================================  ===================  ==========================
h1      ingress prices a sell class on the market        passes               fails at cycle 2927, the
        reference without a valid bid                                         add of step 1
h2      class shift reprices it without a valid bid      fails at cycle       fails at cycle 3189, the
                                                         19778 (conflation)   move of step 3
h3      ingress takes the sell midpoint as valid on      fails at cycle 2402  fails at cycle 2402
        the offer alone
h4      class shift takes it as valid on the offer       fails at cycle       fails at cycle 2821
        alone                                            19781
none                                                     passes               passes
======  ===============================================  ===================  ==========================

The first lines of the failures:

.. code-block:: text

   h1: BENCH FAIL cycle 2927: add: new class 77 reported in 1 price 217, expected in 0 price 0
   h2: BENCH FAIL cycle 3189: move does not start from the last published state (in 0 price 0):
       move i4 s1 class 77 old 1/217 new 1/218 count 1 qty 30

Mutant 16
---------

The delta emitter writes the even positions of the delta FIFO into regfiles 0 and 1. With the
enable of regfile 0 held high, regfile 0 is also written in every cycle that writes no even
delta, with the low half of whatever the beat input holds, at ``even_waddr``. That address is
always the next even position to be written, which holds no stored delta, because at most 105 of
the 128 positions are in use (specification, Delta port and FIFO). The position is written again
with its own delta before a read of it is used: a read of a position written at the last edge
takes the copy in ``forward_even``, and the output register uses ``even_view`` only for a stored
delta. The mutant thus changes only the contents of free positions.

Mutants 4 and 7
---------------

Mutant 4 lets a write-back that reaches its write state in the cycle right after a burst of its
instrument complete there, where the RTL gives it up and starts again, about five cycles later. The
moves of the last class of the burst read the class state at the lookup edge and take the
merging-buffer totals at the move register, and by that cycle they have them, so every total
stays right. An earlier write-back frees its entry earlier, which can raise ``exe_ready`` earlier
while all 16 entries are in use and can start a relink out of a parked list earlier. The interface
gives no cycle for either, so no check that the specification supports can tell the two apart.
In the eleven runs it changed nothing at the ports.

Mutant 7 moves the start of the relink scan within a group of 16 classes. The scan still finds
every pending class, so no relink is lost, but relinks are dispatched in another order. The
interface leaves that order free (Order of events), and the results differ only where stamps are
equal, where the order within a level is free too. The port record shows the other order as
deltas at other cycles in 8 runs, and every check of the model passed in all of them.

Both stay survivors. A test that killed them would have to predict the cycle of a write-back or
the order of two relinks, which only the RTL gives.

Equivalence proofs
------------------

``tools/mutant_equiv.sh`` proves a mutant against the RTL with the equivalence checker, from a
reset of ``rst_n`` and for any inputs. Because both arguments above rest on memory contents, each
proof keeps the unit with its memories modelled as flops. ``ingress_reference_valid`` checks
ingress with the class key memory, and takes the key port and the initialization of class shift
from ``rtl/class_shift.v`` line for line. ``delta_fifo_write`` checks the delta emitter with its
four regfiles, under the bound that the specification puts on its senders: class shift takes a
class only while ``delta_space`` is high and its move reaches the beat register six edges later,
and the level updater places an event delta only while ``delta_space`` is high. The script stops
if the copied lines no longer stand in the RTL.

Neither proof closed.

=========================  ==========================================  ==========  ================
Run                        Scope                                       Wall time   Outcome
=========================  ==========================================  ==========  ================
17, whole block            class shift and ingress with the class key  38.7 min    no answer, at the
                           memory, other units as black boxes                      budget
17, ingress                ``ingress_reference_valid``                 14.1 min    no answer, search
                                                                                   ended
16, delta emitter          ``delta_fifo_write``                        26.2 min    no answer, at the
                                                                                   budget
=========================  ==========================================  ==========  ================

In each run the checker found no relation between the registers of the two designs from which
the equality follows, and it found no run in which an output differs. The invariants needed here
tie 256 and 64 memory words to the ingress states and to the FIFO pointers. The two mutants are
therefore recorded as unproved survivors with the reasoning above, not as equivalent.

The two runs of mutant 17 were set up by hand before the script held them, the ingress run with
the script's harness and settings. The whole-block run boxed the units that the mutant cannot
reach, and the script does not keep it. The script's two controls show that the same setup finds
a difference where one can be seen. Both ended with exit 1, as they must:

==============================  ==========================================  =========  ==================
Control                         Change                                      Wall time  Output that differs
==============================  ==========================================  =========  ==================
``ingress_sell_market``         the change of h1                            13.1 min   ``req_price``
``delta_fifo_write_unbounded``  mutant 16 with the senders left unbounded,  1.9 min    ``delta_data``
                                so that the FIFO can overflow
==============================  ==========================================  =========  ==================

Sign-off run
------------

``signoff run signoff/riser_pre.toml -j 4 --only bench,mutants,coverage`` on the bench with the new
case, as commit 07dc40c holds it, in 14 minutes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 206 s
   PASS  bench        15 of 15 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 847 s
           note: survivor 4 (all): rtl/merging_buffer.v:138: 'busy_delayed[writeback_inst]' stuck at 0 ...
           note: survivor 7 (all): rtl/relink_state.v:179: u_level_updater.u_relink_state.scan_pointer[2] stuck at 1 ...
           note: survivor 16 (all): rtl/regfile_64x64.v:13: u_delta_emitter.u_even_gate.enable stuck at 1 ...
           note: survivor 17 (all): rtl/peg_price.v:37: the case match for '3'b101: begin' stuck at 1 ...

The draw was the same as at the last sign-off, and so were the verdicts: the new case kills none
of the four, as the reasoning above expects.

==================================  ==============  ==============
Figure                              Last sign-off   This run
==================================  ==============  ==============
Mutants caught, draw over all       26 of 30        26 of 30
Mutants caught, control draw        16 of 20        16 of 20
Bench runs, total run time          15.7 s          13.7 s
``+test=cases``, cycles             73,683          74,528
``+test=cases``, run time           3.5 s           3.4 s
==================================  ==============  ==============

The new case was also run in the four-state simulator through ``tools/simulate.sh``, which ended
at the same cycle, 74,528, with ``BENCH PASS``. Two runs of ``+test=cases`` with other simulator
seeds and random start values printed the same lines.

Not checked
-----------

The four survivors of the control draw (93, 99, 100 and 110) were not looked at. Mutant 110, on
the same scan pointer as mutant 7, is likely to change only the relink order as well. Neither
proof gave an answer, so mutants 16 and 17 rest on the reasoning above and on the port record of
the eleven runs.
