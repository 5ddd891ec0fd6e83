module clock_pin_check (
    input clock,
    input enable,
    input test_enable,
    input frozen_pin,
    input frozen_enable,
    input gated_pin,
    input gated_enable
);

    // every solver step is an instant of time, and the clock is free
    wire first_step = $initstate;

    reg past_clock;
    reg past_enable;
    reg past_test_enable;
    reg past_frozen_pin;
    reg past_gated_pin;

    always @($global_clock) begin
        past_clock <= clock;
        past_enable <= enable;
        past_test_enable <= test_enable;
        past_frozen_pin <= frozen_pin;
        past_gated_pin <= gated_pin;
    end

    wire clock_rises = !first_step && clock && !past_clock;
    wire frozen_rises = !first_step && frozen_pin && !past_frozen_pin;
    wire gated_rises = !first_step && gated_pin && !past_gated_pin;

    // The enable may change anywhere in the cycle but at the rising edge itself, which the setup
    // and hold checks of the gate's ENA pin and of the macro's enable pin keep clear. Both modes'
    // constraints hold the scan enable constant, so its change between shift and capture is taken
    // to fall clear of the edges too.
    always @* begin
        if (clock_rises) begin
            assume (enable == past_enable);
            assume (test_enable == past_test_enable);
        end
    end

    // pulses at the macro pin
    always @* begin
        macro_enable_unchanged: assert (gated_enable == frozen_enable);
        pin_within_clock_pulse: assert (!gated_pin || frozen_pin);
        if (gated_rises)
            pin_rises_only_with_clock: assert (frozen_rises);
        if (!first_step && past_gated_pin && frozen_pin)
            pin_pulse_whole: assert (gated_pin);
        if (frozen_rises && !test_enable)
            pin_rises_with_enable: assert (gated_rises == frozen_enable);
        if (frozen_rises && test_enable)
            pin_rises_in_shift: assert (gated_rises);
    end

endmodule
