Riser-PRE interface
===================

Riser-PRE keeps the pegged orders of 16 instruments and reprices them when the best bid or offer of their instrument moves. This document states what is seen at the ports of ``riser_pre``: the transfers, the field layout of every word, the response to every request, and the order of events wherever requests meet on one instrument, list or memory. The internal structure is in the Riser-PRE specification.

Ports
-----

Every data port is valid/ready. A transfer takes place on a rising edge of the port's clock at which valid and ready are both high. A sender holds valid and data until the transfer. A ready may fall without a transfer.

================  =====  =========  =======  ==============================================
Port              Dir    Width      Clock    Use
================  =====  =========  =======  ==============================================
``clk``           in     1                   main clock, 820 MHz (A stepping), 850 MHz (B)
``rst_n``         in     1                   main reset, active low
``gw_clk``        in     1                   gateway clock, 390.625 MHz, asynchronous
``gw_rst_n``      in     1                   gateway reset, active low
``bbo_valid``     in     1          clk      best bid and offer update
``bbo_ready``     out    1          clk
``bbo_data``      in     64         clk
``exe_valid``     in     1          clk      execution against one pegged level
``exe_ready``     out    1          clk      low while an execution is held (Executions)
``exe_data``      in     64         clk
``ord_valid``     in     1          gw_clk   order and configuration stream
``ord_ready``     out    1          gw_clk
``ord_data``      in     64         gw_clk
``delta_valid``   out    1          clk      book changes, two deltas a beat
``delta_ready``   in     1          clk
``delta_data``    out    256        clk
``scan_en``       in     1                   scan shift enable, low in functional mode
``scan_mode``     in     1                   scan mode, low in functional mode
``scan_in``       in     16                  scan chain inputs (15 on ``clk``, bit 15 on ``gw_clk``)
``scan_out``      out    16                  scan chain outputs
================  =====  =========  =======  ==============================================

In functional mode ``scan_en`` and ``scan_mode`` must be held low.

Prices and levels
-----------------

A price is a 16-bit unsigned number of price units. Each instrument has a tick of 2\ :sup:`k` price units, with the tick shift k from 0 to 7, and a window base for each side. The level slot of price p on side s is (p - base) shifted right by k, computed as a signed number. The price is in the window when its slot lies from 0 to 31. The window of one side thus covers 32 ticks from its base. Prices, bases and caps must be multiples of the tick.

A pegged order belongs to a class, the set of orders that share instrument, side, reference, offset and cap. The reference value of a class is taken from the best prices of its instrument:

=================  ==========================  ==========================
Reference          Buy class                   Sell class
=================  ==========================  ==========================
0, primary         bid                         offer
1, market          offer                       bid
2, midpoint        (bid + offer) / 2, rounded  (bid + offer) / 2, rounded
                   down to a tick              up to a tick
=================  ==========================  ==========================

The reference is valid when every best price that it uses is valid. The unclamped price is the reference value plus the offset times the tick. The price of the class is the unclamped price limited by the cap (at most the cap for a buy class, at least the cap for a sell class) and then limited to the range 0 to 65535. A class is at its cap when the unclamped price is at or beyond the cap.

A class is in the book when its reference is valid and its price is in the window. Otherwise it is parked: its orders are kept, in arrival order, but they cannot be executed and market data does not see them. The price of a class is never stored; it is always computed from the current best prices, so a parked class returns to the book by itself when its price comes back into the window.

After ``rst_n`` every best price is invalid, every window base is 0, every tick shift is 0, and every instrument is disabled.

Arrival stamps
--------------

Each order carries the 32-bit arrival stamp given to its packet at the gateway's Ethernet MAC, in units of 10 ns (the stamping resolution of an FPGA MAC described in "Sniffer for real-time Ethernet networks", results section). Stamps are compared modulo 2\ :sup:`32`: stamp a is earlier than stamp b when (b - a) modulo 2\ :sup:`32` lies from 1 to 2\ :sup:`31` - 1. The comparison is therefore correct for orders that rest less than 2\ :sup:`31` x 10 ns, about 21.47 s, apart. The gateway must cancel and re-add a pegged order that would rest longer than that, since the engine cannot detect the wrap.

Within a level, orders are kept in time priority. When the orders of a class join a level, they are merged into its queue by stamp, and an order already at the level comes first when two stamps are equal. A new order is placed at the tail of its class's queue, so the gateway must send adds in stamp order.

Best price updates
------------------

===========  =====================================
Bits         Field
===========  =====================================
15:0         bid price
31:16        offer price
32           bid valid
33           offer valid
39:36        instrument
other        ignored
===========  =====================================

An update replaces the best bid and offer of its instrument, with their valid flags. Updates of one instrument that have not been applied yet are conflated: only the latest is applied, and every move is computed from the last applied prices to the new ones. Updates of different instruments are independent.

