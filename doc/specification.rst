Riser-PRE specification
=======================

Riser-PRE reprices the pegged orders of 16 instruments when the best bid or offer of an instrument moves. A pegged order follows the same-side best, the opposite best or the midpoint of its instrument, with an offset in ticks and a limit cap. Orders that share instrument, side, reference, offset and cap form a class, and a class is repriced as a whole. The block ``riser_pre`` holds up to 256 classes and 2,048 orders, keeps a window of 32 levels per side per instrument, and reports each change of the book as a 128-bit delta.

The block is hardened as one flat level in ASAP7, with 21 SRAM macros and about 50,000 cells. The A stepping runs ``clk`` at 820 MHz (1219 ps). The B stepping runs it at 850 MHz (1176 ps) and is made from the routed A database by timing ECO alone. The pipeline is therefore designed for 1176 ps. The ports, the field layouts and the responses to requests are given in the Riser-PRE interface.

Data flow
---------

A best price update enters on the west edge and is written into the pending slot of its instrument in ``class_shift``. Class shift turns pending work into bursts. For each burst it reads the reference bitmap words whose reference changed, scans the classes set in them at one a cycle, reprices each class, and passes each class whose price, book membership or level changed to ``level_updater`` as a move. The level updater places the move delta in a beat for ``delta_emitter``, which sends it on the east edge, and marks the class for a relink. A merge engine later moves the orders of the class from the list that holds them into the list of the new level, in arrival order.

Packets from the gateway arrive on the south edge on ``gw_clk``. ``gw_port`` writes them into the input FIFO, and ``ingress`` reads them on ``clk``. Ingress finds or creates the class of each add, checks cancels and configuration packets, and hands adds and cancels to the level updater, which runs them as list jobs on the merge engines. Executions enter on the west edge and are applied by the level updater as a consume job on one level.

The merge engines are the only masters of the eight order banks, which they reach through ``order_xbar``. The level updater owns the level heads, the class state and the per-class relink state. Class shift owns the class keys and the reference bitmaps, and ingress reaches both through side ports that class shift grants in cycles it does not use.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Clock
     - Work
   * - ``gw_port``
     - ``gw_clk``
     - Write side of the input FIFO, published write pointer, restart handshake
   * - ``ingress``
     - ``clk``
     - Read side of the input FIFO, packet decoding, class lookup and release, instrument enables
   * - ``class_shift``
     - ``clk``
     - Best prices, window bases and tick shifts, pending updates, instrument locks, bursts
   * - ``merge_engine``
     - ``clk``
     - One list job at a time, ``MERGE_ENGINES`` instances named ``u_merge_engine_0`` upward
   * - ``order_xbar``
     - ``clk``
     - Arbiter beside each order bank, read data return, free list build
   * - ``level_updater``
     - ``clk``
     - Moves, relink state, list job dispatch, executions, merging buffer, free list, beats
   * - ``delta_emitter``
     - ``clk``
     - Delta FIFO, output register and east port

``MERGE_ENGINES`` is 8. It may be set from 4 to 8 after the first synthesis to bring the block nearest 50,000 cells, and it sets only how fast relinks drain, not the repricing rate.

Units
-----

Gateway port
~~~~~~~~~~~~

An input register takes ``ord_data``, and each word is written into ``u_in_fifo`` at the write position, which advances by one a word. The gateway port also keeps the position of the last packet end. An add is two words and all other packets are one. The published pointer ``wptr_gray`` is the Gray code of a 7-bit binary pointer that steps by one a ``gw_clk`` cycle towards the last packet end. After an add it takes two steps on consecutive cycles. A jump of two steps would change two bits at once, and the synchronizer on the ``clk`` side could then sample a pointer behind the read pointer. The steps go on while ``gw_rst_n`` is asserted, and the published pointer always comes to rest on a packet end. Ingress can see the first word of an add one cycle before the second, and waits for it.

``ord_ready`` is registered. It is high in state RUN while the FIFO, counted from the synchronized read pointer, has room for the word in the input register and one more, and it is ANDed with the output of the ``reset_sync`` of ``gw_rst_n`` and with the synchronized ``rst_n``.

The restart handshake has three states, and ``gw_running`` is high in RUN.

=============  ===================================================  =====================================
State          Entered                                              Left for the next state when
=============  ===================================================  =====================================
WAIT_DOWN      own reset, or ``rst_n`` seen low through its         synchronized ``clk_up`` is 0
               synchronizer
WAIT_UP        from WAIT_DOWN                                       synchronized ``clk_up`` is 1
RUN            from WAIT_UP                                         own reset, or ``rst_n`` seen low
=============  ===================================================  =====================================

Whenever no word is written, and throughout WAIT_DOWN, the write position returns to the last packet end, which drops a partly written packet. The pointers are cleared to 0 only while ``gw_rst_n`` is asserted and ``rst_n`` is seen low at the same time. The unit contains the ``reset_sync`` of ``gw_rst_n``, a ``sync_2ff`` of the raw ``rst_n``, a ``sync_2ff #(7)`` of ``rptr_gray`` and a ``sync_2ff`` of ``clk_up``.

Ingress
~~~~~~~

