Surviving mutants of the last sign-off
======================================

The mutants check of the sign-off draws 30 mutants over all modules and 20 in control logic. On the
RTL and bench of commit 1a2d182 it catches 26 of the first draw (86.7%, at least 85% asked) and 18
of the control draw (90%, at least 70% asked); the control draw caught 16 before that commit. Each
survivor was traced from the mutated expression to the behaviour it implements, and then to what it
can change at the ports. Where a mutant can change nothing at the ports, a proof of the mutated
unit against the RTL stands beside it (Proofs, below, and ``make mutant-proofs``).

Main draw
---------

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
     - none from the specification, which leaves that timing free; stays a survivor
   * - 7
     - bit 2 of the scan pointer of the relink scan stuck at 1
     - the order in which pending relinks are dispatched, so only the timing of relinks and of
       the deltas behind them
     - none from the specification, which leaves the order free; stays a survivor
   * - 16
     - the write enable of the macro of ``u_delta_fifo_0`` stuck at 1 (the sign-off names it as
       ``u_delta_emitter.u_even_gate.enable`` stuck at 1 at pin ``wen_in`` of
       ``u_delta_fifo_0.u_macro``)
     - nothing, while the senders keep the bound of the specification
     - proved equal to the RTL, ``formal/delta_fifo_write``
   * - 17
     - the match of the first case item in the reference validity of the ingress price function
       stuck at 1
     - nothing
     - proved equal to the RTL, ``formal/reference_valid``. The R2-4 case now covers sell classes
       that need the bid.

Port record
-----------

Every survivor of the main draw was simulated in all eleven bench runs beside the unmutated RTL,
with the mutated netlist that the check builds and a private copy of the bench that prints every
change of ``bbo_ready``, ``exe_ready``, ``delta_valid``, ``delta_data`` and ``ord_ready`` with its
cycle. This was done on the bench of commit 11c04bc and not repeated on the later bench.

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
delta. The mutant thus changes only the contents of free positions. The proof below checks this
argument; it holds only while the senders keep the bound, and its control shows that the mutant is
seen at ``delta_data`` once they do not.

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
the order of two relinks, which only the RTL gives, and since both can change the ports, neither
can be proved equal to the RTL either.

Proofs
------

``make mutant-proofs`` runs ``formal/prove.py`` on each case under ``formal/``, five side by side,
and fails unless every mutant case ends in a proof and every control in a trace in which the copies
differ. The script lays the RTL out twice, applies the mutation of the case to one copy, and gives
that copy's modules their own names so that one miter holds both. It stops if a line that a harness
copies from the RTL no longer stands there word for word. Each miter starts both copies from one
reset and then asserts, in every cycle, that every output of the unit is equal, together with the
invariants that make the claim inductive. SymbiYosys runs the proof, by k-induction with Yices.

The equivalence checker was tried first on both mutants and gave no answer (below), so the
open tools stand in for this step. Because the argument for each mutant rests on memory contents,
the harness keeps the memories as models and states the facts that tie them to the unit's
registers as invariants, which the checker had to find by itself.

================================  ============================================  ==============  =========
Case                              Claim                                         Result          Wall time
================================  ============================================  ==============  =========
``reference_valid``               mutant 17 equals the RTL at every output of   proved, base    3.3 min
                                  ingress                                       34, step 1
``delta_fifo_write``              mutant 16 equals the RTL at every output of   proved, base    2.6 min
                                  the delta emitter                             4, step 1
``reference_valid_control``       the change of h1, with initialization         differs at      5.8 min
                                  shortened                                     cycle 31
``delta_fifo_write_control``      mutant 16 with the senders unbounded          differs at      0.6 min
                                                                                cycle 88
``delta_fifo_write_enable_low``   the write enable of regfile 0 stuck at 0      differs at      0.1 min
                                                                                cycle 9
``bitmap_request``                mutant 93 equals the RTL at every output of   proved, base    0.5 min
                                  ingress, every bitmap write and every word    4
                                  that class shift takes
``bitmap_request_control``        mutant 93 with class shift taking each word   differs at      0.1 min
                                  a cycle late                                  cycle 4
``bitmap_request_read_low``       the same request stuck at 0                   differs at      1.7 min
                                                                                cycle 10
================================  ============================================  ==============  =========

