module delta_emitter (
    input          clk,
    input          rst_n,
    input          scan_en,
    output reg     init_done,

    input          beat_valid,
    input  [255:0] beat_data,
    output reg     delta_space,

    output         delta_valid,
    input          delta_ready,
    output [255:0] delta_data,

    output         df0_we,
    output [5:0]   df0_waddr,
    output [63:0]  df0_wdata,
    output         df0_re,
    output [5:0]   df0_raddr,
    input  [63:0]  df0_rdata,

    output         df1_we,
    output [5:0]   df1_waddr,
    output [63:0]  df1_wdata,
    output         df1_re,
    output [5:0]   df1_raddr,
    input  [63:0]  df1_rdata,

    output         df2_we,
    output [5:0]   df2_waddr,
    output [63:0]  df2_wdata,
    output         df2_re,
    output [5:0]   df2_raddr,
    input  [63:0]  df2_rdata,

    output         df3_we,
    output [5:0]   df3_waddr,
    output [63:0]  df3_wdata,
    output         df3_re,
    output [5:0]   df3_raddr,
    input  [63:0]  df3_rdata
);

    // incoming deltas, packed toward the lower slot

    wire         lower_full = beat_valid & (|beat_data[127:124]);
    wire         upper_full = beat_valid & (|beat_data[255:252]);
    wire [127:0] in_first = lower_full ? beat_data[127:0] : beat_data[255:128];
    wire [127:0] in_second = beat_data[255:128];
    wire [1:0]   in_count = {1'b0, lower_full} + {1'b0, upper_full};

    // even positions in regfiles 0 and 1, odd ones in 2 and 3

    reg  [6:0]   write_pointer;
    reg  [6:0]   read_pointer;
    reg  [7:0]   stored;
    reg  [1:0]   fresh;
    reg  [127:0] forward_even;
    reg  [127:0] forward_odd;
    reg          out_valid;
    reg  [255:0] out_data;

    wire         stored_none = stored == 8'd0;
    wire         stored_one = stored == 8'd1;

    // every incoming delta is written, also one that goes straight to the output register
    wire         first_odd = write_pointer[0];
    wire         even_we = (in_count == 2'd2) | ((in_count == 2'd1) & ~first_odd);
    wire         odd_we = (in_count == 2'd2) | ((in_count == 2'd1) & first_odd);
    wire [5:0]   even_waddr = write_pointer[6:1] + {5'd0, first_odd};
    wire [5:0]   odd_waddr = write_pointer[6:1];
    wire [127:0] even_wdata = first_odd ? in_second : in_first;
    wire [127:0] odd_wdata = first_odd ? in_first : in_second;

    // the two oldest stored deltas, from the copy when written at the last edge
    wire [127:0] even_view = fresh[0] ? forward_even : {df1_rdata, df0_rdata};
    wire [127:0] odd_view = fresh[1] ? forward_odd : {df3_rdata, df2_rdata};
    wire [127:0] oldest = read_pointer[0] ? odd_view : even_view;
    wire [127:0] second = read_pointer[0] ? even_view : odd_view;

    reg  [255:0] next_beat;
    reg  [1:0]   next_taken;

    always @* begin
        if (stored_none) begin
            next_beat = {in_second & {128{in_count == 2'd2}}, in_first & {128{in_count != 2'd0}}};
            next_taken = in_count;
        end else if (stored_one) begin
            next_beat = {in_first & {128{in_count != 2'd0}}, oldest};
            next_taken = 2'd1 + {1'b0, in_count != 2'd0};
        end else begin
            next_beat = {second, oldest};
            next_taken = 2'd2;
        end
    end

    // both outcomes are prepared, and delta_ready, which arrives late, picks one
    wire [6:0] write_next = write_pointer + {5'd0, in_count};
    wire [6:0] stall_read = read_pointer;
    wire [6:0] free_read = read_pointer + {5'd0, next_taken};
    wire [7:0] stall_stored = stored + {6'd0, in_count};
    wire [7:0] free_stored = stall_stored - {6'd0, next_taken};

    wire       out_free = ~out_valid | delta_ready;
    wire [6:0] read_next = out_free ? free_read : stall_read;
    wire       read_any = out_free ? (free_stored != 8'd0) : (stall_stored != 8'd0);
    wire       space_next = out_free ? (free_stored <= 8'd96) : (stall_stored <= 8'd96);
    wire [5:0] even_raddr = read_next[6:1] + {5'd0, read_next[0]};
    wire [5:0] odd_raddr = read_next[6:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            stored <= 8'd0;
            fresh <= 2'd0;
            out_valid <= 1'b0;
            delta_space <= 1'b0;
            init_done <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer <= read_next;
            stored <= out_free ? free_stored : stall_stored;
            fresh <= {odd_we & (odd_waddr == odd_raddr), even_we & (even_waddr == even_raddr)};
            out_valid <= ~out_free | (next_taken != 2'd0);
            delta_space <= space_next;
            init_done <= 1'b1;
        end
    end

    // copies of the last written deltas
    wire even_clk;
    wire odd_clk;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_we),
        .test_enable (scan_en),
        .gclk        (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_we),
        .test_enable (scan_en),
        .gclk        (odd_clk)
    );

    always @(posedge even_clk) begin
        forward_even <= even_wdata;
    end

    always @(posedge odd_clk) begin
        forward_odd <= odd_wdata;
    end

    // output register
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_free),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= next_beat;
    end

    assign delta_valid = out_valid & rst_n;
    assign delta_data = out_data;

    assign df0_we = even_we;
    assign df1_we = even_we;
    assign df2_we = odd_we;
    assign df3_we = odd_we;
    assign df0_waddr = even_waddr;
    assign df1_waddr = even_waddr;
    assign df2_waddr = odd_waddr;
    assign df3_waddr = odd_waddr;
    assign df0_wdata = even_wdata[63:0];
    assign df1_wdata = even_wdata[127:64];
    assign df2_wdata = odd_wdata[63:0];
    assign df3_wdata = odd_wdata[127:64];

    assign df0_re = read_any;
    assign df1_re = read_any;
    assign df2_re = read_any;
    assign df3_re = read_any;
    assign df0_raddr = even_raddr;
    assign df1_raddr = even_raddr;
    assign df2_raddr = odd_raddr;
    assign df3_raddr = odd_raddr;

endmodule