The read side of the input FIFO holds the read pointer, published as ``rptr_gray``, and the level ``clk_up``. It synchronizes ``wptr_gray``, ``gw_running`` and the raw ``gw_rst_n`` with ``sync_2ff``. ``clk_up`` is 0 while ``rst_n`` is asserted, while ``gw_rst_n`` is seen low, while ``engine_ready`` is 0 and during a discard. When both resets are seen released and ``engine_ready`` is high, ingress waits until the synchronized ``gw_running`` has been 0 for 3 cycles, sets the read pointer to the synchronized write pointer, and raises ``clk_up`` 8 cycles later. The jump of the read pointer changes several bits at once, and the wait lets the gateway port synchronize it before it counts room from it again. While ``clk_up`` is 1 a word is read whenever the synchronized write pointer differs from the read pointer. When ``gw_rst_n`` is seen low, reading stops, a packet whose words have all been read is completed, an add of which only the first word has been read is dropped, and ``clk_up`` falls.

Packets are handled one at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Packet
     - Rejected (reason)
     - Work
   * - Add
     - reference 3 (1), quantity 0 (2), instrument disabled (3), class table full (4)
     - Take the instrument lock, find or create the class, price it with ``peg_price`` from the applied prices and configuration, send the add request, wait for ``req_done``, release the lock.
   * - Cancel
     - in the level updater (6)
     - Take the lock of the named instrument, read the key of the named class and price it. A key that is not valid or belongs to another instrument gives price 0 and ``in_book`` 0. Send the cancel request, wait for ``req_done``, release the lock.
   * - Configuration, item 0
     -
     - Pass the window base to class shift (``cfg_valid`` until ``cfg_ready``), wait until the applied base equals it, then send the configuration delta.
   * - Configuration, item 1
     - the instrument has a class (8)
     - Pass the tick shift to class shift, wait until it is applied, then send the configuration delta.
   * - Configuration, item 2
     -
     - Set the enable register of the instrument, then send the configuration delta.
   * - Configuration, other items
     - always (1)
     -
   * - Other opcodes
     - always (1)
     -

Rejects and configuration responses go to the level updater as requests of kind delta, which place them in a beat like any other event.

The class of an add is found in ``u_class_key`` by linear probing. The 36-bit key (instrument, side, reference, offset, cap) is hashed to an 8-bit start slot, and one slot is read per probe through the side port. A valid key equal to the new key is the class. A tombstone is passed over, and the first one seen is remembered. An empty slot ends the search. A new class takes the first tombstone seen, or else the empty slot. The add is rejected with reason 4 only after 256 probes that found neither the key nor a free slot. The class number is the slot and depends on the hash and on the history of the table. A testbench takes class numbers from the add deltas.

For a new class, ingress writes the key with its valid bit, sets bit c of the bitmap word of its side and ``{instrument, reference}`` by read-modify-write, pulses ``new_class_valid`` so that class shift clears its at-cap bit, and counts the class in the class counter of its instrument. Ingress also holds the 16 enable bits and the 16 class counters, and releases idle classes (Class release).

Class shift
~~~~~~~~~~~

Class shift holds these registers for each instrument, and the 256-bit at-cap register.

======================  ==================================================================
Register                Contents
======================  ==================================================================
applied prices          bid, offer and their valid flags as last applied by a burst
pending slot            latest accepted update not yet applied, with an occupied flag
window bases            applied and pending base of each side
tick shift              applied tick shift, 0 to 7
lock                    holder of the instrument lock, if any
======================  ==================================================================

The applied values (``ref_bid``, ``ref_offer``, their valid flags, ``win_base`` and ``tick_shift``) are exported to ingress and the level updater. The applied prices and window bases change when a burst starts, at its bitmap read, and only while no lock of that instrument is held.

An update on ``bbo_data`` is written straight into the pending slot of its instrument at the transfer edge, with no input register, and replaces any update pending there. ``bbo_ready`` is the registered ready ANDed with ``rst_n`` and ``engine_ready``. It is low while the execution path requests the lock of an instrument whose pending slot is occupied.

Class shift has the first claim on ``u_class_key`` and on both bitmaps. The side port of ingress is granted in a cycle when class shift does not use that macro. During initialization class shift clears the 256 class keys and the 64 words of each bitmap. Class shift also contains ``peg_price``, which ingress uses as well.

Merge engines
~~~~~~~~~~~~~

A merge engine runs one list job from dispatch to completion. It reads and writes order records only through its order bank port, and it walks a list for the count of its descriptor.

=========  ====  =====================================================================================
Job        Kind  Work
=========  ====  =====================================================================================
APPEND     0     Pops record r from the free list, writes it with stamp, quantity and class, and links
                 it after the tail of list L. L gets count + 1 and total + quantity.
CANCEL     1     Walks L from the head for record r of class c. When found, r is unlinked, its
                 predecessor (or the head or tail) is updated, and r is pushed to the free list.
CONSUME    2     From the head of L, while quantity Q remains, fills each record by the smaller of its
                 quantity and Q and reports a fill event. A record left at 0 is removed and pushed to
                 the free list. A record partly filled is written with its new quantity, and the job
                 ends.
RELINK     3     Takes the records of class c out of source S, keeping their order, and merges them
                 into target T by stamp. On equal stamps the record already in T comes first.
=========  ====  =====================================================================================

Stamp a is before stamp b when (b − a) mod 2\ :sup:`32` lies from 1 to 2\ :sup:`31` − 1. When the source of a relink is the parked list of the class, it holds only that class. When the target is the parked list, it is empty. Completion returns the new descriptors of the lists, the found flag and quantity of a cancel or consume, and the count and quantity that a relink moved. A fill event takes effect when the level updater accepts it (``ev_ready``).

