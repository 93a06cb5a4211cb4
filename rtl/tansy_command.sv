// Command packet parser with the configuration and status registers and the coefficient readback.
module tansy_command (
    input  logic               clk,
    input  logic               core_reset_n,

    // PACKET WORDS
    input  logic [31:0]        rx_data,
    input  logic               rx_last,
    input  logic               rx_valid,
    output logic               rx_ready,
    output logic [31:0]        tx_data_word,
    output logic               tx_last,
    output logic               tx_valid,
    input  logic               tx_ready,
    input  logic               fabric_reset,

    // SEQUENCER
    output logic               trigger,
    output logic               abort,
    output logic               load_start,
    input  logic               busy,
    input  logic               update_end,
    input  logic [3:0]         update_error,
    input  logic               update_commit,

    // CONFIGURATION
    output logic [4:0]         reg_window,
    output logic [15:0]        reg_damping,
    output logic [3:0]         reg_step_shift,
    output logic [31:0]        reg_composite_floor,
    output logic [31:0]        reg_feedback_floor,
    output logic [16:0]        reg_correlation_floor,

    // SOLVER
    output logic               load_write,
    output logic [2:0]         load_index,
    output logic [31:0]        load_data,
    input  logic [191:0]       committed_set,
    input  logic signed [23:0] gain_re,
    input  logic signed [23:0] gain_im,
    input  logic               gain_valid,
    input  logic signed [10:0] lag32,
    input  logic               saturated_commit
);

    localparam logic [3:0] OP_TRIGGER   = 4'h1;
    localparam logic [3:0] OP_ABORT     = 4'h2;
    localparam logic [3:0] OP_WRITE_REG = 4'h3;
    localparam logic [3:0] OP_READ_REG  = 4'h4;
    localparam logic [3:0] OP_READ_COEF = 4'h5;
    localparam logic [3:0] OP_LOAD_COEF = 4'h6;

    localparam logic [3:0] RESULT_ACCEPTED   = 4'd0;
    localparam logic [3:0] RESULT_REFUSED    = 4'd1;
    localparam logic [3:0] RESULT_BAD_PACKET = 4'd2;

    localparam logic [7:0] ADDRESS_WINDOW            = 8'h01;
    localparam logic [7:0] ADDRESS_DAMPING           = 8'h02;
    localparam logic [7:0] ADDRESS_STEP_SHIFT        = 8'h03;
    localparam logic [7:0] ADDRESS_COMPOSITE_FLOOR   = 8'h04;
    localparam logic [7:0] ADDRESS_FEEDBACK_FLOOR    = 8'h05;
    localparam logic [7:0] ADDRESS_CORRELATION_FLOOR = 8'h06;
    localparam logic [7:0] ADDRESS_STATUS            = 8'h10;
    localparam logic [7:0] ADDRESS_UPDATES           = 8'h11;
    localparam logic [7:0] ADDRESS_REFUSED           = 8'h12;
    localparam logic [7:0] ADDRESS_LAG               = 8'h13;
    localparam logic [7:0] ADDRESS_GAIN_I            = 8'h14;
    localparam logic [7:0] ADDRESS_GAIN_Q            = 8'h15;

    typedef enum logic [1:0] {
        RECEIVE = 2'd0,
        DECODE  = 2'd1,
        LOAD    = 2'd2,
        RESPOND = 2'd3
    } command_state_t;

    command_state_t state;

    // PACKET STORE
    // One buffer serves every packet in turn: data words shift in from the top while a packet is
    // received, a readback is copied into it at decode, and words leave from the bottom.
    logic [3:0]   opcode;
    logic [7:0]   tag;
    logic [7:0]   address;
    logic [3:0]   word_count;                   // words of the packet, stops at 8
    logic [191:0] buffer;
    logic         word_taken;
    logic         buffer_shift;

    assign rx_ready = (state == RECEIVE);
    assign word_taken = rx_valid & rx_ready;

    // DECODE
    // The opcode and address are checked when the header arrives, so that the decode cycle only
    // compares the length and reads busy.
    logic [2:0]  expected_words;                // length of the opcode's packet, 0 if unknown
    logic        header_fault;
    logic        header_bad;                    // unknown opcode or address
    logic        packet_bad;
    logic        start_refused;
    logic [31:0] read_value;
    logic [31:0] write_value;
    logic [3:0]  result;
    logic [2:0]  data_words;                    // response words after the header
    logic [3:0]  status_error;
    logic        status_core_reset;
    logic        status_saturated;
    logic [15:0] update_count;
    logic [7:0]  refused_count;

    function automatic logic [2:0] packet_length(input logic [3:0] code);
        case (code)
            OP_TRIGGER,
            OP_ABORT,
            OP_READ_REG,
            OP_READ_COEF: begin
                return 3'd1;
            end
            OP_WRITE_REG: begin
                return 3'd2;
            end
            OP_LOAD_COEF: begin
                return 3'd7;
            end
            default: begin
                return 3'd0;
            end
        endcase
    endfunction

    function automatic logic writable(input logic [7:0] location);
        case (location)
            ADDRESS_WINDOW,
            ADDRESS_DAMPING,
            ADDRESS_STEP_SHIFT,
            ADDRESS_COMPOSITE_FLOOR,
            ADDRESS_FEEDBACK_FLOOR,
            ADDRESS_CORRELATION_FLOOR,
            ADDRESS_STATUS: begin
                return 1'b1;
            end
            default: begin
                return 1'b0;
            end
        endcase
    endfunction

    function automatic logic readable(input logic [7:0] location);
        case (location)
            ADDRESS_WINDOW,
            ADDRESS_DAMPING,
            ADDRESS_STEP_SHIFT,
            ADDRESS_COMPOSITE_FLOOR,
            ADDRESS_FEEDBACK_FLOOR,
            ADDRESS_CORRELATION_FLOOR,
            ADDRESS_STATUS,
            ADDRESS_UPDATES,
            ADDRESS_REFUSED,
            ADDRESS_LAG,
            ADDRESS_GAIN_I,
            ADDRESS_GAIN_Q: begin
                return 1'b1;
            end
            default: begin
                return 1'b0;
            end
        endcase
    endfunction

    assign write_value = buffer[191:160];

    // register read
    always_comb begin
        read_value = '0;
        case (address)
            ADDRESS_WINDOW: begin
                read_value[4:0] = reg_window;
            end
            ADDRESS_DAMPING: begin
                read_value[15:0] = reg_damping;
            end
            ADDRESS_STEP_SHIFT: begin
                read_value[3:0] = reg_step_shift;
            end
            ADDRESS_COMPOSITE_FLOOR: begin
                read_value = reg_composite_floor;
            end
            ADDRESS_FEEDBACK_FLOOR: begin
                read_value = reg_feedback_floor;
            end
            ADDRESS_CORRELATION_FLOOR: begin
                read_value[16:0] = reg_correlation_floor;
            end
            ADDRESS_STATUS: begin
                read_value[3:0] = status_error;
                read_value[4] = busy;
                read_value[5] = gain_valid;
                read_value[6] = status_saturated;
                read_value[8] = status_core_reset;
            end
            ADDRESS_UPDATES: begin
                read_value[15:0] = update_count;
            end
            ADDRESS_REFUSED: begin
                read_value[7:0] = refused_count;
            end
            ADDRESS_LAG: begin
                read_value = 32'(lag32);
            end
            ADDRESS_GAIN_I: begin
                read_value = 32'(gain_re);
            end
            ADDRESS_GAIN_Q: begin
                read_value = 32'(gain_im);
            end
            default: begin
                read_value = '0;
            end
        endcase
    end

    // header check
    always_comb begin
        header_fault = (packet_length(rx_data[31:28]) == 3'd0);
        if (rx_data[31:28] == OP_WRITE_REG) begin
            header_fault = !writable(rx_data[7:0]);
        end
        if (rx_data[31:28] == OP_READ_REG) begin
            header_fault = !readable(rx_data[7:0]);
        end
    end

    assign packet_bad = header_bad | (word_count != {1'b0, expected_words});

    // busy follows trigger and load_start by one cycle, and the next decode comes two cycles after
    // them at the earliest, so busy alone decides a refusal.
    assign start_refused = ((opcode == OP_TRIGGER) || (opcode == OP_LOAD_COEF)) && busy;

    always_comb begin
        data_words = 3'd0;
        if (packet_bad) begin
            result = RESULT_BAD_PACKET;
        end else if (start_refused) begin
            result = RESULT_REFUSED;
        end else begin
            result = RESULT_ACCEPTED;
            if (opcode == OP_READ_REG) begin
                data_words = 3'd1;
            end
            if (opcode == OP_READ_COEF) begin
                data_words = 3'd6;
            end
        end
    end

    // SEQUENCE
    logic       decode_accepted;
    logic       load_accepted;
    logic [3:0] response_result;
    logic [2:0] words_left;                     // response words still to send after this one
    logic       header_phase;
    logic       word_sent;

    assign decode_accepted = (state == DECODE) && (result == RESULT_ACCEPTED);
    assign load_accepted = decode_accepted && (opcode == OP_LOAD_COEF);
    assign word_sent = tx_valid & tx_ready;
    assign buffer_shift = word_taken | load_write | (word_sent & ~header_phase);

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= RECEIVE;
            word_count <= '0;
            load_write <= 1'b0;
        end else begin
            case (state)
                RECEIVE: begin
                    if (fabric_reset) begin
                        word_count <= '0;
                    end else if (word_taken) begin
                        if (word_count != 4'd8) begin
                            word_count <= word_count + 4'd1;
                        end
                        if (rx_last) begin
                            state <= DECODE;
                        end
                    end
                end
                DECODE: begin
                    word_count <= '0;
                    if (load_accepted) begin
                        state <= LOAD;
                        load_write <= 1'b1;
                    end else begin
                        state <= RESPOND;
                    end
                end
                LOAD: begin
                    if (load_index == 3'd5) begin
                        state <= RESPOND;
                        load_write <= 1'b0;
                    end
                end
                default: begin
                    // drop the response on a fabric reset
                    if (fabric_reset) begin
                        state <= RECEIVE;
                    end else if (word_sent && tx_last) begin
                        state <= RECEIVE;
                    end
                end
            endcase
        end
    end

    // Header, response and load fields are written before they are used, so they have no reset.
    always_ff @(posedge clk) begin
        if ((state == RECEIVE) && word_taken && (word_count == 4'd0)) begin
            opcode <= rx_data[31:28];
            tag <= rx_data[23:16];
            address <= rx_data[7:0];
            expected_words <= packet_length(rx_data[31:28]);
            header_bad <= header_fault;
        end
        if (state == DECODE) begin
            response_result <= result;
            words_left <= data_words;
            header_phase <= 1'b1;
            load_index <= '0;
        end else if (state == LOAD) begin
            load_index <= load_index + 3'd1;
        end else if (word_sent) begin
            header_phase <= 1'b0;
            if (!header_phase) begin
                words_left <= words_left - 3'd1;
            end
        end
    end

    // A readback is copied in the decode cycle, so a commit in that same cycle leaves the old set
    // in the copy.
    always_ff @(posedge clk) begin
        if (decode_accepted && (opcode == OP_READ_COEF)) begin
            buffer <= committed_set;
        end else if (decode_accepted && (opcode == OP_READ_REG)) begin
            buffer[31:0] <= read_value;
        end else if (buffer_shift) begin
            buffer <= {rx_data, buffer[191:32]};
        end
    end

    // load and response words
    assign load_data = buffer[31:0];
    assign tx_valid = (state == RESPOND);
    assign tx_data_word = header_phase ? {opcode, response_result, tag, 16'h0000} : buffer[31:0];
    assign tx_last = header_phase ? (words_left == 3'd0) : (words_left == 3'd1);

    // STARTS
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            trigger <= 1'b0;
            abort <= 1'b0;
            load_start <= 1'b0;
        end else begin
            trigger <= decode_accepted && (opcode == OP_TRIGGER);
            abort <= decode_accepted && (opcode == OP_ABORT);
            load_start <= (state == LOAD) && (load_index == 3'd5);
        end
    end

    // CONFIGURATION REGISTERS
    logic register_write;

    assign register_write = decode_accepted && (opcode == OP_WRITE_REG);

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            reg_window <= 5'd16;
            reg_damping <= 16'h0100;
            reg_step_shift <= 4'd1;
            reg_composite_floor <= 32'h0001_0000;
            reg_feedback_floor <= 32'h0001_0000;
            reg_correlation_floor <= 17'h0_E000;
        end else if (register_write) begin
            case (address)
                ADDRESS_WINDOW: begin
                    reg_window <= write_value[4:0];
                end
                ADDRESS_DAMPING: begin
                    reg_damping <= write_value[15:0];
                end
                ADDRESS_STEP_SHIFT: begin
                    reg_step_shift <= write_value[3:0];
                end
                ADDRESS_COMPOSITE_FLOOR: begin
                    reg_composite_floor <= write_value;
                end
                ADDRESS_FEEDBACK_FLOOR: begin
                    reg_feedback_floor <= write_value;
                end
                ADDRESS_CORRELATION_FLOOR: begin
                    reg_correlation_floor <= write_value[16:0];
                end
                default: begin
                end
            endcase
        end
    end

    // STATUS AND COUNTERS
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_error <= '0;
            status_core_reset <= 1'b1;
            status_saturated <= 1'b0;
            update_count <= '0;
            refused_count <= '0;
        end else begin
            if (update_end) begin
                status_error <= update_error;
            end
            if (register_write && (address == ADDRESS_STATUS)) begin
                status_core_reset <= 1'b0;
            end

            // A commit that saturated wins over a STATUS write in the same cycle.
            if (saturated_commit) begin
                status_saturated <= 1'b1;
            end else if (register_write && (address == ADDRESS_STATUS)) begin
                status_saturated <= 1'b0;
            end
            if (update_commit) begin
                update_count <= update_count + 16'd1;
            end
            if ((state == DECODE) && (result == RESULT_REFUSED) && (refused_count != 8'hFF)) begin
                refused_count <= refused_count + 8'd1;
            end
        end
    end

endmodule
