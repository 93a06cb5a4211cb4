// Update state machine, pass schedule and capture addresses.
module tansy_sequencer #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 reset_n,

    // command unit
    input  logic                 trigger,
    input  logic                 abort,
    input  logic                 load_start,
    input  logic [4:0]           reg_window,
    input  logic [15:0]          reg_damping,
    input  logic [3:0]           reg_step_shift,
    input  logic [31:0]          reg_composite_floor,
    input  logic [31:0]          reg_feedback_floor,
    input  logic [16:0]          reg_correlation_floor,
    output logic                 busy,
    output logic                 update_end,
    output logic [3:0]           update_error,
    output logic                 update_commit,

    // registered port valids
    input  logic                 composite_valid,
    input  logic                 feedback_valid,

    // captures
    output logic                 capture_write,
    output logic [9:0]           capture_index,
    output logic                 read_enable,
    output logic [9:0]           read_address_composite,
    output logic [9:0]           read_address_feedback,

    // lanes and accumulator file
    output logic                 select_load,
    output logic [LANES*5-1:0]   lane_entry,
    output logic [LANES-1:0]     lane_enable,
    output logic [LANES*3-1:0]   lane_a_select,
    output logic [LANES*3-1:0]   lane_b_select,
    output logic                 accumulate,

    // solver
    output logic                 solver_start,
    output logic [2:0]           solver_job,
    output logic signed [5:0]    solver_lag0,
    output logic [LANES-1:0]     solver_lane_mask,
    output logic                 solver_abort,
    input  logic                 solver_done,
    input  logic [3:0]           solver_error,
    output logic [4:0]           cfg_window,
    output logic [15:0]          cfg_damping,
    output logic [3:0]           cfg_step_shift,
    output logic [31:0]          cfg_composite_floor,
    output logic [31:0]          cfg_feedback_floor,
    output logic [16:0]          cfg_correlation_floor,
    input  logic signed [5:0]    lag_integer,

    // coefficient port
    output logic                 coef_start,
    output logic                 commit_gain,
    input  logic                 commit_pulse
);

    // JOBS AND ERRORS
    localparam logic [2:0] JOB_CLEAR  = 3'd0;
    localparam logic [2:0] JOB_LAG    = 3'd1;
    localparam logic [2:0] JOB_REFINE = 3'd2;
    localparam logic [2:0] JOB_GAIN   = 3'd3;
    localparam logic [2:0] JOB_SOLVE  = 3'd4;

    localparam logic [3:0] CAPTURE_GAP     = 4'd1;
    localparam logic [3:0] CAPTURE_TIMEOUT = 4'd2;
    localparam logic [3:0] ABORTED         = 4'd8;
    localparam logic [3:0] BAD_WINDOW      = 4'd9;

    // PASS TIMING
    // A pass reads n = 14 .. 1006: three samples ahead of the range fill the feedback delay line
    // and the previous-sample terms. A read reaches the accumulate cycle 14 cycles after its
    // address: A0, SRAM, A2 and A3 take 4, conditioning and basis 7, the lane 3.
    localparam int READ_FIRST = 14;
    localparam int PRE_ROLL = 3;
    localparam int READ_STEPS = 993;
    localparam int PIPELINE = 14;
    localparam int ACCUMULATE_FIRST = PRE_ROLL + PIPELINE;
    localparam int PASS_LAST = READ_STEPS - 1 + PIPELINE;

    localparam int GAIN_ENTRIES = 3;
    localparam int GRAM_ENTRIES = 27;

    localparam logic [11:0] CAPTURE_WAIT_LIMIT = 12'd4095;

    // STATES
    typedef enum logic [2:0] {
        BOOT,
        IDLE,
        CAPTURE_WAIT,
        CAPTURE,
        PASS,
        JOB,
        COMMIT,
        COMMIT_WAIT
    } state_t;

    typedef enum logic [1:0] {
        PASS_LAG,
        PASS_GAIN,
        PASS_GRAM
    } pass_t;

    state_t state;
    state_t next_state;
    pass_t  pass_kind;

    logic [9:0]         count;
    logic [11:0]        wait_count;
    logic               plan_load;
    logic [LANES*5-1:0] plan_entry;
    logic [LANES-1:0]   plan_enable;
    logic [LANES*3-1:0] plan_a_select;
    logic [LANES*3-1:0] plan_b_select;
    logic [4:0]         entry_base;
    logic signed [5:0]  lag_start;
    logic               commit_update;

    logic               both_valid;
    logic               in_update;
    logic               window_bad;

    assign both_valid = composite_valid & feedback_valid;
    assign in_update = (state == CAPTURE_WAIT) | (state == CAPTURE) | (state == PASS) | (state == JOB) | (state == COMMIT);
    assign window_bad = (reg_window == 5'd0) | (reg_window > 5'd16);

    // NEXT STEP
    logic               pass_request;
    pass_t              request_kind;
    logic [4:0]         request_base;
    logic signed [5:0]  request_lag;
    logic               job_request;
    logic [2:0]         request_job;
    logic               end_request;
    logic [3:0]         end_code;
    logic               commit_done;
    logic signed [6:0]  window_signed;

    assign window_signed = 7'(cfg_window);

    always_comb begin
        next_state = state;
        pass_request = 1'b0;
        request_kind = pass_kind;
        request_base = entry_base;
        request_lag = lag_start;
        job_request = 1'b0;
        request_job = solver_job;
        end_request = 1'b0;
        end_code = 4'd0;
        commit_done = 1'b0;

        case (state)
            BOOT: begin
                next_state = COMMIT_WAIT;
            end

            IDLE: begin
                if (trigger) begin
                    if (window_bad) begin
                        end_request = 1'b1;
                        end_code = BAD_WINDOW;
                    end else begin
                        next_state = CAPTURE_WAIT;
                    end
                end else if (load_start) begin
                    next_state = COMMIT_WAIT;
                end
            end

            CAPTURE_WAIT: begin
                if (both_valid) begin
                    next_state = CAPTURE;
                end else if (wait_count == CAPTURE_WAIT_LIMIT) begin
                    end_request = 1'b1;
                    end_code = CAPTURE_TIMEOUT;
                end
            end

            CAPTURE: begin
                if (!both_valid) begin
                    end_request = 1'b1;
                    end_code = CAPTURE_GAP;
                end else if (capture_index == 10'd1023) begin
                    job_request = 1'b1;
                    request_job = JOB_CLEAR;
                end
            end

            PASS: begin
                if (count == 10'(PASS_LAST)) begin
                    case (pass_kind)
                        PASS_GAIN: begin
                            if (32'(entry_base) + LANES < GAIN_ENTRIES) begin
                                pass_request = 1'b1;
                                request_base = 5'(entry_base + LANES);
                            end else begin
                                job_request = 1'b1;
                                request_job = JOB_GAIN;
                            end
                        end
                        PASS_GRAM: begin
                            if (32'(entry_base) + LANES < GRAM_ENTRIES) begin
                                pass_request = 1'b1;
                                request_base = 5'(entry_base + LANES);
                            end else begin
                                job_request = 1'b1;
                                request_job = JOB_SOLVE;
                            end
                        end
                        default: begin
                            job_request = 1'b1;
                            request_job = JOB_LAG;
                        end
                    endcase
                end
            end

            JOB: begin
                if (solver_done) begin
                    if (solver_error != 4'd0) begin
                        end_request = 1'b1;
                        end_code = solver_error;
                    end else begin
                        case (solver_job)
                            JOB_CLEAR: begin
                                pass_request = 1'b1;
                                request_kind = PASS_LAG;
                                request_base = 5'd0;
                                request_lag = 6'(-window_signed);
                            end
                            JOB_LAG: begin
                                if (7'(lag_start) + 7'(LANES) <= window_signed) begin
                                    pass_request = 1'b1;
                                    request_lag = 6'(lag_start + LANES);
                                end else begin
                                    job_request = 1'b1;
                                    request_job = JOB_REFINE;
                                end
                            end
                            JOB_REFINE: begin
                                pass_request = 1'b1;
                                request_kind = PASS_GAIN;
                                request_base = 5'd0;
                            end
                            JOB_GAIN: begin
                                pass_request = 1'b1;
                                request_kind = PASS_GRAM;
                                request_base = 5'd0;
                            end
                            default: begin
                                next_state = COMMIT;
                            end
                        endcase
                    end
                end
            end

            COMMIT: begin
                next_state = COMMIT_WAIT;
            end

            default: begin
                if (commit_pulse) begin
                    next_state = IDLE;
                    commit_done = commit_update;
                end
            end
        endcase

        // An abort ends the update at once, up to the cycle that starts its commit sequence.
        if (abort & in_update) begin
            pass_request = 1'b0;
            job_request = 1'b0;
            end_request = 1'b1;
            end_code = ABORTED;
        end

        if (pass_request) begin
            next_state = PASS;
        end
        if (job_request) begin
            next_state = JOB;
        end
        if (end_request) begin
            next_state = IDLE;
        end
    end

    // LANE ASSIGNMENT
    // Operand codes: a is 0 to 5 for a basis term, 6 for e and 7 for y_a; b is 0 to 5 for a
    // basis term, 6 for y_a and 7 for the lane's lagged y12.
    function automatic logic [11:0] lane_config(input pass_t kind, input logic [4:0] base, input int lane);
        logic [4:0] entry;
        logic       enable;
        logic [2:0] a_code;
        logic [2:0] b_code;
        int         index;

        entry = 5'(base + lane);
        enable = 1'b1;
        a_code = 3'd0;
        b_code = 3'd0;

        case (kind)
            PASS_LAG: begin
                entry = 5'(lane);
                b_code = 3'd7;
            end
            PASS_GAIN: begin
                enable = (entry < 5'(GAIN_ENTRIES));
                case (entry)
                    5'd0: b_code = 3'd6;
                    5'd1: b_code = 3'd0;
                    default: begin
                        a_code = 3'd7;
                        b_code = 3'd6;
                    end
                endcase
            end
            default: begin
                enable = (entry < 5'(GRAM_ENTRIES));
                index = 0;
                for (int i = 0; i < 6; i++) begin
                    for (int j = i; j < 6; j++) begin
                        if (entry == 5'(index)) begin
                            a_code = 3'(j);
                            b_code = 3'(i);
                        end
                        index = index + 1;
                    end
                end
                if (entry >= 5'd21) begin
                    a_code = 3'd6;
                    b_code = 3'(entry - 5'd21);
                end
            end
        endcase

        return {enable, entry, a_code, b_code};
    endfunction

    // REGISTERS
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= BOOT;
            pass_kind <= PASS_LAG;
            count <= 10'd0;
            wait_count <= 12'd0;
            capture_index <= 10'd0;
            entry_base <= 5'd0;
            lag_start <= 6'sd0;
            commit_update <= 1'b0;
            plan_load <= 1'b0;
            plan_entry <= '0;
            plan_enable <= '0;
            plan_a_select <= '0;
            plan_b_select <= '0;
            accumulate <= 1'b0;
            solver_start <= 1'b0;
            solver_job <= JOB_CLEAR;
            solver_lane_mask <= '0;
            cfg_window <= 5'd0;
            cfg_damping <= 16'd0;
            cfg_step_shift <= 4'd0;
            cfg_composite_floor <= 32'd0;
            cfg_feedback_floor <= 32'd0;
            cfg_correlation_floor <= 17'd0;
        end else begin
            state <= next_state;
            plan_load <= pass_request;
            solver_start <= job_request;

            // configuration of the update
            if ((state == IDLE) & trigger) begin
                cfg_window <= reg_window;
                cfg_damping <= reg_damping;
                cfg_step_shift <= reg_step_shift;
                cfg_composite_floor <= reg_composite_floor;
                cfg_feedback_floor <= reg_feedback_floor;
                cfg_correlation_floor <= reg_correlation_floor;
            end

            // capture
            if (state == IDLE) begin
                wait_count <= 12'd0;
                capture_index <= 10'd0;
            end else if (state == CAPTURE_WAIT) begin
                wait_count <= wait_count + 12'd1;
            end
            if (capture_write) begin
                capture_index <= capture_index + 10'd1;
            end

            // passes
            if (pass_request) begin
                pass_kind <= request_kind;
                entry_base <= request_base;
                lag_start <= request_lag;
                count <= 10'd0;
                for (int lane = 0; lane < LANES; lane++) begin
                    {plan_enable[lane], plan_entry[5*lane +: 5], plan_a_select[3*lane +: 3], plan_b_select[3*lane +: 3]} <= lane_config(request_kind, request_base, lane);
                    solver_lane_mask[lane] <= (7'(request_lag) + 7'(lane) <= window_signed);
                end
            end else if (state == PASS) begin
                count <= count + 10'd1;
            end

            accumulate <= (state == PASS) & (next_state == PASS) & (count >= 10'(ACCUMULATE_FIRST - 1)) & (count <= 10'(PASS_LAST - 1));

            // jobs
            if (job_request) begin
                solver_job <= request_job;
            end

            // commit sequences
            if (coef_start) begin
                commit_update <= (state == COMMIT);
            end
        end
    end

    // LANE REGISTERS
    // The pass's lane configuration is decoded into the plan registers beside the state machine
    // and copied one cycle later into these, which are placed at the lanes and the file. The
    // first product of a pass is accumulated 17 cycles after its plan, so the lanes see the
    // copy long before they need it.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            select_load <= 1'b0;
            lane_entry <= '0;
            lane_enable <= '0;
            lane_a_select <= '0;
            lane_b_select <= '0;
        end else begin
            select_load <= plan_load;
            lane_entry <= plan_entry;
            lane_enable <= plan_enable;
            lane_a_select <= plan_a_select;
            lane_b_select <= plan_b_select;
        end
    end

    assign solver_lag0 = lag_start;
    assign solver_abort = abort & (state == JOB);
    assign commit_gain = commit_update;
    assign busy = (state != IDLE);

    // The end of an update is told in the cycle that ends it, so that the command unit's status
    // and count change at the same edge as busy.
    assign update_end = end_request | commit_done;
    assign update_error = end_request ? end_code : 4'd0;
    assign update_commit = commit_done;

    // An abort in the cycle that would start an update's commit sequence still wins.
    assign coef_start = (state == BOOT) | ((state == COMMIT) & ~abort) | ((state == IDLE) & ~trigger & load_start);

    // CAPTURE ADDRESSES
    logic signed [11:0] feedback_offset;
    logic signed [11:0] feedback_address;

    assign capture_write = ((state == CAPTURE_WAIT) | (state == CAPTURE)) & both_valid;
    assign read_enable = (state == PASS) & (count < 10'(READ_STEPS));
    assign read_address_composite = 10'(READ_FIRST) + count;

    // The lag search reads y at n + l0 + LANES - 1 and hands older samples to the lower lanes.
    // The other passes read y at n + L + 2, the newest tap of the interpolator. A lane whose
    // lag lies beyond the window, and the reads ahead of the range, are held inside the capture.
    assign feedback_offset = (pass_kind == PASS_LAG) ? (12'(lag_start) + 12'(LANES - 1)) : (12'(lag_integer) + 12'sd2);
    assign feedback_address = 12'(read_address_composite) + feedback_offset;
    assign read_address_feedback = (feedback_address < 12'sd0) ? 10'd0 : ((feedback_address > 12'sd1023) ? 10'd1023 : 10'(feedback_address));

endmodule
