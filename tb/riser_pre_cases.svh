  // clean book between groups of cases
  task automatic fresh_book(string where);
    assert_clk_reset(12);
    clear_bench_view();
    wait_ord_ready();
    wait_quiet(where);
  endtask

  // execution behind a pending update of its instrument (DR-5, both west channels)
  task automatic case_execution_after_update();
    class_spec_t a;
    class_spec_t b;
    longint fills;
    setup_instrument(3, 0, 80, 80);
    wait_quiet("i3 configuration");
    move_bbo(3, 100, 105);
    wait_quiet("i3 prices");
    a = spec(3, 0, 0, 0);
    b = spec(3, 0, 0, -1);
    void'(add_spec(a, 10));
    void'(add_spec(b, 30));
    void'(add_spec(a, 20));
    wait_quiet("i3 book");

    // bid 99 and an execution at 99 in one cycle: class A fills
    fills = model.fills_seen;
    move_bbo(3, 99, 105);
    send_exe(3, 0, 99, 100);
    wait_quiet("execution in the cycle of an update");
    expect_count("fills of class A at 99", model.fills_seen - fills, 2);

    // refill, then the execution one cycle behind the update
    void'(add_spec(a, 11));
    void'(add_spec(a, 12));
    wait_quiet("i3 refill");
    fills = model.fills_seen;
    move_bbo(3, 100, 105);
    wait_cycles(1);
    send_exe(3, 0, 100, 5);
    wait_quiet("execution one cycle behind an update");
    expect_count("fills at 100", model.fills_seen - fills, 1);

    // execution at the best, then at once a move of the best (DR-5)
    fills = model.fills_seen;
    send_exe(3, 0, 100, 8);
    wait_cycles(1);
    move_bbo(3, 101, 105);
    wait_cycles(1);
    move_bbo(3, 98, 104);
    wait_quiet("execution followed by a move");
    expect_count("fills before the move", model.fills_seen - fills, 2);

    // both channels in one cycle, execution at the level the update empties
    move_bbo(3, 102, 106);
    send_exe(3, 0, 98, 50);
    wait_quiet("execution at a level left in the same cycle");
  endtask

  // execution offered in the cycle of the last queued update
  task automatic exe_behind_updates(int instrument, int side, int price, int quantity);
    while (bbo_queue.size() > 1)
      @(posedge clk);
    send_exe(instrument, side, price, quantity);
  endtask

  // reference without a valid best price
  task automatic case_invalid_reference();
    int tag;
    setup_instrument(4, 0, 200, 200);
    wait_quiet("i4 configuration");
    move_bbo(4, 0, 230, 0, 1);
    wait_quiet("i4 offer only");
    tag = add_spec(spec(4, 0, 0, 0), 40);
    void'(add_spec(spec(4, 1, 2, 1), 41));
    void'(add_spec(spec(4, 1, 0, 0), 42));
    wait_quiet("i4 classes without a bid");
    if (model.responded(tag) && (model.response[tag][83] != 0 || model.response[tag][82:67] != 0))
      model.fail($sformatf("class on an invalid bid must be parked at price 0: %s", delta_text(model.response[tag])));
    send_exe(4, 1, 230, 10);
    wait_quiet("i4 execution on the offer");
    move_bbo(4, 220, 230, 1, 1);
    wait_quiet("i4 bid becomes valid");
    if (count_of(class_of_spec(spec(4, 0, 0, 0))) == 0)
      model.fail("class on the bid is missing");
    else if (!class_of_spec(spec(4, 0, 0, 0)).pub_in)
      model.fail("class on the bid did not enter the book when the bid became valid");
    move_bbo(4, 220, 230, 1, 0);
    wait_quiet("i4 offer becomes invalid");
    move_bbo(4, 221, 229, 1, 1);
    wait_quiet("i4 both valid");
  endtask

  // response of an add or cancel against the price function at the prices last sent
  task automatic expect_priced(int tag, int kind, class_spec_t s, string what);
    class_view_t v;
    v = view_now(s);
    expect_response(tag, kind);
    if (model.responded(tag) && model.response_kind[tag] == kind &&
        (model.response[tag][83] != v.in_book || model.response[tag][82:67] != v.price))
      model.fail($sformatf("%s: reported in %0d at %0d, expected in %0d at %0d", what,
                           model.response[tag][83], model.response[tag][82:67], v.in_book, v.price));
  endtask

  task automatic expect_published(class_spec_t s, bit in_book, string what);
    class_view_t v;
    pre_class c;
    v = view_now(s);
    c = class_of_spec(s);
    if (v.in_book != in_book)
      model.fail($sformatf("%s: the case expects in %0d, the price function gives in %0d at %0d", what, in_book, v.in_book, v.price));
    if (count_of(c) == 0)
      model.fail($sformatf("%s: class missing", what));
    else if (c.pub_in != v.in_book || (v.in_book && c.pub_price != v.price))
      model.fail($sformatf("%s: published in %0d at %0d, expected in %0d at %0d", what, c.pub_in, c.pub_price, v.in_book, v.price));
  endtask

  // sell classes that need the bid, while the bid is invalid: parked, never at their cap (R2-4)
  task automatic case_sell_without_bid();
    class_spec_t pegs[3];
    int tags[3];
    int tag;
    longint fills;
    // market and midpoint with caps in the window, and market with no cap
    pegs[0] = spec(4, 1, 1, 2, 212);
    pegs[1] = spec(4, 1, 2, 1, 214);
    pegs[2] = spec(4, 1, 1, 3);

    // the bid field carries a price, which must not count while its flag is clear
    move_bbo(4, 215, 229, 0, 1);
    wait_quiet("i4 bid invalid for the sell pegs");
    foreach (pegs[n])
      tags[n] = add_spec(pegs[n], 30 + n);
    wait_quiet("i4 sell pegs added without a bid");
    foreach (pegs[n]) begin
      expect_priced(tags[n], KIND_ADD, pegs[n], $sformatf("sell peg %0d added without a bid", n));
      expect_published(pegs[n], 0, $sformatf("sell peg %0d without a bid", n));
    end

    // nothing rests at the caps or at the prices of the last bid
    fills = model.fills_seen;
    send_exe(4, 1, 212, 5);
    send_exe(4, 1, 214, 5);
    send_exe(4, 1, 217, 5);
    send_exe(4, 1, 218, 5);
    wait_quiet("i4 sell executions without a bid");
    expect_count("fills of sell pegs without a bid", model.fills_seen - fills, 0);

    // a valid bid brings every peg into the book, above its cap
    move_bbo(4, 216, 229, 1, 1);
    wait_quiet("i4 bid valid for the sell pegs");
    foreach (pegs[n])
      expect_published(pegs[n], 1, $sformatf("sell peg %0d with a bid", n));
    fills = model.fills_seen;
    send_exe(4, 1, 218, 5);
    wait_quiet("i4 sell execution on the bid");
    expect_count("fills of the sell peg on the bid at 218", model.fills_seen - fills, 1);

    // the bid turns invalid again under a new price
    move_bbo(4, 226, 229, 0, 1);
    wait_quiet("i4 bid invalid again");
    foreach (pegs[n])
      expect_published(pegs[n], 0, $sformatf("sell peg %0d after the bid turned invalid", n));
    for (int n = 0; n < 2; n++) begin
      if (count_of(class_of_spec(pegs[n])) == 0)
        continue;
      cancel_order(class_of_spec(pegs[n]).orders[0]);
      tag = last_tag;
      wait_quiet($sformatf("i4 cancel of sell peg %0d without a bid", n));
      expect_priced(tag, KIND_CANCEL, pegs[n], $sformatf("sell peg %0d cancelled without a bid", n));
    end
    move_bbo(4, 221, 229, 1, 1);
    wait_quiet("i4 both valid after the sell pegs");
  endtask

  // window base change with resting classes in both class orders (DR-11)
  task automatic case_window_base();
    setup_instrument(5, 1, 400, 400);
    wait_quiet("i5 configuration");
    move_bbo(5, 440, 444);
    wait_quiet("i5 prices");
    // high classes first, then low ones, so class numbers run both ways
    for (int n = 0; n < 6; n++)
      void'(add_spec(spec(5, 0, 0, 10 - 2 * n), 10 + n));
    for (int n = 0; n < 6; n++)
      void'(add_spec(spec(5, 0, 0, -8 - 3 * n), 20 + n));
    for (int n = 0; n < 6; n++)
      void'(add_spec(spec(5, 1, 0, -10 + 4 * n), 30 + n));
    for (int n = 0; n < 4; n++)
      void'(add_spec(spec(5, 1, 0, 30 + 2 * n), 40 + n));
    wait_quiet("i5 book");
    void'(send_config(5, 0, 420, 0));
    wait_quiet("i5 buy base up");
    void'(send_config(5, 0, 370, 0));
    wait_quiet("i5 buy base down");
    void'(send_config(5, 0, 440, 1));
    wait_quiet("i5 sell base up");
    void'(send_config(5, 0, 380, 1));
    void'(send_config(5, 0, 420, 1));
    wait_quiet("i5 sell base twice");
    move_bbo(5, 430, 450);
    wait_quiet("i5 update after base change");
    send_exe(5, 1, 450, 200);
    wait_quiet("i5 execution after base change");
  endtask

  // more than 256 distinct keys, with releases in between (DR-8)
  task automatic case_class_table();
    int tag;
    pre_order o;
    int released;
    for (int i = 0; i < 16; i++)
      setup_instrument(i, 0, 1000, 1000);
    wait_quiet("table configuration");
    for (int i = 0; i < 16; i++)
      move_bbo(i, 1010, 1012);
    wait_quiet("table prices");
    for (int n = 0; n < 256; n++)
      void'(add_spec(spec(n % 16, (n / 16) % 2, 0, 0, (n / 32) + (((n / 16) % 2) ? 0 : 60000)), 5));
    wait_quiet("table full");
    expect_count("classes after 256 keys", model.active_classes(), 256);
    tag = add_spec(spec(3, 0, 2, 1), 5);
    expect_response(tag, KIND_REJECT, REASON_TABLE_FULL);
    // an existing key still takes orders
    tag = add_spec(spec(3, 0, 0, 0, 60000), 6);
    expect_response(tag, KIND_ADD);
    // release ten classes, then ten new keys fit
    released = 0;
    while (released < 10) begin
      o = random_order(released % 16);
      if (owner_count(o) == 1) begin
        cancel_order(o);
        wait_response(last_tag);
        released++;
      end else if (o != null) begin
        cancel_order(o);
        wait_response(last_tag);
      end else begin
        released++;
      end
    end
    wait_quiet("table after releases");
    for (int n = 0; n < 10; n++) begin
      tag = add_spec(spec(n, 1, 1, n + 1, 900), 7);
      expect_response(tag, KIND_ADD);
    end
    for (int n = 0; n < 3; n++) begin
      tag = add_spec(spec(n, 0, 1, -1 - n, 60000), 8);
      expect_response(tag, KIND_REJECT, REASON_TABLE_FULL);
    end
    // a class emptied and refilled at once keeps or renews its number
    o = random_order(7);
    if (owner_count(o) == 1) begin
      class_spec_t s;
      s = spec(o.owner.instrument, o.owner.side, o.owner.reference, o.owner.offset, o.owner.cap);
      cancel_order(o);
      void'(add_spec(s, 9));
    end
    wait_quiet("table reuse");
  endtask

  // tick shift rejected with classes, accepted without (DR-11)
  task automatic case_tick_change();
    int tag;
    pre_order o;
    setup_instrument(6, 0, 100, 100);
    wait_quiet("i6 configuration");
    move_bbo(6, 120, 124);
    wait_quiet("i6 prices");
    void'(add_spec(spec(6, 0, 0, 0), 10));
    void'(add_spec(spec(6, 0, 0, 0), 11));
    void'(add_spec(spec(6, 1, 0, 0), 12));
    wait_quiet("i6 book");
    tag = send_config(6, 1, 2, 0);
    expect_response(tag, KIND_REJECT, REASON_TICK);
    for (int n = 0; n < 3; n++) begin
      o = random_order(6);
      cancel_order(o);
      wait_response(last_tag);
    end
    wait_quiet("i6 emptied");
    tag = send_config(6, 1, 2, 0);
    expect_response(tag, KIND_CONFIG);
    inst_tick[6] = 2;
    wait_quiet("i6 tick accepted");
    // with tick 4 the window covers 100 to 227
    void'(add_spec(spec(6, 0, 0, -2), 10));
    void'(add_spec(spec(6, 1, 2, 1), 10));
    wait_quiet("i6 classes on tick 4");
    move_bbo(6, 160, 172);
    wait_quiet("i6 update on tick 4");
    // a price between two ticks shares the level of the tick below
    send_exe(6, 0, 155, 3);
    wait_quiet("i6 execution between ticks");
  endtask

  // one class beyond a 23-bit total (DR-14)
  task automatic case_large_level(int orders);
    class_spec_t s;
    setup_instrument(7, 0, 3000, 3000);
    wait_quiet("i7 configuration");
    move_bbo(7, 3010, 3012);
    wait_quiet("i7 prices");
    s = spec(7, 0, 0, 0);
    for (int n = 0; n < orders; n++)
      void'(add_spec(s, 8191));
    void'(add_spec(spec(7, 0, 1, -2), 8191));
    wait_quiet("i7 large level", 150000);
    if (count_of(class_of_spec(s)) == 0)
      model.fail("large level class is missing");
    else if (class_of_spec(s).quantity <= 8388607)
      model.fail("large level case did not build a class beyond 23 bits");
    move_bbo(7, 3011, 3013);
    wait_quiet("i7 large class moves");
    send_exe(7, 0, 3011, 8191);
    send_exe(7, 0, 3011, 8000);
    wait_quiet("i7 large level execution");
  endtask

  // execution, add and cancel of an instrument sent during its burst (DR-6)
  task automatic case_traffic_in_burst();
    class_spec_t list[$];
    pre_order o;
    setup_instrument(8, 0, 2000, 2000);
    wait_quiet("i8 configuration");
    move_bbo(8, 2016, 2018);
    wait_quiet("i8 prices");
    for (int n = 0; n < 24; n++) begin
      list.push_back(spec(8, n % 2, n % 3, (n % 2 ? 1 : -1) * (n / 6)));
      void'(add_spec(list[n], 10 + n));
      void'(add_spec(list[n], 20 + n));
    end
    wait_quiet("i8 book");
    for (int round = 0; round < 6; round++) begin
      o = random_order(8);
      move_bbo(8, inst_bid[8] + (round % 2 ? -1 : 1), inst_offer[8] + (round % 2 ? -1 : 1));
      wait_cycles(round);
      void'(add_spec(list[pick(0, 23)], 5));
      cancel_order(o);
      wait_cycles(2 + round);
      send_exe(8, 0, inst_bid[8], 15);
      wait_quiet($sformatf("i8 traffic in burst %0d", round));
    end
  endtask

  // move out of a shared level, out of the window and back in, before relinks end (DR-7, DR-12)
  task automatic case_relink();
    class_spec_t a;
    class_spec_t b;
    class_spec_t c;
    setup_instrument(9, 0, 600, 600);
    wait_quiet("i9 configuration");
    move_bbo(9, 610, 612);
    wait_quiet("i9 prices");
    a = spec(9, 0, 0, 0);
    b = spec(9, 0, 1, -2);
    c = spec(9, 0, 2, -1);
    for (int n = 0; n < 5; n++) begin
      void'(add_spec(a, 10 + n));
      void'(add_spec(b, 20 + n));
      void'(add_spec(c, 30 + n));
    end
    wait_quiet("i9 shared level");
    for (int gap = 0; gap < 4; gap++) begin
      move_bbo(9, 611, 612);
      wait_cycles(gap);
      move_bbo(9, 660, 662);
      wait_cycles(gap);
      move_bbo(9, 610, 612);
      exe_behind_updates(9, 0, 610, 20 + 30 * gap);
      wait_cycles(gap * 3);
      move_bbo(9, 612, 614);
      exe_behind_updates(9, 0, 612, 25);
      wait_quiet($sformatf("i9 relink round %0d", gap));
      move_bbo(9, 610, 612);
      for (int n = 0; n < 3; n++) begin
        void'(add_spec(a, 40 + n));
        void'(add_spec(b, 50 + n));
      end
      wait_quiet($sformatf("i9 refill %0d", gap));
    end
    // a cancel behind a relink of its class
    move_bbo(9, 603, 605);
    cancel_order(random_order(9));
    cancel_order(random_order(9));
    wait_quiet("i9 cancel behind relink");
  endtask

  // midpoint moving on one side only, classes at their cap (DR-13)
  task automatic case_midpoint_and_cap();
    setup_instrument(10, 1, 60, 60);
    wait_quiet("i10 configuration");
    move_bbo(10, 100, 104);
    wait_quiet("i10 prices");
    void'(add_spec(spec(10, 0, 0, 0, 100), 10));
    void'(add_spec(spec(10, 0, 0, 2, 98), 11));
    void'(add_spec(spec(10, 1, 0, -1, 104), 12));
    void'(add_spec(spec(10, 0, 2, 0), 13));
    void'(add_spec(spec(10, 1, 2, 0), 14));
    void'(add_spec(spec(10, 0, 2, -3), 15));
    void'(add_spec(spec(10, 1, 2, 2), 16));
    wait_quiet("i10 book");
    move_bbo(10, 100, 106);
    wait_quiet("i10 offer up one tick");
    move_bbo(10, 102, 106);
    wait_quiet("i10 bid up one tick");
    move_bbo(10, 98, 106);
    wait_quiet("i10 bid below the cap");
    move_bbo(10, 104, 110);
    wait_quiet("i10 both up");
    // a price at the edges of the price range
    move_bbo(10, 0, 2, 1, 1);
    wait_quiet("i10 low edge");
    move_bbo(10, 100, 104);
    wait_quiet("i10 back");
  endtask

  // deltas held back during bursts (DR-3, DR-4)
  task automatic case_burst_backpressure();
    setup_instrument(11, 0, 300, 300);
    wait_quiet("i11 configuration");
    move_bbo(11, 310, 312);
    wait_quiet("i11 prices");
    for (int n = 0; n < 16; n++)
      for (int k = 0; k < 3; k++)
        void'(add_spec(spec(11, n % 2, n % 3, n / 3 - 2), 5 + n + k));
    wait_quiet("i11 book");
    ready_mode = 2;
    ready_low_until = cycle + 250;
    for (int n = 0; n < 8; n++) begin
      move_bbo(11, inst_bid[11] + (n % 2 ? -1 : 1), inst_offer[11] + (n % 2 ? -1 : 1));
      wait_cycles(3);
    end
    send_exe(11, 1, 312, 40);
    wait_cycles(300);
    ready_mode = 1;
    ready_percent = 25;
    for (int n = 0; n < 8; n++) begin
      move_bbo(11, inst_bid[11] + 1, inst_offer[11] + 1);
      wait_cycles(7);
    end
    wait_cycles(100);
    wait_quiet("i11 after backpressure");
  endtask

  // other traffic beside repricing of other instruments (DR-9)
  task automatic case_traffic_beside_bursts();
    for (int i = 12; i < 15; i++)
      setup_instrument(i, 0, 1000 + 40 * i - 8, 1000 + 40 * i - 8);
    wait_quiet("i12 to i14 configuration");
    for (int i = 12; i < 15; i++)
      move_bbo(i, 1000 + 40 * i, 1002 + 40 * i);
    wait_quiet("i12 to i14 prices");
    for (int i = 12; i < 15; i++)
      for (int c = 0; c < 12; c++) begin
        specs.push_back(workload_spec(i, c));
        void'(add_spec(workload_spec(i, c), 50));
      end
    wait_quiet("i12 to i14 book");
    for (int n = 0; n < 30; n++) begin
      workload_update(12 + n % 2);
      if (n % 3 == 0)
        void'(add_spec(workload_spec(14, pick(0, 11)), 9));
      if (n % 4 == 0)
        void'(exe_at_class(random_class(14), 20));
      if (n % 5 == 0)
        cancel_order(random_order(14));
      wait_cycles(6);
    end
    wait_quiet("traffic beside bursts");
  endtask

  // rejects of every kind
  task automatic case_rejects();
    int tag;
    tag = send_opcode(0, 1);
    expect_response(tag, KIND_REJECT, REASON_OPCODE);
    tag = send_opcode(4, 2);
    expect_response(tag, KIND_REJECT, REASON_OPCODE);
    tag = send_opcode(15, 3);
    expect_response(tag, KIND_REJECT, REASON_OPCODE);
    tag = send_add(3, 0, 3, 0, 65535, 10);
    expect_response(tag, KIND_REJECT, REASON_OPCODE);
    tag = send_add(3, 0, 0, 0, 65535, 0);
    expect_response(tag, KIND_REJECT, REASON_QUANTITY);
    tag = send_add(15, 0, 0, 0, 65535, 10);
    expect_response(tag, KIND_REJECT, REASON_DISABLED);
    tag = send_cancel(2047, 200, 3);
    expect_response(tag, KIND_REJECT, REASON_UNKNOWN_ORDER);
    // a real order named with the wrong instrument or class
    if (random_order(3) != null) begin
      pre_order o;
      o = random_order(3);
      tag = send_cancel(o.record, o.owner.number, 2);
      expect_response(tag, KIND_REJECT, REASON_UNKNOWN_ORDER);
      tag = send_cancel(o.record, (o.owner.number + 1) % 256, 3);
      expect_response(tag, KIND_REJECT, REASON_UNKNOWN_ORDER);
    end
    send_exe(3, 0, 5000, 10);
    send_exe(3, 1, 79, 10);
    send_exe(3, 0, 100, 0);
    wait_quiet("rejects");
    // disabling keeps the resting orders
    tag = send_config(3, 2, 0, 0);
    expect_response(tag, KIND_CONFIG);
    tag = send_add(3, 0, 0, 0, 65535, 10);
    expect_response(tag, KIND_REJECT, REASON_DISABLED);
    send_exe(3, 0, inst_bid[3], 3);
    wait_quiet("disabled instrument");
    tag = send_config(3, 2, 1, 0);
    expect_response(tag, KIND_CONFIG);
  endtask

  // time priority across the stamp wrap
  task automatic case_stamp_wrap();
        setup_instrument(1, 0, 800, 800);
    wait_quiet("i1 configuration");
    move_bbo(1, 820, 822);
    wait_quiet("i1 prices");
    for (int n = 0; n < 12; n++) begin
      void'(add_spec(spec(1, 0, n % 2, n % 2 ? -2 : 0), 3 + n));
      next_stamp += 20;
    end
    wait_quiet("i1 across the wrap");
    move_bbo(1, 821, 822);
    wait_cycles(2);
    move_bbo(1, 820, 822);
    wait_quiet("i1 split and merge");
    send_exe(1, 0, 820, 60);
    wait_quiet("i1 execution across the wrap");
  endtask

  // conflated updates: only the latest is applied
  task automatic case_conflation();
    setup_instrument(2, 0, 700, 700);
    wait_quiet("i2 configuration");
    move_bbo(2, 712, 716);
    wait_quiet("i2 prices");
    for (int n = 0; n < 8; n++)
      void'(add_spec(spec(2, n % 2, n % 3, n / 2), 10));
    wait_quiet("i2 book");
    for (int n = 0; n < 10; n++)
      move_bbo(2, 712 + n, 716 + n);
    for (int n = 0; n < 10; n++)
      move_bbo(2, 721 - n, 725 - n);
    wait_quiet("i2 conflated there and back");
    for (int n = 0; n < 6; n++) begin
      move_bbo(2, 712 + 3 * n, 716 + 3 * n, n % 3 != 2, 1);
      exe_behind_updates(2, 0, 712 + 3 * n, 4);
    end
    wait_quiet("i2 updates between executions");
  endtask

  // both resets in short (DR-1, DR-2)
  task automatic case_short_resets();
    int tag;
    for (int n = 0; n < 20; n++)
      void'(add_spec(spec(3, 0, 0, -(n % 4)), 5));
    ord_gap_max = 0;
    @(half_add_event);
    #(gw_period * 0.3);
    assert_gw_reset(6);
    tag = send_add(3, 0, 0, 0, 65535, 1);
    wait_quiet("gw_rst_n after the first word of an add");
    expect_response(tag, KIND_ADD);
    for (int n = 0; n < 30; n++)
      void'(add_spec(spec(3, 0, 0, -(n % 4)), 5));
    move_bbo(3, inst_bid[3] + 1, inst_offer[3] + 1);
    wait_cycles(40);
    assert_clk_reset(10);
    clear_bench_view();
    tag = send_config(3, 2, 1, 0);
    move_bbo(3, 10, 12);
    wait_ord_ready();
    wait_quiet("rst_n in a packet stream");
    expect_response(tag, KIND_CONFIG);
  endtask

  // release of an empty class while a burst of its instrument waits for delta space, after a lock
  // of another instrument. The held burst has read the bitmap word of the class, and a new key
  // that starts its probe at the same slot is added meanwhile.
  task automatic case_release_beside_held_burst();
    class_spec_t a;
    class_spec_t b;
    class_spec_t z;
    class_spec_t y;
    pre_class c;
    int cancel_tag;
    longint held_until;
    // a and z both start their probe at slot 5, b rests at the level of a
    a = spec(5, 0, 0, 0);
    z = spec(5, 0, 0, -1, 65280);
    b = spec(5, 0, 1, -2);
    y = spec(8, 0, 0, 0);
    setup_instrument(5, 0, 984, 984);
    setup_instrument(6, 0, 1970, 1970);
    setup_instrument(8, 0, 2984, 2984);
    wait_quiet("held burst configuration");
    move_bbo(5, 1000, 1002);
    move_bbo(6, 2000, 2002);
    move_bbo(8, 3000, 3002);
    wait_quiet("held burst prices");
    void'(add_spec(a, 7));
    wait_quiet("held burst class a");
    for (int n = 0; n < 80; n++)
      void'(add_spec(b, 1 + n % 9));
    // more classes than the delta space holds, a few to each level of instrument 6
    for (int n = 0; n < 110; n++)
      void'(add_spec(spec(6, 0, 0, -(n % 28), 40000 + n), 3));
    void'(add_spec(y, 5));
    wait_quiet("held burst book", 60000);

    // a empties under a lock of instrument 5, then instrument 8 takes the last lock. The update
    // moves a off the level of b, and its relink walks the 80 orders of b.
    c = class_of_spec(a);
    if (count_of(c) != 1) begin
      model.fail("held burst: class a must hold one order");
      return;
    end
    cancel_order(c.orders[0]);
    cancel_tag = last_tag;
    for (int n = 0; n < 3; n++)
      void'(add_spec(y, 4));
    wait_response(cancel_tag);
    move_bbo(5, 1001, 1002);
    wait_response(last_tag);

    // the burst of instrument 6 fills the delta space, and the burst of instrument 5 waits behind it
    ready_mode = 2;
    ready_low_until = cycle + 700;
    held_until = ready_low_until;
    move_bbo(6, 2001, 2002);
    wait_cycles(4);
    move_bbo(5, 1000, 1002);

    // a is idle once its relink ends, and z is sent after that
    wait_cycles(350);
    void'(add_spec(z, 9));
    while (cycle <= held_until)
      @(posedge clk);
    wait_quiet("held burst released", 60000);
    if (count_of(class_of_spec(z)) != 1)
      model.fail("held burst: class z must hold one order");
    send_exe(5, 0, 999, 9);
    send_exe(5, 0, 1000, 100);
    wait_quiet("held burst executions");
  endtask

  // a cancel of an unknown order while 0 to 3 relinks run (List jobs, Dispatch)
  task automatic case_unknown_cancel_every_engine();
    localparam int ENGINES = 4;
    localparam int ORDERS = 64;
    pre_class target;
    pre_class other;
    longint moves;
    longint moved;
    longint start;
    int tag;
    int step;
    for (int i = 0; i < ENGINES; i++)
      setup_instrument(i, 0, 1992 + 100 * i, 1992 + 100 * i);
    wait_quiet("engine lists configuration");
    for (int i = 0; i < ENGINES; i++)
      move_bbo(i, 2000 + 100 * i, 2004 + 100 * i);
    wait_quiet("engine lists prices");
    for (int n = 0; n < ORDERS; n++)
      for (int i = 1; i < ENGINES; i++)
        void'(add_spec(spec(i, 0, 0, 0), 1 + n));
    for (int n = 0; n < 8; n++)
      void'(add_spec(spec(0, 0, 0, 0), 1 + n));
    wait_quiet("engine lists");
    target = class_of_spec(spec(0, 0, 0, 0));
    other = class_of_spec(spec(1, 0, 0, 0));
    if (count_of(target) != 8 || count_of(other) != ORDERS) begin
      model.fail("engine lists: a class does not hold the orders sent");
      return;
    end

    // Round n moves n classes of 64 orders, and the cancel is sent once their moves are out, so
    // n relinks hold n engines while it is dispatched. It names an order of another class, so it
    // walks the whole list and is rejected. With the lowest idle engine taken, as the RTL does,
    // round n reaches engine n.
    for (int round = 0; round < ENGINES; round++) begin
      step = round % 2 ? -1 : 1;
      moves = model.deltas_seen[KIND_MOVE];
      for (int i = 1; i <= round; i++)
        move_bbo(i, inst_bid[i] + step, inst_offer[i] + step);
      start = cycle;
      while (model.deltas_seen[KIND_MOVE] < moves + round && cycle - start < 200)
        @(posedge clk);
      moved = cycle;
      if (model.deltas_seen[KIND_MOVE] < moves + round)
        model.fail($sformatf("engine round %0d: %0d moves seen, %0d expected", round, model.deltas_seen[KIND_MOVE] - moves, round));
      tag = send_cancel(other.orders[0].record, target.number, 0);
      expect_response(tag, KIND_REJECT, REASON_UNKNOWN_ORDER);

      // a relink of 64 orders takes at least 128 cycles, so an answer within that time came
      // while the relinks still held their engines
      if (round > 0 && cycle - moved >= 2 * ORDERS)
        model.fail($sformatf("engine round %0d: cancel answered %0d cycles after the moves", round, cycle - moved));
      wait_quiet($sformatf("engine round %0d", round));
    end
  endtask

  task automatic test_cases();
    next_stamp = 32'hffff_ff00;
    case_stamp_wrap();
    case_execution_after_update();
    case_invalid_reference();
    case_sell_without_bid();
    case_window_base();
    case_tick_change();
    case_midpoint_and_cap();
    case_traffic_in_burst();
    case_relink();
    case_burst_backpressure();
    case_traffic_beside_bursts();
    case_conflation();
    case_rejects();
    case_short_resets();
    fresh_book("before the class table");
    case_class_table();
    fresh_book("before the large level");
    case_large_level(1030);
    fresh_book("before the release beside a held burst");
    case_release_beside_held_burst();
    fresh_book("before the unknown cancels on every engine");
    case_unknown_cancel_every_engine();
  endtask

  // constrained random mix, checked at quiet points
  task automatic random_setup(int instruments);
    for (int i = 0; i < instruments; i++) begin
      int tick;
      int base;
      tick = pick(0, 3);
      base = pick(100, 2000) << tick;
      setup_instrument(i, tick, base, base + (pick(-4, 4) << tick));
    end
    wait_quiet("random configuration");
    for (int i = 0; i < instruments; i++) begin
      int bid;
      bid = inst_base_buy[i] + (pick(6, 26) << inst_tick[i]);
      move_bbo(i, bid, bid + (pick(1, 4) << inst_tick[i]), chance(95), chance(95));
    end
    wait_quiet("random prices");
  endtask

  function automatic class_spec_t random_spec(int instrument);
    class_spec_t s;
    int unit;
    int price;
    unit = 1 << inst_tick[instrument];
    s.instrument = instrument;
    s.side = pick(0, 1);
    s.reference = chance(97) ? pick(0, 2) : 3;
    s.offset = pick(-12, 12);
    price = inst_bid[instrument] + (pick(-10, 10) << inst_tick[instrument]);
    if (chance(70))
      s.cap = s.side ? 0 : 65535;
    else
      s.cap = price < 0 ? 0 : price;
    return s;
  endfunction

  function automatic void random_step(int instruments);
    int i;
    int unit;
    int what;
    class_spec_t s;
    begin_step();
    i = pick(0, instruments - 1);
    unit = 1 << inst_tick[i];
    what = pick(0, 99);
    if (what < 30) begin
      if (!inst_hold[i]) begin
        int step;
        step = chance(80) ? pick(-2, 2) : pick(-20, 20);
        if (inst_bid[i] + step * unit < 0 || inst_bid[i] + step * unit > 60000)
          step = -step;
        move_bbo(i, inst_bid[i] + step * unit, inst_bid[i] + (step + pick(1, 4)) * unit, chance(95), chance(95));
      end
    end else if (what < 50) begin
      if (specs.size() > 0 && chance(70))
        s = specs[pick(0, specs.size() - 1)];
      else begin
        s = random_spec(i);
        if (model.active_classes() < 220)
          specs.push_back(s);
      end
      if (model.order_count() < 1500)
        void'(add_spec(s, chance(97) ? (chance(80) ? pick(1, 300) : pick(1, 8191)) : 0));
    end else if (what < 65) begin
      if (chance(90))
        cancel_order(random_order(-1));
      else
        void'(send_cancel(pick(0, 2047), pick(0, 255), i));
    end else if (what < 80) begin
      if (!inst_hold[i]) begin
        if (chance(30) && bbo_queue.size() == 0) begin
          int step;
          step = pick(-2, 2);
          move_bbo(i, inst_bid[i] + step * unit, inst_offer[i] + step * unit);
          void'(exe_at_class(random_class(i), pick(1, 900)));
        end else if (chance(85))
          void'(exe_at_class(random_class(i), chance(95) ? pick(1, 900) : 0));
        else
          send_exe(i, pick(0, 1), inst_bid[i] + (pick(-40, 40) << inst_tick[i]), pick(0, 100));
      end
    end else if (what < 86) begin
      if (!inst_hold[i] && model.caught_up(i) && exe_queue.size() == 0 && !bbo_queued(i) && model.exes_waiting() == 0) begin
        int side;
        int base;
        side = pick(0, 1);
        base = (side ? inst_base_sell[i] : inst_base_buy[i]) + (pick(-6, 6) << inst_tick[i]);
        if (base < 0)
          base = 0;
        void'(send_config(i, 0, base, side));
        if (side)
          inst_base_sell[i] = base;
        else
          inst_base_buy[i] = base;
        inst_hold[i] = 1;
      end
    end else if (what < 90) begin
      void'(send_config(i, 1, pick(0, 3), 0));
    end else if (what < 94) begin
      void'(send_config(i, 2, chance(80), 0));
    end else if (what < 96) begin
      void'(send_opcode(chance(50) ? 0 : pick(4, 15), i));
    end else begin
      void'(add_spec(random_spec(pick(0, 15)), pick(1, 100)));
    end
    end_step();
  endfunction

  task automatic test_random();
    int instruments;
    longint start;
    instruments = 10;
    next_stamp = random32();
    random_setup(instruments);
    ignored_noise = 1;
    for (int phase = 0; phase < 8; phase++) begin
      bbo_gap_max = pick(0, 4);
      exe_gap_max = pick(0, 6);
      ord_gap_max = pick(0, 3);
      ready_mode = 1;
      ready_percent = pick(30, 100);
      start = cycle;
      while (cycle - start < pick(300, 500)) begin
        @(posedge clk);
        if (chance(35))
          random_step(instruments);
        if (phase == 3 && cycle - start == 200)
          assert_gw_reset(pick(5, 12));
      end
      if (phase == 6) begin
        assert_clk_reset(pick(10, 30));
        clear_bench_view();
        wait_ord_ready();
        wait_quiet("random rst_n");
        random_setup(instruments);
      end
      wait_quiet($sformatf("random phase %0d", phase));
      for (int i = 0; i < 16; i++) begin
        inst_hold[i] = 0;
        inst_tick[i] = model.current(i).tick;
      end
    end
  endtask

  // add and cancel responses priced while one best price is invalid
  task automatic case_reference_validity();
    int tags[6];
    int cancels[6];
    class_spec_t s;
    class_view_t v;
    bit valid;
    setup_instrument(4, 0, 200, 200);
    wait_quiet("i4 configuration");
    for (int phase = 0; phase < 3; phase++) begin
      bit bid_valid;
      bit offer_valid;
      bid_valid = phase == 0;
      offer_valid = phase == 1;
      move_bbo(4, 220, 229, bid_valid, offer_valid);
      wait_quiet($sformatf("i4 validity %0d", phase));
      for (int n = 0; n < 6; n++) begin
        s = spec(4, n / 3, n % 3, (n / 3 ? 1 : -1) * (phase + 1));
        tags[n] = add_spec(s, 10 + n);
        void'(add_spec(s, 20 + n));
      end
      wait_quiet($sformatf("i4 adds at validity %0d", phase));
      for (int n = 0; n < 6; n++) begin
        s = spec(4, n / 3, n % 3, (n / 3 ? 1 : -1) * (phase + 1));
        v = view_now(s);
        case (s.reference)
          0: valid = s.side ? offer_valid : bid_valid;
          1: valid = s.side ? bid_valid : offer_valid;
          default: valid = bid_valid && offer_valid;
        endcase
        expect_response(tags[n], KIND_ADD);
        if (model.responded(tags[n]) && model.response_kind[tags[n]] == KIND_ADD) begin
          if (!valid && (model.response[tags[n]][83] != 0 || model.response[tags[n]][82:67] != 0))
            model.fail($sformatf("side %0d reference %0d with bid valid %0d offer valid %0d must add parked at 0: %s",
                                 s.side, s.reference, bid_valid, offer_valid, delta_text(model.response[tags[n]])));
          if (model.response[tags[n]][83] != v.in_book || model.response[tags[n]][82:67] != v.price)
            model.fail($sformatf("side %0d reference %0d added in %0d at %0d, expected in %0d at %0d",
                                 s.side, s.reference, model.response[tags[n]][83], model.response[tags[n]][82:67], v.in_book, v.price));
        end
        cancels[n] = -1;
        if (count_of(class_of_spec(s)) > 0) begin
          cancel_order(class_of_spec(s).orders[0]);
          cancels[n] = last_tag;
        end else begin
          model.fail($sformatf("side %0d reference %0d class missing after its adds", s.side, s.reference));
        end
      end
      wait_quiet($sformatf("i4 cancels at validity %0d", phase));
      for (int n = 0; n < 6; n++) begin
        if (cancels[n] < 0)
          continue;
        s = spec(4, n / 3, n % 3, (n / 3 ? 1 : -1) * (phase + 1));
        v = view_now(s);
        expect_response(cancels[n], KIND_CANCEL);
        if (model.responded(cancels[n]) && model.response_kind[cancels[n]] == KIND_CANCEL &&
            (model.response[cancels[n]][83] != v.in_book || model.response[cancels[n]][82:67] != v.price))
          model.fail($sformatf("side %0d reference %0d cancelled in %0d at %0d, expected in %0d at %0d",
                               s.side, s.reference, model.response[cancels[n]][83], model.response[cancels[n]][82:67], v.in_book, v.price));
      end
    end
    move_bbo(4, 220, 229);
    wait_quiet("i4 both prices valid");
  endtask

  // 256 classes of one side, so every find-first-set position holds a class
  task automatic case_full_scan(bit at_cap, bit execute);
    longint moves;
    int expected;
    class_spec_t s;
    setup_instrument(0, 0, 969, 969);
    wait_quiet("i0 configuration");
    move_bbo(0, at_cap ? 1130 : 990, 1132);
    wait_quiet("i0 prices");
    // at the cap every class differs in offset, off the cap in a cap far above the price
    for (int n = 0; n < 256; n++) begin
      s = at_cap ? spec(0, 0, 0, n - 128, 1000) : spec(0, 0, 0, 0, 40000 + 97 * n);
      void'(add_spec(s, 5 + n % 7));
    end
    wait_quiet("i0 table of one side", 60000);
    expect_count("classes of i0", model.active_classes(), 256);
    for (int step = 0; step < 4; step++) begin
      moves = model.deltas_seen[KIND_MOVE];
      if (at_cap) begin
        // every class leaves its cap and the window, then half return to it
        case (step)
          0: begin move_bbo(0, 800, 1132); expected = 256; end
          1: begin move_bbo(0, 1000, 1132); expected = 159; end
          2: begin move_bbo(0, 1130, 1132); expected = 128; end
          default: begin move_bbo(0, 1129, 1132); expected = 0; end
        endcase
      end else begin
        case (step)
          0: begin move_bbo(0, 991, 1132); expected = 256; end
          1: begin move_bbo(0, 990, 1132); expected = 256; end
          2: begin move_bbo(0, 1500, 1502); expected = 256; end
          default: begin move_bbo(0, 980, 1132); expected = 256; end
        endcase
      end
      // parked classes are scanned without a delta, so a quiet gap can fall inside the burst
      wait_cycles(400);
      wait_quiet($sformatf("i0 full scan step %0d", step), 60000);
      expect_count($sformatf("moves of the full scan, step %0d", step), model.deltas_seen[KIND_MOVE] - moves, expected);
    end
    if (execute) begin
      send_exe(0, 0, at_cap ? 1000 : 980, 200);
      wait_quiet("i0 execution after the full scan", 60000);
    end
  endtask

  // orders of many classes kept in one order bank, then relinked together
  task automatic case_one_bank(int bank);
    int instrument;
    int records[$];
    int kept;
    instrument = bank;
    setup_instrument(instrument, 0, 1976, 1976);
    wait_quiet("one bank configuration");
    move_bbo(instrument, 2000, 2004);
    wait_quiet("one bank prices");
    for (int n = 0; n < 16; n++)
      for (int k = 0; k < 12; k++)
        void'(add_spec(spec(instrument, 0, 0, -2 * k), 1 + (n * 7 + k) % 50));
    wait_quiet("one bank book", 60000);
    records.delete();
    foreach (model.by_record[r])
      if (model.by_record[r].owner.instrument == instrument && r % 8 != bank)
        records.push_back(r);
    foreach (records[n])
      cancel_order(model.by_record[records[n]]);
    wait_quiet("one bank cancels", 60000);
    kept = 0;
    foreach (model.by_record[r])
      if (model.by_record[r].owner.instrument == instrument) begin
        kept++;
        if (r % 8 != bank)
          model.fail($sformatf("record %0d of i%0d left after its cancel", r, instrument));
      end
    if (kept < 8)
      model.fail($sformatf("only %0d orders of i%0d left in bank %0d", kept, instrument, bank));
    // each class moves between levels of its own, so the relinks run side by side
    move_bbo(instrument, 2001, 2004);
    wait_quiet("one bank up one level");
    move_bbo(instrument, 2100, 2104);
    wait_quiet("one bank parked");
    move_bbo(instrument, 2000, 2004);
    wait_quiet("one bank back in");
    move_bbo(instrument, 1999, 2004);
    wait_quiet("one bank down one level");
    for (int k = 0; k < 12; k++)
      void'(exe_at_class(class_of_spec(spec(instrument, 0, 0, -2 * k)), 2 + k));
    wait_quiet("one bank executions");
  endtask

  // a burst of a single class, then an execution or an add at every delay
  task automatic case_single_class_burst(int instrument);
    class_spec_t a;
    class_spec_t b;
    longint fills;
    int bid;
    setup_instrument(instrument, 0, 80, 80);
    wait_quiet("single class configuration");
    move_bbo(instrument, 100, 105);
    wait_quiet("single class prices");
    a = spec(instrument, 0, 0, 0);
    b = spec(instrument, 1, 0, 0);
    for (int n = 0; n < 4; n++)
      void'(add_spec(a, 20 + n));
    void'(add_spec(b, 30));
    wait_quiet("single class book");
    for (int delay = 0; delay < 12; delay++) begin
      bid = delay % 2 ? 100 : 101;
      fills = model.fills_seen;
      move_bbo(instrument, bid, 105);
      wait_cycles(delay);
      send_exe(instrument, 0, bid, 3);
      wait_quiet($sformatf("single class execution after %0d cycles", delay));
      if (model.fills_seen == fills)
        model.fail($sformatf("execution at %0d after a single class burst found no order of the class", bid));
      move_bbo(instrument, bid ^ 1, 105);
      wait_cycles(delay);
      void'(add_spec(a, 4));
      wait_quiet($sformatf("single class add after %0d cycles", delay));
    end
  endtask

  // A burst of 24 moving classes holds the head of the burst queue while the two bursts behind it
  // read words whose classes all stay where they are, and a fourth burst moves one class. The two
  // empty bursts retire with the head and the fourth is scanned next (specification, Class scan).
  // In the later rounds the fourth update is sent only once the first three bursts have ended, so
  // the head must step past the empty slots to the free one, where the fourth burst then enters.
  task automatic case_empty_bursts_behind_long_burst();
    localparam int LONG = 24;
    longint moves;
    int bid;
    for (int i = 4; i < 8; i++)
      setup_instrument(i, 0, 972, 972);
    wait_quiet("empty bursts configuration");
    for (int i = 4; i < 8; i++)
      move_bbo(i, 1000, 1002);
    wait_quiet("empty bursts prices");
    // i4: 24 classes in the window, which move with every bid; i5 and i6: one class each, far
    // below the window, which a bid change of one tick leaves there; i7: one class at the bid
    for (int n = 0; n < LONG; n++)
      void'(add_spec(spec(4, 0, 0, -n), 5 + n));
    void'(add_spec(spec(5, 0, 0, -60), 7));
    void'(add_spec(spec(6, 0, 0, -60), 8));
    void'(add_spec(spec(7, 0, 0, 0), 9));
    wait_quiet("empty bursts book");
    for (int round = 0; round < 8; round++) begin
      bid = round % 2 ? 1000 : 1001;
      moves = model.deltas_seen[KIND_MOVE];
      for (int i = 4; i < 7; i++)
        move_bbo(i, bid, 1002);
      if (round >= 4)
        wait_quiet($sformatf("empty bursts round %0d, before the fourth update", round));
      move_bbo(7, bid, 1002);
      wait_quiet($sformatf("empty bursts round %0d", round));
      expect_count($sformatf("moves of empty bursts round %0d", round), model.deltas_seen[KIND_MOVE] - moves, LONG + 1);
    end
  endtask

  // relinks between levels change no class total, so they take no entry for write-back and
  // exe_ready stays high while bursts keep the class state memory busy
  task automatic case_relinks_beside_bursts();
    longint start;
    longint low;
    for (int i = 1; i < 3; i++)
      setup_instrument(i, 0, 972, 972);
    wait_quiet("relinks beside bursts configuration");
    for (int i = 1; i < 3; i++)
      move_bbo(i, 1000, 1002);
    wait_quiet("relinks beside bursts prices");
    for (int i = 1; i < 3; i++)
      for (int n = 0; n < 24; n++)
        void'(add_spec(spec(i, 0, 0, -n), 5 + n));
    wait_quiet("relinks beside bursts book");
    // write-backs of the adds end while no burst runs
    wait_cycles(200);

    // every update moves all 24 classes of its instrument by one level, inside the window
    low = 0;
    start = cycle;
    while (cycle - start < 600) begin
      @(posedge clk);
      if (exe_ready !== 1'b1)
        low++;
      for (int i = 1; i < 3; i++)
        if (model.caught_up(i) && !bbo_queued(i))
          move_bbo(i, inst_bid[i] == 1000 ? 1001 : 1000, 1002);
    end
    expect_count("cycles of exe_ready low with only relinks between levels", low, 0);
    wait_quiet("relinks beside bursts");
    send_exe(1, 0, inst_bid[1], 12);
    send_exe(2, 0, inst_bid[2] - 5, 40);
    wait_quiet("relinks beside bursts executions");
  endtask

  // From 2,000 idle cycles on, every cycle brings an update of one of instruments 0 to 14 that
  // toggles its bid between 1010 and 1011, so each burst moves all twelve classes of its instrument
  // and parks or returns one. An execution 300 cycles in must end while the updates go on. With
  // in_stream set it is sent on a streamed instrument in the cycle of an update of it, at 1005,
  // which one class holds at either bid.
  task automatic case_execution_beside_bursts(bit in_stream, int bound);
    localparam int STREAM_AFTER_EXECUTION = 1000;
    localparam int TARGET = 7;
    int instrument;
    longint start;
    longint fills;
    longint accepts;
    longint cycles;
    pre_exe e;
    string name;
    wait_cycles(2000);
    fills = model.fills_seen;
    accepts = bbo_accepts;
    e = null;
    start = cycle;
    while (cycle - start < 300 + STREAM_AFTER_EXECUTION && (e == null || e.done_cycle < 0)) begin
      if (cycle - start == 300) begin
        if (in_stream) begin
          move_bbo(TARGET, inst_bid[TARGET] == 1010 ? 1011 : 1010, 1030);
          exe_behind_updates(TARGET, 0, 1005, 1);
        end else begin
          send_exe(15, 0, 1020, 1);
        end
      end
      while (bbo_queue.size() < 2) begin
        instrument = pick(0, 14);
        move_bbo(instrument, inst_bid[instrument] == 1010 ? 1011 : 1010, 1030);
      end
      @(posedge clk);
      if (e == null && exe_queue.size() == 0 && !exe_valid && cycle - start > 300)
        e = model.last_accepted;
    end
    name = in_stream ? "execution_wait_relinking" : "execution_wait_bursts";
    if (e == null) begin
      model.fail($sformatf("%s: execution not accepted in %0d cycles of updates", name, STREAM_AFTER_EXECUTION));
      return;
    end
    $display("bench: %s: %0d updates in %0d cycles, the last %0d cycles after the execution was accepted",
             name, bbo_accepts - accepts, cycle - start, cycle - e.accept_cycle);
    wait_quiet("execution beside bursts end", 60000);

    cycles = e.done_cycle < 0 ? -1 : e.done_cycle - e.accept_cycle;
    $display("FIGURE %s %0d", name, cycles);
    expect_count($sformatf("%s: fills", name), model.fills_seen - fills, 1);
    if (cycles < 0 || cycles > bound)
      model.fail($sformatf("%s: execution delta %0d cycles after acceptance while the updates went on, bound %0d", name, cycles, bound));
  endtask

  // execution of one fill beside back-to-back bursts
  localparam int EXECUTION_WAIT_BOUND = 100;

  // Instruments 0 to 14 hold twelve one-order buy classes on the bid, at offsets 0 to -11, and
  // instrument 15 holds 24 one-order buy classes on the offer at 1020, with caps of their own.
  task automatic bursts_book(string where, int bid);
    for (int i = 0; i < 16; i++)
      setup_instrument(i, 0, 1000, 1000);
    wait_quiet({where, " configuration"});
    for (int i = 0; i < 16; i++)
      move_bbo(i, bid, 1030);
    wait_quiet({where, " prices"});
    for (int i = 0; i < 15; i++)
      for (int k = 0; k < 12; k++)
        void'(add_spec(spec(i, 0, 0, -k), 1));
    for (int k = 0; k < 24; k++)
      void'(add_spec(spec(15, 0, 1, -10, 60000 + k), 1));
    wait_quiet({where, " book"}, 60000);
  endtask

  // At a bid of 1010 the classes of instruments 0 to 14 lie one a level from 1010 down to the
  // parked 999.
  task automatic test_execution_beside_bursts();
    // The update sent with the second execution is applied first. Round robin can put a burst of
    // each of the 14 other streamed instruments ahead of its burst, beside the 5 already in flight,
    // and each burst scans 12 classes at one a cycle.
    localparam int RELINKING_WAIT_BOUND = (14 + 5 + 1) * 12 + EXECUTION_WAIT_BOUND;
    bursts_book("execution beside bursts", 1010);
    case_execution_beside_bursts(0, EXECUTION_WAIT_BOUND);
    case_execution_beside_bursts(1, RELINKING_WAIT_BOUND);
  endtask

  // The bids of instruments 0 to 14 toggle between 1020 and 1021 from 2,000 idle cycles on, one
  // update a cycle, so every burst moves its twelve classes by one level and none leaves the book.
  // 300 cycles in, one execution fills the single order of each of the 24 classes of instrument
  // 15. Its fills need 8 merging-buffer entries beyond the 16, and each waits for a write-back
  // while the bursts leave the class state port no free cycle. The updates go on for 3,000 cycles
  // after the execution.
  task automatic test_execution_full_buffer();
    localparam int CLASSES = 24;
    localparam int ENTRIES = 16;
    localparam int LEAD = 300;
    localparam int STREAM_AFTER_EXECUTION = 3000;
    // The bound is that of one fill beside the bursts, plus a record read and a free-list push for
    // each further fill, two merge steps of at most 2.4 cycles, plus one write-back of at most 12
    // cycles for each fill beyond the 16 entries.
    localparam int BASE_BOUND = EXECUTION_WAIT_BOUND + (CLASSES - 1) * 2 * 12 / 5;
    localparam int FULL_BUFFER_BOUND = BASE_BOUND + (CLASSES - ENTRIES) * 12;
    int instrument;
    int left;
    longint start;
    longint fills;
    longint accepts;
    longint cycles;
    pre_exe e;
    bursts_book("execution full buffer", 1020);
    wait_cycles(2000);

    fills = model.fills_seen;
    accepts = bbo_accepts;
    e = null;
    start = cycle;
    while (e == null ? cycle - start < LEAD + STREAM_AFTER_EXECUTION : cycle - e.accept_cycle < STREAM_AFTER_EXECUTION) begin
      if (cycle - start == LEAD)
        send_exe(15, 0, 1020, CLASSES);
      while (bbo_queue.size() < 2) begin
        instrument = pick(0, 14);
        move_bbo(instrument, inst_bid[instrument] == 1020 ? 1021 : 1020, 1030);
      end
      @(posedge clk);
      if (e == null && model.last_accepted != null && model.last_accepted.accept_cycle > start)
        e = model.last_accepted;
    end
    if (e == null) begin
      model.fail($sformatf("execution_full_buffer: execution not accepted in %0d cycles of updates", STREAM_AFTER_EXECUTION));
      return;
    end
    $display("bench: execution_full_buffer: %0d updates in %0d cycles, the last %0d cycles after the execution was accepted",
             bbo_accepts - accepts, cycle - start, cycle - e.accept_cycle);
    wait_quiet("execution full buffer end", 60000);

    cycles = e.done_cycle < 0 ? -1 : e.done_cycle - e.accept_cycle;
    $display("bench: execution_full_buffer: %0d fills, execution delta %0d cycles after acceptance, bound %0d",
             model.fills_seen - fills, cycles, FULL_BUFFER_BOUND);
    expect_count("execution_full_buffer: fills", model.fills_seen - fills, CLASSES);
    left = 0;
    foreach (model.by_record[r])
      if (model.by_record[r].owner.instrument == 15)
        left++;
    expect_count("execution_full_buffer: orders of i15 left", left, 0);
    if (cycles < 0 || cycles > FULL_BUFFER_BOUND)
      model.fail($sformatf("execution_full_buffer: execution delta %0d cycles after acceptance while the updates went on, bound %0d",
                           cycles, FULL_BUFFER_BOUND));
  endtask

  task automatic test_directed();
    case_reference_validity();
    case_single_class_burst(3);
    case_single_class_burst(9);
    fresh_book("before the full scan at the cap");
    case_full_scan(1, 1);
    fresh_book("before the full scan off the cap");
    case_full_scan(0, 0);
    fresh_book("before one bank relinks");
    case_one_bank(3);
    case_one_bank(6);
    fresh_book("before relinks beside bursts");
    case_relinks_beside_bursts();
    fresh_book("before empty bursts behind a long burst");
    case_empty_bursts_behind_long_burst();
  endtask

  // rst_n after every instrument was configured, priced and given a class
  task automatic case_reset_every_instrument();
    int tag;
    int rejects[16];
    class_spec_t s;
    pre_class c;
    for (int i = 0; i < 16; i++)
      setup_instrument(i, 1 + i % 3, 3000 + 64 * i, 3040 + 64 * i);
    wait_quiet("every instrument configured");
    for (int i = 0; i < 16; i++)
      move_bbo(i, (3008 + 64 * i) & ~7, (3056 + 64 * i) & ~7);
    wait_quiet("every instrument priced");
    for (int i = 0; i < 16; i++)
      void'(add_spec(spec(i, i % 2, 0, 0), 3 + i));
    wait_quiet("a class on every instrument");

    assert_clk_reset(14);
    clear_bench_view();
    wait_ord_ready();
    wait_quiet("rst_n after every instrument was set up");

    // every instrument disabled
    for (int i = 0; i < 16; i++)
      rejects[i] = send_add(i, i % 2, 0, 0, i % 2 ? 0 : 65535, 4);
    for (int i = 0; i < 16; i++)
      expect_response(rejects[i], KIND_REJECT, REASON_DISABLED);
    for (int i = 0; i < 16; i++)
      void'(send_config(i, 2, 1, 0));
    wait_quiet("every instrument enabled again");

    // no valid best price, so every new class is parked at price 0
    for (int i = 0; i < 16; i++)
      for (int side = 0; side < 2; side++) begin
        specs.push_back(spec(i, side, i % 3, 1));
        tag = add_spec(specs[specs.size() - 1], 6);
        expect_response(tag, KIND_ADD);
        if (model.responded(tag) && model.response_kind[tag] == KIND_ADD &&
            (model.response[tag][83] != 0 || model.response[tag][82:67] != 0))
          model.fail($sformatf("i%0d side %0d: class added after rst_n must be parked at 0: %s",
                               i, side, delta_text(model.response[tag])));
      end
    wait_quiet("classes after rst_n");

    // window base 0 and a tick of one unit, so bid 10 and offer 14 put every class in the book
    for (int i = 0; i < 16; i++)
      move_bbo(i, 10, 14);
    wait_quiet("first prices after rst_n");
    foreach (specs[n]) begin
      int price;
      s = specs[n];
      case (s.reference)
        0: price = s.side ? 14 : 10;
        1: price = s.side ? 10 : 14;
        default: price = 12;
      endcase
      price += s.offset;
      c = class_of_spec(s);
      if (count_of(c) == 0)
        model.fail($sformatf("i%0d side %0d: class missing after rst_n", s.instrument, s.side));
      else if (!c.pub_in || c.pub_price != price)
        model.fail($sformatf("i%0d side %0d reference %0d: published in %0d price %0d after rst_n, expected in 1 price %0d",
                             s.instrument, s.side, s.reference, c.pub_in, c.pub_price, price));
    end
  endtask

  // execution right behind an update whose burst scans parked classes before the moving ones (DR-6, R2-2)
  task automatic case_execution_behind_long_burst(int instrument, int parked);
    int bid;
    longint fills;
    bid = 1000 + 40 * instrument;
    setup_instrument(instrument, 0, bid - 12, bid - 12);
    wait_quiet("long burst configuration");
    move_bbo(instrument, bid, bid + 2);
    wait_quiet("long burst prices");

    // classes off their cap are scanned first, and these stay below the window
    for (int k = 0; k < parked; k++)
      void'(add_spec(spec(instrument, 0, 0, -20 - k), 5));
    // at the cap at the bid, so the classes below offset 6 leave the level when the bid falls 6 ticks
    for (int j = 1; j < 10; j++) begin
      void'(add_spec(spec(instrument, 0, 0, j, bid), 10 + j));
      void'(add_spec(spec(instrument, 0, 0, j, bid), 20 + j));
    end
    wait_quiet("long burst book");

    for (int delay = 0; delay < 2; delay++) begin
      fills = model.fills_seen;
      move_bbo(instrument, bid - 6, bid - 4);
      wait_cycles(delay);
      send_exe(instrument, 0, bid, 25);
      wait_quiet($sformatf("i%0d execution %0d cycles behind a long burst", instrument, delay));
      if (model.fills_seen == fills)
        model.fail($sformatf("i%0d execution at %0d behind a long burst filled nothing", instrument, bid));
      move_bbo(instrument, bid, bid + 2);
      void'(add_spec(spec(instrument, 0, 0, 6 + delay, bid), 30));
      wait_quiet($sformatf("i%0d long burst back %0d", instrument, delay));
    end
  endtask

  // every class number in use at prices near the top of the range, moved and then executed level by level
  task automatic case_full_table_high();
    int bid;
    int levels[$];
    class_spec_t s;
    class_view_t v;
    // window bases differ by instrument, so that most instruments hold their classes at slots of their own
    for (int i = 0; i < 16; i++) begin
      bid = 65000 + 30 * i;
      setup_instrument(i, 0, bid - 12 - i % 8, bid - 17 + i % 8);
    end
    wait_quiet("full table configuration");
    for (int i = 0; i < 16; i++)
      move_bbo(i, 65000 + 30 * i, 65003 + 30 * i);
    wait_quiet("full table prices");
    for (int n = 0; n < 16; n++)
      for (int i = 0; i < 16; i++) begin
        s = spec(i, n / 8, n % 3, n % 8 - 3);
        specs.push_back(s);
        void'(add_spec(s, 5 + n));
      end
    wait_quiet("full table book", 60000);
    expect_count("classes of the full table", model.active_classes(), 256);

    // two moves fold into one relink of each class
    for (int i = 0; i < 16; i++)
      move_bbo(i, inst_bid[i] + 1 + i % 3, inst_offer[i] + 1 + i % 3);
    wait_cycles(20);
    for (int i = 0; i < 16; i++)
      move_bbo(i, inst_bid[i] + 1, inst_offer[i] + 2);
    // the classes of i0 on the bid park while the relinks of the others still queue, then return
    move_bbo(0, inst_bid[0], inst_offer[0], 0, 1);
    wait_quiet("full table moved");
    move_bbo(0, inst_bid[0], inst_offer[0]);
    wait_quiet("full table i0 back");

    // each level is emptied by one execution
    for (int i = 0; i < 16; i++)
      for (int side = 0; side < 2; side++) begin
        levels.delete();
        foreach (specs[n])
          if (specs[n].instrument == i && specs[n].side == side) begin
            v = view_now(specs[n]);
            if (v.in_book && !(v.price inside {levels}))
              levels.push_back(v.price);
          end
        foreach (levels[k])
          send_exe(i, side, levels[k], 8191);
      end
    wait_quiet("full table executed", 60000);
    expect_count("orders left after the full table executions", model.order_count(), 0);
  endtask

  task automatic test_instruments();
    for (int i = 0; i < 16; i++) begin
      if (i % 6 == 0)
        fresh_book($sformatf("before the long bursts from i%0d", i));
      case_execution_behind_long_burst(i, 20);
    end
    fresh_book("before the full table");
    case_full_table_high();
    fresh_book("before the reset of every instrument");
    case_reset_every_instrument();
  endtask

  `include "riser_pre_relink_cases.svh"