The first five rows are from ``make mutant-proofs`` in the release run of commit c0030ae
(runs/release-1.1.rst), 347 s for all five side by side, and the last three from the run of commit
e27c660, 513 s for all eight side by side; the control of the delta emitter needs
cycle 88 because it first fills the FIFO. A mutant case whose harness no
longer matched the RTL was seen to stop (a write enable of ``rtl/riser_pre.v`` changed in a copy of
the repository: "rtl/riser_pre.v no longer has: .we (df_we[0]),"), and a run without the solver on
the path ends with exit 1.

``formal/reference_valid`` holds ingress with the class key memory, whose port and initialization
are those of class shift, taken from ``rtl/class_shift.v`` line for line; every other input of
ingress is free, and lookups of class shift come at free times once initialization is over. One
memory serves both copies, and the mutant copy's key port is proved equal to the golden copy's in
every cycle. The invariants say that the price key never holds reference 3, that an add reaches
its probe only with a reference of 0 to 2 and a cancel reads only keys of such adds, and that every
word of the key memory that initialization has passed holds a reference other than 3. The control
makes ingress price a sell class on the market reference without a valid bid, the change of h1,
and starts initialization at word 254 from a cleared memory, so that the trace is short; it
differs at ``req_price``.

``formal/delta_fifo_write`` holds the delta emitter with its four regfiles, wired as in
``rtl/riser_pre.v``, and models its senders under the bound of the specification (Level updater;
Delta port and FIFO): class shift takes a class only while ``delta_space`` is high and its move
reaches the beat register six edges later or never, the level updater places an event delta only
while ``delta_space`` is high, and a beat carries the move in its lower and the event in its upper
slot. The data is compared at one bit of every 64-bit lane, a free bit held from the first cycle,
and the regfile models keep only that bit of each word and give free values at the others. The
invariants bound the deltas stored and in flight to 105, tie a set of held positions to the
pointers, require the two positions from the write pointer on to be free, and require the held
words of every regfile, and the read data that the output register can take, to be equal in both
copies. The first control removes the bound: until 128 deltas are stored both senders send in
every cycle and no delta is taken, and the mutant's extra write then overwrites the oldest stored
delta. The second holds the enable of regfile 0 at 0 instead, which loses even deltas.

Weaknesses of the proofs:

- The senders of the delta emitter are modelled from the specification, not taken from the RTL of
  class shift and the level updater, so the bound is assumed, not proved on the block. The
  bench's checks of ``delta_space`` test it in simulation only.
- Only the lines named in each case's ``copied`` list are checked against the RTL: the key port
  and initialization of class shift, and the regfile instances and FIFO wires of
  ``rtl/riser_pre.v``. The rest of each harness, such as the port list of the ingress instance,
  was written by hand to match the RTL of this commit, and repeats the harnesses that
  ``tools/mutant_equiv.sh`` writes for the first attempts.
- Both copies start from the same reset; the state before the first reset is not covered, and
  neither is scan mode (``scan_en`` is held at 0).
- The memories are the project's behavioural models of the kit's macros, and the clock gates a
  latch model that the proof turns into enables.
- In ``reference_valid``, reads of the key memory during initialization are not proved to be
  unused; class shift makes none, as the copied lines show, and ingress waits for
  ``engine_ready``. The control's shortened initialization and cleared memory are a change to
  both copies and hold only for the control.

Attempts with the equivalence checker
-------------------------------------

``tools/mutant_equiv.sh`` proves a mutant against the RTL with the equivalence checker, from a
reset of ``rst_n`` and for any inputs. Because both arguments above rest on memory contents, each
proof keeps the unit with its memories modelled as flops. ``ingress_reference_valid`` checks
ingress with the class key memory, and takes the key port and the initialization of class shift
from ``rtl/class_shift.v`` line for line. ``delta_fifo_write`` checks the delta emitter with its
four regfiles, under the bound that the specification puts on its senders: class shift takes a
class only while ``delta_space`` is high and its move reaches the beat register six edges later,
and the level updater places an event delta only while ``delta_space`` is high. The script stops
if the copied lines no longer stand in the RTL.

None of the proofs closed, and the script stays as the record of these attempts. The case of
mutant 93 (commit f3e861a) holds ingress with both reference bitmaps modelled as flops and takes
class shift's bitmap port, its initialization and the side register of the block from the RTL line
for line. It compares every ingress output but the request itself, the bitmap words that class
shift takes and every bitmap write.

