// Carry-save rows of partial products and their reduction to a sum and a carry row.
package tansy_arithmetic_pkg;

    // ROWS
    // The rows are sized for the tallest and widest use, the conditioning unit's interpolator and
    // gain products. A unit uses the low columns that it needs, cuts its constants to them, and
    // slices its results; the columns above take only carries that nothing reads.
    localparam int ROW_WIDTH = 37;
    localparam int ROW_LIMIT = 43;

    typedef logic [ROW_WIDTH-1:0] row_t;
    typedef row_t [ROW_LIMIT-1:0] rows_t;

    // PARTIAL PRODUCTS
    // Rows of x * y, or of -(x * y), for two's complement or unsigned operands. Bits of negative
    // weight are inverted, which leaves a constant that the caller adds in free positions of the rows.
    // The units call this at elaboration only, to find the columns that each product uses and the
    // rows it gives for zero operands. The rows of each cycle are built by tansy_partial_products
    // from those two constants.
    function automatic rows_t add_product(input rows_t rows, input int first, input logic [23:0] x, input int x_bits, input logic x_signed, input logic [13:0] y, input int y_bits, input logic y_signed, input logic negate);
        row_t columns;
        row_t inverted;
        row_t product;
        columns = low_columns('1, x_bits);
        for (int j = 0; j < 14; j++) begin
            if (j < y_bits) begin
                inverted = negate ? columns : '0;
                if (x_signed) begin
                    inverted = inverted ^ (row_t'(1) << (x_bits - 1));
                end
                if (y_signed && j == y_bits - 1) begin
                    inverted = inverted ^ columns;
                end
                product = (row_t'(x) & columns & {ROW_WIDTH{y[j]}}) ^ inverted;
                rows[first + j] = (rows[first + j] & ~(columns << j)) | (product << j);
            end
        end
        return rows;
    endfunction

    function automatic row_t low_columns(input row_t value, input int width);
        row_t mask;
        mask = '1;
        return value & ~(mask << width);
    endfunction

    function automatic row_t row_total(input rows_t rows);
        row_t total;
        total = '0;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            total = total + rows[row];
        end
        return total;
    endfunction

    // CONSTANT PLACEMENT
    // Each bit of the constant goes to the first of the count rows that has no product bit in its
    // column, or else to one more row. The result holds only the constant's bits, and the caller
    // ORs it into its product rows.
    function automatic rows_t constant_rows(input rows_t used, input row_t constant, input int count);
        rows_t rows;
        logic  placed;
        rows = '0;
        for (int column = 0; column < ROW_WIDTH; column++) begin
            placed = !constant[column];
            for (int row = 0; row < count; row++) begin
                if (!placed && !used[row][column]) begin
                    rows[row][column] = 1'b1;
                    placed = 1'b1;
                end
            end
            if (!placed) begin
                rows[count][column] = 1'b1;
            end
        end
        return rows;
    endfunction

    function automatic int row_count(input rows_t used, input row_t constant, input int count);
        rows_t rows;
        rows = constant_rows(used, constant, count);
        return (rows[count] != '0) ? count + 1 : count;
    endfunction

    // REDUCTION SCHEDULE
    // Three rows become a sum and a carry row until two are left. The rows are taken in order of
    // their logic depth, and the deepest of each three enters its sum last. The depths depend only
    // on the row count, so the order is worked out once, at elaboration, as a list of 3:2 steps.
    // The count rows are rows 0 to count-1 of a store, step k writes its sum and carry to rows
    // ROW_LIMIT+2k and ROW_LIMIT+2k+1, and the schedule names the store rows that each step reads.
    // tansy_carry_save takes the schedule as a parameter and carries out the steps.
    localparam int STEP_LIMIT = ROW_LIMIT - 2;
    localparam int STORE_LIMIT = ROW_LIMIT + 2 * STEP_LIMIT;

    typedef logic [6:0] index_t;

    typedef struct packed {
        index_t                      steps;
        index_t [1:0]                result;
        index_t [STEP_LIMIT-1:0][2:0] operand;
    } schedule_t;

    function automatic schedule_t reduction(input int count);
        schedule_t schedule;
        int        level [0:ROW_LIMIT-1];
        int        next [0:ROW_LIMIT-1];
        int        depth [0:ROW_LIMIT-1];
        int        next_depth [0:ROW_LIMIT-1];
        int        size;
        int        used;
        int        steps;
        int        swap;
        schedule = '0;
        size = count;
        steps = 0;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            level[row] = row;
            next[row] = row;
            depth[row] = 0;
            next_depth[row] = 0;
        end
        while (size > 2) begin
            for (int pass = 0; pass < size; pass++) begin
                for (int row = 0; row + 1 < size - pass; row++) begin
                    if (depth[row] > depth[row+1]) begin
                        swap = level[row];
                        level[row] = level[row+1];
                        level[row+1] = swap;
                        swap = depth[row];
                        depth[row] = depth[row+1];
                        depth[row+1] = swap;
                    end
                end
            end

            used = 0;
            for (int row = 0; row + 2 < size; row += 3) begin
                schedule.operand[steps] = {index_t'(level[row+2]), index_t'(level[row+1]), index_t'(level[row])};
                next[used] = ROW_LIMIT + 2 * steps;
                next[used+1] = ROW_LIMIT + 2 * steps + 1;
                next_depth[used] = ((depth[row+1] + 1 > depth[row+2]) ? depth[row+1] + 1 : depth[row+2]) + 1;
                next_depth[used+1] = depth[row+2] + 1;
                used += 2;
                steps += 1;
            end
            for (int row = size - size % 3; row < size; row++) begin
                next[used] = level[row];
                next_depth[used] = depth[row];
                used += 1;
            end

            level = next;
            depth = next_depth;
            size = used;
        end
        schedule.steps = index_t'(steps);
        schedule.result = {index_t'(level[1]), index_t'(level[0])};
        return schedule;
    endfunction

endpackage
