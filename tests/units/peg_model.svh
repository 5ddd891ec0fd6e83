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

typedef struct {
    int code;
    int threshold;
} move_state_t;

// move state of a class from its price and the levels of its two limits
function automatic move_state_t model_move_state(input bit side, input int reference, input int offset, input int cap,
                                                 input int bid, input int offer, input bit bid_valid, input bit offer_valid,
                                                 input int base, input int tick_shift);
    peg_result_t result;
    move_state_t state;
    int lower_price;
    int upper_price;
    int lower;
    int upper;
    result = model_price(side, reference, offset, cap, bid, offer, bid_valid, offer_valid, base, tick_shift);
    lower_price = side ? cap : 0;
    upper_price = side ? 65535 : cap;
    lower = (lower_price - base) >>> tick_shift;
    upper = (upper_price - base) >>> tick_shift;
    state.threshold = -offset;
    if (!result.in_book) begin
        if (upper < 0 || lower >= 32)
            state.code = 0;
        else if (lower < 0 && upper >= 32)
            state.code = 1;
        else if (lower < 0)
            state.code = 2;
        else if (upper >= 32)
            state.code = 3;
        else
            state.code = 7;
    end else if (lower_price == upper_price) begin
        state.code = 6;
        state.threshold = -256;
    end else if (result.price == lower_price) begin
        state.code = 5;
        state.threshold = lower + 1 - offset;
    end else if (result.price == upper_price) begin
        // 65535 is not a whole level under a larger tick, so the clamp holds only from one level above it
        state.code = 6;
        state.threshold = upper - offset + ((side && tick_shift > 0) ? 1 : 0);
    end else begin
        state.code = 4;
    end
    return state;
endfunction

// level of a word's reference, kept from -256 to 255
function automatic int model_word_level(input int reference_value, input int base, input int tick_shift);
    int level;
    level = (reference_value - base) >>> tick_shift;
    if (level > 255)
        level = 255;
    if (level < -256)
        level = -256;
    return level;
endfunction

function automatic bit model_moves(input move_state_t state, input int level, input bit valid);
    case (state.code)
        1: return valid && level >= state.threshold && level < state.threshold + 32;
        2: return valid && level >= state.threshold;
        3: return valid && level < state.threshold + 32;
        4: return 1'b1;
        5: return !valid || level >= state.threshold;
        6: return !valid || level < state.threshold;
        7: return valid;
        default: return 1'b0;
    endcase
endfunction
