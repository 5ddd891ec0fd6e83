typedef struct {
    bit       priced;
    int       price;
    bit       in_book;
    int       slot;
    bit       at_cap;
} peg_result_t;

function automatic int model_reference(input bit side, input int reference, input int bid, input int offer, input int tick_shift);
    int tick;
    tick = 1 << tick_shift;
    if (reference == 2) begin
        if (side == 1'b0)
            return ((bid + offer) / 2 / tick) * tick;
        else
            return ((bid + offer + 2 * tick - 1) / (2 * tick)) * tick;
    end
    if ((reference == 0) == (side == 1'b0))
        return bid;
    return offer;
endfunction

function automatic bit model_reference_valid(input bit side, input int reference, input bit bid_valid, input bit offer_valid);
    if (reference == 2)
        return bid_valid && offer_valid;
    if (reference == 3)
        return 1'b0;
    if ((reference == 0) == (side == 1'b0))
        return bid_valid;
    return offer_valid;
endfunction

// price of a class in plain integers
function automatic peg_result_t model_price(input bit side, input int reference, input int offset, input int cap,
                                            input int bid, input int offer, input bit bid_valid, input bit offer_valid,
                                            input int base, input int tick_shift);
    peg_result_t result;
    int unclamped;
    int capped;
    int level;
    bit valid;
    valid = model_reference_valid(side, reference, bid_valid, offer_valid);
    unclamped = (reference == 3 ? 0 : model_reference(side, reference, bid, offer, tick_shift)) + offset * (1 << tick_shift);
    if (side == 1'b0) begin
        result.at_cap = valid && unclamped >= cap;
        capped = unclamped < cap ? unclamped : cap;
    end else begin
        result.at_cap = valid && unclamped <= cap;
        capped = unclamped > cap ? unclamped : cap;
    end
    if (capped < 0)
        capped = 0;
    if (capped > 65535)
        capped = 65535;
    level = (capped - base) >>> tick_shift;
    result.priced = valid;
    result.price = valid ? capped : 0;
    result.in_book = valid && level >= 0 && level <= 31;
    result.slot = level & 31;
    return result;
endfunction