=========================  ==========================================  ==========  ================
Run                        Scope                                       Wall time   Outcome
=========================  ==========================================  ==========  ================
17, whole block            class shift and ingress with the class key  38.7 min    no answer, at the
                           memory, other units as black boxes                      budget
17, ingress                ``ingress_reference_valid``                 14.1 min    no answer, search
                                                                                   ended
93, ingress                ``ingress_bitmap_request``                  29.0 min    no answer, search
                                                                                   ended
16, delta emitter          ``delta_fifo_write``                        26.2 min    no answer, at the
                                                                                   budget
=========================  ==========================================  ==========  ================

In each run the checker found no relation between the registers of the two designs from which
the equality follows, and it found no run in which an output differs. The invariants needed here
tie 256 and 64 memory words to the ingress states and to the FIFO pointers, which the proofs above
state in their harnesses.

The two runs of mutant 17 were set up by hand before the script held them, the ingress run with
the script's harness and settings. The whole-block run boxed the units that the mutant cannot
reach, and the script does not keep it. The script's three controls show that the same setup finds
a difference where one can be seen. All ended with exit 1, as they must:

===============================  ==========================================  =========  ==================
Control                          Change                                      Wall time  Output that differs
===============================  ==========================================  =========  ==================
``ingress_sell_market``          the change of h1                            13.1 min   ``req_price``
``delta_fifo_write_unbounded``   mutant 16 with the senders left unbounded,  1.9 min    ``delta_data``
                                 so that the FIFO can overflow
``ingress_bitmap_request_late``  mutant 93 with class shift taking each      1.4 min    ``shift_words``
                                 word a cycle late, initialization from
                                 word 254
===============================  ==========================================  =========  ==================

Control draw
------------

Four mutants of the control draw survived the bench of commit 11c04bc. Two cases of commit 1a2d182
kill two of them. Of the other two, 93 is proved equal to the RTL at every output that its
extra reads could reach (commit e27c660), and 110 changes only timing that no document bounds.

=======  ===============================================  ================================================
Mutant   Change                                           Answer
=======  ===============================================  ================================================
93       ``state == S_BITMAP_READ`` stuck at 1 in         proved equal by ``formal/bitmap_request``.
         ``bm_req`` of ingress                            Ingress then asks for the bitmap port in every
                                                          cycle, and class shift grants it whenever it
                                                          does not read that macro. The extra reads
                                                          write nothing. Ingress takes the word of its
                                                          own read in the cycle after the grant, and
                                                          class shift takes each of its words in the
                                                          cycle after its read, when the macro still
                                                          holds it.
99       ``completion_kind != RELINK`` inverted in        killed by ``case_relinks_beside_bursts``
         ``completion_event`` of the level updater        (``+test=directed``)
100      ``stored_valid`` stuck at 0 as the condition of  killed by ``case_release_beside_held_burst``
         its branch, in ``lock_instrument`` of ingress    (``+test=cases``)
110      ``|group_any`` stuck at 0 as the condition of    survives. The relink scan starts from class 0
         the scan pointer update                          every time, which starves a class while lower
                                                          classes keep needing relinks (Mutant 110,
                                                          below). No document bounds that wait.
=======  ===============================================  ================================================

``case_relinks_beside_bursts`` reprices two instruments back to back and requires ``exe_ready``
high throughout, because relinks between levels change no class total (interface, Executions).
``case_release_beside_held_burst`` releases an empty class while a burst of its instrument waits for
delta space, right after a lock of another instrument, and adds a key that probes the same slot;
every move must start from the last published state of its class. The first lines of the failures
with the mutants:

.. code-block:: text

   99:  BENCH FAIL cycle 59672: cycles of exe_ready low with only relinks between levels: 505 seen,
        0 expected
   100: BENCH FAIL cycle 82361: move does not start from the last published state (in 1 price
        1001): move i5 s0 class 5 old 1/1000 new 1/999 count 0 qty 0

Weaknesses of the two cases: ``case_release_beside_held_burst`` cannot see from the ports that the
slot it aims at was reused (a sweep over 160 orders and delays of 150 to 250 cycles missed), and
``case_relinks_beside_bursts`` takes 200 idle cycles to be enough for every entry of the merging
buffer to be written back.

Sign-off run of the R2-4 case
-----------------------------