A merge step takes two cycles. In the first, the SRAM read data passes the read mux, the 32-bit stamp compare and the next-pointer select, and the chosen record number is registered with its bank decoded. In the second, the arbiter beside that bank grants and the address mux drives the SRAM pins. Writes of changed next pointers use the same port. The state of each engine is clock-gated as one group.

Order crossbar
~~~~~~~~~~~~~~

A round-robin arbiter beside each order bank grants one requesting engine in the same cycle. Read data returns in the next cycle through a mux selected by a registered bank number per engine. The order in which engines are granted a bank is free and changes no result. During initialization the crossbar writes record r with next pointer r + 1 and the other fields 0, in all eight banks at once, which takes 256 cycles.

Level updater
~~~~~~~~~~~~~

The level updater holds the per-class relink state (Relink state), the list lock table, the merging buffer, the free list head and count, and the execution register. It dispatches list jobs to idle merge engines, applies their completions, and assembles the beats.

A move (``mv_valid``) sets the target of its class and its pending bit, or clears the pending bit when the target equals the current list. The change held in the merging buffer for the class is added to ``mv_count`` and ``mv_qty``, and the move delta is placed in the lower slot of a beat one or two cycles later. A move delta is made only when book membership or price changed. Moves are never stalled.

At most one beat is made per cycle. The lower slot carries the move of that cycle, and the upper slot carries one event delta (add, cancel, fill, execution, reject or configuration). Either slot may be empty. An event takes effect in the cycle its delta is placed in a beat, and its class total change enters the merging buffer in that cycle. Deltas thus keep the order in which their events take effect. No event delta is placed while ``delta_space`` is low.

During initialization the level updater clears the four level banks and ``u_class_state``, 256 words each, and sets the free list head to 0 and its count to 2,048.

Delta emitter
~~~~~~~~~~~~~

The delta FIFO holds 64 beats in the four regfiles, lane k holding bits 64k + 63 to 64k of a beat. An output register drives the east port, and a beat bypasses the FIFO into the output register when the FIFO is empty. ``delta_space`` is registered and is high while the FIFO has at least 16 free beats, counting the beats in flight. ``delta_valid`` is 0 while ``rst_n`` is asserted.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instances
     - Macro
     - Contents and access
   * - ``u_order_bank_0`` to ``u_order_bank_7``
     - fakeram_256x64
     - Order records, merge engines through the crossbar
   * - ``u_class_key``
     - fakeram_256x64
     - Class keys, written by ingress, read by class shift and ingress
   * - ``u_class_state``
     - fakeram_256x64
     - Class totals and parked lists, written by the level updater, read by class shift
   * - ``u_level_bank_0`` to ``u_level_bank_3``
     - fakeram_256x64
     - Level heads, level updater
   * - ``u_ref_bitmap_0``, ``u_ref_bitmap_1``
     - fakeram7_64x256
     - Reference bitmaps of buy and sell classes, set and cleared by ingress, read by class shift
   * - ``u_in_fifo``
     - fakeregfile_64x64
     - Input FIFO, written on ``gw_clk`` by the gateway port, read on ``clk`` by ingress
   * - ``u_delta_fifo_0`` to ``u_delta_fifo_3``
     - fakeregfile_64x64
     - Lanes of the delta FIFO, delta emitter

Each macro is instantiated through its wrapper (``sram_256x64``, ``sram_64x256`` or ``regfile_64x64``), whose instance carries the name above and contains the macro as ``u_macro``. A read at one edge gives its data in the next cycle, held until the next access. No macro has a write mask, and a change of one field is a read followed by a write of the whole word.

Order record
~~~~~~~~~~~~

Record r (0 to 2,047) is in ``u_order_bank_<r[2:0]>`` at address r[10:3].

===========  ==================
Bits         Field
===========  ==================
31:0         arrival stamp
44:32        quantity
52:45        class
63:53        next record
===========  ==================

List descriptor
~~~~~~~~~~~~~~~

Every list (a level, a parked list or the free list) is described by the same 58-bit descriptor. A list ends after count records and has no null pointer, which lets the 11-bit pointers address all 2,048 records. When the count is 0, head and tail are ignored.

===========  ==================
Bits         Field
===========  ==================
10:0         head record
21:11        tail record
33:22        order count
57:34        total quantity
===========  ==================

Level head
~~~~~~~~~~

A level head is a list descriptor in bits 57:0, with bits 63:58 zero. Level {instrument, side, slot} is in ``u_level_bank_<slot[1:0]>`` at address {instrument, side, slot[4:2]}, which places adjacent levels in different banks. The four banks hold 16 x 2 x 32 = 1,024 levels.

Class key and class table
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_class_key`` is the class table. The address is the class number.

===========  ==================================
Bits         Field
===========  ==================================
15:0         cap
23:16        offset in ticks, signed
25:24        reference
26           side
30:27        instrument
62           tombstone
63           valid
===========  ==================================

A slot with valid set holds a live class. A slot with valid clear and tombstone set is a tombstone, which a probe passes over and a new class may take. A slot of all zeros is empty and ends a probe.

Class state
~~~~~~~~~~~

``u_class_state`` holds the totals of every class, in the book or parked, and the ends of its parked list. The address is the class number.

===========  ==================================
Bits         Field
===========  ==================================
11:0         order count
35:12        total quantity
46:36        parked list head
57:47        parked list tail
===========  ==================================

The descriptor of a parked list is {total = class quantity, count = class count, tail, head}, taken from the class state with the change held in the merging buffer added.