Applying an update reprices every class of the instrument whose reference value or reference validity changed. A class whose price or book membership changes gives one move delta. A class that stays parked gives none.

Executions
----------

===========  =====================================
Bits         Field
===========  =====================================
15:0         price of the level
28:16        quantity, 1 to 8191
32           side of the resting orders (0 buy, 1 sell)
39:36        instrument
other        ignored
===========  =====================================

An execution fills the orders at the level of its price and side, from the head of the queue, each order by the smaller of its quantity and what remains of the execution. Each filled order gives a fill delta; an order filled completely leaves the book. The execution ends with an execution delta that gives the executed and the unfilled quantity. An execution at an empty level gives only the execution delta, with nothing executed. An execution whose price lies outside the window, or whose quantity is 0, is rejected.

The engine holds one execution at a time. ``exe_ready`` is low for every instrument from the cycle after an execution is accepted until its execution delta or reject is placed, and also while the 16 entries that hold class total changes for write-back are all in use. Before its fills, an execution waits until every relink of its instrument has finished (Order of events), and this wait sets how long ``exe_ready`` can stay low. It depends on:

- the classes of the instrument with a relink pending or running, 256 at most,
- the orders that each relink reads at about 2 cycles each, which are every order of the level that its class leaves and the orders of its new level up to the place of its last order, at most the 2,048 orders of the engine,
- whether the relinks share a level, because relinks of one level run one after the other.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Relinks waited for
     - ``exe_ready`` low, cycles
     - At 1219 ps (A)
     - At 1176 ps (B)
   * - 256 classes of one order each, moved together from one level (bench case ``+test=wide_level``, measured)
     - 101,472
     - 123.7 µs
     - 119.3 µs
   * - 256 classes of 8 orders each, all 2,048 orders of the engine, on one level and moved together, each class with stamps later than those of the classes relinked before it
     - about 1,080,000
     - 1.32 ms
     - 1.27 ms
   * - Bound at any rate of best price updates, every read slowed to 2.4 cycles by relinks of other instruments and every class state access of the execution waiting its longest
     - about 1,400,000
     - 1.71 ms
     - 1.65 ms

The second row is 524,288 relink reads at the 2.06 cycles a read that the bench case measured. The relinks of other instruments on the other merge engines can slow each read to about 2.4 cycles, but they need orders outside the level, so the level then holds fewer, and about 1,260,000 cycles bound the relinks of every case. The derivation is in the Riser-PRE specification (Relink time).

The rest of the bound comes from the class state memory, which repricing shares with the execution (Throughput and latency), and it holds however fast best price updates arrive. A read of a parked list waits at most 5 cycles, so each of the up to 256 relinks adds at most 5. A relink on a parked list whose class has a change waiting for write-back waits for at most 16 write-backs of at most 12 cycles each, 192 cycles. A fill that needs a new entry while all 16 are in use waits for one write-back, whose instrument's bursts are held back meanwhile. The bursts in flight hold at most the 256 classes of the engine, at one class a cycle less one in 5, so that write-back ends within about 350 cycles, and an execution fills at most 256 classes. Over one execution this adds at most 256 x (5 + 192) + 256 x 350, about 140,000 cycles. The wait for the instrument lock before the relinks, which lasts at most one burst of the instrument and one add or cancel, and the fills after them add a few thousand cycles at most. The book partition must be able to hold back the executions of all 16 instruments for as long as the bound.

In the E stepping one pass over a shared level takes the orders of every class on it that has a relink pending, for up to 6 destinations, and each destination is then merged once. The waits of the same cases are then as below, at 1176 ps. The derivation is in the Riser-PRE specification (Plan of the E stepping). The figures come from the bench on its patched RTL, in the E sign-off's bench run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Relinks waited for, E stepping
     - ``exe_ready`` low, cycles
     - At 1176 ps (E)
     - A, cycles
   * - 256 classes of one order each, moved together from one level (``+test=wide_level``, measured, commit 0783c44)
     - 1,780
     - 2.1 µs
     - 101,344
   * - 40 classes of 1 to 8 orders on one level, leaving for 26 levels and 14 parked lists (``+test=wide_level``, measured)
     - 1,920
     - 2.3 µs
     - 8,381
   * - Bound, 256 classes of one level each leaving for a parked list of its own, 252 of them with one order
     - about 256,000
     - 0.30 ms
     - about 1,080,000

The class state waits of the A bound add at most about 140,000 cycles to the E bound as well.


Gateway packets
---------------

A packet is one or two words. Bits 63:60 of its first word give the opcode, and bits 55:40 of the first word carry a tag that the gateway chooses and that comes back in the packet's response.

Add (opcode 1, two words):

