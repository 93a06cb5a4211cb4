// The sequencer and its coefficient port against a copy whose sequencer takes a commit pulse in JOB.
module mutant_job_commit (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         trigger,
    input  logic         abort,
    input  logic         load_start,
    input  logic [4:0]   reg_window,
    input  logic [15:0]  reg_damping,
    input  logic [3:0]   reg_step_shift,
    input  logic [31:0]  reg_composite_floor,
    input  logic [31:0]  reg_feedback_floor,
    input  logic [16:0]  reg_correlation_floor,
    input  logic         composite_valid,
    input  logic         feedback_valid,
    input  logic         solver_done,
    input  logic [3:0]   solver_error,
    input  logic [5:0]   lag_integer,
    input  logic [191:0] next_set
);

    parameter bit STRICT = 1'b0;

    // OUTPUTS OF BOTH COPIES
    logic        busy_original;
    logic        busy_mutant;
    logic        update_end_original;
    logic        update_end_mutant;
    logic [3:0]  update_error_original;
    logic [3:0]  update_error_mutant;
    logic        update_commit_original;
    logic        update_commit_mutant;
    logic        capture_write_original;
    logic        capture_write_mutant;
    logic [9:0]  capture_index_original;
    logic [9:0]  capture_index_mutant;
    logic        read_enable_original;
    logic        read_enable_mutant;
    logic [9:0]  read_address_composite_original;
    logic [9:0]  read_address_composite_mutant;
    logic [9:0]  read_address_feedback_original;
    logic [9:0]  read_address_feedback_mutant;
    logic        select_load_original;
    logic        select_load_mutant;
    logic [9:0]  lane_entry_original;
    logic [9:0]  lane_entry_mutant;
    logic [1:0]  lane_enable_original;
    logic [1:0]  lane_enable_mutant;
    logic [5:0]  lane_a_select_original;
    logic [5:0]  lane_a_select_mutant;
    logic [5:0]  lane_b_select_original;
    logic [5:0]  lane_b_select_mutant;
    logic        accumulate_original;
    logic        accumulate_mutant;
    logic        solver_start_original;
    logic        solver_start_mutant;
    logic [2:0]  solver_job_original;
    logic [2:0]  solver_job_mutant;
    logic [5:0]  solver_lag0_original;
    logic [5:0]  solver_lag0_mutant;
    logic [1:0]  solver_lane_mask_original;
    logic [1:0]  solver_lane_mask_mutant;
    logic        solver_abort_original;
    logic        solver_abort_mutant;
    logic [4:0]  cfg_window_original;
    logic [4:0]  cfg_window_mutant;
    logic [15:0] cfg_damping_original;
    logic [15:0] cfg_damping_mutant;
    logic [3:0]  cfg_step_shift_original;
    logic [3:0]  cfg_step_shift_mutant;
    logic [31:0] cfg_composite_floor_original;
    logic [31:0] cfg_composite_floor_mutant;
    logic [31:0] cfg_feedback_floor_original;
    logic [31:0] cfg_feedback_floor_mutant;
    logic [16:0] cfg_correlation_floor_original;
    logic [16:0] cfg_correlation_floor_mutant;
    logic        coef_start_original;
    logic        coef_start_mutant;
    logic        commit_gain_original;
    logic        commit_gain_mutant;
    logic [31:0] coef_data_original;
    logic [31:0] coef_data_mutant;
    logic [2:0]  coef_index_original;
    logic [2:0]  coef_index_mutant;
    logic        coef_write_original;
    logic        coef_write_mutant;
    logic        coef_commit_original;
    logic        coef_commit_mutant;
    logic        commit_pulse_original;
    logic        commit_pulse_mutant;

    // ORIGINAL
    tansy_sequencer original (
        .clk (clk),
        .reset_n (reset_n),
        .trigger (trigger),
        .abort (abort),
        .load_start (load_start),
        .reg_window (reg_window),
        .reg_damping (reg_damping),
        .reg_step_shift (reg_step_shift),
        .reg_composite_floor (reg_composite_floor),
        .reg_feedback_floor (reg_feedback_floor),
        .reg_correlation_floor (reg_correlation_floor),
        .composite_valid (composite_valid),
        .feedback_valid (feedback_valid),
        .solver_done (solver_done),
        .solver_error (solver_error),
        .lag_integer (lag_integer),
        .commit_pulse (commit_pulse_original),
        .busy (busy_original),
        .update_end (update_end_original),
        .update_error (update_error_original),
        .update_commit (update_commit_original),
        .capture_write (capture_write_original),
        .capture_index (capture_index_original),
        .read_enable (read_enable_original),
        .read_address_composite (read_address_composite_original),
        .read_address_feedback (read_address_feedback_original),
        .select_load (select_load_original),
        .lane_entry (lane_entry_original),
        .lane_enable (lane_enable_original),
        .lane_a_select (lane_a_select_original),
        .lane_b_select (lane_b_select_original),
        .accumulate (accumulate_original),
        .solver_start (solver_start_original),
        .solver_job (solver_job_original),
        .solver_lag0 (solver_lag0_original),
        .solver_lane_mask (solver_lane_mask_original),
        .solver_abort (solver_abort_original),
        .cfg_window (cfg_window_original),
        .cfg_damping (cfg_damping_original),
        .cfg_step_shift (cfg_step_shift_original),
        .cfg_composite_floor (cfg_composite_floor_original),
        .cfg_feedback_floor (cfg_feedback_floor_original),
        .cfg_correlation_floor (cfg_correlation_floor_original),
        .coef_start (coef_start_original),
        .commit_gain (commit_gain_original)
    );

    tansy_coef_port original_port (
        .clk (clk),
        .core_reset_n (reset_n),
        .coef_start (coef_start_original),
        .next_set (next_set),
        .coef_data (coef_data_original),
        .coef_index (coef_index_original),
        .coef_write (coef_write_original),
        .coef_commit (coef_commit_original),
        .commit_pulse (commit_pulse_original)
    );

    // MUTANT
    tansy_sequencer_mutant mutant (
        .clk (clk),
        .reset_n (reset_n),
        .trigger (trigger),
        .abort (abort),
        .load_start (load_start),
        .reg_window (reg_window),
        .reg_damping (reg_damping),
        .reg_step_shift (reg_step_shift),
        .reg_composite_floor (reg_composite_floor),
        .reg_feedback_floor (reg_feedback_floor),
        .reg_correlation_floor (reg_correlation_floor),
        .composite_valid (composite_valid),
        .feedback_valid (feedback_valid),
        .solver_done (solver_done),
        .solver_error (solver_error),
        .lag_integer (lag_integer),
        .commit_pulse (commit_pulse_mutant),
        .busy (busy_mutant),
        .update_end (update_end_mutant),
        .update_error (update_error_mutant),
        .update_commit (update_commit_mutant),
        .capture_write (capture_write_mutant),
        .capture_index (capture_index_mutant),
        .read_enable (read_enable_mutant),
        .read_address_composite (read_address_composite_mutant),
        .read_address_feedback (read_address_feedback_mutant),
        .select_load (select_load_mutant),
        .lane_entry (lane_entry_mutant),
        .lane_enable (lane_enable_mutant),
        .lane_a_select (lane_a_select_mutant),
        .lane_b_select (lane_b_select_mutant),
        .accumulate (accumulate_mutant),
        .solver_start (solver_start_mutant),
        .solver_job (solver_job_mutant),
        .solver_lag0 (solver_lag0_mutant),
        .solver_lane_mask (solver_lane_mask_mutant),
        .solver_abort (solver_abort_mutant),
        .cfg_window (cfg_window_mutant),
        .cfg_damping (cfg_damping_mutant),
        .cfg_step_shift (cfg_step_shift_mutant),
        .cfg_composite_floor (cfg_composite_floor_mutant),
        .cfg_feedback_floor (cfg_feedback_floor_mutant),
        .cfg_correlation_floor (cfg_correlation_floor_mutant),
        .coef_start (coef_start_mutant),
        .commit_gain (commit_gain_mutant)
    );

    tansy_coef_port mutant_port (
        .clk (clk),
        .core_reset_n (reset_n),
        .coef_start (coef_start_mutant),
        .next_set (next_set),
        .coef_data (coef_data_mutant),
        .coef_index (coef_index_mutant),
        .coef_write (coef_write_mutant),
        .coef_commit (coef_commit_mutant),
        .commit_pulse (commit_pulse_mutant)
    );

    // INTERNAL STATE
    // The proof script connects these to registers of the two copies.
    logic [2:0]  state_original;
    logic [2:0]  state_mutant;
    logic [11:0] wait_count_original;
    logic [11:0] wait_count_mutant;
    logic [9:0]  count_original;
    logic [9:0]  count_mutant;
    logic [1:0]  pass_kind_original;
    logic [1:0]  pass_kind_mutant;
    logic [4:0]  entry_base_original;
    logic [4:0]  entry_base_mutant;
    logic [5:0]  lag_start_original;
    logic [5:0]  lag_start_mutant;
    logic        commit_update_original;
    logic        commit_update_mutant;
    logic        plan_load_original;
    logic        plan_load_mutant;
    logic [9:0]  plan_entry_original;
    logic [9:0]  plan_entry_mutant;
    logic [1:0]  plan_enable_original;
    logic [1:0]  plan_enable_mutant;
    logic [5:0]  plan_a_select_original;
    logic [5:0]  plan_a_select_mutant;
    logic [5:0]  plan_b_select_original;
    logic [5:0]  plan_b_select_mutant;
    logic        running_original;
    logic        running_mutant;
    logic [2:0]  step_original;
    logic [2:0]  step_mutant;
    logic [2:0]  word_select_original;
    logic [2:0]  word_select_mutant;

    // START
    // The proof starts from reset. STRICT starts both copies from any state that they share, in
    // which the port may pulse while the sequencer is in JOB, and the mutant must fail it.
    if (STRICT) begin : shared_start
        initial assume ({state_mutant, wait_count_mutant, count_mutant, pass_kind_mutant, entry_base_mutant,
            lag_start_mutant, commit_update_mutant, plan_load_mutant, plan_entry_mutant, plan_enable_mutant,
            plan_a_select_mutant, plan_b_select_mutant, capture_index_mutant, select_load_mutant,
            lane_entry_mutant, lane_enable_mutant, lane_a_select_mutant, lane_b_select_mutant,
            accumulate_mutant, solver_start_mutant, solver_job_mutant, solver_lane_mask_mutant,
            cfg_window_mutant, cfg_damping_mutant, cfg_step_shift_mutant, cfg_composite_floor_mutant,
            cfg_feedback_floor_mutant, cfg_correlation_floor_mutant, running_mutant, step_mutant,
            word_select_mutant, commit_pulse_mutant, coef_data_mutant, coef_index_mutant, coef_write_mutant,
            coef_commit_mutant}
            == {state_original, wait_count_original, count_original, pass_kind_original, entry_base_original,
            lag_start_original, commit_update_original, plan_load_original, plan_entry_original,
            plan_enable_original, plan_a_select_original, plan_b_select_original, capture_index_original,
            select_load_original, lane_entry_original, lane_enable_original, lane_a_select_original,
            lane_b_select_original, accumulate_original, solver_start_original, solver_job_original,
            solver_lane_mask_original, cfg_window_original, cfg_damping_original, cfg_step_shift_original,
            cfg_composite_floor_original, cfg_feedback_floor_original, cfg_correlation_floor_original,
            running_original, step_original, word_select_original, commit_pulse_original, coef_data_original,
            coef_index_original, coef_write_original, coef_commit_original});
    end else begin : reset_start
        initial assume (!reset_n);
    end

    // PROPERTIES
    // Every output of both units and every register is the same in every cycle.
    always @* begin
        // sequencer outputs
        assert (busy_mutant == busy_original);
        assert (update_end_mutant == update_end_original);
        assert (update_error_mutant == update_error_original);
        assert (update_commit_mutant == update_commit_original);
        assert (capture_write_mutant == capture_write_original);
        assert (capture_index_mutant == capture_index_original);
        assert (read_enable_mutant == read_enable_original);
        assert (read_address_composite_mutant == read_address_composite_original);
        assert (read_address_feedback_mutant == read_address_feedback_original);
        assert (select_load_mutant == select_load_original);
        assert (lane_entry_mutant == lane_entry_original);
        assert (lane_enable_mutant == lane_enable_original);
        assert (lane_a_select_mutant == lane_a_select_original);
        assert (lane_b_select_mutant == lane_b_select_original);
        assert (accumulate_mutant == accumulate_original);
        assert (solver_start_mutant == solver_start_original);
        assert (solver_job_mutant == solver_job_original);
        assert (solver_lag0_mutant == solver_lag0_original);
        assert (solver_lane_mask_mutant == solver_lane_mask_original);
        assert (solver_abort_mutant == solver_abort_original);
        assert (cfg_window_mutant == cfg_window_original);
        assert (cfg_damping_mutant == cfg_damping_original);
        assert (cfg_step_shift_mutant == cfg_step_shift_original);
        assert (cfg_composite_floor_mutant == cfg_composite_floor_original);
        assert (cfg_feedback_floor_mutant == cfg_feedback_floor_original);
        assert (cfg_correlation_floor_mutant == cfg_correlation_floor_original);
        assert (coef_start_mutant == coef_start_original);
        assert (commit_gain_mutant == commit_gain_original);

        // port outputs
        assert (coef_data_mutant == coef_data_original);
        assert (coef_index_mutant == coef_index_original);
        assert (coef_write_mutant == coef_write_original);
        assert (coef_commit_mutant == coef_commit_original);
        assert (commit_pulse_mutant == commit_pulse_original);

        // internal state
        assert (state_mutant == state_original);
        assert (wait_count_mutant == wait_count_original);
        assert (count_mutant == count_original);
        assert (pass_kind_mutant == pass_kind_original);
        assert (entry_base_mutant == entry_base_original);
        assert (lag_start_mutant == lag_start_original);
        assert (commit_update_mutant == commit_update_original);
        assert (plan_load_mutant == plan_load_original);
        assert (plan_entry_mutant == plan_entry_original);
        assert (plan_enable_mutant == plan_enable_original);
        assert (plan_a_select_mutant == plan_a_select_original);
        assert (plan_b_select_mutant == plan_b_select_original);
        assert (running_mutant == running_original);
        assert (step_mutant == step_original);
        assert (word_select_mutant == word_select_original);
    end

endmodule
