// Sequencer against its frozen form: lane outputs one cycle later, every other output the same.
module sequencer_equivalence (
    input logic        clk,
    input logic        trigger,
    input logic        abort,
    input logic        load_start,
    input logic [4:0]  reg_window,
    input logic [15:0] reg_damping,
    input logic [3:0]  reg_step_shift,
    input logic [31:0] reg_composite_floor,
    input logic [31:0] reg_feedback_floor,
    input logic [16:0] reg_correlation_floor,
    input logic        composite_valid,
    input logic        feedback_valid,
    input logic        solver_done,
    input logic [3:0]  solver_error,
    input logic [5:0]  lag_integer,
    input logic        commit_pulse
);

    localparam int LANES = 2;
    localparam int LANE_BITS = 1 + LANES * 12;
    localparam int OTHER_BITS = 4 + 4 + 1 + 10 + 1 + 10 + 10 + 1 + 1 + 3 + 6 + LANES + 1 + 5 + 16 + 4 + 32 + 32 + 17 + 2;

    // RESET
    // One reset pulse in the first cycle, as the core reset gives it.
    logic reset_n;
    logic started;

    initial started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = started;

    // FROZEN AND CURRENT UNITS
    logic [OTHER_BITS-1:0] frozen_other;
    logic [OTHER_BITS-1:0] current_other;
    logic [LANE_BITS-1:0]  frozen_lane;
    logic [LANE_BITS-1:0]  current_lane;
    logic                  current_accumulate;
    logic                  current_select_load;

    tansy_sequencer_frozen #(
        .LANES (LANES)
    ) u_frozen (
        .clk                    (clk),
        .reset_n                (reset_n),
        .trigger                (trigger),
        .abort                  (abort),
        .load_start             (load_start),
        .reg_window             (reg_window),
        .reg_damping            (reg_damping),
        .reg_step_shift         (reg_step_shift),
        .reg_composite_floor    (reg_composite_floor),
        .reg_feedback_floor     (reg_feedback_floor),
        .reg_correlation_floor  (reg_correlation_floor),
        .busy                   (frozen_other[0]),
        .update_end             (frozen_other[1]),
        .update_error           (frozen_other[5:2]),
        .update_commit          (frozen_other[6]),
        .composite_valid        (composite_valid),
        .feedback_valid         (feedback_valid),
        .capture_write          (frozen_other[7]),
        .capture_index          (frozen_other[17:8]),
        .read_enable            (frozen_other[18]),
        .read_address_composite (frozen_other[28:19]),
        .read_address_feedback  (frozen_other[38:29]),
        .select_load            (frozen_lane[0]),
        .lane_entry             (frozen_lane[10:1]),
        .lane_enable            (frozen_lane[12:11]),
        .lane_a_select          (frozen_lane[18:13]),
        .lane_b_select          (frozen_lane[24:19]),
        .accumulate             (frozen_other[39]),
        .solver_start           (frozen_other[40]),
        .solver_job             (frozen_other[43:41]),
        .solver_lag0            (frozen_other[49:44]),
        .solver_lane_mask       (frozen_other[51:50]),
        .solver_abort           (frozen_other[52]),
        .solver_done            (solver_done),
        .solver_error           (solver_error),
        .cfg_window             (frozen_other[57:53]),
        .cfg_damping            (frozen_other[73:58]),
        .cfg_step_shift         (frozen_other[77:74]),
        .cfg_composite_floor    (frozen_other[109:78]),
        .cfg_feedback_floor     (frozen_other[141:110]),
        .cfg_correlation_floor  (frozen_other[158:142]),
        .lag_integer            (lag_integer),
        .coef_start             (frozen_other[159]),
        .commit_gain            (frozen_other[160]),
        .commit_pulse           (commit_pulse)
    );

    tansy_sequencer #(
        .LANES (LANES)
    ) u_current (
        .clk                    (clk),
        .reset_n                (reset_n),
        .trigger                (trigger),
        .abort                  (abort),
        .load_start             (load_start),
        .reg_window             (reg_window),
        .reg_damping            (reg_damping),
        .reg_step_shift         (reg_step_shift),
        .reg_composite_floor    (reg_composite_floor),
        .reg_feedback_floor     (reg_feedback_floor),
        .reg_correlation_floor  (reg_correlation_floor),
        .busy                   (current_other[0]),
        .update_end             (current_other[1]),
        .update_error           (current_other[5:2]),
        .update_commit          (current_other[6]),
        .composite_valid        (composite_valid),
        .feedback_valid         (feedback_valid),
        .capture_write          (current_other[7]),
        .capture_index          (current_other[17:8]),
        .read_enable            (current_other[18]),
        .read_address_composite (current_other[28:19]),
        .read_address_feedback  (current_other[38:29]),
        .select_load            (current_lane[0]),
        .lane_entry             (current_lane[10:1]),
        .lane_enable            (current_lane[12:11]),
        .lane_a_select          (current_lane[18:13]),
        .lane_b_select          (current_lane[24:19]),
        .accumulate             (current_other[39]),
        .solver_start           (current_other[40]),
        .solver_job             (current_other[43:41]),
        .solver_lag0            (current_other[49:44]),
        .solver_lane_mask       (current_other[51:50]),
        .solver_abort           (current_other[52]),
        .solver_done            (solver_done),
        .solver_error           (solver_error),
        .cfg_window             (current_other[57:53]),
        .cfg_damping            (current_other[73:58]),
        .cfg_step_shift         (current_other[77:74]),
        .cfg_composite_floor    (current_other[109:78]),
        .cfg_feedback_floor     (current_other[141:110]),
        .cfg_correlation_floor  (current_other[158:142]),
        .lag_integer            (lag_integer),
        .coef_start             (current_other[159]),
        .commit_gain            (current_other[160]),
        .commit_pulse           (commit_pulse)
    );

    assign frozen_other[OTHER_BITS-1:161] = '0;
    assign current_other[OTHER_BITS-1:161] = '0;
    assign current_accumulate = current_other[39];
    assign current_select_load = current_lane[0];

    // FROZEN LANE OUTPUTS ONE CYCLE LATER
    logic [LANE_BITS-1:0] frozen_lane_delayed;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frozen_lane_delayed <= '0;
        end else begin
            frozen_lane_delayed <= frozen_lane;
        end
    end

    // CYCLES SINCE THE LAST SELECT LOAD
    logic [4:0] since_load;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            since_load <= 5'd31;
        end else if (current_select_load) begin
            since_load <= 5'd0;
        end else if (since_load != 5'd31) begin
            since_load <= since_load + 5'd1;
        end
    end

    // PROPERTIES
    // The lanes' operand pipeline is three deep and the file takes its selects at select_load, so
    // no accumulate may fall in the select_load cycle or the next three. The schedule leaves 16.
    always_comb begin
        if (reset_n) begin
            assert (current_other == frozen_other);
            assert (current_lane == frozen_lane_delayed);
            assert (!(current_accumulate && (current_select_load || since_load < 5'd15)));
        end
    end

    // INDUCTION STRENGTHENING
    // Both units hold the same state, the plan registers stand for the frozen lane registers, and
    // the pass counter trails the cycles since select_load.
    always_comb begin
        if (reset_n) begin
            assert (u_current.state == u_frozen.state);
            assert (u_current.pass_kind == u_frozen.pass_kind);
            assert (u_current.count == u_frozen.count);
            assert (u_current.wait_count == u_frozen.wait_count);
            assert (u_current.entry_base == u_frozen.entry_base);
            assert (u_current.lag_start == u_frozen.lag_start);
            assert (u_current.commit_update == u_frozen.commit_update);
            assert (u_current.plan_load == u_frozen.select_load);
            assert (u_current.plan_entry == u_frozen.lane_entry);
            assert (u_current.plan_enable == u_frozen.lane_enable);
            assert (u_current.plan_a_select == u_frozen.lane_a_select);
            assert (u_current.plan_b_select == u_frozen.lane_b_select);
            assert (current_lane == frozen_lane_delayed);
            assert (!u_current.plan_load || (u_current.count == 10'd0 && u_current.state == 3'd4));
            assert (!current_select_load || u_current.count == 10'd1);
            assert (since_load == 5'd31 || 32'(u_current.count) <= 32'(since_load) + 2);
            assert (!current_accumulate || u_current.count >= 10'd17);
        end
    end

endmodule