Reference bitmaps
~~~~~~~~~~~~~~~~~

``u_ref_bitmap_0`` holds buy classes and ``u_ref_bitmap_1`` sell classes. Word {instrument, reference} has bit c set while class c is live with that instrument, side and reference. Reference 3 is not used, and 48 of the 64 words of each macro are in use.

FIFOs
~~~~~

``u_in_fifo`` holds 64 words of ``ord_data``, addressed by the low 6 bits of the 7-bit pointers. ``u_delta_fifo_0`` to ``u_delta_fifo_3`` hold 64 beats of 256 bits, one lane each.

Price function
--------------

The price of a class is never stored. ``peg_price`` computes it from the applied best prices, the window base of its side and the tick shift k of its instrument. It is combinational, and a user may register it between two halves.

==========  =====================================  =====================================  ==============
Reference   Buy class                              Sell class                             Valid when
==========  =====================================  =====================================  ==============
0           bid                                    offer                                  that price is
1           offer                                  bid                                    that price is
2           floor((bid + offer) / 2\ :sup:`k+1`)   ceil((bid + offer) / 2\ :sup:`k+1`)    both are
            x 2\ :sup:`k`                          x 2\ :sup:`k`
==========  =====================================  =====================================  ==============

From the reference value r:

1. The unclamped price is u = r + offset x 2\ :sup:`k`, as a signed number.
2. A buy class has p = min(u, cap) and is at its cap when u ≥ cap. A sell class has p = max(u, cap) and is at its cap when u ≤ cap.
3. p is limited to 0 to 65535.
4. The slot is (p − base) shifted right by k, as a signed number.
5. The class is priced when its reference is valid, and in the book when it is priced and its slot lies from 0 to 31. The price output is 0 when the class is not priced.

The midpoint of a sell class can reach 65,536, so r is 17 bits wide and u is 18 bits signed.

Bursts
------

Pending work
~~~~~~~~~~~~

Each instrument has one pending slot for a best price update and one for a window base change of each side. An update accepted while another is pending replaces it. Updates of one instrument are thus conflated, and the moves of a burst are computed from the last applied values to the pending ones. An instrument with pending work and a free lock can be selected for a burst, round robin between instruments. The selection and the bitmap reads of the next burst overlap the scan of the current one, and bursts of different instruments follow with no idle cycle.

Work mask
~~~~~~~~~

For the selected instrument, class shift computes the old and new value and validity of the three references of each side. It reads only the bitmap words whose reference value or validity changed, and all three words of a side whose window base changed. Both bitmaps are read in parallel, one word per macro a cycle. The words are ORed into a 256-bit work mask.

A class that is at its cap stays there when its reference moves further in the capping direction (up for a buy class, down for a sell class). For a word whose reference stayed valid and moved that way, and whose side has no base change, the classes with their at-cap bit set are removed from the mask. The mask is then scanned by a 256-bit find-first-set, one class a cycle, lowest class number first.

Repricing a class
~~~~~~~~~~~~~~~~~

For each class taken from the mask, class shift reads its key and requests its class state in the same cycle. A class whose key is not valid, or belongs to another instrument, is skipped. Otherwise ``peg_price`` gives the old price, book membership and slot from the old values, and the new ones from the new values, and the at-cap bit is updated.

==========  ==========  ===============================  ===============  ==============
Old in      New in      Price and slot                   Move to level    Move delta
book        book                                         updater
==========  ==========  ===============================  ===============  ==============
no          no          any                              no               no
no          yes         any                              yes              yes
yes         no          any                              yes              yes
yes         yes         price changed                    yes              yes
yes         yes         same price, slot changed         yes              no
yes         yes         same price, same slot            no               no
==========  ==========  ===============================  ===============  ==============

A move carries the class, its instrument and side, the old and new book membership and price, the new slot, and the order count and quantity read from the class state. ``burst_busy`` of the instrument is high from the bitmap read until its last move has left. While ``delta_space`` is low, class shift starts no new class.

Window base and tick shift changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window base change is pending like an update and is applied as a burst of its side. All classes of the side are scanned. Prices do not change. A class gives a move delta only when its book membership changes, and a class that stays in the book at another slot is relinked with no delta. Because a move delta carries the totals of its class, the moves of one base change can be applied in any order and market data is correct after each one.

A tick shift change is accepted only while the instrument has no class. Ingress sends the configuration delta of either change only when class shift has applied it, and configuration takes effect in stream order.

Locks and order of events
-------------------------

Instrument locks
~~~~~~~~~~~~~~~~

Each instrument has one lock in class shift. A lock is held while its request stays high, and dropping the request releases it. Grants are round robin between instruments and between the two requesters.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Requester
     - Held for
     - Granted when
   * - Ingress (``ing_lock_req``)
     - a whole add or cancel, or a class release
     - no one holds the lock, and the instrument is neither in a burst nor selected for the next one
   * - Execution path (``xlock_req``)
     - a whole execution, up to its execution delta
     - the same, and the pending slots of the instrument are empty

A burst starts only on an instrument whose lock is free, which makes a burst atomic for its instrument. Adds, cancels and executions of the instrument take effect wholly before or wholly after it. The list locks that serialize list jobs are separate (Dispatch and the list lock table).

Executions
~~~~~~~~~~

The execution register is loaded when it is empty. ``exe_ready`` is high while the register is empty, ``engine_ready`` and ``rst_n`` are high and the merging buffer is not full.

