// Tansy-DPD adaptation engine, top level.
module tansy_dpd #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        fab_clk,
    input  logic        rst_n,
    input  logic        fab_rst_n,

    input  logic [31:0] tx_data,
    input  logic        tx_valid,
    input  logic [31:0] fb_data,
    input  logic        fb_valid,

    output logic [31:0] coef_data,
    output logic [2:0]  coef_index,
    output logic        coef_write,
    output logic        coef_commit,

    input  logic [31:0] pkt_in_data,
    input  logic        pkt_in_last,
    input  logic        pkt_in_valid,
    output logic        pkt_in_ready,
    output logic [31:0] pkt_out_data,
    output logic        pkt_out_last,
    output logic        pkt_out_valid,
    input  logic        pkt_out_ready,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // The flow stitches the chains and drives scan_out.
    assign scan_out = 8'd0;

    // PACKET BRIDGE AND CORE RESET
    logic        core_reset_n;
    logic [31:0] request_data;
    logic        request_last;
    logic        request_valid;
    logic        request_ready;
    logic [31:0] response_data;
    logic        response_last;
    logic        response_valid;
    logic        response_ready;
    logic        fabric_reset;

    tansy_packet_bridge u_bridge (
        .clk           (clk),
        .fab_clk       (fab_clk),
        .rst_n         (rst_n),
        .fab_rst_n     (fab_rst_n),
        .scan_mode     (scan_mode),
        .pkt_in_data   (pkt_in_data),
        .pkt_in_last   (pkt_in_last),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_out_data  (pkt_out_data),
        .pkt_out_last  (pkt_out_last),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_ready (pkt_out_ready),
        .core_reset_n  (core_reset_n),
        .rx_data       (request_data),
        .rx_last       (request_last),
        .rx_valid      (request_valid),
        .rx_ready      (request_ready),
        .tx_data_word  (response_data),
        .tx_last       (response_last),
        .tx_valid      (response_valid),
        .tx_ready      (response_ready),
        .fabric_reset  (fabric_reset)
    );

    // SAMPLE PORT REGISTERS
    logic [31:0] composite_word;
    logic        composite_valid;
    logic [31:0] feedback_word;
    logic        feedback_valid;

    always_ff @(posedge clk) begin
        composite_word <= tx_data;
        feedback_word <= fb_data;
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            composite_valid <= 1'b0;
            feedback_valid <= 1'b0;
        end else begin
            composite_valid <= tx_valid;
            feedback_valid <= fb_valid;
        end
    end

    // COMMAND UNIT
    logic        trigger;
    logic        abort;
    logic        load_start;
    logic [4:0]  reg_window;
    logic [15:0] reg_damping;
    logic [3:0]  reg_step_shift;
    logic [31:0] reg_composite_floor;
    logic [31:0] reg_feedback_floor;
    logic [16:0] reg_correlation_floor;
    logic        busy;
    logic        update_end;
    logic [3:0]  update_error;
    logic        update_commit;
    logic        load_write;
    logic [2:0]  load_index;
    logic [31:0] load_data;
    logic [191:0] next_set;
    logic [191:0] committed_set;
    logic signed [23:0] gain_re;
    logic signed [23:0] gain_im;
    logic        gain_valid;
    logic signed [10:0] lag32;
    logic        saturated_commit;

    tansy_command u_command (
        .clk                   (clk),
        .core_reset_n          (core_reset_n),
        .rx_data               (request_data),
        .rx_last               (request_last),
        .rx_valid              (request_valid),
        .rx_ready              (request_ready),
        .tx_data_word          (response_data),
        .tx_last               (response_last),
        .tx_valid              (response_valid),
        .tx_ready              (response_ready),
        .fabric_reset          (fabric_reset),
        .trigger               (trigger),
        .abort                 (abort),
        .load_start            (load_start),
        .reg_window            (reg_window),
        .reg_damping           (reg_damping),
        .reg_step_shift        (reg_step_shift),
        .reg_composite_floor   (reg_composite_floor),
        .reg_feedback_floor    (reg_feedback_floor),
        .reg_correlation_floor (reg_correlation_floor),
        .busy                  (busy),
        .update_end            (update_end),
        .update_error          (update_error),
        .update_commit         (update_commit),
        .load_write            (load_write),
        .load_index            (load_index),
        .load_data             (load_data),
        .committed_set         (committed_set),
        .gain_re               (gain_re),
        .gain_im               (gain_im),
        .gain_valid            (gain_valid),
        .lag32                 (lag32),
        .saturated_commit      (saturated_commit)
    );

    // SEQUENCER
    logic                capture_write;
    logic [9:0]          capture_index;
    logic                read_enable;
    logic [9:0]          read_address_composite;
    logic [9:0]          read_address_feedback;
    logic                select_load;
    logic [LANES*5-1:0]  lane_entry;
    logic [LANES-1:0]    lane_enable;
    logic [LANES*3-1:0]  lane_a_select;
    logic [LANES*3-1:0]  lane_b_select;
    logic                accumulate;
    logic                solver_start;
    logic [2:0]          solver_job;
    logic signed [5:0]   solver_lag0;
    logic [LANES-1:0]    solver_lane_mask;
    logic                solver_abort;
    logic                solver_done;
    logic [3:0]          solver_error;
    logic [4:0]          cfg_window;
    logic [15:0]         cfg_damping;
    logic [3:0]          cfg_step_shift;
    logic [31:0]         cfg_composite_floor;
    logic [31:0]         cfg_feedback_floor;
    logic [16:0]         cfg_correlation_floor;
    logic signed [5:0]   lag_integer;
    logic [4:0]          lag_fraction;
    logic                coef_start;
    logic                commit_gain;
    logic                commit_pulse;

    tansy_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .trigger                (trigger),
        .abort                  (abort),
        .load_start             (load_start),
        .reg_window             (reg_window),
        .reg_damping            (reg_damping),
        .reg_step_shift         (reg_step_shift),
        .reg_composite_floor    (reg_composite_floor),
        .reg_feedback_floor     (reg_feedback_floor),
        .reg_correlation_floor  (reg_correlation_floor),
        .busy                   (busy),
        .update_end             (update_end),
        .update_error           (update_error),
        .update_commit          (update_commit),
        .composite_valid        (composite_valid),
        .feedback_valid         (feedback_valid),
        .capture_write          (capture_write),
        .capture_index          (capture_index),
        .read_enable            (read_enable),
        .read_address_composite (read_address_composite),
        .read_address_feedback  (read_address_feedback),
        .select_load            (select_load),
        .lane_entry             (lane_entry),
        .lane_enable            (lane_enable),
        .lane_a_select          (lane_a_select),
        .lane_b_select          (lane_b_select),
        .accumulate             (accumulate),
        .solver_start           (solver_start),
        .solver_job             (solver_job),
        .solver_lag0            (solver_lag0),
        .solver_lane_mask       (solver_lane_mask),
        .solver_abort           (solver_abort),
        .solver_done            (solver_done),
        .solver_error           (solver_error),
        .cfg_window             (cfg_window),
        .cfg_damping            (cfg_damping),
        .cfg_step_shift         (cfg_step_shift),
        .cfg_composite_floor    (cfg_composite_floor),
        .cfg_feedback_floor     (cfg_feedback_floor),
        .cfg_correlation_floor  (cfg_correlation_floor),
        .lag_integer            (lag_integer),
        .coef_start             (coef_start),
        .commit_gain            (commit_gain),
        .commit_pulse           (commit_pulse)
    );

    // CAPTURES
    logic [23:0] composite_operand;
    logic [23:0] feedback_operand;

    tansy_capture u_capture (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .scan_mode              (scan_mode),
        .write_enable           (capture_write),
        .write_index            (capture_index),
        .composite_word         (composite_word),
        .feedback_word          (feedback_word),
        .read_enable            (read_enable),
        .read_address_composite (read_address_composite),
        .read_address_feedback  (read_address_feedback),
        .composite_operand      (composite_operand),
        .feedback_operand       (feedback_operand)
    );

    // BASIS AND CONDITIONING
    logic [143:0]       basis_terms;
    logic [23:0]        error_term;
    logic [23:0]        aligned_feedback;
    logic [LANES*24-1:0] lag_feedback;
    logic signed [23:0] gain_new_re;
    logic signed [23:0] gain_new_im;

    tansy_basis u_basis (
        .clk         (clk),
        .composite   (composite_operand),
        .basis_terms (basis_terms)
    );

    tansy_condition #(
        .LANES (LANES)
    ) u_condition (
        .clk              (clk),
        .composite        (composite_operand),
        .feedback         (feedback_operand),
        .lag_fraction     (lag_fraction),
        .gain_re          (gain_new_re),
        .gain_im          (gain_new_im),
        .error_term       (error_term),
        .aligned_feedback (aligned_feedback),
        .lag_feedback     (lag_feedback)
    );

    // LANES
    logic [LANES*24-1:0] product_re;
    logic [LANES*24-1:0] product_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        tansy_mac_lane u_lane (
            .clk              (clk),
            .a_select         (lane_a_select[3*lane +: 3]),
            .b_select         (lane_b_select[3*lane +: 3]),
            .basis_terms      (basis_terms),
            .error_term       (error_term),
            .aligned_feedback (aligned_feedback),
            .lag_feedback     (lag_feedback[24*lane +: 24]),
            .product_re       (product_re[24*lane +: 24]),
            .product_im       (product_im[24*lane +: 24])
        );
    end

    // ACCUMULATOR FILE
    logic [26:0] solver_read_select_re;
    logic [26:0] solver_read_select_im;
    logic [33:0] solver_read_re;
    logic [33:0] solver_read_im;
    logic        solver_write;
    logic [4:0]  solver_write_index;
    logic [33:0] solver_write_re;
    logic [33:0] solver_write_im;

    tansy_accumulator_file #(
        .LANES (LANES)
    ) u_accum (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .scan_enable           (scan_en),
        .select_load           (select_load),
        .lane_entry            (lane_entry),
        .lane_enable           (lane_enable),
        .accumulate            (accumulate),
        .product_re            (product_re),
        .product_im            (product_im),
        .solver_read_select_re (solver_read_select_re),
        .solver_read_select_im (solver_read_select_im),
        .solver_read_re        (solver_read_re),
        .solver_read_im        (solver_read_im),
        .solver_write          (solver_write),
        .solver_write_index    (solver_write_index),
        .solver_write_re       (solver_write_re),
        .solver_write_im       (solver_write_im)
    );

    // SOLVER
    tansy_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk                   (clk),
        .core_reset_n          (core_reset_n),
        .scan_enable           (scan_en),
        .solver_read_select_re (solver_read_select_re),
        .solver_read_select_im (solver_read_select_im),
        .solver_read_re        (solver_read_re),
        .solver_read_im        (solver_read_im),
        .solver_write          (solver_write),
        .solver_write_index    (solver_write_index),
        .solver_write_re       (solver_write_re),
        .solver_write_im       (solver_write_im),
        .solver_start          (solver_start),
        .solver_job            (solver_job),
        .solver_lag0           (solver_lag0),
        .solver_lane_mask      (solver_lane_mask),
        .solver_abort          (solver_abort),
        .solver_done           (solver_done),
        .solver_error          (solver_error),
        .cfg_window            (cfg_window),
        .cfg_damping           (cfg_damping),
        .cfg_step_shift        (cfg_step_shift),
        .cfg_composite_floor   (cfg_composite_floor),
        .cfg_feedback_floor    (cfg_feedback_floor),
        .cfg_correlation_floor (cfg_correlation_floor),
        .lag_integer           (lag_integer),
        .lag_fraction          (lag_fraction),
        .lag32                 (lag32),
        .gain_new_re           (gain_new_re),
        .gain_new_im           (gain_new_im),
        .next_set              (next_set),
        .committed_set         (committed_set),
        .gain_re               (gain_re),
        .gain_im               (gain_im),
        .gain_valid            (gain_valid),
        .commit                (commit_pulse),
        .commit_gain           (commit_gain),
        .load_write            (load_write),
        .load_index            (load_index),
        .load_data             (load_data),
        .saturated_commit      (saturated_commit)
    );

    // COEFFICIENT PORT
    tansy_coef_port u_coef_port (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .coef_start   (coef_start),
        .next_set     (next_set),
        .coef_data    (coef_data),
        .coef_index   (coef_index),
        .coef_write   (coef_write),
        .coef_commit  (coef_commit),
        .commit_pulse (commit_pulse)
    );

endmodule
