module ingress (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          gw_rst_n,
    input          engine_ready,

    output         fifo_re,
    output [5:0]   fifo_raddr,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    output [6:0]   rptr_gray,
    output         clk_up,

    output         key_req,
    output         key_we,
    output [7:0]   key_addr,
    output [63:0]  key_wdata,
    input          key_gnt,
    input  [63:0]  key_rdata,

    output         bm_req,
    output         bm_we,
    output         bm_side,
    output [5:0]   bm_addr,
    output [255:0] bm_wdata,
    input          bm_gnt,
    input  [255:0] bm_rdata,

    output         lock_req,
    output [3:0]   lock_inst,
    input          lock_gnt,

    input  [255:0] ref_bid,
    input  [255:0] ref_offer,
    input  [15:0]  ref_bid_valid,
    input  [15:0]  ref_offer_valid,
    input  [511:0] win_base,
    input  [47:0]  tick_shift,

    output         cfg_valid,
    output         cfg_item,
    output [3:0]   cfg_inst,
    output         cfg_side,
    output [15:0]  cfg_value,
    input          cfg_ready,

    output         new_class_valid,
    output [7:0]   new_class,
    output [2:0]   new_class_code,
    output [8:0]   new_class_threshold,

    output         req_valid,
    output [1:0]   req_kind,
    output [7:0]   req_class,
    output         req_new_class,
    output [3:0]   req_inst,
    output         req_side,
    output [10:0]  req_record,
    output [15:0]  req_tag,
    output [31:0]  req_stamp,
    output [12:0]  req_qty,
    output [15:0]  req_price,
    output         req_in_book,
    output [4:0]   req_slot,
    output [127:0] req_delta,
    input          req_ready,
    input          req_done,

    input  [255:0] class_idle_empty,
    output         release_valid,
    output [7:0]   release_class
);

    localparam OPCODE_ADD    = 4'd1;
    localparam OPCODE_CANCEL = 4'd2;
    localparam OPCODE_CONFIG = 4'd3;

    localparam KIND_ADD    = 2'd0;
    localparam KIND_CANCEL = 2'd1;
    localparam KIND_DELTA  = 2'd2;

    localparam REJECT_OPCODE    = 4'd1;
    localparam REJECT_QUANTITY  = 4'd2;
    localparam REJECT_DISABLED  = 4'd3;
    localparam REJECT_TABLE     = 4'd4;
    localparam REJECT_TICK      = 4'd8;

    localparam S_IDLE           = 5'd0;
    localparam S_CONFIG_APPLIED = 5'd1;
    localparam S_LOCK           = 5'd2;
    localparam S_PROBE          = 5'd3;
    localparam S_KEY_WRITE      = 5'd4;
    localparam S_BITMAP_READ    = 5'd5;
    localparam S_BITMAP_MODIFY  = 5'd6;
    localparam S_BITMAP_WRITE   = 5'd7;
    localparam S_REQUEST        = 5'd8;
    localparam S_WAIT_DONE      = 5'd9;
    localparam S_CANCEL_READ    = 5'd10;
    localparam S_CANCEL_KEY     = 5'd11;
    localparam S_PRICE          = 5'd12;
    localparam S_CONFIG         = 5'd13;
    localparam S_TICK_READ      = 5'd14;
    localparam S_TICK_CHECK     = 5'd15;
    localparam S_RELEASE_READ   = 5'd16;
    localparam S_RELEASE_KEY    = 5'd17;
    localparam S_RELEASE_LOCK   = 5'd18;
    localparam S_RELEASE_SETTLE = 5'd19;
    localparam S_RELEASE_CHECK  = 5'd20;
    localparam S_NEXT_READ      = 5'd21;
    localparam S_NEXT_KEY       = 5'd22;
    localparam S_SLOT_WRITE     = 5'd23;
    localparam S_BACK_READ      = 5'd24;
    localparam S_BACK_KEY       = 5'd25;
    localparam S_BACK_WRITE     = 5'd26;
    localparam S_RELEASE_DONE   = 5'd27;

    // input fifo read side
    wire         packet_valid;
    wire [63:0]  packet_word0;
    wire [63:0]  packet_word1;
    wire         packet_done;

    in_fifo_read u_in_fifo_read (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .gw_rst_n     (gw_rst_n),
        .engine_ready (engine_ready),
        .fifo_re      (fifo_re),
        .fifo_raddr   (fifo_raddr),
        .fifo_rdata   (fifo_rdata),
        .wptr_gray    (wptr_gray),
        .gw_running   (gw_running),
        .rptr_gray    (rptr_gray),
        .clk_up       (clk_up),
        .packet_valid (packet_valid),
        .packet_word0 (packet_word0),
        .packet_word1 (packet_word1),
        .packet_done  (packet_done)
    );

    // packet fields
    wire [3:0]  packet_opcode = packet_word0[63:60];
    wire [3:0]  packet_item = packet_word0[59:56];
    wire [15:0] packet_tag = packet_word0[55:40];
    wire [3:0]  packet_instrument = packet_word0[39:36];
    wire        packet_side = packet_word0[32];
    wire [1:0]  packet_reference = packet_word0[25:24];
    wire [7:0]  packet_byte2 = packet_word0[23:16];
    wire [15:0] packet_low = packet_word0[15:0];
    wire [31:0] packet_stamp = packet_word1[31:0];
    wire [12:0] packet_quantity = packet_word1[44:32];

    wire packet_is_add = packet_opcode == OPCODE_ADD;
    wire packet_is_cancel = packet_opcode == OPCODE_CANCEL;
    wire packet_is_config = packet_opcode == OPCODE_CONFIG;

    wire [30:0] packet_key = {packet_instrument, packet_side, packet_reference, packet_byte2, packet_low};

    // probe start
    // the hash folds the key into a byte. the low cap byte is reversed because caps are
    // multiples of the tick and their low bits are often zero.
    wire [7:0] cap_low_reversed = {packet_low[0], packet_low[1], packet_low[2], packet_low[3], packet_low[4], packet_low[5], packet_low[6], packet_low[7]};
    wire [7:0] key_hash = packet_low[15:8] ^ cap_low_reversed ^ packet_byte2 ^ {packet_reference, packet_side, 1'b0, packet_instrument};

    reg  [4:0]   state;
    reg          lock_request;
    reg  [3:0]   lock_instrument;
    reg  [7:0]   key_address;
    reg  [1:0]   request_kind;
    reg          new_class_flag;
    reg          delta_config;
    reg  [3:0]   reject_reason;
    reg          new_class_pulse;
    reg          bitmap_set;
    reg          bitmap_side;
    reg  [5:0]   bitmap_address;
    reg          classes_found;
    reg          next_slot_empty;
    reg          price_load;

    // probe pipeline
    reg          probe_issuing;
    reg          read_pending;
    reg  [7:0]   read_slot;
    reg          result_valid;
    reg  [7:0]   result_slot;
    reg          result_match;
    reg          result_empty;
    reg          result_tombstone;
    reg          tombstone_seen;
    reg  [7:0]   probe_count;

    // release scan
    reg  [7:0]   scan_pointer;
    reg  [15:0]  group_bits;
    reg  [3:0]   group_number;
    reg          group_fetched;

    reg          config_operands_loaded;

    // gated groups
    reg  [7:0]   class_number;
    reg  [7:0]   first_tombstone;
    reg  [15:0]  instrument_enable;
    reg  [15:0]  operand_bid;
    reg  [15:0]  operand_offer;
    reg          operand_bid_valid;
    reg          operand_offer_valid;
    reg  [15:0]  operand_base_buy;
    reg  [15:0]  operand_base_sell;
    reg  [2:0]   operand_tick;
    reg          price_side;
    reg  [1:0]   price_reference;
    reg  [7:0]   price_offset;
    reg  [15:0]  price_cap;
    reg          price_key_ok;
    reg  [15:0]  result_price;
    reg          result_in_book;
    reg  [4:0]   result_level;
    reg  [2:0]   result_code;
    reg  [8:0]   result_threshold;
    reg  [255:0] bitmap_word;

    wire in_idle = state == S_IDLE;
    wire lock_granted = state == S_LOCK && lock_gnt;
    wire request_finished = (state == S_REQUEST && req_ready && req_done) || (state == S_WAIT_DONE && req_done);
    wire enable_write = in_idle && packet_valid && packet_is_config && packet_item == 4'd2;

    // key compare
    wire stored_valid = key_rdata[63];
    wire stored_tombstone = key_rdata[62];
    wire stored_empty = !stored_valid && !stored_tombstone;
    wire stored_match = stored_valid && key_rdata[30:0] == packet_key;
    wire stored_instrument_ok = stored_valid && key_rdata[30:27] == packet_instrument;

    wire [7:0] probe_free_slot = tombstone_seen ? first_tombstone : result_slot;
    wire       probe_last = probe_count == 8'd255;
    wire       probe_exit = state == S_PROBE && result_valid && (result_match || result_empty || probe_last);

    // release candidate
    reg  [3:0] group_first;
    integer    group_index;

    always @(*) begin
        group_first = 4'd0;
        for (group_index = 15; group_index >= 0; group_index = group_index - 1) begin
            if (group_bits[group_index]) begin
                group_first = group_index[3:0];
            end
        end
    end

    wire        scanning = in_idle && !packet_valid && engine_ready;
    wire        candidate_found = scanning && group_fetched && group_bits != 16'd0;
    wire [7:0]  candidate = {group_number, group_first};
    wire [3:0]  group_select = scanning ? scan_pointer[7:4] : class_number[7:4];
    wire [15:0] group_mask = scanning ? 16'hffff << scan_pointer[3:0] : 16'hffff;
    wire        idle_sample = group_bits[class_number[3:0]];
    wire [7:0]  class_after = class_number + 8'd1;

    wire [7:0] class_load_value = state == S_LOCK ? packet_byte2 : (state == S_PROBE ? (result_match ? result_slot : probe_free_slot) : candidate);
    wire       class_load = (lock_granted && packet_is_cancel) || probe_exit || candidate_found;

    wire bitmap_any = bm_rdata != 256'd0;
    wire tick_scan_last = bitmap_side && bitmap_address[1:0] == 2'd2;

    // wait for the applied configuration
    // the price operand registers are reloaded in every cycle of the wait, and compared once
    // they hold the values of this instrument.
    wire [15:0] config_value = packet_item[0] ? {13'd0, packet_low[2:0]} : (packet_item[1] ? {15'd0, packet_low[0]} : packet_low);
    wire [15:0] operand_base = packet_side ? operand_base_sell : operand_base_buy;
    wire [15:0] applied_value = packet_item[0] ? {13'd0, operand_tick} : operand_base;
    wire        cfg_applied = config_operands_loaded && applied_value == config_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            config_operands_loaded <= 1'b0;
        end else begin
            config_operands_loaded <= state == S_CONFIG_APPLIED;
        end
    end

    // main sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            lock_request <= 1'b0;
            lock_instrument <= 4'd0;
            key_address <= 8'd0;
            request_kind <= KIND_DELTA;
            new_class_flag <= 1'b0;
            delta_config <= 1'b0;
            reject_reason <= 4'd0;
            new_class_pulse <= 1'b0;
            bitmap_set <= 1'b0;
            bitmap_side <= 1'b0;
            bitmap_address <= 6'd0;
            classes_found <= 1'b0;
            next_slot_empty <= 1'b0;
            probe_issuing <= 1'b0;
            tombstone_seen <= 1'b0;
            probe_count <= 8'd0;
            scan_pointer <= 8'd0;
        end else begin
            new_class_pulse <= 1'b0;
            if (scanning) begin
                scan_pointer <= {scan_pointer[7:4] + 4'd1, 4'd0};
            end
            case (state)
                S_IDLE: begin
                    if (packet_valid) begin
                        delta_config <= 1'b0;
                        new_class_flag <= 1'b0;
                        request_kind <= KIND_DELTA;
                        if (packet_is_add) begin
                            if (packet_reference == 2'd3) begin
                                reject_reason <= REJECT_OPCODE;
                                state <= S_REQUEST;
                            end else if (packet_quantity == 13'd0) begin
                                reject_reason <= REJECT_QUANTITY;
                                state <= S_REQUEST;
                            end else if (!instrument_enable[packet_instrument]) begin
                                reject_reason <= REJECT_DISABLED;
                                state <= S_REQUEST;
                            end else begin
                                key_address <= key_hash;
                                probe_issuing <= 1'b1;
                                tombstone_seen <= 1'b0;
                                probe_count <= 8'd0;
                                state <= S_PROBE;
                            end
                        end else if (packet_is_cancel) begin
                            key_address <= packet_byte2;
                            state <= S_CANCEL_READ;
                        end else if (packet_is_config && packet_item == 4'd0) begin
                            state <= S_CONFIG;
                        end else if (packet_is_config && packet_item == 4'd1) begin
                            classes_found <= 1'b0;
                            bitmap_side <= 1'b0;
                            bitmap_address <= {packet_instrument, 2'd0};
                            state <= S_TICK_READ;
                        end else if (enable_write) begin
                            delta_config <= 1'b1;
                            state <= S_REQUEST;
                        end else begin
                            reject_reason <= REJECT_OPCODE;
                            state <= S_REQUEST;
                        end
                    end else if (candidate_found) begin
                        key_address <= candidate;
                        state <= S_RELEASE_READ;
                    end
                end

                S_LOCK: begin
                    if (lock_gnt) begin
                        state <= S_PRICE;
                    end
                end

                S_PROBE: begin
                    if (probe_issuing && key_gnt) begin
                        key_address <= key_address + 8'd1;
                    end
                    if (result_valid) begin
                        if (result_match) begin
                            probe_issuing <= 1'b0;
                            new_class_flag <= 1'b0;
                            request_kind <= KIND_ADD;
                            lock_request <= 1'b1;
                            lock_instrument <= packet_instrument;
                            state <= S_LOCK;
                        end else if (result_empty || (probe_last && (tombstone_seen || result_tombstone))) begin
                            probe_issuing <= 1'b0;
                            new_class_flag <= 1'b1;
                            key_address <= probe_free_slot;
                            state <= S_KEY_WRITE;
                        end else if (probe_last) begin
                            probe_issuing <= 1'b0;
                            reject_reason <= REJECT_TABLE;
                            state <= S_REQUEST;
                        end else begin
                            probe_count <= probe_count + 8'd1;
                            if (result_tombstone) begin
                                tombstone_seen <= 1'b1;
                            end
                        end
                    end
                end

                S_KEY_WRITE: begin
                    if (key_gnt) begin
                        request_kind <= KIND_ADD;
                        lock_request <= 1'b1;
                        lock_instrument <= packet_instrument;
                        state <= S_LOCK;
                    end
                end

                S_BITMAP_READ: begin
                    if (bm_gnt) begin
                        state <= S_BITMAP_MODIFY;
                    end
                end

                S_BITMAP_MODIFY: begin
                    state <= S_BITMAP_WRITE;
                end

                S_BITMAP_WRITE: begin
                    if (bm_gnt) begin
                        if (bitmap_set) begin
                            new_class_pulse <= 1'b1;
                            request_kind <= KIND_ADD;
                            state <= S_REQUEST;
                        end else begin
                            // with its bit clear no burst reaches the class, so the key table is
                            // finished without the lock, which must not wait on the key port
                            lock_request <= 1'b0;
                            key_address <= class_after;
                            state <= S_NEXT_READ;
                        end
                    end
                end

                S_REQUEST: begin
                    if (req_ready) begin
                        if (req_done) begin
                            lock_request <= 1'b0;
                            state <= S_IDLE;
                        end else begin
                            state <= S_WAIT_DONE;
                        end
                    end
                end

                S_WAIT_DONE: begin
                    if (req_done) begin
                        lock_request <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                S_CANCEL_READ: begin
                    if (key_gnt) begin
                        state <= S_CANCEL_KEY;
                    end
                end

                S_CANCEL_KEY: begin
                    request_kind <= KIND_CANCEL;
                    lock_request <= 1'b1;
                    lock_instrument <= packet_instrument;
                    state <= S_LOCK;
                end

                S_PRICE: begin
                    if (new_class_flag) begin
                        bitmap_set <= 1'b1;
                        bitmap_side <= packet_side;
                        bitmap_address <= {packet_instrument, packet_reference};
                        state <= S_BITMAP_READ;
                    end else begin
                        state <= S_REQUEST;
                    end
                end

                S_CONFIG: begin
                    if (cfg_ready) begin
                        state <= S_CONFIG_APPLIED;
                    end
                end

                S_CONFIG_APPLIED: begin
                    if (cfg_applied) begin
                        delta_config <= 1'b1;
                        state <= S_REQUEST;
                    end
                end

                S_TICK_READ: begin
                    if (bm_gnt) begin
                        state <= S_TICK_CHECK;
                    end
                end

                S_TICK_CHECK: begin
                    if (!tick_scan_last) begin
                        classes_found <= classes_found || bitmap_any;
                        state <= S_TICK_READ;
                        if (bitmap_address[1:0] == 2'd2) begin
                            bitmap_side <= 1'b1;
                            bitmap_address[1:0] <= 2'd0;
                        end else begin
                            bitmap_address[1:0] <= bitmap_address[1:0] + 2'd1;
                        end
                    end else if (classes_found || bitmap_any) begin
                        reject_reason <= REJECT_TICK;
                        state <= S_REQUEST;
                    end else begin
                        state <= S_CONFIG;
                    end
                end

                S_RELEASE_READ: begin
                    if (key_gnt) begin
                        state <= S_RELEASE_KEY;
                    end
                end

                S_RELEASE_KEY: begin
                    if (stored_valid) begin
                        lock_request <= 1'b1;
                        lock_instrument <= key_rdata[30:27];
                        bitmap_side <= key_rdata[26];
                        bitmap_address <= {key_rdata[30:27], key_rdata[25:24]};
                        state <= S_RELEASE_LOCK;
                    end else begin
                        scan_pointer <= class_after;
                        state <= S_IDLE;
                    end
                end

                S_RELEASE_LOCK: begin
                    if (lock_gnt) begin
                        state <= S_RELEASE_SETTLE;
                    end else if (packet_valid) begin
                        lock_request <= 1'b0;
                        scan_pointer <= class_number;
                        state <= S_IDLE;
                    end
                end

                S_RELEASE_SETTLE: begin
                    state <= S_RELEASE_CHECK;
                end

                S_RELEASE_CHECK: begin
                    if (idle_sample) begin
                        bitmap_set <= 1'b0;
                        state <= S_BITMAP_READ;
                    end else begin
                        lock_request <= 1'b0;
                        scan_pointer <= class_after;
                        state <= S_IDLE;
                    end
                end

                S_NEXT_READ: begin
                    if (key_gnt) begin
                        state <= S_NEXT_KEY;
                    end
                end

                S_NEXT_KEY: begin
                    next_slot_empty <= stored_empty;
                    key_address <= class_number;
                    state <= S_SLOT_WRITE;
                end

                S_SLOT_WRITE: begin
                    if (key_gnt) begin
                        if (next_slot_empty) begin
                            key_address <= class_number - 8'd1;
                            state <= S_BACK_READ;
                        end else begin
                            state <= S_RELEASE_DONE;
                        end
                    end
                end

                S_BACK_READ: begin
                    if (key_gnt) begin
                        state <= S_BACK_KEY;
                    end
                end

                S_BACK_KEY: begin
                    if (!stored_valid && stored_tombstone) begin
                        state <= S_BACK_WRITE;
                    end else begin
                        state <= S_RELEASE_DONE;
                    end
                end

                S_BACK_WRITE: begin
                    if (key_gnt) begin
                        key_address <= key_address - 8'd1;
                        state <= S_BACK_READ;
                    end
                end

                S_RELEASE_DONE: begin
                    lock_request <= 1'b0;
                    scan_pointer <= class_after;
                    state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // probe results, in the order of the reads
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_slot <= 8'd0;
            result_valid <= 1'b0;
            result_slot <= 8'd0;
            result_match <= 1'b0;
            result_empty <= 1'b0;
            result_tombstone <= 1'b0;
        end else begin
            read_pending <= state == S_PROBE && probe_issuing && key_gnt;
            read_slot <= key_address;
            result_valid <= state == S_PROBE && read_pending && !probe_exit;
            result_slot <= read_slot;
            result_match <= stored_match;
            result_empty <= stored_empty;
            result_tombstone <= !stored_valid && stored_tombstone;
        end
    end

    // release scan and recheck
    always @(posedge clk) begin
        if (!rst_n) begin
            group_bits <= 16'd0;
            group_number <= 4'd0;
            group_fetched <= 1'b0;
        end else begin
            group_bits <= class_idle_empty[{group_select, 4'd0} +: 16] & group_mask;
            group_number <= group_select;
            group_fetched <= scanning;
        end
    end

    // class number
    wire class_gclk;

    clock_gate u_class_gate (
        .clk         (clk),
        .enable      (class_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (class_gclk)
    );

    always @(posedge class_gclk) begin
        if (!rst_n) begin
            class_number <= 8'd0;
        end else begin
            class_number <= class_load_value;
        end
    end

    // first tombstone of the probe
    wire tombstone_gclk;
    wire tombstone_load = state == S_PROBE && result_valid && result_tombstone && !tombstone_seen;

    clock_gate u_tombstone_gate (
        .clk         (clk),
        .enable      (tombstone_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (tombstone_gclk)
    );

    always @(posedge tombstone_gclk) begin
        if (!rst_n) begin
            first_tombstone <= 8'd0;
        end else begin
            first_tombstone <= result_slot;
        end
    end

    // instrument enables
    wire enable_gclk;

    clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (enable_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (enable_gclk)
    );

    always @(posedge enable_gclk) begin
        if (!rst_n) begin
            instrument_enable <= 16'd0;
        end else begin
            instrument_enable[packet_instrument] <= packet_low[0];
        end
    end

    // configuration to class shift
    assign cfg_valid = state == S_CONFIG;
    assign cfg_item = packet_item[0];
    assign cfg_inst = packet_instrument;
    assign cfg_side = packet_side;
    assign cfg_value = config_value;

    // price operands under the lock
    wire operand_gclk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (lock_granted || state == S_CONFIG_APPLIED || !rst_n),
        .test_enable (scan_en),
        .gclk        (operand_gclk)
    );

    always @(posedge operand_gclk) begin
        if (!rst_n) begin
            operand_bid <= 16'd0;
            operand_offer <= 16'd0;
            operand_bid_valid <= 1'b0;
            operand_offer_valid <= 1'b0;
            operand_base_buy <= 16'd0;
            operand_base_sell <= 16'd0;
            operand_tick <= 3'd0;
        end else begin
            operand_bid <= ref_bid[{packet_instrument, 4'd0} +: 16];
            operand_offer <= ref_offer[{packet_instrument, 4'd0} +: 16];
            operand_bid_valid <= ref_bid_valid[packet_instrument];
            operand_offer_valid <= ref_offer_valid[packet_instrument];
            operand_base_buy <= win_base[{packet_instrument, 1'b0, 4'd0} +: 16];
            operand_base_sell <= win_base[{packet_instrument, 1'b1, 4'd0} +: 16];
            operand_tick <= tick_shift[packet_instrument * 3 +: 3];
        end
    end

    // price key of an add or cancel
    wire price_key_gclk;
    wire price_key_load = (lock_granted && packet_is_add) || state == S_CANCEL_KEY;
    wire price_from_key = state == S_CANCEL_KEY;

    clock_gate u_price_key_gate (
        .clk         (clk),
        .enable      (price_key_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (price_key_gclk)
    );

    always @(posedge price_key_gclk) begin
        if (!rst_n) begin
            price_side <= 1'b0;
            price_reference <= 2'd0;
            price_offset <= 8'd0;
            price_cap <= 16'd0;
            price_key_ok <= 1'b0;
        end else if (price_from_key) begin
            price_side <= key_rdata[26];
            price_reference <= key_rdata[25:24];
            price_offset <= key_rdata[23:16];
            price_cap <= key_rdata[15:0];
            price_key_ok <= stored_instrument_ok;
        end else begin
            price_side <= packet_side;
            price_reference <= packet_reference;
            price_offset <= packet_byte2;
            price_cap <= packet_low;
            price_key_ok <= 1'b1;
        end
    end

    // class price
    wire        unused_priced;
    wire        unused_priced_at_cap;
    wire [2:0]  priced_code;
    wire [8:0]  priced_threshold;
    wire [15:0] priced_value;
    wire        priced_in_book;
    wire [4:0]  priced_level;
    wire        price_gclk;

    peg_price u_peg_price (
        .side        (price_side),
        .reference   (price_reference),
        .offset      (price_offset),
        .cap         (price_cap),
        .bid         (operand_bid),
        .offer       (operand_offer),
        .bid_valid   (operand_bid_valid),
        .offer_valid (operand_offer_valid),
        .base        (price_side ? operand_base_sell : operand_base_buy),
        .tick_shift  (operand_tick),
        .priced      (unused_priced),
        .price       (priced_value),
        .in_book     (priced_in_book),
        .slot        (priced_level),
        .at_cap      (unused_priced_at_cap),
        .move_code   (priced_code),
        .move_threshold (priced_threshold)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            price_load <= 1'b0;
        end else begin
            price_load <= lock_granted;
        end
    end

    clock_gate u_price_gate (
        .clk         (clk),
        .enable      (price_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (price_gclk)
    );

    always @(posedge price_gclk) begin
        if (!rst_n) begin
            result_price <= 16'd0;
            result_in_book <= 1'b0;
            result_level <= 5'd0;
            result_code <= 3'd0;
            result_threshold <= 9'd0;
        end else begin
            result_price <= priced_value;
            result_in_book <= priced_in_book;
            result_level <= priced_level;
            result_code <= priced_code;
            result_threshold <= priced_threshold;
        end
    end

    // bitmap word read-modify-write
    wire [255:0] class_bit = 256'd1 << class_number;
    wire         bitmap_gclk;

    clock_gate u_bitmap_gate (
        .clk         (clk),
        .enable      (state == S_BITMAP_MODIFY || !rst_n),
        .test_enable (scan_en),
        .gclk        (bitmap_gclk)
    );

    always @(posedge bitmap_gclk) begin
        if (!rst_n) begin
            bitmap_word <= 256'd0;
        end else if (bitmap_set) begin
            bitmap_word <= bm_rdata | class_bit;
        end else begin
            bitmap_word <= bm_rdata & ~class_bit;
        end
    end

    // class key port
    wire key_write_new = state == S_KEY_WRITE;
    wire key_write_tombstone = state == S_SLOT_WRITE && !next_slot_empty;

    assign key_req = (state == S_PROBE && probe_issuing) || key_write_new || state == S_CANCEL_READ || state == S_RELEASE_READ || state == S_NEXT_READ || state == S_SLOT_WRITE || state == S_BACK_READ || state == S_BACK_WRITE;
    assign key_we = key_write_new || state == S_SLOT_WRITE || state == S_BACK_WRITE;
    assign key_addr = key_address;
    assign key_wdata = {key_write_new, key_write_tombstone, 31'd0, key_write_new ? packet_key : 31'd0};

    // bitmap port
    assign bm_req = state == S_BITMAP_READ || state == S_BITMAP_WRITE || state == S_TICK_READ;
    assign bm_we = state == S_BITMAP_WRITE;
    assign bm_side = bitmap_side;
    assign bm_addr = bitmap_address;
    assign bm_wdata = bitmap_word;

    assign lock_req = lock_request;
    assign lock_inst = lock_instrument;

    assign new_class_valid = new_class_pulse;
    assign new_class = class_number;
    assign new_class_code = result_code;
    assign new_class_threshold = result_threshold;

    // request to the level updater
    wire delta_has_instrument = packet_is_add || packet_is_cancel || packet_is_config;
    wire delta_has_side = packet_is_add || (packet_is_config && packet_item == 4'd0);

    assign req_valid = state == S_REQUEST;
    assign req_kind = request_kind;
    assign req_class = class_number;
    assign req_new_class = new_class_flag;
    assign req_inst = packet_instrument;
    assign req_side = price_side;
    assign req_record = packet_low[10:0];
    assign req_tag = packet_tag;
    assign req_stamp = packet_stamp;
    assign req_qty = packet_quantity;
    assign req_price = price_key_ok ? result_price : 16'd0;
    assign req_in_book = price_key_ok && result_in_book;
    assign req_slot = result_level;

    assign req_delta[127:124] = delta_config ? 4'd7 : 4'd6;
    assign req_delta[123:120] = delta_has_instrument ? packet_instrument : 4'd0;
    assign req_delta[119] = delta_has_side && packet_side;
    assign req_delta[118:111] = 8'd0;
    assign req_delta[110:107] = delta_config ? 4'd0 : reject_reason;
    assign req_delta[106:100] = 7'd0;
    assign req_delta[99:84] = packet_tag;
    assign req_delta[83:80] = delta_config ? packet_item : 4'd0;
    assign req_delta[79:64] = delta_config ? config_value : 16'd0;
    assign req_delta[63:0] = 64'd0;

    assign packet_done = request_finished;

    assign release_valid = state == S_RELEASE_DONE;
    assign release_class = class_number;

    wire unused_inputs = &{1'b0, packet_word0[35:33], packet_word0[31:26], packet_word1[63:45], key_rdata[61:31]};

endmodule