1. An execution of quantity 0 is rejected with reason 2 (source 1).
2. The execution path requests the lock of its instrument and keeps the request until the execution delta is placed.
3. The lock is granted only when the pending slots of the instrument are empty. While they are not, ``bbo_ready`` is low, so no later update can be conflated with the one the execution waits for. Note that this holds ``bbo_ready`` low for every instrument.
4. With the lock, the execution waits until no class of the instrument has a relink pending or in flight. The level lists then match the deltas.
5. The slot is computed from the execution price with the applied window base and tick shift. A price outside the window is rejected with reason 7.
6. A consume job runs on the level. Each fill is an event with its fill delta. It subtracts the quantity filled from its class, and one order when the order is filled completely.
7. At completion the level descriptor is written, the execution delta is placed and the lock is released.

An update and an execution of one instrument accepted at the same edge are ordered with the update first, because the update is already in the pending slot when the execution requests the lock. Updates and executions of one instrument therefore take effect in the order of acceptance.

List jobs
---------

Relink state
~~~~~~~~~~~~

The level updater keeps, for each class in flops, the list that holds its orders and where they must go.

===============  =====  ================================================================
Field            Bits   Meaning
===============  =====  ================================================================
live             1      the class number is in use
instrument       4      instrument of the class
side             1      side of the class
cur              6      list holding the orders, {in_book, slot}, in_book 0 for parked
tgt              6      list of the latest move
pending          1      a relink is needed
in flight        1      a list job of the class is running
zero             1      the class has no order
===============  =====  ================================================================

A parked list is recorded with its slot bits at 0, so that two parked states compare equal. A move only writes ``tgt`` and the pending bit. Repeated moves of a class therefore fold into one relink, whose target is the latest move when the job starts.

Dispatch and the list lock table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Jobs go to idle merge engines in this priority: adds and cancels from ingress, then the consume of the execution, then relinks, round robin over the pending classes. A job is dispatched only when each of its lists is unlocked and no other job of its class is in flight. A relink whose target equals its current list only clears the pending bit.

The list lock table holds the lists of the jobs in flight, at most two per engine. A list is a level {instrument, side, slot} or the parked list of a class. At dispatch the level updater reads the descriptors (from the level bank, or from the class state and the merging buffer for a parked list), enters the lists in the table and sets the in-flight bit. A relink clears the pending bit and takes its target from ``tgt`` at that moment. At completion the new descriptors are written back, the lists are removed from the table, a relink sets ``cur`` to its target, class total changes enter the merging buffer, and the response delta is placed.

A relink takes both its locks at once, and at most one job of a class is in flight, so a merge never starts before its split and no job waits while it holds a lock.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Request
     - Rejected (reason)
     - Job and completion
   * - Add
     - no free record (5)
     - APPEND of the free list head to ``cur`` of the class. For a new class the relink state is first set from the request, with ``cur`` and ``tgt`` equal. At completion the class gets one order and the quantity, the add delta is placed and ``req_done`` pulses.
   * - Cancel
     - class not live or of another instrument, or record not found (6)
     - CANCEL on ``cur`` of the class. The cancel delta carries the price and book membership computed by ingress. ``req_done`` pulses in either case.
   * - Execution
     - quantity 0 (2), price outside the window (7)
     - CONSUME on the level (Executions).
   * - Relink
     -
     - RELINK from ``cur`` to ``tgt``. Both descriptors are written and ``cur`` becomes the target.

A cancel of an order whose class has a relink in flight waits for it and then finds the order in its new list. A cancel of an order whose relink is pending but not started runs first, on the list that still holds the order.

Level totals
~~~~~~~~~~~~

A move changes no level head. Level totals are kept by the list jobs that touch the level head anyway. An append adds the order to its level, a cancel and a consume subtract what they remove, and a relink subtracts the moved orders from its source and adds them to its target. Between a move and its relink the level heads lag the deltas, which is allowed because market data builds its book from the deltas, and an execution waits until no relink of its instrument is pending or in flight.

Updating level totals at each move would need one read and one write of both levels of each moved class. The level banks are single-port and a level lies in the bank given by slot[1:0]. Seven classes at slots 0, 4, ..., 24 that move up by 4 ticks touch eight levels, all in bank 0, which takes 16 accesses for 7 classes (0.44 classes a cycle). With the class totals in the move delta, repricing touches no level bank.

Merging buffer
~~~~~~~~~~~~~~

The merging buffer holds the class total changes of adds, cancels and fills until they are written to ``u_class_state``. It has 16 entries. Each entry holds a class, its instrument, a signed change of order count and of quantity, and optionally a new parked list head and tail. A change to a class that already has an entry is merged into it.

The buffer is forwarded into every move of its classes and into the descriptor of a parked list at dispatch. An entry is written back by a read-modify-write of ``u_class_state`` in cycles when class shift does not use the port, and the write-back of an entry whose instrument is in a burst is never completed. Otherwise a burst could read the old word after the entry had been freed and miss the change. While the buffer is full, ingress requests and ``exe_ready`` wait, and a fill event that needs a new entry waits for ``ev_ready``.

Free list
~~~~~~~~~

Free records are chained through their next pointers. The level updater keeps the free list head and count in registers, from 0 and 2,048 after initialization. An APPEND pops the head. Its engine reads the record and reports its next pointer, which becomes the new head (``pop_next``). A CANCEL or CONSUME pushes a record. The engine requests the old head (``push_req``, ``push_gnt``), writes the record with that head as its next pointer, and reports when the write is granted (``push_done``). Only one pop or push is outstanding at a time, so the head is always known.

