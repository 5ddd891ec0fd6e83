`timescale 1ns/1ps

module riser_pre_tb;
  import riser_pre_model_pkg::*;

  real clk_period = 1.2195;
  real gw_period = 2.56;
  real gw_phase = 0.437;

  logic clk = 0;
  logic gw_clk = 0;
  logic rst_n = 1;
  logic gw_rst_n = 1;

  logic bbo_valid = 0;
  logic bbo_ready;
  logic [63:0] bbo_data = 0;
  logic exe_valid = 0;
  logic exe_ready;
  logic [63:0] exe_data = 0;
  logic ord_valid = 0;
  logic ord_ready;
  logic [63:0] ord_data = 0;
  logic delta_valid;
  logic delta_ready = 1;
  logic [255:0] delta_data;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  riser_pre dut (
    .clk(clk),
    .rst_n(rst_n),
    .gw_clk(gw_clk),
    .gw_rst_n(gw_rst_n),
    .bbo_valid(bbo_valid),
    .bbo_ready(bbo_ready),
    .bbo_data(bbo_data),
    .exe_valid(exe_valid),
    .exe_ready(exe_ready),
    .exe_data(exe_data),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_data(ord_data),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_data(delta_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pre_model model = new();

  string test_name = "cases";
  int seed = 1;
  longint cycle = 0;
  realtime clk_edge_time = 0;
  longint gw_cycle = 0;
  longint max_cycles = 200000;
  bit checking = 0;
  bit trace = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.2195;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(gw_phase);
    forever begin
      #(gw_period / 2.0) gw_clk = ~gw_clk;
    end
  end

  // random numbers, independent of the simulator
  // Each stream has a generator of its own, so that the draws of the south port (on gw_clk) and of
  // the clk processes never shift one another when a clock period changes. A random step draws its
  // own generator from the stimulus stream, so the state of the book changes no later draw.
  localparam int STIMULUS = 0;
  localparam int WEST = 1;
  localparam int EAST = 2;
  localparam int SOUTH = 3;
  localparam int STEP = 4;
  longint unsigned rng[5];
  int stream = STIMULUS;

  function automatic void seed_streams(int run_seed);
    for (int s = 0; s < 5; s++) begin
      rng[s] = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(run_seed) * 64'h2545_f491_4f6c_dd1d) ^ (longint'(s) * 64'hd6e8_feb8_6659_fd93);
      void'(random32(s));
    end
  endfunction

  function automatic int unsigned random32(int source = -1);
    longint unsigned state;
    if (source < 0)
      source = stream;
    state = rng[source];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    rng[source] = state;
    return state[47:16];
  endfunction

  function automatic int pick(int low, int high, int source = -1);
    return low + int'(random32(source) % (high - low + 1));
  endfunction

  function automatic bit chance(int percent, int source = -1);
    return pick(0, 99, source) < percent;
  endfunction

  function automatic void begin_step();
    rng[STEP] = {random32(STIMULUS), random32(STIMULUS)} | 64'h1;
    stream = STEP;
  endfunction

  function automatic void end_step();
    stream = STIMULUS;
  endfunction

  // west and east ports
  bit [63:0] bbo_queue[$];
  bit [63:0] exe_queue[$];
  int bbo_gap = 0;
  int exe_gap = 0;
  int bbo_gap_max = 0;
  int exe_gap_max = 0;
  int ready_mode = 0;
  int pause_cycles = 64;
  int pause_period = 256;
  longint pause_origin = 0;
  longint paused_cycles = 0;
  int ready_percent = 50;
  longint ready_low_until = 0;
  bit delta_stalled = 0;
  bit [255:0] delta_held = 0;
  bit clk_reset_seen = 0;
  longint clk_release_cycle = 0;
  longint bbo_rise_cycle = -1;
  longint exe_rise_cycle = -1;
  longint bbo_first_accept = -1;
  longint exe_first_accept = -1;
  longint bbo_accepts = 0;
  longint last_accept = 0;

  // latency probe and workload counters
  int probe_instrument = -1;
  longint probe_cycle = 0;
  int probe_latency = -1;
  bit measuring = 0;
  longint move_count = 0;
  longint first_move = -1;
  longint last_move = -1;

  always @(posedge clk) begin
    cycle++;
    clk_edge_time = $realtime;
    model.cycle = cycle;
    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_test();
    end

    if (!rst_n) begin
      if (clk_reset_seen) begin
        if (bbo_ready !== 1'b0 || exe_ready !== 1'b0)
          model.fail($sformatf("bbo_ready %b exe_ready %b while rst_n is asserted", bbo_ready, exe_ready));
        if (delta_valid !== 1'b0)
          model.fail("delta_valid high while rst_n is asserted");
      end
      bbo_queue.delete();
      exe_queue.delete();
      bbo_valid <= 0;
      exe_valid <= 0;
      delta_stalled = 0;
    end else if (checking) begin
      if ($isunknown({bbo_ready, exe_ready, delta_valid}))
        model.fail($sformatf("unknown control output: bbo_ready %b exe_ready %b delta_valid %b", bbo_ready, exe_ready, delta_valid));

      // readies after a clk reset
      if (clk_reset_seen && bbo_rise_cycle < 0 && bbo_ready === 1'b1)
        bbo_rise_cycle = cycle;
      if (clk_reset_seen && exe_rise_cycle < 0 && exe_ready === 1'b1)
        exe_rise_cycle = cycle;

      // east port
      if (delta_stalled && (delta_valid !== 1'b1 || delta_data !== delta_held))
        model.fail("delta_valid or delta_data changed before the transfer");
      if (delta_valid === 1'b1 && probe_instrument >= 0)
        for (int s = 0; s < 2; s++)
          if (delta_data[128 * s + 124 +: 4] == KIND_MOVE && delta_data[128 * s + 120 +: 4] == probe_instrument) begin
            probe_latency = int'(cycle - probe_cycle);
            probe_instrument = -1;
          end
      if (delta_valid === 1'b1 && delta_ready) begin
        if (delta_data[127:124] == 0 && delta_data[255:252] == 0)
          model.fail("delta beat without a delta");
        for (int s = 0; s < 2; s++) begin
          if (measuring && delta_data[128 * s + 124 +: 4] == KIND_MOVE) begin
            move_count++;
            if (first_move < 0)
              first_move = cycle;
            last_move = cycle;
          end
          model.delta(delta_data[128 * s +: 128]);
        end
      end
      delta_stalled = delta_valid === 1'b1 && !delta_ready;
      delta_held = delta_data;

      // west port, an update before an execution of the same cycle
      if (bbo_valid && bbo_ready === 1'b1) begin
        if (trace)
          $display("bench: transfer bbo %0d %016h", cycle, bbo_data);
        model.bbo_accepted(bbo_data);
        bbo_accepts++;
        last_accept = cycle;
        if (bbo_first_accept < 0 && clk_reset_seen)
          bbo_first_accept = cycle;
        if (probe_instrument == -2) begin
          probe_instrument = bbo_data[39:36];
          probe_cycle = cycle;
        end
        void'(bbo_queue.pop_front());
        bbo_valid <= 0;
        bbo_gap = pick(0, bbo_gap_max, WEST);
      end
      if (exe_valid && exe_ready === 1'b1) begin
        if (trace)
          $display("bench: transfer exe %0d %016h", cycle, exe_data);
        model.exe_accepted(exe_data);
        last_accept = cycle;
        if (exe_first_accept < 0 && clk_reset_seen)
          exe_first_accept = cycle;
        void'(exe_queue.pop_front());
        exe_valid <= 0;
        exe_gap = pick(0, exe_gap_max, WEST);
      end
      if (!bbo_valid || bbo_ready === 1'b1) begin
        if (bbo_gap > 0) begin
          bbo_gap--;
        end else if (bbo_queue.size() > 0) begin
          bbo_valid <= 1;
          bbo_data <= bbo_queue[0];
        end
      end
      if (!exe_valid || exe_ready === 1'b1) begin
        if (exe_gap > 0) begin
          exe_gap--;
        end else if (exe_queue.size() > 0) begin
          exe_valid <= 1;
          exe_data <= exe_queue[0];
        end
      end
    end

    case (ready_mode)
      0: delta_ready <= 1;
      1: delta_ready <= chance(ready_percent, EAST);
      2: delta_ready <= cycle + 1 >= ready_low_until;
      3: delta_ready <= (cycle + 1 - pause_origin) % pause_period >= pause_cycles;
      default: delta_ready <= 1;
    endcase
  end

  // south port
  typedef struct {
    bit [63:0] word0;
    bit [63:0] word1;
    int words;
  } packet_t;

  packet_t ord_queue[$];
  int ord_word = 0;
  int ord_gap = 0;
  int ord_gap_max = 0;
  bit gw_reset_seen = 0;
  longint clk_reset_gw_edges = 0;
  longint ord_rise_gw_cycle = -1;
  longint ord_rise_clk = -1;
  longint ord_first_accept = -1;
  longint gw_release_cycle = 0;
  event half_add_event;
  bit ord_stream_in_reset = 0;
  longint ord_words_in_reset = 0;

  always @(posedge gw_clk) begin
    gw_cycle++;
    if (checking) begin
      if (ord_valid && ord_ready === 1'b1) begin
        if (trace)
          $display("bench: transfer ord %0d %016h", gw_cycle, ord_data);
        if (!gw_rst_n)
          model.fail("ord transfer while gw_rst_n is asserted");
        if (!rst_n && clk_reset_gw_edges >= 3)
          model.fail("ord transfer more than 3 gw_clk cycles after rst_n was asserted");
        if (!rst_n && ord_stream_in_reset) begin
          ord_words_in_reset++;
          model.fail($sformatf("ord word %016h accepted at gw_clk edge %0d after rst_n was asserted", ord_data, clk_reset_gw_edges + 1));
        end
        if (ord_first_accept < 0 && rst_n && gw_rst_n && (gw_reset_seen || clk_reset_seen))
          ord_first_accept = gw_cycle;
        if (ord_word == 0 && ord_queue[0].words == 2)
          -> half_add_event;
        last_accept = cycle;
        if (ord_word == ord_queue[0].words - 1) begin
          if (!rst_n)
            model.dead_tag[ord_queue[0].word0[55:40]] = 1;
          else
            model.packet_accepted(ord_queue[0].word0, ord_queue[0].word1);
          void'(ord_queue.pop_front());
          ord_word = 0;
        end else begin
          ord_word++;
        end
        ord_valid <= 0;
        ord_gap = pick(0, ord_gap_max, SOUTH);
      end
      if (rst_n && gw_rst_n && ord_rise_gw_cycle < 0 && ord_ready === 1'b1 && (gw_reset_seen || clk_reset_seen)) begin
        ord_rise_gw_cycle = gw_cycle;
        ord_rise_clk = cycle;
      end
      if (gw_rst_n && rst_n && $isunknown(ord_ready))
        model.fail("ord_ready unknown");
    end
    if (!rst_n)
      clk_reset_gw_edges++;
    if (!gw_rst_n) begin
      if (checking && ord_ready !== 1'b0)
        model.fail("ord_ready high while gw_rst_n is asserted");
    end
    if (!rst_n && checking && clk_reset_gw_edges >= 3 && ord_ready !== 1'b0)
      model.fail($sformatf("ord_ready still high %0d gw_clk edges after rst_n was asserted", clk_reset_gw_edges));

    // A gateway that keeps streaming holds its word through rst_n.
    if (!gw_rst_n || !rst_n && !ord_stream_in_reset) begin
      ord_queue.delete();
      ord_word = 0;
      ord_valid <= 0;
    end else if (!ord_valid || ord_ready === 1'b1) begin
      if (ord_gap > 0) begin
        ord_gap--;
      end else if (ord_queue.size() > 0) begin
        ord_valid <= 1;
        ord_data <= ord_word == 0 ? ord_queue[0].word0 : ord_queue[0].word1;
      end
    end
  end

  // packets
  int next_tag = 1;
  int unsigned next_stamp = 32'h0000_1000;
  int last_tag = 0;

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = next_tag == 65535 ? 1 : next_tag + 1;
    last_tag = tag;
    return tag;
  endfunction

  function automatic bit [63:0] noise(bit [63:0] keep);
    bit [63:0] value;
    value = {random32(), random32()};
    return value & ~keep;
  endfunction

  bit ignored_noise = 0;

  function automatic int send_packet(bit [63:0] word0, bit [63:0] word1, int words);
    packet_t p;
    p.word0 = word0;
    p.word1 = word1;
    p.words = words;
    ord_queue.push_back(p);
    return word0[55:40];
  endfunction

  function automatic int send_add(int instrument, int side, int reference, int offset, int cap, int quantity);
    bit [63:0] word0;
    bit [63:0] word1;
    int tag;
    tag = new_tag();
    next_stamp += pick(1, 40);
    word0 = {4'h1, 4'h0, 16'(tag), 4'(instrument), 3'b0, 1'(side), 6'b0, 2'(reference), 8'(offset), 16'(cap)};
    word1 = {19'b0, 13'(quantity), 32'(next_stamp)};
    if (ignored_noise) begin
      word0 |= noise(64'hf0ff_fff1_03ff_ffff);
      word1 |= noise(64'h0000_1fff_ffff_ffff);
    end
    return send_packet(word0, word1, 2);
  endfunction

  function automatic int send_cancel(int record, int number, int instrument);
    bit [63:0] word0;
    word0 = {4'h2, 4'h0, 16'(new_tag()), 4'(instrument), 12'b0, 8'(number), 5'b0, 11'(record)};
    if (ignored_noise)
      word0 |= noise(64'hf0ff_fff0_00ff_07ff);
    return send_packet(word0, 0, 1);
  endfunction

  function automatic int send_config(int instrument, int item, int value, int side);
    bit [63:0] word0;
    word0 = {4'h3, 4'(item), 16'(new_tag()), 4'(instrument), 3'b0, 1'(side), 16'b0, 16'(value)};
    if (ignored_noise)
      word0 |= noise(64'hffff_fff1_0000_ffff);
    return send_packet(word0, 0, 1);
  endfunction

  function automatic int send_opcode(int opcode, int instrument);
    bit [63:0] word0;
    word0 = {4'(opcode), 4'h0, 16'(new_tag()), 4'(instrument), 36'b0};
    word0 |= noise(64'hf0ff_fff0_0000_0000);
    return send_packet(word0, 0, 1);
  endfunction

  function automatic void send_bbo(int instrument, int bid, int offer, bit bid_valid, bit offer_valid);
    bit [63:0] data;
    data = {24'b0, 4'(instrument), 2'b0, offer_valid, bid_valid, 16'(offer), 16'(bid)};
    if (ignored_noise)
      data |= noise(64'h0000_00f3_ffff_ffff);
    bbo_queue.push_back(data);
  endfunction

  function automatic void send_exe(int instrument, int side, int price, int quantity);
    bit [63:0] data;
    data = {24'b0, 4'(instrument), 3'b0, 1'(side), 3'b0, 13'(quantity), 16'(price)};
    if (ignored_noise)
      data |= noise(64'h0000_00f1_1fff_ffff);
    exe_queue.push_back(data);
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_done();
    return ord_queue.size() == 0 && bbo_queue.size() == 0 && exe_queue.size() == 0 && !ord_valid && !bbo_valid && !exe_valid;
  endfunction

  task automatic wait_quiet(string where, int limit = 20000);
    longint start;
    start = cycle;
    ready_mode = 0;
    forever begin
      @(posedge clk);
      if (traffic_done() && model.outstanding_count() == 0 && model.exes_waiting() == 0 &&
          cycle - model.last_delta_cycle > 60 && cycle - last_accept > 60 && delta_valid !== 1'b1)
        break;
      if (cycle - start > limit) begin
        model.fail($sformatf("%s: no quiet point after %0d cycles (%0d packets and %0d executions open)",
                             where, limit, model.outstanding_count(), model.exes_waiting()));
        break;
      end
    end
    model.quiet_check(where);
    if (model.errors > 60)
      finish_test();
  endtask

  task automatic wait_response(int tag);
    longint start;
    start = cycle;
    while (!model.responded(tag)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        model.fail($sformatf("no response to tag %0d", tag));
        return;
      end
    end
  endtask

  task automatic wait_ord_ready();
    longint start;
    start = cycle;
    while (ord_ready !== 1'b1 || bbo_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        model.fail($sformatf("readies did not rise after reset: ord_ready %b bbo_ready %b exe_ready %b", ord_ready, bbo_ready, exe_ready));
        return;
      end
    end
  endtask

  task automatic finish_test();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  // resets
  task automatic power_on();
    #1;
    rst_n = 0;
    gw_rst_n = 0;
    #50;
    rst_n = 1;
    gw_rst_n = 1;
    checking = 1;
    wait_ord_ready();
    wait_cycles(4);
  endtask

  task automatic assert_clk_reset(int hold_cycles);
    @(posedge clk);
    #(clk_period * 0.37);
    begin_clk_reset();
    repeat (hold_cycles) @(posedge clk);
    #(clk_period * 0.21);
    rst_n = 1;
    clk_release_cycle = cycle;
  endtask

  function automatic void begin_clk_reset();
    rst_n = 0;
    model.reset_clk();
    clk_reset_seen = 1;
    clk_reset_gw_edges = 0;
    bbo_rise_cycle = -1;
    exe_rise_cycle = -1;
    bbo_first_accept = -1;
    exe_first_accept = -1;
    ord_rise_gw_cycle = -1;
    ord_first_accept = -1;
  endfunction

  task automatic assert_gw_reset(int hold_cycles);
    gw_rst_n = 0;
    model.reset_gw();
    gw_reset_seen = 1;
    ord_rise_gw_cycle = -1;
    ord_first_accept = -1;
    repeat (hold_cycles) @(posedge gw_clk);
    #(gw_period * 0.3);
    gw_rst_n = 1;
    gw_release_cycle = gw_cycle;
  endtask

  `include "riser_pre_tests.svh"

  task automatic run_test(string name);
    case (name)
      "workload": test_workload(0);
      "power": test_workload(1);
      "latency": test_latency();
      "latency_behind_parked": test_latency_behind_parked();
      "one_class_bursts": test_one_class_bursts();
      "execution_beside_bursts": test_execution_beside_bursts();
      "execution_full_buffer": test_execution_full_buffer();
      "ord_reset_stream": test_ord_reset_stream();
      "reset_clk": test_reset_clk();
      "reset_gw": test_reset_gw();
      "backpressure": test_backpressure();
      "cases": test_cases();
      "directed": test_directed();
      "instruments": test_instruments();
      "wide_level": test_wide_level();
      "full_scan_execution": case_full_scan_execution();
      "walk_destinations": case_walk_destinations();
      "scattered_relinks": case_scattered_relinks();
      "parked_beside_bursts": case_parked_beside_bursts();
      "staged_cancel": case_staged_cancel();
      "empty_bursts_behind_long_burst": case_empty_bursts_behind_long_burst();
      "random": test_random();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas. Each later test starts from rst_n with the
  // stimulus streams, stamps and port settings of a run of its own.
  task automatic restart_test();
    ready_mode = 0;
    bbo_gap_max = 0;
    exe_gap_max = 0;
    ord_gap_max = 0;
    ord_stream_in_reset = 0;
    ignored_noise = 0;
    measuring = 0;
    seed_streams(seed);
    stream = STIMULUS;
    next_stamp = 32'h0000_1000;
    assert_clk_reset(12);
    clear_bench_view();
    wait_ord_ready();
    wait_quiet("start of the next test");
  endtask

  initial begin
    string names[$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    trace = $test$plusargs("trace");
    model.verbose = $test$plusargs("verbose");
    first = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    clear_bench_view();
    power_on();
    foreach (names[n]) begin
      if (n > 0)
        restart_test();
      run_test(names[n]);
    end
    $display("bench: test %s seed %0d ended at cycle %0d: %0d moves, %0d fills, %0d adds, %0d cancels, %0d rejects, %0d configs, %0d exec",
             test_name, seed, cycle, model.deltas_seen[KIND_MOVE], model.deltas_seen[KIND_FILL], model.deltas_seen[KIND_ADD],
             model.deltas_seen[KIND_CANCEL], model.deltas_seen[KIND_REJECT], model.deltas_seen[KIND_CONFIG], model.deltas_seen[KIND_EXEC]);
    finish_test();
  end

endmodule