=====  ===========  =================================================
Word   Bits         Field
=====  ===========  =================================================
0      15:0         cap price
0      23:16        offset in ticks, signed
0      25:24        reference (0 primary, 1 market, 2 midpoint)
0      32           side (0 buy, 1 sell)
0      39:36        instrument
0      55:40        tag
1      31:0         arrival stamp
1      44:32        quantity, 1 to 8191
=====  ===========  =================================================

Cancel (opcode 2, one word):

===========  =====================================
Bits         Field
===========  =====================================
10:0         order record, as given in the add delta
23:16        class, as given in the add delta
39:36        instrument
55:40        tag
===========  =====================================

Configuration (opcode 3, one word):

===========  =========================================================
Bits         Field
===========  =========================================================
15:0         value: window base (item 0), tick shift in bits 2:0 (item 1),
             enable in bit 0 (item 2)
32           side, for item 0
39:36        instrument
55:40        tag
59:56        item: 0 window base, 1 tick shift, 2 enable
===========  =========================================================

Other bits of these words are ignored. Every other opcode is a one-word packet that is rejected.

An add finds the class of its key or creates it, takes a free order record and places the order at the tail of its class's queue. The add delta returns the class and the record, which a cancel must name. An add is rejected when the instrument is disabled, the reference is 3, the quantity is 0, the class table has no free slot for a new key, or no order record is free. The engine holds 256 classes and 2,048 order records.

A cancel removes the named record when it is an order of the named class and the class belongs to the named instrument, and is rejected otherwise.

When several reasons apply to one add, the lowest-numbered one is given. A record freed by a cancel is free for the packets after that cancel, and a record freed by a fill is free once the execution delta of its execution has been placed.

A window base change takes effect as a repricing of the instrument's classes on that side, with move deltas for every class whose book membership changes. Prices do not change. The configuration delta of a window base or tick shift change may come before, among or after the moves of its repricing, and among the deltas of a later execution of the instrument. A tick shift change is rejected while the instrument has any class. An enable change takes effect at once for later adds; disabling an instrument leaves its resting orders in the book.

A class whose last order has left is released some time later, when the engine has a free cycle for it, and no delta reports the release. Until then it counts as a class of its instrument and holds its slot of the class table. A tick shift change sent soon after the last order of an instrument has left may therefore be accepted or rejected with reason 8, and an add of a new key while the table holds only live or empty classes may be accepted or rejected with reason 4; either outcome is correct.

Every packet gives exactly one response delta: add, cancel, configuration or reject.

Deltas
------

A beat of ``delta_data`` carries two 128-bit delta slots, bits 127:0 and bits 255:128. The lower slot is first. A slot of kind 0 is empty. A beat has at least one delta, and a beat with one delta carries it in the lower slot.

Every delta has its kind in bits 127:124, its instrument in bits 123:120 and its side in bit 119. A move, add, cancel, fill, execution or execution reject delta carries the instrument and side of its class or execution. A reject or configuration delta of a gateway packet carries the packet's instrument (0 for an unknown opcode) and the side of an add or a window base change (0 otherwise). Unused bits are 0.

========  ===========  ==========================================================
Kind      Bits         Field
========  ===========  ==========================================================
1 move    118:111      class
          110          old in book
          109:94       old price (0 when the old reference was invalid)
          93           new in book
          92:77        new price (0 when the new reference is invalid)
          76:65        order count of the class
          64:41        total quantity of the class
2 add     118:111      class
          110:100      order record
          99:84        tag
          83           class in book
          82:67        class price (0 when its reference is invalid)
          66:54        quantity
          53:22        arrival stamp
3 cancel  118:111      class
          110:100      order record
          99:84        tag
          83           class in book
          82:67        class price
          66:54        quantity removed
4 fill    118:111      class
          110:100      order record
          99:87        quantity filled
          86:74        quantity left (0 when the order leaves the book)
          73:58        price of the level
          57:26        arrival stamp of the order
5 exec    110:95       price of the execution
          94:82        quantity executed
          81:69        quantity unfilled
6 reject  110:107      reason (below)
          106          source: 0 gateway packet, 1 execution
          99:84        tag (gateway packet)
          83:68        price (execution)
          67:55        quantity (execution)
7 config  99:84        tag
          83:80        item
          79:64        value applied (the window base, the tick shift or the
                       enable bit)
========  ===========  ==========================================================

Reject reasons: 1 unknown opcode, unknown configuration item or reference 3, 2 quantity 0, 3 instrument disabled, 4 class table full, 5 no free order record, 6 unknown order in a cancel, 7 execution price outside the window, 8 tick shift change while the instrument has classes.

A move delta describes a whole class. Market data removes the class's order count and quantity from the old price when the class was in the book, and adds them at the new price when it is in the book. The add and cancel deltas give the price and book membership of the class at the moment the order joined or left, so that market data adds or removes the quantity there. A fill at quantity left 0 removes one order.

Order of events
---------------

