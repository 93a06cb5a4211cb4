// Scaler of the solver: rnd(v, k) or floor(v / 2**k) for a shift k from -32 to 34.
module tansy_solver_scaler (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               issue,
    input  logic signed [33:0] value,
    input  logic signed [6:0]  shift,
    input  logic               floor_mode,
    output logic signed [34:0] result         // valid three cycles after issue
);

    localparam logic signed [25:0] LEFT_HIGH = 26'sh1FFFFFF;
    localparam logic signed [25:0] LEFT_LOW = -26'sh2000000;

    logic               input_clock;
    logic               shift_clock;
    logic               result_clock;
    logic               issued_1;
    logic               issued_2;

    logic signed [33:0] value_0;
    logic signed [6:0]  shift_0;
    logic               floor_0;

    logic               negative_round;
    logic               low_zero;
    logic signed [35:0] doubled;
    logic signed [35:0] right_shifted;

    logic [5:0]         left_amount;
    logic signed [25:0] clamped;
    logic signed [25:0] left_value;
    logic signed [25:0] left_step;
    logic               left_overflow;
    logic signed [25:0] left_result;

    logic [5:0]         group_ones;
    logic signed [35:0] right_1;
    logic [5:0]         group_ones_1;
    logic [34:0]        halved;
    logic [34:0]        carries;
    logic signed [25:0] left_1;
    logic               use_left_1;
    logic               round_1;

    // CLOCK GATES
    tansy_clock_gate u_input_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (issue),
        .test_enable (scan_enable),
        .gated_clk   (input_clock)
    );

    tansy_clock_gate u_shift_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (issued_1),
        .test_enable (scan_enable),
        .gated_clk   (shift_clock)
    );

    tansy_clock_gate u_result_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (issued_2),
        .test_enable (scan_enable),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issued_1 <= 1'b0;
            issued_2 <= 1'b0;
        end else begin
            issued_1 <= issue;
            issued_2 <= issued_1;
        end
    end

    // INPUT
    always_ff @(posedge input_clock or negedge reset_n) begin
        if (!reset_n) begin
            value_0 <= '0;
            shift_0 <= '0;
            floor_0 <= 1'b0;
        end else begin
            value_0 <= value;
            shift_0 <= shift;
            floor_0 <= floor_mode;
        end
    end

    // RIGHT SHIFT
    // For k >= 1, rnd(v, k) = ((v - [v < 0]) >> (k - 1) + 1) >> 1 with floor shifts,
    // which rounds ties away from zero. k = 0 passes through the same path. The
    // decrement changes v >> (k - 1) only when the k - 1 bits shifted out are all
    // zero, and then it cancels the final increment, so no subtraction precedes the shift.
    assign negative_round = value_0[33] & !floor_0 & (shift_0 > 7'sd0);
    assign doubled = {value_0[33], value_0, 1'b0};
    assign right_shifted = doubled >>> shift_0[5:0];

    always_comb begin
        low_zero = 1'b1;
        for (int position = 0; position < 34; position++) begin
            if (6'(position + 2) <= shift_0[5:0] && value_0[position]) begin
                low_zero = 1'b0;
            end
        end
    end

    // LEFT SHIFT
    // A left shift only feeds stores of 24 bits or less, so it saturates at 26 bits.
    assign left_amount = 6'(-shift_0);

    always_comb begin
        if (value_0[33:25] == '0 || value_0[33:25] == '1) begin
            clamped = value_0[25:0];
        end else begin
            clamped = value_0[33] ? LEFT_LOW : LEFT_HIGH;
        end
    end

    always_comb begin
        left_value = clamped;
        left_overflow = 1'b0;
        for (int stage = 0; stage < 6; stage++) begin
            left_step = left_value <<< (1 << stage);
            if (left_amount[stage]) begin
                if ((left_step >>> (1 << stage)) != left_value) begin
                    left_overflow = 1'b1;
                end
                left_value = left_step;
            end
        end
        if (left_overflow) begin
            left_result = clamped[25] ? LEFT_LOW : LEFT_HIGH;
        end else begin
            left_result = left_value;
        end
    end

    // The final rounding adds the low bit of the shifted value to the rest. The
    // six-bit groups that are all ones are found here, so that the carries of
    // that increment need no long chain in the next stage.
    always_comb begin
        group_ones = '1;
        for (int position = 0; position < 35; position++) begin
            group_ones[position / 6] = group_ones[position / 6] & right_shifted[position + 1];
        end
    end

    always_ff @(posedge shift_clock or negedge reset_n) begin
        if (!reset_n) begin
            right_1 <= '0;
            group_ones_1 <= '0;
            left_1 <= '0;
            use_left_1 <= 1'b0;
            round_1 <= 1'b0;
        end else begin
            right_1 <= right_shifted;
            group_ones_1 <= group_ones;
            left_1 <= left_result;
            use_left_1 <= shift_0[6];
            round_1 <= !floor_0 & !(negative_round & low_zero);
        end
    end

    // RESULT
    assign halved = right_1[35:1];

    always_comb begin
        for (int position = 0; position < 35; position++) begin
            carries[position] = round_1 & right_1[0];
            for (int group = 0; group < 6; group++) begin
                if (6 * group + 6 <= position) begin
                    carries[position] = carries[position] & group_ones_1[group];
                end
            end
            for (int lower = 0; lower < 35; lower++) begin
                if (lower >= 6 * (position / 6) && lower < position) begin
                    carries[position] = carries[position] & halved[lower];
                end
            end
        end
    end

    always_ff @(posedge result_clock or negedge reset_n) begin
        if (!reset_n) begin
            result <= '0;
        end else begin
            result <= use_left_1 ? 35'(left_1) : $signed(halved ^ carries);
        end
    end

endmodule
