module initial_step (
    output first_step
);

    // read by the Yosys frontend, because the SystemVerilog frontend has no $initstate
    assign first_step = $initstate;

endmodule