Deltas appear in the order in which their events take effect, and the events of one instrument take effect in this order:

- Best price updates and executions of one instrument take effect in the order in which they were accepted. An update accepted in the same cycle as an execution of its instrument comes first. An execution is applied to the book only after every earlier update of its instrument, and no later update is conflated with an earlier one across an execution.
- All moves of one update form a burst. Adds, cancels and executions of the instrument take effect wholly before or wholly after a burst, never inside it. The order of the moves within a burst is free.
- Packets from the gateway take effect in stream order.
- Events of different instruments are independent, and their deltas interleave freely.

The engine keeps the orders of each class in one queue. When a move changes the level of a class, the class's orders are moved to the new level's queue later, by a relink. A class that a later move brings back to the level that holds its orders before that relink has run is not relinked, and its orders keep their places; against orders of equal stamps that joined the level meanwhile their order is then free. An execution waits until every relink of its instrument has finished, so it always sees the book that the deltas describe. Two relinks that touch one level run one after the other, in either order. The result is the same unless orders of the two classes carry equal stamps, in which case their order within the level is free. A cancel of an order whose class is being relinked waits until the relink ends, and then removes the order from its new queue. The order in which merge engines are granted an order bank is free and changes no result.

When a best price update and an execution arrive in one cycle, both can be accepted, and the update comes first. An update of the execution's instrument accepted from the next cycle on, until the execution holds the lock of its instrument, takes effect after the execution. Such updates are conflated with each other, never with an update accepted before the execution. Updates of other instruments are accepted and applied meanwhile. When such an update was accepted, ``bbo_ready`` is low for one cycle once the execution holds its lock or has been rejected. The execution gets the lock once no update of its instrument accepted before it is pending or being applied and no add or cancel of the instrument is being applied.

Resets
------

Both resets are asynchronous inputs, each held low for at least 4 cycles of both clocks. Each ready falls when a reset that stops the logic behind it is asserted, and stays low until that logic has initialized.

``rst_n`` alone clears the whole book: every class, order, best price, window base, tick shift and enable, and every delta not yet transferred. ``bbo_ready``, ``exe_ready``, ``delta_valid`` and ``ord_ready`` fall at the assertion, and every packet that is still in the input FIFO is discarded without a response. The gateway must start again with the first word of a packet when ``ord_ready`` rises. After the release the engine initializes its memories. ``bbo_ready`` rises 262 ``clk`` cycles after the release and ``exe_ready`` one cycle later, and ``ord_ready`` rises about 12 ``clk`` cycles plus up to 3 ``gw_clk`` cycles after ``bbo_ready``.

``gw_rst_n`` alone leaves the book and every delta as they are. ``ord_ready`` falls at the assertion. The packet that the engine is reading when the reset is seen on the ``clk`` side is completed if its last word has been read, and dropped otherwise; every packet after it is discarded without a response. The packets that took effect are therefore a prefix of those accepted, and each has its response. ``ord_ready`` rises at the fifth ``gw_clk`` edge after the release, or about 14 ``clk`` cycles plus up to 3 ``gw_clk`` cycles after it, whichever is later (about 44 cycles of a 400 ps ``gw_clk`` with ``clk`` at 1219 ps). ``bbo_ready``, ``exe_ready`` and the delta port go on meanwhile.

A transfer in the first cycle after a ready rises is accepted as any other.

Throughput and latency
----------------------

A burst reprices one class a cycle, and bursts of different instruments follow one another without idle cycles while updates are waiting and the delta port keeps up. Deltas are packed two a beat whenever two are waiting, so one class a cycle takes half of the east port, and a backlog left by ``delta_ready`` low drains at two deltas a cycle. The engine stops repricing while the delta FIFO holds more than 96 of its 128 deltas.

Without contention, that is with no burst of another instrument queued or running, no add, cancel or execution of the instrument in flight, and ``delta_ready`` high, the first move delta of an update is valid on ``delta_data`` at most 14 ``clk`` cycles after the update was accepted, counting the edge of the transfer as cycle 0, whatever classes of the update's burst give no move. A burst of a window base or tick shift change takes every class of its side, moving or not.

Repricing has the first claim on the class memories. While bursts run back to back, adds, cancels and class releases wait, and the input FIFO holds up to 64 words before ``ord_ready`` falls. Executions go on meanwhile. While an execution is held and a class state access that it needs waits (a parked list read, or a write-back of a class total change), and while all 16 entries that hold such changes are in use, repricing gives up at most one class in 5 cycles, and the bursts of the instrument whose change is written to free an entry wait until it is written. Otherwise, and with no other traffic, repricing loses nothing. The rate of other traffic that can be served beside repricing is given in the Riser-PRE specification.

When many classes that share one level move together, their relinks take long, and an execution of their instrument waits for them with ``exe_ready`` low for every instrument, for the times given under Executions.
