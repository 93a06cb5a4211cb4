// Solver: lag peak and refine, gain estimate, damped LDL^H solve and the coefficient sets.
module tansy_solver #(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               core_reset_n,
    input  logic               scan_enable,          // test enable of the clock gates

    // accumulator file
    output logic [26:0]        solver_read_select_re, // one-hot file entry, one copy for each half
    output logic [26:0]        solver_read_select_im,
    input  logic [33:0]        solver_read_re,
    input  logic [33:0]        solver_read_im,
    output logic               solver_write,
    output logic [4:0]         solver_write_index,
    output logic [33:0]        solver_write_re,
    output logic [33:0]        solver_write_im,

    // jobs from the sequencer
    input  logic               solver_start,
    input  logic [2:0]         solver_job,
    input  logic signed [5:0]  solver_lag0,
    input  logic [LANES-1:0]   solver_lane_mask,
    input  logic               solver_abort,
    output logic               solver_done,
    output logic [3:0]         solver_error,
    input  logic [4:0]         cfg_window,
    input  logic [15:0]        cfg_damping,
    input  logic [3:0]         cfg_step_shift,
    input  logic [31:0]        cfg_composite_floor,
    input  logic [31:0]        cfg_feedback_floor,
    input  logic [16:0]        cfg_correlation_floor,

    // alignment and gain of the running update
    output logic signed [5:0]  lag_integer,
    output logic [4:0]         lag_fraction,
    output logic signed [10:0] lag32,
    output logic signed [23:0] gain_new_re,
    output logic signed [23:0] gain_new_im,

    // coefficient sets and committed gain
    input  logic               commit,
    input  logic               commit_gain,
    input  logic               load_write,
    input  logic [2:0]         load_index,
    input  logic [31:0]        load_data,
    output logic [191:0]       next_set,
    output logic [191:0]       committed_set,
    output logic signed [23:0] gain_re,
    output logic signed [23:0] gain_im,
    output logic               gain_valid,
    output logic               saturated_commit      // committing an update whose next set saturated
);

    // JOBS AND CODES
    localparam logic [2:0] JOB_CLEAR = 3'd0;
    localparam logic [2:0] JOB_LAG = 3'd1;
    localparam logic [2:0] JOB_REFINE = 3'd2;
    localparam logic [2:0] JOB_GAIN = 3'd3;
    localparam logic [2:0] JOB_SOLVE = 3'd4;

    localparam logic [3:0] OK = 4'd0;
    localparam logic [3:0] PEAK_ON_EDGE = 4'd3;
    localparam logic [3:0] LOW_COMPOSITE = 4'd4;
    localparam logic [3:0] LOW_FEEDBACK = 4'd5;
    localparam logic [3:0] LOW_CORRELATION = 4'd6;
    localparam logic [3:0] NON_POSITIVE_PIVOT = 4'd7;

    localparam logic [31:0] IDENTITY_WORD = 32'h40000000;
    localparam logic [191:0] IDENTITY_SET = {160'b0, IDENTITY_WORD};
    localparam logic signed [23:0] ONE = 24'sd1048576;       // 1.0 with 20 fractional bits
    localparam logic [4:0] RIGHT_SIDE = 5'd21;                // first error-correlation entry

    typedef enum logic [4:0] {
        IDLE,
        LAG,
        REFINE_SUMS,
        REFINE_WAIT,
        REFINE_ALIGN,
        GAIN_POWER,
        GAIN_SHIFT,
        GAIN_PRODUCTS,
        GAIN_DIVIDE_RE,
        GAIN_DIVIDE_IM,
        GAIN_DIVIDE_CORRELATION,
        GAIN_SMOOTH,
        SOLVE_EQUILIBRATE,
        SOLVE_SCALE,
        SOLVE_RANGE,
        SOLVE_RIGHT_SIDE,
        SOLVE_FIRST_TASKS,
        SOLVE_SLOT,
        SOLVE_BACK,
        SOLVE_STEP,
        SOLVE_POWER,
        SOLVE_INVERSE,
        SOLVE_RESCALE
    } state_t;

    // file read targets
    typedef enum logic [2:0] {
        READ_NONE,
        READ_F,
        READ_G,
        READ_F_RE,
        READ_COEFFICIENT
    } read_target_t;

    // multiplier operands
    typedef enum logic [1:0] {
        A_F_RE,
        A_F_IM,
        A_G_RE,
        A_G_IM
    } operand_a_t;

    typedef enum logic [3:0] {
        B_F_RE,
        B_F_IM,
        B_G_RE,
        B_G_IM,
        B_V_RE,
        B_V_IM,
        B_PIVOT,
        B_ONE,
        B_DAMPING
    } operand_b_t;

    localparam logic [1:0] EXACT = 2'd0;
    localparam logic [1:0] ROUND_16 = 2'd1;
    localparam logic [1:0] ROUND_20 = 2'd2;

    // destinations of a multiply-accumulate result
    typedef enum logic [3:0] {
        MAC_NONE,
        MAC_FILE,
        MAC_FILE_NUMERATOR,
        MAC_NUMERATOR,
        MAC_PIVOT,
        MAC_V_RE,
        MAC_V_IM,
        MAC_MAGNITUDE,
        MAC_COEFFICIENT_RE,
        MAC_COEFFICIENT_IM
    } mac_destination_t;

    // peak magnitudes that the refine adds in place of a product
    typedef enum logic [1:0] {
        PEAK_CENTRE,
        PEAK_BEFORE,
        PEAK_AFTER
    } peak_term_t;

    typedef struct packed {
        logic             valid;
        logic             imaginary;      // accumulate into the imaginary accumulator
        logic             negate;
        logic             first;          // start the accumulation from zero
        logic             store;          // write the destination after this term
        logic             peak;           // add a peak magnitude instead of the product
        peak_term_t       peak_term;
        mac_destination_t destination;
        logic [4:0]       index;
    } mac_control_t;

    typedef struct packed {
        logic             valid;
        logic             store;
        mac_destination_t destination;
        logic [4:0]       index;
    } mac_result_t;

    // destinations of a scaler result
    typedef enum logic [3:0] {
        SCALE_NONE,
        SCALE_HOLD,
        SCALE_FILE,
        SCALE_RANGE,
        SCALE_EXPONENT,
        SCALE_F_RE,
        SCALE_F_IM,
        SCALE_G_RE,
        SCALE_G_IM,
        SCALE_STEP_RE,
        SCALE_STEP_IM
    } scale_destination_t;

    typedef enum logic [1:0] {
        SOURCE_F_RE,
        SOURCE_F_IM,
        SOURCE_G_RE
    } scale_source_t;

    // divider operands
    typedef enum logic [2:0] {
        NUMERATOR_NEXT_RE,
        NUMERATOR_CURRENT_IM,
        NUMERATOR_F_RE,
        NUMERATOR_F_IM,
        NUMERATOR_ACC_RE,
        NUMERATOR_ACC_IM
    } numerator_t;

    typedef enum logic [1:0] {
        DENOMINATOR_PIVOT,
        DENOMINATOR_ACC_RE,
        DENOMINATOR_ACC_IM
    } denominator_t;

    localparam logic [1:0] SHIFT_4 = 2'd0;
    localparam logic [1:0] SHIFT_16 = 2'd1;
    localparam logic [1:0] SHIFT_20 = 2'd2;
    localparam logic [1:0] SHIFT_28 = 2'd3;

    // solve tasks
    typedef enum logic [2:0] {
        TASK_V,             // V[k] = L[j][k] D[k]
        TASK_D,             // pivot D[j]
        TASK_N,             // numerator of L[i][j]
        TASK_Z,             // forward substitution z[i]
        TASK_T              // back substitution t[i]
    } task_kind_t;

    typedef enum logic [1:0] {
        TASK_PROLOGUE,
        TASK_TERMS,
        TASK_DRAIN
    } task_stage_t;

    // HELPERS
    function automatic logic [4:0] entry_index(input logic [2:0] row, input logic [2:0] column);
        logic [4:0] offset;
        case (row)
            3'd0: offset = 5'd0;
            3'd1: offset = 5'd6;
            3'd2: offset = 5'd11;
            3'd3: offset = 5'd15;
            3'd4: offset = 5'd18;
            default: offset = 5'd20;
        endcase
        return offset + 5'(column) - 5'(row);
    endfunction

    function automatic logic signed [23:0] saturate_24(input logic signed [49:0] value);
        if (value[49:23] == '0 || value[49:23] == '1) begin
            return value[23:0];
        end
        return value[49] ? 24'sh800000 : 24'sh7FFFFF;
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [49:0] value);
        if (value[49:15] == '0 || value[49:15] == '1) begin
            return value[15:0];
        end
        return value[49] ? 16'sh8000 : 16'sh7FFF;
    endfunction

    function automatic logic [5:0] bit_length(input logic [34:0] value);
        logic [5:0] length;
        length = '0;
        for (int position = 0; position < 35; position++) begin
            if (value[position]) begin
                length = 6'(position + 1);
            end
        end
        return length;
    endfunction

    // REGISTERS
    state_t             state;
    logic [6:0]         count;
    logic signed [5:0]  job_lag0;
    logic [LANES-1:0]   job_mask;

    read_target_t       read_target;
    logic signed [33:0] f_re;
    logic signed [33:0] f_im;
    logic signed [33:0] g_re;
    logic signed [23:0] g_im;

    mac_control_t       control_1;
    mac_control_t       control_2;
    mac_control_t       control_3;
    mac_control_t       control_4;
    mac_result_t        control_5;
    logic signed [49:0] accumulator_re;
    logic signed [49:0] accumulator_im;

    scale_destination_t scale_destination_1;
    scale_destination_t scale_destination_2;
    scale_destination_t scale_destination_3;
    scale_destination_t scale_destination_4;
    logic [4:0]         scale_index_1;
    logic [4:0]         scale_index_2;
    logic [4:0]         scale_index_3;
    logic [2:0]         scale_index_4;

    logic signed [23:0] v_re [0:4];
    logic signed [23:0] v_im [0:4];
    logic signed [23:0] pivot [0:5];
    logic [4:0]         exponent [0:5];
    logic [5:0]         length_max;
    logic signed [5:0]  rhs_shift;            // c of the right-hand side
    logic [2:0]         scale_row;
    logic [2:0]         scale_column;

    logic signed [23:0] next_re;              // numerator pair for the next division slot
    logic signed [23:0] next_im;
    logic signed [23:0] current_im;
    logic signed [23:0] result_re;
    logic signed [23:0] result_im;

    logic [2:0]         slot_j;
    logic [2:0]         slot_i;
    logic               slot_y;
    logic [1:0]         slot_phase;
    logic [1:0]         list_step;

    logic               task_busy;
    task_kind_t         task_kind;
    logic [2:0]         task_i;
    logic [2:0]         task_j;
    task_stage_t        task_stage;
    logic [1:0]         task_count;
    logic [2:0]         task_k;
    logic [1:0]         task_p;

    logic               peak_valid;
    logic signed [5:0]  peak_lag;
    logic [45:0]        peak_magnitude;
    logic [45:0]        peak_before;          // m(lp-1)
    logic [45:0]        peak_after;           // m(lp+1)
    logic [45:0]        previous_magnitude;

    // COMMANDS
    logic               finish;
    logic [3:0]         finish_code;

    logic               read_request;
    logic [4:0]         read_request_index;
    read_target_t       read_request_target;

    logic               op_valid;
    operand_a_t         op_a;
    operand_b_t         op_b;
    logic               op_hold;
    logic [2:0]         op_bank;
    logic [1:0]         op_rounding;
    mac_control_t       op_control;

    logic               scale_issue;
    scale_source_t      scale_source;
    logic signed [6:0]  scale_shift;
    logic               scale_floor;
    scale_destination_t scale_destination;
    logic [4:0]         scale_index;

    logic               divide_start;
    numerator_t         divide_numerator;
    logic [1:0]         divide_shift;
    logic               divide_negate;
    denominator_t       divide_denominator;

    logic               task_start;
    task_kind_t         task_start_kind;
    logic [2:0]         task_start_i;
    logic [2:0]         task_start_j;
    logic               task_finished;

    logic               task_read_request;
    logic [4:0]         task_read_index;
    read_target_t       task_read_target;
    logic               task_op_valid;
    operand_a_t         task_op_a;
    operand_b_t         task_op_b;
    logic               task_op_hold;
    logic [2:0]         task_op_bank;
    mac_control_t       task_op_control;

    logic               write_result;         // slot result into the file
    logic               lag_update;
    logic               alignment_update;
    logic signed [5:0]  lag_fraction_value;
    logic               store_inverse_re;
    logic               store_inverse_im;
    logic               store_result_re;
    logic               store_result_im;
    logic               gain_update;
    logic               smooth_step;
    logic               load_current_im;
    logic               write_identity;

    // DATAPATH SIGNALS
    logic               drained;
    logic signed [47:0] product;
    logic signed [49:0] term;
    logic [50:0]        addend;
    logic signed [49:0] accumulator_base;
    logic [50:0]        accumulator_sum;
    logic signed [49:0] accumulated;
    logic signed [23:0] stored_re;
    logic signed [23:0] stored_im;
    logic               mac_store;
    logic signed [34:0] scale_result;
    logic               divider_done;
    logic signed [23:0] quotient;
    logic signed [48:0] numerator_value;
    logic [47:0]        denominator_value;
    logic signed [23:0] operand_a_value;
    logic signed [23:0] operand_b_value;
    logic signed [33:0] scale_value;
    logic [34:0]        scale_ones;
    logic               scale_power;          // the result is minus a power of two
    logic [5:0]         scale_length;
    logic [5:0]         scale_length_4;
    logic               pivot_error;
    logic [5:0]         gain_shift;
    logic [25:0]        gain_difference_sum_re;
    logic [25:0]        gain_difference_sum_im;
    logic signed [24:0] gain_difference_re;
    logic signed [24:0] gain_difference_im;
    logic signed [23:0] gain_half_re;
    logic signed [23:0] gain_half_im;
    logic               gain_low_re;          // bit 0 of g_est - g
    logic               gain_low_im;
    logic               gain_carry_re;        // rounding carry of rnd(g_est - g, 2)
    logic               gain_carry_im;
    logic [26:0]        gain_smoothed_sum_re;
    logic [26:0]        gain_smoothed_sum_im;
    logic signed [49:0] gain_smoothed_re;
    logic signed [49:0] gain_smoothed_im;
    logic signed [40:0] coefficient_value;
    logic signed [26:0] coefficient_high;
    logic               coefficient_round;
    logic signed [15:0] coefficient_part;
    logic signed [23:0] scale_stored;

    logic [31:0]        next_word [0:5];
    logic [31:0]        committed_word [0:5];
    logic signed [15:0] committed_part;
    logic signed [17:0] step_sum;
    logic signed [15:0] step_saturated;
    logic signed [15:0] step_value;

    logic [2:0]         list_j;
    logic [2:0]         list_i;
    logic               list_y;
    logic               list_first;
    logic [2:0]         following_j;
    logic [2:0]         following_i;
    logic               following_y;
    logic               last_slot;

    assign drained = !control_1.valid && !control_2.valid && !control_3.valid && !control_4.valid && !control_5.valid;
    assign gain_shift = (length_max > 6'd23) ? length_max - 6'd23 : 6'd0;

    // SLOT ORDER
    // Column j divides L[j+1][j] .. L[5][j] and then y[j]. The tasks that prepare
    // a slot run while the slot before it divides, and never need that slot's result.
    always_comb begin
        if (slot_y) begin
            following_j = slot_j + 3'd1;
            following_i = slot_j + 3'd2;
            following_y = (slot_j == 3'd4);
        end else if (slot_i == 3'd5) begin
            following_j = slot_j;
            following_i = slot_i;
            following_y = 1'b1;
        end else begin
            following_j = slot_j;
            following_i = slot_i + 3'd1;
            following_y = 1'b0;
        end
    end

    assign last_slot = slot_y && (slot_j == 3'd5);

    always_comb begin
        if (state == SOLVE_FIRST_TASKS) begin
            list_j = slot_j;
            list_i = slot_i;
            list_y = slot_y;
        end else begin
            list_j = following_j;
            list_i = following_i;
            list_y = following_y;
        end
    end

    assign list_first = list_y ? (list_j == 3'd5) : (list_i == list_j + 3'd1);

    // TASK ENGINE
    // A task reads its base entry and then one term per L entry. Each complex
    // term is four products in four cycles. Operand G is read one cycle ahead of F,
    // and the second and fourth products keep operand b, so that both registers
    // take the next term's values while the current term is still issuing.
    logic [2:0]  task_terms;
    logic        task_has_base;
    logic        task_two_reads;
    logic        task_wide;
    logic [4:0]  task_base_index;
    logic [4:0]  task_x_index [0:5];
    logic [4:0]  task_y_index [0:5];
    logic        task_last_term;
    logic [2:0]  task_next_k;
    logic [4:0]  task_x_next;
    logic [4:0]  task_y_next;
    logic [4:0]  task_x_first;
    logic [4:0]  task_y_first;
    mac_destination_t task_destination;
    logic [4:0]  task_destination_index;

    always_comb begin
        case (task_kind)
            TASK_V: task_terms = task_j;
            TASK_D: task_terms = task_j;
            TASK_N: task_terms = task_j;
            TASK_Z: task_terms = task_i;
            default: task_terms = 3'd5 - task_i;
        endcase
    end

    assign task_has_base = (task_kind != TASK_V);
    assign task_two_reads = (task_kind == TASK_Z) || (task_kind == TASK_T);
    assign task_wide = (task_kind == TASK_N) || (task_kind == TASK_Z) || (task_kind == TASK_T);

    always_comb begin
        case (task_kind)
            TASK_D: task_base_index = entry_index(task_j, task_j);
            TASK_N: task_base_index = entry_index(task_j, task_i);
            TASK_Z: task_base_index = RIGHT_SIDE + 5'(task_i);
            default: task_base_index = entry_index(task_i, task_i);
        endcase
    end

    // entries of each term: X is an L entry, Y is z[k] or t[k]
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            case (task_kind)
                TASK_V: task_x_index[k] = entry_index(3'(k), task_j);
                TASK_D: task_x_index[k] = entry_index(3'(k), task_j);
                TASK_N: task_x_index[k] = entry_index(3'(k), task_i);
                TASK_Z: task_x_index[k] = entry_index(3'(k), task_i);
                default: task_x_index[k] = entry_index(task_i, task_i + 3'(k) + 3'd1);
            endcase
            case (task_kind)
                TASK_Z: task_y_index[k] = RIGHT_SIDE + 5'(k);
                default: task_y_index[k] = RIGHT_SIDE + 5'(task_i) + 5'(k) + 5'd1;
            endcase
        end
    end

    assign task_last_term = (task_k == task_terms - 3'd1);
    assign task_next_k = task_k + 3'd1;
    assign task_x_next = task_x_index[task_next_k];
    assign task_y_next = task_y_index[task_next_k];
    assign task_x_first = task_x_index[0];
    assign task_y_first = task_y_index[0];

    always_comb begin
        case (task_kind)
            TASK_V: task_destination = MAC_V_RE;
            TASK_D: task_destination = MAC_PIVOT;
            TASK_N: task_destination = MAC_NUMERATOR;
            TASK_Z: task_destination = MAC_FILE_NUMERATOR;
            default: task_destination = MAC_FILE;
        endcase
        case (task_kind)
            TASK_V: task_destination_index = 5'(task_k);
            TASK_D: task_destination_index = 5'(task_j);
            TASK_N: task_destination_index = 5'd0;
            default: task_destination_index = RIGHT_SIDE + 5'(task_i);
        endcase
    end

    always_comb begin
        task_read_request = 1'b0;
        task_read_index = '0;
        task_read_target = READ_NONE;
        task_op_valid = 1'b0;
        task_op_a = A_F_RE;
        task_op_b = B_ONE;
        task_op_hold = 1'b0;
        task_op_bank = task_k;
        task_op_control = '0;
        task_op_control.destination = task_destination;
        task_op_control.index = task_destination_index;
        task_finished = 1'b0;

        if (task_busy) begin
            case (task_stage)
                TASK_PROLOGUE: begin
                    case (task_count)
                        2'd0: begin
                            task_read_request = 1'b1;
                            task_read_target = READ_F;
                            task_read_index = task_has_base ? task_base_index : task_x_first;
                        end
                        2'd1: begin
                            if (task_two_reads && (task_terms != 3'd0)) begin
                                task_read_request = 1'b1;
                                task_read_target = READ_G;
                                task_read_index = task_y_first;
                            end
                        end
                        2'd2: begin
                            task_op_valid = 1'b1;
                            task_op_a = A_F_RE;
                            task_op_b = B_ONE;
                            task_op_control.first = 1'b1;
                            if (task_terms != 3'd0) begin
                                task_read_request = 1'b1;
                                task_read_target = READ_F;
                                task_read_index = task_x_first;
                            end
                        end
                        default: begin
                            task_op_valid = 1'b1;
                            if (task_kind == TASK_D) begin
                                task_op_a = A_F_RE;
                                task_op_b = B_DAMPING;
                            end else begin
                                task_op_a = A_F_IM;
                                task_op_b = B_ONE;
                                task_op_control.imaginary = 1'b1;
                                task_op_control.first = 1'b1;
                                task_op_control.negate = (task_kind == TASK_N);
                            end
                            task_op_control.store = (task_terms == 3'd0);
                        end
                    endcase
                end

                TASK_TERMS: begin
                    task_op_valid = 1'b1;
                    if (!task_wide) begin
                        // two products: V[k] of both parts, or the pivot's real sum
                        if (task_p == 2'd0) begin
                            task_op_a = A_F_RE;
                            if (!task_last_term) begin
                                task_read_request = 1'b1;
                                task_read_target = READ_F;
                                task_read_index = task_x_next;
                            end
                        end else begin
                            task_op_a = A_F_IM;
                        end
                        if (task_kind == TASK_V) begin
                            task_op_b = B_PIVOT;
                            task_op_control.imaginary = (task_p != 2'd0);
                            task_op_control.first = 1'b1;
                            task_op_control.store = 1'b1;
                            if (task_p == 2'd0) begin
                                task_op_control.destination = MAC_V_RE;
                            end else begin
                                task_op_control.destination = MAC_V_IM;
                            end
                        end else begin
                            if (task_p == 2'd0) begin
                                task_op_b = B_V_RE;
                            end else begin
                                task_op_b = B_V_IM;
                            end
                            task_op_control.negate = 1'b1;
                            task_op_control.store = task_last_term && (task_p != 2'd0);
                        end
                    end else begin
                        case (task_p)
                            2'd0: begin
                                task_op_a = A_F_RE;
                                if (task_kind == TASK_N) begin
                                    task_op_b = B_V_RE;
                                end else begin
                                    task_op_b = B_G_RE;
                                end
                                task_op_control.negate = 1'b1;
                            end
                            2'd1: begin
                                task_op_a = A_F_IM;
                                task_op_b = B_V_RE;
                                task_op_hold = (task_kind != TASK_N);
                                task_op_control.imaginary = 1'b1;
                                task_op_control.negate = (task_kind != TASK_T);
                                if (task_two_reads && !task_last_term) begin
                                    task_read_request = 1'b1;
                                    task_read_target = READ_G;
                                    task_read_index = task_y_next;
                                end
                            end
                            2'd2: begin
                                task_op_a = A_F_IM;
                                if (task_kind == TASK_N) begin
                                    task_op_b = B_V_IM;
                                end else begin
                                    task_op_b = B_G_IM;
                                end
                                task_op_control.negate = (task_kind != TASK_Z);
                                if (!task_last_term) begin
                                    task_read_request = 1'b1;
                                    task_read_target = READ_F;
                                    task_read_index = task_x_next;
                                end
                            end
                            default: begin
                                task_op_a = A_F_RE;
                                task_op_b = B_V_IM;
                                task_op_hold = (task_kind != TASK_N);
                                task_op_control.imaginary = 1'b1;
                                task_op_control.negate = (task_kind != TASK_N);
                                task_op_control.store = task_last_term;
                            end
                        endcase
                    end
                end

                default: begin
                    task_finished = drained;
                end
            endcase
            task_op_control.valid = task_op_valid;
        end
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            task_busy <= 1'b0;
            task_kind <= TASK_V;
            task_i <= '0;
            task_j <= '0;
            task_stage <= TASK_PROLOGUE;
            task_count <= '0;
            task_k <= '0;
            task_p <= '0;
        end else if (finish || solver_abort) begin
            task_busy <= 1'b0;
        end else if (task_start) begin
            task_busy <= 1'b1;
            task_kind <= task_start_kind;
            task_i <= task_start_i;
            task_j <= task_start_j;
            task_stage <= TASK_PROLOGUE;
            task_count <= '0;
            task_k <= '0;
            task_p <= '0;
        end else if (task_busy) begin
            case (task_stage)
                TASK_PROLOGUE: begin
                    task_count <= task_count + 2'd1;
                    if (!task_has_base && task_count == 2'd1) begin
                        task_stage <= TASK_TERMS;
                    end
                    if (task_has_base && task_count == 2'd3) begin
                        if (task_terms == 3'd0) begin
                            task_stage <= TASK_DRAIN;
                        end else begin
                            task_stage <= TASK_TERMS;
                        end
                    end
                end
                TASK_TERMS: begin
                    if (task_p == (task_wide ? 2'd3 : 2'd1)) begin
                        task_p <= '0;
                        task_k <= task_next_k;
                        if (task_last_term) begin
                            task_stage <= TASK_DRAIN;
                        end
                    end else begin
                        task_p <= task_p + 2'd1;
                    end
                end
                default: begin
                    if (drained) begin
                        task_busy <= 1'b0;
                    end
                end
            endcase
        end
    end

    // JOB CONTROL
    always_comb begin
        finish = 1'b0;
        finish_code = OK;
        read_request = 1'b0;
        read_request_index = '0;
        read_request_target = READ_NONE;
        op_valid = 1'b0;
        op_a = A_F_RE;
        op_b = B_F_RE;
        op_hold = 1'b0;
        op_bank = '0;
        op_rounding = EXACT;
        op_control = '0;
        scale_issue = 1'b0;
        scale_source = SOURCE_F_RE;
        scale_shift = '0;
        scale_floor = 1'b0;
        scale_destination = SCALE_NONE;
        scale_index = '0;
        divide_start = 1'b0;
        divide_numerator = NUMERATOR_NEXT_RE;
        divide_shift = SHIFT_20;
        divide_negate = 1'b0;
        divide_denominator = DENOMINATOR_PIVOT;
        task_start = 1'b0;
        task_start_kind = TASK_N;
        task_start_i = list_i;
        task_start_j = list_j;
        write_result = 1'b0;
        lag_update = 1'b0;
        alignment_update = 1'b0;
        lag_fraction_value = '0;
        store_inverse_re = 1'b0;
        store_inverse_im = 1'b0;
        store_result_re = 1'b0;
        store_result_im = 1'b0;
        gain_update = 1'b0;
        smooth_step = 1'b0;
        load_current_im = 1'b0;
        write_identity = 1'b0;

        case (state)
            // lane 0 is read in the start cycle, which is count 0 of the job
            IDLE: begin
                if (solver_start && solver_job == JOB_LAG) begin
                    read_request = 1'b1;
                    read_request_index = 5'd0;
                    read_request_target = READ_F;
                end
            end

            LAG: begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (count == 7'(2 * lane)) begin
                        read_request = 1'b1;
                        read_request_index = 5'(lane);
                        read_request_target = READ_F;
                    end
                    if (count == 7'(2 * lane + 2)) begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_RE;
                        scale_shift = 7'sd10;
                        scale_destination = SCALE_G_RE;
                    end
                    if (count == 7'(2 * lane + 3)) begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_IM;
                        scale_shift = 7'sd10;
                        scale_destination = SCALE_G_IM;
                    end
                    if (count == 7'(2 * lane + 6)) begin
                        op_valid = 1'b1;
                        op_a = A_G_RE;
                        op_b = B_G_RE;
                        op_control.first = 1'b1;
                    end
                    if (count == 7'(2 * lane + 7)) begin
                        op_valid = 1'b1;
                        op_a = A_G_IM;
                        op_b = B_G_IM;
                        op_control.store = 1'b1;
                        if (job_mask[lane]) begin
                            op_control.destination = MAC_MAGNITUDE;
                        end else begin
                            op_control.destination = MAC_NONE;
                        end
                        op_control.index = 5'(lane);
                    end
                end
                // the last magnitude reaches the peak tracker in this cycle
                if (count == 7'(2 * LANES + 10)) begin
                    finish = 1'b1;
                end
            end

            // nden = 2 m0 - mm - mp and mp - mm in the accumulators; nden > 0
            // because mm < m0 and mp <= m0 for the first lag of largest magnitude
            REFINE_SUMS: begin
                if (count == 7'd0 && (peak_lag == -$signed({1'b0, cfg_window}) || peak_lag == $signed({1'b0, cfg_window}))) begin
                    finish = 1'b1;
                    finish_code = PEAK_ON_EDGE;
                end
                if (count < 7'd6) begin
                    op_valid = 1'b1;
                    op_control.peak = 1'b1;
                end
                case (count)
                    7'd0: begin
                        op_control.peak_term = PEAK_CENTRE;
                        op_control.first = 1'b1;
                    end
                    7'd1: begin
                        op_control.peak_term = PEAK_CENTRE;
                    end
                    7'd2: begin
                        op_control.peak_term = PEAK_BEFORE;
                        op_control.negate = 1'b1;
                    end
                    7'd3: begin
                        op_control.peak_term = PEAK_AFTER;
                        op_control.negate = 1'b1;
                    end
                    7'd4: begin
                        op_control.peak_term = PEAK_AFTER;
                        op_control.imaginary = 1'b1;
                        op_control.first = 1'b1;
                    end
                    7'd5: begin
                        op_control.peak_term = PEAK_BEFORE;
                        op_control.imaginary = 1'b1;
                        op_control.negate = 1'b1;
                    end
                    default: begin
                        if (count > 7'd5 && drained) begin
                            if (accumulator_re == '0) begin
                                lag_update = 1'b1;
                            end else begin
                                divide_start = 1'b1;
                                divide_numerator = NUMERATOR_ACC_IM;
                                divide_shift = SHIFT_4;
                                divide_denominator = DENOMINATOR_ACC_RE;
                            end
                        end
                    end
                endcase
            end

            REFINE_WAIT: begin
                if (divider_done) begin
                    if (quotient > 24'sd16) begin
                        lag_fraction_value = 6'sd16;
                    end else if (quotient < -24'sd16) begin
                        lag_fraction_value = -6'sd16;
                    end else begin
                        lag_fraction_value = quotient[5:0];
                    end
                    lag_update = 1'b1;
                end
            end

            REFINE_ALIGN: begin
                alignment_update = 1'b1;
                finish = 1'b1;
            end

            // Sxy, Sxx and Syy are entries 0, 1 and 2. Their bit lengths pass
            // through the scaler unshifted.
            GAIN_POWER: begin
                case (count)
                    7'd0: begin
                        read_request = 1'b1;
                        read_request_index = 5'd1;
                        read_request_target = READ_F;
                    end
                    7'd1: begin
                        read_request = 1'b1;
                        read_request_index = 5'd2;
                        read_request_target = READ_G;
                    end
                    7'd2: begin
                        read_request = 1'b1;
                        read_request_index = 5'd0;
                        read_request_target = READ_F;
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_RE;
                        scale_destination = SCALE_RANGE;
                        if (f_re < $signed({2'b0, cfg_composite_floor})) begin
                            finish = 1'b1;
                            finish_code = LOW_COMPOSITE;
                        end
                    end
                    7'd3: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_G_RE;
                        scale_destination = SCALE_RANGE;
                        if (g_re < $signed({2'b0, cfg_feedback_floor})) begin
                            finish = 1'b1;
                            finish_code = LOW_FEEDBACK;
                        end
                    end
                    7'd4: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_RE;
                        scale_destination = SCALE_RANGE;
                    end
                    7'd5: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_IM;
                        scale_destination = SCALE_RANGE;
                    end
                    default: begin
                    end
                endcase
            end

            // a = Sxy >> sh into G, pxx and pyy into F
            GAIN_SHIFT: begin
                scale_shift = 7'(gain_shift);
                scale_floor = 1'b1;
                case (count)
                    7'd0: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_G_RE;
                        scale_destination = SCALE_F_IM;
                    end
                    7'd1: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_RE;
                        scale_destination = SCALE_G_RE;
                        read_request = 1'b1;
                        read_request_index = 5'd1;
                        read_request_target = READ_F_RE;
                    end
                    7'd2: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_IM;
                        scale_destination = SCALE_G_IM;
                    end
                    7'd3: begin
                        scale_issue = 1'b1;
                        scale_source = SOURCE_F_RE;
                        scale_destination = SCALE_F_RE;
                    end
                    default: begin
                    end
                endcase
            end

            // na into the real accumulator, pxx a.re into the imaginary one
            GAIN_PRODUCTS: begin
                case (count)
                    7'd0: begin
                        op_valid = 1'b1;
                        op_a = A_G_RE;
                        op_b = B_G_RE;
                        op_control.first = 1'b1;
                    end
                    7'd1: begin
                        op_valid = 1'b1;
                        op_a = A_G_IM;
                        op_b = B_G_IM;
                    end
                    7'd2: begin
                        op_valid = 1'b1;
                        op_a = A_F_RE;
                        op_b = B_G_RE;
                        op_control.imaginary = 1'b1;
                        op_control.first = 1'b1;
                    end
                    default: begin
                        if (count > 7'd2 && drained) begin
                            if (accumulator_re == '0) begin
                                finish = 1'b1;
                                finish_code = LOW_CORRELATION;
                            end else begin
                                divide_start = 1'b1;
                                divide_numerator = NUMERATOR_ACC_IM;
                                divide_shift = SHIFT_16;
                                divide_denominator = DENOMINATOR_ACC_RE;
                            end
                        end
                    end
                endcase
            end

            GAIN_DIVIDE_RE: begin
                if (count == 7'd0) begin
                    op_valid = 1'b1;
                    op_a = A_F_RE;
                    op_b = B_G_IM;
                    op_control.imaginary = 1'b1;
                    op_control.first = 1'b1;
                end
                if (divider_done) begin
                    store_result_re = 1'b1;
                    divide_start = 1'b1;
                    divide_numerator = NUMERATOR_ACC_IM;
                    divide_shift = SHIFT_16;
                    divide_denominator = DENOMINATOR_ACC_RE;
                end
            end

            GAIN_DIVIDE_IM: begin
                if (count == 7'd0) begin
                    op_valid = 1'b1;
                    op_a = A_F_RE;
                    op_b = B_F_IM;
                    op_control.imaginary = 1'b1;
                    op_control.first = 1'b1;
                end
                if (divider_done) begin
                    store_result_im = 1'b1;
                    if (accumulator_im == '0) begin
                        finish = 1'b1;
                        finish_code = LOW_CORRELATION;
                    end else begin
                        divide_start = 1'b1;
                        divide_numerator = NUMERATOR_ACC_RE;
                        divide_shift = SHIFT_16;
                        divide_denominator = DENOMINATOR_ACC_IM;
                    end
                end
            end

            GAIN_DIVIDE_CORRELATION: begin
                if (divider_done && quotient < $signed({7'b0, cfg_correlation_floor})) begin
                    finish = 1'b1;
                    finish_code = LOW_CORRELATION;
                end
            end

            // (g_est - g) / 2 replaces g_est in the first cycle, and g + rnd(g_est - g, 2)
            // follows from it in the second
            GAIN_SMOOTH: begin
                if (count == 7'd0) begin
                    smooth_step = gain_valid;
                end else begin
                    gain_update = 1'b1;
                    finish = 1'b1;
                end
            end

            // q[i] from the bit length of each diagonal
            SOLVE_EQUILIBRATE: begin
                if (count < 7'd6) begin
                    read_request = 1'b1;
                    read_request_index = entry_index(count[2:0], count[2:0]);
                    read_request_target = READ_F;
                end
                if (count >= 7'd2 && count < 7'd8) begin
                    scale_issue = 1'b1;
                    scale_source = SOURCE_F_RE;
                    scale_destination = SCALE_EXPONENT;
                    scale_index = 5'(count - 7'd2);
                    if (f_re <= 0) begin
                        finish = 1'b1;
                        finish_code = NON_POSITIVE_PIVOT;
                    end
                end
            end

            // At[i][j] = sat(rnd(A[i][j], q[i] + q[j] - 20), 24), two parts per entry
            SOLVE_SCALE: begin
                if (!count[0] && count < 7'd42) begin
                    read_request = 1'b1;
                    read_request_index = 5'(count[6:1]);
                    read_request_target = READ_F;
                end
                if (count >= 7'd2 && count < 7'd44) begin
                    scale_issue = 1'b1;
                    if (count[0]) begin
                        scale_source = SOURCE_F_IM;
                    end else begin
                        scale_source = SOURCE_F_RE;
                    end
                    scale_shift = 7'(exponent[scale_row]) + 7'(exponent[scale_column]) - 7'sd20;
                    if (count[0]) begin
                        scale_destination = SCALE_FILE;
                    end else begin
                        scale_destination = SCALE_HOLD;
                    end
                    scale_index = 5'(count[6:1] - 7'd1);
                end
            end

            // M and c of the right-hand side from the bit lengths of rnd(|b[i]|, q[i])
            SOLVE_RANGE: begin
                if (!count[0] && count < 7'd12) begin
                    read_request = 1'b1;
                    read_request_index = RIGHT_SIDE + 5'(count[6:1]);
                    read_request_target = READ_F;
                end
                if (count >= 7'd2 && count < 7'd14) begin
                    scale_issue = 1'b1;
                    if (count[0]) begin
                        scale_source = SOURCE_F_IM;
                    end else begin
                        scale_source = SOURCE_F_RE;
                    end
                    scale_shift = 7'(exponent[3'(count[6:1] - 7'd1)]);
                    scale_destination = SCALE_RANGE;
                end
            end

            SOLVE_RIGHT_SIDE: begin
                if (!count[0] && count < 7'd12) begin
                    read_request = 1'b1;
                    read_request_index = RIGHT_SIDE + 5'(count[6:1]);
                    read_request_target = READ_F;
                end
                if (count >= 7'd2 && count < 7'd14) begin
                    scale_issue = 1'b1;
                    if (count[0]) begin
                        scale_source = SOURCE_F_IM;
                    end else begin
                        scale_source = SOURCE_F_RE;
                    end
                    scale_shift = 7'(exponent[3'(count[6:1] - 7'd1)]) - 7'(rhs_shift);
                    if (count[0]) begin
                        scale_destination = SCALE_FILE;
                    end else begin
                        scale_destination = SCALE_HOLD;
                    end
                    scale_index = RIGHT_SIDE + 5'(count[6:1] - 7'd1);
                end
            end

            SOLVE_FIRST_TASKS, SOLVE_SLOT: begin
                read_request = task_read_request;
                read_request_index = task_read_index;
                read_request_target = task_read_target;
                op_valid = task_op_valid;
                op_a = task_op_a;
                op_b = task_op_b;
                op_hold = task_op_hold;
                op_bank = task_op_bank;
                op_rounding = (task_kind == TASK_D && task_stage == TASK_PROLOGUE) ? ((task_count == 2'd3) ? ROUND_16 : ROUND_20) : ROUND_20;
                op_control = task_op_control;

                // task list of the slot being prepared: V and D open a column
                if (count == 7'd0 && !(state == SOLVE_SLOT && last_slot)) begin
                    task_start = 1'b1;
                    if (list_first) begin
                        if (list_j == 3'd0) begin
                            task_start_kind = TASK_D;
                        end else begin
                            task_start_kind = TASK_V;
                        end
                    end else begin
                        if (list_y) begin
                            task_start_kind = TASK_Z;
                        end else begin
                            task_start_kind = TASK_N;
                        end
                    end
                end
                if (list_y) begin
                    task_start_i = list_j;
                end
                if (task_finished && list_step != 2'd2) begin
                    task_start = 1'b1;
                    if (list_step == 2'd0) begin
                        task_start_kind = TASK_D;
                    end else begin
                        if (list_y) begin
                            task_start_kind = TASK_Z;
                        end else begin
                            task_start_kind = TASK_N;
                        end
                    end
                end

                // the first list prepares slot 0, and the slot loop starts when it is complete
                if (state == SOLVE_SLOT) begin
                    if (count == 7'd0) begin
                        divide_start = 1'b1;
                        divide_numerator = NUMERATOR_NEXT_RE;
                        load_current_im = 1'b1;
                    end
                    if (divider_done && slot_phase == 2'd0) begin
                        store_result_re = 1'b1;
                        divide_start = 1'b1;
                        divide_numerator = NUMERATOR_CURRENT_IM;
                    end
                    if (divider_done && slot_phase == 2'd1) begin
                        store_result_im = 1'b1;
                    end
                    if (slot_phase == 2'd2 && (list_step == 2'd3 || last_slot) && !task_busy) begin
                        write_result = 1'b1;
                    end
                end

                if (pivot_error) begin
                    finish = 1'b1;
                    finish_code = NON_POSITIVE_PIVOT;
                end
            end

            SOLVE_BACK: begin
                read_request = task_read_request;
                read_request_index = task_read_index;
                read_request_target = task_read_target;
                op_valid = task_op_valid;
                op_a = task_op_a;
                op_b = task_op_b;
                op_hold = task_op_hold;
                op_bank = task_op_bank;
                op_rounding = ROUND_20;
                op_control = task_op_control;
                task_start_kind = TASK_T;
                task_start_j = '0;
                if (count == 7'd0) begin
                    task_start = 1'b1;
                    task_start_i = 3'd5;
                end
                if (task_finished && slot_i != 3'd0) begin
                    task_start = 1'b1;
                    task_start_i = slot_i - 3'd1;
                end
            end

            // n[i] = sat(w[i] + rnd(t[i], q[i] + c - 14 + s), 16)
            SOLVE_STEP: begin
                if (!count[0] && count < 7'd12) begin
                    read_request = 1'b1;
                    read_request_index = RIGHT_SIDE + 5'(count[6:1]);
                    read_request_target = READ_F;
                end
                if (count >= 7'd2 && count < 7'd14) begin
                    scale_issue = 1'b1;
                    if (count[0]) begin
                        scale_source = SOURCE_F_IM;
                    end else begin
                        scale_source = SOURCE_F_RE;
                    end
                    scale_shift = 7'(exponent[3'(count[6:1] - 7'd1)]) + 7'(rhs_shift) - 7'sd14 + 7'(cfg_step_shift);
                    if (count[0]) begin
                        scale_destination = SCALE_STEP_IM;
                    end else begin
                        scale_destination = SCALE_STEP_RE;
                    end
                    scale_index = 5'(count[6:1] - 7'd1);
                end
            end

            // P = |n0|**2, exact
            SOLVE_POWER: begin
                case (count)
                    7'd0: begin
                        read_request = 1'b1;
                        read_request_index = 5'd0;
                        read_request_target = READ_COEFFICIENT;
                    end
                    7'd2: begin
                        op_valid = 1'b1;
                        op_a = A_F_RE;
                        op_b = B_F_RE;
                        op_control.first = 1'b1;
                    end
                    7'd3: begin
                        op_valid = 1'b1;
                        op_a = A_F_IM;
                        op_b = B_F_IM;
                    end
                    default: begin
                        if (count > 7'd3 && drained) begin
                            if (accumulator_re == '0) begin
                                finish = 1'b1;
                                finish_code = NON_POSITIVE_PIVOT;
                            end else begin
                                divide_start = 1'b1;
                                divide_numerator = NUMERATOR_F_RE;
                                divide_shift = SHIFT_28;
                                divide_denominator = DENOMINATOR_ACC_RE;
                            end
                        end
                    end
                endcase
            end

            // inv = sat(rdiv(conj(n0) 2**28, P), 24) into G
            SOLVE_INVERSE: begin
                if (divider_done && slot_phase == 2'd0) begin
                    store_inverse_re = 1'b1;
                    divide_start = 1'b1;
                    divide_numerator = NUMERATOR_F_IM;
                    divide_shift = SHIFT_28;
                    divide_negate = 1'b1;
                    divide_denominator = DENOMINATOR_ACC_RE;
                end
                if (divider_done && slot_phase == 2'd1) begin
                    store_inverse_im = 1'b1;
                end
            end

            // w'k = sat(rnd(n[k] inv, 14), 16) with the exact complex product
            SOLVE_RESCALE: begin
                if (count == 7'd0) begin
                    write_identity = 1'b1;
                end
                if (count == 7'd0 || (count >= 7'd4 && count < 7'd20 && count[1:0] == 2'd0)) begin
                    read_request = 1'b1;
                    read_request_index = 5'(count[6:2] + 7'd1);
                    read_request_target = READ_COEFFICIENT;
                end
                if (count >= 7'd2 && count < 7'd22) begin
                    op_valid = 1'b1;
                    op_control.index = 5'((count - 7'd2) >> 2) + 5'd1;
                    case (count[1:0])
                        2'd2: begin
                            op_a = A_F_RE;
                            op_b = B_G_RE;
                            op_control.first = 1'b1;
                        end
                        2'd3: begin
                            op_a = A_F_IM;
                            op_b = B_G_IM;
                            op_control.negate = 1'b1;
                            op_control.store = 1'b1;
                            op_control.destination = MAC_COEFFICIENT_RE;
                        end
                        2'd0: begin
                            op_a = A_F_RE;
                            op_b = B_G_IM;
                            op_control.imaginary = 1'b1;
                            op_control.first = 1'b1;
                        end
                        default: begin
                            op_a = A_F_IM;
                            op_b = B_G_RE;
                            op_control.imaginary = 1'b1;
                            op_control.store = 1'b1;
                            op_control.destination = MAC_COEFFICIENT_IM;
                        end
                    endcase
                end
                if (count >= 7'd22 && drained) begin
                    finish = 1'b1;
                end
            end

            default: begin
            end
        endcase

        op_control.valid = op_valid;
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= IDLE;
            count <= '0;
            job_lag0 <= '0;
            job_mask <= '0;
            solver_done <= 1'b0;
            solver_error <= OK;
            slot_j <= '0;
            slot_i <= '0;
            slot_y <= 1'b0;
            slot_phase <= '0;
            list_step <= '0;
            scale_row <= '0;
            scale_column <= '0;
        end else begin
            solver_done <= 1'b0;
            if (count != 7'h7F) begin
                count <= count + 7'd1;
            end

            if (solver_abort) begin
                state <= IDLE;
            end else if (finish) begin
                state <= IDLE;
                solver_done <= 1'b1;
                solver_error <= finish_code;
            end else begin
                case (state)
                    IDLE: begin
                        count <= '0;
                        if (solver_start) begin
                            job_lag0 <= solver_lag0;
                            job_mask <= solver_lane_mask;
                            case (solver_job)
                                JOB_LAG: begin
                                    state <= LAG;
                                    count <= 7'd1;
                                end
                                JOB_REFINE: state <= REFINE_SUMS;
                                JOB_GAIN: state <= GAIN_POWER;
                                JOB_SOLVE: state <= SOLVE_EQUILIBRATE;
                                default: begin
                                    solver_done <= 1'b1;
                                    solver_error <= OK;
                                end
                            endcase
                        end
                    end

                    REFINE_SUMS: begin
                        if (divide_start) begin
                            state <= REFINE_WAIT;
                        end
                        if (lag_update) begin
                            state <= REFINE_ALIGN;
                        end
                    end

                    REFINE_WAIT: begin
                        if (lag_update) begin
                            state <= REFINE_ALIGN;
                        end
                    end

                    GAIN_POWER: begin
                        if (count == 7'd9) begin
                            state <= GAIN_SHIFT;
                            count <= '0;
                        end
                    end

                    GAIN_SHIFT: begin
                        if (count == 7'd7) begin
                            state <= GAIN_PRODUCTS;
                            count <= '0;
                        end
                    end

                    GAIN_PRODUCTS: begin
                        if (divide_start) begin
                            state <= GAIN_DIVIDE_RE;
                            count <= '0;
                        end
                    end

                    GAIN_DIVIDE_RE: begin
                        if (divide_start) begin
                            state <= GAIN_DIVIDE_IM;
                            count <= '0;
                        end
                    end

                    GAIN_DIVIDE_IM: begin
                        if (divide_start) begin
                            state <= GAIN_DIVIDE_CORRELATION;
                        end
                    end

                    GAIN_DIVIDE_CORRELATION: begin
                        if (divider_done) begin
                            state <= GAIN_SMOOTH;
                            count <= '0;
                        end
                    end

                    SOLVE_EQUILIBRATE: begin
                        if (count == 7'd11) begin
                            state <= SOLVE_SCALE;
                            count <= '0;
                            scale_row <= '0;
                            scale_column <= '0;
                        end
                    end

                    SOLVE_SCALE: begin
                        if (count >= 7'd2 && count < 7'd44 && count[0]) begin
                            if (scale_column == 3'd5) begin
                                scale_row <= scale_row + 3'd1;
                                scale_column <= scale_row + 3'd1;
                            end else begin
                                scale_column <= scale_column + 3'd1;
                            end
                        end
                        if (count == 7'd47) begin
                            state <= SOLVE_RANGE;
                            count <= '0;
                        end
                    end

                    SOLVE_RANGE: begin
                        if (count == 7'd17) begin
                            state <= SOLVE_RIGHT_SIDE;
                            count <= '0;
                        end
                    end

                    SOLVE_RIGHT_SIDE: begin
                        if (count == 7'd17) begin
                            state <= SOLVE_FIRST_TASKS;
                            count <= '0;
                            slot_j <= 3'd0;
                            slot_i <= 3'd1;
                            slot_y <= 1'b0;
                        end
                    end

                    SOLVE_FIRST_TASKS, SOLVE_SLOT: begin
                        if (task_start) begin
                            if (count == 7'd0) begin
                                list_step <= (list_first && list_j != 3'd0) ? 2'd0 : (list_first ? 2'd1 : 2'd2);
                            end else begin
                                list_step <= list_step + 2'd1;
                            end
                        end else if (task_finished && list_step == 2'd2) begin
                            list_step <= 2'd3;
                        end

                        if (state == SOLVE_FIRST_TASKS) begin
                            if (task_finished && list_step == 2'd2) begin
                                state <= SOLVE_SLOT;
                                count <= '0;
                                slot_phase <= 2'd0;
                            end
                        end else begin
                            if (divider_done) begin
                                slot_phase <= slot_phase + 2'd1;
                            end
                            if (write_result) begin
                                count <= '0;
                                slot_phase <= 2'd0;
                                if (last_slot) begin
                                    state <= SOLVE_BACK;
                                    slot_i <= 3'd5;
                                end else begin
                                    slot_j <= following_j;
                                    slot_i <= following_i;
                                    slot_y <= following_y;
                                end
                            end
                        end
                    end

                    SOLVE_BACK: begin
                        if (task_start && count != 7'd0) begin
                            slot_i <= slot_i - 3'd1;
                        end
                        if (task_finished && slot_i == 3'd0) begin
                            state <= SOLVE_STEP;
                            count <= '0;
                        end
                    end

                    SOLVE_STEP: begin
                        if (count == 7'd17) begin
                            state <= SOLVE_POWER;
                            count <= '0;
                        end
                    end

                    SOLVE_POWER: begin
                        if (divide_start) begin
                            state <= SOLVE_INVERSE;
                            slot_phase <= 2'd0;
                        end
                    end

                    SOLVE_INVERSE: begin
                        if (divider_done) begin
                            slot_phase <= slot_phase + 2'd1;
                        end
                        if (store_inverse_im) begin
                            state <= SOLVE_RESCALE;
                            count <= '0;
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // FILE READ PORT
    // The index is registered here and the file's combinational read is
    // captured in the next cycle into F or G.
    logic [4:0] solver_read_index;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            solver_read_index <= '0;
            read_target <= READ_NONE;
        end else begin
            if (read_request) begin
                read_target <= read_request_target;
            end else begin
                read_target <= READ_NONE;
            end
            if (read_request) begin
                solver_read_index <= read_request_index;
            end
        end
    end

    // The file's read select is decoded ahead of its register, so that the read crosses no decode.
    // Each copy holds through its own output and not through an enable, because synthesis would
    // otherwise merge the two copies into one register of twice the load.
    for (genvar entry = 0; entry < 27; entry++) begin : gen_read_select
        localparam logic RESET_HIT = (entry == 0);

        logic hit;

        assign hit = (read_request_index == 5'(entry));

        always_ff @(posedge clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                solver_read_select_re[entry] <= RESET_HIT;
                solver_read_select_im[entry] <= RESET_HIT;
            end else begin
                solver_read_select_re[entry] <= (read_request & hit) | (~read_request & solver_read_select_re[entry]);
                solver_read_select_im[entry] <= (read_request & hit) | (~read_request & solver_read_select_im[entry]);
            end
        end
    end

    // OPERAND REGISTERS
    logic f_re_clock;
    logic f_im_clock;
    logic g_re_clock;
    logic g_im_clock;
    logic f_re_enable;
    logic f_im_enable;
    logic g_re_enable;
    logic g_im_enable;

    assign f_re_enable = (read_target == READ_F) || (read_target == READ_F_RE) || (read_target == READ_COEFFICIENT) || (scale_destination_3 == SCALE_F_RE);
    assign f_im_enable = (read_target == READ_F) || (read_target == READ_COEFFICIENT) || (scale_destination_3 == SCALE_F_IM);
    assign g_re_enable = (read_target == READ_G) || (scale_destination_3 == SCALE_G_RE) || store_inverse_re;
    assign g_im_enable = (read_target == READ_G) || (scale_destination_3 == SCALE_G_IM) || store_inverse_im;

    tansy_clock_gate u_f_re_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (f_re_enable),
        .test_enable (scan_enable),
        .gated_clk   (f_re_clock)
    );

    tansy_clock_gate u_f_im_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (f_im_enable),
        .test_enable (scan_enable),
        .gated_clk   (f_im_clock)
    );

    tansy_clock_gate u_g_re_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (g_re_enable),
        .test_enable (scan_enable),
        .gated_clk   (g_re_clock)
    );

    tansy_clock_gate u_g_im_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (g_im_enable),
        .test_enable (scan_enable),
        .gated_clk   (g_im_clock)
    );

    always_ff @(posedge f_re_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            f_re <= '0;
        end else if (read_target == READ_COEFFICIENT) begin
            f_re <= 34'($signed(next_word[solver_read_index[2:0]][31:16]));
        end else if (read_target == READ_F || read_target == READ_F_RE) begin
            f_re <= solver_read_re;
        end else begin
            f_re <= scale_result[33:0];
        end
    end

    always_ff @(posedge f_im_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            f_im <= '0;
        end else if (read_target == READ_COEFFICIENT) begin
            f_im <= 34'($signed(next_word[solver_read_index[2:0]][15:0]));
        end else if (read_target == READ_F) begin
            f_im <= solver_read_im;
        end else begin
            f_im <= scale_result[33:0];
        end
    end

    always_ff @(posedge g_re_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            g_re <= '0;
        end else if (read_target == READ_G) begin
            g_re <= solver_read_re;
        end else if (store_inverse_re) begin
            g_re <= 34'(quotient);
        end else begin
            g_re <= scale_result[33:0];
        end
    end

    always_ff @(posedge g_im_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            g_im <= '0;
        end else if (read_target == READ_G) begin
            g_im <= solver_read_im[23:0];
        end else if (store_inverse_im) begin
            g_im <= quotient;
        end else begin
            g_im <= scale_result[23:0];
        end
    end

    // MULTIPLY-ACCUMULATE
    always_comb begin
        case (op_a)
            A_F_RE: operand_a_value = f_re[23:0];
            A_F_IM: operand_a_value = f_im[23:0];
            A_G_RE: operand_a_value = g_re[23:0];
            default: operand_a_value = g_im;
        endcase
    end

    always_comb begin
        case (op_b)
            B_F_RE: operand_b_value = f_re[23:0];
            B_F_IM: operand_b_value = f_im[23:0];
            B_G_RE: operand_b_value = g_re[23:0];
            B_G_IM: operand_b_value = g_im;
            B_V_RE: operand_b_value = (op_bank < 3'd5) ? v_re[op_bank] : '0;
            B_V_IM: operand_b_value = (op_bank < 3'd5) ? v_im[op_bank] : '0;
            B_PIVOT: operand_b_value = (op_bank < 3'd6) ? pivot[op_bank] : '0;
            B_DAMPING: operand_b_value = {8'b0, cfg_damping};
            default: operand_b_value = ONE;
        endcase
    end

    tansy_solver_multiplier u_multiplier (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .scan_enable (scan_enable),
        .load        (op_valid && !op_control.peak),
        .hold_b      (op_hold),
        .operand_a   (operand_a_value),
        .operand_b   (operand_b_value),
        .rounding    (op_rounding),
        .product     (product)
    );

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            control_1 <= '0;
            control_2 <= '0;
            control_3 <= '0;
            control_4 <= '0;
            control_5 <= '0;
        end else if (finish || solver_abort) begin
            control_1 <= '0;
            control_2 <= '0;
            control_3 <= '0;
            control_4 <= '0;
            control_5 <= '0;
        end else begin
            control_1 <= op_control;
            control_2 <= control_1;
            control_3 <= control_2;
            control_4 <= control_3;
            control_5.valid <= control_4.valid;
            control_5.store <= control_4.store;
            control_5.destination <= control_4.destination;
            control_5.index <= control_4.index;
        end
    end

    // One adder serves both accumulators. The carry-in bit below the sum makes it
    // add or subtract the term. The term is selected and inverted a cycle ahead, and
    // the adder is the conditional-sum adder, because the selection and a plain
    // addition together missed the clock.
    always_comb begin
        case ({control_3.peak, control_3.peak_term})
            {1'b1, PEAK_CENTRE}: term = 50'(peak_magnitude);
            {1'b1, PEAK_BEFORE}: term = 50'(peak_before);
            {1'b1, PEAK_AFTER}: term = 50'(peak_after);
            default: term = 50'(product);
        endcase
    end

    logic addend_clock;

    tansy_clock_gate u_addend_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (control_3.valid),
        .test_enable (scan_enable),
        .gated_clk   (addend_clock)
    );

    always_ff @(posedge addend_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            addend <= '0;
        end else begin
            addend <= {term ^ {50{control_3.negate}}, control_3.negate};
        end
    end

    assign accumulator_base = control_4.first ? 50'sd0 : (control_4.imaginary ? accumulator_im : accumulator_re);

    tansy_accumulate_adder #(
        .WIDTH (51)
    ) u_accumulator_adder (
        .a   ({accumulator_base, 1'b1}),
        .b   (addend),
        .sum (accumulator_sum)
    );

    assign accumulated = accumulator_sum[50:1];

    logic accumulator_re_clock;
    logic accumulator_im_clock;

    tansy_clock_gate u_accumulator_re_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (control_4.valid && !control_4.imaginary),
        .test_enable (scan_enable),
        .gated_clk   (accumulator_re_clock)
    );

    tansy_clock_gate u_accumulator_im_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (control_4.valid && control_4.imaginary),
        .test_enable (scan_enable),
        .gated_clk   (accumulator_im_clock)
    );

    always_ff @(posedge accumulator_re_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            accumulator_re <= '0;
        end else begin
            accumulator_re <= accumulated;
        end
    end

    always_ff @(posedge accumulator_im_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            accumulator_im <= '0;
        end else begin
            accumulator_im <= accumulated;
        end
    end

    // RESULTS OF THE ACCUMULATION
    assign mac_store = control_5.valid && control_5.store;
    assign stored_re = saturate_24(accumulator_re);
    assign stored_im = saturate_24(accumulator_im);
    assign pivot_error = mac_store && (control_5.destination == MAC_PIVOT) && (accumulator_re <= 0);

    // An n[k] inv sum needs 41 bits. rnd(v, 14) is floor(v / 2**14) plus a rounding bit
    // from the low bits and the sign, so only a 16-bit increment follows the register; a
    // value outside 16 bits before the increment saturates all the same.
    assign coefficient_value = (control_5.destination == MAC_COEFFICIENT_IM) ? accumulator_im[40:0] : accumulator_re[40:0];
    assign coefficient_high = coefficient_value[40:14];
    assign coefficient_round = coefficient_value[13] & (!coefficient_value[40] | (coefficient_value[12:0] != '0));

    always_comb begin
        if (coefficient_high[26:15] != '0 && coefficient_high[26:15] != '1) begin
            coefficient_part = coefficient_high[26] ? 16'sh8000 : 16'sh7FFF;
        end else if (coefficient_high[15:0] == 16'sh7FFF) begin
            coefficient_part = 16'sh7FFF;
        end else begin
            coefficient_part = coefficient_high[15:0] + 16'(coefficient_round);
        end
    end

    // SCALER
    always_comb begin
        case (scale_source)
            SOURCE_F_RE: scale_value = f_re;
            SOURCE_F_IM: scale_value = f_im;
            default: scale_value = g_re;
        endcase
    end

    tansy_solver_scaler u_scaler (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .scan_enable (scan_enable),
        .issue       (scale_issue),
        .value       (scale_value),
        .shift       (scale_shift),
        .floor_mode  (scale_floor),
        .result      (scale_result)
    );

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            scale_destination_1 <= SCALE_NONE;
            scale_destination_2 <= SCALE_NONE;
            scale_destination_3 <= SCALE_NONE;
            scale_index_1 <= '0;
            scale_index_2 <= '0;
            scale_index_3 <= '0;
        end else if (finish || solver_abort) begin
            scale_destination_1 <= SCALE_NONE;
            scale_destination_2 <= SCALE_NONE;
            scale_destination_3 <= SCALE_NONE;
        end else begin
            if (scale_issue) begin
                scale_destination_1 <= scale_destination;
            end else begin
                scale_destination_1 <= SCALE_NONE;
            end
            scale_destination_2 <= scale_destination_1;
            scale_destination_3 <= scale_destination_2;
            scale_index_1 <= scale_index;
            scale_index_2 <= scale_index_1;
            scale_index_3 <= scale_index_2;
        end
    end

    assign scale_stored = saturate_24(50'(scale_result));

    // Bit lengths and steps take one more register before they are applied, because
    // each of them missed the clock together with the update that it feeds. The bit
    // length of -v is that of ~v, or one more where v is minus a power of two, so no
    // negation comes first.
    assign scale_ones = scale_result[34] ? ~scale_result : scale_result;
    assign scale_power = scale_result[34] && ((scale_ones >> 1) & ~scale_ones) == '0;
    assign scale_length = bit_length(scale_power ? {scale_ones[33:0], 1'b1} : scale_ones);

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            scale_destination_4 <= SCALE_NONE;
            scale_index_4 <= '0;
            scale_length_4 <= '0;
            step_value <= '0;
        end else begin
            scale_destination_4 <= scale_destination_3;
            scale_index_4 <= scale_index_3[2:0];
            scale_length_4 <= scale_length;
            step_value <= step_saturated;
        end
    end

    // DIVIDER
    always_comb begin
        case (divide_numerator)
            NUMERATOR_NEXT_RE: numerator_value = 49'(next_re);
            NUMERATOR_CURRENT_IM: numerator_value = 49'(current_im);
            NUMERATOR_F_RE: numerator_value = 49'($signed(f_re[23:0]));
            NUMERATOR_F_IM: numerator_value = 49'($signed(f_im[23:0]));
            NUMERATOR_ACC_RE: numerator_value = accumulator_re[48:0];
            default: numerator_value = accumulator_im[48:0];
        endcase
    end

    always_comb begin
        case (divide_denominator)
            DENOMINATOR_PIVOT: denominator_value = 48'(pivot[slot_j][22:0]);
            DENOMINATOR_ACC_RE: denominator_value = accumulator_re[47:0];
            default: denominator_value = accumulator_im[47:0];
        endcase
    end

    tansy_solver_divider u_divider (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_enable     (scan_enable),
        .start           (divide_start),
        .abort           (finish || solver_abort),
        .numerator       (numerator_value),
        .numerator_shift (divide_shift),
        .negate          (divide_negate),
        .denominator     (denominator_value),
        .done            (divider_done),
        .quotient        (quotient)
    );

    // PIVOTS AND V
    // V[k] of the column in progress and every pivot D[k], each behind its own gate.
    for (genvar k = 0; k < 6; k++) begin : gen_pivot
        logic pivot_clock;

        tansy_clock_gate u_gate (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .enable      (mac_store && control_5.destination == MAC_PIVOT && control_5.index[2:0] == 3'(k)),
            .test_enable (scan_enable),
            .gated_clk   (pivot_clock)
        );

        logic signed [23:0] value;

        always_ff @(posedge pivot_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                value <= '0;
            end else begin
                value <= stored_re;
            end
        end

        assign pivot[k] = value;
    end

    for (genvar k = 0; k < 5; k++) begin : gen_v
        logic re_clock;
        logic im_clock;

        tansy_clock_gate u_re_gate (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .enable      (mac_store && control_5.destination == MAC_V_RE && control_5.index[2:0] == 3'(k)),
            .test_enable (scan_enable),
            .gated_clk   (re_clock)
        );

        tansy_clock_gate u_im_gate (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .enable      (mac_store && control_5.destination == MAC_V_IM && control_5.index[2:0] == 3'(k)),
            .test_enable (scan_enable),
            .gated_clk   (im_clock)
        );

        logic signed [23:0] value_re;
        logic signed [23:0] value_im;

        always_ff @(posedge re_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                value_re <= '0;
            end else begin
                value_re <= stored_re;
            end
        end

        always_ff @(posedge im_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                value_im <= '0;
            end else begin
                value_im <= stored_im;
            end
        end

        assign v_re[k] = value_re;
        assign v_im[k] = value_im;
    end

    // DIVISION OPERANDS AND RESULTS
    logic numerator_clock;
    logic current_clock;
    logic result_re_clock;
    logic result_im_clock;

    tansy_clock_gate u_numerator_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (mac_store && (control_5.destination == MAC_NUMERATOR || control_5.destination == MAC_FILE_NUMERATOR)),
        .test_enable (scan_enable),
        .gated_clk   (numerator_clock)
    );

    tansy_clock_gate u_current_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (load_current_im),
        .test_enable (scan_enable),
        .gated_clk   (current_clock)
    );

    tansy_clock_gate u_result_re_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (store_result_re || smooth_step || scale_destination_3 == SCALE_HOLD),
        .test_enable (scan_enable),
        .gated_clk   (result_re_clock)
    );

    tansy_clock_gate u_result_im_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (store_result_im || smooth_step),
        .test_enable (scan_enable),
        .gated_clk   (result_im_clock)
    );

    always_ff @(posedge numerator_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            next_re <= '0;
            next_im <= '0;
        end else begin
            next_re <= stored_re;
            next_im <= stored_im;
        end
    end

    always_ff @(posedge current_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            current_im <= '0;
        end else begin
            current_im <= next_im;
        end
    end

    always_ff @(posedge result_re_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            result_re <= '0;
        end else begin
            if (store_result_re) begin
                result_re <= quotient;
            end else if (smooth_step) begin
                result_re <= gain_half_re;
            end else begin
                result_re <= scale_stored;
            end
        end
    end

    always_ff @(posedge result_im_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            result_im <= '0;
        end else begin
            if (smooth_step) begin
                result_im <= gain_half_im;
            end else begin
                result_im <= quotient;
            end
        end
    end

    // EXPONENTS AND RANGE
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            for (int k = 0; k < 6; k++) begin
                exponent[k] <= '0;
            end
            length_max <= '0;
            rhs_shift <= '0;
        end else begin
            if (state == IDLE) begin
                length_max <= '0;
            end
            if (scale_destination_4 == SCALE_RANGE && scale_length_4 > length_max) begin
                length_max <= scale_length_4;
            end
            if (scale_destination_4 == SCALE_EXPONENT) begin
                exponent[scale_index_4] <= 5'((scale_length_4 - 6'd1) >> 1);
            end
            if (state == SOLVE_RIGHT_SIDE && count == 7'd0) begin
                rhs_shift <= (length_max == '0) ? 6'sd0 : 6'(7'sd16 - $signed({1'b0, length_max}));
            end
        end
    end

    // FILE WRITE PORT
    logic write_clock;
    logic write_enable;
    logic mac_file_write;
    logic scale_file_write;

    assign mac_file_write = mac_store && (control_5.destination == MAC_FILE || control_5.destination == MAC_FILE_NUMERATOR);
    assign scale_file_write = (scale_destination_3 == SCALE_FILE);
    assign write_enable = mac_file_write || scale_file_write || write_result;

    tansy_clock_gate u_write_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (write_enable),
        .test_enable (scan_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            solver_write <= 1'b0;
        end else begin
            solver_write <= write_enable && !solver_abort;
        end
    end

    always_ff @(posedge write_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            solver_write_index <= '0;
            solver_write_re <= '0;
            solver_write_im <= '0;
        end else if (mac_file_write) begin
            solver_write_index <= control_5.index;
            solver_write_re <= 34'(stored_re);
            solver_write_im <= 34'(stored_im);
        end else if (scale_file_write) begin
            solver_write_index <= scale_index_3;
            solver_write_re <= 34'(result_re);
            solver_write_im <= 34'(scale_stored);
        end else begin
            solver_write_index <= entry_index(slot_j, slot_y ? slot_j : slot_i);
            solver_write_re <= 34'(result_re);
            solver_write_im <= 34'(result_im);
        end
    end

    // PEAK TRACKER
    // Lags arrive in increasing order and only a larger magnitude moves the
    // peak, so the smaller lag wins a tie.
    logic signed [5:0] magnitude_lag;
    logic [45:0]       magnitude_value;
    logic              magnitude_valid;
    logic              new_peak;
    logic              after_peak;
    logic              peak_clock;
    logic              after_clock;
    logic              previous_clock;

    assign magnitude_valid = mac_store && (control_5.destination == MAC_MAGNITUDE);
    assign magnitude_lag = job_lag0 + $signed({1'b0, control_5.index});
    assign magnitude_value = accumulator_re[45:0];
    assign new_peak = magnitude_valid && (!peak_valid || magnitude_value > peak_magnitude);
    assign after_peak = magnitude_valid && !new_peak && (magnitude_lag == peak_lag + 6'sd1);

    tansy_clock_gate u_peak_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (new_peak),
        .test_enable (scan_enable),
        .gated_clk   (peak_clock)
    );

    tansy_clock_gate u_after_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (after_peak),
        .test_enable (scan_enable),
        .gated_clk   (after_clock)
    );

    tansy_clock_gate u_previous_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (magnitude_valid),
        .test_enable (scan_enable),
        .gated_clk   (previous_clock)
    );

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            peak_valid <= 1'b0;
        end else if (state == IDLE && solver_start && solver_job == JOB_CLEAR) begin
            peak_valid <= 1'b0;
        end else if (new_peak) begin
            peak_valid <= 1'b1;
        end
    end

    always_ff @(posedge peak_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            peak_lag <= '0;
            peak_magnitude <= '0;
            peak_before <= '0;
        end else begin
            peak_lag <= magnitude_lag;
            peak_magnitude <= magnitude_value;
            peak_before <= previous_magnitude;
        end
    end

    always_ff @(posedge after_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            peak_after <= '0;
        end else begin
            peak_after <= magnitude_value;
        end
    end

    always_ff @(posedge previous_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            previous_magnitude <= '0;
        end else begin
            previous_magnitude <= magnitude_value;
        end
    end

    // ALIGNMENT AND GAIN
    logic lag_clock;
    logic gain_new_clock;

    // With h = (g_est - g) >> 1 held in the result, g + rnd(g_est - g, 2) = (2g + h + c) >> 1,
    // where c is 0 only for a negative difference with a clear bit 0. Both sums use the
    // conditional-sum adder, with the carry-in as a bit below the operands, because plain
    // ones are mapped as carry chains that missed the clock.
    tansy_accumulate_adder #(
        .WIDTH (26)
    ) u_difference_re_adder (
        .a   ({result_re[23], result_re, 1'b1}),
        .b   ({~{gain_re[23], gain_re}, 1'b1}),
        .sum (gain_difference_sum_re)
    );

    tansy_accumulate_adder #(
        .WIDTH (26)
    ) u_difference_im_adder (
        .a   ({result_im[23], result_im, 1'b1}),
        .b   ({~{gain_im[23], gain_im}, 1'b1}),
        .sum (gain_difference_sum_im)
    );

    assign gain_difference_re = gain_difference_sum_re[25:1];
    assign gain_difference_im = gain_difference_sum_im[25:1];
    assign gain_half_re = gain_difference_re[24:1];
    assign gain_half_im = gain_difference_im[24:1];

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            gain_low_re <= 1'b0;
            gain_low_im <= 1'b0;
        end else if (smooth_step) begin
            gain_low_re <= gain_difference_re[0];
            gain_low_im <= gain_difference_im[0];
        end
    end

    assign gain_carry_re = !result_re[23] | gain_low_re;
    assign gain_carry_im = !result_im[23] | gain_low_im;

    tansy_accumulate_adder #(
        .WIDTH (27)
    ) u_smoothed_re_adder (
        .a   ({gain_re[23], gain_re, 1'b0, gain_carry_re}),
        .b   ({{2{result_re[23]}}, result_re, gain_carry_re}),
        .sum (gain_smoothed_sum_re)
    );

    tansy_accumulate_adder #(
        .WIDTH (27)
    ) u_smoothed_im_adder (
        .a   ({gain_im[23], gain_im, 1'b0, gain_carry_im}),
        .b   ({{2{result_im[23]}}, result_im, gain_carry_im}),
        .sum (gain_smoothed_sum_im)
    );

    assign gain_smoothed_re = 50'($signed(gain_smoothed_sum_re[26:2]));
    assign gain_smoothed_im = 50'($signed(gain_smoothed_sum_im[26:2]));

    tansy_clock_gate u_lag_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (lag_update),
        .test_enable (scan_enable),
        .gated_clk   (lag_clock)
    );

    tansy_clock_gate u_gain_new_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (gain_update),
        .test_enable (scan_enable),
        .gated_clk   (gain_new_clock)
    );

    always_ff @(posedge lag_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            lag32 <= '0;
        end else begin
            lag32 <= $signed({peak_lag, 5'b0}) + 11'(lag_fraction_value);
        end
    end

    always_ff @(posedge gain_new_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            gain_new_re <= '0;
            gain_new_im <= '0;
        end else if (gain_valid) begin
            gain_new_re <= saturate_24(gain_smoothed_re);
            gain_new_im <= saturate_24(gain_smoothed_im);
        end else begin
            gain_new_re <= result_re;
            gain_new_im <= result_im;
        end
    end

    // The committed lag is kept while the estimate stays within 8/32 sample of it.
    logic               alignment_clock;
    logic signed [10:0] alignment_lag;
    logic signed [10:0] committed_lag;
    logic signed [11:0] lag_change;
    logic               lag_held;

    assign lag_change = 12'(lag32) - 12'(committed_lag);
    assign lag_held = gain_valid && (lag_change >= -12'sd8) && (lag_change <= 12'sd8);

    tansy_clock_gate u_alignment_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (alignment_update),
        .test_enable (scan_enable),
        .gated_clk   (alignment_clock)
    );

    always_ff @(posedge alignment_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            alignment_lag <= '0;
        end else begin
            alignment_lag <= lag_held ? committed_lag : lag32;
        end
    end

    assign lag_integer = alignment_lag[10:5];
    assign lag_fraction = alignment_lag[4:0];

    // NEXT SET
    // Each half word has its own gate: a load writes words, the step writes
    // single parts and the rescale writes the real part before the imaginary one.
    // The committed part that a step adds to is picked one cycle ahead of the
    // scaler result.
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            committed_part <= '0;
        end else begin
            for (int k = 0; k < 6; k++) begin
                if (scale_index_2[2:0] == 3'(k)) begin
                    committed_part <= (scale_destination_2 == SCALE_STEP_IM) ? committed_word[k][15:0] : committed_word[k][31:16];
                end
            end
        end
    end

    // A step of 2**16 or more saturates whatever the committed part, so the sum is only 18 bits wide.
    assign step_sum = 18'($signed(scale_result[16:0])) + 18'(committed_part);

    always_comb begin
        if (scale_result[34:16] != '0 && scale_result[34:16] != '1) begin
            step_saturated = scale_result[34] ? 16'sh8000 : 16'sh7FFF;
        end else begin
            step_saturated = saturate_16(50'(step_sum));
        end
    end

    // SATURATION OF THE NEXT SET
    // A part is saturated where its exact value lies outside 16 bits, at the step or at the
    // rescale. The flag is cleared when a job starts, so it describes the set that the update
    // commits.
    logic step_clipped;
    logic coefficient_clipped;
    logic next_saturated;

    assign step_clipped = (scale_destination_3 == SCALE_STEP_RE || scale_destination_3 == SCALE_STEP_IM)
        && ((scale_result[34:16] != '0 && scale_result[34:16] != '1) || (step_sum[17:15] != '0 && step_sum[17:15] != '1));
    assign coefficient_clipped = mac_store && (control_5.destination == MAC_COEFFICIENT_RE || control_5.destination == MAC_COEFFICIENT_IM)
        && ((coefficient_high[26:15] != '0 && coefficient_high[26:15] != '1) || (coefficient_high[15:0] == 16'sh7FFF && coefficient_round));

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            next_saturated <= 1'b0;
        end else if (state == IDLE && solver_start) begin
            next_saturated <= 1'b0;
        end else if (step_clipped || coefficient_clipped) begin
            next_saturated <= 1'b1;
        end
    end

    assign saturated_commit = commit && commit_gain && next_saturated;

    for (genvar k = 0; k < 6; k++) begin : gen_next
        logic load_hit;
        logic high_write;
        logic low_write;
        logic high_clock;
        logic low_clock;
        logic [15:0] high_value;
        logic [15:0] low_value;
        logic [15:0] high_part;
        logic [15:0] low_part;

        assign load_hit = load_write && (load_index == 3'(k));
        assign high_write = load_hit
            || (write_identity && k == 0)
            || (scale_destination_4 == SCALE_STEP_RE && scale_index_4 == 3'(k))
            || (mac_store && control_5.destination == MAC_COEFFICIENT_RE && control_5.index[2:0] == 3'(k));
        assign low_write = load_hit
            || (write_identity && k == 0)
            || (scale_destination_4 == SCALE_STEP_IM && scale_index_4 == 3'(k))
            || (mac_store && control_5.destination == MAC_COEFFICIENT_IM && control_5.index[2:0] == 3'(k));

        always_comb begin
            if (load_hit) begin
                high_value = load_data[31:16];
                low_value = load_data[15:0];
            end else if (write_identity) begin
                high_value = IDENTITY_WORD[31:16];
                low_value = IDENTITY_WORD[15:0];
            end else if (scale_destination_4 == SCALE_STEP_RE || scale_destination_4 == SCALE_STEP_IM) begin
                high_value = step_value;
                low_value = step_value;
            end else begin
                high_value = coefficient_part;
                low_value = coefficient_part;
            end
        end

        tansy_clock_gate u_high_gate (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .enable      (high_write),
            .test_enable (scan_enable),
            .gated_clk   (high_clock)
        );

        tansy_clock_gate u_low_gate (
            .clk         (clk),
            .reset_n     (core_reset_n),
            .enable      (low_write),
            .test_enable (scan_enable),
            .gated_clk   (low_clock)
        );

        always_ff @(posedge high_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                high_part <= IDENTITY_SET[32 * k + 16 +: 16];
            end else begin
                high_part <= high_value;
            end
        end

        always_ff @(posedge low_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                low_part <= IDENTITY_SET[32 * k +: 16];
            end else begin
                low_part <= low_value;
            end
        end

        assign next_word[k] = {high_part, low_part};
        assign next_set[32 * k +: 32] = next_word[k];
        assign committed_set[32 * k +: 32] = committed_word[k];
    end

    // COMMITTED SET AND GAIN
    logic committed_clock;
    logic gain_clock;

    tansy_clock_gate u_committed_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (commit),
        .test_enable (scan_enable),
        .gated_clk   (committed_clock)
    );

    tansy_clock_gate u_gain_gate (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .enable      (commit && commit_gain),
        .test_enable (scan_enable),
        .gated_clk   (gain_clock)
    );

    always_ff @(posedge committed_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            for (int k = 0; k < 6; k++) begin
                committed_word[k] <= IDENTITY_SET[32 * k +: 32];
            end
        end else begin
            for (int k = 0; k < 6; k++) begin
                committed_word[k] <= next_word[k];
            end
        end
    end

    always_ff @(posedge gain_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            gain_re <= '0;
            gain_im <= '0;
            gain_valid <= 1'b0;
            committed_lag <= '0;
        end else begin
            gain_re <= gain_new_re;
            gain_im <= gain_new_im;
            gain_valid <= 1'b1;
            committed_lag <= alignment_lag;
        end
    end

endmodule
