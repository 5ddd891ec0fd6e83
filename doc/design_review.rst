Riser-PRE design review
=======================

The architecture was reviewed before design work by readers who had no part in it and were given only the requirements and the architecture. Each finding was shown by a failing case. A second review of the architecture gave six more cases (R2-1 to R2-6), and an independent review of the changes that those fixes made to the architecture gave five more (R3-1 to R3-5). The fixes are part of the Riser-PRE specification, and each ``+test`` named is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ``rst_n`` falls while the gateway streams. With readies reset synchronously, ``bbo_ready`` takes one more update that the reset drops, and ``ord_ready`` stays high for 2 to 3 ``gw_clk`` edges. After initialization the read pointer is 0 against a write pointer of 40, and 37 words that already took effect are replayed.
     - serious
     - Every ready is ANDed with the synchronized reset of its domain. Before reading resumes the read pointer is set to the synchronized write pointer, which discards the FIFO (Riser-PRE specification, Reset of the clk domain).
     - ``+test=reset_clk``, in mid-traffic, with a transfer in the first cycle after release
   * - DR-2
     - ``gw_rst_n`` falls after the first word of an add. A synchronous reset of the write pointer tears its Gray code. Ingress then reads a stale entry as the second word, or joins the half add to the next cancel.
     - serious
     - The write pointer is published only over complete packets and is not reset by ``gw_rst_n`` alone. Ingress stops reading when it sees the reset and drops an add of which it has read one word (Riser-PRE specification, Reset of the gw_clk domain).
     - ``+test=reset_gw``, mid-packet, with a transfer in the first cycle after release
   * - DR-3
     - A full book (8 orders a class, shared levels) needs about 31 merge steps a class, so 8 engines reach about 125 classes per 1,000 cycles once the job queue fills, and one-tick moves of adjacent classes chain their jobs. The goal of 1,000 fails.
     - serious
     - Class shift never waits for list work. Per-class relink state in flops has a pending bit that folds repeated moves into one relink, which takes its target when it starts (Riser-PRE specification, Relink state).
     - ``+test=workload``, figure ``classes_per_kcycle``
   * - DR-4
     - Two deltas a class fill the east port, so any other delta or any cycle of ``delta_ready`` low builds a backlog, and with no stall on the delta FIFO beats are lost when it fills.
     - serious
     - One 128-bit move delta a class. Class shift starts no class and the level updater places no event delta while the delta FIFO has fewer than 16 free beats (Riser-PRE specification, Delta port and FIFO).
     - ``+test=backpressure``, ``+test=workload``
   * - DR-5
     - An execution at level 100 queues its consume, the bid moves, and the move carries class totals read before the consume charged the class, which leaves 10 lots at the new best that do not exist.
     - serious
     - The execution holds its instrument lock for the whole consume, during which no burst starts, and it runs only when no relink of the instrument is pending or in flight. Moves take the class totals with the changes of the merging buffer added.
     - ``+test=cases``, execution at the best followed at once by a best price move
   * - DR-6
     - Adds, cancels and executions that arrive during a burst of 20 classes see a half-moved book. A fill goes to a later order first, an add is counted twice, a cancel misses its order.
     - serious
     - A burst is atomic for its instrument. Ingress holds the instrument lock from the pricing of an add or cancel to its response, the execution path holds it for a whole consume, and no burst starts on a locked instrument (Riser-PRE interface, Order of events).
     - ``+test=cases``, execution, add and cancel of the instrument during its burst
   * - DR-7
     - The split and merge of a move ran as two jobs on two levels. The merge found the class list empty, and the split then left the orders in a list that no job merges. Parked lists raced with appends the same way.
     - serious
     - One relink job takes the locks of its source and target lists together at dispatch, and at most one list job of a class is in flight (Riser-PRE specification, Dispatch and the list lock table).
     - ``+test=cases``, move out of a shared level, leave and re-enter the window, and ``+test=random``
   * - DR-8
     - Classes were never released. The cap is part of the key, so 256 distinct keys fill the table and the next add blocks the south stream. A naive release breaks linear probing and can reuse a number whose bit a burst is scanning.
     - serious
     - A class is released at zero orders with no list job pending. The check and the clearing of its bitmap bit are done under its instrument lock, while no burst can read the bit. Its slot then becomes a tombstone (R2-6). Invalid keys are skipped, and a full table rejects the add with a delta.
     - ``+test=cases``, more than 256 distinct keys in a run, and ``+test=random``
   * - DR-9
     - Class shift reads both class memories in every burst cycle, so each total update of an add, cancel or execution costs a repricing cycle (about 880 classes per 1,000 cycles at one execution in 20 cycles) or waits for the end of the burst.
     - serious
     - A merging buffer of 16 classes holds the total changes, forwards them into moves and parked lists, and writes them back in free cycles. The rate of other traffic is given in the Riser-PRE specification, Merging buffer and other traffic.
     - ``+test=workload``, with that rate of other traffic
   * - DR-10
     - The merge-step loop at 1176 ps holds only with SLVT cells throughout, with 40 ps to spare, which the 28% SLVT cap and the ECO budget cannot afford.
     - moderate
     - The step is split at a register, with the compare and pointer select in the first cycle and the bank grant and address mux in the second. The south order banks are mirrored so that their read-data pins face the engines (Riser-PRE specification, Merge step).
     - placed timing at SS, run record of the trial netlist
   * - DR-11
     - A window base change while classes rest remaps their slots silently. The next move then subtracts from the wrong level and a split finds nothing.
     - moderate
     - A base change is applied as a burst of its side through the move path. A tick shift change is rejected while the instrument has a class.
     - ``+test=cases``, base change with resting classes, tick shift change rejected
   * - DR-12
     - A class leaves the window and re-enters at another level before its split has run, so the merge out of the parked list finds it empty and the orders are stranded.
     - moderate
     - As DR-7, with parked lists locked like levels.
     - ``+test=cases``, as DR-7
   * - DR-13
     - The midpoint moves for one side only after rounding, or classes at their cap come first in the scan, so classes that do not move delay the first delta to cycle 16.
     - moderate
     - Bitmap words whose rounded reference did not change are not read, and the move test tests each class of an arriving word against the word's new reference level, so that a class at its cap whose reference moves further past the cap gives no move and stays out of the work mask (Riser-PRE specification, Work mask and Move test).
     - ``+test=latency``, figure ``bbo_delta_latency``
   * - DR-14
     - The level head needed 67 bits (head, tail, order count, class count, total), and 2,000 orders of 8,191 lots overflow a 23-bit total.
     - moderate
     - The class count is dropped, which leaves head 11, tail 11, order count 12 and total 24 bits. Lists end by the count of their descriptor, not by a null pointer, which lets 11-bit pointers address all 2,048 records.
     - ``+test=cases``, one level holding a full-size total
   * - R2-1
     - ``gw_rst_n`` reaches the running ``clk`` domain through a reset synchronizer, which asserts asynchronously. The read pointer and the packet state of ingress are reset at an arbitrary point of a ``clk`` cycle, so some bits clear and others do not, and the read pointer can end behind the write pointer and replay words.
     - serious
     - A reset of the other domain is used only after a two-flop synchronizer on both edges. The FIFO restarts through a handshake of four levels (``gw_running``, ``clk_up`` and each raw reset synchronized into the other domain). The read pointer is set to the synchronized write pointer once the gateway side has stopped, and pointers are cleared only while both domains are in reset (Riser-PRE specification, Reset and initialization).
     - ``+test=reset_gw``, ``+test=reset_clk``
   * - R2-2
     - An update of an instrument is accepted and still pending when an execution of that instrument arrives. The execution waits only for relinks, so it fills the book as it was before the update, and a later update conflated with the pending one hides their order.
     - serious
     - Updates are written into the pending slot of their instrument at the transfer. The execution takes the instrument lock only when that slot is empty, and a later update of its instrument is held apart while it waits (R3-1). An update and an execution in one cycle are ordered with the update first (Riser-PRE specification, Executions).
     - ``+test=cases``, update and execution in one cycle, and an execution behind a pending update
   * - R2-3
     - The write-back table of level totals needs one fill and one write-back per level in a single-port bank chosen by slot[1:0]. Seven classes at slots 0, 4, ..., 24 moving up by 4 ticks touch eight levels in bank 0, which takes 16 accesses for 7 classes (0.44 classes a cycle).
     - serious
     - The level read-modify-write is removed. A move delta carries the order count and quantity of its class, and level totals are updated by the relink, append, cancel and consume jobs, which touch the level head anyway (Riser-PRE specification, Level totals).
     - ``+test=workload``
   * - R2-4
     - A sell class pegged to the bid while the bid is invalid (after reset, or with an empty side) reads a bid of 0. The clamp then gives its cap, and its orders are offered at the cap.
     - serious
     - Each best price has a valid flag. A class whose reference uses an invalid price is parked with no price, and returns when the price is valid again (Riser-PRE specification, Price function).
     - ``+test=cases``, a reference made invalid and then valid again, and sell classes pegged to the bid and to the midpoint, with and without a cap, added, executed against and cancelled while the bid is invalid
   * - R2-5
     - A window base change moves classes one by one, and each move delta carries the totals of its old and new levels. A level that still holds a class not yet moved under the old mapping is published with both classes, for example 30 instead of 20 at price 105.
     - serious
     - As R2-3. Market data subtracts and adds whole classes, and the moves of one base change give the right book in any order and in one pass (Riser-PRE specification, Window base and tick shift changes).
     - ``+test=cases``, base change with two classes at one level
   * - R2-6
     - Deleting by backward shift of the probe chain moves a live class to another slot, but its number is also the index of its orders' class field, its bitmap bit, its totals and its relink state. Deleting by tombstones alone lets tombstones accumulate until every probe walks 256 slots.
     - serious
     - No backward shift. A released slot becomes a tombstone, or becomes empty together with the run of tombstones before it when the next slot is empty. A new class takes the first tombstone on its probe path (Riser-PRE specification, Class release).
     - ``+test=cases``, ``+test=random``, release and reuse over more than 256 keys
   * - R3-1
     - The changes (class totals in move deltas, valid flags, ordering by acceptance, the reset handshake, tombstones, instrument locks) were reviewed again, given only the requirements and the Riser-PRE specification. Update U1 is pending and execution E1 of its instrument waits. When U1's burst starts the pending slot empties, ``bbo_ready`` rises, and a later update U2 is accepted and applied before E1, which then finds its level empty. With a registered ready, U2 can also be conflated with U1 across E1.
     - serious
     - From the cycle after an execution is accepted until it holds its instrument lock, updates of its instrument go into a hold register and reach the pending slot only once the lock is granted, and no burst is selected for a locked instrument. Updates of other instruments are accepted meanwhile (Riser-PRE specification, Class shift and Executions).
     - ``+test=cases``, update, execution and update of one instrument in consecutive cycles
   * - R3-2
     - A move back to the current list of a class whose relink is in flight clears the pending bit, because the current list changes only when the job completes. A class unparked and made invalid again during one relink keeps its orders in the level while market data shows it parked, and a later execution fills them.
     - serious
     - While a job of the class is in flight, every move sets the target and the pending bit. The dispatch rule, which only clears the pending bit of a relink whose target equals its current list, then settles it (Riser-PRE specification, Relink state).
     - ``+test=cases``, a price and a validity flicker within one relink
   * - R3-3
     - The gateway port returned its write position to the last packet end whenever a cycle wrote no word. An add whose two words are separated by an idle cycle of ``ord_valid`` loses its first word, and its second word is then read as a packet.
     - serious
     - The write position returns to the last packet end only in the state WAIT_DOWN. In RUN a partial add is kept until its second word arrives (Riser-PRE specification, Gateway port).
     - ``+test=random``, gaps of ``ord_valid`` between the words of an add
   * - R3-4
     - A class is released some time after its last order leaves, when ingress is idle and the class memories have a free cycle, and no delta reports the release. A tick shift change just after the last order of an instrument leaves, or a new key when the table holds empty classes, is accepted or rejected depending on that timing.
     - moderate
     - The outcome is stated as free in the Riser-PRE interface (Gateway packets): such a tick shift change may be rejected with reason 8, and such an add with reason 4, until the empty classes are released.
     - ``+test=cases``, accepting either outcome there
   * - R3-5
     - An update that changes both best prices changes three references on each side, so each bitmap macro reads three words. If the scan starts only after the last word, the first move delta comes at cycle 15 against the limit of 14.
     - moderate
     - Each word is ORed into the work mask as it arrives and the scan starts on the first word, since every class lies in exactly one word and the order of moves within a burst is free. A reference counts as changed only when its validity changed, or it stayed valid and its value changed.
     - ``+test=latency``, updates of both sides