``signoff run signoff/riser_pre.toml -j 4 --only bench,mutants,coverage`` on the bench with the
R2-4 case, as commit 07dc40c holds it, in 14 minutes:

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

Sign-off run of commit 1a2d182
------------------------------

``make ci`` on a clean clone of commit 1a2d182 with an empty HOME ran the mutants check with the
two new cases, in 14 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 847 s
     all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 93 (control): rtl/ingress.v:853: 'state == S_BITMAP_READ' stuck at 1 ...
           note: survivor 110 (control): rtl/relink_state.v:188: '|group_any' stuck at 0 ...

Mutant 106 at the two periods
-----------------------------

The control draw of the A stepping catches 18 of 20 mutants and that of the C stepping 17, with
the same RTL and bench. The mutants check alone was run for each, one after the other, on the RTL
and bench of commit 08bc267 (``signoff run signoff/riser_pre.toml -j 4 --only mutants``, and the
same with ``signoff/riser_pre_c.toml``). The draws were the same, and only the verdict on mutant 106
differs:

.. code-block:: text

   A, 1219 ps:
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
     106,control,caught,"test=random,seed=1",rtl/merge_engine.v:562: g_engine[1].u_merge_engine.found inverted
     BENCH FAIL cycle 6593: cancel of an unknown order (tag 279) must be rejected with reason 6:
       cancel i7 s0 class 15 rec 18 tag 279 in 0 price 0 qty 0
     BENCH FAIL cycle 6675: move totals wrong, expected count 0 qty 0: move i7 s0 class 15 old 0/0
       new 1/3304 count 4095 qty 0
   C, 1111 ps:
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
     note: survivor 106 (control): rtl/merge_engine.v:562: g_engine[1].u_merge_engine.found inverted

The check inverts the output of the ``found`` register of merge engine 1, and the inverted value
also feeds the register's hold path. The stored flag therefore toggles at every edge of the
engine's list clock that neither clears nor sets it. For a cancel, that clock runs at the accept,
at each record read and in the cycle after a match. A cancel that finds its record still reports
it found, because the flag is set at the match and toggled once after it. A cancel that misses
reads the class list to its end, and reports the order found whenever it read an even number of
records, a class with no orders included. The mutant is thus seen only when a cancel of an unknown
order on a list of even length is served by engine 1. The bench model then gets a cancel delta
where reject reason 6 is due, and the class count wraps to 4095. The level updater gives each job
to the lowest idle engine, so engine 1 serves a job only while engine 0 is busy.

The clock ratio changes the stimulus, not the checks. Every random number of the bench comes from
one generator (``random32``). The test thread draws from it in every ``clk`` cycle of the random
traffic loop (``chance(35)`` and the bound ``pick(300, 500)``), the ``clk`` port process after each
accepted update or execution, and the ``gw_clk`` port process after every accepted word of the
order stream (``ord_gap``). The draws therefore follow the order of the ``clk`` and ``gw_clk``
edges, at 2.10 ``clk`` cycles per ``gw_clk`` cycle at 1219 ps and 2.30 at 1111 ps, and the random
runs and the backpressure run send other traffic at each period. In ``+test=random +seed=1`` the
packets of tags 1 to 43 are the same at both periods. Tag 44, the first packet drawn after an
order-stream draw of the traffic phase, is an add on instrument 6 at 1219 ps and on instrument 9 at
1111 ps, and from there on the two are different random tests. The check's own bench logs show it:

.. code-block:: text

   A: bench: test random seed 1 ended at cycle 11757: 242 moves, 30 fills, 123 adds, 55 cancels, 152 rejects
   C: bench: test random seed 1 ended at cycle 12302: 270 moves, 31 fills, 141 adds, 63 cancels, 132 rejects

To trace the cancels, a copy of the RTL was built with the unchanged bench in a build folder
outside the repository, with the flag of engine 1 written as the check's mutated netlist has it and
a line printed for every engine job. The unmutated copy ended every run at the cycle of the check's
own bench logs at both periods. The mutated copy failed three runs at 1219 ps, seed 1 with the lines
above at the same cycles, and passed every run at 1111 ps. A first copy that inverted the output
alone, without the hold path, was caught at both periods, because every found cancel on engine 1
then reports a miss. The cancels that miss their order in the eleven runs, and how many of them
engine 1 served on a list of even length:

