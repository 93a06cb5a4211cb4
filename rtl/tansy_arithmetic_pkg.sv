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
    function automatic rows_t add_product(input rows_t rows, input int first, input logic [23:0] x, input int x_bits, input logic x_signed, input logic [13:0] y, input int y_bits, input logic y_signed, input logic negate);
        for (int j = 0; j < y_bits; j++) begin
            for (int i = 0; i < x_bits; i++) begin
                rows[first + j][i + j] = (x[i] & y[j]) ^ (((x_signed && i == x_bits - 1) != (y_signed && j == y_bits - 1)) != negate);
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
    // column, or else to one more row.
    function automatic rows_t with_constant(input rows_t rows, input rows_t used, input row_t constant, input int count);
        logic placed;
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
        logic placed;
        int   total;
        total = count;
        for (int column = 0; column < ROW_WIDTH; column++) begin
            placed = !constant[column];
            for (int row = 0; row < count; row++) begin
                if (!used[row][column]) begin
                    placed = 1'b1;
                end
            end
            if (!placed) begin
                total = count + 1;
            end
        end
        return total;
    endfunction

    // REDUCTION
    // Three rows become a sum and a carry row until two are left. The rows are taken in order of
    // their logic depth, and the deepest of each three enters its sum last.
    function automatic row_t [1:0] carry_save(input rows_t rows, input int count);
        rows_t level;
        rows_t next;
        int    depth [0:ROW_LIMIT-1];
        int    next_depth [0:ROW_LIMIT-1];
        int    size;
        int    used;
        row_t  row_swap;
        int    depth_swap;
        level = rows;
        next = '0;
        size = count;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            depth[row] = 0;
            next_depth[row] = 0;
        end
        while (size > 2) begin
            for (int pass = 0; pass < size; pass++) begin
                for (int row = 0; row + 1 < size - pass; row++) begin
                    if (depth[row] > depth[row+1]) begin
                        row_swap = level[row];
                        level[row] = level[row+1];
                        level[row+1] = row_swap;
                        depth_swap = depth[row];
                        depth[row] = depth[row+1];
                        depth[row+1] = depth_swap;
                    end
                end
            end

            used = 0;
            for (int row = 0; row + 2 < size; row += 3) begin
                next[used] = (level[row] ^ level[row+1]) ^ level[row+2];
                next[used+1] = ((level[row] & level[row+1]) | (level[row] & level[row+2]) | (level[row+1] & level[row+2])) << 1;
                next_depth[used] = ((depth[row+1] + 1 > depth[row+2]) ? depth[row+1] + 1 : depth[row+2]) + 1;
                next_depth[used+1] = depth[row+2] + 1;
                used += 2;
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
        return {level[1], level[0]};
    endfunction

endpackage
