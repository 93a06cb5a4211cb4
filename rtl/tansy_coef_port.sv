// Write and commit sequence of the six coefficients on the coefficient port.
module tansy_coef_port (
    input  logic         clk,
    input  logic         core_reset_n,
    input  logic         coef_start,
    input  logic [191:0] next_set,
    output logic [31:0]  coef_data,
    output logic [2:0]   coef_index,
    output logic         coef_write,
    output logic         coef_commit,
    output logic         commit_pulse
);

    // SEQUENCE
    logic       running;
    logic [2:0] step;                           // words already written
    logic       last_write;

    assign last_write = running && (step == 3'd5);

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            running <= 1'b0;
            step <= '0;
        end else if (!running) begin
            running <= coef_start;
            step <= '0;
        end else if (last_write) begin
            running <= 1'b0;
        end else begin
            step <= step + 3'd1;
        end
    end

    // WORD SELECT AND COMMIT PULSE
    // Both are registers of their own, placed beside the word mux and the commit logic. The
    // select holds the index of the word that the port registers load next, so the port
    // registers at the north pins drive neither the mux nor the committed set. The pulse
    // follows the select, so that synthesis cannot merge it with coef_commit.
    logic       writing;
    logic [2:0] word_select;
    logic [31:0] word;

    assign writing = (!running && coef_start) || (running && !last_write);

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            word_select <= '0;
            commit_pulse <= 1'b0;
        end else begin
            word_select <= writing ? word_select + 3'd1 : 3'd0;
            commit_pulse <= (word_select == 3'd6);
        end
    end

    // word of the next set
    always_comb begin
        case (word_select)
            3'd0: begin
                word = next_set[31:0];
            end
            3'd1: begin
                word = next_set[63:32];
            end
            3'd2: begin
                word = next_set[95:64];
            end
            3'd3: begin
                word = next_set[127:96];
            end
            3'd4: begin
                word = next_set[159:128];
            end
            default: begin
                word = next_set[191:160];
            end
        endcase
    end

    // PORT REGISTERS
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            coef_write <= 1'b0;
            coef_index <= '0;
            coef_data <= '0;
            coef_commit <= 1'b0;
        end else begin
            coef_commit <= last_write;
            if (writing) begin
                coef_write <= 1'b1;
                coef_index <= word_select;
                coef_data <= word;
            end else begin
                coef_write <= 1'b0;
                coef_index <= '0;
                coef_data <= '0;
            end
        end
    end

endmodule
