module in_fifo_read (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             gw_rst_n,
    input             engine_ready,
    output            fifo_re,
    output     [5:0]  fifo_raddr,
    input      [63:0] fifo_rdata,
    input      [6:0]  wptr_gray,
    input             gw_running,
    output reg [6:0]  rptr_gray,
    output reg        clk_up,
    output reg        packet_valid,
    output     [63:0] packet_word0,
    output     [63:0] packet_word1,
    input             packet_done
);

    localparam OPCODE_ADD = 4'd1;

    localparam LINK_DOWN   = 2'd0;
    localparam LINK_SETTLE = 2'd1;
    localparam LINK_HOLD   = 2'd2;
    localparam LINK_UP     = 2'd3;

    localparam FETCH_IDLE   = 2'd0;
    localparam FETCH_FIRST  = 2'd1;
    localparam FETCH_NEED   = 2'd2;
    localparam FETCH_SECOND = 2'd3;

    wire       gw_reset_n;
    wire [6:0] wptr_gray_sync;
    wire       gw_running_sync;

    sync_2ff u_gw_reset_sync (
        .clk (clk),
        .d   (gw_rst_n),
        .q   (gw_reset_n)
    );

    sync_2ff #(.WIDTH(7)) u_wptr_sync (
        .clk (clk),
        .d   (wptr_gray),
        .q   (wptr_gray_sync)
    );

    sync_2ff u_gw_running_sync (
        .clk (clk),
        .d   (gw_running),
        .q   (gw_running_sync)
    );

    wire [6:0] wptr_binary;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_wptr_binary
            assign wptr_binary[bit_index] = ^wptr_gray_sync[6:bit_index];
        end
    endgenerate

    // link handshake and flush
    // the flush makes the read pointer jump, so clk_up waits 8 cycles for the gateway side to
    // synchronize the new pointer before it counts room from it.
    reg  [1:0] link_state;
    reg  [2:0] link_count;
    wire       link_enabled = rst_n && gw_reset_n && engine_ready;
    wire       flush = link_state == LINK_SETTLE && !gw_running_sync && link_count == 3'd2;

    always @(posedge clk) begin
        if (!link_enabled) begin
            link_state <= LINK_DOWN;
            link_count <= 3'd0;
            clk_up <= 1'b0;
        end else begin
            case (link_state)
                LINK_DOWN: begin
                    link_state <= LINK_SETTLE;
                    link_count <= 3'd0;
                end
                LINK_SETTLE: begin
                    if (gw_running_sync) begin
                        link_count <= 3'd0;
                    end else if (flush) begin
                        link_state <= LINK_HOLD;
                        link_count <= 3'd0;
                    end else begin
                        link_count <= link_count + 3'd1;
                    end
                end
                LINK_HOLD: begin
                    link_count <= link_count + 3'd1;
                    if (link_count == 3'd7) begin
                        link_state <= LINK_UP;
                        clk_up <= 1'b1;
                    end
                end
                default: begin
                    clk_up <= 1'b1;
                end
            endcase
        end
    end

    // read pointer
    reg  [1:0] fetch_state;
    reg  [6:0] rptr;
    wire       rptr_gclk;
    wire       power_up_clear = !rst_n && !gw_reset_n;
    wire       word_available = wptr_gray_sync != rptr_gray;
    wire       fetch_wanted = (fetch_state == FETCH_IDLE && !packet_valid) || fetch_state == FETCH_NEED;
    wire       read_word = clk_up && link_enabled && word_available && fetch_wanted;
    wire [6:0] rptr_next = rptr + 7'd1;

    clock_gate u_rptr_gate (
        .clk         (clk),
        .enable      (read_word || flush || power_up_clear),
        .test_enable (scan_en),
        .gclk        (rptr_gclk)
    );

    always @(posedge rptr_gclk) begin
        if (power_up_clear) begin
            rptr <= 7'd0;
            rptr_gray <= 7'd0;
        end else if (flush) begin
            rptr <= wptr_binary;
            rptr_gray <= wptr_gray_sync;
        end else begin
            rptr <= rptr_next;
            rptr_gray <= rptr_next ^ (rptr_next >> 1);
        end
    end

    assign fifo_re = read_word;
    assign fifo_raddr = rptr[5:0];

    // packet assembly
    // a word whose read was issued is still taken after gw_rst_n is seen, so a packet whose
    // last word was read is completed. only an add still waiting for its second word is dropped.
    wire first_is_add = fifo_rdata[63:60] == OPCODE_ADD;
    wire take_first = fetch_state == FETCH_FIRST;
    wire take_second = fetch_state == FETCH_SECOND;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
            packet_valid <= 1'b0;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    if (read_word) begin
                        fetch_state <= FETCH_FIRST;
                    end
                end
                FETCH_FIRST: begin
                    if (!first_is_add) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (clk_up && link_enabled) begin
                        fetch_state <= FETCH_NEED;
                    end else begin
                        fetch_state <= FETCH_IDLE;
                    end
                end
                FETCH_NEED: begin
                    if (!clk_up || !link_enabled) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (read_word) begin
                        fetch_state <= FETCH_SECOND;
                    end
                end
                default: begin
                    fetch_state <= FETCH_IDLE;
                end
            endcase
            if ((take_first && !first_is_add) || take_second) begin
                packet_valid <= 1'b1;
            end else if (packet_done) begin
                packet_valid <= 1'b0;
            end
        end
    end

    // defined packet fields
    reg  [3:0]  word0_opcode;
    reg  [3:0]  word0_item;
    reg  [15:0] word0_tag;
    reg  [3:0]  word0_instrument;
    reg         word0_side;
    reg  [1:0]  word0_reference;
    reg  [7:0]  word0_byte2;
    reg  [15:0] word0_low;
    reg  [44:0] word1_low;
    wire        word0_gclk;
    wire        word1_gclk;

    clock_gate u_word0_gate (
        .clk         (clk),
        .enable      (take_first || !rst_n),
        .test_enable (scan_en),
        .gclk        (word0_gclk)
    );

    always @(posedge word0_gclk) begin
        if (!rst_n) begin
            word0_opcode <= 4'd0;
            word0_item <= 4'd0;
            word0_tag <= 16'd0;
            word0_instrument <= 4'd0;
            word0_side <= 1'b0;
            word0_reference <= 2'd0;
            word0_byte2 <= 8'd0;
            word0_low <= 16'd0;
        end else begin
            word0_opcode <= fifo_rdata[63:60];
            word0_item <= fifo_rdata[59:56];
            word0_tag <= fifo_rdata[55:40];
            word0_instrument <= fifo_rdata[39:36];
            word0_side <= fifo_rdata[32];
            word0_reference <= fifo_rdata[25:24];
            word0_byte2 <= fifo_rdata[23:16];
            word0_low <= fifo_rdata[15:0];
        end
    end

    clock_gate u_word1_gate (
        .clk         (clk),
        .enable      (take_second || !rst_n),
        .test_enable (scan_en),
        .gclk        (word1_gclk)
    );

    always @(posedge word1_gclk) begin
        if (!rst_n) begin
            word1_low <= 45'd0;
        end else begin
            word1_low <= fifo_rdata[44:0];
        end
    end

    assign packet_word0 = {word0_opcode, word0_item, word0_tag, word0_instrument, 3'd0, word0_side, 6'd0, word0_reference, word0_byte2, word0_low};
    assign packet_word1 = {19'd0, word1_low};

endmodule