==============  =======  ========  ====  ======  =======  ========  ====  ======
Run             1219 ps                          1111 ps
--------------  -------------------------------  -------------------------------
\               Missing  Engine 1  Even  Caught  Missing  Engine 1  Even  Caught
==============  =======  ========  ====  ======  =======  ========  ====  ======
reset_gw        2        1         0     no      2        0         0     no
backpressure    2        2         1     yes     0        0         0     no
cases           2        0         0     no      2        0         0     no
random, seed 1  40       1         1     yes     37       0         0     no
random, seed 2  19       0         0     no      17       0         0     no
random, seed 3  26       1         1     yes     16       0         0     no
other five      0        0         0     no      0        0         0     no
all             91       5         3             74       0         0
==============  =======  ========  ====  ======  =======  ========  ====  ======

In each of the three catches the class had no orders. The check names one catching run for each
mutant, seed 1 for mutant 106 in A, and it names another run in A than in C for nine other caught
mutants of the two draws. Across 40 seeds of ``+test=random`` the mutated copy was caught in 12 at
1219 ps and in 15 at 1111 ps, so the faster clock does not hide the mutant. The listed traffic at
1111 ps happens to send none of its 74 missing cancels to engine 1, and neither ``+test=cases`` nor
``+test=directed`` sends a cancel of an unknown order while engine 0 is busy. The mutant stays a
survivor of the C stepping's draw until the bench may change. The copy's clock gate and kit gate
are its own behavioural models, and the run-by-run figures come from the copy, not from the check.

Bench of release 1.4
--------------------

The bench of commit 397f134 gives each stream of stimulus a random generator of its own, seeded
from the run's seed: the test steps on ``clk``, the gaps of the west port, ``delta_ready``, and the
gaps of the south port on ``gw_clk``. A random step seeds a generator of its own from two draws of
the step stream, so the number of draws inside a step, which depends on the book it reads, moves
no later step. The cycles in which the test thread draws no longer depend on how many ``gw_clk``
edges fall between them.

Random traffic at two periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make transfers`` runs one bench run with ``+trace`` at 1219 and 1111 ps in the project's simulator
and compares the transfers of each port, word by word and by the gap to the previous transfer of
the port in its own clock (``scripts/transfers.py``). It passes only if both agree to the end. At
commit 000b461 it fails. The first difference of each port, for the three random seeds against
1219 ps (``make transfers TRANSFER_RUN='+test=random +seed=N' TRANSFER_PERIODS='1.2195 P'``):

==========  ======  ===========================  ===========================  ============================
Run         Period  Updates (``bbo``)            Executions (``exe``)         Order words (``ord``)
==========  ======  ===========================  ===========================  ============================
seed 1      1176    287 of 287 equal             44 of 58 equal               249 of 683 equal
seed 1      1111    287 of 287 equal             58 of 58 equal               310 of 683 equal
seed 2      1176    298 of 298 equal             27 of 27 equal               298 of 729 equal
seed 2      1111    298 of 298 equal             18 of 27 equal               278 of 729 equal
seed 3      1176    102 of 274 equal             1 of 24 equal                97 of 747 equal
seed 3      1111    102 of 274 equal             1 of 24 equal                97 of 747 equal
==========  ======  ===========================  ===========================  ============================

The gaps part much earlier, after 40 order words, 50 or 51 updates and 1 to 5 executions. The
transfers cannot all be equal at two periods, for three reasons that lie in the block and not in
the generators:

- A quiet point lasts until the block has answered everything, and the answers to order packets
  cross from ``gw_clk`` to ``clk``, so the number of ``clk`` cycles a quiet point takes changes with
  the ratio of the periods. Every later transfer moves with it, and an execution waits for locks
  and relinks whose timing follows the same answers.
- A step that cancels an order, executes at a class or changes a window base reads the book as
  the answers so far have built it, and those answers arrive at other cycles. The record of an
  order is the free list head at its add, so its number depends on whether a fill of another order
  landed before or after the add. In seed 3 the first differing order word is a cancel whose class and
  record fields differ.
- A ``gw_rst_n`` pulse of the test empties the bench's queue of order packets. The packets were
  queued at ``clk`` edges and leave at ``gw_clk`` edges, so how many have left when the pulse comes
  depends on the ratio. In seed 1 at 1111 ps the pulse comes right after the 310th word and drops
  the packets of tags 225 to 238, while at 1219 ps the add of tag 225, the cancel of tag 226 and
  the first word of the add of tag 227 leave before it.

