// The solver multiplier against a second copy with carry_zero[321] of its final adder held at one.
module mutant_final_carry (
    input  logic               reset_n,
    input  logic               load,
    input  logic               hold_b,
    input  logic signed [23:0] operand_a,
    input  logic signed [23:0] operand_b,
    input  logic [1:0]         rounding
);

    parameter bit ROUNDED = 1'b0;

    // CLOCK
    logic clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // INPUTS
    // The solver uses rounding codes 0 to 2 only.
    logic [2:0] steps = 3'd0;

    always @($global_clock) begin
        if (steps != 3'd7) begin
            steps <= steps + 3'd1;
        end
        if (steps < 3'd3) begin
            assume (!reset_n);
        end
        assume (rounding != 2'd3);
        if (steps != 3'd0 && !$fell(clk)) begin
            assume ($stable(reset_n));
            assume ($stable(load));
            assume ($stable(hold_b));
            assume ($stable(operand_a));
            assume ($stable(operand_b));
            assume ($stable(rounding));
        end
    end

    // COPIES
    logic signed [47:0] product_original;
    logic signed [47:0] product_mutant;

    tansy_solver_multiplier original (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_enable (1'b0),
        .load        (load),
        .hold_b      (hold_b),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .rounding    (rounding),
        .product     (product_original)
    );

    tansy_solver_multiplier mutant (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_enable (1'b0),
        .load        (load),
        .hold_b      (hold_b),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .rounding    (rounding),
        .product     (product_mutant)
    );

    // ROUNDING OF THE PRODUCT ON THE OUTPUT
    logic [1:0] rounding_1 = 2'd0;
    logic [1:0] rounding_2 = 2'd0;
    logic [1:0] rounding_3 = 2'd0;
    logic [1:0] loads = 2'd0;

    always @(posedge clk) begin
        if (load) begin
            rounding_1 <= rounding;
        end
        rounding_2 <= rounding_1;
        rounding_3 <= rounding_2;
        if (loads != 2'd3 && load) begin
            loads <= loads + 2'd1;
        end
    end

    // PROPERTIES
    // The products are compared once a product has been loaded, with EXACT rounding, or with
    // rnd(p, 16) and rnd(p, 20) where ROUNDED is set.
    always @($global_clock) begin
        if (steps >= 3'd3 && reset_n && loads == 2'd3) begin
            if ((rounding_3 == 2'd0) != ROUNDED) begin
                assert (product_mutant == product_original);
            end
        end
    end

endmodule
