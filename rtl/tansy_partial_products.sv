// Partial-product rows of one product, placed from row FIRST of the carry-save rows.
module tansy_partial_products
    import tansy_arithmetic_pkg::*;
#(
    parameter int FIRST = 0,
    parameter int X_BITS = 12,
    parameter bit X_SIGNED = 1'b1,
    parameter int Y_BITS = 12,
    parameter bit Y_SIGNED = 1'b1,
    parameter bit NEGATE = 1'b0
) (
    input  logic [23:0] x,
    input  logic [13:0] y,
    output row_t        rows [0:ROW_LIMIT-1]
);

    // ROW CONSTANTS
    // Row FIRST+j is x shifted by j, cut to the product's columns, gated by y[j] and XORed with the
    // row that zero operands give. Both constants come from add_product at elaboration.
    localparam rows_t ZERO = add_product('0, FIRST, '0, X_BITS, X_SIGNED, '0, Y_BITS, Y_SIGNED, NEGATE);
    localparam rows_t COLUMNS = add_product('0, FIRST, '1, X_BITS, X_SIGNED, '1, Y_BITS, Y_SIGNED, NEGATE) ^ ZERO;

    // ROWS
    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_row
        if (row >= FIRST && row < FIRST + Y_BITS) begin : gen_product
            assign rows[row] = ((row_t'(x) << (row - FIRST)) & COLUMNS[row] & {ROW_WIDTH{y[row - FIRST]}}) ^ ZERO[row];
        end else begin : gen_empty
            assign rows[row] = '0;
        end
    end

endmodule