Class release
~~~~~~~~~~~~~

A class is idle and empty when it is live, has no order, no relink pending, no job in flight, no merging-buffer entry and is not being released. Ingress releases such a class when it has no packet in hand, taking the classes round robin.

1. Read the key of class c and take the lock of its instrument.
2. Check that c is still idle and empty, and give up otherwise.
3. Clear bit c in its bitmap word by read-modify-write.
4. When slot c + 1 (mod 256) is empty, write slot c as empty, and read backwards to turn the run of tombstones directly before c into empty slots. Otherwise write slot c as a tombstone.
5. Decrement the class counter of the instrument, pulse ``release_valid`` with c, which clears ``live``, and release the lock.

A class number is also the index of its orders' class field, its bitmap bit, its totals and its relink state, and a live class is not moved to another slot. The lock ensures that no burst of the instrument is reading the bitmap word when the bit is cleared, and the number can be reused at once.

Reset and initialization
------------------------

Every flop outside the reset synchronizers has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. Each domain uses the output of the ``reset_sync`` of its reset, which asserts asynchronously and releases after two edges. A reset of the other domain is used only after a ``sync_2ff`` on both edges, because an asynchronous assertion is safe only in the domain that the synchronizer belongs to. Each clock-gated group has the reset ORed into its enable to leave reset known. Both clocks must run while a reset is asserted.

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` is released each unit clears what it owns and then raises its ``init_done``. ``engine_ready`` is the registered AND of all of them, and the readies stay low until it rises.

================  ==================================================================  ======
Unit              Work                                                                Cycles
================  ==================================================================  ======
class_shift       clear 256 class keys and 64 words of each bitmap                     256
level_updater     clear the four level banks and the class state, 256 words each      256
order_xbar        write record r with next r + 1 in all eight banks                    256
delta_emitter     nothing                                                              0
================  ==================================================================  ======

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the whole engine. The sequence is:

1. ``rst_n`` falls. The output of its ``reset_sync`` falls at once and takes ``bbo_ready``, ``exe_ready`` and ``delta_valid`` low with it.
2. From the next ``clk`` edge every ``clk`` register is held in reset. ``clk_up`` is 0, and ingress loses its packet in hand.
3. The gateway port sees ``rst_n`` low after two ``gw_clk`` edges and enters WAIT_DOWN. ``gw_running`` falls, the write position returns to the last packet end, and ``ord_ready`` falls with the synchronized ``rst_n``, within 3 ``gw_clk`` cycles of the assertion. Words accepted until then are written and later discarded.
4. The gateway port sees ``clk_up`` at 0 and enters WAIT_UP.
5. ``rst_n`` rises and its ``reset_sync`` releases after two ``clk`` edges. Initialization takes 256 cycles, and ``bbo_ready`` and ``exe_ready`` rise with ``engine_ready``.
6. Ingress waits until the synchronized ``gw_running`` has been 0 for 3 cycles, sets the read pointer to the synchronized write pointer, which discards the words left in the FIFO, and raises ``clk_up``.
7. The gateway port sees ``clk_up`` at 1, enters RUN and raises ``ord_ready``.

Reset of the gw_clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

``gw_rst_n`` alone leaves the book, the deltas and the west and east ports as they are. The sequence is:

1. ``gw_rst_n`` falls. The output of its ``reset_sync`` falls at once and takes ``ord_ready`` low.
2. From the next ``gw_clk`` edge the gateway port is held in WAIT_DOWN, and its write position returns to the last packet end, which drops a partly written packet. The published pointer is not cleared and comes to rest on that packet end.
3. Ingress sees ``gw_rst_n`` low after two ``clk`` edges and stops reading. A packet whose words have all been read is completed with its response, an add with only its first word read is dropped, and ``clk_up`` falls.
4. ``gw_rst_n`` rises and its ``reset_sync`` releases after two ``gw_clk`` edges. The gateway port sees ``clk_up`` at 0 and enters WAIT_UP.
5. Ingress sees ``gw_rst_n`` high, waits until the synchronized ``gw_running`` has been 0 for 3 cycles, sets the read pointer to the synchronized write pointer, which discards the packets published but not read, and raises ``clk_up``.
6. The gateway port sees ``clk_up`` at 1, enters RUN and raises ``ord_ready``.

The handshake stops the gateway port from restarting before ingress has seen its reset, and the read pointer is moved only while the write pointer is still. The packets that took effect are therefore a prefix of those accepted.

Both resets
~~~~~~~~~~~

The FIFO pointers are cleared only while both domains are in reset at once, as at power-up. The gateway port clears its write position and published pointer while ``gw_rst_n`` is asserted and it sees ``rst_n`` low, and ingress clears the read pointer while ``rst_n`` is asserted and it sees ``gw_rst_n`` low. The two sequences above then run, and the discard in them is empty.

Clocks and the crossing
-----------------------

==========  ===============================  ========  ====================  ======
Clock       Functional period                Shift     Setup uncertainty     Hold
==========  ===============================  ========  ====================  ======
``clk``     1219 ps (A), 1176 ps (B)         10 ns     3%, 36.6 or 35.3 ps   8 ps
``gw_clk``  2560 ps                          10 ns     3%, 76.8 ps           8 ps
==========  ===============================  ========  ====================  ======

The two clocks are asynchronous. Every signal that crosses between them passes a ``sync_2ff`` or is read only after one that does.

=============================  ================  ==================================================
Signal                         Direction         Rule
=============================  ================  ==================================================
``wptr_gray[6:0]``             gw_clk to clk     Gray code, one step per ``gw_clk`` cycle
``rptr_gray[6:0]``             clk to gw_clk     Gray code, one step per read, and a jump only
                                                 while the gateway port is stopped
``gw_running``, ``clk_up``     both ways         levels of the restart handshake
raw ``rst_n``, ``gw_rst_n``    into the other    levels, both edges synchronized
                               domain
``u_in_fifo`` data             gw_clk to clk     read only after the published pointer covers it
=============================  ================  ==================================================

The pointer bits have a maximum delay of 1.1 ns into the first synchronizer stage, which keeps the skew between bits under one period of the faster clock. ``clk_up`` rises 8 cycles after the read pointer is set, which gives the gateway port a settled read pointer when it sees ``clk_up``. Clock gates are ICGx1_ASAP7_75t_R behind the ``clock_gate`` wrapper, with ``scan_en`` as test enable. A register group with a load enable is gated, the state of each merge engine included.

Scan
----

The flops are replaced by SDFH scan flops after the floorplan and stitched by location into 16 chains after global placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are on ``clk`` and chain 15 on ``gw_clk``, so no chain crosses a domain. The two flops of each ``reset_sync`` are asynchronous-reset flops and are not scanned. Every other flop is on a chain.

``scan_en`` selects the scan input of every scan flop and is the test enable of the clock gates, which keeps all gated clocks running during shift. ``scan_mode`` bypasses the reset synchronizers (``rst_n_out`` follows ``rst_n_in``), and the tester drives the resets directly. Shift runs both clocks at 10 ns. Until the chains are stitched, ``scan_out`` is tied low in the RTL.

Timing
------

Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and at FF, 0.77 V and 0 C. On-chip variation is 5% on cells and nets, and 10% on the macros, whose timing views are typical only. The setup uncertainty is 3% of each period and the hold uncertainty 8 ps. Port budgets are given in the Riser-PRE integration notes.

The fakeram inputs need about 50 ps of hold at every corner, 55 ps with the derate. The clock arrival at the SRAM clock pins is therefore designed, and the hold buffers on the macro inputs are counted in the cell budget. The block is hardened as one flat level with its macros, and no timing across a hierarchy arises.

Sizes and margins
-----------------

Figures that rest on the SRAM timing (access 218 ps and setup 50 ps typical, with the 10% derate 240 ps and 55 ps) are estimates, because the macros have typical views only.

Merge step
~~~~~~~~~~

At 1176 ps the setup uncertainty is 35 ps. A scan flop at SS has about 95 ps from clock to output with the derate and about 35 ps of setup.

=========================  ==========================================  =============================
Cycle                      Budget                                      Logic in it
=========================  ==========================================  =============================
Unsplit loop               1176 − 35 − 240 − 55 = 846 ps               all of the step
First cycle (read data to  1176 − 35 − 240 − 35 = 866 ps               read mux, 32-bit stamp
pointer register)                                                      compare, next-pointer select,
                                                                       bank decode
Second cycle (pointer      1176 − 35 − 95 − 55 = 991 ps                bank arbiter grant, address
register to SRAM pins)                                                 mux
=========================  ==========================================  =============================

Unsplit, the whole step would have to fit in 846 ps. Split, the logic estimate is about 1,100 ps of RVT delay in the first cycle, which LVT cells and a few SLVT cells on the compare bring within 866 ps, and about 690 ps in the second, which leaves about 300 ps in RVT. The wire across the crossbar is in both cycles. The placed timing at SS of the trial netlist confirms these figures.

Latency
~~~~~~~

The first move delta of an update must be on ``delta_data`` at most 14 cycles after the transfer, counting the edge of the transfer as 0. The table gives the edge at which each stage is registered, without contention.

====  ==================  ===========================================================
Edge  Unit                Stage
====  ==================  ===========================================================
0     class_shift         update written into the pending slot at the transfer
1     class_shift         burst selected, lock free
2     class_shift         reference values and change test, bitmap addresses
3     reference bitmaps   bitmap words read
4     class_shift         work mask with at-cap mask
5     class_shift         find-first-set, class number
6     class key, state    key and class state read
7     class_shift         price, first half (reference plus offset, clamp)
8     class_shift         price, second half (slot, book membership, move test), ``mv_valid``
9     level_updater       merging-buffer forward and move delta
10    level_updater       beat
11    delta_emitter       output register, FIFO bypassed
====  ==================  ===========================================================

The first delta is valid from edge 11. Class shift may take until edge 10 for ``mv_valid`` and the level updater two cycles, which gives edge 13 at most and leaves one cycle. Unchanged words and at-cap classes are removed before the scan, but a class scanned without a move still costs a cycle. The limit therefore holds when at most one class ahead of the first moving class in the scan gives no move.

Per-class state
~~~~~~~~~~~~~~~

The relink state of the level updater is 256 classes x 21 bits = 5,376 flops (Relink state). Of these, ``cur``, ``tgt``, pending and in flight are 256 x 14 = 3,584 flops, and live, instrument, side and zero are 256 x 7 = 1,792. With the 256-bit at-cap register of class shift the per-class state is 5,632 flops, about 2,050 µm² of SDFHx1 cells (0.3645 µm² each) before the logic around them.

Merging buffer and other traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry needs 8 bits of class, 4 of instrument, 13 of signed count change (±2,048), 25 of signed quantity change, 22 of parked head and tail with 2 flags, and a valid bit, 75 bits in all and 1,200 flops for 16 entries.

Class shift reads ``u_class_key`` and ``u_class_state`` in every cycle of a burst, and the next burst follows with no idle cycle while updates wait. While bursts run back to back the class memories have no free cycle. Adds, cancels and releases wait for the class key port, and write-backs wait for the class state port. Executions go on only until their changes fill the merging buffer. The 16 entries cover the completions of the ``MERGE_ENGINES`` jobs that were in flight when the bursts began, and the fills of one execution over 8 further classes.

Over an interval of N cycles in which bursts reprice R classes, F = N − R cycles are free on both class memories. The other traffic of the interval needs K cycles of the class key port and 2W cycles of the class state port, where

* K is the sum over adds of their probes (1 to 256) plus 1 for a new class, plus 1 for each cancel, plus about 3 for each release (its key, slot c + 1 and the write of slot c) and 2 for each tombstone it turns empty, and
* W is the number of write-backs, at most one per class changed in the interval.

The two memories are separate macros and can use the same free cycle. One class a cycle holds for all bursts, with the other traffic served within the interval, when max(K, 2W) ≤ F and the changes buffered during each run of back-to-back bursts concern at most 16 classes. The repricing rate is then at most 1,000 x (1 − max(K, 2W) / N) classes per 1,000 cycles. For example, one add to an existing class (one probe) and one execution filling one order of another class in each 20 cycles need max(1, 4) = 4 cycles, which leaves 800 classes per 1,000 cycles. The bitmaps are read only at burst starts, at most three words per side, and their read-modify-writes are not a limit. These figures are estimates until the workload run of the top-level testbench confirms them.

Resting age
~~~~~~~~~~~

Stamps count 10 ns and are compared modulo 2\ :sup:`32`. The comparison is correct between orders less than 2\ :sup:`31` x 10 ns = 21.47 s apart.

Delta port and FIFO
~~~~~~~~~~~~~~~~~~~

A beat has two slots and carries at most one move, in the lower slot. One move a cycle therefore uses half of the delta slots of the port, which leaves the upper slots for event deltas, but it needs a beat every cycle. The FIFO drains only in cycles without a move, so a backlog left by ``delta_ready`` low during back-to-back bursts stays until the bursts pause.

Class shift checks ``delta_space`` when it starts a class. After ``delta_space`` falls, the beats still to arrive are the classes between the start of a class and the beat register (edges 6 to 10, or to 12 at the latest), plus one for the registered ``delta_space``, at most 8 beats. Event deltas share those beats or wait. The 16-beat threshold is twice that. The FIFO takes 64 − 16 = 48 beats while ``delta_ready`` is low before repricing stops.

Macro area and core
~~~~~~~~~~~~~~~~~~~

=====================  =====  ====================  ===========
Macro                  Count  Size (µm)             Area (µm²)
=====================  =====  ====================  ===========
fakeram_256x64         14     16.72 x 42.0          9,831
fakeram7_64x256        2      33.25 x 46.8          3,112
fakeregfile_64x64      5      8.36 x 28.0           1,170
Total                  21                           14,114
=====================  =====  ====================  ===========

With about 7,800 µm² of cells the placed area is 21,914 µm², and at 56% utilization the core is 39,132 µm², about 242 x 161 µm in the 3:2 ratio.

.. note::

   The final die and core size are set from the first synthesis and are given in the run records.

Floorplan
---------

The core is a 3:2 rectangle at 56% utilization of cells and macros. Each macro has its pins on its left edge on M4, with the read data at the lower end. Each macro is placed with its pin edge facing logic or a channel, never another macro.

====================  ==============================================================================
Region                Contents
====================  ==============================================================================
West strip            Reference bitmaps stacked near the west pins, MY so that their pins face east.
                      Class key and class state below them as a facing pair.
South-west            Input FIFO and the gateway port beside the ``ord_`` pins
Centre                Order banks in two rows of two facing pairs, north and south. The south row is
                      mirrored so that its read-data pins lie toward the merge engines and the
                      crossbar between the rows.
East-centre           Level banks as two facing pairs with the level updater between them
East strip            Delta FIFOs in a column with their pins west, and the delta emitter beside them
====================  ==============================================================================

Signals use M1 to M7 and may cross macros on M5 to M7, since the macros block M1 to M4. M8 and M9 carry the power grid.

Power grid
----------

The standard-cell rows are powered by M1 rails. VDD and VSS straps run on M8 (horizontal) and M9 (vertical), with the straps of each net at most about 30 µm apart, and via stacks join them to the rails. The macros have their VDD and VSS pins as horizontal M4 stripes across their width, and the M9 straps that cross a macro are joined to those stripes by via stacks. The regfiles are 8.36 µm wide, narrower than the strap pitch, and straps of both nets are placed over each regfile. The block pins are the M9 straps.

Static IR drop must stay within 2% on each net. The sign-off judges power and IR drop at the typical corner, TT, 0.7 V and 25 C, so the limit is 14 mV, against 12.6 mV if it were taken at the SS supply of 0.63 V. The macros draw 1.2 mW for each fakeram_256x64 and fakeram7_64x256 and 0.6 mW for each fakeregfile_64x64, 22.2 mW in all (31.7 mA at 0.7 V). The power of the cells comes from the workload run of the routed netlist. The block has no level below it, and the whole 2% is its own, measured from its M9 pins.
