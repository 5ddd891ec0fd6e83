  // bench view of each instrument, as last sent
  int inst_tick[16];
  int inst_base_buy[16];
  int inst_base_sell[16];
  int inst_bid[16];
  int inst_offer[16];
  bit inst_bid_valid[16];
  bit inst_offer_valid[16];
  bit inst_hold[16];
  int sweep_step[16];

  typedef struct {
    int instrument;
    int side;
    int reference;
    int offset;
    int cap;
  } class_spec_t;

  class_spec_t specs[$];

  function automatic void clear_bench_view();
    for (int i = 0; i < 16; i++) begin
      inst_tick[i] = 0;
      inst_base_buy[i] = 0;
      inst_base_sell[i] = 0;
      inst_bid[i] = 0;
      inst_offer[i] = 0;
      inst_bid_valid[i] = 0;
      inst_offer_valid[i] = 0;
      inst_hold[i] = 0;
      sweep_step[i] = 1;
    end
    specs.delete();
  endfunction

  function automatic void setup_instrument(int instrument, int tick, int base_buy, int base_sell);
    void'(send_config(instrument, 2, 1, 0));
    void'(send_config(instrument, 1, tick, 0));
    void'(send_config(instrument, 0, base_buy, 0));
    void'(send_config(instrument, 0, base_sell, 1));
    inst_tick[instrument] = tick;
    inst_base_buy[instrument] = base_buy;
    inst_base_sell[instrument] = base_sell;
  endfunction

  function automatic void move_bbo(int instrument, int bid, int offer, bit bid_valid = 1, bit offer_valid = 1);
    send_bbo(instrument, bid, offer, bid_valid, offer_valid);
    inst_bid[instrument] = bid;
    inst_offer[instrument] = offer;
    inst_bid_valid[instrument] = bid_valid;
    inst_offer_valid[instrument] = offer_valid;
  endfunction

  function automatic int add_spec(class_spec_t s, int quantity);
    return send_add(s.instrument, s.side, s.reference, s.offset, s.cap, quantity);
  endfunction

  function automatic class_spec_t spec(int instrument, int side, int reference, int offset, int cap = -1);
    class_spec_t s;
    s.instrument = instrument;
    s.side = side;
    s.reference = reference;
    s.offset = offset;
    s.cap = cap >= 0 ? cap : (side ? 0 : 65535);
    return s;
  endfunction

  function automatic pre_class class_of_spec(class_spec_t s);
    return model.class_of_key(key_of(s.instrument, s.side, s.reference, s.offset & 255, s.cap));
  endfunction

  // price of a class under the best prices and window last sent
  function automatic class_view_t view_now(class_spec_t s);
    return view_of(class_record(s), model.current(s.instrument));
  endfunction

  function automatic pre_class class_record(class_spec_t s);
    pre_class c;
    c = new();
    c.instrument = s.instrument;
    c.side = s.side;
    c.reference = s.reference;
    c.offset = s.offset;
    c.cap = s.cap;
    return c;
  endfunction

  function automatic pre_order random_order(int instrument);
    int records[$];
    foreach (model.by_record[r])
      if (instrument < 0 || model.by_record[r].owner.instrument == instrument)
        records.push_back(r);
    if (records.size() == 0)
      return null;
    return model.by_record[records[pick(0, records.size() - 1)]];
  endfunction

  function automatic pre_class random_class(int instrument);
    pre_class list[$];
    foreach (model.by_number[n])
      if (model.by_number[n].count() > 0 && (instrument < 0 || model.by_number[n].instrument == instrument))
        list.push_back(model.by_number[n]);
    if (list.size() == 0)
      return null;
    return list[pick(0, list.size() - 1)];
  endfunction

  // execution at the level of a resting class, at the prices last sent
  function automatic bit exe_at_class(pre_class c, int quantity);
    class_view_t v;
    if (c == null)
      return 0;
    v = view_of(c, model.current(c.instrument));
    if (!v.in_book)
      return 0;
    send_exe(c.instrument, c.side, v.price, quantity);
    return 1;
  endfunction

  function automatic void cancel_order(pre_order o);
    if (o != null)
      void'(send_cancel(o.record, o.owner.number, o.owner.instrument));
  endfunction

  task automatic expect_response(int tag, int kind, int reason = 0);
    wait_response(tag);
    if (!model.responded(tag))
      return;
    if (model.response_kind[tag] != kind)
      model.fail($sformatf("tag %0d: expected delta kind %0d, got %s", tag, kind, delta_text(model.response[tag])));
    else if (kind == KIND_REJECT && model.response[tag][110:107] != reason)
      model.fail($sformatf("tag %0d: expected reason %0d, got %s", tag, reason, delta_text(model.response[tag])));
  endtask

  task automatic expect_count(string what, longint seen, longint expected);
    if (seen != expected)
      model.fail($sformatf("%s: %0d seen, %0d expected", what, seen, expected));
  endtask

  // workload book: every class moves on every update
  int workload_offsets[12] = '{0, -1, -3, -2, -5, -1, 0, 1, 3, 2, 5, 1};
  int workload_references[12] = '{0, 0, 0, 1, 1, 2, 0, 0, 0, 1, 1, 2};

  function automatic class_spec_t workload_spec(int instrument, int index);
    return spec(instrument, index >= 6, workload_references[index], workload_offsets[index]);
  endfunction

  task automatic build_workload_book(int instruments, int classes, int orders_max);
    int unit;
    int bid;
    for (int i = 0; i < instruments; i++) begin
      unit = 1 << (i % 2);
      setup_instrument(i, i % 2, (1000 + 40 * i - 8) * unit, (1000 + 40 * i - 8) * unit);
    end
    wait_quiet("workload configuration");
    for (int i = 0; i < instruments; i++) begin
      unit = 1 << inst_tick[i];
      bid = (1000 + 40 * i) * unit;
      move_bbo(i, bid, bid + 2 * unit);
    end
    wait_quiet("workload prices");
    for (int k = 0; k < orders_max; k++)
      for (int i = 0; i < instruments; i++)
        for (int c = 0; c < classes; c++)
          if (k < 1 + (c + i) % orders_max) begin
            void'(add_spec(workload_spec(i, c), pick(1, 500)));
            if (k == 0)
              specs.push_back(workload_spec(i, c));
          end
    wait_quiet("workload book");
  endtask

  // one tick up or down, within ten ticks of the start

  function automatic void workload_update(int instrument);
    int unit;
    int start;
    int bid;
    unit = 1 << inst_tick[instrument];
    start = (1000 + 40 * instrument) * unit;
    bid = inst_bid[instrument] + sweep_step[instrument] * unit;
    if (bid > start + 10 * unit || bid < start) begin
      sweep_step[instrument] = -sweep_step[instrument];
      bid = inst_bid[instrument] + sweep_step[instrument] * unit;
    end
    move_bbo(instrument, bid, bid + 2 * unit);
  endfunction

  function automatic bit bbo_queued(int instrument);
    foreach (bbo_queue[n])
      if (bbo_queue[n][39:36] == instrument)
        return 1;
    return 0;
  endfunction

  // With pauses, delta_ready is low for the first pause_cycles of every pause_period while the
  // updates run, as market data takes them (Sizes and margins).
  task automatic test_workload(bit pauses);
    int updates;
    int other_period;
    int exe_period;
    longint start;
    int figure;
    longint waiting_sum;
    longint starved;
    longint bbo_blocked;
    build_workload_book(16, 12, 3);
    waiting_sum = 0;
    starved = 0;
    bbo_blocked = 0;
    other_period = 64;
    exe_period = 256;
    updates = 0;
    measuring = 1;
    start = cycle;
    paused_cycles = 0;
    if (pauses) begin
      ready_mode = 3;
      pause_origin = cycle;
    end
    while (cycle - start < 3000) begin
      @(posedge clk);
      if (!delta_ready)
        paused_cycles++;
      waiting_sum += model.updates_waiting();
      if (model.updates_waiting() == 0)
        starved++;
      if (bbo_valid && bbo_ready !== 1'b1)
        bbo_blocked++;
      for (int i = 0; i < 16; i++)
        if (model.caught_up(i) && !bbo_queued(i)) begin
          workload_update(i);
          updates++;
        end
      if ((cycle - start) % other_period == 0) begin
        pre_order o;
        if (chance(50)) begin
          void'(add_spec(specs[pick(0, specs.size() - 1)], pick(1, 200)));
        end else begin
          o = random_order(-1);
          if (owner_count(o) > 1)
            cancel_order(o);
        end
      end
      if ((cycle - start) % exe_period == 0)
        void'(exe_at_class(random_class(-1), pick(1, 30)));
    end
    wait_quiet("workload end");
    measuring = 0;
    if (last_move > first_move)
      figure = int'((move_count * 1000) / (last_move - first_move + 1));
    else
      figure = 0;
    $display("bench: workload sent %0d updates; other traffic: one add or cancel every %0d cycles, one execution every %0d cycles",
             updates, other_period, exe_period);
    $display("bench: %0d moves from cycle %0d to %0d", move_count, first_move, last_move);
    $display("bench: over 3000 cycles of updates, %0d.%0d updates waited on average, none waited in %0d cycles, bbo_ready held an update back in %0d cycles",
             waiting_sum / 3000, (waiting_sum % 3000) / 300, starved, bbo_blocked);
    if (pauses)
      $display("bench: delta_ready low in %0d of 3000 cycles, in pauses of %0d cycles every %0d; %0d classes a kilocycle",
               paused_cycles, pause_cycles, pause_period, figure);
    else
      $display("FIGURE classes_per_kcycle %0d", figure);
  endtask

  // One update a cycle, instrument n mod 16 in cycle n, each moving the bid to the next of 20 prices
  // (and the offer with it when both sides hold a class), so every burst moves its classes. Moves are
  // counted over a window of steady state that starts once the first bursts are through.
  task automatic case_one_class_bursts(bit both_sides);
    localparam int STARTUP = 100;
    localparam int WINDOW = 2000;
    int next_step[16];
    int instrument;
    int bid;
    int figure;
    longint start;
    longint accepts;
    string name;
    for (int i = 0; i < 16; i++)
      setup_instrument(i, 0, 1000, 1000);
    wait_quiet("one class bursts configuration");
    for (int i = 0; i < 16; i++)
      move_bbo(i, 1010, 1030);
    wait_quiet("one class bursts prices");
    for (int i = 0; i < 16; i++) begin
      void'(add_spec(spec(i, 0, 0, 0), 1));
      if (both_sides)
        void'(add_spec(spec(i, 1, 0, 0), 1));
      next_step[i] = i;
    end
    wait_quiet("one class bursts book");
    wait_cycles(200);

    instrument = 0;
    accepts = bbo_accepts;
    start = -1;
    move_count = 0;
    while (start < 0 || cycle - start < STARTUP + WINDOW) begin
      while (bbo_queue.size() < 2) begin
        bid = 1005 + next_step[instrument] % 20;
        next_step[instrument]++;
        move_bbo(instrument, bid, both_sides ? bid + 6 : 1030);
        instrument = (instrument + 1) % 16;
      end
      @(posedge clk);
      if (start < 0 && bbo_accepts != accepts)
        start = cycle;
      if (start >= 0)
        measuring = cycle - start >= STARTUP;
    end
    measuring = 0;
    wait_quiet("one class bursts end");

    figure = int'(move_count * 1000 / WINDOW);
    name = both_sides ? "two_class_moves_per_kcycle" : "one_class_moves_per_kcycle";
    $display("bench: %s: %0d updates accepted, %0d moves in %0d cycles of steady state", name, bbo_accepts - accepts, move_count, WINDOW);
    $display("FIGURE %s %0d", name, figure);

    // a beat at each edge of the window may carry two deltas
    if (move_count < WINDOW - 2)
      model.fail($sformatf("%s: %0d moves in %0d cycles of back-to-back bursts, one a cycle expected", name, move_count, WINDOW));
  endtask

  task automatic test_one_class_bursts();
    case_one_class_bursts(0);
    fresh_book("before the bursts of two classes");
    case_one_class_bursts(1);
  endtask

  // one update at a time on a built book
  task automatic test_latency();
    int worst;
    int behind;
    int unit;
    class_spec_t s;
    setup_instrument(0, 0, 900, 900);
    setup_instrument(1, 1, 1800, 1800);
    setup_instrument(2, 0, 500, 500);
    wait_quiet("latency configuration");
    move_bbo(0, 910, 914);
    move_bbo(1, 1840, 1848);
    move_bbo(2, 510, 512);
    wait_quiet("latency prices");
    // classes at their cap are created first, so they come first in a scan
    for (int n = 0; n < 12; n++) begin
      void'(add_spec(spec(0, 0, 0, n % 4, 905 + n % 3), 10));
      void'(add_spec(spec(0, 1, 0, -(n % 4), 920 - n % 3), 10));
    end
    for (int n = 0; n < 6; n++) begin
      void'(add_spec(spec(0, 0, 2, -n), 5 + n));
      void'(add_spec(spec(0, 1, 2, n), 5 + n));
      void'(add_spec(spec(1, 0, 2, -n), 5 + n));
      void'(add_spec(spec(1, 1, 2, n), 5 + n));
      void'(add_spec(spec(1, 0, 0, -n), 5 + n));
      void'(add_spec(spec(2, 1, 1, n), 5 + n));
      void'(add_spec(spec(2, 0, 1, -n), 5 + n));
    end
    wait_quiet("latency book");
    worst = -1;
    for (int n = 0; n < 12; n++) begin
      int instrument;
      instrument = n % 3;
      unit = 1 << inst_tick[instrument];
      probe_latency = -1;
      probe_instrument = -2;
      case (n % 4)
        0: move_bbo(instrument, inst_bid[instrument] + unit, inst_offer[instrument] + unit);
        1: move_bbo(instrument, inst_bid[instrument], inst_offer[instrument] + unit);
        2: move_bbo(instrument, inst_bid[instrument] - unit, inst_offer[instrument] - 2 * unit);
        default: move_bbo(instrument, inst_bid[instrument] + unit, inst_offer[instrument] + unit);
      endcase
      wait_quiet($sformatf("latency update %0d", n));
      if (probe_latency < 0) begin
        model.fail($sformatf("latency update %0d on i%0d gave no move", n, instrument));
      end else begin
        $display("bench: latency update %0d on i%0d: %0d cycles", n, instrument, probe_latency);
        if (probe_latency > worst)
          worst = probe_latency;
      end
      probe_instrument = -1;
    end

    // then behind classes that give no move
    fresh_book("before the latency cases");
    latency_cases(behind);
    if (behind > worst)
      worst = behind;
    $display("FIGURE bbo_delta_latency %0d", worst);
  endtask

  // latency behind classes that give no move
  // Every case changes one bitmap word, so the first class taken from it moves and its delta comes
  // at edge 12 of the specification's latency table.
  localparam int LATENCY_LIMIT = 14;
  localparam int ONE_WORD_LATENCY = 12;
  localparam int MOVING_CLASS = 240;

  typedef struct {
    int bid;
    int offer;
    bit bid_valid;
    bit offer_valid;
  } best_prices_t;

  function automatic best_prices_t best(int bid, int offer, bit bid_valid = 1, bit offer_valid = 1);
    best_prices_t p;
    p.bid = bid;
    p.offer = offer;
    p.bid_valid = bid_valid;
    p.offer_valid = offer_valid;
    return p;
  endfunction

  // start slot of the class key in the class table
  function automatic int class_hash(class_spec_t s);
    bit [7:0] low;
    bit [7:0] reversed;
    low = 8'(s.cap);
    for (int b = 0; b < 8; b++)
      reversed[b] = low[7 - b];
    return int'(8'(s.cap >> 8) ^ reversed ^ 8'(s.offset) ^ {2'(s.reference), 1'(s.side), 1'b0, 4'(s.instrument)});
  endfunction

  // The high cap byte enters the hash alone, so it is chosen last to give the slot. Low cap bytes
  // step by the tick, because caps must be multiples of it.
  function automatic bit keyed_spec(int instrument, int side, int reference, int offset_low, int offset_high,
                                    int cap_low, int cap_high, int slot, output class_spec_t found);
    for (int offset = offset_low; offset <= offset_high; offset++)
      for (int low = 0; low < 256; low += 1 << inst_tick[instrument]) begin
        found = spec(instrument, side, reference, offset, low);
        found.cap = ((slot ^ class_hash(found)) << 8) | low;
        if (found.cap >= cap_low && found.cap <= cap_high)
          return 1;
      end
    return 0;
  endfunction

  function automatic void add_quiet(ref class_spec_t quiet[$], input int first, int count, int instrument, int side, int reference,
                                    int offset_low, int offset_high, int cap_low, int cap_high);
    class_spec_t s;
    for (int slot = first; slot < first + count; slot++) begin
      if (!keyed_spec(instrument, side, reference, offset_low, offset_high, cap_low, cap_high, slot, s)) begin
        model.fail($sformatf("no key of offset %0d to %0d and cap %0d to %0d hashes to slot %0d",
                             offset_low, offset_high, cap_low, cap_high, slot));
        return;
      end
      quiet.push_back(s);
    end
  endfunction

  function automatic class_spec_t moving_spec(int instrument, int side, int reference, int offset, int cap_low, int cap_high,
                                              int slot = MOVING_CLASS);
    class_spec_t s;
    if (!keyed_spec(instrument, side, reference, offset, offset, cap_low, cap_high, slot, s))
      model.fail($sformatf("no key of offset %0d and cap %0d to %0d hashes to slot %0d", offset, cap_low, cap_high, slot));
    return s;
  endfunction

  function automatic bit gives_move(class_spec_t s, top_state_t old_state, top_state_t new_state);
    class_view_t old_view;
    class_view_t new_view;
    old_view = view_of(class_record(s), old_state);
    new_view = view_of(class_record(s), new_state);
    if (!old_view.in_book && !new_view.in_book)
      return 0;
    return old_view.in_book != new_view.in_book || old_view.price != new_view.price;
  endfunction

  // Every class gets one order. The quiet classes must start in the given state, keep their price
  // or stay parked through every update, and hold class numbers below the moving class, which must
  // move on every update. Returns the latest first move over the updates.
  task automatic latency_behind(string name, class_spec_t quiet[$], bit quiet_in_book, bit quiet_at_cap,
                                class_spec_t moving, best_prices_t updates[$], output int worst);
    pre_class c;
    class_view_t view;
    top_state_t old_state;
    top_state_t new_state;
    int instrument;
    int highest;
    int late;
    int other;
    instrument = moving.instrument;
    foreach (quiet[n])
      void'(add_spec(quiet[n], 1));
    void'(add_spec(moving, 1));
    wait_quiet({name, " book"});

    // class numbers and start state
    highest = -1;
    foreach (quiet[n]) begin
      c = class_of_spec(quiet[n]);
      if (c == null || c.number != class_hash(quiet[n]))
        model.fail($sformatf("%s: quiet class %0d got class number %0d, hash %0d", name, n, c == null ? -1 : c.number, class_hash(quiet[n])));
      else if (c.number > highest)
        highest = c.number;
      view = view_now(quiet[n]);
      if (view.in_book != quiet_in_book || (view.price == quiet[n].cap) != quiet_at_cap)
        model.fail($sformatf("%s: quiet class %0d starts with in book %0d at price %0d, cap %0d", name, n, view.in_book, view.price, quiet[n].cap));
    end
    c = class_of_spec(moving);
    if (c == null || c.number != class_hash(moving) || c.number <= highest)
      model.fail($sformatf("%s: moving class got class number %0d, hash %0d", name, c == null ? -1 : c.number, class_hash(moving)));
    $display("bench: %s: %0d quiet classes, moving class %0d at offset %0d and cap %0d", name, quiet.size(), class_hash(moving), moving.offset, moving.cap);

    worst = -1;
    late = 0;
    other = 0;
    foreach (updates[n]) begin
      old_state = model.current(instrument);
      new_state = old_state;
      new_state.bid = updates[n].bid;
      new_state.offer = updates[n].offer;
      new_state.bid_valid = updates[n].bid_valid;
      new_state.offer_valid = updates[n].offer_valid;
      foreach (quiet[q])
        if (gives_move(quiet[q], old_state, new_state))
          model.fail($sformatf("%s update %0d: quiet class %0d would move", name, n, q));
      if (!gives_move(moving, old_state, new_state))
        model.fail($sformatf("%s update %0d: moving class would not move", name, n));

      probe_latency = -1;
      probe_instrument = -2;
      move_bbo(instrument, updates[n].bid, updates[n].offer, updates[n].bid_valid, updates[n].offer_valid);

      // A first move later than the quiet spell of wait_quiet would be taken for a missing one.
      for (int count = 0; count < 1000 && probe_latency < 0; count++)
        @(posedge clk);
      wait_quiet($sformatf("%s update %0d", name, n));
      probe_instrument = -1;
      if (probe_latency < 0) begin
        model.fail($sformatf("%s update %0d gave no move", name, n));
        continue;
      end
      $display("bench: %s update %0d: first move %0d cycles after the update", name, n, probe_latency);
      if (probe_latency > LATENCY_LIMIT)
        late++;
      if (probe_latency != ONE_WORD_LATENCY)
        other++;
      if (probe_latency > worst)
        worst = probe_latency;
    end
    $display("bench: %s: latest first move %0d cycles after its update", name, worst);
    if (late > 0)
      model.fail($sformatf("%s: first move later than %0d cycles after %0d of %0d updates, at most %0d", name, LATENCY_LIMIT, late, updates.size(), worst));
    if (other > 0)
      model.fail($sformatf("%s: first move not %0d cycles after %0d of %0d updates, with one word to read", name, ONE_WORD_LATENCY, other, updates.size()));
  endtask

  // Twelve buy classes at offset -100 stay parked far below the window while the bid steps between
  // 1010 and 1011. The moving class is in the book at offset 0, or parked at offset -11 so that it
  // enters the book and leaves it again. A cap of 65535 at offset 0 hashes to slot 0, so the moving
  // class takes another cap far above its price.
  task automatic case_behind_parked(bit mover_parked, output int worst);
    class_spec_t quiet[$];
    class_spec_t moving;
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("behind parked configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("behind parked prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, -100, -100, 2000, 65535);
    moving = moving_spec(0, 0, 0, mover_parked ? -11 : 0, 2000, 65535);
    for (int n = 0; n < 8; n++)
      updates.push_back(best(n % 2 ? 1010 : 1011, 1020));
    latency_behind(mover_parked ? "behind parked, entering" : "behind parked", quiet, 0, 0, moving, updates, worst);
  endtask

  // A rise of 60 ticks carries the quiet classes from below the window to above it, and brings the
  // moving class into the window. Then the bid falls back.
  task automatic case_jump_over(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("jump over configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("jump over prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, -30, -15, 2000, 65535);
    for (int n = 0; n < 4; n++)
      updates.push_back(n % 2 ? best(1010, 1020) : best(1070, 1080));
    latency_behind("jump over", quiet, 0, 0, moving_spec(0, 0, 0, -50, 2000, 65535), updates, worst);
  endtask

  // Quiet buy classes sit in the book at caps 1002 to 1025, their unclamped price at least 40 ticks
  // above, so a fall of one tick leaves them at the cap. The moving class is off its cap, or has its
  // unclamped price just at its cap, so that the fall takes it off.
  task automatic case_at_cap(bit mover_capped, output int worst);
    class_spec_t quiet[$];
    class_spec_t moving;
    class_spec_t s;
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("at cap configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("at cap prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, 40, 100, 1002, 1025);
    if (mover_capped) begin
      // cap and unclamped price equal, at the highest class number that the window allows
      for (int cap = 1001; cap <= 1031; cap++) begin
        s = spec(0, 0, 0, cap - 1010, cap);
        if (cap == 1001 || class_hash(s) > class_hash(moving))
          moving = s;
      end
    end else begin
      moving = moving_spec(0, 0, 0, 0, 2000, 65535);
    end
    for (int n = 0; n < 6; n++)
      updates.push_back(best(n % 2 ? 1010 : 1009, 1020));
    latency_behind(mover_capped ? "at cap, capped mover" : "at cap", quiet, 1, 1, moving, updates, worst);
  endtask

  // sell classes on the offer, parked far above the window
  task automatic case_sell_parked(bit mover_parked, output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("sell parked configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("sell parked prices");
    add_quiet(quiet, 0, 12, 0, 1, 0, 60, 127, 0, 900);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(1010, n % 2 ? 1020 : 1019));
    latency_behind(mover_parked ? "sell parked, entering" : "sell parked", quiet, 0, 0,
                   moving_spec(0, 1, 0, mover_parked ? 12 : 0, 0, 900), updates, worst);
  endtask

  // buy classes on the midpoint, which the bid moves by one tick
  task automatic case_midpoint_parked(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("midpoint configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("midpoint prices");
    add_quiet(quiet, 0, 12, 0, 0, 2, -100, -30, 2000, 65535);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(n % 2 ? 1010 : 1012, 1020));
    latency_behind("midpoint parked, entering", quiet, 0, 0, moving_spec(0, 0, 2, -16, 2000, 65535), updates, worst);
  endtask

  // tick of 4 price units
  task automatic case_tick_shift(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 2, 4000, 4000);
    wait_quiet("tick shift configuration");
    move_bbo(0, 4040, 4080);
    wait_quiet("tick shift prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, -100, -20, 8000, 65535);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(n % 2 ? 4040 : 4044, 4080));
    latency_behind("tick shift 2, entering", quiet, 0, 0, moving_spec(0, 0, 0, -11, 8000, 65535), updates, worst);
  endtask

  // Window base 0, with quiet classes whose unclamped price lies below 0 held in the book at 0. They
  // fill the class table below the moving class, so that every class number is tested in this state.
  task automatic case_base_zero(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    int bids[6] = '{19, 18, 17, 18, 19, 20};
    setup_instrument(0, 0, 0, 0);
    wait_quiet("base zero configuration");
    move_bbo(0, 20, 30);
    wait_quiet("base zero prices");
    add_quiet(quiet, 0, 255, 0, 0, 0, -128, -40, 1000, 65535);
    foreach (bids[n])
      updates.push_back(best(bids[n], 30));
    latency_behind("base zero", quiet, 1, 0, moving_spec(0, 0, 0, 0, 1000, 65535, 255), updates, worst);
  endtask

  // buy caps below the window base keep the quiet classes parked at their caps
  task automatic case_cap_below_window(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("cap below window configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("cap below window prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, -5, 5, 900, 990);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(n % 2 ? 1010 : 1011, 1020));
    latency_behind("cap below window, entering", quiet, 0, 1, moving_spec(0, 0, 0, -11, 2000, 65535), updates, worst);
  endtask

  // The bid turns valid and invalid again. Quiet classes lie below and above the window when it is
  // valid, and only the moving class lands in it.
  task automatic case_reference_valid(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("reference valid configuration");
    move_bbo(0, 1010, 1020, 0, 1);
    wait_quiet("reference valid prices");
    add_quiet(quiet, 0, 6, 0, 0, 0, -100, -20, 2000, 65535);
    add_quiet(quiet, 6, 6, 0, 0, 0, 30, 100, 2000, 65535);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(1010 + n / 2 * 2, 1020, n % 2 == 0));
    latency_behind("reference valid", quiet, 0, 0, moving_spec(0, 0, 0, 0, 2000, 65535), updates, worst);
  endtask

  // 16 parked classes at the start of each bitmap word, and the moving class last in the table
  task automatic case_every_word(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 1000, 1000);
    wait_quiet("every word configuration");
    move_bbo(0, 1010, 1020);
    wait_quiet("every word prices");
    for (int word = 0; word < 4; word++)
      add_quiet(quiet, 64 * word, 16, 0, 0, 0, -100, -100, 2000, 65535);
    for (int n = 0; n < 4; n++)
      updates.push_back(best(n % 2 ? 1010 : 1011, 1020));
    latency_behind("every word, entering", quiet, 0, 0, moving_spec(0, 0, 0, -11, 2000, 65535, 255), updates, worst);
  endtask

  // Sell classes whose unclamped price lies above 65535 are held in the book at 65535, the last
  // slot of a window of 4-unit ticks, which is not a whole tick.
  task automatic case_sell_top(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 2, 65408, 65408);
    wait_quiet("sell top configuration");
    move_bbo(0, 65400, 65440);
    wait_quiet("sell top prices");
    add_quiet(quiet, 0, 12, 0, 1, 0, 60, 127, 0, 60000);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(65400, n % 2 ? 65440 : 65436));
    latency_behind("sell top, tick shift 2", quiet, 1, 0, moving_spec(0, 1, 0, 0, 0, 60000), updates, worst);
  endtask

  // buy classes at cap 0, held in the book at price 0 by the cap
  task automatic case_cap_zero(output int worst);
    class_spec_t quiet[$];
    best_prices_t updates[$];
    setup_instrument(0, 0, 0, 0);
    wait_quiet("cap zero configuration");
    move_bbo(0, 20, 30);
    wait_quiet("cap zero prices");
    add_quiet(quiet, 0, 12, 0, 0, 0, -128, 127, 0, 0);
    for (int n = 0; n < 6; n++)
      updates.push_back(best(n % 2 ? 20 : 19, 30));
    latency_behind("cap zero", quiet, 1, 1, moving_spec(0, 0, 0, 0, 1000, 65535), updates, worst);
  endtask

  task automatic latency_cases(output int worst);
    int latency;
    worst = -1;
    for (int n = 0; n < 15; n++) begin
      if (n > 0)
        fresh_book($sformatf("before latency case %0d", n));
      case (n)
        0: case_behind_parked(0, latency);
        1: case_behind_parked(1, latency);
        2: case_jump_over(latency);
        3: case_at_cap(0, latency);
        4: case_at_cap(1, latency);
        5: case_sell_parked(0, latency);
        6: case_sell_parked(1, latency);
        7: case_midpoint_parked(latency);
        8: case_tick_shift(latency);
        9: case_base_zero(latency);
        10: case_cap_below_window(latency);
        11: case_reference_valid(latency);
        12: case_every_word(latency);
        13: case_sell_top(latency);
        default: case_cap_zero(latency);
      endcase
      if (latency > worst)
        worst = latency;
    end
  endtask

  task automatic test_latency_behind_parked();
    int worst;
    latency_cases(worst);
    $display("FIGURE latency_behind_parked %0d", worst);
  endtask

  // traffic on all three input ports for a while
  function automatic void mixed_traffic(int instruments, int packets, int updates, int executions);
    for (int n = 0; n < packets; n++) begin
      if (chance(60) || model.order_count() < 8) begin
        void'(add_spec(specs[pick(0, specs.size() - 1)], pick(1, 300)));
      end else begin
        cancel_order(random_order(-1));
      end
    end
    for (int n = 0; n < updates; n++) begin
      int i;
      i = pick(0, instruments - 1);
      if (!inst_hold[i])
        workload_update(i);
    end
    for (int n = 0; n < executions; n++)
      void'(exe_at_class(random_class(-1), pick(1, 400)));
  endfunction

  task automatic report_reset_rise(string where);
    $display("bench: %s: bbo_ready and exe_ready rose %0d and %0d clk cycles after release, ord_ready %0d clk cycles after bbo_ready",
             where, bbo_rise_cycle - clk_release_cycle, exe_rise_cycle - clk_release_cycle, ord_rise_clk - bbo_rise_cycle);
    if (bbo_first_accept != bbo_rise_cycle)
      model.fail($sformatf("%s: update offered from release on was accepted at cycle %0d, bbo_ready rose at %0d",
                           where, bbo_first_accept, bbo_rise_cycle));
    if (exe_first_accept != exe_rise_cycle)
      model.fail($sformatf("%s: execution offered from release on was accepted at cycle %0d, exe_ready rose at %0d",
                           where, exe_first_accept, exe_rise_cycle));
    if (ord_first_accept != ord_rise_gw_cycle)
      model.fail($sformatf("%s: packet offered from release on was accepted at gw_clk cycle %0d, ord_ready rose at %0d",
                           where, ord_first_accept, ord_rise_gw_cycle));
  endtask

  task automatic small_book(int instruments, int classes);
    for (int i = 0; i < instruments; i++)
      setup_instrument(i, i % 2, (1000 + 40 * i - 8) << (i % 2), (1000 + 40 * i - 8) << (i % 2));
    wait_quiet("small book configuration");
    for (int i = 0; i < instruments; i++)
      move_bbo(i, (1000 + 40 * i) << inst_tick[i], (1002 + 40 * i) << inst_tick[i]);
    wait_quiet("small book prices");
    for (int i = 0; i < instruments; i++)
      for (int c = 0; c < classes; c++) begin
        specs.push_back(workload_spec(i, c));
        void'(add_spec(workload_spec(i, c), pick(1, 300)));
        void'(add_spec(workload_spec(i, c), pick(1, 300)));
      end
    wait_quiet("small book");
  endtask

  // rst_n alone in mid-traffic, then the first access on each port
  task automatic clk_reset_in_traffic(int traffic_cycles, int hold);
    int tag_enable;
    int tag_add;
    int tag_stale;
    int tag_tick;
    pre_order stale;
    stale = random_order(1);
    mixed_traffic(6, 40, 30, 8);
    wait_cycles(traffic_cycles);
    assert_clk_reset(hold);
    clear_bench_view();
    // offered before the readies rise
    move_bbo(5, 20, 24);
    send_exe(5, 0, 12, 7);
    tag_enable = send_config(5, 2, 1, 0);
    tag_add = send_add(5, 0, 0, 0, 65535, 10);
    if (stale != null)
      tag_stale = send_cancel(stale.record, stale.owner.number, stale.owner.instrument);
    else
      tag_stale = send_cancel(3, 3, 0);
    tag_tick = send_config(0, 1, 1, 0);
    wait_ord_ready();
    wait_quiet("after rst_n");
    report_reset_rise("rst_n");
    expect_response(tag_enable, KIND_CONFIG);
    expect_response(tag_add, KIND_ADD);
    expect_response(tag_stale, KIND_REJECT, REASON_UNKNOWN_ORDER);
    expect_response(tag_tick, KIND_CONFIG);
    if (model.responded(tag_add) && (model.response[tag_add][83] != 1 || model.response[tag_add][82:67] != 20))
      model.fail($sformatf("add after rst_n should be in the book at 20: %s", delta_text(model.response[tag_add])));
    // the class fills, so the update and the book are live
    send_exe(5, 0, 20, 4);
    wait_quiet("execution after rst_n");
  endtask

  task automatic test_reset_clk();
    longint fills;
    small_book(6, 6);
    bbo_gap_max = 2;
    exe_gap_max = 3;
    ord_gap_max = 1;
    clk_reset_in_traffic(120, 40);
    // second time with deltas held back
    clear_bench_view();
    small_book(4, 6);
    ready_mode = 1;
    ready_percent = 30;
    clk_reset_in_traffic(200, 25);
    fills = model.fills_seen;
    if (fills == 0)
      model.fail("no fill seen after rst_n");
  endtask

  // gw_rst_n alone: mid-packet, then mid-stream
  task automatic test_reset_gw();
    longint accepts;
    int tag_after;
    int tag_second;
    small_book(6, 6);
    bbo_gap_max = 1;
    ord_gap_max = 0;
    for (int round = 0; round < 2; round++) begin
      mixed_traffic(6, 30, 10, 4);
      wait_cycles(20);
      // the reset lands after the first word of an add
      ord_gap_max = 0;
      for (int n = 0; n < 12; n++)
        void'(add_spec(specs[pick(0, specs.size() - 1)], pick(1, 300)));
      @(half_add_event);
      #(gw_period * 0.3);
      accepts = bbo_accepts;
      for (int n = 0; n < 20; n++)
        workload_update(pick(0, 5));
      void'(exe_at_class(random_class(-1), 20));
      assert_gw_reset(8 + round * 5);
      tag_after = send_add(0, 0, 0, 0, 65535, 33);
      tag_second = send_cancel(2047, 255, 0);
      wait_quiet($sformatf("gw_rst_n mid-packet %0d", round));
      expect_response(tag_after, KIND_ADD);
      expect_response(tag_second, KIND_REJECT, REASON_UNKNOWN_ORDER);
      if (bbo_accepts == accepts)
        model.fail("no update accepted while gw_rst_n was asserted");
      $display("bench: gw_rst_n round %0d: ord_ready rose %0d gw_clk cycles after release, first packet accepted in that cycle: %0d",
               round, ord_rise_gw_cycle - gw_release_cycle, ord_first_accept == ord_rise_gw_cycle);
      if (ord_first_accept != ord_rise_gw_cycle)
        model.fail("packet offered from release on was not accepted in the first cycle of ord_ready");

      // reset at a random point of a stream of one-word and two-word packets
      ord_gap_max = 2;
      mixed_traffic(6, 40, 20, 6);
      wait_cycles(pick(30, 90));
      assert_gw_reset(6);
      tag_after = send_config(3, 2, 1, 0);
      wait_quiet($sformatf("gw_rst_n mid-stream %0d", round));
      expect_response(tag_after, KIND_CONFIG);
    end
  endtask

  // rst_n falls while the gateway streams one-word packets with ord_valid held high, at 24 points
  // spread over the gw_clk period. No word may be taken from the assertion until the release.
  task automatic test_ord_reset_stream();
    localparam int RESETS = 24;
    longint taken;
    real delay;
    real phase;
    ord_stream_in_reset = 1;
    ord_words_in_reset = 0;
    for (int n = 0; n < RESETS; n++) begin
      repeat (30 + n % 5) begin
        while (ord_queue.size() < 4)
          void'(send_config(pick(0, 15), 2, 1, 0));
        @(posedge gw_clk);
      end
      // An assertion on a clk edge would race the bench's own checks of bbo_ready and exe_ready, so
      // it is moved 60 ps toward the middle of the gw_clk period.
      delay = gw_period * (n + 0.5) / RESETS;
      phase = $realtime + delay - clk_edge_time;
      phase -= clk_period * $floor(phase / clk_period);
      if (phase < 0.03 || phase > clk_period - 0.03)
        delay += n < RESETS / 2 ? 0.06 : -0.06;
      #(delay);
      if (ord_valid !== 1'b1 || ord_ready !== 1'b1)
        model.fail($sformatf("reset %0d: the stream was not running at the assertion (ord_valid %b ord_ready %b)", n, ord_valid, ord_ready));
      taken = ord_words_in_reset;
      begin_clk_reset();
      repeat (6) @(posedge gw_clk);
      #(gw_period * 0.4);
      rst_n = 1;
      clk_release_cycle = cycle;
      $display("bench: reset %0d at %0d/%0d of the gw_clk period: %0d words taken in reset", n, 2 * n + 1, 2 * RESETS, ord_words_in_reset - taken);
      wait_ord_ready();
    end
    ord_stream_in_reset = 0;
    wait_quiet("stream after the last rst_n");
    $display("FIGURE ord_words_after_rst_n %0d", ord_words_in_reset);
  endtask

  // long stretches of delta_ready low under load
  task automatic test_backpressure();
    longint start;
    build_workload_book(8, 10, 2);
    bbo_gap_max = 1;
    exe_gap_max = 8;
    ord_gap_max = 2;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase % 3)
        0: begin
          ready_mode = 2;
          ready_low_until = cycle + 300 + 100 * phase;
        end
        1: begin
          ready_mode = 1;
          ready_percent = 20;
        end
        default: begin
          ready_mode = 1;
          ready_percent = 70;
        end
      endcase
      start = cycle;
      while (cycle - start < 500) begin
        @(posedge clk);
        if ((cycle - start) % 3 == 0)
          workload_update(pick(0, 7));
        if ((cycle - start) % 40 == 0)
          mixed_traffic(8, 1, 0, 1);
      end
      ready_mode = 1;
      ready_percent = 50;
      wait_cycles(100);
      wait_quiet($sformatf("backpressure phase %0d", phase));
    end
  endtask

  `include "riser_pre_cases.svh"