C stepping
----------

The plan of the C stepping, a 1111 ps grade of the frozen netlist in the A slot, was reviewed before its layout (DR-C1 to DR-C5). Its clock plan in the Riser-PRE specification (Clock tree) was then reviewed by a reader given only the requirements, the plan's C stepping section and that clock section, who worked concrete cases through it (R4-1 to R4-5). Run record C stepping covers the layouts named below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-C1
     - C is placed again, and placement stitches the chains by location, so most flops' scan inputs would come from another flop than in the A database, and the frozen logic check, which compares each flop's scan input, fails on thousands of flops. Building C through the same make variables at 1111 ps would also synthesize it again.
     - serious
     - C reads the A netlist and keeps the A chains. The first C layout, placed from the synthesized netlist with the chains joined in the A order, still failed the logic check on 12,962 registers, because the repair of A and of C had rebuilt gates. C therefore starts from the final A database without its buffers and keeps its logic in every repair (Riser-PRE specification, How the C tree is built).
     - frozen check of ``riser_pre_c``, ``make scan-shift-c`` with the A chain file, ``make check-floorplan-c``
   * - DR-C2
     - The two halves of the merge loop share the order banks' clock, so an order bank clocked 100 ps early, as the tool's macro tree gives, takes the address half to about −77 ps, while the delta FIFO read side needs the opposite. One rule for all macros cannot work.
     - serious
     - Each macro group has its own derived arrival, hung on the register tree by the flow (Riser-PRE specification, Plan of the C stepping).
     - sign-off timing of C at SS and FF, and the table of C's macro arrivals
   * - DR-C3
     - ``runs/signoff.csv`` has no row for ``riser_pre_c``, so C's record check cannot run, and recording in the release run would renew the rows of A and B too.
     - moderate
     - C is recorded alone on its final layout and committed before the release run, which records nothing.
     - the record checks of A, B and C in the release run
   * - DR-C4
     - CI took 896 s, and C's placement, early check and equivalence in series add about 7.5 minutes.
     - moderate
     - C's CI steps run beside the A steps once the A layout stands.
     - CI time in the README
   * - DR-C5
     - A drop-in whose insertion was designed anew leaves the chip's tree balanced for the wrong latency, and a block 40 ps off costs the level above its hold margin.
     - moderate
     - C's mean register insertion at SS and FF stays within 10 ps of A's.
     - ``make layout-figures-c`` (``clk_insertion_match``)
   * - R4-1
     - With the A figures moved to 1111 ps, the order banks at an offset of 0 leave the read half of the merge loop +40 ps and the address half −17 ps. The halves share about 23 ps whatever the offset and balance near +30 ps.
     - serious
     - None in the aim. The A figures carry a repair fitted to bank arrivals from −101 to +45 ps. With banks and registers at one arrival, the C layout keeps +71.8 ps on the read half and +41.0 ps on the address half.
     - sign-off timing of C at SS
   * - R4-2
     - The level bank inputs have −52 ps at an offset of 0 and 1111 ps, and the plan names no fix.
     - serious
     - None in the aim. The −52 ps comes from hold delay on bank 2's address in A. Clocked at the register mean, the C level bank inputs keep over +200 ps.
     - sign-off timing of C at SS, ``make clock-arrivals``
   * - R4-3
     - Ingress register paths go from +72.6 ps to −32.2 ps at 1111 ps, and class shift and level updater paths about −25 ps. No macro arrival reaches them, so the merge loop does not set the ceiling.
     - moderate
     - The plan names these paths, closed by sizing and threshold voltage within the SLVT limit. They are the worst paths of C.
     - sign-off timing and SLVT share of C
   * - R4-4
     - Port paths were moved to 1111 ps as if they lay inside the block. An east edge path loses 56 ps and a west edge path 62 ps, not 105 ps, so A's ``delta_ready`` path has about −24 ps at an offset of 0, not −85 ps.
     - minor
     - The figures were corrected. The aim of the delta FIFO read side stands.
     - sign-off timing of C at SS
   * - R4-5
     - The drop-in bound covers only ``clk``, while the ``gw_clk`` tree is built anew too and can come out a level off.
     - minor
     - ``gw_clk`` has the same bound. On the third C placement its tree came out 20 ps early, and a root delay now brings it to A's.
     - ``make layout-figures-c`` (``gw_clk_insertion_match``)

