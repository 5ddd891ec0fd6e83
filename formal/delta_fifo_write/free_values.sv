module free_values (
    output [5:0]  lane,
    output [63:0] other
);

    // read by the Yosys frontend, because the SystemVerilog frontend has no $anyconst or $anyseq
    assign lane = $anyconst;
    assign other = $anyseq;

endmodule