The signed-off runs use the sign-off's simulator, whose scheduling of simultaneous events differs
from the project's, and its transfers part earlier (in seed 1 at 1111 ps the executions part at the
11th, the updates at the 60th and the order words at the 147th). Because the random runs answer the
book, a change of period still changes what they send after the first quiet point. Mutant 106 is no
longer left to them: a case now catches it at every period.

Mutant 106 and the merge engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``case_unknown_cancel_every_engine`` (``+test=cases``) puts 64 orders in one class on each of
instruments 1 to 3 and 8 orders in a class on instrument 0. In round n it moves the classes of
instruments 1 to n and, once their moves are out, sends a cancel on instrument 0 that names an order
of instrument 1. The cancel walks the 8 records and must be rejected with reason 6 (interface,
Gateway packets), and it must be answered within 128 cycles of the moves, the least time that a
relink of 64 records takes, so the n relinks still hold their engines when it is dispatched. The
specification leaves the choice among idle engines free. The RTL takes the lowest, so round n
reaches engine n, and a dispatcher that chose otherwise could leave an engine out.

Copies of the RTL in a build folder outside the repository, with ``done_found`` inverted for one
engine at the level updater's input, were run through ``+test=cases`` with the bench of commit
397f134 at 1219 ps. Each copy for engines 1 to 3 fails in its round, and the copy for engine 0 fails
earlier, in the first cancel of ``case_rejects``:

.. code-block:: text

   engine 0: BENCH FAIL cycle 3452: cancel (tag 36 class 77 rec 2) answered with reject i4 s0 reason 6
   engine 1: BENCH FAIL cycle 89662: cancel of an unknown order (tag 2203) must be rejected with reason 6
   engine 2: BENCH FAIL cycle 89788: cancel of an unknown order (tag 2204) must be rejected with reason 6
   engine 3: BENCH FAIL cycle 89918: cancel of an unknown order (tag 2205) must be rejected with reason 6

The mutated bench that each stepping's mutants check builds, run with ``+test=cases
+signoff_mutant=106`` at the stepping's period, fails in round 1 in all four, and passes with no
mutant:

.. code-block:: text

   A, 1219 ps: BENCH FAIL cycle 89662: cancel of an unknown order (tag 2203) must be rejected with reason 6
   B, 1176 ps: BENCH FAIL cycle 89698: cancel of an unknown order (tag 2203) must be rejected with reason 6
   C, 1111 ps: BENCH FAIL cycle 89761: cancel of an unknown order (tag 2203) must be rejected with reason 6
   D, 1219 ps: BENCH FAIL cycle 89662: cancel of an unknown order (tag 2203) must be rejected with reason 6

Mutant 110
~~~~~~~~~~

Mutant 110 never moves the pointer of the relink scan, so the scan takes the lowest-numbered class
that has a pending relink and no job in flight. A class therefore waits while any lower class
waits, and a lower class that cannot start, because a level of it is locked or no engine is free,
holds back every relink behind it. In a copy of the bench in a build folder outside the repository,
one instrument relinked its classes for 3,000 cycles while another moved once. With the mutant, 20
of the second instrument's 24 classes waited for the whole stream, 3,346 cycles at most against 208
with the RTL, and with a stream of 12,000 cycles the wait grew to 12,290 cycles against 208.

This departs from the round-robin scan of the specification (Dispatch and the list lock table), but
neither the specification nor the interface bounds the wait for a relink. The ports see only timing
that the interface leaves free. An execution that arrives meanwhile waits for those relinks, with
``exe_ready`` low for 209 cycles instead of 20, and an empty class is released later. The scan still
takes the classes of a waiting execution's instrument first, so the wait of an execution stays
within the bound of the interface (Executions). The RTL's own scan is fair in the classes it finds,
not in the relinks it starts: in the workload run one class waited 3,798 cycles while 673 other
relinks started. No check drawn from the documents can tell the mutant apart, so no case was
written and it stays a survivor. A check on the relink state unit that a waiting class is found
within 256 cycles would kill it.

Draws of each stepping
~~~~~~~~~~~~~~~~~~~~~~

The mutants check of each stepping was run with the bench of commit 397f134 on the RTL and layouts
of release 1.3 (``signoff run signoff/NAME.toml -j 3 --only coverage,mutants,power,ir --record``):