D stepping
----------

The plan of the D stepping, the routed A database with a clock gate in front of each macro clock pin, was reviewed before its layout (DR-D1 to DR-D4). The review also checked and found sound that the project's own macro models hold their read data when idle, so simulated reads are the same in A and D, that the delta emitter and the input FIFO use read data only in the cycle after a read, that scan shift keeps the macros clocked through the test enable, that the input FIFO write gate's enable is a ``gw_clk`` register, so no crossing is added, and that about 26 gates lie far inside the budget of 800 added cells. Run record D stepping covers the layout named below, the final D layout of commit 70ffc85, signed off alone at commit 1214896.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-D1
     - The plan's gate is an ICGx1, which beside its macro drives about 27 fF and gives about 385 ps of transition at SS against the macro's 227 ps, with about 192 ps of delay. Every gated pin fails the electrical check, and keeping the pin's arrival would need a tap before the root. The enable cost of about 200 ps also exceeds the slack of the order and level bank inputs.
     - serious
     - Each gate is sized for its pin, ICGx4 to ICGx8DC, and placed beside it. The gates' delay is 31 to 52 ps at SS, and the enable cost, the gate's delay plus its setup less the macro's setup, is 50 to 92 ps (Riser-PRE specification, The D gates as built).
     - electrical and slack checks of ``riser_pre_d``, ``make gate-report``
   * - DR-D2
     - The write clock of a delta FIFO is gated and its read clock, which carries A's worst path, is not. Both pins share one BUFx6f in A, so taking the write pin off cuts that buffer's load and brings the read clock 26 ps earlier, which takes ``delta_ready`` to ``ren_in`` from +25.5 ps to about 0.
     - serious
     - Every macro clock pin keeps its A arrival, gated or not. Both clocks of each register file are gated behind their shared buffer, and the read clocks, whose enable is taken ahead of the hold cells, keep +180 ps or more at the gate. The delta FIFO clocks keep their arrival within 3.6 ps at SS, and the worst path is +18.6 ps. Order bank 5 (+16.5 ps) and level bank 1 (+10.7 ps) stay late at SS and are listed in ``signoff/pending``.
     - ``make arrival-window-d``, sign-off timing of D at SS
   * - DR-D3
     - A's last hold repair left a margin of 5 ps at FF, and 715 hold buffers serve macro inputs. A gated pin that lands 9 ps later at FF takes such an input to about −4 ps, and a gate hung from an earlier tap loses up to about 5 ps more of common path under the derates.
     - moderate
     - Where a pin comes later at FF, hold repair of the macro inputs runs again, a corner a session, inside the ECO budget. Seventeen pins are up to 12.7 ps later at FF, their inputs keep at least +12.8 ps of hold, and the repair added no hold buffer.
     - hold at FF in the sign-off of D, ``make eco-budget-d``, ``make arrival-window-d``
   * - DR-D4
     - The plan's target of 75 mW is loose. Lower bounds on the saving add up to about 27 mW, so a D that skipped the hard gates would still pass.
     - moderate
     - The goal is 65 mW in D's configuration, and the specification derives each group's saving from its enabled cycles in the power run, the workload with market-data pauses (51.8 mW in all). D draws 36.6 mW against the derived 36.8 mW.
     - goals and power checks of ``riser_pre_d``, ``make macro-enables``

