`timescale 1ps/10fs
/* verilator lint_off WIDTH */
/* verilator lint_off ZERODLY */

module ingress_tb;

    reg clk = 1'b0;
    reg gw_clk = 1'b0;
    reg rst_n = 1'b0;
    reg gw_rst_n = 1'b0;

    integer passed = 0;
    integer failed = 0;
    integer seed = 1;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed < 40) begin
                $display("FAIL %0t: %s", $time, what);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        #(100.0 + $urandom_range(1000));
        forever begin
            #(609.75) clk = ~clk;
        end
    end

    initial begin
        forever begin
            #(1280.0) gw_clk = ~gw_clk;
        end
    end

    // gateway side
    reg          ord_valid = 1'b0;
    reg  [63:0]  ord_data = 64'd0;
    wire         ord_ready;
    wire         fifo_we;
    wire [5:0]   fifo_waddr;
    wire [63:0]  fifo_wdata;
    wire [6:0]   wptr_gray;
    wire [6:0]   rptr_gray;
    wire         gw_running;
    wire         clk_up;
    wire         fifo_re;
    wire [5:0]   fifo_raddr;
    wire [63:0]  fifo_rdata;
    wire         rst_n_sync;

    gw_port u_gw_port (
        .gw_clk     (gw_clk),
        .gw_rst_n   (gw_rst_n),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .ord_valid  (ord_valid),
        .ord_ready  (ord_ready),
        .ord_data   (ord_data),
        .fifo_we    (fifo_we),
        .fifo_waddr (fifo_waddr),
        .fifo_wdata (fifo_wdata),
        .wptr_gray  (wptr_gray),
        .gw_running (gw_running),
        .rptr_gray  (rptr_gray),
        .clk_up     (clk_up)
    );

    regfile_64x64 u_in_fifo (
        .wclk  (gw_clk),
        .we    (fifo_we),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata),
        .rclk  (clk),
        .re    (fifo_re),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata)
    );

    reset_sync u_main_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (rst_n_sync)
    );

    // ingress and its ports
    wire          key_req;
    wire          key_we;
    wire [7:0]    key_addr;
    wire [63:0]   key_wdata;
    wire          key_gnt;
    wire [63:0]   key_rdata;
    wire          bm_req;
    wire          bm_we;
    wire          bm_side;
    wire [5:0]    bm_addr;
    wire [255:0]  bm_wdata;
    wire          bm_gnt;
    wire [255:0]  bm_rdata;
    wire          lock_req;
    wire [3:0]    lock_inst;
    wire          lock_gnt;
    reg  [255:0]  ref_bid = 256'd0;
    reg  [255:0]  ref_offer = 256'd0;
    reg  [15:0]   ref_bid_valid = 16'd0;
    reg  [15:0]   ref_offer_valid = 16'd0;
    reg  [511:0]  win_base = 512'd0;
    reg  [47:0]   tick_shift = 48'd0;
    wire          cfg_valid;
    wire          cfg_item;
    wire [3:0]    cfg_inst;
    wire          cfg_side;
    wire [15:0]   cfg_value;
    reg           cfg_ready = 1'b0;
    wire          new_class_valid;
    wire [7:0]    new_class;
    wire          req_valid;
    wire [1:0]    req_kind;
    wire [7:0]    req_class;
    wire          req_new_class;
    wire [3:0]    req_inst;
    wire          req_side;
    wire [10:0]   req_record;
    wire [15:0]   req_tag;
    wire [31:0]   req_stamp;
    wire [12:0]   req_qty;
    wire [15:0]   req_price;
    wire          req_in_book;
    wire [4:0]    req_slot;
    wire [127:0]  req_delta;
    wire          req_ready;
    wire          req_done;
    reg  [255:0]  class_idle_empty = 256'd0;
    wire          release_valid;
    wire [7:0]    release_class;
    reg           engine_ready = 1'b0;

    ingress u_ingress (
        .clk              (clk),
        .rst_n            (rst_n_sync),
        .scan_en          (1'b0),
        .gw_rst_n         (gw_rst_n),
        .engine_ready     (engine_ready),
        .fifo_re          (fifo_re),
        .fifo_raddr       (fifo_raddr),
        .fifo_rdata       (fifo_rdata),
        .wptr_gray        (wptr_gray),
        .gw_running       (gw_running),
        .rptr_gray        (rptr_gray),
        .clk_up           (clk_up),
        .key_req          (key_req),
        .key_we           (key_we),
        .key_addr         (key_addr),
        .key_wdata        (key_wdata),
        .key_gnt          (key_gnt),
        .key_rdata        (key_rdata),
        .bm_req           (bm_req),
        .bm_we            (bm_we),
        .bm_side          (bm_side),
        .bm_addr          (bm_addr),
        .bm_wdata         (bm_wdata),
        .bm_gnt           (bm_gnt),
        .bm_rdata         (bm_rdata),
        .lock_req         (lock_req),
        .lock_inst        (lock_inst),
        .lock_gnt         (lock_gnt),
        .ref_bid          (ref_bid),
        .ref_offer        (ref_offer),
        .ref_bid_valid    (ref_bid_valid),
        .ref_offer_valid  (ref_offer_valid),
        .win_base         (win_base),
        .tick_shift       (tick_shift),
        .cfg_valid        (cfg_valid),
        .cfg_item         (cfg_item),
        .cfg_inst         (cfg_inst),
        .cfg_side         (cfg_side),
        .cfg_value        (cfg_value),
        .cfg_ready        (cfg_ready),
        .new_class_valid  (new_class_valid),
        .new_class        (new_class),
        .req_valid        (req_valid),
        .req_kind         (req_kind),
        .req_class        (req_class),
        .req_new_class    (req_new_class),
        .req_inst         (req_inst),
        .req_side         (req_side),
        .req_record       (req_record),
        .req_tag          (req_tag),
        .req_stamp        (req_stamp),
        .req_qty          (req_qty),
        .req_price        (req_price),
        .req_in_book      (req_in_book),
        .req_slot         (req_slot),
        .req_delta        (req_delta),
        .req_ready        (req_ready),
        .req_done         (req_done),
        .class_idle_empty (class_idle_empty),
        .release_valid    (release_valid),
        .release_class    (release_class)
    );

    // class shift stand-in: memories and the side ports
    integer init_count = 0;
    reg     init_done = 1'b0;
    integer key_busy_percent = 30;
    integer bitmap_busy_percent = 20;
    integer starve_cycles = 0;
    reg     key_busy = 1'b0;
    reg     bitmap_busy = 1'b0;
    reg [7:0] busy_key_address = 8'd0;
    reg [5:0] busy_bitmap_address = 6'd0;

    assign key_gnt = key_req && init_done && !key_busy;
    assign bm_gnt = bm_req && init_done && !bitmap_busy;

    wire         key_ce = !init_done || key_busy || key_gnt;
    wire         key_write = !init_done || (key_gnt && key_we);
    wire [7:0]   key_address = !init_done ? init_count[7:0] : (key_busy ? busy_key_address : key_addr);
    wire [63:0]  key_data = !init_done ? 64'd0 : key_wdata;
    wire [255:0] bitmap0_rdata;
    wire [255:0] bitmap1_rdata;
    wire         bitmap0_ce = !init_done || bitmap_busy || (bm_gnt && !bm_side);
    wire         bitmap1_ce = !init_done || bitmap_busy || (bm_gnt && bm_side);
    wire         bitmap_write = !init_done || (bm_gnt && bm_we);
    wire [5:0]   bitmap_address = !init_done ? init_count[5:0] : (bitmap_busy ? busy_bitmap_address : bm_addr);
    wire [255:0] bitmap_data = !init_done ? 256'd0 : bm_wdata;

    sram_256x64 u_class_key (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_write),
        .addr  (key_address),
        .wdata (key_data),
        .rdata (key_rdata)
    );

    sram_64x256 u_ref_bitmap_0 (
        .clk   (clk),
        .ce    (bitmap0_ce),
        .we    (bitmap_write),
        .addr  (bitmap_address),
        .wdata (bitmap_data),
        .rdata (bitmap0_rdata)
    );

    sram_64x256 u_ref_bitmap_1 (
        .clk   (clk),
        .ce    (bitmap1_ce),
        .we    (bitmap_write),
        .addr  (bitmap_address),
        .wdata (bitmap_data),
        .rdata (bitmap1_rdata)
    );

    // read data of the macro that bm_side names now, so ingress must hold bm_side
    assign bm_rdata = bm_side ? bitmap1_rdata : bitmap0_rdata;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            init_count <= 0;
            init_done <= 1'b0;
            engine_ready <= 1'b0;
            key_busy <= 1'b0;
            bitmap_busy <= 1'b0;
        end else begin
            if (!init_done) begin
                init_count <= init_count + 1;
                if (init_count == 255) begin
                    init_done <= 1'b1;
                end
            end
            engine_ready <= init_done;
            if (starve_cycles > 0) begin
                starve_cycles = starve_cycles - 1;
            end
            key_busy <= init_done && (starve_cycles > 0 || $urandom_range(99) < key_busy_percent);
            bitmap_busy <= init_done && (starve_cycles > 0 || $urandom_range(99) < bitmap_busy_percent);
            busy_key_address <= 8'($urandom);
            busy_bitmap_address <= 6'($urandom);
        end
    end

    // instrument lock
    reg     lock_granted = 1'b0;
    integer grant_wait = 0;
    integer grant_wait_high = 12;
    bit     grants_blocked = 1'b0;
    reg     lock_request_before = 1'b0;
    reg [3:0] lock_instrument_before = 4'd0;

    assign lock_gnt = lock_req && lock_granted;

    function automatic bit instrument_locked(input integer instrument);
        return lock_req && lock_granted && lock_inst == instrument;
    endfunction

    // applied prices, bases and ticks
    localparam [15:0] PRICE_CENTRE = 16'd20000;
    bit         pending_base_valid [0:31];
    reg  [15:0] pending_base [0:31];
    integer     pending_base_timer [0:31];
    bit         pending_tick_valid [0:15];
    reg  [2:0]  pending_tick [0:15];
    integer     pending_tick_timer [0:15];
    integer     update_percent = 10;

    function automatic [15:0] applied_bid(input integer instrument);
        return ref_bid[16 * instrument +: 16];
    endfunction

    function automatic [15:0] applied_offer(input integer instrument);
        return ref_offer[16 * instrument +: 16];
    endfunction

    function automatic [15:0] applied_base(input integer instrument, input integer side);
        return win_base[16 * (2 * instrument + side) +: 16];
    endfunction

    function automatic [2:0] applied_tick(input integer instrument);
        return tick_shift[3 * instrument +: 3];
    endfunction

    task automatic new_prices(input integer instrument);
        integer tick;
        integer bid;
        tick = 1 << applied_tick(instrument);
        bid = PRICE_CENTRE + tick * ($urandom_range(60) - 20);
        ref_bid[16 * instrument +: 16] <= 16'(bid);
        ref_offer[16 * instrument +: 16] <= 16'(bid + tick * $urandom_range(1, 5));
        ref_bid_valid[instrument] <= $urandom_range(9) != 0;
        ref_offer_valid[instrument] <= $urandom_range(9) != 0;
    endtask

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            lock_granted <= 1'b0;
            cfg_ready <= 1'b0;
            ref_bid <= 256'd0;
            ref_offer <= 256'd0;
            ref_bid_valid <= 16'd0;
            ref_offer_valid <= 16'd0;
            win_base <= 512'd0;
            tick_shift <= 48'd0;
            for (int index = 0; index < 32; index++) begin
                pending_base_valid[index] = 1'b0;
            end
            for (int index = 0; index < 16; index++) begin
                pending_tick_valid[index] = 1'b0;
            end
        end else begin
            if (lock_request_before && lock_req) begin
                check(lock_inst == lock_instrument_before, "lock_inst holds while lock_req is high");
            end
            if (lock_req && !lock_request_before) begin
                grant_wait = $urandom_range(grant_wait_high);
            end
            if (!lock_req) begin
                lock_granted <= 1'b0;
            end else if (!lock_granted) begin
                // the applied values of the requested instrument may move until the grant
                if ($urandom_range(1)) begin
                    new_prices(lock_inst);
                end
                if (grant_wait == 0 && !grants_blocked) begin
                    lock_granted <= 1'b1;
                end else if (grant_wait > 0) begin
                    grant_wait = grant_wait - 1;
                end
            end
            if ($urandom_range(99) < update_percent) begin
                integer instrument;
                instrument = $urandom_range(15);
                if (!instrument_locked(instrument)) begin
                    new_prices(instrument);
                end
            end
            for (int index = 0; index < 32; index++) begin
                if (pending_base_valid[index] && !instrument_locked(index / 2)) begin
                    if (pending_base_timer[index] == 0) begin
                        win_base[16 * index +: 16] <= pending_base[index];
                        pending_base_valid[index] = 1'b0;
                    end else begin
                        pending_base_timer[index] = pending_base_timer[index] - 1;
                    end
                end
            end
            for (int index = 0; index < 16; index++) begin
                if (pending_tick_valid[index] && !instrument_locked(index)) begin
                    if (pending_tick_timer[index] == 0) begin
                        tick_shift[3 * index +: 3] <= pending_tick[index];
                        pending_tick_valid[index] = 1'b0;
                    end else begin
                        pending_tick_timer[index] = pending_tick_timer[index] - 1;
                    end
                end
            end
            if (cfg_valid && cfg_ready) begin
                configuration_seen(cfg_item, cfg_inst, cfg_side, cfg_value);
                if (cfg_item) begin
                    pending_tick_valid[cfg_inst] = 1'b1;
                    pending_tick[cfg_inst] = cfg_value[2:0];
                    pending_tick_timer[cfg_inst] = $urandom_range(30);
                end else begin
                    pending_base_valid[2 * cfg_inst + cfg_side] = 1'b1;
                    pending_base[2 * cfg_inst + cfg_side] = cfg_value;
                    pending_base_timer[2 * cfg_inst + cfg_side] = $urandom_range(30);
                end
            end
            cfg_ready <= $urandom_range(2) == 0;
        end
        lock_request_before <= lock_req;
        lock_instrument_before <= lock_inst;
    end

    // reference model of the class table
    localparam integer SLOT_EMPTY = 0;
    localparam integer SLOT_TOMBSTONE = 1;
    localparam integer SLOT_VALID = 2;

    integer     slot_state [0:255];
    reg  [30:0] slot_key [0:255];
    bit         model_enable [0:15];

    function automatic [7:0] key_hash(input [30:0] key);
        reg [7:0] reversed;
        for (int index = 0; index < 8; index++) begin
            reversed[7 - index] = key[index];
        end
        return key[15:8] ^ reversed ^ key[23:16] ^ {key[25:24], key[26], 1'b0, key[30:27]};
    endfunction

    task automatic model_probe(input [30:0] key, output integer slot, output bit found, output bit full);
        integer first_tombstone;
        integer position;
        first_tombstone = -1;
        found = 1'b0;
        full = 1'b0;
        for (int step = 0; step < 256; step++) begin
            position = (key_hash(key) + step) % 256;
            if (slot_state[position] == SLOT_VALID && slot_key[position] == key) begin
                slot = position;
                found = 1'b1;
                return;
            end
            if (slot_state[position] == SLOT_EMPTY) begin
                slot = first_tombstone >= 0 ? first_tombstone : position;
                return;
            end
            if (slot_state[position] == SLOT_TOMBSTONE && first_tombstone < 0) begin
                first_tombstone = position;
            end
        end
        slot = first_tombstone;
        full = first_tombstone < 0;
    endtask

    task automatic model_release(input integer slot);
        integer position;
        if (slot_state[(slot + 1) % 256] == SLOT_EMPTY) begin
            slot_state[slot] = SLOT_EMPTY;
            position = (slot + 255) % 256;
            while (slot_state[position] == SLOT_TOMBSTONE) begin
                slot_state[position] = SLOT_EMPTY;
                position = (position + 255) % 256;
            end
        end else begin
            slot_state[slot] = SLOT_TOMBSTONE;
        end
    endtask

    task automatic model_clear();
        for (int index = 0; index < 256; index++) begin
            slot_state[index] = SLOT_EMPTY;
            slot_key[index] = 31'd0;
        end
        for (int index = 0; index < 16; index++) begin
            model_enable[index] = 1'b0;
        end
    endtask

    function automatic bit instrument_has_class(input integer instrument);
        for (int index = 0; index < 256; index++) begin
            if (slot_state[index] == SLOT_VALID && slot_key[index][30:27] == instrument) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    integer memory_checks = 0;

    task automatic compare_memories(input string when);
        reg [63:0]  expected_key;
        reg [255:0] expected_word;
        bit         keys_ok;
        bit         bitmaps_ok;
        keys_ok = 1'b1;
        bitmaps_ok = 1'b1;
        for (int index = 0; index < 256; index++) begin
            case (slot_state[index])
                SLOT_VALID: expected_key = {1'b1, 1'b0, 31'd0, slot_key[index]};
                SLOT_TOMBSTONE: expected_key = {1'b0, 1'b1, 62'd0};
                default: expected_key = 64'd0;
            endcase
            if (u_class_key.u_macro.mem[index] !== expected_key) begin
                keys_ok = 1'b0;
                $display("  slot %0d holds %h, model %h", index, u_class_key.u_macro.mem[index], expected_key);
            end
        end
        for (int side = 0; side < 2; side++) begin
            for (int word = 0; word < 64; word++) begin
                expected_word = 256'd0;
                for (int index = 0; index < 256; index++) begin
                    if (slot_state[index] == SLOT_VALID && slot_key[index][26] == side && {slot_key[index][30:27], slot_key[index][25:24]} == word) begin
                        expected_word[index] = 1'b1;
                    end
                end
                if ((side == 0 ? u_ref_bitmap_0.u_macro.mem[word] : u_ref_bitmap_1.u_macro.mem[word]) !== expected_word) begin
                    bitmaps_ok = 1'b0;
                end
            end
        end
        check(keys_ok, {"class keys match the model ", when});
        check(bitmaps_ok, {"bitmaps match the model ", when});
        memory_checks = memory_checks + 1;
    endtask

    // price of a class from the definitions of the interface
    task automatic model_price(input bit side, input [1:0] reference, input [7:0] offset, input [15:0] cap, input integer instrument, output [15:0] price, output bit in_book, output [4:0] slot);
        integer tick;
        integer bid;
        integer offer;
        integer value;
        integer unclamped;
        integer clamped;
        integer distance;
        integer level;
        integer cap_value;
        integer base_value;
        bit     priced;
        cap_value = cap;
        base_value = applied_base(instrument, side);
        tick = 1 << applied_tick(instrument);
        bid = applied_bid(instrument);
        offer = applied_offer(instrument);
        value = 0;
        case (reference)
            2'd0: begin
                value = side ? offer : bid;
                priced = side ? ref_offer_valid[instrument] : ref_bid_valid[instrument];
            end
            2'd1: begin
                value = side ? bid : offer;
                priced = side ? ref_bid_valid[instrument] : ref_offer_valid[instrument];
            end
            2'd2: begin
                priced = ref_bid_valid[instrument] && ref_offer_valid[instrument];
                if (!side) begin
                    value = ((bid + offer) / 2) / tick * tick;
                end else begin
                    value = (bid + offer + 2 * tick - 1) / (2 * tick) * tick;
                end
            end
            default: begin
                priced = 1'b0;
            end
        endcase
        unclamped = value + $signed(offset) * tick;
        if (!side) begin
            clamped = unclamped < cap_value ? unclamped : cap_value;
        end else begin
            clamped = unclamped > cap_value ? unclamped : cap_value;
        end
        if (clamped < 0) begin
            clamped = 0;
        end
        if (clamped > 65535) begin
            clamped = 65535;
        end
        distance = clamped - base_value;
        level = distance >= 0 ? distance / tick : -((-distance + tick - 1) / tick);
        price = priced ? 16'(clamped) : 16'd0;
        in_book = priced && level >= 0 && level <= 31;
        slot = 5'(level);
    endtask

    function automatic [127:0] reject_delta(input [3:0] reason, input [63:0] word0);
        reg [127:0] delta;
        reg [3:0]   opcode;
        opcode = word0[63:60];
        delta = 128'd0;
        delta[127:124] = 4'd6;
        if (opcode >= 4'd1 && opcode <= 4'd3) begin
            delta[123:120] = word0[39:36];
        end
        if (opcode == 4'd1) begin
            delta[119] = word0[32];
        end
        delta[110:107] = reason;
        delta[99:84] = word0[55:40];
        return delta;
    endfunction

    function automatic [127:0] config_delta(input [63:0] word0, input [15:0] value);
        reg [127:0] delta;
        delta = 128'd0;
        delta[127:124] = 4'd7;
        delta[123:120] = word0[39:36];
        if (word0[59:56] == 4'd0) begin
            delta[119] = word0[32];
        end
        delta[99:84] = word0[55:40];
        delta[83:80] = word0[59:56];
        delta[79:64] = value;
        return delta;
    endfunction

    // packets in flight, in stream order
    typedef struct {
        reg [63:0] word0;
        reg [63:0] word1;
        bit        two;
    } packet_t;

    packet_t send_queue[$];
    packet_t expect_queue[$];
    integer  tag_count = 0;

    function automatic [63:0] noise();
        return {$urandom, $urandom};
    endfunction

    task automatic send_add(input integer instrument, input bit side, input [1:0] reference, input [7:0] offset, input [15:0] cap, input [12:0] quantity);
        packet_t packet;
        packet.word0 = noise() & 64'h0f00_000e_fc00_0000;
        packet.word0[63:60] = 4'd1;
        packet.word0[55:40] = 16'(tag_count);
        packet.word0[39:36] = 4'(instrument);
        packet.word0[32] = side;
        packet.word0[25:24] = reference;
        packet.word0[23:16] = offset;
        packet.word0[15:0] = cap;
        packet.word1 = noise() & 64'hffff_e000_0000_0000;
        packet.word1[44:32] = quantity;
        packet.word1[31:0] = $urandom;
        packet.two = 1'b1;
        tag_count = tag_count + 1;
        send_queue.push_back(packet);
        expect_queue.push_back(packet);
    endtask

    task automatic send_cancel(input integer instrument, input [7:0] class_number, input [10:0] record);
        packet_t packet;
        packet.word0 = noise() & 64'h0f00_000f_ff00_f800;
        packet.word0[63:60] = 4'd2;
        packet.word0[55:40] = 16'(tag_count);
        packet.word0[39:36] = 4'(instrument);
        packet.word0[23:16] = class_number;
        packet.word0[10:0] = record;
        packet.word1 = 64'd0;
        packet.two = 1'b0;
        tag_count = tag_count + 1;
        send_queue.push_back(packet);
        expect_queue.push_back(packet);
    endtask

    task automatic send_config(input [3:0] item, input integer instrument, input bit side, input [15:0] value);
        packet_t packet;
        packet.word0 = noise() & 64'h0000_000e_ffff_0000;
        packet.word0[63:60] = 4'd3;
        packet.word0[59:56] = item;
        packet.word0[55:40] = 16'(tag_count);
        packet.word0[39:36] = 4'(instrument);
        packet.word0[32] = side;
        packet.word0[15:0] = value;
        packet.word1 = 64'd0;
        packet.two = 1'b0;
        tag_count = tag_count + 1;
        send_queue.push_back(packet);
        expect_queue.push_back(packet);
    endtask

    task automatic send_other(input [3:0] opcode);
        packet_t packet;
        packet.word0 = noise();
        packet.word0[63:60] = opcode;
        packet.word0[55:40] = 16'(tag_count);
        packet.word1 = 64'd0;
        packet.two = 1'b0;
        tag_count = tag_count + 1;
        send_queue.push_back(packet);
        expect_queue.push_back(packet);
    endtask

    // gateway stand-in
    integer send_index = 0;
    integer gap = 0;
    integer gap_percent = 30;

    always @(posedge gw_clk) begin
        if (ord_valid && ord_ready) begin
            if (send_index == 0 && send_queue[0].two) begin
                send_index = 1;
            end else begin
                void'(send_queue.pop_front());
                send_index = 0;
            end
            if ($urandom_range(99) < gap_percent) begin
                gap = $urandom_range(1, 4);
            end
        end
        if (gap > 0) begin
            gap = gap - 1;
            ord_valid <= 1'b0;
        end else if (send_queue.size() > 0) begin
            ord_valid <= 1'b1;
            ord_data <= send_index != 0 ? send_queue[0].word1 : send_queue[0].word0;
        end else begin
            ord_valid <= 1'b0;
        end
    end

    // level updater stand-in
    bit         class_live [0:255];
    integer     class_orders [0:255];
    integer     class_hold [0:255];
    integer     record_count = 0;
    integer     order_class [$];
    integer     order_record [$];
    integer     order_instrument [$];
    reg         ready_register = 1'b0;
    reg         done_now = 1'b0;
    reg         done_pulse = 1'b0;
    integer     done_timer = 0;
    bit         request_open = 1'b0;
    integer     new_class_pulses = 0;
    integer     last_new_class = -1;
    integer     hold_percent = 3;
    integer     recheck_percent = 30;
    integer     releases = 0;
    integer     recheck_holds = 0;
    integer     give_ups = 0;
    integer     abandons = 0;
    integer     back_walks = 0;
    bit         compare_after_release = 1'b0;

    integer     seen_cfg_item [$];
    integer     seen_cfg_instrument [$];
    integer     seen_cfg_side [$];
    integer     seen_cfg_value [$];

    task automatic configuration_seen(input bit item, input [3:0] instrument, input bit side, input [15:0] value);
        seen_cfg_item.push_back(item);
        seen_cfg_instrument.push_back(instrument);
        seen_cfg_side.push_back(side);
        seen_cfg_value.push_back(value);
    endtask

    assign req_ready = ready_register;
    assign req_done = (req_valid && ready_register && done_now) || done_pulse;

    integer counts [0:15];

    // outcome of each packet against the model
    task automatic check_request();
        packet_t    packet;
        reg [63:0]  word0;
        reg [3:0]   opcode;
        reg [3:0]   instrument;
        reg [30:0]  key;
        integer     slot;
        bit         found;
        bit         full;
        reg [15:0]  price;
        bit         in_book;
        reg [4:0]   level;
        reg [3:0]   reason;
        if (expect_queue.size() == 0) begin
            check(1'b0, "a request with no packet waiting");
            return;
        end
        packet = expect_queue.pop_front();
        word0 = packet.word0;
        opcode = word0[63:60];
        instrument = word0[39:36];
        reason = 4'd0;
        if (opcode == 4'd1) begin
            key = {word0[39:36], word0[32], word0[25:24], word0[23:16], word0[15:0]};
            if (word0[25:24] == 2'd3) begin
                reason = 4'd1;
            end else if (packet.word1[44:32] == 13'd0) begin
                reason = 4'd2;
            end else if (!model_enable[instrument]) begin
                reason = 4'd3;
            end else begin
                model_probe(key, slot, found, full);
                if (full) begin
                    reason = 4'd4;
                end
            end
            if (reason != 4'd0) begin
                check(req_kind == 2'd2 && req_delta == reject_delta(reason, word0), $sformatf("add tag %0d rejected with reason %0d (kind %0d delta %h)", word0[55:40], reason, req_kind, req_delta));
                counts[reason] = counts[reason] + 1;
                return;
            end
            check(req_kind == 2'd0, $sformatf("add tag %0d gives an add request", word0[55:40]));
            check(req_class == slot && req_new_class == !found, $sformatf("add tag %0d class %0d new %0d, model %0d new %0d", word0[55:40], req_class, req_new_class, slot, !found));
            check(instrument_locked(instrument), "add request under the instrument lock");
            check(req_inst == instrument && req_side == word0[32] && req_tag == word0[55:40], "add request instrument, side and tag");
            check(req_stamp == packet.word1[31:0] && req_qty == packet.word1[44:32], "add request stamp and quantity");
            model_price(word0[32], word0[25:24], word0[23:16], word0[15:0], instrument, price, in_book, level);
            check(req_price == price && req_in_book == in_book && (!in_book || req_slot == level), $sformatf("add tag %0d price %0d in %0d slot %0d, model %0d in %0d slot %0d", word0[55:40], req_price, req_in_book, req_slot, price, in_book, level));
            if (!found) begin
                check(new_class_pulses == 1 && last_new_class == slot, "one new_class_valid pulse with the class");
                slot_state[slot] = SLOT_VALID;
                slot_key[slot] = key;
                counts[9] = counts[9] + 1;
            end else begin
                check(new_class_pulses == 0, "no new_class_valid pulse for a known class");
                counts[10] = counts[10] + 1;
            end
            new_class_pulses = 0;
            class_live[slot] = 1'b1;
            class_orders[slot] = class_orders[slot] + 1;
            order_class.push_back(slot);
            order_record.push_back(record_count);
            order_instrument.push_back(instrument);
            record_count = (record_count + 1) % 2048;
            compare_memories("after an add");
        end else if (opcode == 4'd2) begin
            slot = word0[23:16];
            check(req_kind == 2'd1, $sformatf("cancel tag %0d gives a cancel request", word0[55:40]));
            check(instrument_locked(instrument), "cancel request under the instrument lock");
            check(req_class == slot && req_record == word0[10:0] && req_inst == instrument && req_tag == word0[55:40], "cancel request fields");
            if (slot_state[slot] == SLOT_VALID && slot_key[slot][30:27] == instrument) begin
                key = slot_key[slot];
                model_price(key[26], key[25:24], key[23:16], key[15:0], instrument, price, in_book, level);
                counts[11] = counts[11] + 1;
            end else begin
                price = 16'd0;
                in_book = 1'b0;
                counts[12] = counts[12] + 1;
            end
            check(req_price == price && req_in_book == in_book, $sformatf("cancel tag %0d price %0d in %0d, model %0d in %0d", word0[55:40], req_price, req_in_book, price, in_book));
            for (int index = 0; index < order_class.size(); index++) begin
                if (order_class[index] == slot && order_record[index] == word0[10:0] && order_instrument[index] == instrument && class_live[slot]) begin
                    class_orders[slot] = class_orders[slot] - 1;
                    order_class.delete(index);
                    order_record.delete(index);
                    order_instrument.delete(index);
                    break;
                end
            end
        end else if (opcode == 4'd3 && (word0[59:56] == 4'd0 || word0[59:56] == 4'd1)) begin
            if (word0[59:56] == 4'd1 && instrument_has_class(instrument)) begin
                check(req_kind == 2'd2 && req_delta == reject_delta(4'd8, word0), "tick change with classes rejected with reason 8");
                check(seen_cfg_item.size() == 0, "no tick change sent while the instrument has classes");
                counts[8] = counts[8] + 1;
            end else begin
                reg [15:0] value;
                value = word0[59:56] == 4'd1 ? {13'd0, word0[2:0]} : word0[15:0];
                check(seen_cfg_item.size() == 1, "one configuration passed to class shift");
                if (seen_cfg_item.size() == 1) begin
                    check(seen_cfg_item[0] == word0[56] && seen_cfg_instrument[0] == instrument && seen_cfg_value[0] == value && (word0[56] || seen_cfg_side[0] == word0[32]), "configuration item, instrument, side and value");
                end
                if (word0[56]) begin
                    check(applied_tick(instrument) == value[2:0], "tick shift applied before the configuration delta");
                end else begin
                    check(applied_base(instrument, word0[32]) == value, "window base applied before the configuration delta");
                end
                check(req_kind == 2'd2 && req_delta == config_delta(word0, value), "configuration delta");
                counts[13] = counts[13] + 1;
            end
            seen_cfg_item.delete();
            seen_cfg_instrument.delete();
            seen_cfg_side.delete();
            seen_cfg_value.delete();
        end else if (opcode == 4'd3 && word0[59:56] == 4'd2) begin
            model_enable[instrument] = word0[0];
            check(req_kind == 2'd2 && req_delta == config_delta(word0, {15'd0, word0[0]}), "enable configuration delta");
            counts[14] = counts[14] + 1;
        end else begin
            check(req_kind == 2'd2 && req_delta == reject_delta(4'd1, word0), $sformatf("opcode %0d item %0d rejected with reason 1", opcode, word0[59:56]));
            counts[1] = counts[1] + 1;
        end
    endtask

    reg          valid_before = 1'b0;
    reg [255:0]  request_before = 256'd0;
    wire [255:0] request_fields = {req_kind, req_class, req_new_class, req_inst, req_side, req_record, req_tag, req_stamp, req_qty, req_price, req_in_book, req_slot, req_delta};

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            ready_register <= 1'b0;
            done_pulse <= 1'b0;
            done_timer = 0;
            request_open = 1'b0;
            new_class_pulses = 0;
            compare_after_release = 1'b0;
            for (int index = 0; index < 256; index++) begin
                class_live[index] = 1'b0;
                class_orders[index] = 0;
                class_hold[index] = 0;
            end
            class_idle_empty <= 256'd0;
        end else begin
            if (compare_after_release) begin
                compare_after_release = 1'b0;
                compare_memories("after a release");
            end
            if (valid_before && req_valid) begin
                check(request_fields == request_before, "request held until accepted");
            end
            if (new_class_valid) begin
                new_class_pulses = new_class_pulses + 1;
                last_new_class = new_class;
            end
            done_pulse <= 1'b0;
            if (done_timer > 0) begin
                done_timer = done_timer - 1;
                if (done_timer == 0) begin
                    done_pulse <= 1'b1;
                end
            end
            if (done_pulse) begin
                check(request_open, "req_done answers an open request");
                request_open = 1'b0;
            end
            if (req_valid && ready_register) begin
                check(!request_open, "one request at a time");
                check_request();
                if (done_now) begin
                    request_open = 1'b0;
                end else begin
                    request_open = 1'b1;
                    done_timer = $urandom_range(1, 8);
                end
            end
            if (bm_gnt && bm_we) begin
                check(instrument_locked(bm_addr[5:2]), "bitmap written under the lock of its instrument");
            end
            // a lock held while the key port is starved would stall the executions of its instrument
            if (key_req) begin
                check(!lock_req, "key port asked for without a lock held");
            end
            if (release_valid) begin
                check(class_idle_empty[release_class], "released class was idle and empty");
                check(slot_state[release_class] == SLOT_VALID, "released class is in the model table");
                model_release(release_class);
                class_live[release_class] = 1'b0;
                releases = releases + 1;
                compare_after_release = 1'b1;
            end
            if (u_ingress.state == u_ingress.S_RELEASE_CHECK && !u_ingress.idle_sample) begin
                give_ups = give_ups + 1;
            end
            if (u_ingress.state == u_ingress.S_RELEASE_LOCK && !lock_gnt && u_ingress.packet_valid) begin
                abandons = abandons + 1;
            end
            if (u_ingress.state == u_ingress.S_BACK_WRITE && key_gnt) begin
                back_walks = back_walks + 1;
            end
            // the class chosen for release may become busy before its lock is granted
            if (u_ingress.state == u_ingress.S_RELEASE_LOCK && !lock_gnt && class_hold[u_ingress.class_number] == 0 && $urandom_range(99) < recheck_percent) begin
                class_hold[u_ingress.class_number] = $urandom_range(5, 20);
                recheck_holds = recheck_holds + 1;
            end
            if ($urandom_range(99) < hold_percent) begin
                integer chosen;
                chosen = $urandom_range(255);
                if (!instrument_locked(slot_key[chosen][30:27]) && class_hold[chosen] == 0) begin
                    class_hold[chosen] = $urandom_range(3, 40);
                end
            end
            for (int index = 0; index < 256; index++) begin
                if (class_hold[index] > 0 && !(instrument_locked(slot_key[index][30:27]) && slot_state[index] == SLOT_VALID)) begin
                    class_hold[index] = class_hold[index] - 1;
                end
                class_idle_empty[index] <= class_live[index] && class_orders[index] == 0 && class_hold[index] == 0;
            end
            ready_register <= $urandom_range(99) < 60;
            done_now <= $urandom_range(99) < 25;
        end
        valid_before <= req_valid && !(req_valid && ready_register);
        request_before <= request_fields;
    end

    // test sequence
    task automatic clk_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // all packets answered and ingress idle long enough to release what it can
    task automatic settle();
        integer quiet;
        quiet = 0;
        while (quiet < 600) begin
            @(posedge clk);
            if (expect_queue.size() == 0 && u_ingress.state == u_ingress.S_IDLE && !u_ingress.packet_valid && !request_open) begin
                quiet = quiet + 1;
            end else begin
                quiet = 0;
            end
        end
    endtask

    task automatic cancel_orders(input integer instrument, input integer percent);
        for (int index = 0; index < order_class.size(); index++) begin
            if ((instrument < 0 || order_instrument[index] == instrument) && $urandom_range(99) < percent) begin
                send_cancel(order_instrument[index], 8'(order_class[index]), 11'(order_record[index]));
            end
        end
    endtask

    function automatic integer live_classes();
        integer count;
        count = 0;
        for (int index = 0; index < 256; index++) begin
            if (slot_state[index] == SLOT_VALID) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    reg [7:0]  pool_offset [0:63];
    reg [15:0] pool_cap [0:63];
    reg [1:0]  pool_reference [0:63];
    bit        pool_side [0:63];
    integer    pool_instrument [0:63];

    task automatic random_add(input integer key_pool);
        integer pick;
        pick = $urandom_range(key_pool - 1);
        send_add(pool_instrument[pick], pool_side[pick], pool_reference[pick], pool_offset[pick], pool_cap[pick], 13'($urandom_range(1, 8191)));
    endtask

    task automatic configure_all();
        for (int instrument = 0; instrument < 16; instrument++) begin
            send_config(4'd1, instrument, 1'b0, 16'($urandom_range(65535) & 16'hfff8 | $urandom_range(3)));
            send_config(4'd0, instrument, 1'b0, PRICE_CENTRE - 16'(16 << ($urandom_range(3))));
            send_config(4'd0, instrument, 1'b1, PRICE_CENTRE - 16'($urandom_range(40)));
            send_config(4'd2, instrument, 1'b0, 16'(instrument < 14 ? 16'hfffe | 16'd1 : 16'hfffe));
        end
    endtask

    // keys whose hash is one slot, for probe chains
    task automatic colliding_key(input [7:0] target, output integer instrument, output bit side, output [1:0] reference, output [7:0] offset, output [15:0] cap);
        reg [30:0] key;
        do begin
            instrument = $urandom_range(13);
            side = $urandom_range(1);
            reference = $urandom_range(2);
            offset = 8'($urandom_range(255));
            cap = 16'($urandom);
            key = {4'(instrument), side, reference, offset, cap};
        end while (key_hash(key) != target);
    endtask

    initial begin
        for (int index = 0; index < 16; index++) begin
            counts[index] = 0;
        end
        model_clear();
        for (int index = 0; index < 64; index++) begin
            pool_instrument[index] = $urandom_range(15);
            pool_side[index] = $urandom_range(1);
            pool_reference[index] = $urandom_range(2);
            pool_offset[index] = 8'($urandom_range(16) - 8);
            pool_cap[index] = pool_side[index] ? PRICE_CENTRE - 16'($urandom_range(100)) : PRICE_CENTRE + 16'($urandom_range(100));
            if ($urandom_range(3) == 0) begin
                pool_cap[index] = PRICE_CENTRE + 16'($urandom_range(40)) - 16'd20;
            end
        end

        #(20000.0);
        rst_n = 1'b1;
        #($urandom_range(3000));
        gw_rst_n = 1'b1;
        @(posedge engine_ready);

        // configuration, then adds over a small key pool with rejects among them
        configure_all();
        settle();
        for (int index = 0; index < 400; index++) begin
            case ($urandom_range(19))
                0: send_add(pool_instrument[index % 64], 1'b0, 2'd3, 8'd0, 16'd100, 13'd5);
                1: send_add(pool_instrument[index % 64], 1'b1, 2'd1, 8'd1, 16'd100, 13'd0);
                2: send_other(4'($urandom_range(1) ? 0 : $urandom_range(4, 15)));
                3: send_config(4'($urandom_range(3, 15)), $urandom_range(15), 1'b0, 16'd1);
                default: random_add(64);
            endcase
        end
        settle();
        check(counts[3] > 0, "adds to disabled instruments were rejected");
        $display("%0d classes live after the first adds, %0d releases", live_classes(), releases);

        // cancels, known and unknown, then releases of the emptied classes
        cancel_orders(-1, 60);
        for (int index = 0; index < 20; index++) begin
            send_cancel($urandom_range(15), 8'($urandom), 11'($urandom));
        end
        settle();
        $display("%0d classes live after cancels, %0d releases", live_classes(), releases);
        check(releases > 0, "idle classes were released");

        // tick change of an instrument with classes, then without
        begin
            integer instrument;
            instrument = 2;
            for (int side = 0; side < 2; side++) begin
                cancel_orders(instrument, 100);
                settle();
                send_add(instrument, 1'(side), 2'd2, 8'd0, PRICE_CENTRE, 13'd5);
                send_config(4'd1, instrument, 1'b0, 16'd2);
                settle();
                check(counts[8] == side + 1, "tick change rejected while the instrument has one class");
            end
            cancel_orders(instrument, 100);
            settle();
            check(!instrument_has_class(instrument), "instrument emptied by its cancels");
            send_config(4'd1, instrument, 1'b0, 16'd1);
            send_config(4'd0, instrument, 1'b0, PRICE_CENTRE - 16'd20);
            for (int index = 0; index < 10; index++) begin
                send_add(instrument, 1'($urandom_range(1)), 2'($urandom_range(2)), 8'($urandom_range(8)), PRICE_CENTRE, 13'd7);
            end
            settle();
        end

        // base change with resting classes, followed at once by adds on that side
        for (int index = 0; index < 6; index++) begin
            integer instrument;
            instrument = pool_instrument[index];
            send_config(4'd0, instrument, pool_side[index], PRICE_CENTRE - 16'($urandom_range(60)));
            random_add(64);
            send_add(instrument, pool_side[index], pool_reference[index], pool_offset[index], pool_cap[index], 13'd3);
        end
        settle();

        // probe chains through tombstones
        begin
            integer    instrument [0:11];
            bit        side [0:11];
            reg [1:0]  reference [0:11];
            reg [7:0]  offset [0:11];
            reg [15:0] cap [0:11];
            reg [7:0]  target;
            target = 8'($urandom);
            for (int index = 0; index < 12; index++) begin
                colliding_key(target, instrument[index], side[index], reference[index], offset[index], cap[index]);
                send_add(instrument[index], side[index], reference[index], offset[index], cap[index], 13'd1);
            end
            settle();
            for (int index = 0; index < order_class.size(); index++) begin
                integer position;
                position = (order_class[index] - target + 256) % 256;
                if (key_hash(slot_key[order_class[index]]) == target && position < 7 && position != 3) begin
                    send_cancel(order_instrument[index], 8'(order_class[index]), 11'(order_record[index]));
                end
            end
            settle();
            send_add(instrument[8], side[8], reference[8], offset[8], cap[8], 13'd2);
            colliding_key(target, instrument[0], side[0], reference[0], offset[0], cap[0]);
            send_add(instrument[0], side[0], reference[0], offset[0], cap[0], 13'd2);
            settle();
            for (int index = 0; index < order_class.size(); index++) begin
                if (key_hash(slot_key[order_class[index]]) == target) begin
                    send_cancel(order_instrument[index], 8'(order_class[index]), 11'(order_record[index]));
                end
            end
            settle();
        end

        // class table full
        cancel_orders(-1, 100);
        settle();
        check(live_classes() == 0, "every class released after all cancels");
        key_busy_percent = 10;
        gap_percent = 0;
        while (live_classes() < 255) begin
            integer batch;
            batch = 255 - live_classes() > 30 ? 30 : 1;
            for (int index = 0; index < batch; index++) begin
                send_add($urandom_range(13), 1'($urandom_range(1)), 2'($urandom_range(2)), 8'($urandom_range(255)), 16'($urandom), 13'd1);
            end
            settle();
        end
        // the last free slot is reached only by the 256th probe
        begin
            integer    free_slot;
            integer    instrument;
            bit        side;
            reg [1:0]  reference;
            reg [7:0]  offset;
            reg [15:0] cap;
            reg [30:0] key;
            for (int index = 0; index < 256; index++) begin
                if (slot_state[index] != SLOT_VALID) begin
                    free_slot = index;
                end
            end
            colliding_key(8'(free_slot + 1), instrument, side, reference, offset, cap);
            send_add(instrument, side, reference, offset, cap, 13'd2);
            settle();
            check(slot_state[free_slot] == SLOT_VALID, "new class placed by the 256th probe");
            send_add(instrument, side, reference, offset, cap, 13'd2);
            send_add(3, 1'b0, 2'd0, 8'd0, 16'd12345, 13'd4);
            // keys one bit away from resting keys pass them in every probe
            for (int pick = 0; pick < 3; pick++) begin
                key = slot_key[$urandom_range(255)];
                for (int position = 0; position < 31; position++) begin
                    reg [30:0] variant;
                    variant = key ^ (31'd1 << position);
                    send_add(variant[30:27], variant[26], variant[25:24], variant[23:16], variant[15:0], 13'd1);
                end
                settle();
            end
        end
        check(live_classes() == 256, $sformatf("class table filled (%0d classes)", live_classes()));
        check(counts[4] > 0, "add rejected with reason 4 when the table is full");
        cancel_orders(-1, 30);
        settle();
        for (int index = 0; index < 60; index++) begin
            send_add($urandom_range(13), 1'($urandom_range(1)), 2'($urandom_range(2)), 8'($urandom_range(255)), 16'($urandom), 13'd1);
        end
        settle();
        key_busy_percent = 30;
        gap_percent = 30;

        // starved side ports while traffic runs
        for (int index = 0; index < 3; index++) begin
            starve_cycles = 300;
            for (int count = 0; count < 20; count++) begin
                random_add(64);
            end
            cancel_orders(-1, 20);
            settle();
        end

        // rst_n while an add waits for its lock, then traffic at once
        grant_wait_high = 400;
        cancel_orders(-1, 100);
        settle();
        grants_blocked = 1'b1;
        send_add(2, 1'b1, 2'd2, 8'd3, PRICE_CENTRE, 13'd11);
        while (!(lock_req && !lock_gnt)) begin
            @(posedge clk);
        end
        clk_cycles(5);
        #(100.0);
        rst_n = 1'b0;
        clk_cycles(6);
        expect_queue.delete();
        model_clear();
        order_class.delete();
        order_record.delete();
        order_instrument.delete();
        #(100.0);
        rst_n = 1'b1;
        grants_blocked = 1'b0;
        grant_wait_high = 12;
        check(!lock_req, "lock released by rst_n");
        @(posedge engine_ready);
        send_add(pool_instrument[1], pool_side[1], pool_reference[1], pool_offset[1], pool_cap[1], 13'd3);
        send_config(4'd2, pool_instrument[1], 1'b0, 16'd1);
        send_add(pool_instrument[1], pool_side[1], pool_reference[1], pool_offset[1], pool_cap[1], 13'd3);
        settle();
        check(live_classes() == 1, "after rst_n the first class is created in an empty table");

        $display("adds: %0d new classes, %0d known; cancels: %0d known, %0d unknown; configurations %0d, enables %0d", counts[9], counts[10], counts[11], counts[12], counts[13], counts[14]);
        $display("rejects: reason 1 %0d, 2 %0d, 3 %0d, 4 %0d, 8 %0d", counts[1], counts[2], counts[3], counts[4], counts[8]);
        $display("%0d releases, %0d given up at the recheck, %0d abandoned for a packet, %0d tombstones emptied backwards, %0d memory comparisons", releases, give_ups, abandons, back_walks, memory_checks);
        check(give_ups > 0 && abandons > 0 && back_walks > 0, "release recheck, abandon and backward cleanup all exercised");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(500000000.0);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
