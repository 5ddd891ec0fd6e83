module peg_price_tb;

    `include "peg_model.svh"

    logic        side;
    logic [1:0]  reference;
    logic [7:0]  offset;
    logic [15:0] cap;
    logic [15:0] bid;
    logic [15:0] offer;
    logic        bid_valid;
    logic        offer_valid;
    logic [15:0] base;
    logic [2:0]  tick_shift;
    wire         priced;
    wire  [15:0] price;
    wire         in_book;
    wire  [4:0]  slot;
    wire         at_cap;

    int passed = 0;
    int failed = 0;

    peg_price dut (
        .side        (side),
        .reference   (reference),
        .offset      (offset),
        .cap         (cap),
        .bid         (bid),
        .offer       (offer),
        .bid_valid   (bid_valid),
        .offer_valid (offer_valid),
        .base        (base),
        .tick_shift  (tick_shift),
        .priced      (priced),
        .price       (price),
        .in_book     (in_book),
        .slot        (slot),
        .at_cap      (at_cap)
    );

    task automatic check(input string name);
        peg_result_t expected;
        bit good;
        #1;
        expected = model_price(side, int'(reference), int'($signed(offset)), int'(cap), int'(bid), int'(offer), bid_valid, offer_valid,
                               int'(base), int'(tick_shift));
        good = priced == expected.priced && price == expected.price[15:0] && in_book == expected.in_book
               && at_cap == expected.at_cap && (!expected.in_book || slot == expected.slot[4:0]);
        if (good) begin
            passed++;
        end else begin
            failed++;
            if (failed < 10)
                $display("FAIL %s: side %0d ref %0d offset %0d cap %0d bid %0d/%0d offer %0d/%0d base %0d tick %0d: got %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                         name, side, reference, $signed(offset), cap, bid, bid_valid, offer, offer_valid, base, tick_shift,
                         priced, price, in_book, slot, at_cap,
                         expected.priced, expected.price, expected.in_book, expected.slot, expected.at_cap);
        end
    endtask

    task automatic apply(input bit s, input int r, input int o, input int c, input int b, input int f,
                         input bit bv, input bit fv, input int w, input int k);
        side = s;
        reference = r[1:0];
        offset = o[7:0];
        cap = c[15:0];
        bid = b[15:0];
        offer = f[15:0];
        bid_valid = bv;
        offer_valid = fv;
        base = w[15:0];
        tick_shift = k[2:0];
    endtask

    initial begin
        // midpoint rounding: 1001 + 1010 over a tick of 4
        apply(0, 2, 0, 65535, 1001, 1010, 1, 1, 0, 2);
        check("buy midpoint rounds down");
        if (price != 16'd1004) begin
            failed++;
            $display("FAIL buy midpoint %0d", price);
        end
        apply(1, 2, 0, 0, 1001, 1010, 1, 1, 0, 2);
        check("sell midpoint rounds up");
        if (price != 16'd1008) begin
            failed++;
            $display("FAIL sell midpoint %0d", price);
        end

        // an exact midpoint is not moved by either side
        apply(1, 2, 0, 0, 1000, 1016, 1, 1, 0, 2);
        check("sell exact midpoint");

        // sell midpoint of the top prices passes 65535 before the clamp
        apply(1, 2, 0, 0, 65535, 65535, 1, 1, 0, 7);
        check("sell midpoint above range");
        apply(1, 2, 0, 0, 65535, 65533, 1, 1, 65000, 0);
        check("sell midpoint odd top");

        // caps and clamps
        apply(0, 0, -5, 990, 1000, 1010, 1, 1, 980, 0);
        check("buy at cap");
        apply(0, 0, 127, 65535, 65500, 0, 1, 0, 65500, 7);
        check("buy beyond range");
        apply(0, 1, -128, 65535, 0, 100, 0, 1, 0, 7);
        check("buy negative");
        apply(1, 1, -128, 0, 100, 0, 1, 0, 0, 7);
        check("sell negative to cap");
        apply(1, 0, 127, 0, 0, 65535, 0, 1, 0, 7);
        check("sell beyond range");
        apply(0, 2, 0, 500, 100, 200, 1, 0, 0, 0);
        check("midpoint without offer");
        apply(0, 3, 0, 500, 100, 200, 1, 1, 0, 0);
        check("reference 3");

        // window edges
        apply(0, 0, 0, 65535, 1031, 0, 1, 0, 1000, 0);
        check("slot 31");
        apply(0, 0, 0, 65535, 1032, 0, 1, 0, 1000, 0);
        check("slot 32");
        apply(0, 0, 0, 65535, 999, 0, 1, 0, 1000, 0);
        check("slot -1");
        apply(0, 0, 0, 65535, 1127, 0, 1, 0, 1000, 2);
        check("slot 31 of tick 4");

        repeat (200000) begin
            apply(1'($urandom_range(1)), $urandom_range(3), $urandom_range(255), $urandom_range(65535),
                  ($urandom_range(3) == 0) ? $urandom_range(65535) : 30000 + $urandom_range(2000),
                  ($urandom_range(3) == 0) ? $urandom_range(65535) : 30000 + $urandom_range(2000),
                  $urandom_range(7) != 0, $urandom_range(7) != 0,
                  ($urandom_range(3) == 0) ? $urandom_range(65535) : 29900 + $urandom_range(300),
                  $urandom_range(7));
            check("random");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
