Riser-PRE specification
=======================

Riser-PRE reprices the pegged orders of 16 instruments when the best bid or offer of an instrument moves. A pegged order follows the same-side best, the opposite best or the midpoint of its instrument, with an offset in ticks and a limit cap. Orders that share instrument, side, reference, offset and cap form a class, and a class is repriced as a whole. The block ``riser_pre`` holds up to 256 classes and 2,048 orders, keeps a window of 32 levels per side per instrument, and reports each change of the book as a 128-bit delta.

The block is hardened as one flat level in ASAP7, with 21 SRAM macros and 88,184 cells as synthesis counts the A netlist (88,163 by the sign-off's count). The A stepping runs ``clk`` at 820 MHz (1219 ps). The B stepping runs it at 850 MHz (1176 ps) and is made from the routed A database by timing ECO alone. The pipeline is therefore designed for 1176 ps. The C stepping runs it at 900 MHz (1111 ps). It is the A netlist laid out again in the A outline, with the same pins and macro places and a designed clock tree (Clock tree). The D stepping runs it at 1219 ps like A. It is the routed A database with a clock gate in front of each macro clock pin, added by a functional ECO, so that an idle macro is not clocked (Clock tree, Power grid). The ports, the field layouts and the responses to requests are given in the Riser-PRE interface.

Data flow
---------

A best price update enters on the west edge and is written into the pending slot of its instrument in ``class_shift``. Class shift turns pending work into bursts. For each burst it reads the reference bitmap words whose reference changed, keeps the classes of those words that the change moves, scans them at one a cycle, reprices each class, and passes each class whose price, book membership or level changed to ``level_updater`` as a move. The level updater places the move delta in a beat for ``delta_emitter``, which sends it on the east edge, and marks the class for a relink. A merge engine later moves the orders of the class from the list that holds them into the list of the new level, in arrival order.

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
     - One list job at a time, ``MERGE_ENGINES`` instances named ``g_engine[k].u_merge_engine``
   * - ``order_xbar``
     - ``clk``
     - Arbiter beside each order bank, read data return, free list build
   * - ``level_updater``
     - ``clk``
     - Moves, relink state, list job dispatch, executions, merging buffer, free list, beats
   * - ``delta_emitter``
     - ``clk``
     - Delta FIFO, output register and east port

``MERGE_ENGINES`` is 4. The first synthesis gave 74,409 cells with eight engines and 60,403 with four, so four come nearest the planned 50,000 (run record Merge engine count at the first synthesis). The planned size is corrected to the count of the present RTL with four engines, given above (run record Move test, layouts and sign-off). The count sets only how fast relinks drain, not the repricing rate.

Units
-----

Gateway port
~~~~~~~~~~~~

An input register takes ``ord_data``, and each word is written into ``u_in_fifo`` at the write position, which advances by one a word. The gateway port also keeps the position of the last packet end. An add is two words and all other packets are one. The published pointer ``wptr_gray`` is the Gray code of a 7-bit binary pointer that steps by one a ``gw_clk`` cycle towards the last packet end. After an add it takes two steps on consecutive cycles. A jump of two steps would change two bits at once, and the synchronizer on the ``clk`` side could then sample a pointer behind the read pointer. The steps go on while ``gw_rst_n`` is asserted, and the published pointer always comes to rest on a packet end. Ingress can see the first word of an add one cycle before the second, and waits for it.

``ord_ready`` is registered. It is high in state RUN while the FIFO, counted from the synchronized read pointer, has room for the word in the input register and one more, and it is ANDed with the outputs of the ``reset_sync`` of ``gw_rst_n`` and of a ``reset_sync`` of ``rst_n`` on ``gw_clk``, so that it falls as either reset is asserted.

The restart handshake has three states, and ``gw_running`` is high in RUN.

=============  ===================================================  =====================================
State          Entered                                              Left for the next state when
=============  ===================================================  =====================================
WAIT_DOWN      own reset, or ``rst_n`` seen low through its         both resets are released and
               synchronizer                                         synchronized ``clk_up`` is 0
WAIT_UP        from WAIT_DOWN                                       synchronized ``clk_up`` is 1
RUN            from WAIT_UP                                         own reset, or ``rst_n`` seen low
=============  ===================================================  =====================================

In RUN the write position only advances. A partly written add is kept however many idle cycles of ``ord_valid`` lie between its two words, and is completed by its second word (Riser-PRE design review, R3-3). Outside RUN (in WAIT_DOWN and WAIT_UP, and while ``gw_rst_n`` is asserted) the input register takes no word and the write position returns to the last packet end, which drops a partly written packet. The pointers are cleared to 0 only while ``gw_rst_n`` is asserted and ``rst_n`` is seen low at the same time. The write position, the packet end and the published pointer outlive ``gw_rst_n``, so they see it only through the ``reset_clocked`` that follows its ``reset_sync`` (Reset and initialization). The input register follows ``ord_data`` whenever the registered ready is high, so that a word whose transfer ``in_valid`` caught at the edge where a reset fell is written whole. The unit contains the ``reset_sync`` and ``reset_clocked`` of ``gw_rst_n``, a ``reset_sync`` of ``rst_n`` whose output only takes ``ord_ready`` low, a ``sync_2ff`` of the raw ``rst_n``, a ``sync_2ff #(7)`` of ``rptr_gray`` and a ``sync_2ff`` of ``clk_up``.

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
     - Find or create the class, take the instrument lock, price the class with ``peg_price`` from the applied prices and configuration, set its bitmap bit if it is new, send the add request, wait for ``req_done``, release the lock.
   * - Cancel
     - in the level updater (6)
     - Read the key of the named class, take the lock of the named instrument and price the class. A key that is not valid or belongs to another instrument gives price 0 and ``in_book`` 0. Send the cancel request, wait for ``req_done``, release the lock.
   * - Configuration, item 0
     -
     - Pass the window base to class shift (``cfg_valid`` until ``cfg_ready``), wait until the applied base equals it, then send the configuration delta.
   * - Configuration, item 1
     - the instrument has a class (8)
     - Read the six bitmap words of the instrument (three references of each side) through the side port. When any bit is set, reject. Otherwise pass the tick shift to class shift, wait until it is applied, then send the configuration delta.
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

The class of an add is found in ``u_class_key`` by linear probing. The key has 31 bits of fields (instrument, side, reference, offset, cap), and it is hashed to an 8-bit start slot::

   h = cap[15:8] ^ bitreverse(cap[7:0]) ^ offset ^ {reference, side, 1'b0, instrument}

where bitreverse(cap[7:0]) has cap[0] as its most significant bit. The low cap byte is reversed because caps are multiples of the tick, and their low bits are often 0. One slot is read per probe through the side port. A valid key equal to the new key is the class. A tombstone is passed over, and the first one seen is remembered. An empty slot ends the search. A new class takes the first tombstone seen, or else the empty slot. The add is rejected with reason 4 only after 256 probes that found neither the key nor a free slot. The class number is the slot and depends on the hash and on the history of the table. A testbench takes class numbers from the add deltas.

For a new class, ingress writes the key with its valid bit, takes the lock, sets bit c of the bitmap word of its side and ``{instrument, reference}`` by read-modify-write, and pulses ``new_class_valid``. With the pulse go ``new_class_code`` and ``new_class_threshold``, the move state that the price function gives for the new key at the applied prices of the instrument (Move test), and class shift writes the move state of the class from them. Ingress keeps no count of classes per instrument. It holds the 16 enable bits and releases idle classes (Class release).

Ingress never holds an instrument lock while it asks for the key port. The key port is granted only in cycles that class shift leaves free, and bursts running back to back leave none, so a lock held across that wait would stall the bursts and executions of the instrument behind it. The class table is changed only by ingress, one packet at a time, so a key read or written before the lock is taken is still current under it. A new key is never scanned before its bitmap bit is set.

Class shift
~~~~~~~~~~~

Class shift holds these registers for each instrument, the burst queue, the move state of every class and the 96 flags of the bitmap words that hold a class.

======================  ==================================================================
Register                Contents
======================  ==================================================================
applied prices          bid, offer and their valid flags as last applied by a burst
pending update          latest accepted update not yet applied, with an occupied flag
hold register           one update of the instrument of a waiting execution, with its
                        instrument and an occupied flag (shared by all instruments)
window bases            applied base of each side, and a pending base with its flag
tick shift              applied tick shift, 0 to 7, and a pending one with its flag
start register          the burst selected last, with the old and new values of its
                        instrument
burst queue             four slots, each with its instrument, old and new values, the
                        words still to read, a window change flag per side and a 256-bit
                        work mask
move state              a 3-bit code and a 9-bit threshold per class (Move test)
occupied words          one flag per bitmap word in use, set while the word holds a class
======================  ==================================================================

The applied values (``ref_bid``, ``ref_offer``, their valid flags, ``win_base`` and ``tick_shift``) are exported to ingress and the level updater. They change at the edge at which a burst leaves the start register. An instrument is selected only while no lock of it is held and no burst of it is in flight, so the applied values never change under a lock.

An update on ``bbo_data`` is written straight into the pending slot of its instrument at the transfer edge, with no input register, and replaces any update pending there. An update of the instrument whose execution waits for its lock (``xlock_req`` high and not yet granted) is written into the hold register instead, and replaces any update held there. It can then neither be applied ahead of the execution nor be conflated with an update that the execution waits for. In the first cycle in which that execution holds its lock or has dropped its request, the held update is moved into the pending slot of its instrument through the same path as a port update.

``bbo_ready`` is high while ``engine_ready`` is high and the synchronized ``rst_n`` is released, except in the cycle in which a held update is moved. It is decoded from register outputs only.

Class shift has the first claim on ``u_class_key`` and on both bitmaps. The side port of ingress is granted in a cycle when class shift does not use that macro. During initialization class shift clears the 256 class keys and the 64 words of each bitmap. The parts of the price function (``peg_midpoint``, ``peg_unclamped`` and ``peg_level``) are split over two stages of the class pipeline, and ingress has a ``peg_price`` of its own.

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

Stamp a is before stamp b when (b − a) mod 2\ :sup:`32` lies from 1 to 2\ :sup:`31` − 1. A relink puts the moving record first only in that case, so equal stamps and a gap of 2\ :sup:`31` put the record of the target first. When the source of a relink is the parked list of the class, it holds only that class. When the target is the parked list, it is empty. A fill event takes effect when the level updater accepts it (``ev_ready``).

At completion the engine returns the new descriptors of its lists (``done_src``, ``done_dst``), ``done_found``, ``done_count`` and ``done_total``. ``done_qty`` is the low 13 bits of ``done_total``.

=========  ==============  =============================================================
Job        ``done_found``  ``done_count`` and ``done_total``
=========  ==============  =============================================================
APPEND     0               0 and 0
CANCEL     record found    1 and the quantity of the removed order, or 0 and 0
CONSUME    0               orders removed whole, and the quantity executed
RELINK     0               orders moved, and their quantity
=========  ==============  =============================================================

The level updater uses ``done_qty`` as the quantity removed by a cancel and the quantity executed by a consume, and uses ``done_count`` and ``done_total`` for nothing else.

A merge step takes two cycles. In the first, the SRAM read data passes the read mux, the 32-bit stamp compare and the next-pointer select, and the chosen record number is registered with its bank decoded. In the second, the arbiter beside that bank grants and the address mux drives the SRAM pins. Changed next pointers are written through the same port. An engine holds at most one pending write, and issues it before its next read, so read data never arrives while a held record still feeds a write. With eight engines contending for the banks, the unit testbench of the merge engine measured about 2.4 cycles per relink read (170,339 engine cycles for 70,775 reads with its first seed, and 2.38 with four engines), against 2 without contention. The state of each engine is clock-gated in groups.

Order crossbar
~~~~~~~~~~~~~~

A round-robin arbiter beside each order bank grants one requesting engine in the same cycle. Read data returns in the next cycle through a mux selected by a registered bank number per engine. The order in which engines are granted a bank is free and changes no result. During initialization the crossbar writes record r with next pointer r + 1 and the other fields 0, in all eight banks at once, which takes 256 cycles.

Level updater
~~~~~~~~~~~~~

The level updater holds the per-class relink state (Relink state), the list lock table, the merging buffer, the free list head and count, and the execution register. It dispatches list jobs to idle merge engines, applies their completions, and assembles the beats.

A move (``mv_valid``) always sets the target of its class and its pending bit, also when the target equals the current list (Riser-PRE design review, R3-2). The dispatcher later clears a pending bit whose target equals the current list, with no job. The move is registered at the next edge, the change held in the merging buffer for the class is added to ``mv_count`` and ``mv_qty``, and the move delta is registered in the lower slot of a beat at the edge after that. A move delta is made only when book membership or price changed. Moves are never stalled.

At most one beat is made per cycle. The lower slot carries the move of that cycle, and the upper slot carries one event delta (add, cancel, fill, execution, reject or configuration). Either slot may be empty. An event takes effect in the cycle its delta is placed in a beat, and its class total change enters the merging buffer in that cycle. Deltas thus keep the order in which their events take effect. No event delta is placed while ``delta_space`` is low.

During initialization the level updater clears the four level banks and ``u_class_state``, 256 words each, and sets the free list head to 0 and its count to 2,048.

Delta emitter
~~~~~~~~~~~~~

The delta FIFO holds 128 single deltas. Deltas at even positions are in regfiles 0 and 1 and deltas at odd positions in regfiles 2 and 3, the lower-numbered regfile of a pair holding bits 63:0 of the delta. The deltas of an incoming beat are written at the next positions, the lower slot first. A beat whose only delta is in the upper slot is written as a single delta, so it goes out in the lower slot.

An output register drives the east port. It is loaded whenever it is empty or its beat is transferred, with the two oldest deltas not yet sent, the older in the lower slot. When fewer than two are stored, deltas of the beat arriving in that cycle fill it, and a beat with one delta carries it in the lower slot. A backlog therefore drains at two deltas a cycle. Every delta is written into the FIFO, also one that goes straight into the output register, and the read position passes over it. Two registers hold the deltas written at the last edge, one for each regfile pair, and a read of a position written at that edge takes its delta from them.

``delta_space`` is registered and is high while at most 96 deltas are stored, counting those written and taken at the edge. ``delta_valid`` is 0 while ``rst_n`` is asserted.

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
     - Delta FIFO, two regfiles for each delta, delta emitter

Each macro is instantiated through its wrapper (``sram_256x64``, ``sram_64x256`` or ``regfile_64x64``), whose instance carries the name above and contains the macro as ``u_macro``. A read at one edge gives its data in the next cycle, held until the next access. Only the regfile has a write mask, and its wrapper ties it to whole words. A change of one field is a read followed by a write of the whole word.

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

The descriptor of a parked list is {total = class quantity, count = class count, tail, head}, taken from the class state word alone. A job on a parked list waits until its class has no entry in the merging buffer (Merging buffer).

Reference bitmaps
~~~~~~~~~~~~~~~~~

``u_ref_bitmap_0`` holds buy classes and ``u_ref_bitmap_1`` sell classes. Word {instrument, reference} has bit c set while class c is live with that instrument, side and reference. Reference 3 is not used, and 48 of the 64 words of each macro are in use.

FIFOs
~~~~~

``u_in_fifo`` holds 64 words of ``ord_data``, addressed by the low 6 bits of the 7-bit pointers. ``u_delta_fifo_0`` to ``u_delta_fifo_3`` hold 128 deltas of 128 bits, the even positions in the first two and the odd positions in the other two (Delta emitter).

Price function
--------------

The price of a class is never stored. The price function (``peg_price``) computes it from the applied best prices, the window base of its side and the tick shift k of its instrument. It is combinational, and a user may register it between two halves.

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

The midpoint of a sell class can reach 65,536, so r is 17 bits wide, and u is carried as a 19-bit signed number.

Bursts
------

Pending work
~~~~~~~~~~~~

Each instrument has one pending slot for a best price update, one for a window base change of each side and one for a tick shift change. An update accepted while another is pending replaces it. Updates of one instrument are thus conflated, and the moves of a burst are computed from the last applied values to the pending ones.

An instrument is eligible for a burst when it has pending work, no burst of it is in flight (``burst_busy`` low), no lock of it is held or granted in that cycle, and no write-back holds its bursts back (Merging buffer). Eligible instruments are selected round robin, one a cycle, into the start register, which holds the old (applied) and new values of the instrument. From there the burst enters the burst queue when a slot is free, and its new values become the applied values at that edge. A burst with no bitmap word to read takes no slot and only applies its values. With the start register, up to five bursts of different instruments are in flight.

Work mask
~~~~~~~~~

For the burst in the start register, class shift computes the old and new value and validity of the three references of each side. A reference counts as changed only when its validity changed, or it stayed valid and its value changed. Of the bitmap words of the changed references, all three words of a side whose window base changed, and all six words for a tick shift change, class shift reads only those that hold a class. It keeps one flag for each of the 96 words in use, which is written whenever ingress writes the word, high when any bit of the new word is set. Ingress writes a word only under the lock of its instrument, so the flags of an instrument do not change from its selection to the end of its burst. A burst of one class therefore reads one word, retires in the cycle its class is taken, and bursts of one class follow one another at one a cycle.

Both bitmaps are read in parallel, one word per macro a cycle, oldest burst first. When no queued burst has a word left to read, the first word of the new burst is addressed at the edge at which it enters the queue. Each word is ORed into the work mask of its burst as it arrives, and the scan can start on the first word (Riser-PRE design review, R3-5). Every class lies in one word only, and the order of moves within a burst is free.

As a word arrives, each of its classes is tested against the new value of the word's reference (Move test), and only the classes that move are ORed into the work mask. The words of a side whose window base was written, and all words of a tick shift change, enter the mask whole, because such a change moves every threshold.

Move test
~~~~~~~~~

Whether a class moves depends on its offset and cap, which only its key holds, and on the new reference level of its word. Class shift therefore keeps a move state for every class, 3 bits of code and a 9-bit signed threshold T, which say at which reference levels the class gives a move. The state is written from the new values each time the class is scanned, and from ingress when the class is created. It has no reset, because a class is created, and its state written, before its bitmap bit can be read. A class that does not move keeps its price, slot and book membership, so its state stays correct until it is scanned again.

Prices, bases and caps are multiples of the tick (Riser-PRE interface, Prices and references), so every price is a whole number of levels from the base. The test relies on it: a best price off the tick, which the interface does not allow, can leave out of the mask a class whose price changes within its level. For a word, the reference level is K = (r − base) shifted right by k, where r is the new reference value, and a class with offset o has its unclamped price at level K + o. K is limited to −256 to 255, which keeps every comparison with a threshold. Each class lies between a lower and an upper limit level: the levels of price 0 and of its cap for a buy class, and the levels of its cap and of price 65,535 for a sell class.

====  =============================================  ========================  ==============================
Code  Class                                          T                         Moves when
====  =============================================  ========================  ==============================
0     out of the book, and a limit keeps it out      −o                        never
1     out of the book, lower limit below level 0     −o                        valid, T ≤ K < T + 32
      and upper limit at level 32 or above
2     out of the book, lower limit below level 0     −o                        valid, K ≥ T
      and upper limit below level 32
3     out of the book, lower limit at level 0 or     −o                        valid, K < T + 32
      above and upper limit at level 32 or above
4     in the book, between its limits                any                       always
5     in the book at its lower limit                 lower limit + 1 − o       reference invalid, or K ≥ T
6     in the book at its upper limit                 upper limit − o           reference invalid, or K < T
7     out of the book, both limits in the window     −o                        valid
====  =============================================  ========================  ==============================

A class is out of the book when its price lies outside the window or its reference is invalid. A limit keeps it out (code 0) when the upper limit is below level 0 or the lower limit is at level 32 or above. The upper limit of a sell class is 65,535, which is a whole tick only for a tick of one, so for a larger tick its T is one level higher. A class whose two limits are one price (a buy cap of 0, a sell cap of 65,535) has code 6 and T = −256, and moves only when its reference becomes invalid. A word is read only when its reference changed, so a class in the book between its limits always moves.

The test takes K, its validity and the window change flag of the word that arrives on each side, and compares K with T of all 256 classes, each against the side on which its bit is set. The word's K is computed in the cycle before the word arrives, from the burst's new values.

Class scan
~~~~~~~~~~

Only the burst at the head of the queue is scanned, one class a cycle, lowest class number first, by a 256-bit find-first-set unit on its work mask. The mask holds only classes that move, so every class taken gives a move, except in a burst with a window change. While ``delta_space`` is low, class shift takes no class, and it takes none in a cycle in which the level updater raises ``st_yield``, so that ``u_class_state`` is free in the next cycle (Merging buffer and other traffic).

The head burst retires in the cycle its last class is taken, once all of its words have arrived, so short bursts follow one another with no idle cycle. Queued bursts right behind it whose words have all arrived empty retire with it and take no scan cycle.

``burst_busy`` of an instrument is registered. It is high from the edge at which the instrument enters the start register, and falls two edges after the last class of its burst reaches the ``mv_valid`` register, so it stays high one cycle past the last move. Being registered keeps the pipeline valid bits out of the lock and selection paths.

Repricing a class
~~~~~~~~~~~~~~~~~

For each class taken from the mask, class shift reads its key and its class state in the same cycle. A class whose key is not valid, belongs to another instrument or has reference 3 is skipped. Otherwise the price function gives the old price, book membership and slot from the old values, and the new ones from the new values, and the move state of the class is written from the new ones a cycle after the move decision.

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

A move carries the class, its instrument and side, the old and new book membership and price, the new slot, and the order count and quantity read from the class state. ``mv_valid`` is registered at the second price stage, at edge 8 after the transfer of the update when nothing waits (Latency).

Window base and tick shift changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window base change is pending like an update and is applied as a burst of its side. All classes of the side are scanned. Prices do not change. A class gives a move delta only when its book membership changes, and a class that stays in the book at another slot is relinked with no delta. Because a move delta carries the totals of its class, the moves of one base change can be applied in any order and market data is correct after each one.

A tick shift change is accepted only while none of the six bitmap words of the instrument has a bit set, which ingress checks before it passes the change on. It is applied as a burst that reads all six words. Ingress sends the configuration delta of either change only when class shift has applied it, and configuration takes effect in stream order.

Locks and order of events
-------------------------

Instrument locks
~~~~~~~~~~~~~~~~

Each instrument has one lock in class shift. A lock is held while its request stays high, and dropping the request releases it. Each requester asks for one instrument at a time. When both could be granted the same instrument in one cycle, they take turns.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Requester
     - Held for
     - Granted when
   * - Ingress (``ing_lock_req``)
     - an add or cancel from its pricing to its response, or the check and bitmap write of a class release
     - no one holds the lock and no burst of the instrument is in flight. After an ingress grant, pending work of the instrument is selected for a burst before ingress is granted the instrument again.
   * - Execution path (``xlock_req``)
     - a whole execution, up to its execution delta or reject
     - no one holds the lock, no burst of the instrument is in flight, and the instrument has no pending work

A burst is selected only on an instrument whose lock is free, and an instrument in the cycle of its ingress grant is not selected, which makes a burst atomic for its instrument. Adds, cancels and executions of the instrument take effect wholly before or wholly after it. The list locks that serialize list jobs are separate (Dispatch and the list lock table).

Executions
~~~~~~~~~~

The execution register is loaded when it is empty. ``exe_ready`` is high while the register is empty, ``engine_ready`` and ``rst_n`` are high and the merging buffer has a free entry.

1. ``xlock_req`` is registered at the edge of the transfer, so it is high from the next cycle, and it stays high until the execution delta or reject is placed. While it is high and not granted, updates of its instrument go into the hold register of class shift, and updates of other instruments are accepted and applied as usual (Riser-PRE design review, R3-1). An update accepted after the execution can then neither be applied ahead of it nor be conflated with an update that the execution waits for.
2. An execution of quantity 0 is rejected with reason 2 (source 1) without waiting for the lock.
3. The lock is granted as the table above states.
4. With the lock, the execution waits until no class of the instrument has a relink pending or in flight, and no move of the instrument is on ``mv_valid`` or in the move register of the level updater. The level lists then match the deltas. While it waits, the relink scan takes the classes of its instrument first (Dispatch and the list lock table).
5. The slot is (price − base) shifted right by the tick shift, with the applied window base of the side. A price outside the window is rejected with reason 7. The price of the level is the execution price less its remainder below one tick, which is base + slot x tick.
6. A consume job runs on the level. Each fill is an event with its fill delta, which carries the price of the level. It subtracts the quantity filled from its class, and one order when the order is filled completely.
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
zero             1      the class is new, or had no order at its last write-back
buffered         1      the class has an entry in the merging buffer
===============  =====  ================================================================

A parked list is recorded with its slot bits at 0, so that two parked states compare equal. A move only writes ``tgt`` and sets the pending bit. Repeated moves of a class therefore fold into one relink, whose target is the latest move when the job starts. Each class has two clock gates, one for its list fields (instrument, side and ``cur``) and one for ``tgt``. The list fields of all classes load from one shared bus, so the creation of a class waits a cycle when a relink completes in the same cycle.

Dispatch and the list lock table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Jobs go to idle merge engines in this priority: adds and cancels from ingress, then the consume of the execution, then relinks. A job is dispatched only when each level it works on is unlocked and no other job of its class is in flight. A job whose list is the parked list of its class also waits until the class has no entry in the merging buffer (Merging buffer).

Relinks are found by a round-robin scan over the classes with a pending bit and no job in flight. While an execution waits for the relinks of its instrument, the scan takes the classes of that instrument first. The favoured set is chosen a cycle late, so an empty favoured set costs one idle scan cycle and never a wrong class. The state of the class found is read in the next cycle, and a move of that class landing in the same cycle voids the read. A relink whose target equals its current list only clears the pending bit. While a request from ingress waits for dispatch, it holds the read port of the relink state and no relink is dispatched.

The list lock table holds the levels {instrument, side, slot} of the jobs in flight, at most two per engine. Parked lists are not entered in it, because only jobs of its own class touch a parked list and at most one of them is in flight. At dispatch the level updater reads the descriptors, from the level bank for a level and from the class state word for a parked list, enters the levels in the table and sets the in-flight bit. A relink clears the pending bit and takes its target from ``tgt`` at that moment. At completion the new descriptors are written back, the levels are removed from the table, a relink sets ``cur`` to its target, class total changes enter the merging buffer, and the response delta is placed.

A relink checks both its levels at once, and at most one job of a class is in flight, so a merge never starts before its split and no job waits while it holds a lock.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Request
     - Rejected (reason)
     - Job and completion
   * - Add
     - no free record (5)
     - APPEND of the free list head to ``cur`` of the class. For a new class the relink state is first set from the request, with ``cur`` and ``tgt`` equal. At completion the class gets one order and the quantity, the add delta is placed and ``req_done`` pulses. An add rejected with reason 5 still creates a new class in the relink state, with no order, and the class is released later like any empty class.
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

The merging buffer holds the class total changes of adds, cancels and fills until they are written to ``u_class_state``. It has 16 entries. Each entry holds a class, its instrument, a change of order count and of quantity, and optionally a new parked list head and tail. The changes are kept modulo the width of the fields they are added to (12 and 24 bits), which gives the same sums as signed changes. A change to a class that already has an entry is merged into it.

The buffer is forwarded into every move of its classes. It is not forwarded into the descriptor of a parked list. A job on a parked list waits instead until the entry of its class has been written back, and takes the class state word as its descriptor. An entry is written back by a read, an add and a write of ``u_class_state`` in cycles when class shift, initialization and parked list reads leave the port free. No write-back is started or completed while its instrument is in a burst or was in the cycle before, because the moves of a burst carry the count read before the write. A write-back cut off that way starts again later. While every entry is in use, ``exe_ready`` is low, and an event whose change needs a new entry waits in the event stage, with the events behind it and any fill at ``ev_ready``. A write-back started then takes the next entry in turn whatever its instrument. Its read may fall inside a burst of that instrument, because no other unit writes the word. It raises ``writeback_hold`` with the instrument, so that class shift selects no burst of it, and it is not cut off: its write waits for the burst in flight to end and then completes, which frees the entry.

Free list
~~~~~~~~~

Free records are chained through their next pointers. The level updater keeps the free list head and count in registers, from 0 and 2,048 after initialization. An APPEND pops the head. Its engine reads the record and reports its next pointer, which becomes the new head (``pop_next``). A CANCEL or CONSUME pushes a record. The engine requests the old head (``push_req``, ``push_gnt``), writes the record with that head as its next pointer, and reports when the write is granted (``push_done``). Only one pop or push is outstanding at a time, so the head is always known.

Class release
~~~~~~~~~~~~~

A class is idle and empty (``class_idle_empty``) when it is live and zero and has no relink pending, no job in flight and no merging-buffer entry. While ingress has no packet in hand, it looks for such a class among 16 classes a cycle, round robin.

1. Read the key of class c. When it is not valid, go on with the next class. Otherwise request the lock of its instrument. A packet that arrives during the wait for the lock ends the wait, and the class is tried again later.
2. Check that c is still idle and empty, and give up otherwise.
3. Clear bit c in its bitmap word by read-modify-write, and release the lock.
4. Read slot c + 1 (mod 256). When it is empty, write slot c as empty, and read backwards to turn the run of tombstones directly before c into empty slots. Otherwise write slot c as a tombstone.
5. Pulse ``release_valid`` with c, which clears ``live``.

A class number is also the index of its orders' class field, its bitmap bit, its totals and its relink state, and a live class is not moved to another slot. The lock ensures that no burst of the instrument is reading the bitmap word when the bit is cleared, and the number can be reused at once. Once the bit is clear no burst reaches the class, and only ingress changes the class table, so steps 4 and 5 need no lock. They use the key port, and the lock is released before them for the reason given under Ingress.

Reset and initialization
------------------------

Every flop outside the reset synchronizers has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The output of the ``reset_sync`` of each reset asserts asynchronously and releases after two edges. It takes the readies of its domain low at once (``bbo_ready``, ``exe_ready`` and ``delta_valid`` ANDed with it at the top, ``ord_ready`` in the gateway port), and in the ``gw_clk`` domain it clears the flags of the restart handshake. No other flop sees it. An edge inside the setup window of the assertion can give each flop its own view of the reset, so a flop that the reset does not clear could capture a mix of its old and next values. Every other flop therefore sees the output of a ``reset_clocked``, two plain flops of the domain behind the ``reset_sync``, whose output falls two or three edges after the assertion and rises two edges after that of the ``reset_sync``. A reset of the other domain is used only after a ``sync_2ff`` on both edges, because an asynchronous assertion is safe only in the domain that the synchronizer belongs to. Each clock-gated group has the reset ORed into its enable to leave reset known. Both clocks must run while a reset is asserted. ``make reset-capture`` checks the synthesized netlist for any flop that a reset does not clear and whose next state or clock gate sees the asynchronous output of a ``reset_sync``.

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

1. ``rst_n`` falls. The output of its ``reset_sync`` falls at once and takes ``bbo_ready``, ``exe_ready`` and ``delta_valid`` low with it, and the ``reset_sync`` of ``rst_n`` in the gateway port takes ``ord_ready`` low.
2. From the third or fourth ``clk`` edge, through ``reset_clocked``, every ``clk`` register is held in reset. ``clk_up`` is 0, and ingress loses its packet in hand. What the logic takes from the ports before that edge is discarded with the rest of the book.
3. The gateway port sees ``rst_n`` low after two ``gw_clk`` edges and enters WAIT_DOWN. ``gw_running`` falls and the write position returns to the last packet end.
4. ``rst_n`` rises, its ``reset_sync`` releases after two ``clk`` edges and its ``reset_clocked`` two edges later. Initialization takes 256 cycles, and ``bbo_ready`` and ``exe_ready`` rise with ``engine_ready``.
5. The gateway port sees ``rst_n`` high and ``clk_up`` at 0, and enters WAIT_UP.
6. Ingress waits until the synchronized ``gw_running`` has been 0 for 3 cycles, sets the read pointer to the synchronized write pointer, which discards the words left in the FIFO, and raises ``clk_up``.
7. The gateway port sees ``clk_up`` at 1, enters RUN and raises ``ord_ready``.

Reset of the gw_clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

``gw_rst_n`` alone leaves the book, the deltas and the west and east ports as they are. The sequence is:

1. ``gw_rst_n`` falls. The output of its ``reset_sync`` falls at once and takes ``ord_ready`` low.
2. From the next ``gw_clk`` edge the gateway port is held in WAIT_DOWN. From the third or fourth edge, through ``reset_clocked``, its write position returns to the last packet end, which drops a partly written packet. A word whose transfer the input register caught at the edge of the assertion is written whole, and is kept when it ends a packet. The published pointer is not cleared and comes to rest on that packet end.
3. Ingress sees ``gw_rst_n`` low after two ``clk`` edges and stops reading. A packet whose words have all been read is completed with its response, an add with only its first word read is dropped, and ``clk_up`` falls.
4. ``gw_rst_n`` rises and its ``reset_sync`` releases after two ``gw_clk`` edges. The gateway port sees ``clk_up`` at 0 and enters WAIT_UP.
5. Ingress sees ``gw_rst_n`` high, waits until the synchronized ``gw_running`` has been 0 for 3 cycles, sets the read pointer to the synchronized write pointer, which discards the packets published but not read, and raises ``clk_up``.
6. The gateway port sees ``clk_up`` at 1, enters RUN and raises ``ord_ready``.

The handshake stops the gateway port from restarting before ingress has seen its reset, and the read pointer is moved only while the write pointer is still. The sequence holds while the ``gw_clk`` period is at most 12 ``clk`` periods (Riser-PRE integration notes, Clocks), so that the gateway port sees ``clk_up`` low in step 4 before ingress raises it again. The packets that took effect are therefore a prefix of those accepted.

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

The flops are replaced by SDFH scan flops after the floorplan and stitched by location into 16 chains after global placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are on ``clk`` and chain 15 on ``gw_clk``, so no chain crosses a domain. The two flops of each of the three ``reset_sync`` are asynchronous-reset flops and are not scanned. Every other flop is on a chain.

``scan_en`` selects the scan input of every scan flop and is the test enable of the clock gates, which keeps all gated clocks running during shift. ``scan_mode`` bypasses the reset synchronizers and ``reset_clocked`` (``rst_n_out`` follows ``rst_n_in``), and the tester drives the resets directly. Shift runs both clocks at 10 ns. Until the chains are stitched, ``scan_out`` is tied low in the RTL.

Timing
------

Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and at FF, 0.77 V and 0 C. On-chip variation is 5% on cells and nets, and 10% on the macros, whose timing views are typical only. The setup uncertainty is 3% of each period and the hold uncertainty 8 ps. Port budgets are given in the Riser-PRE integration notes.

The fakeram inputs need about 50 ps of hold at every corner, 55 ps with the derate. The clock arrival at the SRAM clock pins is therefore designed, and the hold buffers on the macro inputs are counted in the cell budget. The block is hardened as one flat level with its macros, so flat timing across a hierarchy does not apply to it.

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

Unsplit, the whole step would have to fit in 846 ps. Split, the logic estimate is about 1,100 ps of RVT delay in the first cycle, which LVT cells and a few SLVT cells on the compare bring within 866 ps, and about 690 ps in the second, which leaves about 300 ps in RVT. The wire across the crossbar is in both cycles. At placement, with ideal clocks and placement parasitics at SS, the read half of the loop had +54 ps and the grant half +46 ps of slack at 1176 ps (run record Power grid and placement repair).

Latency
~~~~~~~

The first move delta of an update must be transferred on the east port at most 14 cycles after the update, counting the edge of the update's transfer as 0 and the delta at the edge of its own transfer. The table gives the edge at which each stage is registered, without contention and with ``delta_ready`` high.

====  ==================  ===========================================================
Edge  Unit                Stage
====  ==================  ===========================================================
0     class_shift         update written into the pending slot at the transfer
1     class_shift         instrument selected into the start register, lock free
2     class_shift         reference change test, first bitmap addresses, burst in the
                          queue, applied values written
3     reference bitmaps   first word of each bitmap read
4     class_shift         word, less its classes that do not move, ORed into the work mask
5     class_shift         find-first-set, class number
6     class key, state    key and class state read
7     class_shift         old and new unclamped price (reference plus offset)
8     class_shift         clamp, slot, book membership, move test, ``mv_valid``
9     level_updater       move register, merging-buffer lookup
10    level_updater       beat with the move delta and the buffered change added
11    delta_emitter       output register, ``delta_valid``
12    east port           delta transferred
====  ==================  ===========================================================

The first delta is transferred at edge 12, which leaves two cycles. Only classes that move enter the work mask (Move test), so the first class taken gives a move whatever classes of the burst stay where they are. A first moving class that lies in a word read after the first waits a cycle for each earlier word, at most two, because each bitmap reads at most three words of a burst, so the first delta comes at edge 12 to 14. The bound does not hold for a burst with a window base or tick shift change, which takes every class of its side. The latency run of the top-level testbench (``+test=latency``) reprices 12 updates of three instruments and then the cases of ``+test=latency_behind_parked``, in which twelve or more classes that give no move lie ahead of the only moving class: parked classes that stay parked, parked classes that a rise carries across the window, classes held at their cap or at price 0, classes that a cap keeps out of the window, on both sides, for all three references and a tick of 4. Its figure ``bbo_delta_latency`` is the worst first delta of them all.

Per-class state
~~~~~~~~~~~~~~~

The relink state of the level updater is 256 classes x 22 bits = 5,632 flops (Relink state). Of these, ``cur``, ``tgt``, pending and in flight are 256 x 14 = 3,584 flops, and live, instrument, side, zero and buffered are 256 x 8 = 2,048. With the 256-bit favoured set of the relink scan and the move state of class shift, 256 x 12 = 3,072 flops (Move test), the per-class state is 8,960 flops, about 3,266 µm² of SDFHx1 cells (0.3645 µm² each) before the logic around them. The 768 clock gates of the class rows add about 201 µm² of ICGx1 cells.

Merging buffer and other traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds 8 bits of class, 4 of instrument, 12 of count change, 24 of quantity change, 22 of parked head and tail with a flag, and a valid bit, 72 bits in all and 1,152 flops for 16 entries.

Class shift reads ``u_class_key`` and ``u_class_state`` in every cycle of a burst, and the next burst follows with no idle cycle while updates wait. Repricing has the first claim on both memories, so while bursts run back to back the class memories have no free cycle. Adds, cancels and releases wait for the class key port, and write-backs and parked list reads wait for the class state port. The 16 entries cover the completions of the ``MERGE_ENGINES`` jobs that were in flight when the bursts began, and the fills of one execution over 8 further classes.

An execution needs the class state port in three cases, and a wait there would otherwise last as long as the bursts. A relink or request that leaves a parked list reads the class state word in the descriptor stage, which holds every dispatch until the read is done. A relink or request on a parked list whose class has a merging-buffer entry waits for its write-back. A fill or completion that needs a new entry while all 16 are in use waits for any write-back. The level updater therefore counts the cycles in which such an access has waited behind class shift, and after 3 it raises ``st_yield`` for one cycle. Class shift then takes no class (Class scan), and the access has the port in the next cycle. A parked list read counts while an execution is held, from its acceptance to its execution delta or reject. A write-back counts while every entry is in use, or once a relink of the held execution's instrument or a request has been seen waiting for the write-back of its parked list, until the execution ends. Each such access thus waits at most 5 cycles, and a write-back, which reads, adds and writes, takes at most 12. While they wait, repricing gives up at most one class in 5 cycles. Otherwise, and with no other traffic at all, it gives up nothing.

One class a cycle therefore holds at any rate of other traffic that no held execution waits for, as long as updates wait for at least one instrument that no lock holds. Two rules keep other traffic from holding updates back. Ingress takes no instrument lock while it waits for the key port (Ingress), and an execution that waits for its lock holds back only the updates of its own instrument (Class shift). Without them an add that held its lock through that wait stalled the execution of its instrument, ``bbo_ready`` fell for every instrument until the execution had its lock, and the burst queue drained. In the workload run below this cost 87 of 99 lost cycles (969 classes per 1,000 cycles), and 12 more were lost to bursts that restarted from an empty queue.

The other traffic is served in the cycles that bursts leave free. Over an interval of N cycles in which bursts reprice R classes, F = N − R cycles are free on both class memories. The other traffic of the interval needs K cycles of the class key port and 2W cycles of the class state port, where

* K is the sum over adds of their probes (1 to 256) plus 1 for a new class, plus 1 for each cancel, plus about 3 for each release (its key, slot c + 1 and the write of slot c) and 2 for each tombstone it turns empty, and
* W is the number of write-backs, at most one per class changed in the interval.

Ingress handles one packet at a time and holds it until its work and its response are done (Ingress), so its own time per packet bounds the rate of gateway packets even when the class memories are free. A trace of the ingress states with nothing else going on gives these times in ``clk`` cycles. Each further probe of an add adds one cycle, and a new class adds its key write and the read-modify-write of its bitmap word.

=============================================  ======  ========  =============================================
Packet                                         Cycles  Per 1000  Parts
=============================================  ======  ========  =============================================
Add to an existing class, one probe            30      33        5 reading, 3 probe, 2 lock, 1 price,
                                                                 1 request, 18 list job and add delta
Cancel of a record that is not an order        14      71        3 reading, 2 key read, 2 lock, 1 price,
                                                                 1 request, 5 reject delta
Unknown opcode                                 9       111       3 reading, 1 request, 5 reject delta
=============================================  ======  ========  =============================================

The two memories are separate macros and can use the same free cycle. The other traffic is served within the interval when max(K, 2W) ≤ F, and executions are not held up when the changes buffered during each run of back-to-back bursts concern at most 16 classes. To serve the other traffic within the interval, repricing can therefore take at most 1,000 x (1 − max(K, 2W) / N) classes per 1,000 cycles. At one class a cycle, adds, cancels, releases and write-backs wait until the bursts pause, and the input FIFO takes 64 words before ``ord_ready`` falls. For example, one add to an existing class (one probe) and one execution filling one order of another class in each 40 cycles need max(1, 4) = 4 cycles, which leaves 900 classes per 1,000 cycles if that traffic is to be served as it arrives. Ingress takes 30 of the 40 cycles for the add. The bitmaps are read only at burst starts, at most three words per side, and their read-modify-writes are not a limit. This rate is an estimate.

The workload run of the top-level testbench (``+test=workload``) keeps updates of all 16 instruments coming for 3,000 cycles, with one add or cancel every 64 cycles and one execution every 256 cycles beside them. It measured 3,180 moves in 3,180 cycles, which reports as ``FIGURE classes_per_kcycle 1000``, and ``bbo_ready`` held no update back. Ten executions completed between the first and the last move. The 41 adds and cancels waited for the key port and completed after the last move, using K = 242 cycles of the key port (probes included) and 2W = 100 cycles of the class state port. Served between the moves, they would have brought the figure to about 3,180 / (3,180 + 242), 929 classes per 1,000 cycles.

Relink time
~~~~~~~~~~~

A relink reads every record of its source list, because the orders of its class may lie anywhere in a shared level, and reads the target list from its head up to the place of its last moved record. Each read takes about 2 cycles (Merge engines). Relinks that share a level run one after the other, and an execution waits for every relink of its instrument (Executions), with ``exe_ready`` low for every instrument meanwhile.

When n classes of m orders each share one level and move together to one new level, relink k finds m(n − k + 1) records in the source and m(k − 1) in the target. The source reads add up to m n(n + 1) / 2. The target reads add up to m n(n − 1) / 2 when the orders of each class are later than those of the classes relinked before it, and to about half of that for one order a class in an order of class numbers that is unrelated to the stamps. The time therefore grows with the square of the class count, and a relink reads at most the 2,048 orders of the engine.

For n = 256 classes of one order, in an order unrelated to the stamps, that is 32,896 source reads and about 16,320 target reads, 49,216 in all, or about 98,400 cycles. The bench case ``+test=wide_level`` builds that level, moves it four times, and then sends an execution there. Run with its last wait raised from 60,000 to 400,000 cycles, it measured 101,845 cycles from the first to the last of the 256 relinks and 101,335 cycles between the acceptance of the execution and the start of its consume, about 2.06 cycles a read, after which the execution completed with the expected fills and execution delta. With the wait at 60,000 cycles the case fails.

The worst case puts all 2,048 orders on one level, 8 for each of 256 classes, with the orders of each class later than those of the classes relinked before it. Every relink then reads 2,048 records, 524,288 reads in all, or 1,048,576 cycles at 2 cycles a read. The Riser-PRE interface gives the resulting time for which ``exe_ready`` stays low (Executions).

Resting age
~~~~~~~~~~~

Stamps count 10 ns and are compared modulo 2\ :sup:`32`. The comparison is correct between orders less than 2\ :sup:`31` x 10 ns = 21.47 s apart.

Delta port and FIFO
~~~~~~~~~~~~~~~~~~~

A beat from the level updater carries at most one move, so one class a cycle fills half of the east port. The delta emitter packs the deltas two a beat, so with ``delta_ready`` high a backlog drains at two deltas a cycle, or one a cycle while bursts add a move in every cycle.

Class shift checks ``delta_space`` when it takes a class from the work mask, and the level updater when it places an event delta. ``delta_space`` falls at the edge after which more than 96 deltas are stored, at most 98. Up to that edge class shift can have taken six classes that are not yet written, between the class number register and the beat register (edges 5 to 10 in the latency table), and the level updater one event delta. At most 98 + 7 = 105 of the 128 places are then used, and 23 are left as margin. With ``delta_ready`` held low from an empty FIFO, repricing stops once more than 96 deltas are stored, with two more in the output register.

Market data may pause the east port. At one class a cycle the port is busy in half of the cycles, so it can be paused in up to half of them without slowing repricing, provided each pause fits in the FIFO. A pause of p cycles from an empty FIFO stores p deltas while bursts add one a cycle, and 96 is the most stored before repricing stops. After the pause the backlog drains at one delta a cycle, two sent and one added, so it is gone p cycles later. The power workload therefore pauses the port for 64 cycles in every 256 while the updates run, 25% of the cycles. A pause then fills 64 of the 96 places, which leaves 32 for the event deltas of adds, cancels and fills, and the FIFO is empty again 128 cycles before the next pause. The deltas written during a pause are read from the FIFO, so this run is the one whose activity gives the power of the read side.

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

The outline was derived once, from the netlist of the RTL freeze (commit 62f8a5c), and is frozen. The floorplan read 10,702.9 µm² of cell outlines in the synthesized netlist, before the scan flops and tap cells are added, and 14,114.0 µm² of macros. At 56% utilization of cells and macros the core needs (10,702.9 + 14,114.0) / 0.56 = 44,316 µm². In the 3:2 ratio, rounded to whole rows of 0.27 µm and sites of 0.054 µm, the core is 637 rows of 4,778 sites, 258.012 x 171.990 µm (44,375.5 µm²). The margin of 2.16 µm on each side is a whole number of rows, sites and M4 and M5 tracks, and gives a die of 262.332 x 176.310 µm. The die area must not exceed 46,252 µm², and the frozen die has 46,251.8 µm².

The floorplan takes these figures as fixed. It reports the utilization that the netlist it reads needs in the frozen core, and stops when that is over its stop. The netlist of the RTL freeze needed 55.9%. The move state of class shift (Move test), which the latency requirement needs, later added 2,560 µm² of cells, so the present RTL synthesizes to 13,337.2 µm² of cell outlines, 61.9% of the frozen core, and the stop is 62.5%. The die can't grow, since its area is a limit of the sign-off, so the block now starts at 61.9% against the 56% of the requirements, which stays an open item.

After routing, cells, taps and macros cover 62.2% of the core at commit 534cea2 (run record Fourth whole sign-off, A and B steppings). Most of the rise from 55.9% comes from the scan flops (SDFHx1 of 0.3645 µm² in place of DFFHQNx1 of 0.2916 µm², about 1,270 µm² for 17,480 flops), the taps and the buffers of timing and hold repair.

Floorplan
---------

The core is a 3:2 rectangle of 258.012 x 171.990 µm in a die of 262.332 x 176.310 µm, sized at 56% utilization of cells and macros (Macro area and core). Each macro has its pins on its left edge on M4, with the read data at the lower end. Each macro is placed with its pin edge facing logic or a channel, never another macro.

====================  ==============================================================================
Region                Contents
====================  ==============================================================================
West strip            Reference bitmaps stacked near the west pins, MY so that their pins face east.
                      Class key and class state below them as a facing pair.
South-west            Input FIFO and the gateway port beside the ``ord_`` pins
Centre                Order banks in two rows of two facing pairs, north and south. The south row is
                      mirrored so that its read-data pins lie toward the merge engines and the
                      crossbar between the rows.
East-centre           Level banks as a north and a south facing pair with the level updater between
                      them
East strip            Delta FIFOs in a column with their pins west, and the delta emitter beside them
====================  ==============================================================================

The two macros of a facing pair have a pin channel of 10 µm between them, where placement is held to 50% density to leave room for the read and write buses and the hold buffers on the SRAM inputs. Macros back to back stand 4 µm apart, two halos of 2 µm. In the frozen core the west strip is 43.44 µm wide (the class key and class state with their channel), the order banks span 90.88 µm and the level banks 43.44 µm. The three logic gaps, west of the order banks, between the order and level banks, and west of the delta FIFOs, share the rest equally, 19.84 µm each. The order bank rows leave a band of 87.99 µm between them for the merge engines and the crossbar, and the west strip leaves 32.39 µm between the bitmaps and the class memories. The floorplan stops when a gap is under 8 µm.

The pins of each interface lie on the edge of its data flow: ``clk``, ``rst_n``, ``bbo_`` and ``exe_`` on the west edge, ``gw_clk``, ``gw_rst_n`` and ``ord_`` on the south edge, ``delta_`` on the east edge, and the scan pins on the north edge, each chain's pair above the strip of its chain. The west and east pins are on M6, which crosses the macros along those edges, and the north and south pins on M5.

Signals use M1 to M7 and may cross macros on M5 to M7, since the macros block M1 to M4. M8 and M9 carry the power grid.

Clock tree
----------

Both clocks enter on their own edge, ``clk`` on the west and ``gw_clk`` on the south, and the tree builder puts a BUFx16f root buffer beside each pin. The clock gates are placed with the register groups that they gate, and the builder balances the gated branches against the free ones, so the gates are reached up to 162 ps before the last register at SS. The tree is routed on M5 to M7 with double spacing on its upper levels. The macro clock pins are never given to the builder, because it puts macros on a tree of their own balanced apart from the registers. They are taken off the clock nets before the tree is built and hung on it afterwards.

All figures in this section are late arrivals of the rising edge with the derate, on extracted parasitics, as ``make clock-arrivals`` reports them. The offset of a macro clock pin is its arrival less the mean arrival at the registers of its clock, at the same corner.

A and B steppings as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The B stepping keeps the A tree, and its arrivals differ from those of A by less than 0.2 ps. That figure comes from the earlier report, before commit ef84c24, on the layout tool's own extraction. The other figures are those of ``make clock-arrivals`` at commit ef84c24 on the A layout of release 1.1 (commit c0030ae), as that commit builds it.

=====================  ========  ==========================  ==========================
Register group         Flops     SS min / mean / max (ps)    FF min / mean / max (ps)
=====================  ========  ==========================  ==========================
All on ``clk``         17,367    298.5 / 312.9 / 331.1       174.0 / 183.6 / 194.4
Level updater          8,765     298.5 / 312.5 / 325.9       174.4 / 183.5 / 193.3
Class shift            5,205     299.4 / 312.1 / 331.1       174.0 / 182.8 / 194.4
Merge engines          2,132     304.9 / 315.6 / 329.3       179.1 / 185.5 / 193.6
Ingress                648       300.4 / 313.1 / 325.9       175.6 / 182.7 / 188.8
Delta emitter          539       306.3 / 314.3 / 321.3       181.0 / 185.9 / 190.8
Order crossbar         74        307.4 / 318.5 / 327.4       184.1 / 187.6 / 191.5
All on ``gw_clk``      117       120.3 / 121.5 / 122.6       68.5 / 70.1 / 71.3
=====================  ========  ==========================  ==========================

The registers lie within 32.6 ps at SS, a spread that the builder's skew bound of 40 ps allows. The macro clock pins spread from 100.7 ps before the register mean to 53.0 ps after it. A delta FIFO's write clock arrives within 0.1 ps of its read clock, which the table gives.

===============================  ==========  ==========  ==============================
Macro clock pin                  SS (ps)     Offset      Tap in the A tree
===============================  ==========  ==========  ==============================
``u_order_bank_0`` ``clk``       300.5       −12.4       level 5 net, 48 µm away
``u_order_bank_1``               334.2       +21.4       leaf, 48 µm
``u_order_bank_2``               342.0       +29.1       leaf, 44 µm
``u_order_bank_3``               334.5       +21.7       leaf, 35 µm
``u_order_bank_4``               263.9       −49.0       leaf on a short branch, 47 µm
``u_order_bank_5``               212.1       −100.7      leaf on a short branch, 44 µm
``u_order_bank_6``               253.4       −59.4       leaf on a short branch, 61 µm
``u_order_bank_7``               358.3       +45.4       leaf, 58 µm
``u_level_bank_0``               336.6       +23.7       leaf, 34 µm
``u_level_bank_1``               335.2       +22.3       leaf, 44 µm
``u_level_bank_2``               314.1       +1.3        leaf, 56 µm
``u_level_bank_3``               283.0       −29.8       leaf, 56 µm
``u_class_key``                  302.2       −10.7       leaf, 13 µm
``u_class_state``                300.9       −11.9       leaf, 22 µm
``u_ref_bitmap_0``               336.5       +23.7       leaf, 49 µm
``u_ref_bitmap_1``               267.0       −45.9       leaf, 4 µm
``u_delta_fifo_0`` both clocks   307.4       −5.5        leaf, 20 µm
``u_delta_fifo_1`` both clocks   322.5       +9.6        leaf, 13 µm
``u_delta_fifo_2`` both clocks   355.7       +42.8       leaf, 7 µm
``u_delta_fifo_3`` both clocks   365.9       +53.0       leaf, 43 µm
``u_in_fifo`` ``rclk``           358.2       +45.3       leaf, 8 µm
``u_in_fifo`` ``wclk``           140.1       +18.6       ``gw_clk`` level 2 net, 6 µm
===============================  ==========  ==========  ==============================

No rule set these arrivals. Each macro was hung on the nearest net of the tree, through one BUFx6f beside that net's driver, which drove the wire to the macro. Two causes make the spread. The nearest net was a leaf of a branch one or two levels shorter than the rest for order banks 4 to 6 and bitmap 1, which put them 46 to 101 ps early. The buffer then drove up to 61 µm of wire and two or one clock pins of 25 fF, which added 20 to 60 ps with the distance and put the far ones (order bank 7, delta FIFOs 2 and 3, the input FIFO's read clock) 43 to 53 ps late.

Every late macro input needed hold delay at FF, since a macro input needs 50 ps of hold and the registers that drive it are clocked earlier. The A layout of release 1.4 held 6,526 hold buffers, 7.7% of its 84,801 cells, and that of the mended RTL holds 6,567 of 84,079 (run record RTL mends, layouts and sign-off). On the layout of release 1.4, traced forward through buffers to the first pin that is not a buffer input, 5,305 of them serve scan inputs, 715 macro inputs, 423 logic, and 83 more than one of these. On the worst path of both steppings, from ``delta_ready`` to ``ren_in`` of ``u_delta_fifo_0``, hold repair put two HB cells (208 ps at SS) on the net that the port shares with the emitter's registers and two more buffers (86 ps) behind the input buffer, because the port's earliest arrival counts from the register mean. That path arrives at 1,372 ps against a required time of 1,398 ps at 1219 ps.

Worst setup slack at SS by the unit of the endpoint, A at 1219 ps: delta FIFO read pins +25.5 ps, level bank inputs +75.4, ingress +87.8, class shift +88.6, level updater +94.1, delta emitter +109.1, order bank inputs +122.7, merge engines +125.2.

Plan of the C stepping
~~~~~~~~~~~~~~~~~~~~~~

The C stepping takes the A slot, so its register trees keep the A insertion: the mean register arrival must lie within 10 ps of A's at SS and at FF, 312.9 ps and 183.6 ps on ``clk`` and 121.5 ps and 70.1 ps on ``gw_clk``. The chip then clocks the slot without rebalancing. The skew bound of the tree stays at 40 ps, which the sign-off's port skew limit of 5% of the period (55.6 ps at 1111 ps) covers. The root and the gates stand as in A.

Each macro clock pin then gets its own arrival. Moving a pin's clock later by d at SS adds d to the setup slack of the paths that it captures, and takes d from the setup slack of the paths that it launches and from the hold slack of the paths that it captures, about 0.6 d at FF. The table gives the worst slack of each macro group in the A layout, moved to an offset of 0 and to 1111 ps, with the aim that follows. These moved figures come from the earlier report on the layout tool's own extraction. A path inside the block loses 105 ps at 1111 ps (108 ps of period, less 3 ps of uncertainty). A path from a port loses only the part of the period that its budget leaves, 56 ps on the east edge and 62 ps on the west edge.

======================  ================  ================  ======  =================================================
Macro group             Launch at 0       Capture at 0      Aim     Reason
======================  ================  ================  ======  =================================================
Order banks             +40 ps            −17 ps            0       the two halves of the merge loop, each near 0
Level banks             +571              −52               0       FF hold of the inputs is +24 to +42 ps at 0
Class key               −31               +364              −40     the class read launches class shift's add-and-clamp
Class state             +512              +121              0       no path near its limit
Reference bitmaps       +49               +51               0       balanced
Delta FIFO read clock   +495              −24 (A's path)    0       latest arrival that needs no hold delay
Delta FIFO write clock  none              +103              0       shares the read clock's buffers
Input FIFO read clock   +531              +200              −30     FF hold 8 ps short at 0
Input FIFO write clock  none              +2,070            −20     FF hold 5 ps short at 0, on ``gw_clk``
======================  ================  ================  ======  =================================================

The order banks take part in the merge loop. The first half runs from the bank's read data to the pointer register and the second from that register through the bank arbiter to the address pins, so the bank clock is launch for one half and capture for the other. In the A layout at an offset of 0 the halves would keep +40 ps and −17 ps at 1111 ps, about 23 ps between them, and they would balance at about +30 ps. Those figures carry the A repair, which had fitted each bank's paths to its own arrival, from −101 to +45 ps. With the registers and the banks at one arrival the repair of C fits both halves to it, so the banks are clocked at the register mean. The C layout keeps +71.8 ps on the read half and +41.0 ps on the address half, over bank offsets of −17.5 to +17.8 ps.

The level banks' read data has over 500 ps to spare, and their address comes from level updater registers. The capture figure of −52 ps comes from bank 2, whose address in A carried hold delay that its late neighbours had made necessary. At FF the address pins of C keep +24 to +42 ps of hold at an offset of 0 before repair, so a later clock would soon need hold delay on the same pins. They are clocked at the register mean, and in the C layout their inputs keep over +200 ps.

The class key is read in every cycle of a burst, and its read data feeds the add and clamp of class shift, which has about −31 ps at 1111 ps with the key at the register mean. Its inputs, written by ingress, have over 350 ps. Clocked 40 ps early, both sides keep room, and the hold of its inputs improves.

The delta FIFO read side is set by its hold deficit. Its read pins are driven by the ``delta_ready`` port and by the emitter's registers, whose earliest arrival counts from the register mean. Clocked near the register mean, the read pins keep +19 to +62 ps of hold at FF before repair, so they need no hold delay up to about +10 ps, and a later arrival puts hold buffers onto the port path as in A. An earlier one costs the port path setup. The read side is therefore clocked at the register mean, which takes the 294 ps of hold buffers off the worst path of A. The write side has over 100 ps of setup on its inputs and shares the read side's buffers.

The input FIFO's read side has 200 ps of setup on its inputs and missed hold by 8 ps at FF with its clock at the register mean, so it is clocked 30 ps early at SS, about 18 ps at FF. Its write side on ``gw_clk`` missed hold by 5 ps and is clocked 20 ps early.

One arrival for all macros cannot serve both the class key, which wants an early clock for the reads it launches, and the order banks, whose loop wants the register mean. Neither wants the late arrivals that hold delay must then make up.

The macro clocks do not set the ceiling of C alone. At 1111 ps the register paths of ingress, class shift and the level updater start 22 to 32 ps short in the A netlist, and no macro arrival reaches them. They are closed by sizing and threshold voltage within the 28% SLVT limit, and they are the worst paths of the C layout.

How the C tree is built
~~~~~~~~~~~~~~~~~~~~~~~

The C stepping starts from the final A database. The frozen logic check allows only sizes, buffers, inverter pairs, cloned gates and swapped pins against the A layout, and the A repair rebuilt 1,617 gates, so a placement of the synthesized netlist would differ from A in those cones. All 11,173 buffers of the A layout (the clock tree, the macro clock buffers, hold, repair and port buffers) are removed, which leaves the chains in the A order. The taps are fixed where they stand, and the other cells are placed again at 1111 ps. Every repair of C keeps the logic as it is.

The register tree is built with the A stepping's settings and BUFx16f added to its buffers. On the first C placement the buffers of A alone, up to BUFx12f, gave a tree of 8 to 10 levels with 26 ps more insertion than A's 7 to 8 levels, and BUFx16f brought the builder's own estimate back to 312 to 334 ps against A's 315 to 335 ps. The ``gw_clk`` tree comes out a level longer or shorter with the placement. Its estimate on placement parasitics comes within 2 ps of the extracted figure, so buffers between the ``gw_clk`` pin and its root buffer bring its mean to the extracted mean of the A tree, 118.9 ps on the present RTL. The ``clk`` aim is the extracted mean of the A tree plus the 9 ps by which C's estimate has run over its extracted figure, 311.7 ps, and root buffers are added on the same rule. Until the RTL mends the builder's C tree alone matched A's (302.7 against 308.0 ps extracted), and on the mended RTL one root buffer brought it to A's. On the present RTL A's tree reaches 302.7 ps extracted, 18 ps earlier than before, while C's alone reaches 328.5 ps, later than the aim, so it takes no root buffer and misses the 10 ps match by about 16 ps at SS (an open item of the sign-off, ``c_clock_insertion``). A's estimate at the tree stage was 302.7 ps and lost 27 ps to extraction, and C's was 303.5 ps and lost 3 ps. Neither A's own buffers, nor BUFx24 on the trunk, nor sink clusters of at most 16 registers brought C within 4 ps of its tree from the plan's buffers.

Each macro group is then hung on the tree at its aim. The candidates are the nets driven by tree buffers down from the clock pin through buffers only, so never behind a gate, within 100 µm of the macro's clock pins, or 160 µm when none reaches the aim. Each macro gets two BUFx6f of its own, one beside the driver of the chosen net, which drives the long wire, and one beside the macro's pin edge, which drives its clock pins. A single buffer at the tap gave 134 ps of slew and 90 ps of wire delay on placement parasitics at a delta FIFO 54 µm away. The two clocks of a register file share the pair when they share an aim. The nets are tried in the order of their expected arrival at the pins, which adds to the arrival at the net's driver a delay for the pair that is fitted to the distance over the hangs made so far, with 0.1 ps per µm added against long wires. Up to four nets are tried, and the first within 10 ps of the aim, or else the nearest to it, is kept. Timing repair follows, as in A.

Every aim was met within 10 ps at the tree stage, on placement parasitics. On the C layout of commit e63a2d6, ``make clock-arrivals`` at commit ef84c24 gives these offsets.

================================  ==============  ===============  ======
Macro clock pin, C                SS (ps)         Offset (ps)      Aim
================================  ==============  ===============  ======
Order banks 0 to 7                288.2 to 323.5  −17.5 to +17.8   0
Level banks 0 to 3                297.0 to 314.5  −8.6 to +8.9     0
``u_class_key``                   268.4           −37.2            −40
``u_class_state``                 305.3           −0.4             0
Reference bitmaps 0 and 1         288.5, 305.6    −17.2, 0.0       0
Delta FIFOs 0 to 3, both clocks   294.3 to 316.7  −11.3 to +11.0   0
``u_in_fifo`` ``rclk``            263.9           −41.7            −30
``u_in_fifo`` ``wclk``            112.2           −13.4            −20
================================  ==============  ===============  ======

The registers on ``clk`` arrive at 289.3, 305.6 and 331.8 ps (minimum, mean, maximum) at SS and at 176.8, 187.8 and 212.6 ps at FF, 7.3 ps before and 4.2 ps after A's means. Those on ``gw_clk`` arrive at 125.7 ps at SS and 73.6 ps at FF on average, 4.2 ps and 3.5 ps after A's. The C layout holds 6,269 hold buffers (5,652 on scan inputs, 198 on macro inputs, 390 on logic, 29 on more than one) against 6,526 in A, in 84,413 cells against 84,801. The hold buffers on macro inputs fell from 715 to 198. Those on scan inputs did not fall, because the chains keep the A order on a new placement. The worst setup slack at SS and 1111 ps by unit, as ``make clock-arrivals`` gives it, is +30.2 ps in ingress, +37.6 in the level updater, +41.0 at the order bank inputs, +45.7 in class shift, +49.1 in the merge engines, +56.2 in the delta emitter and +87.1 at the delta FIFO read pins, whose worst path no longer carries hold buffers. The report extracts and times the layout as the sign-off does, and it equals the sign-off at the same endpoints. The sign-off figures of C are in the README and in run record C stepping.

Plan of the D stepping
~~~~~~~~~~~~~~~~~~~~~~

The D stepping clocks each macro only in the cycles where it is accessed. Each of the 26 macro clock
pins gets an integrated clock gate, enabled by the pin's own access enable (``ce`` of a 256x64 or
64x256 macro, ``we`` for a register file's write clock, ``re`` for its read clock) and with
``scan_en`` on its test enable, so that scan shift clocks every macro as in A. The macro keeps its own
enable pin, so its read and write rules are those of the frozen wrapper. The change is a patch to the
three wrappers and to the top, which make applies to a copy of the frozen RTL (``make rtl-d``).

A gate drives its macro pin of 25 fF. An ICGx1 there would give about 385 ps of transition at SS
against the macro's 227 ps, so each gate is sized for its pin, from ICGx4 to ICGx8DC, and placed
beside it. The gate's own delay, 31 to 52 ps at SS, is then partly made up by the A clock buffer of
the macro, which keeps its place and footprint and now drives the wire to the gate instead of the
pin, about 13 ps faster. Each pin must keep its A arrival, within 10 ps at SS, and at FF no later than
in A and at most 10 ps earlier, because A's hold repair left the macro inputs only a few ps. Where a
pin is later at FF, FF hold repair of the macro inputs runs again within the ECO budget. The gates
and the buffer are therefore sized and given a threshold voltage on the routed wires, and a macro
still more than 8 ps late at SS has its buffer moved to an earlier net of its own clock's tree within
10 µm, or grown to BUFx12f in place. The three top levels of the tree are never touched, because
routing one of them again made every other macro on ``clk`` 3 to 5 ps later. A register file whose
two clock pins share one buffer gets a gate on each pin behind that buffer, so that both keep their
arrival.

An integrated clock gate checks its enable against its own clock pin, which the clock reaches
earlier than the macro pin by the gate's delay. Each enable path therefore costs the gate's delay
plus its setup less the macro's own setup of 50 ps, 50 to 92 ps with these cells, whose setup at the
enable reaches 98 ps on the larger DC gates. The enable is taken
ahead of the buffers and inverters that serve only macro enable pins, which are the hold repair of
the macro inputs. On the worst A path, from ``delta_ready`` to ``ren_in`` of the four delta FIFOs,
two hold cells of 208 ps at SS feed the inverter that drives the read enables, so the read gates take
the net ahead of the hold cells through an INVx1 of their own. Taken at the macro pin, that enable
had −55 ps on placement parasitics. A macro is gated only where its enable path keeps positive slack, and all 26
do.

The saving of each group follows from the enabled edges of its pins in the sign-off's power run and
from the kit's models, which charge 1.345 pJ at each edge of a clock pin, 2.205 mW a pin on ``clk``
and 1.051 mW on ``gw_clk``. The edges are counted on the frozen RTL by ``make macro-enables``. The
power run is the workload with the market-data pauses of Delta port and FIFO (``+test=power``,
22,617 ``clk`` cycles), whose deltas are read back from the delta FIFOs after each pause. Release 1.3
took the workload itself (``+test=workload``, 22,333 cycles), which holds ``delta_ready`` high, so
every delta left through the output register and no FIFO was read. The table gives both, the power
run second.

===================================  ==========  ==================  ============  =============  ===============
Macro group                          Clock pins  Enabled edges       Ungated (mW)  Gated (mW)     Saved (mW)
===================================  ==========  ==================  ============  =============  ===============
Order banks 0 to 7                   8           4.3 to 4.9%,        17.64         0.79, 0.80     16.85, 16.84
                                                 4.3 to 4.8%
Level banks 0 to 3                   4           5.3 to 6.1%,        8.82          0.49, 0.50     8.33, 8.32
                                                 5.0 to 6.3%
``u_class_key``                      1           41.0%, 41.1%        2.21          0.90, 0.91     1.30, 1.30
``u_class_state``                    1           19.5%, 19.3%        2.21          0.43, 0.43     1.78, 1.78
Reference bitmaps 0 and 1            2           5.8%, 5.7%          4.41          0.25, 0.25     4.16, 4.16
Delta FIFO write clocks              4           8.3%, 8.2%          8.82          0.73, 0.72     8.09, 8.10
Delta FIFO read clocks               4           0, 6.6%             8.82          0.00, 0.59     8.82, 8.23
``u_in_fifo`` ``rclk`` and ``wclk``  2           4.0% and 8.4%,      3.26          0.18, 0.18     3.08, 3.08
                                                 4.0% and 8.4%
All                                  26                              56.17         3.77, 4.36     52.40, 51.81
===================================  ==========  ==================  ============  =============  ===============

The sign-off gives the 26 gates 0.06 mW on the power run, so the derived saving is 51.75 mW, and D
should draw about 36.8 mW against A's 88.55 mW. Its sign-off on the power run of commit 397f134
measures 36.62 mW, a saving of 51.93 mW. On the workload of release 1.3 the derived saving was
52.35 mW and the measured one 52.5 mW. The pauses cost D 0.57 mW, all at the delta FIFOs, whose
Liberty power rises from 1.25 to 1.84 mW, and change A, B and C by less than 0.02 mW, because the
fake models of an ungated macro charge every clock edge whether it is read or not. D's
configuration holds its power to 65 mW, a saving of at least 23.6 mW.

The D gates as built
~~~~~~~~~~~~~~~~~~~~

The table gives each gate as ``make gate-report`` reads the D layout of commit 70ffc85, extracted and
timed as the sign-off does, at SS with the enable hold at FF (ps). The tap is the net that the
macro's buffer hangs from. An inverted enable is taken through the new INVx1 (class key and the delta
FIFO read clocks), the others directly from the net ahead of the macro's hold buffers. The cost is
the gate's delay plus its setup less the macro's setup, the enable setup is the slack at the gate,
and the macro enable setup is that at the macro's own enable pin.

===============================  =======================  ====================  ========  =====  ====  =======  =======  =======
Gate                             Cell                     Tap                   Enable    Delay  Cost  Enable   Macro    Enable
                                                                                                       setup    enable   hold FF
===============================  =======================  ====================  ========  =====  ====  =======  =======  =======
``u_class_key/u_clock_gate``     ICGx8DC_ASAP7_75t_SL     clknet_leaf_22_clk    inverted  31.4   53.3  +446.7   +510.2   +145.8
``u_class_state/u_clock_gate``   ICGx8DC_ASAP7_75t_SL     clknet_leaf_23_clk    direct    32.4   64.6  +222.2   +267.7   +220.2
``u_delta_fifo_0/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_16_clk    inverted  50.5   54.0  +179.9   +18.6    +129.1
``u_delta_fifo_0/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_16_clk    direct    51.6   59.2  +605.0   +650.3   +165.2
``u_delta_fifo_1/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_38_clk    inverted  49.7   53.2  +196.4   +36.8    +117.1
``u_delta_fifo_1/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_38_clk    direct    47.8   54.9  +621.5   +669.0   +149.9
``u_delta_fifo_2/u_rclk_gate``   ICGx4_ASAP7_75t_SL       clknet_leaf_133_clk   inverted  49.9   54.9  +218.7   +63.6    +105.5
``u_delta_fifo_2/u_wclk_gate``   ICGx4_ASAP7_75t_SL       clknet_leaf_133_clk   direct    49.7   59.4  +638.2   +571.0   +132.1
``u_delta_fifo_3/u_rclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_135_clk   inverted  47.1   50.7  +225.9   +65.1    +103.4
``u_delta_fifo_3/u_wclk_gate``   ICGx5_ASAP7_75t_SL       clknet_leaf_135_clk   direct    47.1   54.5  +647.2   +567.1   +129.3
``u_in_fifo/u_rclk_gate``        ICGx8DC_ASAP7_75t_SL     clknet_leaf_157_clk   direct    33.0   54.5  +430.5   +338.4   +72.0
``u_in_fifo/u_wclk_gate``        ICGx8DC_ASAP7_75t_SL     clknet_2_0__f_gw_clk  direct    30.8   50.1  +2246.2  +2170.6  +60.0
``u_level_bank_0/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_116_clk   direct    33.1   57.3  +208.7   +73.7    +98.0
``u_level_bank_1/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_131_clk   direct    34.7   63.0  +263.4   +129.3   +99.6
``u_level_bank_2/u_clock_gate``  ICGx6p67DC_ASAP7_75t_L   clknet_leaf_15_clk    direct    48.3   78.6  +231.0   +173.8   +124.7
``u_level_bank_3/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_15_clk    direct    36.9   66.3  +159.4   +112.3   +151.8
``u_order_bank_0/u_clock_gate``  ICGx8DC_ASAP7_75t_L      clknet_leaf_10_clk    direct    42.7   90.8  +357.9   +444.2   +240.6
``u_order_bank_1/u_clock_gate``  ICGx8DC_ASAP7_75t_L      clknet_5_8__f_clk     direct    45.5   91.8  +401.3   +508.9   +201.0
``u_order_bank_2/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_115_clk   direct    39.6   56.6  +492.2   +544.2   +182.2
``u_order_bank_3/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_117_clk   direct    33.5   51.6  +589.1   +524.9   +129.8
``u_order_bank_4/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_5_clk     direct    38.2   66.8  +502.3   +450.3   +195.0
``u_order_bank_5/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_0_clk     direct    39.9   67.4  +347.5   +411.9   +247.2
``u_order_bank_6/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_0_clk     direct    41.3   71.2  +498.1   +564.8   +178.0
``u_order_bank_7/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_28_clk    direct    39.4   75.0  +635.5   +561.4   +114.8
``u_ref_bitmap_0/u_clock_gate``  ICGx6p67DC_ASAP7_75t_SL  clknet_leaf_45_clk    direct    33.8   56.9  +541.0   +467.5   +81.3
``u_ref_bitmap_1/u_clock_gate``  ICGx8DC_ASAP7_75t_SL     clknet_leaf_8_clk     direct    32.2   52.2  +482.5   +530.2   +123.3
===============================  =======================  ====================  ========  =====  ====  =======  =======  =======

On that layout, against A, 24 of the 26 pins keep their arrival within the window. Order bank 5 arrives 16.5 ps late
at SS and level bank 1 10.7 ps late, and both are listed in ``signoff/pending``: order bank 5's
buffer hangs from a leaf right under the first level of the tree, so no earlier net within reach is
allowed, and level bank 1's buffer has no room to grow. At FF seventeen pins arrive up to 12.7 ps
later than in A, and their inputs keep at least +12.8 ps of hold, so the hold repair added nothing.
The mean register arrival is 314.1 ps at SS and 184.4 ps at FF, 1.2 ps and 0.8 ps after A's, because
the leaf nets of moved buffers were routed again. The sign-off of D reads +18.6 ps of setup at SS on
A's worst path and +8.7 ps of hold at FF (run record D stepping).

On the mended RTL the same gate ECO on the new A database keeps 21 of the 26 pins within the window.
Order bank 6 arrives 21.1 ps late at SS, order bank 4 12.9 ps, reference bitmap 0 11.7 ps, the
input FIFO's write port 11.6 ps and level bank 1 11.2 ps, each with at least +25.9 ps of hold at FF,
and all five are listed in ``signoff/pending``. The gates of order banks 4 and 6 and level bank 1
are legalized 19 to 29 µm from their pins with every A cell in its place. The hold repair that
follows starts with every cell of the gated database fixed, so that it adds cells but moves and
resizes none (run record RTL mends, layouts and sign-off).

Plan of the E stepping
~~~~~~~~~~~~~~~~~~~~~~

The E stepping changes how relinks that share a source level are done, and nothing else at the ports. In A each relink reads its whole source list, so n classes that leave one level together cost n reads of that level (Relink time). In E one pass over a source level, a walk, takes the records of every class on it that has a relink pending, up to 6 destinations, and appends them to a staging list for each destination. Each staging list is then merged into its destination by a relink of that list alone. The change is a patch to a copy of the frozen RTL (``make rtl-e``), and the configuration is ``riser_pre_e`` at 1176 ps.

Walks
^^^^^

A walk runs in a walk unit beside merge engine 0, which shares that engine's order bank port. Engine 0 takes no job while a walk runs. At most one walk, with its staging lists, is in flight in the block.

The dispatcher starts a walk instead of a relink when the class found by the relink scan has its orders on a level, is not known to be empty (``zero`` clear), the walk unit is free and engine 0 is idle. Otherwise the class gets A's relink as before, on any idle engine. A class whose source level is the source of the walk in flight, or whose staging lists are not yet merged, waits, so that the classes a walk left behind go to the next walk and not to relinks that each read the whole level again. A walk locks its source level from dispatch to the end of its pass. It takes no lock on its destinations.

The pass reads the source list from its head, for its count, always going on to the next pointer of the record just read. Each record's class is looked up in the relink state in the cycle after its data arrives, and the record is classified one cycle later. The next read is issued in the same cycle as the lookup, so the class never decides the next read address (Riser-PRE design review, DR-E3).

A class is decided at its first record in the pass, and its later records follow that decision. A 256-bit seen register, cleared when the walk is dispatched, marks the classes met so far. At its first record a class is taken when it has a pending relink, no job in flight, a target other than the source level, and a staging list for its target: an existing list of the same target, or a free one. A staging list has as its target a level of the same instrument and side, or the parked list of one class. At most 4 of the 6 staging lists of a walk have a parked target (Merging buffer of the E stepping). A class that is not taken keeps its records in the source and its pending bit. Taking a class clears its pending bit, sets its in-flight bit and writes its target into ``cur``, which thus holds the destination the walk chose. A move of the class during the walk only sets ``tgt`` and the pending bit again, and the class gets a later relink from that destination.

The take writes ``cur`` through the shared bus of the list fields (Relink state). When a class creation or a relink completion uses that bus in the same cycle, the take waits one cycle. A move of a class that lands in the cycle its record is looked up is passed into the lookup, and the lookup is repeated in every cycle that the decision waits, so that a take never clears a pending bit that a later move set.

At the end of the pass the walk unit writes the new source descriptor, with the records that stayed, and the source lock is released. The seen register then keeps only the classes taken, which stay in flight until every staging list of the walk has been merged, when their in-flight bits are cleared together.

Staging lists and writes of a walk
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each staging list holds its target, head, tail, order count and total quantity, and the low 53 bits of its tail record. The records that stay in the source form a list of the same kind. Records keep their source order within each list, so every staging list is in stamp order.

A record is linked lazily, as A's relink links kept records. When the record classified is not the successor in the source of the tail of its own list, the tail record is written with the new record as its next pointer, from the held tail word. Otherwise the source link already serves and nothing is written. The new record then becomes the tail. The next pointer of a tail is not used, because every list is walked for its count. A pass therefore reads each source record once and writes at most one record for each change of list from one record to the next. A read step takes 2 cycles, and 3 when a write goes before the next read.

Merges of the staging lists
^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the pass the level updater dispatches one relink for each staging list in the order of the lists, on any idle engine, ahead of new relinks and walks and after requests and the consume. Its source is the staging list, with every record moving, and its target the level or parked list of that staging list, which it locks and reads as a relink does. A merge into an empty level or into a parked list (always empty, since its class had every order on the source) reads nothing: the staging list becomes the target list, with its head, tail, count and total. A merge into a level with orders interleaves the staging list into it by stamp as A's relink does, reading both lists. At completion the target descriptor is written, and a parked target enters its new head and tail in the merging buffer as a relink to a parked list does in A. No class's ``cur`` is written at a merge, because the take already wrote it.

A walk that takes one class and finds its target empty reads each of its records once, as A's relink into an empty level does (Riser-PRE design review, DR-E4). Into a level with orders it reads the class's records once more in the merge. Relinks of classes alone on their level keep running on the other engines while the walk unit is busy.

Merging buffer of the E stepping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A merge into a parked list completes in a few cycles, so the parked staging lists of one walk can complete together. Each needs a merging buffer entry for its head and tail. The 16 entries cover 12 for the jobs in flight and the fills of one execution (Merging buffer and other traffic), which leaves 4, so a walk has at most 4 parked staging lists and its completions never wait for an entry while bursts run (Riser-PRE design review, DR-E5). A class whose parked target would be the fifth is not taken and goes to a later walk.

Cells of the E stepping
^^^^^^^^^^^^^^^^^^^^^^^

The frozen core allows E 65% utilization of cells and macros, 14,730 µm² of cell outlines, 2.5 points and about 1,110 µm² over A's stop of 62.5% (Riser-PRE design review, DR-E2). E's netlist of the present RTL needs 64.6%, 14,546.7 µm², 1,210 µm² more than A's. The walk adds these registers.

==============================================  =========
Part                                            Flops
==============================================  =========
6 staging lists (9 + 11 + 11 + 12 + 24 + 53)    720
list of the records that stay                   111
seen register                                   256
walk pipeline, write register, control          about 250
level updater, walk source and staged dispatch  about 300
==============================================  =========

The logic beside them is mostly the 15-bit lookup of the relink state by class, a 256-way multiplexer, and the adders and selects of each list. A first synthesis with 8 staging lists needed 59.1% of the core, over the stop. The worst case is set by the 4 parked lists (Wait of an execution in the E stepping), so the walk keeps 6 lists, which leaves that bound as it was. Synthesis of the patched copy at 1176 ps then gave 11,950.9 µm² of cell outlines, 58.7% of the frozen core and 1,248 µm² more than A. The patch on the present RTL gives 12,021.7 µm², 58.9%, and 1,246 µm² more than A's 10,776.1 µm².

Wait of an execution in the E stepping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An execution still waits until no class of its instrument has a relink pending or in flight (Executions). For the bench case of 256 one-order classes that leave one level together (Relink time), the first walk starts at the first move of the burst and meets the classes in stamp order while the burst moves one class a cycle, so most classes have moved by the time their record is read. Its pass reads 256 records in about 520 cycles, and its staging list goes into an empty level without reads. The classes whose record was read before their move go to a second walk, which reads only the records left and merges them into the now occupied level. The goal is at most 2,000 cycles between the acceptance of the execution and the start of its consume (``FIGURE wide_level_wait``). The bench case ``+test=wide_level`` measured 1,780 cycles from the transfer of the execution to its first delta on the patched RTL of commit 0783c44, against 101,344 in A. Its case of 40 classes of one level (1 to 8 orders each, 188 records) leaving for 14 parked lists and 26 levels, 6 of them occupied, waited 1,920 cycles against 5,560 derived from the walk rules and 8,381 in A, and its case of 96 classes each alone on its level took 573 cycles against 530 in A.

The worst case is bounded over every spread of the 2,048 orders among the 256 classes of one level and every assignment of destinations. A walk reads every record left on the source, and takes every class it meets whose destination fits its 6 staging lists, of which at most 4 are parked lists. Distinct level destinations are at most the 31 other slots of the window, so the walks are most numerous when every class leaves the window for a parked list of its own. Each walk then takes 4 classes, and the 256 classes take 64 walks. The reads are largest when the 252 classes taken first have one order each and the last 4 hold the other 1,796. Walk w (from 0) then reads 2,048 − 4w records, 123,008 in all, and the merges read nothing, since every destination is a parked list. A walk whose taken records lie between records that stay writes at most two records for each record taken, 8 a walk here. At 2.06 cycles a read (Merge engines) and about 30 cycles a walk for its dispatch, completion and four merges, the bound is about 256,000 cycles, 0.30 ms at 1176 ps, against about 1,080,000 cycles in A. When every class instead leaves for a level or parked list of its own with 31 of them levels, the walks number 57 and read 108,841 records. The bound of 100,000 cycles in the plan needs at least 11 destinations a walk at 2.06 cycles a read, and 13 at 2.4, all of which may be parked lists, with a merging buffer of 12 + 13 = 25 entries. Nine more parked staging lists and nine more buffer entries cost about 630 µm² of flops (1,080 and 648 SDFHx1) beyond the synthesized design, which already takes 1,248 µm² of the 1,360 µm² allowed (Cells of the E stepping), so the design keeps 6 and 4 and the miss is listed.

Power grid
----------

The standard-cell rows are powered by M1 rails, with M2 rails over them. VDD and VSS straps run vertically on M9, 0.8 µm wide and 9 µm apart per net, and via stacks join every rail to the M9 straps of its net that cross it. A rail runs at most half a pitch past the last strap of its net, and at most 30% over the pitch between two. Straps of opposite nets stand at least 2.2 µm apart. The block pins are the M9 straps.

Over the rows, M8 carries horizontal straps of 0.08 µm, 27 µm apart per net. Each lies midway between a rail of its own net and the next rail of the other net, clear of the via stacks of both, and is joined only to M9. An M8 strap over a rail would cut the via stacks of that rail and of the rails beside it from the M9 straps, and the power grid generator cannot repair the channel that this leaves. Every connection uses a cut pitch of 0.114 µm, because V8 vias at a smaller pitch break the rules of the deck. The via stacks from the rails and from the macro pins take at most four columns of cuts, because wider stacks break the width rules of the deck on M5 and M7.

The macros have their VDD and VSS pins as horizontal M4 stripes across their width. A strap of each net lies wholly over the pins of every macro, and a strap that would cross the side of a macro is moved until it does. Via stacks join the M4 pins to the M9 straps above them.

A register file draws about 5 mW through 18 stripes of each net, 0.096 µm wide and 8.2 µm long. Fed from the M9 straps over it at one point a stripe, through stacks with a single V5 cut, its drop split about evenly between the stacks and the stripes. An M8 strap therefore lies over each stripe of a register file, joined to every M9 strap of its net that crosses it and down to the stripe by three stacks 2 µm apart, so that each stripe is fed at three points.

In the dense logic between the order bank rows, M9 straps of each net 27 µm apart left an estimated 50 mV of drop, and 13.5 µm about 20 mV, which sets the 9 µm pitch.

Static IR drop must stay within 2% on each net. The sign-off judges power and IR drop at the typical corner, TT, 0.7 V and 25 C, so the limit is 14 mV, against 12.6 mV if it were taken at the SS supply of 0.63 V. The block has no level below it, and the whole 2% is its own, measured from its M9 pins.

The sign-off computes the drop from the power of each instance that its power check finds on the power run (``+test=power``, the workload with market-data pauses) of the routed netlist. The power of a macro there has two parts. The first is the Liberty power of the macro at the activity of the run. The kit's fake SRAM models charge 1.345 pJ at each edge of every clock pin, whether the macro is accessed or not, so this part hardly varies: 2.34 mW for each fakeram_256x64 and fakeram7_64x256, 4.54 mW for each delta FIFO regfile, which has both its clock pins on ``clk``, and 3.39 mW for the input FIFO, whose write clock is ``gw_clk``, with 0.13 mW of leakage in each. The second part is the planning figure, 1.2 mW for each 256x64 and 64x256 macro and 0.6 mW for each 64x64, 22.2 mW in all, which the sign-off limits add to every instance. At 1219 ps the block draws 88.5 mW on the power run of commit 397f134, of which the macros draw 81.1 mW (58.9 mW from Liberty and 22.2 mW planned), and the drop is computed with 3.54 mW for each order bank and 5.14 mW for each delta FIFO regfile. At 1176 ps the block draws 90.9 mW, of which the macros draw 83.2 mW. The macro figures rest on the fake models and are estimates.

The D stepping clocks each macro only when it is accessed (Clock tree, Plan of the D stepping). Its sign-off on the power run of commit 397f134 finds 36.6 mW at 1219 ps, of which the macros draw 29.3 mW (7.1 mW from Liberty and the 22.2 mW planned), against the derived 36.8 mW. The drop is then 0.43% (3.04 mV) on VDD and 0.35% on VSS. On the workload of release 1.3, which read no delta FIFO, D drew 36.1 mW, and A, B and C the same as on the power run to 0.02 mW.

The sign-off of commit 534cea2, before the register file straps were added, found 2.19% (15.3 mV) on VDD at the delta FIFO regfiles and 1.15% on VSS at 1219 ps, and 2.26% on VDD at 1176 ps (run record Fourth whole sign-off, A and B steppings). With the straps, the sign-off of commit 0704c18 found 0.64% (4.46 mV) on VDD at the same regfiles and 0.50% on VSS at 1219 ps, and 0.66% and 0.52% at 1176 ps (run record Fifth whole sign-off, register file grid, A and B steppings).

At placement the flow's own analysis estimated a worst static drop of 1.49% on VDD and 1.63% on VSS, at the typical corner with default activity, fed from the M9 pins (run record Power grid and placement repair). It gives each macro only the planned part of its power, 22.2 mW in all, without the 58.9 mW from Liberty, so it reads less drop at the macros than the sign-off. It is an estimate, not the sign-off's ir check, which that run did not include.
