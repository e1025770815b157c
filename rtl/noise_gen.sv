// ============================================================================
// noise_gen.sv : xorshift32 Gaussian noise source, level scaled
// ============================================================================

module noise_gen (
    input  logic        clk,
    input  logic        rst_n,

    // one advance per turn
    input  logic        turn_valid,
    input  logic [2:0]  turn,

    // scale and noise terms
    input  logic [15:0] level,
    output logic [15:0] noise_i,
    output logic [15:0] noise_q
);

    localparam logic [31:0] SEED   = 32'h0B0B_0001;
    localparam logic [14:0] CENTRE = 15'd8190;

    // ------------------------------------------------------------------------
    // Generator and draw sums
    // ------------------------------------------------------------------------

    logic [31:0] state;
    logic [31:0] shifted_left;
    logic [31:0] shifted_right;
    logic [31:0] state_next;
    logic [11:0] draw;
    logic [13:0] sum_i;
    logic [13:0] sum_q;
    logic [1:0]  done;

    assign shifted_left  = state ^ (state << 13);
    assign shifted_right = shifted_left ^ (shifted_left >> 17);
    assign state_next    = shifted_right ^ (shifted_right << 5);
    assign draw          = state_next[31:20];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEED;
            sum_i <= '0;
            sum_q <= '0;
            done  <= '0;
        end else begin
            done <= {done[0], turn_valid & (turn == 3'd7)};
            if (turn_valid) begin
                state <= state_next;
                case (turn)
                    3'd0:    sum_i <= 14'(draw);
                    3'd1,
                    3'd2,
                    3'd3:    sum_i <= sum_i + 14'(draw);
                    3'd4:    sum_q <= 14'(draw);
                    default: sum_q <= sum_q + 14'(draw);
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Level scaling
    // ------------------------------------------------------------------------

    // The product is split on the byte boundary of the level and the halves
    // are added in the second stage. The sums are taken in the cycle after
    // the last turn, before the next slot overwrites them.
    logic signed [8:0]  level_high;
    logic signed [8:0]  level_low;
    logic signed [14:0] centred [2];
    logic signed [23:0] product_high [2];
    logic signed [23:0] product_low [2];
    logic signed [31:0] product [2];
    logic [15:0]        scaled [2];

    assign level_high = $signed({1'b0, level[15:8]});
    assign level_low  = $signed({1'b0, level[7:0]});
    assign centred[0] = $signed({1'b0, sum_i} - CENTRE);
    assign centred[1] = $signed({1'b0, sum_q} - CENTRE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                product_high[lane] <= '0;
                product_low[lane]  <= '0;
                scaled[lane]       <= '0;
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (done[0]) begin
                    product_high[lane] <= centred[lane] * level_high;
                    product_low[lane]  <= centred[lane] * level_low;
                end
                if (done[1])
                    scaled[lane] <= 16'(product[lane] >>> 14);
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 2; lane++)
            product[lane] = (32'(product_high[lane]) <<< 8) + 32'(product_low[lane]);
    end

    assign noise_i = scaled[0];
    assign noise_q = scaled[1];

endmodule
