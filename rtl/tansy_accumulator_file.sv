// Accumulator file: 27 complex entries of 34 bits, each added to by its owning lane.
module tansy_accumulator_file #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_enable,
    input  logic                select_load,        // pass start: take lane_entry and lane_enable
    input  logic [LANES*5-1:0]  lane_entry,         // entry of lane k in bits 5k+4:5k
    input  logic [LANES-1:0]    lane_enable,
    input  logic                accumulate,         // add each lane's product to its entry
    input  logic [LANES*24-1:0] product_re,         // lane k in bits 24k+23:24k
    input  logic [LANES*24-1:0] product_im,
    input  logic [26:0]         solver_read_select_re,  // one-hot entry read by the solver
    input  logic [26:0]         solver_read_select_im,
    output logic [33:0]         solver_read_re,
    output logic [33:0]         solver_read_im,
    input  logic                solver_write,
    input  logic [4:0]          solver_write_index,
    input  logic [33:0]         solver_write_re,
    input  logic [33:0]         solver_write_im
);

    localparam int ENTRIES = 27;
    localparam int WIDTH = 34;
    localparam int SLICE = 7;                                   // with its own hold logic, a copy drives 8 loads
    localparam int COPIES = (2 * WIDTH + SLICE - 1) / SLICE;

    logic [WIDTH-1:0] entry_re [0:ENTRIES-1];
    logic [WIDTH-1:0] entry_im [0:ENTRIES-1];
    logic [WIDTH-1:0] lane_sum_re [0:LANES-1];
    logic [WIDTH-1:0] lane_sum_im [0:LANES-1];
    logic [WIDTH-1:0] lane_selected_re [0:LANES-1];
    logic [WIDTH-1:0] lane_selected_im [0:LANES-1];
    logic [WIDTH-1:0] lane_write_re [0:LANES-1];
    logic [WIDTH-1:0] lane_write_im [0:LANES-1];
    logic [2*WIDTH-1:0] entry_mask [0:ENTRIES-1];

    // ENTRIES
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
        localparam int OWNER = entry % LANES;

        // The one-hot select is decoded at pass start, so that no decode sits in the loop.
        logic owned;
        logic gate_select;
        logic solver_hit;
        logic entry_enable;
        logic entry_clock;
        logic [WIDTH-1:0] value_re;
        logic [WIDTH-1:0] value_im;
        logic [2*WIDTH-1:0] mask;
        logic [COPIES-1:0] mux_select;

        assign owned = lane_enable[OWNER] & (lane_entry[5*OWNER +: 5] == entry);

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                gate_select <= 1'b0;
            end else if (select_load) begin
                gate_select <= owned;
            end
        end

        // The read select stays clear until the first product of the pass, so that the first
        // add starts from zero and the entry needs no clear cycle. Each copy drives one slice
        // of the entry's bits. A copy holds through its own output and not through an enable,
        // because synthesis would otherwise merge the copies back into one register.
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                mux_select <= '0;
            end else begin
                mux_select <= ~{COPIES{select_load}} & {COPIES{gate_select}} & ({COPIES{accumulate}} | mux_select);
            end
        end

        for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
            localparam int LOW = copy * SLICE;
            localparam int SIZE = (2 * WIDTH - LOW < SLICE) ? 2 * WIDTH - LOW : SLICE;

            assign mask[LOW +: SIZE] = {SIZE{mux_select[copy]}};
        end

        assign entry_mask[entry] = mask;

        assign solver_hit = solver_write & (solver_write_index == entry);
        assign entry_enable = (gate_select & accumulate) | solver_hit;

        tansy_clock_gate u_gate (
            .clk         (clk),
            .reset_n     (reset_n),
            .enable      (entry_enable),
            .test_enable (scan_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value_re <= lane_write_re[OWNER];
            value_im <= lane_write_im[OWNER];
        end

        assign entry_re[entry] = value_re;
        assign entry_im[entry] = value_im;
    end

    // LANE READ SELECT
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_selected_re[lane] = '0;
            lane_selected_im[lane] = '0;
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            lane_selected_re[entry % LANES] = lane_selected_re[entry % LANES] | (entry_re[entry] & entry_mask[entry][WIDTH-1:0]);
            lane_selected_im[entry % LANES] = lane_selected_im[entry % LANES] | (entry_im[entry] & entry_mask[entry][2*WIDTH-1:WIDTH]);
        end
    end

    // ACCUMULATE ADDERS AND WRITE DATA
    // The solver writes only between passes, so its data is selected once for each lane rather
    // than at every entry, and the clock enables alone pick the entry written.
    logic [LANES-1:0] solver_lane;

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!(accumulate && solver_write));
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic [WIDTH-1:0] addend_re;
        logic [WIDTH-1:0] addend_im;

        assign addend_re = {{(WIDTH-24){product_re[24*lane+23]}}, product_re[24*lane +: 24]};
        assign addend_im = {{(WIDTH-24){product_im[24*lane+23]}}, product_im[24*lane +: 24]};

        tansy_accumulate_adder #(
            .WIDTH (WIDTH)
        ) u_adder_re (
            .a   (lane_selected_re[lane]),
            .b   (addend_re),
            .sum (lane_sum_re[lane])
        );

        tansy_accumulate_adder #(
            .WIDTH (WIDTH)
        ) u_adder_im (
            .a   (lane_selected_im[lane]),
            .b   (addend_im),
            .sum (lane_sum_im[lane])
        );

        assign solver_lane[lane] = solver_write & (32'(solver_write_index) % LANES == lane);
        assign lane_write_re[lane] = solver_lane[lane] ? solver_write_re : lane_sum_re[lane];
        assign lane_write_im[lane] = solver_lane[lane] ? solver_write_im : lane_sum_im[lane];
    end

    // SOLVER READ PORT
    always_comb begin
        solver_read_re = '0;
        solver_read_im = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            solver_read_re = solver_read_re | (entry_re[entry] & {WIDTH{solver_read_select_re[entry]}});
            solver_read_im = solver_read_im | (entry_im[entry] & {WIDTH{solver_read_select_im[entry]}});
        end
    end

endmodule