==========  =================  ==================  ===================  ================================
Stepping    All, caught        Control, caught     Survivors            Mutant 106, run named
==========  =================  ==================  ===================  ================================
A, 1219 ps  26 of 30 (86.7%)   18 of 20 (90%)      4, 7, 16, 17; 93,    ``test=random,seed=3``
                                                   110
B, 1176 ps  26 of 30 (86.7%)   18 of 20 (90%)      4, 7, 16, 17; 93,    ``test=reset_gw``
                                                   110
C, 1111 ps  26 of 30 (86.7%)   18 of 20 (90%)      4, 7, 16, 17; 93,    ``test=random,seed=3``
                                                   110
D, 1219 ps  26 of 30 (86.7%)   19 of 20 (95%)      4, 7, 16, 18; 110    ``test=random,seed=3``
==========  =================  ==================  ===================  ================================

C's control draw catches 18 of 20 against 17 at release 1.3, and 106 is caught in every stepping.
The check names one catching run for each mutant, which is not ``+test=cases`` here, and the runs
above show that case catching it too. D's draw sets 93 and 107 aside by the sign-off's rule. Lines
from the reports:

.. code-block:: text

   A: PASS  mutants      2 of 2 items passed, 1662 s
        note: survivor 93 (control): rtl/ingress.v:853: 'state == S_BITMAP_READ' stuck at 1, ...
        note: survivor 110 (control): rtl/relink_state.v:188: '|group_any' stuck at 0 ...
   A: 106,control,caught,"test=random,seed=3",rtl/merge_engine.v:562: g_engine[1].u_merge_engine.found inverted
   B: 106,control,caught,test=reset_gw,rtl/merge_engine.v:562: g_engine[1].u_merge_engine.found inverted
   C: PASS  mutants      2 of 2 items passed, 1646 s
   C: 106,control,caught,"test=random,seed=3",rtl/merge_engine.v:562: g_engine[1].u_merge_engine.found inverted
   D: PASS  mutants      2 of 2 items passed, 1566 s
        note: control: set aside by rule, without proof, and redrawn: 93, 107. ...
        note: survivor 110 (control): .../riser_pre_d/rtl/relink_state.v:188: '|group_any' stuck at 0 ...

E's draw
~~~~~~~~

The mutants check of the recorded E sign-off (``make signoff-e SIGNOFF_FLAGS=--record`` on the E
layout of commit 6b36780, with the patched RTL of ``make rtl-e`` and the bench of commit e70b985)
drew its mutants from the patched copy:

==========  =================  ==================  ===================  =========================
Stepping    All, caught        Control, caught     Survivors            Set aside and redrawn
==========  =================  ==================  ===================  =========================
E, 1176 ps  26 of 30 (86.7%)   18 of 20 (90%)      4, 17, 18, 32;       107
                                                   93, 110
==========  =================  ==================  ===================  =========================

Coverage on the same run is 98.4% of lines (2,068 of 2,102) and 97.8% of branches (929 of 950).
The survivors mutate the same expressions as A's survivors, under other numbers where the patch has
moved lines:

.. list-table::
   :header-rows: 1
   :widths: 8 70 22

   * - E
     - Change
     - A's survivor
   * - 4
     - ``busy_delayed[writeback_inst]`` stuck at 0 in ``writeback_blocked`` of the merging buffer
     - 4
   * - 17
     - the write enable of ``u_delta_fifo_0`` stuck at 1
     - 16
   * - 18
     - the match of the first case item in the reference validity of the ingress price function stuck at 1
     - 17
   * - 32
     - bit 2 of the relink scan pointer stuck at 1
     - 7
   * - 93
     - ``state == S_BITMAP_READ`` stuck at 1 in the ingress bitmap request
     - 93 (control)
   * - 110
     - ``|group_any`` stuck at 0 before the relink scan pointer
     - 110 (control)