E stepping
----------

The plan of the E stepping, the frozen RTL with relinks of a shared level done in one walk, laid out again in A's outline at 1176 ps, was reviewed before its RTL (DR-E1 to DR-E5). The review also checked and found sound that locks cannot deadlock, because a walk releases its source before its merges take their destinations and no job waits while it holds a lock, that staging lists keep stamp order, that cancels, adds, executions and releases wait on the in-flight bit, and that a reset in mid-walk clears the staging lists with the book. The column on the right names the run or check that covers each row. The fixes are in the Riser-PRE specification, Plan of the E stepping. The rows that a layout covers refer to the E layout of commit 6b36780, signed off alone at commit f5fc563 on the RTL before the mends below. E's patch applies to the mended RTL, but no E layout of it has been built.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-E1
     - The plan's worst case (256 classes of 8 orders, each leaving for its own destination) is not the worst. With 8 destinations a walk, 248 one-order classes served first and 8 classes of 225 orders last make the walks read 61,568 records, about 123,000 cycles, over the 100,000-cycle bound.
     - serious
     - The bound is derived over every spread of orders and every assignment of destinations. With 6 staging lists, at most 4 of them parked, the worst case is 256 classes that each leave for a parked list of their own, 64 walks and about 256,000 cycles. The 100,000-cycle bound needs 11 to 13 destinations a walk, all of which may be parked, which the cells allowed cannot hold, so the miss is listed in ``signoff/pending``.
     - the specification's derivation, and the many-destination case of ``+test=wide_level``
   * - DR-E2
     - The frozen outline leaves about 477 µm² of cell outlines below the floorplan's stop at 57% of the RTL freeze, and staging lists with a per-class map cost more than that.
     - serious
     - E has its own floorplan stop, 2.5 points over A's (65% against 62.5% of the frozen core). The per-class map is a 256-bit seen register, with each taken class's destination written into its ``cur``, and one walk with 6 staging lists is in flight at a time. Its synthesized netlist of the present RTL needs 64.6% of the core, 1,210 µm² more than A (on the RTL before the move test 58.7%, and with 8 staging lists 59.1%).
     - E's floorplan report and trial placement
   * - DR-E3
     - The class of the record just read decides the writes that follow, and with one port a 256-entry class lookup and a staging select would land in the first cycle of the merge step.
     - serious
     - A walk issues its next read from the record's own next pointer in the cycle of the class lookup, and classifies the record a cycle later, queueing its write, if any, before the following read.
     - E's setup at SS, +42.3 ps at sign-off with the merge loop inside it (run record E stepping)
   * - DR-E4
     - A one-order class alone on a level moving to an empty level is read twice, once in the walk and once in the merge.
     - moderate
     - A staging list whose destination is an empty level or a parked list becomes that list without reads. Only one walk is in flight, and while it runs other relinks go to the other engines as in A.
     - the case of scattered single-class relinks in ``+test=wide_level``, timed on A and E
   * - DR-E5
     - Each parked destination needs a merging buffer entry for its head and tail, and walks that park six classes each while bursts run need more entries than the 4 that A's sizing leaves.
     - moderate
     - A walk has at most 4 parked staging lists, which the 4 spare entries cover, and at most one walk is in flight.
     - the case of classes parked during back-to-back bursts in ``+test=wide_level``

