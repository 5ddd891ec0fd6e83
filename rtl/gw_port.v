module gw_port (
    input             gw_clk,
    input             gw_rst_n,
    input             rst_n,
    input             scan_mode,
    input             scan_en,
    input             ord_valid,
    output            ord_ready,
    input      [63:0] ord_data,
    output            fifo_we,
    output     [5:0]  fifo_waddr,
    output     [63:0] fifo_wdata,
    output reg [6:0]  wptr_gray,
    output reg        gw_running,
    input      [6:0]  rptr_gray,
    input             clk_up
);

    localparam OPCODE_ADD = 4'd1;

    wire       gw_reset_n;
    wire       gw_reset_clocked_n;
    wire       main_reset_n;
    wire       main_reset_ready_n;
    wire [6:0] rptr_gray_sync;
    wire       clk_up_sync;

    // Both resets take ord_ready low as they are asserted. A flop that gw_rst_n does not clear sees
    // it only through flops of gw_clk, so that no edge captures a reset that changes within its setup
    // window, and rst_n reaches the flops only through its sync_2ff.
    reset_sync u_gw_reset_sync (
        .clk       (gw_clk),
        .rst_n_in  (gw_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (gw_reset_n)
    );

    reset_clocked u_gw_reset_clocked (
        .clk       (gw_clk),
        .rst_n_in  (gw_reset_n),
        .scan_mode (scan_mode),
        .rst_n_out (gw_reset_clocked_n)
    );

    reset_sync u_main_reset_ready (
        .clk       (gw_clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (main_reset_ready_n)
    );

    sync_2ff u_main_reset_sync (
        .clk (gw_clk),
        .d   (rst_n),
        .q   (main_reset_n)
    );

    sync_2ff #(.WIDTH(7)) u_rptr_sync (
        .clk (gw_clk),
        .d   (rptr_gray),
        .q   (rptr_gray_sync)
    );

    sync_2ff u_clk_up_sync (
        .clk (gw_clk),
        .d   (clk_up),
        .q   (clk_up_sync)
    );

    // pointers clear only in both resets
    // The pointers and the packet end outlive gw_rst_n, so they see it through flops of gw_clk.
    // The handshake flags are cleared by it, and stop the port at the first edge.
    wire power_up_clear = !gw_reset_clocked_n && !main_reset_n;
    wire link_reset = !gw_reset_n || !main_reset_n;

    // link handshake
    reg waiting_up;
    reg registered_ready;
    wire transfer = ord_valid && ord_ready;
    wire running_next = !link_reset && (gw_running || (waiting_up && clk_up_sync));

    always @(posedge gw_clk) begin
        if (link_reset) begin
            waiting_up <= 1'b0;
            gw_running <= 1'b0;
        end else begin
            waiting_up <= (waiting_up || !clk_up_sync) && !running_next;
            gw_running <= running_next;
        end
    end

    // input register
    reg        in_valid;
    reg        expect_second;
    reg [63:0] in_data;
    wire       in_data_gclk;

    wire word_is_last = expect_second || ord_data[63:60] != OPCODE_ADD;

    always @(posedge gw_clk) begin
        if (!gw_reset_clocked_n || !gw_running) begin
            in_valid <= 1'b0;
            expect_second <= 1'b0;
        end else begin
            in_valid <= transfer;
            if (transfer) begin
                expect_second <= !word_is_last;
            end
        end
    end

    // in_data follows the port whenever the registered ready is high, so that it holds the whole
    // word whenever in_valid caught a transfer at the edge where a reset fell
    clock_gate u_in_data_gate (
        .clk         (gw_clk),
        .enable      ((ord_valid && registered_ready) || !gw_reset_clocked_n),
        .test_enable (scan_en),
        .gclk        (in_data_gclk)
    );

    always @(posedge in_data_gclk) begin
        if (!gw_reset_clocked_n) begin
            in_data <= 64'd0;
        end else begin
            in_data <= ord_data;
        end
    end

    // write position and last packet end
    reg  [6:0] write_position;
    reg  [6:0] packet_end;
    wire       position_gclk;
    wire [6:0] position_next = write_position + 7'd1;

    clock_gate u_position_gate (
        .clk         (gw_clk),
        .enable      (in_valid || !gw_running || power_up_clear),
        .test_enable (scan_en),
        .gclk        (position_gclk)
    );

    // return to the last packet end, which drops a partial packet
    always @(posedge position_gclk) begin
        if (power_up_clear) begin
            write_position <= 7'd0;
            packet_end <= 7'd0;
        end else if (in_valid && gw_reset_clocked_n) begin
            write_position <= position_next;
            if (!expect_second) begin
                packet_end <= position_next;
            end
        end else if (!gw_running || !gw_reset_clocked_n) begin
            write_position <= packet_end;
        end
    end

    assign fifo_we = in_valid;
    assign fifo_waddr = write_position[5:0];
    assign fifo_wdata = in_data;

    // published pointer
    // the published pointer steps by one word a cycle towards the last packet end, so that its
    // gray code changes one bit at a time. the steps go on in gw_rst_n, so that it always comes
    // to rest on a packet end.
    reg  [6:0] published;
    wire       published_gclk;
    wire       publish_step = published != packet_end;
    wire [6:0] published_next = published + 7'd1;

    clock_gate u_published_gate (
        .clk         (gw_clk),
        .enable      (publish_step || power_up_clear),
        .test_enable (scan_en),
        .gclk        (published_gclk)
    );

    always @(posedge published_gclk) begin
        if (power_up_clear) begin
            published <= 7'd0;
            wptr_gray <= 7'd0;
        end else begin
            published <= published_next;
            wptr_gray <= published_next ^ (published_next >> 1);
        end
    end

    // room check
    wire [6:0] rptr_binary;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_rptr_binary
            assign rptr_binary[bit_index] = ^rptr_gray_sync[6:bit_index];
        end
    endgenerate

    wire [6:0] occupancy = write_position - rptr_binary;
    wire [7:0] committed = {1'b0, occupancy} + {7'd0, in_valid} + {7'd0, transfer};

    always @(posedge gw_clk) begin
        if (!gw_reset_clocked_n) begin
            registered_ready <= 1'b0;
        end else begin
            registered_ready <= running_next && committed <= 8'd63;
        end
    end

    assign ord_ready = registered_ready && gw_reset_n && main_reset_ready_n;

endmodule