Mutants 17, 18 and 93 lie in units that the patch does not change (the delta emitter, the price
function and ingress), so the proofs of A's 16, 17 and 93 (``make mutant-proofs``) cover the same
logic in E. Mutants 4, 32 and 110 change only when write-backs complete and the order in which
pending relinks are dispatched, as A's do. The patch changes the relink state around the scan
pointer, and E's port records for 32 and 110 were not simulated, so their answer rests on A's
reading. Lines from the report::

   PASS  mutants      2 of 2 items passed, 3818 s
   all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   survivor 32 (all): .../riser_pre_e/rtl/relink_state.v:252: u_level_updater.u_relink_state.scan_pointer[2]
     stuck at 1 (Yosys's $dff, pin Q, bit 2 of 8)
   control: set aside by rule, without proof, and redrawn: 107

Draws on the move-test RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The recorded sign-offs of the move-test RTL, each run alone with ``--record`` on the bench of commit
66fd826 (run record Move test, layouts and sign-off), drew:

==========  =================  ==================  =======================  ===================
Stepping    All, caught        Control, caught     Survivors                Set aside
==========  =================  ==================  =======================  ===================
A, 1219 ps  26 of 30 (86.7%)   19 of 20 (95%)      5, 9, 19, 20; 93         108
B, 1176 ps  26 of 30 (86.7%)   19 of 20 (95%)      5, 9, 19, 20; 93         108
C, 1111 ps  26 of 30 (86.7%)   19 of 20 (95%)      5, 9, 19, 20; 93         108
D, 1219 ps  25 of 30 (83.3%)   19 of 20 (95%)      5, 9, 19, 20, 21; 93     108
==========  =================  ==================  =======================  ===================

In A, B and C the survivors are the four known mutations: 5 is A's 4 above (the write-back), 9 is
7 (the relink scan pointer), 19 is 16 (the write enable of ``u_delta_fifo_0``) and 20 is 17 (the
reference validity of the ingress price function). D draws from its patched copy, where 5, 9, 19 and
21 are the same four, and adds 20: the test enable of the clock gate that the patch puts in front of
``u_ref_bitmap_1`` stuck at 1 (``sram_64x256.v:16`` of the copy). The gate then passes every edge of
``clk`` to the macro, which the model ignores while ``ce_in`` is low, so all the mutant changes is the
clock pin of an idle RAM. The check's own rule sets such a mutant aside and redraws it, but on this
design its analysis of 20 (the ``spread20`` log under the check's ``mutants/proofs``) was stopped at
its CPU limit of 51 s with an empty log, and D's main draw ends one short of 26. A run of the check
alone with ``patience = 4`` in D's configuration gave the analysis the same 51 s, so it was stopped
and the setting was not kept. The first D sign-off
failed on it alone::

   FAIL  mutants      1 of 2 items passed, 3415 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 20 (all): .../riser_pre_d/rtl/sram_64x256.v:16: u_level_updater.u_merging_buffer.entry_slot[0].u_gate.test_enable stuck at 1 at pin SE of u_ref_bitmap_1.u_clock_gate
   SIGNOFF FAIL riser_pre_d (not signed off): 28 passed; failed: mutants

A bench that catches 20 must watch a macro clock pin, which no port of the block shows. A monitor
bound to the three macro models in D's bench caught it in the simulator, and the sign-off's bench
passed all eleven runs with it, but its design check failed the bench for reaching inside the design
(``bench/inside``, commits 788b6f1 and 7d0b9c6). The monitor now runs as ``make macro-clocks-d``, a
check of the project's own: on ``+test=latency`` no macro clock pin of the patched RTL rises with its
enable low (74,234 rises), while in a copy with the test enable of ``u_ref_bitmap_1``'s gate tied high,
as mutant 20, the bench still passes and that pin rises 33,710 times with ``ce_in`` low. The item is
listed as ``riser_pre_d:mutants:all`` in ``signoff/pending``, with a reason that starts with
``tool:``, so D's verdict is ``SIGNOFF OPEN`` and not ``SIGNOFF PASS``.

Not checked
-----------

Mutant 110 of the control draw rests on the reading and the measurements above, and no check
kills it. Mutants 4 and 7 of the main draw change the ports and stay survivors. The proofs of
mutants 16, 17 and 93 hold under the assumptions listed with them. That of mutant 93 leaves every
input of ingress free and class shift's reads free in every cycle, holds ``scan_en`` at 0, and
takes from a reading of the RTL, not from the proof, that class shift uses a read word only in the
cycle that ``return_valid`` marks. No control makes its claim on the ingress outputs fail: the only
path from a read to an ingress output is a tick configuration, about 30 cycles deep, and a search
for it was stopped after 13 minutes at cycle 18. The random runs still send other traffic after
their first quiet point when the period changes (Random traffic at two periods).
