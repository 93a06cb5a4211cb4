// Reduction of carry-save rows to a sum and a carry row by a schedule of 3:2 steps.
module tansy_carry_save
    import tansy_arithmetic_pkg::*;
#(
    parameter schedule_t SCHEDULE = '0
) (
    input  row_t rows [0:ROW_LIMIT-1],
    output row_t sum,
    output row_t carry
);

    // 3:2 STEPS
    // The loops have constant bounds and the schedule is a parameter, so every step reads and
    // writes store rows of fixed index. Rows that no step writes are never read.
    row_t store [0:STORE_LIMIT-1];

    always_comb begin
        row_t first;
        row_t second;
        row_t third;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            store[row] = rows[row];
        end
        for (int step = 0; step < STEP_LIMIT; step++) begin
            if (step < SCHEDULE.steps) begin
                first = store[SCHEDULE.operand[step][0]];
                second = store[SCHEDULE.operand[step][1]];
                third = store[SCHEDULE.operand[step][2]];
                store[ROW_LIMIT + 2 * step] = (first ^ second) ^ third;
                store[ROW_LIMIT + 2 * step + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            end
        end
    end

    assign sum = store[SCHEDULE.result[0]];
    assign carry = store[SCHEDULE.result[1]];

endmodule
