// Packet bridge between the fabric clock and the core clock, with the reset handshake of both sides.
module tansy_packet_bridge (
    // FABRIC PORTS
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic [31:0] pkt_in_data,
    input  logic        pkt_in_last,
    input  logic        pkt_in_valid,
    output logic        pkt_in_ready,
    output logic [31:0] pkt_out_data,
    output logic        pkt_out_last,
    output logic        pkt_out_valid,
    input  logic        pkt_out_ready,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    output logic        core_reset_n,
    output logic [31:0] rx_data,
    output logic        rx_last,
    output logic        rx_valid,
    input  logic        rx_ready,
    input  logic [31:0] tx_data_word,
    input  logic        tx_last,
    input  logic        tx_valid,
    output logic        tx_ready,
    output logic        fabric_reset
);

    localparam int DEPTH = 4;
    localparam int POINTER = 3;                     // two address bits and a wrap bit
    localparam logic [31:0] CUT_WORD = 32'hF300_0000; // opcode 0xF, result CUT, tag 0

    // Gray code helpers
    function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
        logic [POINTER-1:0] binary;
        binary[POINTER-1] = gray[POINTER-1];
        for (int i = POINTER - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // FABRIC RESET
    logic fab_reset_n;

    tansy_reset_sync u_fab_reset (
        .clk         (fab_clk),
        .reset_n     (fab_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (fab_reset_n)
    );

    // CORE RESET
    // The core is put in reset only once the fabric side has lowered pkt_in_ready and granted it,
    // or while the fabric side is itself in reset, and only while rst_n is seen low. The request
    // then holds itself until rst_n is seen high, and the core leaves reset without waiting for
    // the grant to fall. A grant starts at most one core reset: once the core has been in reset
    // under it, it is used, so that a grant still seen after the release starts no second reset.
    // core_ack is high while the core is in reset under the grant, so an acknowledged grant means
    // the core is in reset.
    logic rst_n_core;
    logic grant;
    logic grant_core;
    logic grant_used;
    logic fabric_running_core;
    logic core_request;
    logic core_request_next;
    logic core_request_n;
    logic core_ack;

    tansy_sync u_rst_n_core (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (rst_n),
        .q       (rst_n_core)
    );

    tansy_sync u_grant_core (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (grant),
        .q       (grant_core)
    );

    tansy_sync u_fabric_running_core (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (fab_reset_n),
        .q       (fabric_running_core)
    );

    assign fabric_reset = ~fabric_running_core;
    assign core_request_next = ~rst_n_core & ((grant_core & ~grant_used) | fabric_reset | core_request);

    always_ff @(posedge clk) begin
        core_request <= core_request_next;
        grant_used <= grant_core & (grant_used | core_request);
        core_ack <= grant_core & core_request_next;
    end

    assign core_request_n = scan_mode ? rst_n : ~core_request;

    tansy_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n     (core_request_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    // POINTERS SEEN ACROSS
    // Pointers cross through four stages and the clears through two, so that a side always sees
    // the other side's clear before the pointer that the clear has reset.
    logic [POINTER-1:0] command_write_gray;
    logic [POINTER-1:0] command_read_gray;
    logic [POINTER-1:0] response_write_gray;
    logic [POINTER-1:0] response_read_gray;
    logic [POINTER-1:0] command_write_view;     // on clk
    logic [POINTER-1:0] response_read_view;     // on clk
    logic [POINTER-1:0] command_read_view;      // on fab_clk
    logic [POINTER-1:0] response_write_view;    // on fab_clk
    logic [32:0]        command_fifo_word [DEPTH];
    logic [32:0]        response_fifo_word [DEPTH];

    tansy_sync #(
        .WIDTH  (POINTER),
        .STAGES (4)
    ) u_command_write_view (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (command_write_gray),
        .q       (command_write_view)
    );

    tansy_sync #(
        .WIDTH  (POINTER),
        .STAGES (4)
    ) u_response_read_view (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (response_read_gray),
        .q       (response_read_view)
    );

    tansy_sync #(
        .WIDTH  (POINTER),
        .STAGES (4)
    ) u_command_read_view (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (command_read_gray),
        .q       (command_read_view)
    );

    tansy_sync #(
        .WIDTH  (POINTER),
        .STAGES (4)
    ) u_response_write_view (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (response_write_gray),
        .q       (response_write_view)
    );

    // FABRIC HANDSHAKE
    typedef enum logic [1:0] {
        FABRIC_RUN   = 2'd0,
        FABRIC_HOLD  = 2'd1,                    // rst_n seen, grant not yet echoed
        FABRIC_CLEAR = 2'd2,                    // core in reset, fabric halves held empty
        FABRIC_WAIT  = 2'd3                     // waiting for the core to leave reset
    } fabric_state_t;

    logic          rst_n_fabric;
    logic          core_ack_fabric;
    logic          core_running_fabric;
    logic          fabric_running_echo;
    logic          reset_seen;
    logic          views_empty;
    fabric_state_t fabric_state;
    fabric_state_t fabric_state_next;

    tansy_sync u_rst_n_fabric (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (rst_n),
        .q       (rst_n_fabric)
    );

    tansy_sync u_core_ack_fabric (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (core_ack),
        .q       (core_ack_fabric)
    );

    tansy_sync u_core_running_fabric (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (core_reset_n),
        .q       (core_running_fabric)
    );

    // The core sees the end of a fabric reset late, and may put itself in reset until then
    // if rst_n falls. The fabric side therefore waits for the core's view to come back.
    tansy_sync u_fabric_running_echo (
        .clk     (fab_clk),
        .reset_n (1'b1),
        .d       (fabric_running_core),
        .q       (fabric_running_echo)
    );

    assign reset_seen = ~rst_n_fabric;
    assign views_empty = (command_read_view == '0) && (response_write_view == '0);

    // A new grant starts only once the core has echoed the end of the last one, so that every
    // echo seen belongs to the grant in force. An echo means that the core is in reset, so
    // core_running_fabric shows it low from then on until the core leaves reset.
    // CLEAR ends as soon as the core is out of reset, since the core never takes a used grant
    // again. If rst_n is seen low once more by then, the core left reset in a short high of
    // rst_n, and the fabric side grants anew.
    // After a fabric reset the core may already be in reset through fabric_reset, and the fabric
    // side waits for it without a grant. A grant still unanswered when rst_n is seen high is
    // dropped; the core may yet take it, so WAIT ends only four cycles after the grant fell, when
    // core_running_fabric shows such a reset.
    logic [2:0] grant_delayed;                  // grant of the last three cycles
    logic       grant_settled;

    assign grant_settled = ~grant & (grant_delayed == 3'b000);

    always_comb begin
        fabric_state_next = fabric_state;
        case (fabric_state)
            FABRIC_RUN: begin
                if (reset_seen) begin
                    fabric_state_next = FABRIC_HOLD;
                end
            end
            FABRIC_HOLD: begin
                if (core_ack_fabric) begin
                    fabric_state_next = FABRIC_CLEAR;
                end else if (!reset_seen) begin
                    fabric_state_next = FABRIC_WAIT;
                end
            end
            FABRIC_CLEAR: begin
                if (core_running_fabric) begin
                    if (reset_seen) begin
                        fabric_state_next = FABRIC_WAIT;
                    end else if (!core_ack_fabric && fabric_running_echo && views_empty) begin
                        fabric_state_next = FABRIC_RUN;
                    end
                end
            end
            default: begin
                if (!core_ack_fabric && core_running_fabric) begin
                    if (reset_seen) begin
                        fabric_state_next = FABRIC_HOLD;
                    end else if (grant_settled && fabric_running_echo && views_empty) begin
                        fabric_state_next = FABRIC_RUN;
                    end
                end
            end
        endcase
    end

    logic fabric_clear;
    logic enter_hold;

    assign fabric_clear = (fabric_state == FABRIC_CLEAR);
    assign enter_hold = (fabric_state_next == FABRIC_HOLD) && (fabric_state != FABRIC_HOLD);

    // PACKET INPUT
    // The port is sampled before any logic. pkt_in_ready is computed a cycle ahead and counts the
    // word that may be taken in the current cycle, so the FIFO never overflows.
    logic [32:0]        in_word;
    logic               in_valid;
    logic               in_ready_sampled;
    logic               in_taken;
    logic               in_packet;
    logic               in_packet_next;
    logic               dropping;
    logic               command_write;
    logic [POINTER-1:0] command_write_binary;
    logic [POINTER-1:0] command_used_next;
    logic               command_room;

    always_ff @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            in_word <= '0;
            in_valid <= 1'b0;
            in_ready_sampled <= 1'b0;
        end else begin
            in_word <= {pkt_in_last, pkt_in_data};
            in_valid <= pkt_in_valid;
            in_ready_sampled <= pkt_in_ready;
        end
    end

    // words taken and room left
    assign in_taken = in_valid & in_ready_sampled;
    assign in_packet_next = in_taken ? ~in_word[32] : in_packet;
    assign command_write = in_taken & ~dropping;
    assign command_write_binary = to_binary(command_write_gray);
    assign command_used_next = command_write_binary + POINTER'(command_write) - to_binary(command_read_view);
    assign command_room = ({1'b0, command_used_next} + (POINTER + 1)'(pkt_in_ready)) < (POINTER + 1)'(DEPTH);

    // command storage
    always_ff @(posedge fab_clk) begin
        if (command_write) begin
            command_fifo_word[command_write_binary[POINTER-2:0]] <= in_word;
        end
    end

    // handshake state, framing and write pointer
    always_ff @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            fabric_state <= FABRIC_WAIT;
            grant <= 1'b0;
            grant_delayed <= 3'b111;
            pkt_in_ready <= 1'b0;
            in_packet <= 1'b0;
            dropping <= 1'b0;
            command_write_gray <= '0;
        end else begin
            fabric_state <= fabric_state_next;
            grant <= (fabric_state_next == FABRIC_HOLD) || (fabric_state_next == FABRIC_CLEAR);
            grant_delayed <= {grant_delayed[1:0], grant};
            pkt_in_ready <= (fabric_state_next == FABRIC_RUN) && command_room;
            in_packet <= in_packet_next;
            if (fabric_clear) begin
                dropping <= in_packet_next;
            end else if (in_taken && in_word[32]) begin
                dropping <= 1'b0;
            end
            if (fabric_clear) begin
                command_write_gray <= '0;
            end else if (command_write) begin
                command_write_gray <= to_gray(command_write_binary + 1'b1);
            end
        end
    end

    // PACKET OUTPUT
    // After rst_n is seen no word is taken from the FIFO. The word on the port stays until it is
    // taken, and a response left open is then closed by one CUT word.
    logic               out_open;
    logic               cut_pending;
    logic               out_free;
    logic               load_cut;
    logic               response_waiting;
    logic               response_pop;
    logic [POINTER-1:0] response_read_binary;
    logic [32:0]        response_head;

    // pop or CUT word
    assign out_free = ~pkt_out_valid | pkt_out_ready;
    assign load_cut = cut_pending & out_free;
    assign response_waiting = (response_write_view != response_read_gray);
    assign response_pop = (fabric_state == FABRIC_RUN) & ~reset_seen & ~cut_pending & response_waiting & out_free;
    assign response_read_binary = to_binary(response_read_gray);
    assign response_head = response_fifo_word[response_read_binary[POINTER-2:0]];

    always_ff @(posedge fab_clk or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            pkt_out_valid <= 1'b0;
            pkt_out_last <= 1'b0;
            pkt_out_data <= '0;
            out_open <= 1'b0;
            cut_pending <= 1'b0;
            response_read_gray <= '0;
        end else begin
            if (load_cut) begin
                pkt_out_valid <= 1'b1;
                pkt_out_last <= 1'b1;
                pkt_out_data <= CUT_WORD;
                out_open <= 1'b0;
            end else if (response_pop) begin
                pkt_out_valid <= 1'b1;
                pkt_out_last <= response_head[32];
                pkt_out_data <= response_head[31:0];
                out_open <= ~response_head[32];
            end else if (pkt_out_ready) begin
                pkt_out_valid <= 1'b0;
            end
            if (load_cut) begin
                cut_pending <= 1'b0;
            end else if (enter_hold && out_open) begin
                cut_pending <= 1'b1;
            end
            if (fabric_clear) begin
                response_read_gray <= '0;
            end else if (response_pop) begin
                response_read_gray <= to_gray(response_read_binary + 1'b1);
            end
        end
    end

    // COMMAND READ ON CLK
    // Reads stop in the first cycle in which the fabric reset is seen, ahead of the pointer.
    logic               command_waiting;
    logic               command_load;
    logic [POINTER-1:0] command_read_binary;
    logic [32:0]        command_head;

    assign command_waiting = (command_write_view != command_read_gray);
    assign command_load = ~fabric_reset & command_waiting & (~rx_valid | rx_ready);
    assign command_read_binary = to_binary(command_read_gray);
    assign command_head = command_fifo_word[command_read_binary[POINTER-2:0]];

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            rx_valid <= 1'b0;
            rx_last <= 1'b0;
            rx_data <= '0;
            command_read_gray <= '0;
        end else if (fabric_reset) begin
            rx_valid <= 1'b0;
            command_read_gray <= '0;
        end else if (command_load) begin
            rx_valid <= 1'b1;
            rx_last <= command_head[32];
            rx_data <= command_head[31:0];
            command_read_gray <= to_gray(command_read_binary + 1'b1);
        end else if (rx_ready) begin
            rx_valid <= 1'b0;
        end
    end

    // RESPONSE WRITE ON CLK
    logic               response_write;
    logic [POINTER-1:0] response_write_binary;
    logic [POINTER-1:0] response_used;

    assign response_write_binary = to_binary(response_write_gray);
    assign response_used = response_write_binary - to_binary(response_read_view);
    assign tx_ready = ~fabric_reset & (response_used != POINTER'(DEPTH));
    assign response_write = tx_valid & tx_ready;

    // response storage
    always_ff @(posedge clk) begin
        if (response_write) begin
            response_fifo_word[response_write_binary[POINTER-2:0]] <= {tx_last, tx_data_word};
        end
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            response_write_gray <= '0;
        end else if (fabric_reset) begin
            response_write_gray <= '0;
        end else if (response_write) begin
            response_write_gray <= to_gray(response_write_binary + 1'b1);
        end
    end

endmodule