Defects of the released RTL
---------------------------

Five defects were found at the ports of ``riser_pre`` in the RTL of release 1.4, which every stepping shares. They were not findings of a review. Each row gives the failing case, the mend in the RTL of commit 9ef3074, and the run or check that fails on the RTL before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M-1
     - Updates for other instruments arrive one a cycle, so bursts run back to back. An execution whose consume needs the class state port (a relink out of a parked list in the descriptor stage, a write-back of its parked list, or a fill that needs a new merging buffer entry while all 16 are in use) waits as long as the updates last, with ``exe_ready`` low.
     - serious
     - The level updater counts the cycles in which such an access has waited behind class shift and after 3 raises ``st_yield``, so class shift takes no class in the next cycle and the access has the port. Repricing gives up at most one class in 5 cycles while a held execution waits. The execution bound of about 1,400,000 cycles then holds at any update rate (Riser-PRE specification, Merging buffer and other traffic; Riser-PRE interface, Executions).
     - ``+test=execution_beside_bursts``, figures ``execution_wait_bursts`` and ``execution_wait_relinking``
   * - M-2
     - ``gw_rst_n`` falls inside the setup and hold window of the ``gw_clk`` edge that registers the last word of a packet. The asynchronous output of the reset synchronizer selects the next state of ``packet_end`` and ``write_position``, which the reset keeps, so their flops can capture a mix of old and new values, and the published pointer steps through a lap of old packets.
     - serious
     - Flops that a reset keeps take their reset term from a copy of the reset registered on their own clock (``reset_clocked``), so each of them sees the select change at one edge.
     - ``make reset-capture``, a structural check of every kept flop in both domains (1,696 flops before the mend, 0 after); no simulation models the skew
   * - M-3
     - Bursts of one class each, back to back, give one move every two cycles, because a burst reads every bitmap word whose reference changed and retires only when all of them are read.
     - moderate
     - Occupied-word flags (96, one for each bitmap word) let a burst read only the words that hold a class.
     - ``+test=one_class_bursts``, figures ``one_class_moves_per_kcycle`` and ``two_class_moves_per_kcycle``
   * - M-4
     - Twelve parked classes that stay parked lie ahead of the only moving class, and the first move delta comes 24 cycles after the update, against 14.
     - moderate
     - Class shift keeps a move state of 12 bits for every class, written at each scan and at creation, and tests every class of an arriving word against the new reference level, so that only moving classes enter the work mask (Riser-PRE specification, Move test). It costs 3,072 flops and the test logic, about 2,560 µm² of cells, which the frozen outline holds at 61.9% utilization against the 56% it was sized for.
     - ``+test=latency_behind_parked``, run with ``+test=latency``, whose figure ``bbo_delta_latency`` is the worst of both
   * - M-5
     - ``rst_n`` falls while the gateway streams one-word packets, and ``ord_ready`` stays high for up to two more ``gw_clk`` edges, so words are taken while the engine is in reset.
     - serious
     - ``ord_ready`` is gated by a reset synchronizer of ``rst_n`` on ``gw_clk``, which asserts asynchronously.
     - ``+test=ord_reset_stream``, figure ``ord_words_after_rst_n`` (48 words over 24 resets before the mend, 0 after)

Also noted, and not counted as faults: stamps wrap and are compared modulo 2\ :sup:`32` with a longest resting age of 21.47 s. A clock-gated group needs its reset in the enable to leave reset known. The fakeram inputs need about 50 ps of hold at every corner, which may take thousands of hold buffers. Static IR drop holds only with straps of each net at most about 30 µm apart. Each is handled in the Riser-PRE specification.
