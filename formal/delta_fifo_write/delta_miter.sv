module delta_miter (
    input          clk,
    input          rst_n,
    input          take_request,
    input          move_request,
    input          event_request,
    input  [255:0] beat_fields,
    input          delta_ready,
    input  [5:0]   lane_bit
);

    // The facts below hold only for senders bounded as in riser_pre. They are proved with the
    // equality and make it inductive.
    localparam bit check_invariants = 1'b1;

    // reset at the start
    reg [1:0] reset_cycles = 2'd0;

    always @(posedge clk) begin
        if (reset_cycles != 2'd2)
            reset_cycles <= reset_cycles + 2'd1;
    end

    wire checked = reset_cycles == 2'd2;

    always @* begin
        assert (reset_cycles != 2'd3);
        if (!checked)
            assume (!rst_n);
    end

    // bit under test
    // The emitter moves data in whole 64-bit lanes and never mixes the bits of a lane, so the
    // data is compared at one bit of every lane. That bit is a free input held from the first
    // cycle on, so a proof covers every bit. The regfile models keep only that bit of their words
    // and give free values at the others, which the comparison never reads; a bit of the output
    // that depended on another bit would fail the proof.
    reg [5:0] lane_bit_before;

    always @(posedge clk) begin
        lane_bit_before <= lane_bit;
    end

    always @* begin
        assume (lane_bit == lane_bit_before);
    end

    // Every regfile model keeps that bit of its words.
    always @* begin
        assume (golden.u_delta_fifo_0.u_macro.lane == lane_bit);
        assume (golden.u_delta_fifo_1.u_macro.lane == lane_bit);
        assume (golden.u_delta_fifo_2.u_macro.lane == lane_bit);
        assume (golden.u_delta_fifo_3.u_macro.lane == lane_bit);
        assume (mutant.u_delta_fifo_0.u_macro.lane == lane_bit);
        assume (mutant.u_delta_fifo_1.u_macro.lane == lane_bit);
        assume (mutant.u_delta_fifo_2.u_macro.lane == lane_bit);
        assume (mutant.u_delta_fifo_3.u_macro.lane == lane_bit);
    end

    function automatic [3:0] beat_slice(input [255:0] data, input [5:0] index);
        beat_slice = {data[192 + index], data[128 + index], data[64 + index], data[index]};
    endfunction

    function automatic [1:0] delta_slice(input [127:0] data, input [5:0] index);
        delta_slice = {data[64 + index], data[index]};
    endfunction

    // senders
    // Class shift takes a class only while delta_space is high, and its move reaches the beat
    // register six edges later, or never. The level updater places an event delta only while
    // delta_space is high. Bits that the emitter ignores are left free.
    wire         delta_space;
    reg  [4:0]   taken;
    reg          beat_valid;
    reg  [255:0] beat_data;

    wire take_now = take_request & delta_space;
    wire move_now = taken[4] & move_request;
    wire event_now = event_request & delta_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 5'd0;
            beat_valid <= 1'b0;
        end else begin
            taken <= {taken[3:0], take_now};
            beat_valid <= move_now | event_now;
        end
        beat_data <= beat_fields;
    end

    always @* begin
        if (event_now & !move_now)
            assume (beat_fields[127:124] == 4'd0);
        if (move_now & !event_now)
            assume (beat_fields[255:252] == 4'd0);
    end

    // golden and mutant
    wire         golden_init_done;
    wire         golden_delta_valid;
    wire [255:0] golden_delta_data;
    wire         mutant_init_done;
    wire         mutant_delta_space;
    wire         mutant_delta_valid;
    wire [255:0] mutant_delta_data;

    delta_proof golden (
        .clk         (clk),
        .rst_n       (rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .init_done   (golden_init_done),
        .delta_space (delta_space),
        .delta_valid (golden_delta_valid),
        .delta_ready (delta_ready),
        .delta_data  (golden_delta_data)
    );

    delta_proof_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .init_done   (mutant_init_done),
        .delta_space (mutant_delta_space),
        .delta_valid (mutant_delta_valid),
        .delta_ready (delta_ready),
        .delta_data  (mutant_delta_data)
    );

    // outputs
    always @* begin
        if (checked) begin
            init_done_equal: assert (golden_init_done == mutant_init_done);
            delta_space_equal: assert (delta_space == mutant_delta_space);
            delta_valid_equal: assert (golden_delta_valid == mutant_delta_valid);
            delta_data_equal: assert (beat_slice(golden_delta_data, lane_bit) == beat_slice(mutant_delta_data, lane_bit));
        end
    end

    // emitter registers
    wire [6:0] write_pointer = golden.u_delta_emitter.write_pointer;
    wire [6:0] read_pointer = golden.u_delta_emitter.read_pointer;
    wire [7:0] stored = golden.u_delta_emitter.stored;
    wire [1:0] fresh = golden.u_delta_emitter.fresh;
    wire [1:0] in_count = golden.u_delta_emitter.in_count;

    always @* begin
        if (checked && check_invariants) begin
            assert (write_pointer == mutant.u_delta_emitter.write_pointer);
            assert (read_pointer == mutant.u_delta_emitter.read_pointer);
            assert (stored == mutant.u_delta_emitter.stored);
            assert (fresh == mutant.u_delta_emitter.fresh);
            assert (golden.u_delta_emitter.out_valid == mutant.u_delta_emitter.out_valid);
            assert (beat_slice(golden.u_delta_emitter.out_data, lane_bit) == beat_slice(mutant.u_delta_emitter.out_data, lane_bit));
            if (fresh[0])
                assert (delta_slice(golden.u_delta_emitter.forward_even, lane_bit) == delta_slice(mutant.u_delta_emitter.forward_even, lane_bit));
            if (fresh[1])
                assert (delta_slice(golden.u_delta_emitter.forward_odd, lane_bit) == delta_slice(mutant.u_delta_emitter.forward_odd, lane_bit));
        end
    end

    // reset reached
    // One reset edge clears the pointers and the beat, so the next loads the output register
    // with zeros in both copies.
    always @* begin
        if (reset_cycles == 2'd1 && check_invariants) begin
            assert (!golden.u_delta_emitter.out_valid && !mutant.u_delta_emitter.out_valid);
            assert (stored == 8'd0 && mutant.u_delta_emitter.stored == 8'd0);
            assert (!beat_valid);
        end
    end

    // occupancy
    // Deltas stored, in the beat register and behind taken classes never exceed 105.
    wire [8:0] in_flight = {8'd0, taken[0]} + {8'd0, taken[1]} + {8'd0, taken[2]} + {8'd0, taken[3]}
                         + {8'd0, taken[4]};
    wire [8:0] committed = {1'b0, stored} + {7'd0, in_count} + in_flight;

    always @* begin
        if (checked && check_invariants) begin
            assert (committed <= 9'd105);
            assert (!delta_space || stored <= 8'd96);
            assert (stored[6:0] == write_pointer - read_pointer);
        end
    end

    // stored positions
    // held marks the positions that hold a stored delta. A position is set when its delta is
    // written and cleared when the read pointer passes it, also in the same cycle.
    wire [6:0]   write_next = golden.u_delta_emitter.write_next;
    wire [6:0]   read_next = golden.u_delta_emitter.read_next;
    reg  [127:0] held;

    function automatic [127:0] span(input [6:0] first, input [6:0] next);
        span = 128'd0;
        if (next != first)
            span[first] = 1'b1;
        if (next - first == 7'd2)
            span[first + 7'd1] = 1'b1;
    endfunction

    always @(posedge clk) begin
        if (!rst_n)
            held <= 128'd0;
        else
            held <= (held | span(write_pointer, write_next)) & ~span(read_pointer, read_next);
    end

    // A position is held exactly when it lies fewer than stored places past read_pointer.
    genvar position;

    generate
        for (position = 0; position < 128; position = position + 1) begin : g_position
            wire [6:0] offset = 7'(position) - read_pointer;

            always @* begin
                if (checked && check_invariants)
                    assert (held[position] == ({1'b0, offset} < stored));
            end
        end
    endgenerate

    // The two positions from write_pointer on, one of which the mutant also writes in a
    // cycle without an even delta, are free.
    always @* begin
        if (checked && check_invariants)
            assert (!held[write_pointer] && !held[write_pointer + 7'd1]);
    end

    // Position p lies in word p[6:1] of regfiles 0 and 1 when even, 2 and 3 when odd.
    genvar word;

    generate
        for (word = 0; word < 64; word = word + 1) begin : g_word
            always @* begin
                if (checked && check_invariants) begin
                    if (held[2 * word]) begin
                        assert (golden.u_delta_fifo_0.u_macro.mem[word] == mutant.u_delta_fifo_0.u_macro.mem[word]);
                        assert (golden.u_delta_fifo_1.u_macro.mem[word] == mutant.u_delta_fifo_1.u_macro.mem[word]);
                    end
                    if (held[2 * word + 1]) begin
                        assert (golden.u_delta_fifo_2.u_macro.mem[word] == mutant.u_delta_fifo_2.u_macro.mem[word]);
                        assert (golden.u_delta_fifo_3.u_macro.mem[word] == mutant.u_delta_fifo_3.u_macro.mem[word]);
                    end
                end
            end
        end
    endgenerate

    // read data
    // The output register takes even_view only for a held position, and then from the regfiles
    // only when the position was not written at the last edge.
    wire even_used = read_pointer[0] ? stored >= 8'd2 : stored >= 8'd1;
    wire odd_used = read_pointer[0] ? stored >= 8'd1 : stored >= 8'd2;

    always @* begin
        if (checked && check_invariants) begin
            if (even_used && !fresh[0]) begin
                assert (golden.u_delta_fifo_0.u_macro.kept == mutant.u_delta_fifo_0.u_macro.kept);
                assert (golden.u_delta_fifo_1.u_macro.kept == mutant.u_delta_fifo_1.u_macro.kept);
            end
            if (odd_used && !fresh[1]) begin
                assert (golden.u_delta_fifo_2.u_macro.kept == mutant.u_delta_fifo_2.u_macro.kept);
                assert (golden.u_delta_fifo_3.u_macro.kept == mutant.u_delta_fifo_3.u_macro.kept);
            end
        end
    end

endmodule
