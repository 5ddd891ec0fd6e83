module move_test_tb;
    logic        side;
    logic [2:0]  tick;
    logic [15:0] base;
    logic [15:0] cap;
    logic [7:0]  offset;
    logic [16:0] r_old, r_new;
    logic        v_old, v_new;
    wire  [18:0] u_old, u_new;
    wire  [15:0] p_old, p_new;
    wire         in_old, in_new;
    wire  [4:0]  s_old, s_new;
    wire         c_old, c_new;
    wire  [2:0]  code;
    wire  [8:0]  thr;
    logic [8:0]  level;
    logic        level_valid;
    wire         moves;

    peg_unclamped uo (.reference_value(r_old), .offset(offset), .tick_shift(tick), .unclamped(u_old));
    peg_unclamped un (.reference_value(r_new), .offset(offset), .tick_shift(tick), .unclamped(u_new));
    peg_level lo (.side(side), .unclamped(u_old), .reference_valid(v_old), .cap(cap), .base(base), .tick_shift(tick),
                  .price(p_old), .in_book(in_old), .slot(s_old), .at_cap(c_old));
    peg_level ln (.side(side), .unclamped(u_new), .reference_valid(v_new), .cap(cap), .base(base), .tick_shift(tick),
                  .price(p_new), .in_book(in_new), .slot(s_new), .at_cap(c_new));
    peg_state st (.side(side), .unclamped(u_old), .in_book(in_old), .at_cap(c_old), .cap(cap), .base(base),
                  .tick_shift(tick), .offset(offset), .code(code), .threshold(thr));

    // the level goes in offset by 256 and split at 32 levels
    wire [8:0] level_offset = level ^ 9'h100;

    move_test mt (.code(code), .threshold(thr), .level_high(level_offset[8:5]), .level_high_less(level_offset[8:5] - 4'd1),
                  .level_has_less(|level_offset[8:5]), .level_low(level_offset[4:0]), .reference_valid(level_valid),
                  .moves(moves));

    function automatic int level_of(input logic [16:0] r);
        int d;
        d = int'(r) - int'(base);
        d = d >>> tick;
        if (d > 255) d = 255;
        if (d < -256) d = -256;
        return d;
    endfunction

    function automatic int pick(input int lo, input int hi);
        return lo + int'($urandom % (hi - lo + 1));
    endfunction

    int errors = 0;
    int checked = 0;
    int moves_seen = 0;
    int per_code [8];
    int limit = 2000000;

    initial begin
        void'($value$plusargs("cases=%d", limit));
        for (int n = 0; n < limit; n++) begin
            int t, b, c, ro, rn, unit;
            tick = 3'($urandom % 8);
            if ($urandom % 4 == 0) tick = 0;
            unit = 1 << tick;
            side = $urandom % 2;
            case ($urandom % 8)
                0: b = 0;
                1: b = (65536 / unit - pick(1, 40)) * unit;
                default: b = pick(0, 65535 / unit) * unit;
            endcase
            base = 16'(b);
            case ($urandom % 6)
                0: c = side ? 65535 : 0;
                1: c = side ? 0 : (65535 / unit) * unit;
                default: begin
                    c = b + pick(-70, 100) * unit;
                    if (c < 0) c = 0;
                    if (c > 65535) c = (65535 / unit) * unit;
                end
            endcase
            if (side && c == 65535) ; else c = (c / unit) * unit;
            cap = 16'(c);
            offset = 8'($urandom);
            ro = b + pick(-200, 200) * unit;
            rn = ro + pick(-80, 80) * unit;
            if ($urandom % 10 == 0) rn = ro + pick(-3, 3) * unit;
            if (ro < 0) ro = 0;
            if (rn < 0) rn = 0;
            if (ro > 65536) ro = 65536;
            if (rn > 65536) rn = 65536;
            ro = (ro / unit) * unit;
            rn = (rn / unit) * unit;
            r_old = 17'(ro);
            r_new = 17'(rn);
            v_old = $urandom % 8 != 0;
            v_new = $urandom % 8 != 0;
            level = 9'(level_of(r_new));
            level_valid = v_new;
            #1;
            // a word is read only when its reference changed
            if (!(v_old != v_new || (v_old && r_old != r_new)))
                continue;
            begin
                bit move, guess;
                move = (in_old ^ in_new) || (in_old && in_new && (p_old != p_new || s_old != s_new));
                guess = moves;
                checked++;
                per_code[code]++;
                if (move) moves_seen++;
                if (move != guess) begin
                    errors++;
                    if (errors < 20)
                        $display("MISMATCH side %0d tick %0d base %0d cap %0d offset %0d r %0d->%0d v %0d->%0d u %0d->%0d in %0d->%0d p %0d->%0d code %0d thr %0d k %0d move %0d guess %0d",
                                 side, tick, base, cap, $signed(offset), r_old, r_new, v_old, v_new, $signed(u_old), $signed(u_new), in_old, in_new, p_old, p_new, code, $signed(thr), level_of(r_new), move, guess);
                end
            end
        end
        $display("move test: %0d word changes, %0d moves, %0d mismatches", checked, moves_seen, errors);
        $display("move test: classes by code %0d %0d %0d %0d %0d %0d %0d %0d", per_code[0], per_code[1], per_code[2],
                 per_code[3], per_code[4], per_code[5], per_code[6], per_code[7]);
        for (int k = 0; k < 8; k++)
            if (per_code[k] == 0)
                $display("FAIL: no case of code %0d", k);
        if (errors != 0 || checked == 0)
            $display("FAIL: %0d mismatches", errors);
        else
            $display("PASS");
        $finish;
    end
endmodule
