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

    reg  [6:0]   count;
    reg  [5:0]   write_pointer;
    reg  [5:0]   read_pointer;
    reg          read_held;
    reg          out_valid;
    reg  [255:0] out_data;

    wire [255:0] read_data = {df3_rdata, df2_rdata, df1_rdata, df0_rdata};

    wire fifo_empty = ~|count;

    // both outcomes are prepared from registers and delta_ready, which arrives late, picks one
    wire stall_issue = ~fifo_empty & ~read_held;
    wire free_bypass = beat_valid & ~read_held & fifo_empty;
    wire free_store = beat_valid & ~free_bypass;

    wire [6:0] stall_count = count + {6'd0, beat_valid} - {6'd0, stall_issue};
    wire [6:0] free_count = count + {6'd0, free_store} - {6'd0, ~fifo_empty};
    wire       stall_space = stall_count <= 7'd48;
    wire       free_space = free_count <= 7'd48;

    // the regfile output holds the oldest beat until the output register takes it
    wire out_free = ~out_valid | delta_ready;
    wire store = out_free ? free_store : beat_valid;
    wire issue_read = out_free ? ~fifo_empty : stall_issue;
    wire load_out = out_free & (read_held | free_bypass);

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 7'd0;
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            read_held <= 1'b0;
            out_valid <= 1'b0;
            delta_space <= 1'b0;
            init_done <= 1'b0;
        end else begin
            count <= out_free ? free_count : stall_count;
            write_pointer <= write_pointer + {5'd0, store};
            read_pointer <= read_pointer + {5'd0, issue_read};
            read_held <= ~fifo_empty | (read_held & ~out_free);
            out_valid <= ~out_free | read_held | free_bypass;
            delta_space <= out_free ? free_space : stall_space;
            init_done <= 1'b1;
        end
    end

    // output register
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= read_held ? read_data : beat_data;
    end

    assign delta_valid = out_valid & rst_n;
    assign delta_data = out_data;

    // every beat is written at the write pointer, which moves only when the beat stays in the fifo
    assign df0_we = beat_valid;
    assign df1_we = beat_valid;
    assign df2_we = beat_valid;
    assign df3_we = beat_valid;
    assign df0_waddr = write_pointer;
    assign df1_waddr = write_pointer;
    assign df2_waddr = write_pointer;
    assign df3_waddr = write_pointer;
    assign df0_wdata = beat_data[63:0];
    assign df1_wdata = beat_data[127:64];
    assign df2_wdata = beat_data[191:128];
    assign df3_wdata = beat_data[255:192];

    assign df0_re = issue_read;
    assign df1_re = issue_read;
    assign df2_re = issue_read;
    assign df3_re = issue_read;
    assign df0_raddr = read_pointer;
    assign df1_raddr = read_pointer;
    assign df2_raddr = read_pointer;
    assign df3_raddr = read_pointer;

endmodule
