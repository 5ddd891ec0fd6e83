  // cycles from the transfer of the last execution sent to its first delta
  task automatic execution_wait(string what, output longint cycles);
    pre_exe e;
    longint start;
    start = cycle;
    while (exe_queue.size() > 0 || exe_valid) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        model.fail($sformatf("%s: execution not accepted after %0d cycles", what, cycle - start));
        cycles = cycle - start;
        return;
      end
    end
    e = model.last_accepted;
    while (e.start_cycle < 0 && cycle - e.accept_cycle <= 400000)
      @(posedge clk);
    if (e.start_cycle < 0) begin
      model.fail($sformatf("%s: no delta of the execution %0d cycles after its transfer", what, cycle - e.accept_cycle));
      cycles = cycle - e.accept_cycle;
      return;
    end
    cycles = e.start_cycle - e.accept_cycle;
  endtask

  // executions that empty every level of an instrument, each fill checked against the model
  task automatic sweep_levels(int instrument, string where);
    longint quantity[int];
    class_view_t v;
    pre_class c;
    int key;
    foreach (model.by_number[n]) begin
      c = model.by_number[n];
      if (c.instrument != instrument || c.count() == 0)
        continue;
      v = view_of(c, model.current(instrument));
      if (!v.in_book)
        continue;
      key = (c.side << 16) | v.price;
      if (!quantity.exists(key))
        quantity[key] = 0;
      quantity[key] += c.quantity;
    end
    foreach (quantity[k])
      for (longint left = quantity[k]; left > 0; left -= 8191)
        send_exe(instrument, k >> 16, k & 65535, left > 8191 ? 8191 : int'(left));
    wait_quiet(where, 60000);
    foreach (model.by_number[n]) begin
      c = model.by_number[n];
      if (c.instrument == instrument && c.count() > 0 && view_of(c, model.current(instrument)).in_book)
        model.fail($sformatf("%s: class %0d of i%0d keeps %0d orders in the book", where, n, instrument, c.count()));
    end
  endtask

  // With the bid 10 ticks below the cap at slot 31, class k (offset 10 + k) is at its cap. A bid
  // lower by drop ticks sends class k to slot k + 31 - drop, or below the window for k < drop - 31.
  function automatic class_spec_t capped_spec(int instrument, int base, int k);
    return spec(instrument, 0, 0, 10 + k, base + 31);
  endfunction

  // one add to each class per round while the class has orders to take, so stamps interleave
  function automatic void interleaved_adds(class_spec_t list[$], int counts[$], int quantity_seed);
    int most;
    most = 0;
    foreach (counts[n])
      if (counts[n] > most)
        most = counts[n];
    for (int round = 0; round < most; round++)
      foreach (list[n])
        if (round < counts[n])
          void'(add_spec(list[n], 1 + (quantity_seed + 37 * n + 11 * round) % 400));
  endfunction

  typedef struct {
    int records;
    int destinations;
    int parked;
    int occupied;
    int walks;
    longint reads;
    longint merge_reads;
    longint cycles;
  } walk_bound_t;

  // Upper bound, from the walk rules, on the wait of an execution sent behind an update that
  // moves classes off one source level, when every moving class has a destination of its own.
  // A walk that starts during the burst may take none of them, so it counts as a full pass. Every
  // later walk but the last takes at least 4 destinations (8 lists, or 4 parked ones), so after
  // ceil(D / 4) walks none is left, and walk j reads at most the records of the source less the
  // 4(j - 1) smallest destinations. A merge into a level with orders reads both lists. Each read
  // takes at most 3 cycles; each walk is given 30 cycles and each merge 10 beside its reads, and
  // the burst, the lock, the consume and the delta path together one cycle a class and 100.
  function automatic walk_bound_t walk_bound(int instrument, int side, int source, top_state_t moved_state);
    top_state_t current_state;
    walk_bound_t b;
    int moved[int];
    int kept[int];
    int sizes[$];
    int classes;
    int slot_before;
    int slot_after;
    int base_before;
    int base_after;
    longint taken;
    class_view_t v_before;
    class_view_t v_after;
    pre_class c;
    current_state = model.current(instrument);
    base_before = side ? current_state.base_sell : current_state.base_buy;
    base_after = side ? moved_state.base_sell : moved_state.base_buy;
    b.records = 0;
    classes = 0;
    foreach (model.by_number[n]) begin
      c = model.by_number[n];
      if (c.instrument != instrument || c.count() == 0)
        continue;
      classes++;
      if (c.side != side)
        continue;
      v_before = view_of(c, current_state);
      v_after = view_of(c, moved_state);
      slot_before = v_before.in_book ? slot_of(v_before.price, base_before, current_state.tick) : -1;
      slot_after = v_after.in_book ? slot_of(v_after.price, base_after, moved_state.tick) : -1;
      if (slot_before == source) begin
        b.records += c.count();
        if (!v_after.in_book)
          moved[-1 - n] = c.count();
        else if (slot_after != source)
          moved[slot_after] = (moved.exists(slot_after) ? moved[slot_after] : 0) + c.count();
      end else if (v_before.in_book && v_after.in_book && slot_before == slot_after) begin
        kept[slot_after] = (kept.exists(slot_after) ? kept[slot_after] : 0) + c.count();
      end
    end
    b.destinations = moved.num();
    b.parked = 0;
    b.occupied = 0;
    b.merge_reads = 0;
    foreach (moved[d]) begin
      sizes.push_back(moved[d]);
      if (d < 0)
        b.parked++;
      else if (kept.exists(d)) begin
        b.occupied++;
        b.merge_reads += moved[d] + kept[d];
      end
    end
    sizes.sort();
    b.walks = 1 + (b.destinations + 3) / 4;
    b.reads = b.records;
    taken = 0;
    for (int j = 1; j < b.walks; j++) begin
      b.reads += b.records - taken;
      for (int k = 4 * (j - 1); k < 4 * j && k < sizes.size(); k++)
        taken += sizes[k];
    end
    b.cycles = 3 * (b.reads + b.merge_reads) + 30 * b.walks + 10 * b.destinations + classes + 100;
    return b;
  endfunction

  // Classes of one level leave in one update for levels and parked lists of their own, beside
  // classes that stay and levels that already hold orders (Plan of the E stepping, Walks)
  task automatic case_walk_destinations();
    localparam int INSTRUMENT = 12;
    localparam int BASE = 2000;
    localparam int MOVERS = 40;
    localparam int DROP = 45;
    class_spec_t list[$];
    int counts[$];
    int resident_slots[6] = '{2, 6, 11, 15, 20, 24};
    int bid;
    int offer;
    top_state_t moved_state;
    walk_bound_t bound;
    longint cycles;
    bid = BASE + 21;
    offer = BASE + 61;
    setup_instrument(INSTRUMENT, 0, BASE, BASE);
    wait_quiet("walk destinations configuration");
    move_bbo(INSTRUMENT, bid, offer);
    wait_quiet("walk destinations prices");

    // movers, classes that stay at the cap, and residents on the offer at six destination slots
    for (int k = 0; k < MOVERS; k++) begin
      list.push_back(capped_spec(INSTRUMENT, BASE, k));
      counts.push_back(1 + (5 * k) % 8);
    end
    for (int k = 0; k < 4; k++) begin
      list.push_back(capped_spec(INSTRUMENT, BASE, DROP + k));
      counts.push_back(2);
    end
    foreach (resident_slots[n]) begin
      list.push_back(spec(INSTRUMENT, 0, 1, BASE + resident_slots[n] - offer));
      counts.push_back(3);
    end
    interleaved_adds(list, counts, 5);
    wait_quiet("walk destinations book", 60000);

    moved_state = model.current(INSTRUMENT);
    moved_state.bid = bid - DROP;
    bound = walk_bound(INSTRUMENT, 0, 31, moved_state);
    $display("bench: walk destinations: %0d records on the source, %0d destinations (%0d parked, %0d levels with orders)",
             bound.records, bound.destinations, bound.parked, bound.occupied);
    $display("bench: walk destinations bound: %0d walks reading %0d records, merges reading %0d, %0d cycles",
             bound.walks, bound.reads, bound.merge_reads, bound.cycles);
    if (bound.destinations != MOVERS || bound.parked != DROP - 31 || bound.occupied != 6)
      model.fail("walk destinations: the book does not give the destinations the case is built for");

    move_bbo(INSTRUMENT, bid - DROP, offer);
    exe_behind_updates(INSTRUMENT, 0, BASE + 20, 25);
    execution_wait("walk destinations", cycles);
    $display("bench: walk destinations: execution waited %0d cycles, bound %0d", cycles, bound.cycles);
    if (cycles > bound.cycles)
      model.fail($sformatf("walk destinations: execution waited %0d cycles, over the bound of %0d", cycles, bound.cycles));
    wait_quiet("walk destinations moved", 60000);

    // every level in stamp order, then the parked classes back at the cap
    sweep_levels(INSTRUMENT, "walk destinations levels emptied");
    move_bbo(INSTRUMENT, bid, offer);
    wait_quiet("walk destinations parked classes back", 60000);
    sweep_levels(INSTRUMENT, "walk destinations cap level emptied");
    expect_count("walk destinations orders left", model.order_count(), 0);
  endtask

  // Classes alone on their levels, several orders each, all moved by one tick into empty levels.
  // Relinks of such classes need no walk to be fast, so the time is compared between steppings.
  task automatic case_scattered_relinks();
    localparam int FIRST = 12;
    localparam int INSTRUMENTS = 4;
    localparam int CLASSES = 12;
    class_spec_t list[$];
    int counts[$];
    longint records;
    longint first_accept;
    longint bound;
    longint cycles;
    longint accepts;
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      setup_instrument(i, 0, 1000 + 100 * i, 1000 + 100 * i);
    wait_quiet("scattered configuration");
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      move_bbo(i, 1000 + 100 * i + 30, 1000 + 100 * i + 31);
    wait_quiet("scattered prices");
    records = 0;
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      for (int j = 0; j < CLASSES; j++) begin
        list.push_back(spec(i, 0, 0, -2 * j));
        counts.push_back(2 + (3 * j + i) % 7);
        list.push_back(spec(i, 1, 0, -2 * j - 1));
        counts.push_back(2 + (5 * j + i) % 7);
        records += counts[counts.size() - 2] + counts[counts.size() - 1];
      end
    interleaved_adds(list, counts, 9);
    wait_quiet("scattered book", 60000);

    // Serial bound: every relink reads its own records at 3 cycles and costs 30 more, and each
    // execution gets 100 for its lock, consume and delta path.
    bound = 3 * records + 30 * list.size() + 100 * INSTRUMENTS;
    accepts = bbo_accepts;
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      move_bbo(i, inst_bid[i] + 1, inst_offer[i] + 1);
    while (bbo_accepts == accepts)
      @(posedge clk);
    first_accept = cycle;
    while (bbo_queue.size() > 1)
      @(posedge clk);
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      send_exe(i, 0, inst_bid[i], 3);

    // executions hold exe_ready one at a time, so the last one starts after every relink
    execution_wait("scattered relinks", cycles);
    cycles = model.last_accepted.start_cycle - first_accept;
    $display("bench: scattered relinks: %0d classes of %0d orders on levels of their own, moved by %0d updates; the executions behind them started %0d cycles after the first update (serial bound %0d)",
             list.size(), records, INSTRUMENTS, cycles, bound);
    if (cycles > bound)
      model.fail($sformatf("scattered relinks: %0d cycles, over the serial bound of %0d", cycles, bound));
    wait_quiet("scattered relinks moved", 60000);
    for (int i = FIRST; i < FIRST + INSTRUMENTS; i++)
      sweep_levels(i, $sformatf("scattered levels of i%0d emptied", i));
    expect_count("scattered orders left", model.order_count(), 0);
  endtask

  // Classes of one level are parked and brought back while bursts of other instruments run back to
  // back, and a third instrument executes meanwhile. The class state memory takes no write-back
  // during the bursts, so every parked class keeps a merging buffer entry until they pause.
  // With at most 15 classes changed a free entry remains, so exe_ready may be low only while an
  // execution is held. The entries are budgeted as 4 for the jobs in flight (here the relinks or
  // the walk into parked lists) and 8 for the fills of one execution, so with 4 classes parked the
  // executions must also complete while the bursts run. With more, they may wait for the pause.
  // (Merging buffer and other traffic, Merging buffer of the E stepping)
  task automatic case_parked_beside_bursts();
    localparam int BURSTING = 8;
    localparam int PARKING = 8;
    localparam int FILLED = 9;
    localparam int PARKING_BASE = 3000;
    localparam int FILLED_BID = 4020;
    localparam int STRETCH = 1600;
    int parks[3] = '{4, 8, 12};
    class_spec_t list[$];
    int counts[$];
    int bid;
    int offer;
    int done;
    longint start;
    longint stalls;
    longint starved;
    longint longest;
    int sent;
    pre_exe seen;
    pre_exe filled[$];
    build_workload_book(BURSTING, 12, 1);
    setup_instrument(PARKING, 0, PARKING_BASE, PARKING_BASE);
    setup_instrument(FILLED, 0, FILLED_BID - 20, FILLED_BID - 20);
    wait_quiet("parked beside bursts configuration");
    bid = PARKING_BASE + 21;
    offer = PARKING_BASE + 61;
    move_bbo(PARKING, bid, offer);
    move_bbo(FILLED, FILLED_BID, FILLED_BID + 4);
    wait_quiet("parked beside bursts prices");
    for (int k = 0; k < 12; k++) begin
      list.push_back(capped_spec(PARKING, PARKING_BASE, k));
      counts.push_back(1 + k % 3);
    end
    for (int k = 45; k < 47; k++) begin
      list.push_back(capped_spec(PARKING, PARKING_BASE, k));
      counts.push_back(2);
    end
    // three classes of the filled instrument share the level of its bid
    list.push_back(spec(FILLED, 0, 0, 0));
    list.push_back(spec(FILLED, 0, 1, -4));
    list.push_back(spec(FILLED, 0, 2, -2));
    for (int n = 0; n < 3; n++)
      counts.push_back(6);
    interleaved_adds(list, counts, 3);
    wait_quiet("parked beside bursts book");

    for (int phase = 0; phase < 3; phase++) begin
      // An execution at an empty level of the parking instrument starts once its relinks of the
      // last phase have ended, and the write-backs then end while no burst runs.
      send_exe(PARKING, 0, PARKING_BASE, 1);
      wait_quiet($sformatf("parked beside bursts relinks before phase %0d", phase), 60000);
      wait_cycles(300);
      stalls = 0;
      starved = 0;
      sent = 0;
      filled.delete();
      seen = model.last_accepted;
      start = cycle;
      while (cycle - start < STRETCH) begin
        @(posedge clk);
        if (exe_ready !== 1'b1 && model.exes_waiting() == 0 &&
            (model.last_accepted == null || cycle - model.last_accepted.done_cycle > 2))
          stalls++;
        if (model.updates_waiting() == 0)
          starved++;
        if (model.last_accepted != seen) begin
          seen = model.last_accepted;
          filled.push_back(seen);
        end
        for (int i = 0; i < BURSTING; i++)
          if (model.caught_up(i) && !bbo_queued(i))
            workload_update(i);
        if (cycle - start == 20)
          move_bbo(PARKING, bid - 31 - parks[phase], offer);
        if (cycle - start == 800)
          move_bbo(PARKING, bid, offer);
        if ((cycle - start) % 150 == 50 && cycle - start < STRETCH - 300) begin
          send_exe(FILLED, 0, FILLED_BID, 30 + 10 * phase);
          sent++;
        end
      end
      done = 0;
      longest = 0;
      foreach (filled[n])
        if (filled[n].done_cycle >= 0) begin
          done++;
          if (filled[n].done_cycle - filled[n].accept_cycle > longest)
            longest = filled[n].done_cycle - filled[n].accept_cycle;
        end
      wait_quiet($sformatf("parked beside bursts phase %0d", phase), 60000);
      $display("bench: parked beside bursts phase %0d: %0d classes parked and returned during %0d cycles of bursts (no update waiting in %0d); %0d of %0d executions done meanwhile, the longest in %0d cycles, the last done at cycle %0d; exe_ready low with no execution held in %0d cycles",
               phase, parks[phase], STRETCH, starved, done, sent, longest, model.last_accepted.done_cycle - start, stalls);
      expect_count($sformatf("parked beside bursts phase %0d: cycles of exe_ready low for want of an entry", phase), stalls, 0);
      if (parks[phase] <= 4)
        expect_count($sformatf("parked beside bursts phase %0d: executions done while the bursts ran", phase), done, sent);
      if (starved > STRETCH / 10)
        model.fail($sformatf("parked beside bursts phase %0d: no update waited in %0d cycles, so the bursts were not back to back", phase, starved));
    end
    sweep_levels(PARKING, "parked beside bursts: level of the parked classes emptied");
    sweep_levels(FILLED, "parked beside bursts: filled level emptied");
  endtask

  // Cancels sent while a walk takes the classes of a level, and a second update of the instrument
  // behind the first, at three delays (List jobs, Plan of the E stepping)
  task automatic case_staged_cancel();
    localparam int INSTRUMENT = 13;
    localparam int BASE = 5000;
    localparam int DROP = 41;
    int cancelled[5] = '{3, 8, 12, 20, 46};
    int delays[3] = '{0, 40, 90};
    int gaps[3] = '{20, 80, 200};
    class_spec_t list[$];
    int counts[$];
    int tags[$];
    longint answered[$];
    string text;
    int bid;
    int offer;
    int accepts;
    longint moved;
    longint cycles;
    pre_class c;
    bid = BASE + 21;
    offer = BASE + 61;
    setup_instrument(INSTRUMENT, 0, BASE, BASE);
    wait_quiet("staged cancel configuration");
    move_bbo(INSTRUMENT, bid, offer);
    wait_quiet("staged cancel prices");
    for (int k = 0; k < 36; k++) begin
      list.push_back(capped_spec(INSTRUMENT, BASE, k));
      counts.push_back(4 + k % 4);
    end
    for (int k = 45; k < 49; k++) begin
      list.push_back(capped_spec(INSTRUMENT, BASE, k));
      counts.push_back(3);
    end
    list.push_back(spec(INSTRUMENT, 0, 1, 5 - 61));
    counts.push_back(3);
    list.push_back(spec(INSTRUMENT, 0, 1, 17 - 61));
    counts.push_back(3);
    interleaved_adds(list, counts, 7);
    wait_quiet("staged cancel book", 60000);

    // The first update parks classes 0 to 9 and moves 10 to 35 to slots 0 to 25. The second,
    // 3 ticks up, leaves 0 to 6 parked and brings 7 to 9 into slots 0 to 2.
    for (int round = 0; round < 3; round++) begin
      tags.delete();
      answered.delete();
      accepts = bbo_accepts;
      move_bbo(INSTRUMENT, bid - DROP, offer);
      while (bbo_accepts == accepts)
        @(posedge clk);
      moved = cycle;
      wait_cycles(delays[round]);
      foreach (cancelled[n]) begin
        c = class_of_spec(capped_spec(INSTRUMENT, BASE, cancelled[n]));
        if (count_of(c) == 0) begin
          model.fail($sformatf("staged cancel: class %0d has no order left", cancelled[n]));
          continue;
        end
        cancel_order(c.orders[round % c.count()]);
        tags.push_back(last_tag);
        answered.push_back(-1);
      end
      while (cycle - moved < gaps[round])
        @(posedge clk);
      move_bbo(INSTRUMENT, bid - DROP + 3, offer);
      exe_behind_updates(INSTRUMENT, 0, BASE + 5, 4);
      while (exe_queue.size() > 0 || exe_valid || model.exes_waiting() > 0 || answered.size() > 0 && answered[answered.size() - 1] < 0) begin
        @(posedge clk);
        foreach (tags[n])
          if (answered[n] < 0 && model.responded(tags[n]))
            answered[n] = cycle - moved;
        if (cycle - moved > 60000)
          break;
      end
      text = "";
      foreach (answered[n])
        text = {text, $sformatf(" %0d", answered[n])};
      $display("bench: staged cancel round %0d: cancels sent %0d cycles and the second update %0d cycles after the first; cancel responses at%s; the execution behind them started at %0d",
               round, delays[round], gaps[round], text, model.last_accepted.start_cycle - moved);
      foreach (tags[n])
        expect_response(tags[n], KIND_CANCEL);
      wait_quiet($sformatf("staged cancel round %0d", round), 60000);

      // every class back at the cap, one level again
      if (round < 2) begin
        move_bbo(INSTRUMENT, bid, offer);
        wait_quiet($sformatf("staged cancel round %0d back at the cap", round), 60000);
      end
    end
    sweep_levels(INSTRUMENT, "staged cancel levels emptied");
    move_bbo(INSTRUMENT, bid, offer);
    wait_quiet("staged cancel parked classes back", 60000);
    sweep_levels(INSTRUMENT, "staged cancel cap level emptied");
    expect_count("staged cancel orders left", model.order_count(), 0);
  endtask

  // execution at the level of 256 one-order classes after their four moves. A's relinks of this
  // level keep it waiting about 101,000 cycles (Relink time); the limit is five times the goal of
  // the E stepping.
  task automatic case_full_scan_execution();
    longint cycles;
    case_full_scan(0, 0);
    send_exe(0, 0, 980, 200);
    execution_wait("wide level", cycles);
    $display("FIGURE wide_level_wait %0d", cycles);
    if (cycles > 10000)
      model.fail($sformatf("wide level: execution waited %0d cycles for the relinks of its level, over 10000", cycles));
    wait_quiet("i0 execution after the full scan", 60000);
  endtask

  task automatic test_wide_level();
    case_full_scan_execution();
    fresh_book("before the walk destinations");
    case_walk_destinations();
    fresh_book("before the scattered relinks");
    case_scattered_relinks();
    fresh_book("before the classes parked beside bursts");
    case_parked_beside_bursts();
    fresh_book("before the staged cancels");
    case_staged_cancel();
  endtask
