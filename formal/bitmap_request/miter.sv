`define TWIN(name, path) \
    always @* begin \
        if (first_step) \
            assume (u_golden.path == u_mutant.path); \
        if (check_invariants) \
            equal_``name: assert (u_golden.path == u_mutant.path); \
    end

module bitmap_request_miter (
    input          clk,
    input          rst_n,
    input          gw_rst_n,
    input          engine_ready,
    input  [63:0]  fifo_rdata,
    input  [6:0]   wptr_gray,
    input          gw_running,
    input          key_gnt,
    input  [63:0]  key_rdata,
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
    input  [255:0] class_idle_empty,
    input  [1:0]   issue,
    input  [11:0]  issue_addr
);

    localparam bit check_invariants = 1'b1;

    wire first_step;

    initial_step u_initial_step (
        .first_step (first_step)
    );

    // both copies
    // Every input other than the bitmap ports is free and shared, which covers whatever the rest
    // of the block sends.
    wire         golden_bm0_ce;
    wire         golden_bm0_we;
    wire [5:0]   golden_bm0_addr;
    wire [255:0] golden_bm0_wdata;
    wire [255:0] golden_bm0_rdata;
    wire         golden_bm1_ce;
    wire         golden_bm1_we;
    wire [5:0]   golden_bm1_addr;
    wire [255:0] golden_bm1_wdata;
    wire [255:0] golden_bm1_rdata;
    wire [1:0]   golden_shift_valid;
    wire [511:0] golden_shift_words;
    wire [374:0] golden_observed;

    wire         mutant_bm0_ce;
    wire         mutant_bm0_we;
    wire [5:0]   mutant_bm0_addr;
    wire [255:0] mutant_bm0_wdata;
    wire [255:0] mutant_bm0_rdata;
    wire         mutant_bm1_ce;
    wire         mutant_bm1_we;
    wire [5:0]   mutant_bm1_addr;
    wire [255:0] mutant_bm1_wdata;
    wire [255:0] mutant_bm1_rdata;
    wire [1:0]   mutant_shift_valid;
    wire [511:0] mutant_shift_words;
    wire [374:0] mutant_observed;

    bitmap_unit u_golden (
        .*,
        .bm0_ce      (golden_bm0_ce),
        .bm0_we      (golden_bm0_we),
        .bm0_addr    (golden_bm0_addr),
        .bm0_wdata   (golden_bm0_wdata),
        .bm0_rdata   (golden_bm0_rdata),
        .bm1_ce      (golden_bm1_ce),
        .bm1_we      (golden_bm1_we),
        .bm1_addr    (golden_bm1_addr),
        .bm1_wdata   (golden_bm1_wdata),
        .bm1_rdata   (golden_bm1_rdata),
        .shift_valid (golden_shift_valid),
        .shift_words (golden_shift_words),
        .observed    (golden_observed)
    );

    bitmap_unit_mutant u_mutant (
        .*,
        .bm0_ce      (mutant_bm0_ce),
        .bm0_we      (mutant_bm0_we),
        .bm0_addr    (mutant_bm0_addr),
        .bm0_wdata   (mutant_bm0_wdata),
        .bm0_rdata   (mutant_bm0_rdata),
        .bm1_ce      (mutant_bm1_ce),
        .bm1_we      (mutant_bm1_we),
        .bm1_addr    (mutant_bm1_addr),
        .bm1_wdata   (mutant_bm1_wdata),
        .bm1_rdata   (mutant_bm1_rdata),
        .shift_valid (mutant_shift_valid),
        .shift_words (mutant_shift_words),
        .observed    (mutant_observed)
    );

    // reference bitmaps
    bitmap_model u_ref_bitmap_0 (
        .clk          (clk),
        .golden_ce    (golden_bm0_ce),
        .golden_we    (golden_bm0_we),
        .golden_addr  (golden_bm0_addr),
        .golden_wdata (golden_bm0_wdata),
        .golden_rdata (golden_bm0_rdata),
        .mutant_ce    (mutant_bm0_ce),
        .mutant_addr  (mutant_bm0_addr),
        .mutant_rdata (mutant_bm0_rdata)
    );

    bitmap_model u_ref_bitmap_1 (
        .clk          (clk),
        .golden_ce    (golden_bm1_ce),
        .golden_we    (golden_bm1_we),
        .golden_addr  (golden_bm1_addr),
        .golden_wdata (golden_bm1_wdata),
        .golden_rdata (golden_bm1_rdata),
        .mutant_ce    (mutant_bm1_ce),
        .mutant_addr  (mutant_bm1_addr),
        .mutant_rdata (mutant_bm1_rdata)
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
    // The writes hold from the first cycle, so that the shared arrays stand for the macros of
    // both copies even before the first reset.
    wire golden_write_0 = golden_bm0_ce & golden_bm0_we;
    wire golden_write_1 = golden_bm1_ce & golden_bm1_we;
    wire mutant_write_0 = mutant_bm0_ce & mutant_bm0_we;
    wire mutant_write_1 = mutant_bm1_ce & mutant_bm1_we;

    always @* begin
        bitmap_0_write_equal: assert (golden_write_0 == mutant_write_0 && (!golden_write_0 || {golden_bm0_addr, golden_bm0_wdata} == {mutant_bm0_addr, mutant_bm0_wdata}));
        bitmap_1_write_equal: assert (golden_write_1 == mutant_write_1 && (!golden_write_1 || {golden_bm1_addr, golden_bm1_wdata} == {mutant_bm1_addr, mutant_bm1_wdata}));
        if (reset_seen) begin
            outputs_equal: assert (golden_observed == mutant_observed);
            shift_words_equal: assert (golden_shift_valid == mutant_shift_valid && golden_shift_words == mutant_shift_words);
        end
    end

    // Both copies start from the same state, as one chip would with or without the change. Each
    // register is then proved equal to its twin in every cycle. The read data of the macros and
    // the side register of riser_pre are left free, and may differ from the start.
    `TWIN(init_busy, init_busy)
    `TWIN(init_count, init_count)
    `TWIN(init_done, init_done)
    `TWIN(read_valid, read_valid)
    `TWIN(read_addr, read_addr)
    `TWIN(return_valid, return_valid)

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

endmodule
