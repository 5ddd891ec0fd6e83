module ICGx4_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // the statetable of the kit's Liberty: IQ follows ENA | SE while CLK is low
    reg latched;

    always_latch begin
        if (!CLK)
            latched = ENA | SE;
    end

    assign GCLK = CLK & latched;

endmodule
