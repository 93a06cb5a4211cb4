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

    // PORT REGISTERS
    // commit_pulse is a copy of coef_commit kept apart from the port register, which sits at the edge.
    logic [2:0]  word_select;
    logic [31:0] word;

    assign word_select = running ? step + 3'd1 : 3'd0;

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

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            coef_write <= 1'b0;
            coef_index <= '0;
            coef_data <= '0;
            coef_commit <= 1'b0;
            commit_pulse <= 1'b0;
        end else begin
            coef_commit <= last_write;
            commit_pulse <= last_write;
            if ((!running && coef_start) || (running && !last_write)) begin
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
