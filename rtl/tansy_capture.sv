// Composite and feedback captures, four SRAM banks each, with their read pipeline.
module tansy_capture (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_mode,
    input  logic        write_enable,
    input  logic [9:0]  write_index,
    input  logic [31:0] composite_word,
    input  logic [31:0] feedback_word,
    input  logic        read_enable,
    input  logic [9:0]  read_address_composite,
    input  logic [9:0]  read_address_feedback,
    output logic [23:0] composite_operand,      // x12, real part in 23:12
    output logic [23:0] feedback_operand        // y12, real part in 23:12
);

    // A0 ADDRESS AND WRITE DATA
    logic [31:0] composite_write_data;
    logic [31:0] feedback_write_data;

    always_ff @(posedge clk) begin
        composite_write_data <= composite_word;
        feedback_write_data <= feedback_word;
    end

    logic [9:0] composite_address;
    logic [9:0] feedback_address;

    assign composite_address = write_enable ? write_index : read_address_composite;
    assign feedback_address = write_enable ? write_index : read_address_feedback;

    // Bank numbers follow each read through A0, A1 and A2 to the A3 mux.
    logic [1:0] composite_bank [0:2];
    logic [1:0] feedback_bank [0:2];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                composite_bank[stage] <= 2'd0;
                feedback_bank[stage] <= 2'd0;
            end
        end else begin
            composite_bank[0] <= composite_address[9:8];
            feedback_bank[0] <= feedback_address[9:8];
            for (int stage = 1; stage < 3; stage++) begin
                composite_bank[stage] <= composite_bank[stage-1];
                feedback_bank[stage] <= feedback_bank[stage-1];
            end
        end
    end

    // BANKS
    logic [31:0] composite_bank_data [0:3];
    logic [23:0] feedback_bank_data [0:3];

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        logic       composite_enable;
        logic       composite_write;
        logic       composite_read;
        logic       feedback_enable;
        logic       feedback_write;
        logic       feedback_read;
        logic [7:0] composite_row;
        logic [7:0] feedback_row;
        logic [31:0] composite_dout;
        logic [31:0] feedback_dout;
        logic [31:0] composite_data;     // A2, placed at the macro pins
        logic [23:0] feedback_data;      // A2, placed at the macro pins

        // Only the addressed bank is enabled. The two rows lie on opposite edges of the block, so
        // each macro has its own control registers.
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                composite_enable <= 1'b0;
                composite_write <= 1'b0;
                composite_read <= 1'b0;
                feedback_enable <= 1'b0;
                feedback_write <= 1'b0;
                feedback_read <= 1'b0;
            end else begin
                composite_enable <= (write_enable | read_enable) & (composite_address[9:8] == bank);
                composite_write <= write_enable;
                composite_read <= read_enable & ~write_enable;
                feedback_enable <= (write_enable | read_enable) & (feedback_address[9:8] == bank);
                feedback_write <= write_enable;
                feedback_read <= read_enable & ~write_enable;
            end
        end

        always_ff @(posedge clk) begin
            composite_row <= composite_address[7:0];
            feedback_row <= feedback_address[7:0];
        end

        tansy_sram_256x32 u_composite (
            .clk        (clk),
            .scan_mode  (scan_mode),
            .enable     (composite_enable),
            .write      (composite_write),
            .read       (composite_read),
            .address    (composite_row),
            .write_data (composite_write_data),
            .read_data  (composite_dout)
        );

        tansy_sram_256x32 u_feedback (
            .clk        (clk),
            .scan_mode  (scan_mode),
            .enable     (feedback_enable),
            .write      (feedback_write),
            .read       (feedback_read),
            .address    (feedback_row),
            .write_data (feedback_write_data),
            .read_data  (feedback_dout)
        );

        // A2 takes the macro output with no logic in front, because the read leaves about 1.3 ns.
        // The feedback keeps only its 12 significant bits of each component.
        always_ff @(posedge clk) begin
            composite_data <= composite_dout;
            feedback_data <= {feedback_dout[31:20], feedback_dout[15:4]};
        end

        assign composite_bank_data[bank] = composite_data;
        assign feedback_bank_data[bank] = feedback_data;
    end

    // A3 BANK MUX
    logic [31:0] composite_sample;
    logic [23:0] feedback_sample;

    always_ff @(posedge clk) begin
        composite_sample <= composite_bank_data[composite_bank[2]];
        feedback_sample <= feedback_bank_data[feedback_bank[2]];
    end

    // READ ROUNDING
    // x12 = sat(rnd(x16, 4), 12); rnd(32767, 4) is 2048, hence the saturation.
    logic signed [15:0] composite_re;
    logic signed [15:0] composite_im;
    logic signed [16:0] composite_re_biased;
    logic signed [16:0] composite_im_biased;
    logic signed [12:0] composite_re_rounded;
    logic signed [12:0] composite_im_rounded;
    logic signed [11:0] composite_re_operand;
    logic signed [11:0] composite_im_operand;

    assign composite_re = composite_sample[31:16];
    assign composite_im = composite_sample[15:0];

    // Ties go away from zero: negative values get one less of bias.
    assign composite_re_biased = 17'(composite_re) + 17'sd8 - 17'(composite_re[15]);
    assign composite_im_biased = 17'(composite_im) + 17'sd8 - 17'(composite_im[15]);
    assign composite_re_rounded = 13'(composite_re_biased >>> 4);
    assign composite_im_rounded = 13'(composite_im_biased >>> 4);
    assign composite_re_operand = (composite_re_rounded > 13'sd2047) ? 12'sd2047 : 12'(composite_re_rounded);
    assign composite_im_operand = (composite_im_rounded > 13'sd2047) ? 12'sd2047 : 12'(composite_im_rounded);

    assign composite_operand = {composite_re_operand, composite_im_operand};

    assign feedback_operand = feedback_sample;

endmodule
