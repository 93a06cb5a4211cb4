// Exact conditional-sum adder of the accumulate loop.
module tansy_accumulate_adder #(
    parameter int WIDTH = 34
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    // SIZES
    function automatic int level_count(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(WIDTH);
    localparam int PADDED = 1 << LEVELS;

    // Each level holds, for every bit, its sum for a block carry-in of 0 and of 1, and for every
    // block its carry-out for both carry-ins. Level l has blocks of 2**l bits.
    logic [PADDED-1:0] sum_zero  [0:LEVELS];
    logic [PADDED-1:0] sum_one   [0:LEVELS];
    logic [PADDED-1:0] carry_zero [0:LEVELS];
    logic [PADDED-1:0] carry_one  [0:LEVELS];

    logic [PADDED-1:0] a_padded;
    logic [PADDED-1:0] b_padded;

    assign a_padded = PADDED'(a);
    assign b_padded = PADDED'(b);

    // SINGLE BITS
    assign sum_zero[0]   = a_padded ^ b_padded;
    assign sum_one[0]    = ~(a_padded ^ b_padded);
    assign carry_zero[0] = a_padded & b_padded;
    assign carry_one[0]  = a_padded | b_padded;

    // BLOCK MERGES
    for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
        localparam int HALF = 1 << (level - 1);

        for (genvar block = 0; block < (PADDED >> level); block++) begin : gen_block
            localparam int LOW = 2 * block;
            localparam int HIGH = 2 * block + 1;
            localparam int BASE = block << level;

            logic low_carry_zero;
            logic low_carry_one;

            assign low_carry_zero = carry_zero[level-1][LOW];
            assign low_carry_one  = carry_one[level-1][LOW];

            assign sum_zero[level][BASE +: HALF] = sum_zero[level-1][BASE +: HALF];
            assign sum_one[level][BASE +: HALF]  = sum_one[level-1][BASE +: HALF];

            assign sum_zero[level][BASE + HALF +: HALF] = low_carry_zero ? sum_one[level-1][BASE + HALF +: HALF] : sum_zero[level-1][BASE + HALF +: HALF];
            assign sum_one[level][BASE + HALF +: HALF]  = low_carry_one ? sum_one[level-1][BASE + HALF +: HALF] : sum_zero[level-1][BASE + HALF +: HALF];

            assign carry_zero[level][block] = low_carry_zero ? carry_one[level-1][HIGH] : carry_zero[level-1][HIGH];
            assign carry_one[level][block]  = low_carry_one ? carry_one[level-1][HIGH] : carry_zero[level-1][HIGH];
        end

        assign carry_zero[level][PADDED-1:(PADDED >> level)] = '0;
        assign carry_one[level][PADDED-1:(PADDED >> level)]  = '0;
    end

    // The loop adds with no carry-in.
    assign sum = sum_zero[LEVELS][WIDTH-1:0];

endmodule
