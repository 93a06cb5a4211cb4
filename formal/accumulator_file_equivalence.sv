// Accumulator file against its frozen form, with the read select decoded from the frozen index.
module accumulator_file_frozen_indexed (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_enable,
    input  logic         select_load,
    input  logic [9:0]   lane_entry,
    input  logic [1:0]   lane_enable,
    input  logic         accumulate,
    input  logic [47:0]  product_re,
    input  logic [47:0]  product_im,
    input  logic [4:0]   solver_read_index,
    output logic [33:0]  solver_read_re,
    output logic [33:0]  solver_read_im,
    input  logic         solver_write,
    input  logic [4:0]   solver_write_index,
    input  logic [33:0]  solver_write_re,
    input  logic [33:0]  solver_write_im
);

    tansy_accumulator_file_frozen #(
        .LANES (2)
    ) u_file (
        .*
    );

endmodule

// The current file under the same ports.
module accumulator_file_current_indexed (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_enable,
    input  logic         select_load,
    input  logic [9:0]   lane_entry,
    input  logic [1:0]   lane_enable,
    input  logic         accumulate,
    input  logic [47:0]  product_re,
    input  logic [47:0]  product_im,
    input  logic [4:0]   solver_read_index,
    output logic [33:0]  solver_read_re,
    output logic [33:0]  solver_read_im,
    input  logic         solver_write,
    input  logic [4:0]   solver_write_index,
    input  logic [33:0]  solver_write_re,
    input  logic [33:0]  solver_write_im
);

    logic [26:0] solver_read_select_re;
    logic [26:0] solver_read_select_im;

    for (genvar entry = 0; entry < 27; entry++) begin : gen_decode
        assign solver_read_select_re[entry] = (solver_read_index == 5'(entry));
        assign solver_read_select_im[entry] = (solver_read_index == 5'(entry));
    end

    tansy_accumulator_file #(
        .LANES (2)
    ) u_file (
        .*
    );

endmodule
