`define TWIN(name, path) \
    always @* begin \
        if (first_step) \
            assume (u_golden.path == u_mutant.path); \
        equal_``name: assert (u_golden.path == u_mutant.path); \
    end

module reference_valid_miter (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          ready_start,
    input          lookup_request,
    input  [7:0]   lookup_class,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    input          bm_gnt,
    input  [255:0] bm_rdata,
    input          lock_gnt,
    input  [255:0] ref_bid,
    input  [255:0] ref_offer,
    input  [15:0]  ref_bid_valid,
    input  [15:0]  ref_offer_valid,
    input  [511:0] win_base,
    input  [47:0]  tick_shift,
    input          cfg_ready,
    input          req_ready,
    input          req_done,
    input  [255:0] class_idle_empty
);

    wire first_step;

    initial_step u_initial_step (
        .first_step (first_step)
    );

    // both copies
    // One class key memory serves both copies. The golden copy's port writes it, and the mutant
    // copy's port is proved equal to that port in every cycle, so a memory of its own would hold
    // the same words.
    wire         key_ce;
    wire         key_we;
    wire [7:0]   key_addr;
    wire [63:0]  key_wdata;
    wire [63:0]  key_rdata;
    wire         mutant_key_ce;
    wire         mutant_key_we;
    wire [7:0]   mutant_key_addr;
    wire [63:0]  mutant_key_wdata;
    wire [639:0] golden_observed;
    wire [639:0] mutant_observed;

    ingress_unit u_golden (
        .*,
        .observed (golden_observed)
    );

    ingress_unit_mutant u_mutant (
        .*,
        .key_ce    (mutant_key_ce),
        .key_we    (mutant_key_we),
        .key_addr  (mutant_key_addr),
        .key_wdata (mutant_key_wdata),
        .observed  (mutant_observed)
    );

    sram_256x64_model u_class_key (
        .clk   (clk),
        .ce    (key_ce),
        .we    (key_we),
        .addr  (key_addr),
        .wdata (key_wdata),
        .rdata (key_rdata)
    );

    // reset at the start
    reg reset_seen;

    always @(posedge clk)
        reset_seen <= reset_seen | !rst_n;

    always @* begin
        if (first_step)
            assume (!reset_seen);
        if (!reset_seen)
            assume (!rst_n);
    end

    // the claim
    always @* begin
        if (reset_seen) begin
            outputs_equal: assert (golden_observed == mutant_observed);
            key_port_equal: assert ({key_ce, key_we, key_addr, key_wdata} == {mutant_key_ce, mutant_key_we, mutant_key_addr, mutant_key_wdata});
        end
    end

    // Both copies start from the same state, as one chip would with or without the change. Each
    // register is then proved equal to its twin in every cycle.
    `TWIN(init_busy, init_busy)
    `TWIN(init_count, init_count)
    `TWIN(init_done, init_done)
    `TWIN(engine_ready, engine_ready)

    `TWIN(state, u_ingress.state)
    `TWIN(lock_request, u_ingress.lock_request)
    `TWIN(lock_instrument, u_ingress.lock_instrument)
    `TWIN(key_address, u_ingress.key_address)
    `TWIN(request_kind, u_ingress.request_kind)
    `TWIN(new_class_flag, u_ingress.new_class_flag)
    `TWIN(delta_config, u_ingress.delta_config)
    `TWIN(reject_reason, u_ingress.reject_reason)
    `TWIN(new_class_pulse, u_ingress.new_class_pulse)
    `TWIN(bitmap_set, u_ingress.bitmap_set)
    `TWIN(bitmap_side, u_ingress.bitmap_side)
    `TWIN(bitmap_address, u_ingress.bitmap_address)
    `TWIN(classes_found, u_ingress.classes_found)
    `TWIN(next_slot_empty, u_ingress.next_slot_empty)
    `TWIN(price_load, u_ingress.price_load)
    `TWIN(probe_issuing, u_ingress.probe_issuing)
    `TWIN(read_pending, u_ingress.read_pending)
    `TWIN(read_slot, u_ingress.read_slot)
    `TWIN(result_valid, u_ingress.result_valid)
    `TWIN(result_slot, u_ingress.result_slot)
    `TWIN(result_match, u_ingress.result_match)
    `TWIN(result_empty, u_ingress.result_empty)
    `TWIN(result_tombstone, u_ingress.result_tombstone)
    `TWIN(tombstone_seen, u_ingress.tombstone_seen)
    `TWIN(probe_count, u_ingress.probe_count)
    `TWIN(scan_pointer, u_ingress.scan_pointer)
    `TWIN(group_bits, u_ingress.group_bits)
    `TWIN(group_number, u_ingress.group_number)
    `TWIN(group_fetched, u_ingress.group_fetched)
    `TWIN(config_operands_loaded, u_ingress.config_operands_loaded)
    `TWIN(class_number, u_ingress.class_number)
    `TWIN(first_tombstone, u_ingress.first_tombstone)
    `TWIN(instrument_enable, u_ingress.instrument_enable)
    `TWIN(operand_bid, u_ingress.operand_bid)
    `TWIN(operand_offer, u_ingress.operand_offer)
    `TWIN(operand_bid_valid, u_ingress.operand_bid_valid)
    `TWIN(operand_offer_valid, u_ingress.operand_offer_valid)
    `TWIN(operand_base_buy, u_ingress.operand_base_buy)
    `TWIN(operand_base_sell, u_ingress.operand_base_sell)
    `TWIN(operand_tick, u_ingress.operand_tick)
    `TWIN(price_side, u_ingress.price_side)
    `TWIN(price_reference, u_ingress.price_reference)
    `TWIN(price_offset, u_ingress.price_offset)
    `TWIN(price_cap, u_ingress.price_cap)
    `TWIN(price_key_ok, u_ingress.price_key_ok)
    `TWIN(result_price, u_ingress.result_price)
    `TWIN(result_in_book, u_ingress.result_in_book)
    `TWIN(result_level, u_ingress.result_level)
    `TWIN(result_code, u_ingress.result_code)
    `TWIN(result_threshold, u_ingress.result_threshold)
    `TWIN(bitmap_word, u_ingress.bitmap_word)

    `TWIN(link_state, u_ingress.u_in_fifo_read.link_state)
    `TWIN(link_count, u_ingress.u_in_fifo_read.link_count)
    `TWIN(clk_up, u_ingress.u_in_fifo_read.clk_up)
    `TWIN(fetch_state, u_ingress.u_in_fifo_read.fetch_state)
    `TWIN(rptr, u_ingress.u_in_fifo_read.rptr)
    `TWIN(rptr_gray, u_ingress.u_in_fifo_read.rptr_gray)
    `TWIN(packet_valid, u_ingress.u_in_fifo_read.packet_valid)
    `TWIN(word0_opcode, u_ingress.u_in_fifo_read.word0_opcode)
    `TWIN(word0_item, u_ingress.u_in_fifo_read.word0_item)
    `TWIN(word0_tag, u_ingress.u_in_fifo_read.word0_tag)
    `TWIN(word0_instrument, u_ingress.u_in_fifo_read.word0_instrument)
    `TWIN(word0_side, u_ingress.u_in_fifo_read.word0_side)
    `TWIN(word0_reference, u_ingress.u_in_fifo_read.word0_reference)
    `TWIN(word0_byte2, u_ingress.u_in_fifo_read.word0_byte2)
    `TWIN(word0_low, u_ingress.u_in_fifo_read.word0_low)
    `TWIN(word1_low, u_ingress.u_in_fifo_read.word1_low)
    `TWIN(gw_reset_sync_stage1, u_ingress.u_in_fifo_read.u_gw_reset_sync.stage1)
    `TWIN(gw_reset_sync_stage2, u_ingress.u_in_fifo_read.u_gw_reset_sync.stage2)
    `TWIN(wptr_sync_stage1, u_ingress.u_in_fifo_read.u_wptr_sync.stage1)
    `TWIN(wptr_sync_stage2, u_ingress.u_in_fifo_read.u_wptr_sync.stage2)
    `TWIN(gw_running_sync_stage1, u_ingress.u_in_fifo_read.u_gw_running_sync.stage1)
    `TWIN(gw_running_sync_stage2, u_ingress.u_in_fifo_read.u_gw_running_sync.stage2)

    // the reference of the price key
    // Reference 3 is never priced. The key of an add that got as far as the probe holds a
    // reference of 0 to 2, because ingress rejects reference 3 first, and the packet stays put
    // until it is done. A cancel takes the reference from the class key memory, whose words hold
    // such keys, tombstones or zeros once initialization has passed them.
    wire [4:0] state = u_golden.u_ingress.state;
    wire       packet_valid = u_golden.u_ingress.u_in_fifo_read.packet_valid;
    wire [1:0] fetch_state = u_golden.u_ingress.u_in_fifo_read.fetch_state;
    wire [3:0] opcode = u_golden.u_ingress.u_in_fifo_read.word0_opcode;
    wire [1:0] packet_reference = u_golden.u_ingress.u_in_fifo_read.word0_reference;
    wire       init_busy = u_golden.init_busy;
    wire [7:0] init_count = u_golden.init_count;

    wire in_add = state == u_golden.u_ingress.S_PROBE || state == u_golden.u_ingress.S_KEY_WRITE;
    wire in_cancel = state == u_golden.u_ingress.S_CANCEL_READ || state == u_golden.u_ingress.S_CANCEL_KEY;
    wire in_lock = state == u_golden.u_ingress.S_LOCK;

    always @* begin
        if (reset_seen) begin
            reference_priced: assert (u_golden.u_ingress.price_reference != 2'd3);
            packet_held: assert (!packet_valid || fetch_state == u_golden.u_ingress.u_in_fifo_read.FETCH_IDLE);
            packet_present: assert (!(in_add || in_cancel || in_lock) || packet_valid);
            add_checked: assert (!in_add || (opcode == u_golden.u_ingress.OPCODE_ADD && packet_reference != 2'd3));
            cancel_kept: assert (!in_cancel || opcode == u_golden.u_ingress.OPCODE_CANCEL);
            lock_checked: assert (!in_lock || opcode != u_golden.u_ingress.OPCODE_ADD || packet_reference != 2'd3);
            key_read: assert (state != u_golden.u_ingress.S_CANCEL_KEY || key_rdata[25:24] != 2'd3);
        end
    end

    genvar word;

    generate
        for (word = 0; word < 256; word = word + 1) begin : g_key_word
            always @* begin
                if (reset_seen && (!init_busy || word < init_count))
                    key_reference: assert (u_class_key.mem[word][25:24] != 2'd3);
            end
        end
    endgenerate

endmodule
