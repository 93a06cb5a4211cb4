// Solver against its frozen form: the read select copies are the decoded read index.
module solver_frozen_decoded (
    input  logic               clk,
    input  logic               core_reset_n,
    input  logic               scan_enable,
    output logic [26:0]        solver_read_select_re,
    output logic [26:0]        solver_read_select_im,
    input  logic [33:0]        solver_read_re,
    input  logic [33:0]        solver_read_im,
    output logic               solver_write,
    output logic [4:0]         solver_write_index,
    output logic [33:0]        solver_write_re,
    output logic [33:0]        solver_write_im,
    input  logic               solver_start,
    input  logic [2:0]         solver_job,
    input  logic signed [5:0]  solver_lag0,
    input  logic [1:0]         solver_lane_mask,
    input  logic               solver_abort,
    output logic               solver_done,
    output logic [3:0]         solver_error,
    input  logic [4:0]         cfg_window,
    input  logic [15:0]        cfg_damping,
    input  logic [3:0]         cfg_step_shift,
    input  logic [31:0]        cfg_composite_floor,
    input  logic [31:0]        cfg_feedback_floor,
    input  logic [16:0]        cfg_correlation_floor,
    output logic signed [5:0]  lag_integer,
    output logic [4:0]         lag_fraction,
    output logic signed [10:0] lag32,
    output logic signed [23:0] gain_new_re,
    output logic signed [23:0] gain_new_im,
    input  logic               commit,
    input  logic               commit_gain,
    input  logic               load_write,
    input  logic [2:0]         load_index,
    input  logic [31:0]        load_data,
    output logic [191:0]       next_set,
    output logic [191:0]       committed_set,
    output logic signed [23:0] gain_re,
    output logic signed [23:0] gain_im,
    output logic               gain_valid
);

    logic [4:0] solver_read_index;

    tansy_solver_frozen #(
        .LANES (2)
    ) u_solver (
        .*
    );

    for (genvar entry = 0; entry < 27; entry++) begin : gen_decode
        assign solver_read_select_re[entry] = (solver_read_index == 5'(entry));
        assign solver_read_select_im[entry] = (solver_read_index == 5'(entry));
    end

endmodule

// The current solver under the same ports.
module solver_current (
    input  logic               clk,
    input  logic               core_reset_n,
    input  logic               scan_enable,
    output logic [26:0]        solver_read_select_re,
    output logic [26:0]        solver_read_select_im,
    input  logic [33:0]        solver_read_re,
    input  logic [33:0]        solver_read_im,
    output logic               solver_write,
    output logic [4:0]         solver_write_index,
    output logic [33:0]        solver_write_re,
    output logic [33:0]        solver_write_im,
    input  logic               solver_start,
    input  logic [2:0]         solver_job,
    input  logic signed [5:0]  solver_lag0,
    input  logic [1:0]         solver_lane_mask,
    input  logic               solver_abort,
    output logic               solver_done,
    output logic [3:0]         solver_error,
    input  logic [4:0]         cfg_window,
    input  logic [15:0]        cfg_damping,
    input  logic [3:0]         cfg_step_shift,
    input  logic [31:0]        cfg_composite_floor,
    input  logic [31:0]        cfg_feedback_floor,
    input  logic [16:0]        cfg_correlation_floor,
    output logic signed [5:0]  lag_integer,
    output logic [4:0]         lag_fraction,
    output logic signed [10:0] lag32,
    output logic signed [23:0] gain_new_re,
    output logic signed [23:0] gain_new_im,
    input  logic               commit,
    input  logic               commit_gain,
    input  logic               load_write,
    input  logic [2:0]         load_index,
    input  logic [31:0]        load_data,
    output logic [191:0]       next_set,
    output logic [191:0]       committed_set,
    output logic signed [23:0] gain_re,
    output logic signed [23:0] gain_im,
    output logic               gain_valid
);

    tansy_solver #(
        .LANES (2)
    ) u_solver (
        .*
    );

endmodule
