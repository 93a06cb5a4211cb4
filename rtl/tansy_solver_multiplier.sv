// Pipelined 24x24 signed radix-4 Booth multiplier of the solver, with rounding of the product.
module tansy_solver_multiplier (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               load,            // take both operands
    input  logic               hold_b,          // keep operand b from the previous load
    input  logic signed [23:0] operand_a,
    input  logic signed [23:0] operand_b,
    input  logic [1:0]         rounding,        // 0 exact, 1 rnd(p, 16), 2 rnd(p, 20)
    output logic signed [47:0] product          // valid three cycles after load
);

    localparam logic [1:0] EXACT = 2'd0;
    localparam logic [1:0] ROUND_16 = 2'd1;
    localparam logic [1:0] ROUND_20 = 2'd2;
    localparam int ROWS = 12;

    // Each row's sign extension is replaced by its inverted sign bit and this
    // constant, -(2**25 + 2**27 + ... + 2**47) modulo 2**48.
    localparam logic [47:0] SIGN_CONSTANT = 48'h555556000000;

    logic               a_clock;
    logic               b_clock;
    logic               tree_clock;
    logic               sum_clock;
    logic               loaded_1;
    logic               loaded_2;

    logic signed [23:0] a;
    logic signed [23:0] b;
    logic [1:0]         rounding_1;
    logic [1:0]         rounding_2;

    logic [24:0]        multiplier_bits;
    logic [47:0]        rows [0:ROWS-1];
    logic [47:0]        negate_row;
    logic [47:0]        constant_row;
    logic               negative;

    logic [47:0]        level_1 [0:9];
    logic [47:0]        level_2 [0:6];
    logic [47:0]        level_3 [0:4];
    logic [47:0]        level_4 [0:3];
    logic [47:0]        level_5 [0:2];
    logic [47:0]        sum_row;
    logic [47:0]        carry_row;

    logic [47:0]        sum_1;
    logic [47:0]        carry_1;
    logic signed [47:0] total;
    logic signed [47:0] rounded;

    function automatic logic [47:0] carry_save_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [47:0] carry_save_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // CLOCK GATES
    tansy_clock_gate u_a_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (load),
        .test_enable (scan_enable),
        .gated_clk   (a_clock)
    );

    tansy_clock_gate u_b_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (load && !hold_b),
        .test_enable (scan_enable),
        .gated_clk   (b_clock)
    );

    tansy_clock_gate u_tree_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (loaded_1),
        .test_enable (scan_enable),
        .gated_clk   (tree_clock)
    );

    tansy_clock_gate u_sum_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (loaded_2),
        .test_enable (scan_enable),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loaded_1 <= 1'b0;
            loaded_2 <= 1'b0;
        end else begin
            loaded_1 <= load;
            loaded_2 <= loaded_1;
        end
    end

    // OPERANDS
    always_ff @(posedge a_clock or negedge reset_n) begin
        if (!reset_n) begin
            a <= '0;
            rounding_1 <= EXACT;
        end else begin
            a <= operand_a;
            rounding_1 <= rounding;
        end
    end

    always_ff @(posedge b_clock or negedge reset_n) begin
        if (!reset_n) begin
            b <= '0;
        end else begin
            b <= operand_b;
        end
    end

    // BOOTH ROWS
    // Digit i of b is -2 b[2i+1] + b[2i] + b[2i-1]. A negative digit inverts its
    // row and adds one at the row's lowest bit through the negate row.
    assign multiplier_bits = {b, 1'b0};

    always_comb begin
        negate_row = '0;
        for (int i = 0; i < ROWS; i++) begin
            logic        one;
            logic        two;
            logic        minus;
            logic [25:0] multiple;
            logic [25:0] selected;
            one = multiplier_bits[2 * i + 1] ^ multiplier_bits[2 * i];
            two = (multiplier_bits[2 * i + 2] & !multiplier_bits[2 * i + 1] & !multiplier_bits[2 * i])
                | (!multiplier_bits[2 * i + 2] & multiplier_bits[2 * i + 1] & multiplier_bits[2 * i]);
            minus = multiplier_bits[2 * i + 2];
            if (one) begin
                multiple = {a[23], a[23], a};
            end else if (two) begin
                multiple = {a[23], a, 1'b0};
            end else begin
                multiple = '0;
            end
            selected = multiple ^ {26{minus}};
            rows[i] = 48'({!selected[25], selected[24:0]}) << (2 * i);
            negate_row[2 * i] = minus;
        end
    end

    // The rounding constant is 2**(k-1) less one for a negative product, which
    // rounds ties away from zero under the arithmetic shift.
    assign negative = (a[23] ^ b[23]) & (a != '0) & (b != '0);

    always_comb begin
        case (rounding_1)
            ROUND_16: constant_row = negative ? 48'h555556007FFF : 48'h555556008000;
            ROUND_20: constant_row = negative ? 48'h55555607FFFF : 48'h555556080000;
            default:  constant_row = SIGN_CONSTANT;
        endcase
    end

    // CARRY-SAVE TREE
    // Fourteen rows reduce to two in six levels of 3:2 compressors.
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            level_1[2 * g] = carry_save_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
            level_1[2 * g + 1] = carry_save_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        level_1[8] = negate_row;
        level_1[9] = constant_row;

        for (int g = 0; g < 3; g++) begin
            level_2[2 * g] = carry_save_sum(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
            level_2[2 * g + 1] = carry_save_carry(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
        end
        level_2[6] = level_1[9];

        for (int g = 0; g < 2; g++) begin
            level_3[2 * g] = carry_save_sum(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
            level_3[2 * g + 1] = carry_save_carry(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
        end
        level_3[4] = level_2[6];

        level_4[0] = carry_save_sum(level_3[0], level_3[1], level_3[2]);
        level_4[1] = carry_save_carry(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];
        level_4[3] = level_3[4];

        level_5[0] = carry_save_sum(level_4[0], level_4[1], level_4[2]);
        level_5[1] = carry_save_carry(level_4[0], level_4[1], level_4[2]);
        level_5[2] = level_4[3];

        sum_row = carry_save_sum(level_5[0], level_5[1], level_5[2]);
        carry_row = carry_save_carry(level_5[0], level_5[1], level_5[2]);
    end

    always_ff @(posedge tree_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_1 <= '0;
            carry_1 <= '0;
            rounding_2 <= EXACT;
        end else begin
            sum_1 <= sum_row;
            carry_1 <= carry_row;
            rounding_2 <= rounding_1;
        end
    end

    // FINAL ADD AND ROUNDING
    // The conditional-sum adder is used here, because a plain addition is mapped as a
    // carry chain that missed the clock together with the rounding shift.
    tansy_accumulate_adder #(
        .WIDTH (48)
    ) u_final_adder (
        .a   (sum_1),
        .b   (carry_1),
        .sum (total)
    );

    always_comb begin
        case (rounding_2)
            ROUND_16: rounded = total >>> 16;
            ROUND_20: rounded = total >>> 20;
            default:  rounded = total;
        endcase
    end

    always_ff @(posedge sum_clock or negedge reset_n) begin
        if (!reset_n) begin
            product <= '0;
        end else begin
            product <= rounded;
        end
    end

endmodule
