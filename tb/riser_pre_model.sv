`timescale 1ns/1ps

package riser_pre_model_pkg;

  localparam int INSTRUMENTS = 16;
  localparam int CLASSES = 256;
  localparam int RECORDS = 2048;
  localparam int SLOTS = 32;

  // delta kinds
  localparam int KIND_MOVE = 1;
  localparam int KIND_ADD = 2;
  localparam int KIND_CANCEL = 3;
  localparam int KIND_FILL = 4;
  localparam int KIND_EXEC = 5;
  localparam int KIND_REJECT = 6;
  localparam int KIND_CONFIG = 7;

  // reject reasons
  localparam int REASON_OPCODE = 1;
  localparam int REASON_QUANTITY = 2;
  localparam int REASON_DISABLED = 3;
  localparam int REASON_TABLE_FULL = 4;
  localparam int REASON_NO_RECORD = 5;
  localparam int REASON_UNKNOWN_ORDER = 6;
  localparam int REASON_OUTSIDE = 7;
  localparam int REASON_TICK = 8;

  // best prices and configuration of one instrument, as one applied state
  typedef struct {
    int bid;
    int offer;
    bit bid_valid;
    bit offer_valid;
    int base_buy;
    int base_sell;
    int tick;
  } top_state_t;

  typedef struct {
    bit valid;
    int price;
    bit in_book;
  } class_view_t;

  typedef class pre_class;

  class pre_order;
    int record;
    int unsigned stamp;
    int quantity;
    int tag;
    pre_class owner;
  endclass

  class pre_class;
    int instrument;
    int side;
    int reference;
    int offset;
    int cap;
    int key;
    int number;
    pre_order orders[$];
    int quantity;
    bit pub_in;
    int pub_price;

    function int count();
      return orders.size();
    endfunction
  endclass

  class pre_fill;
    int number;
    int record;
    int filled;
    int left;
    int level_price;
    int class_price;
    int unsigned stamp;
  endclass

  class pre_exe;
    int instrument;
    int side;
    int price;
    int quantity;
    int hist_index;
    longint accept_cycle;
    longint start_cycle = -1;
    longint done_cycle = -1;
    bit started;
    pre_fill fills[$];
    int executed;
    int unfilled;
    int reasons[$];
  endclass

  class pre_packet;
    bit [63:0] word0;
    bit [63:0] word1;
    int opcode;
    int tag;
    int instrument;
    bit droppable;
    bit base_change;
  endclass

  // field access
  function automatic int delta_kind(bit [127:0] d);
    return int'(d[127:124]);
  endfunction

  function automatic int key_of(int instrument, int side, int reference, int offset, int cap);
    return (instrument << 27) | (side << 26) | (reference << 24) | ((offset & 255) << 16) | cap;
  endfunction

  function automatic int sign8(int value);
    return (value & 128) ? (value & 255) - 256 : (value & 255);
  endfunction

  // stamp a comes before stamp b, modulo 2^32
  function automatic bit stamp_before(int unsigned a, int unsigned b);
    int unsigned difference;
    difference = b - a;
    return difference >= 1 && difference <= 32'h7fff_ffff;
  endfunction

  function automatic int slot_of(int price, int base, int tick);
    int difference;
    difference = price - base;
    return difference >>> tick;
  endfunction

  function automatic class_view_t view_of(pre_class c, top_state_t s);
    class_view_t v;
    int unit;
    int reference;
    int sum;
    int unclamped;
    int price;
    int slot;
    unit = 1 << s.tick;
    sum = s.bid + s.offer;
    case (c.reference)
      0: begin
        v.valid = c.side ? s.offer_valid : s.bid_valid;
        reference = c.side ? s.offer : s.bid;
      end
      1: begin
        v.valid = c.side ? s.bid_valid : s.offer_valid;
        reference = c.side ? s.bid : s.offer;
      end
      default: begin
        v.valid = s.bid_valid && s.offer_valid;
        if (c.side == 0)
          reference = (sum >> (s.tick + 1)) << s.tick;
        else
          reference = ((sum + 2 * unit - 1) >> (s.tick + 1)) << s.tick;
      end
    endcase
    unclamped = reference + c.offset * unit;
    if (c.side == 0)
      price = unclamped > c.cap ? c.cap : unclamped;
    else
      price = unclamped < c.cap ? c.cap : unclamped;
    if (price < 0)
      price = 0;
    if (price > 65535)
      price = 65535;
    if (!v.valid) begin
      v.price = 0;
      v.in_book = 0;
    end else begin
      v.price = price;
      slot = slot_of(price, c.side ? s.base_sell : s.base_buy, s.tick);
      v.in_book = slot >= 0 && slot < SLOTS;
    end
    return v;
  endfunction

  function automatic string delta_text(bit [127:0] d);
    int kind;
    kind = delta_kind(d);
    case (kind)
      KIND_MOVE:
        return $sformatf("move i%0d s%0d class %0d old %0d/%0d new %0d/%0d count %0d qty %0d",
                         d[123:120], d[119], d[118:111], d[110], d[109:94], d[93], d[92:77], d[76:65], d[64:41]);
      KIND_ADD:
        return $sformatf("add i%0d s%0d class %0d rec %0d tag %0d in %0d price %0d qty %0d stamp %0d",
                         d[123:120], d[119], d[118:111], d[110:100], d[99:84], d[83], d[82:67], d[66:54], d[53:22]);
      KIND_CANCEL:
        return $sformatf("cancel i%0d s%0d class %0d rec %0d tag %0d in %0d price %0d qty %0d",
                         d[123:120], d[119], d[118:111], d[110:100], d[99:84], d[83], d[82:67], d[66:54]);
      KIND_FILL:
        return $sformatf("fill i%0d s%0d class %0d rec %0d filled %0d left %0d price %0d stamp %0d",
                         d[123:120], d[119], d[118:111], d[110:100], d[99:87], d[86:74], d[73:58], d[57:26]);
      KIND_EXEC:
        return $sformatf("exec i%0d s%0d price %0d executed %0d unfilled %0d",
                         d[123:120], d[119], d[110:95], d[94:82], d[81:69]);
      KIND_REJECT:
        return $sformatf("reject i%0d s%0d reason %0d source %0d tag %0d price %0d qty %0d",
                         d[123:120], d[119], d[110:107], d[106], d[99:84], d[83:68], d[67:55]);
      KIND_CONFIG:
        return $sformatf("config i%0d s%0d tag %0d item %0d value %0d",
                         d[123:120], d[119], d[99:84], d[83:80], d[79:64]);
      default:
        return $sformatf("kind %0d %h", kind, d);
    endcase
  endfunction

  // null-safe, since both sides of && may be evaluated
  function automatic int count_of(pre_class c);
    if (c == null)
      return 0;
    return c.count();
  endfunction

  function automatic int owner_count(pre_order o);
    if (o == null)
      return 0;
    return o.owner.count();
  endfunction

  class pre_model;
    int errors;
    int error_print_limit = 40;
    longint cycle;
    bit verbose;

    bit enabled[INSTRUMENTS];
    top_state_t hist[INSTRUMENTS][$];
    int lb[INSTRUMENTS];
    bit base_pending[INSTRUMENTS];

    bit burst_active[INSTRUMENTS];
    int burst_cand[INSTRUMENTS][$];
    bit burst_seen[INSTRUMENTS][int];

    pre_class by_key[int];
    pre_class by_number[int];
    pre_order by_record[int];
    bit maybe_free[int];
    int orders_live;

    pre_exe exes[INSTRUMENTS][$];
    pre_packet outstanding[$];
    bit dead_tag[int];
    int response_kind[int];
    bit [127:0] response[int];

    longint md_count[longint];
    longint md_quantity[longint];

    longint deltas_seen[8];
    longint fills_seen;
    pre_exe last_accepted;
    longint last_delta_cycle;

    function new();
      errors = 0;
      cycle = 0;
      verbose = 0;
      fills_seen = 0;
      last_delta_cycle = 0;
      foreach (deltas_seen[k])
        deltas_seen[k] = 0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_print_limit)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("[%0d] %s", cycle, message);
    endfunction

    // clk reset clears the book
    function void clear();
      top_state_t s;
      s.bid = 0;
      s.offer = 0;
      s.bid_valid = 0;
      s.offer_valid = 0;
      s.base_buy = 0;
      s.base_sell = 0;
      s.tick = 0;
      for (int i = 0; i < INSTRUMENTS; i++) begin
        enabled[i] = 0;
        hist[i].delete();
        hist[i].push_back(s);
        lb[i] = 0;
        base_pending[i] = 0;
        burst_active[i] = 0;
        burst_cand[i].delete();
        burst_seen[i].delete();
        exes[i].delete();
      end
      by_key.delete();
      by_number.delete();
      by_record.delete();
      maybe_free.delete();
      orders_live = 0;
      md_count.delete();
      md_quantity.delete();
    endfunction

    function void reset_clk();
      foreach (outstanding[n])
        dead_tag[outstanding[n].tag] = 1;
      outstanding.delete();
      clear();
    endfunction

    function void reset_gw();
      foreach (outstanding[n])
        outstanding[n].droppable = 1;
    endfunction

    function top_state_t current(int instrument);
      return hist[instrument][hist[instrument].size() - 1];
    endfunction

    // last history entry that may be applied before the oldest waiting execution
    function int limit_of(int instrument);
      if (exes[instrument].size() > 0)
        return exes[instrument][0].hist_index;
      return hist[instrument].size() - 1;
    endfunction

    function void trim(int instrument);
      while (lb[instrument] > 4) begin
        hist[instrument].pop_front();
        lb[instrument]--;
        for (int n = 0; n < exes[instrument].size(); n++)
          exes[instrument][n].hist_index--;
        for (int n = 0; n < burst_cand[instrument].size(); n++)
          burst_cand[instrument][n]--;
      end
    endfunction

    // market-data book kept from the deltas
    function longint md_key(int instrument, int side, int price);
      return (longint'(instrument) << 20) | (longint'(side) << 16) | longint'(price);
    endfunction

    function void md_change(int instrument, int side, int price, longint count, longint quantity, string what);
      longint key;
      key = md_key(instrument, side, price);
      if (!md_count.exists(key)) begin
        md_count[key] = 0;
        md_quantity[key] = 0;
      end
      md_count[key] += count;
      md_quantity[key] += quantity;
      if (md_count[key] < 0 || md_quantity[key] < 0)
        fail($sformatf("market data below zero at i%0d s%0d price %0d after %s (count %0d qty %0d)",
                       instrument, side, price, what, md_count[key], md_quantity[key]));
    endfunction

    // stimulus side
    function void bbo_accepted(bit [63:0] data);
      top_state_t s;
      int instrument;
      instrument = data[39:36];
      s = current(instrument);
      s.bid = data[15:0];
      s.offer = data[31:16];
      s.bid_valid = data[32];
      s.offer_valid = data[33];
      hist[instrument].push_back(s);
      note($sformatf("accepted update i%0d bid %0d/%0d offer %0d/%0d as entry %0d", instrument, s.bid, s.bid_valid, s.offer, s.offer_valid, hist[instrument].size() - 1));
    endfunction

    function void exe_accepted(bit [63:0] data);
      pre_exe e;
      e = new();
      e.instrument = data[39:36];
      e.side = data[32];
      e.price = data[15:0];
      e.quantity = data[28:16];
      e.hist_index = hist[e.instrument].size() - 1;
      e.accept_cycle = cycle;
      exes[e.instrument].push_back(e);
      last_accepted = e;
      note($sformatf("accepted execution i%0d s%0d price %0d qty %0d after entry %0d", e.instrument, e.side, e.price, e.quantity, e.hist_index));
    endfunction

    function void packet_accepted(bit [63:0] word0, bit [63:0] word1);
      pre_packet p;
      top_state_t s;
      p = new();
      p.word0 = word0;
      p.word1 = word1;
      p.opcode = word0[63:60];
      p.tag = word0[55:40];
      p.instrument = word0[39:36];
      // a window base change is a candidate state from acceptance on
      if (p.opcode == 3 && word0[59:56] == 0) begin
        s = current(p.instrument);
        if (word0[32])
          s.base_sell = word0[15:0];
        else
          s.base_buy = word0[15:0];
        hist[p.instrument].push_back(s);
        p.base_change = 1;
        base_pending[p.instrument] = 1;
      end
      outstanding.push_back(p);
      note($sformatf("accepted packet tag %0d opcode %0d i%0d words %h %h", p.tag, p.opcode, p.instrument, word0, word1));
    endfunction

    // classes whose published state differs from their state under history entry h
    function bit needs_move(pre_class c, int h);
      class_view_t v;
      v = view_of(c, hist[c.instrument][h]);
      if (!c.pub_in && !v.in_book)
        return 0;
      if (c.pub_in && v.in_book && c.pub_price == v.price)
        return 0;
      return 1;
    endfunction

    function int pending_moves(int instrument, int h, bit skip_seen);
      int total;
      total = 0;
      foreach (by_number[n]) begin
        if (by_number[n].instrument == instrument && by_number[n].count() > 0)
          if (!(skip_seen && burst_seen[instrument].exists(n)))
            if (needs_move(by_number[n], h))
              total++;
        end
      return total;
    endfunction

    function bit burst_complete(int instrument, int h);
      return pending_moves(instrument, h, 1) == 0;
    endfunction

    // end of a burst, required before any add, cancel or execution of its instrument
    function void close_burst(int instrument, string reason);
      int best;
      if (!burst_active[instrument])
        return;
      best = -1;
      for (int n = 0; n < burst_cand[instrument].size(); n++)
        if (best < 0 && burst_complete(instrument, burst_cand[instrument][n]))
          best = burst_cand[instrument][n];
      if (best < 0) begin
        fail($sformatf("i%0d: %s inside a burst (%0d moves of the burst still missing)",
                       instrument, reason, pending_moves(instrument, burst_cand[instrument][0], 1)));
        best = burst_cand[instrument][0];
      end
      if (best > lb[instrument])
        lb[instrument] = best;
      burst_active[instrument] = 0;
      burst_cand[instrument].delete();
      burst_seen[instrument].delete();
      trim(instrument);
    endfunction

    // all updates up to h must have been applied
    function void require_applied(int instrument, int h, string reason);
      if (lb[instrument] >= h)
        return;
      if (pending_moves(instrument, h, 0) != 0)
        fail($sformatf("i%0d: %s before an earlier update was applied (%0d moves missing)",
                       instrument, reason, pending_moves(instrument, h, 0)));
      lb[instrument] = h;
    endfunction

    function bit state_matches(pre_class c, int h, bit in_book, int price);
      class_view_t v;
      v = view_of(c, hist[c.instrument][h]);
      return v.in_book == in_book && v.price == price;
    endfunction

    // state reported for an existing class by an add or cancel
    function void check_class_view(pre_class c, bit in_book, int price, string what);
      bit found;
      if (in_book != c.pub_in || (in_book && price != c.pub_price)) begin
        if (!in_book) begin
          fail($sformatf("%s: class %0d reported parked, last published in book at %0d", what, c.number, c.pub_price));
          return;
        end
        fail($sformatf("%s: class %0d reported in %0d price %0d, last published in %0d price %0d",
                       what, c.number, in_book, price, c.pub_in, c.pub_price));
        return;
      end
      if (!in_book) begin
        found = 0;
        for (int h = lb[c.instrument]; h <= limit_of(c.instrument); h++)
          if (state_matches(c, h, 0, price))
            found = 1;
        if (!found && price != c.pub_price)
          fail($sformatf("%s: parked class %0d price %0d matches no best prices", what, c.number, price));
      end
    endfunction

    // state reported for a class that the add created
    function void check_new_class(pre_class c, bit in_book, int price, string what);
      int first;
      int instrument;
      instrument = c.instrument;
      first = -1;
      for (int h = lb[instrument]; h <= limit_of(instrument); h++)
        if (first < 0 && state_matches(c, h, in_book, price))
          if (h == lb[instrument] || pending_moves(instrument, h, 0) == 0)
            first = h;
      if (first < 0) begin
        class_view_t v;
        v = view_of(c, hist[instrument][limit_of(instrument)]);
        fail($sformatf("%s: new class %0d reported in %0d price %0d, expected in %0d price %0d",
                       what, c.number, in_book, price, v.in_book, v.price));
        return;
      end
      if (first > lb[instrument])
        lb[instrument] = first;
    endfunction

    function void check_zero(bit [127:0] d, bit [127:0] used, string what);
      bit [127:0] stray;
      stray = d & ~used;
      if (stray != 0)
        fail($sformatf("%s has unused bits set (%h): %s", what, stray, delta_text(d)));
    endfunction

    function bit [127:0] field_mask(int high, int low);
      bit [127:0] m;
      m = 0;
      for (int b = low; b <= high; b++)
        m[b] = 1;
      return m;
    endfunction

    // one delta slot from the east port
    function void delta(bit [127:0] d);
      int kind;
      kind = delta_kind(d);
      last_delta_cycle = cycle;
      if (kind == 0)
        return;
      if (kind > 7) begin
        fail($sformatf("reserved delta kind: %s", delta_text(d)));
        return;
      end
      deltas_seen[kind]++;
      note(delta_text(d));
      case (kind)
        KIND_MOVE: on_move(d);
        KIND_FILL, KIND_EXEC: on_execution(d);
        KIND_REJECT: begin
          if (d[106])
            on_execution(d);
          else
            on_response(d);
        end
        default: on_response(d);
      endcase
    endfunction

    function void on_move(bit [127:0] d);
      int instrument;
      int number;
      pre_class c;
      int cand[$];
      bit new_in;
      int new_price;
      instrument = d[123:120];
      number = d[118:111];
      check_zero(d, field_mask(127, 41), "move");
      if (!by_number.exists(number)) begin
        fail($sformatf("move of an unknown class: %s", delta_text(d)));
        return;
      end
      c = by_number[number];
      if (c.instrument != instrument || c.side != d[119]) begin
        fail($sformatf("move names i%0d s%0d, class %0d is i%0d s%0d: %s",
                       instrument, d[119], number, c.instrument, c.side, delta_text(d)));
        return;
      end
      if (exes[instrument].size() > 0 && exes[instrument][0].started)
        fail($sformatf("move inside an execution of its instrument: %s", delta_text(d)));
      if (d[110] != c.pub_in || (d[110] && d[109:94] != c.pub_price))
        fail($sformatf("move does not start from the last published state (in %0d price %0d): %s",
                       c.pub_in, c.pub_price, delta_text(d)));
      if (d[76:65] != c.count() || d[64:41] != c.quantity)
        fail($sformatf("move totals wrong, expected count %0d qty %0d: %s", c.count(), c.quantity, delta_text(d)));
      new_in = d[93];
      new_price = d[92:77];
      if (!d[110] && !new_in)
        fail($sformatf("move of a class that stays parked: %s", delta_text(d)));
      if (d[110] && new_in && d[109:94] == new_price)
        fail($sformatf("move without a change: %s", delta_text(d)));

      // which update the move belongs to
      if (burst_active[instrument]) begin
        if (!burst_seen[instrument].exists(number)) begin
          for (int n = 0; n < burst_cand[instrument].size(); n++)
            if (state_matches(c, burst_cand[instrument][n], new_in, new_price))
              cand.push_back(burst_cand[instrument][n]);
        end
        if (cand.size() > 0) begin
          burst_cand[instrument] = cand;
        end else begin
          close_burst(instrument, "a new burst");
        end
      end
      if (!burst_active[instrument]) begin
        cand.delete();
        for (int h = lb[instrument] + 1; h <= limit_of(instrument); h++)
          if (state_matches(c, h, new_in, new_price))
            cand.push_back(h);
        if (cand.size() == 0) begin
          class_view_t v;
          v = view_of(c, hist[instrument][limit_of(instrument)]);
          fail($sformatf("move matches no accepted update (latest gives in %0d price %0d): %s",
                         v.in_book, v.price, delta_text(d)));
        end else begin
          burst_active[instrument] = 1;
          burst_cand[instrument] = cand;
        end
      end
      burst_seen[instrument][number] = 1;

      if (c.pub_in)
        md_change(instrument, c.side, c.pub_price, -c.count(), -c.quantity, "move");
      if (new_in)
        md_change(instrument, c.side, new_price, c.count(), c.quantity, "move");
      c.pub_in = new_in;
      c.pub_price = new_price;
    endfunction

    // reasons for a reject do not depend on the best prices
    function void execution_reasons(pre_exe e);
      top_state_t s;
      int slot;
      s = hist[e.instrument][e.hist_index];
      slot = slot_of(e.price, e.side ? s.base_sell : s.base_buy, s.tick);
      e.reasons.delete();
      if (e.quantity == 0)
        e.reasons.push_back(REASON_QUANTITY);
      if (slot < 0 || slot >= SLOTS)
        e.reasons.push_back(REASON_OUTSIDE);
    endfunction

    // an execution takes effect at its first fill or exec delta
    function void start_execution(pre_exe e);
      top_state_t s;
      int base;
      int slot;
      int level_price;
      int remaining;
      pre_order level[$];
      pre_order o;
      pre_fill f;
      class_view_t v;
      e.started = 1;
      close_burst(e.instrument, "an execution");
      require_applied(e.instrument, e.hist_index, "execution");
      s = hist[e.instrument][lb[e.instrument]];
      base = e.side ? s.base_sell : s.base_buy;
      slot = slot_of(e.price, base, s.tick);
      if (e.reasons.size() > 0)
        return;
      level_price = base + (slot << s.tick);

      // level queue in time priority
      foreach (by_number[n]) begin
        pre_class c;
        c = by_number[n];
        if (c.instrument == e.instrument && c.side == e.side && c.count() > 0) begin
          v = view_of(c, s);
          if (v.in_book && slot_of(v.price, base, s.tick) == slot)
            foreach (c.orders[k])
              level.push_back(c.orders[k]);
        end
      end
      for (int a = 1; a < level.size(); a++) begin
        o = level[a];
        for (int b = a; b > 0; b--) begin
          if (stamp_before(o.stamp, level[b - 1].stamp)) begin
            level[b] = level[b - 1];
            level[b - 1] = o;
          end else begin
            break;
          end
        end
      end
      for (int a = 1; a < level.size(); a++)
        if (level[a].stamp == level[a - 1].stamp)
          $display("bench note: equal stamps at one level, fill order of ties is not checked");

      remaining = e.quantity;
      foreach (level[k]) begin
        if (remaining == 0)
          break;
        o = level[k];
        f = new();
        f.number = o.owner.number;
        f.record = o.record;
        f.filled = o.quantity < remaining ? o.quantity : remaining;
        f.left = o.quantity - f.filled;
        f.level_price = level_price;
        f.class_price = o.owner.pub_price;
        f.stamp = o.stamp;
        e.fills.push_back(f);
        remaining -= f.filled;
        o.quantity -= f.filled;
        o.owner.quantity -= f.filled;
        if (o.quantity == 0)
          remove_order(o);
      end
      e.executed = e.quantity - remaining;
      e.unfilled = remaining;
    endfunction

    function void remove_order(pre_order o);
      pre_class c;
      c = o.owner;
      foreach (c.orders[k])
        if (c.orders[k] == o) begin
          c.orders.delete(k);
          break;
        end
      by_record.delete(o.record);
      maybe_free[o.record] = 1;
      orders_live--;
    endfunction

    function void on_execution(bit [127:0] d);
      int instrument;
      int kind;
      pre_exe e;
      pre_fill f;
      kind = delta_kind(d);
      instrument = d[123:120];
      if (exes[instrument].size() == 0) begin
        // an execution reject may leave the instrument out
        if (kind == KIND_REJECT && instrument == 0)
          for (int i = 0; i < INSTRUMENTS; i++)
            if (exes[i].size() > 0 && !exes[i][0].started && exes[i][0].price == d[83:68] && exes[i][0].quantity == d[67:55]) begin
              instrument = i;
              break;
            end
        if (exes[instrument].size() == 0) begin
          fail($sformatf("execution delta without an accepted execution: %s", delta_text(d)));
          return;
        end
      end
      e = exes[instrument][0];
      if (e.start_cycle < 0)
        e.start_cycle = cycle;
      if (!e.started) begin
        execution_reasons(e);
        if (kind != KIND_REJECT)
          start_execution(e);
      end

      if (kind == KIND_REJECT) begin
        bit allowed;
        check_zero(d, field_mask(127, 119) | field_mask(110, 106) | field_mask(83, 55), "execution reject");
        allowed = 0;
        foreach (e.reasons[n])
          if (e.reasons[n] == d[110:107])
            allowed = 1;
        if (e.reasons.size() == 0)
          fail($sformatf("execution rejected, expected %0d fills and executed %0d: %s", e.fills.size(), e.executed, delta_text(d)));
        else if (!allowed)
          fail($sformatf("execution rejected with reason %0d, expected reason %0d: %s", d[110:107], e.reasons[0], delta_text(d)));
        if (d[83:68] != e.price || d[67:55] != e.quantity)
          fail($sformatf("execution reject carries price %0d qty %0d, expected %0d %0d", d[83:68], d[67:55], e.price, e.quantity));
        if (d[119] != e.side && d[119] != 0)
          fail($sformatf("execution reject side wrong: %s", delta_text(d)));
        e.done_cycle = cycle;
        void'(exes[instrument].pop_front());
        return;
      end
      if (e.reasons.size() > 0) begin
        fail($sformatf("execution should be rejected with reason %0d (i%0d s%0d price %0d qty %0d): %s",
                       e.reasons[0], e.instrument, e.side, e.price, e.quantity, delta_text(d)));
        void'(exes[instrument].pop_front());
        return;
      end
      if (d[119] != e.side)
        fail($sformatf("execution delta side %0d, execution side %0d: %s", d[119], e.side, delta_text(d)));

      if (kind == KIND_FILL) begin
        check_zero(d, field_mask(127, 26), "fill");
        fills_seen++;
        if (e.fills.size() == 0) begin
          fail($sformatf("fill beyond the expected ones (executed %0d): %s", e.executed, delta_text(d)));
          return;
        end
        f = e.fills.pop_front();
        if (d[118:111] != f.number || d[110:100] != f.record || d[99:87] != f.filled || d[86:74] != f.left || d[57:26] != f.stamp)
          fail($sformatf("fill seen %s, expected class %0d rec %0d filled %0d left %0d stamp %0d",
                         delta_text(d), f.number, f.record, f.filled, f.left, f.stamp));
        if (d[73:58] != f.level_price && d[73:58] != e.price && d[73:58] != f.class_price)
          fail($sformatf("fill price %0d, expected the level price %0d: %s", d[73:58], f.level_price, delta_text(d)));
        md_change(instrument, e.side, f.class_price, f.left == 0 ? -1 : 0, -f.filled, "fill");
        return;
      end

      // exec delta ends the execution
      check_zero(d, field_mask(127, 119) | field_mask(110, 69), "exec");
      if (e.fills.size() > 0)
        fail($sformatf("exec delta before %0d expected fills (next class %0d rec %0d): %s",
                       e.fills.size(), e.fills[0].number, e.fills[0].record, delta_text(d)));
      if (d[110:95] != e.price || d[94:82] != e.executed || d[81:69] != e.unfilled)
        fail($sformatf("exec seen %s, expected price %0d executed %0d unfilled %0d",
                       delta_text(d), e.price, e.executed, e.unfilled));
      e.done_cycle = cycle;
      void'(exes[instrument].pop_front());
    endfunction

    // gateway responses, matched by tag in stream order
    function void on_response(bit [127:0] d);
      int tag;
      pre_packet p;
      int position;
      tag = d[99:84];
      if (dead_tag.exists(tag)) begin
        fail($sformatf("response to a packet from before rst_n: %s", delta_text(d)));
        return;
      end
      while (outstanding.size() > 0 && outstanding[0].droppable && outstanding[0].tag != tag) begin
        drop_packet(outstanding[0]);
        void'(outstanding.pop_front());
      end
      position = -1;
      foreach (outstanding[n])
        if (position < 0 && outstanding[n].tag == tag)
          position = n;
      if (position < 0) begin
        fail($sformatf("response with no outstanding packet: %s", delta_text(d)));
        return;
      end
      if (position > 0) begin
        fail($sformatf("response out of stream order, tag %0d answered before tag %0d: %s",
                       tag, outstanding[0].tag, delta_text(d)));
      end
      p = outstanding[position];
      outstanding.delete(position);
      response_kind[tag] = delta_kind(d);
      response[tag] = d;
      case (p.opcode)
        1: on_add(p, d);
        2: on_cancel(p, d);
        3: on_config(p, d);
        default: expect_reject(p, d, REASON_OPCODE, "unknown opcode");
      endcase
    endfunction

    function void drop_packet(pre_packet p);
      note($sformatf("packet tag %0d dropped by gw_rst_n", p.tag));
      if (p.base_change && hist[p.instrument].size() - 1 > lb[p.instrument])
        void'(hist[p.instrument].pop_back());
      if (p.base_change)
        base_pending[p.instrument] = 0;
    endfunction

    function void expect_reject(pre_packet p, bit [127:0] d, int reason, string what);
      if (delta_kind(d) != KIND_REJECT) begin
        fail($sformatf("%s (tag %0d) must be rejected with reason %0d: %s", what, p.tag, reason, delta_text(d)));
        return;
      end
      check_reject_fields(p, d);
      if (d[110:107] != reason)
        fail($sformatf("%s (tag %0d) rejected with reason %0d, expected %0d: %s", what, p.tag, d[110:107], reason, delta_text(d)));
    endfunction

    function void check_reject_fields(pre_packet p, bit [127:0] d);
      check_zero(d, field_mask(127, 119) | field_mask(110, 106) | field_mask(99, 84), "reject");
      if (d[123:120] != 0 && d[123:120] != p.instrument)
        fail($sformatf("reject names instrument %0d, packet has %0d: %s", d[123:120], p.instrument, delta_text(d)));
      if (d[119] != 0 && d[119] != p.word0[32])
        fail($sformatf("reject names side %0d: %s", d[119], delta_text(d)));
    endfunction

    function int active_classes();
      int total;
      total = 0;
      foreach (by_number[n])
        if (by_number[n].count() > 0)
          total++;
      return total;
    endfunction

    function void on_add(pre_packet p, bit [127:0] d);
      int instrument;
      int side;
      int reference;
      int offset;
      int cap;
      int quantity;
      int unsigned stamp;
      int key;
      int must[$];
      int may[$];
      int held;
      pre_class c;
      pre_class old;
      pre_order o;
      int number;
      int record;
      bit is_new;
      cap = p.word0[15:0];
      offset = sign8(p.word0[23:16]);
      reference = p.word0[25:24];
      side = p.word0[32];
      instrument = p.word0[39:36];
      stamp = p.word1[31:0];
      quantity = p.word1[44:32];
      if (delta_kind(d) != KIND_REJECT)
        close_burst(instrument, "an add");

      if (!enabled[instrument])
        must.push_back(REASON_DISABLED);
      if (reference == 3)
        must.push_back(REASON_OPCODE);
      if (quantity == 0)
        must.push_back(REASON_QUANTITY);
      key = key_of(instrument, side, reference, offset, cap);
      c = by_key.exists(key) ? by_key[key] : null;
      if (count_of(c) == 0) begin
        held = 0;
        foreach (by_number[n])
          if (by_number[n] != c)
            held++;
        if (active_classes() >= CLASSES)
          must.push_back(REASON_TABLE_FULL);
        else if (held >= CLASSES)
          may.push_back(REASON_TABLE_FULL);
      end
      if (orders_live >= RECORDS)
        must.push_back(REASON_NO_RECORD);
      else if (orders_live + maybe_free.num() >= RECORDS)
        may.push_back(REASON_NO_RECORD);

      if (delta_kind(d) == KIND_REJECT) begin
        bit allowed;
        check_reject_fields(p, d);
        allowed = 0;
        foreach (must[n])
          if (must[n] == d[110:107])
            allowed = 1;
        foreach (may[n])
          if (may[n] == d[110:107])
            allowed = 1;
        if (!allowed)
          fail($sformatf("add (tag %0d i%0d) rejected with reason %0d, allowed %p %p: %s",
                         p.tag, instrument, d[110:107], must, may, delta_text(d)));
        return;
      end
      if (must.size() > 0) begin
        fail($sformatf("add (tag %0d i%0d) must be rejected with reason %0d: %s", p.tag, instrument, must[0], delta_text(d)));
        return;
      end
      if (delta_kind(d) != KIND_ADD) begin
        fail($sformatf("add (tag %0d) answered with %s", p.tag, delta_text(d)));
        return;
      end
      check_zero(d, field_mask(127, 22), "add");
      number = d[118:111];
      record = d[110:100];
      if (d[123:120] != instrument || d[119] != side)
        fail($sformatf("add delta instrument or side wrong, expected i%0d s%0d: %s", instrument, side, delta_text(d)));
      if (d[66:54] != quantity || d[53:22] != stamp)
        fail($sformatf("add delta quantity or stamp wrong, expected qty %0d stamp %0d: %s", quantity, stamp, delta_text(d)));
      if (by_record.exists(record)) begin
        fail($sformatf("add returned record %0d that holds a resting order: %s", record, delta_text(d)));
        return;
      end
      maybe_free.delete(record);

      // class number: the engine's choice, bound here
      is_new = 0;
      if (count_of(c) > 0) begin
        if (number != c.number) begin
          fail($sformatf("add to an existing class returned class %0d, expected %0d: %s", number, c.number, delta_text(d)));
          return;
        end
        check_class_view(c, d[83], d[82:67], "add");
      end else begin
        if (by_number.exists(number) && by_number[number] != c) begin
          old = by_number[number];
          if (old.count() > 0) begin
            fail($sformatf("add returned class %0d, which holds class key of i%0d with %0d orders: %s",
                           number, old.instrument, old.count(), delta_text(d)));
            return;
          end
          by_key.delete(old.key);
          by_number.delete(number);
        end
        if (c != null) begin
          if (c.number != number) begin
            by_number.delete(c.number);
            c = null;
          end
        end
        if (c == null) begin
          c = new();
          c.instrument = instrument;
          c.side = side;
          c.reference = reference;
          c.offset = offset;
          c.cap = cap;
          c.key = key;
          c.number = number;
          c.quantity = 0;
          by_key[key] = c;
          by_number[number] = c;
        end
        check_new_class(c, d[83], d[82:67], "add");
        c.pub_in = d[83];
        c.pub_price = d[82:67];
        is_new = 1;
      end
      o = new();
      o.record = record;
      o.stamp = stamp;
      o.quantity = quantity;
      o.tag = p.tag;
      o.owner = c;
      c.orders.push_back(o);
      c.quantity += quantity;
      by_record[record] = o;
      orders_live++;
      if (d[83])
        md_change(instrument, side, d[82:67], 1, quantity, "add");
    endfunction

    function void on_cancel(pre_packet p, bit [127:0] d);
      int record;
      int number;
      int instrument;
      pre_order o;
      pre_class c;
      bit valid;
      record = p.word0[10:0];
      number = p.word0[23:16];
      instrument = p.word0[39:36];
      if (delta_kind(d) != KIND_REJECT)
        close_burst(instrument, "a cancel");
      valid = 0;
      if (by_record.exists(record)) begin
        o = by_record[record];
        c = o.owner;
        valid = c.number == number && c.instrument == instrument;
      end
      if (!valid) begin
        expect_reject(p, d, REASON_UNKNOWN_ORDER, "cancel of an unknown order");
        return;
      end
      if (delta_kind(d) != KIND_CANCEL) begin
        fail($sformatf("cancel (tag %0d class %0d rec %0d) answered with %s", p.tag, number, record, delta_text(d)));
        return;
      end
      check_zero(d, field_mask(127, 54), "cancel");
      if (d[123:120] != instrument || d[119] != c.side || d[118:111] != number || d[110:100] != record || d[66:54] != o.quantity)
        fail($sformatf("cancel seen %s, expected i%0d s%0d class %0d rec %0d qty %0d",
                       delta_text(d), instrument, c.side, number, record, o.quantity));
      check_class_view(c, d[83], d[82:67], "cancel");
      if (c.pub_in)
        md_change(instrument, c.side, c.pub_price, -1, -o.quantity, "cancel");
      c.quantity -= o.quantity;
      remove_order(o);
    endfunction

    function void on_config(pre_packet p, bit [127:0] d);
      int item;
      int value;
      int instrument;
      item = p.word0[59:56];
      value = p.word0[15:0];
      instrument = p.word0[39:36];
      if (item == 1) begin
        int classes;
        int empty;
        classes = 0;
        empty = 0;
        foreach (by_number[n])
          if (by_number[n].instrument == instrument) begin
            if (by_number[n].count() > 0)
              classes++;
            else
              empty++;
          end
        if (classes > 0) begin
          expect_reject(p, d, REASON_TICK, "tick shift change with resting classes");
          return;
        end
        if (delta_kind(d) == KIND_REJECT && empty > 0 && d[110:107] == REASON_TICK) begin
          check_reject_fields(p, d);
          return;
        end
      end
      if (item > 2) begin
        if (delta_kind(d) == KIND_REJECT) begin
          check_reject_fields(p, d);
          return;
        end
      end
      if (delta_kind(d) != KIND_CONFIG) begin
        fail($sformatf("configuration (tag %0d item %0d) answered with %s", p.tag, item, delta_text(d)));
        if (p.base_change)
          base_pending[instrument] = 0;
        return;
      end
      check_zero(d, field_mask(127, 119) | field_mask(99, 64), "config");
      if (d[123:120] != instrument || d[83:80] != item)
        fail($sformatf("config delta seen %s, expected i%0d item %0d", delta_text(d), instrument, item));
      if (item == 0 && d[119] != p.word0[32])
        fail($sformatf("config delta side wrong: %s", delta_text(d)));
      if (item != 0 && d[119] != 0 && d[119] != p.word0[32])
        fail($sformatf("config delta side wrong: %s", delta_text(d)));
      if (d[79:64] != value && !(item == 1 && d[79:64] == (value & 7)) && !(item == 2 && d[79:64] == (value & 1)))
        fail($sformatf("config delta value %0d, packet value %0d", d[79:64], value));
      case (item)
        0: base_pending[instrument] = 0;
        1: for (int h = lb[instrument]; h < hist[instrument].size(); h++)
             hist[instrument][h].tick = value & 7;
        2: enabled[instrument] = value & 1;
        default: ;
      endcase
    endfunction

    // nothing in flight: the book must equal the deltas exactly
    function void quiet_check(string where);
      longint book_count[longint];
      longint book_quantity[longint];
      longint key;
      class_view_t v;
      int mismatches;
      int last;
      foreach (outstanding[n])
        if (!outstanding[n].droppable)
          fail($sformatf("%s: packet tag %0d opcode %0d got no response", where, outstanding[n].tag, outstanding[n].opcode));
      foreach (outstanding[n])
        if (outstanding[n].droppable)
          drop_packet(outstanding[n]);
      outstanding.delete();
      for (int i = 0; i < INSTRUMENTS; i++) begin
        if (exes[i].size() > 0)
          fail($sformatf("%s: i%0d has %0d executions without their deltas (first price %0d qty %0d accepted at %0d)",
                         where, i, exes[i].size(), exes[i][0].price, exes[i][0].quantity, exes[i][0].accept_cycle));
        exes[i].delete();
        close_burst(i, where);
        last = hist[i].size() - 1;
        require_applied(i, last, where);
        lb[i] = last;
        trim(i);
        base_pending[i] = 0;
      end
      mismatches = 0;
      foreach (by_number[n]) begin
        pre_class c;
        c = by_number[n];
        if (c.count() == 0)
          continue;
        v = view_of(c, current(c.instrument));
        if (v.in_book != c.pub_in || (v.in_book && v.price != c.pub_price)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: class %0d (i%0d s%0d ref %0d offset %0d cap %0d) published in %0d price %0d, expected in %0d price %0d",
                           where, n, c.instrument, c.side, c.reference, c.offset, c.cap, c.pub_in, c.pub_price, v.in_book, v.price));
          c.pub_in = v.in_book;
          c.pub_price = v.price;
        end
        if (v.in_book) begin
          key = md_key(c.instrument, c.side, v.price);
          if (!book_count.exists(key)) begin
            book_count[key] = 0;
            book_quantity[key] = 0;
          end
          book_count[key] += c.count();
          book_quantity[key] += c.quantity;
        end
      end
      maybe_free.delete();
      foreach (md_count[k])
        if (md_count[k] != 0 || md_quantity[k] != 0)
          if (!book_count.exists(k) || book_count[k] != md_count[k] || book_quantity[k] != md_quantity[k]) begin
            mismatches++;
            if (mismatches <= 16)
              fail($sformatf("%s: market data i%0d s%0d price %0d has count %0d qty %0d, model %0d %0d", where,
                             k >> 20, (k >> 16) & 1, k & 65535, md_count[k], md_quantity[k],
                             book_count.exists(k) ? book_count[k] : 0, book_quantity.exists(k) ? book_quantity[k] : 0));
          end
      foreach (book_count[k])
        if (!md_count.exists(k) || md_count[k] != book_count[k] || md_quantity[k] != book_quantity[k]) begin
          mismatches++;
          if (mismatches <= 16)
            fail($sformatf("%s: model level i%0d s%0d price %0d count %0d qty %0d missing from market data", where,
                           k >> 20, (k >> 16) & 1, k & 65535, book_count[k], book_quantity[k]));
        end
      // after a reported mismatch the market-data book restarts from the model
      if (mismatches > 0) begin
        md_count = book_count;
        md_quantity = book_quantity;
      end
    endfunction

    // queries for the stimulus
    function int order_count();
      return orders_live;
    endfunction

    function pre_class class_of_key(int key);
      if (by_key.exists(key) && by_key[key].count() > 0)
        return by_key[key];
      return null;
    endfunction

    function int outstanding_count();
      int total;
      total = 0;
      foreach (outstanding[n])
        if (!outstanding[n].droppable)
          total++;
      return total;
    endfunction

    function int exes_waiting();
      int total;
      total = 0;
      for (int i = 0; i < INSTRUMENTS; i++)
        total += exes[i].size();
      return total;
    endfunction

    // every accepted update of the instrument has started its burst
    function bit caught_up(int instrument);
      int last;
      last = hist[instrument].size() - 1;
      if (base_pending[instrument])
        return 0;
      if (lb[instrument] == last)
        return 1;
      return burst_active[instrument] && burst_cand[instrument].size() == 1 && burst_cand[instrument][0] == last;
    endfunction

    // accepted updates whose burst has not started
    function int updates_waiting();
      int total;
      total = 0;
      for (int i = 0; i < INSTRUMENTS; i++)
        if (!caught_up(i))
          total++;
      return total;
    endfunction

    function bit responded(int tag);
      return response_kind.exists(tag);
    endfunction
  endclass

endpackage
