// ============================================================================
// noise_gen.sv : xorshift32 Gaussian noise source, level scaled
// ============================================================================

module noise_gen (
    input  logic        clk,
    input  logic        rst_n,

    // One advance per turn. Driven from the interpolator output tags, so the
    // terms of a slot are ready when its tap 0 reaches the combiner.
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
    logic        done_i;
    logic        done_q;

    assign shifted_left  = state ^ (state << 13);
    assign shifted_right = shifted_left ^ (shifted_left >> 17);
    assign state_next    = shifted_right ^ (shifted_right << 5);
    assign draw          = state_next[31:20];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= SEED;
            sum_i  <= '0;
            sum_q  <= '0;
            done_i <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_i <= turn_valid & (turn == 3'd3);
            done_q <= turn_valid & (turn == 3'd7);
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

    // One multiplier serves both terms, because the I sum is complete four
    // turns ahead of the Q sum. The product is split on the byte boundary of
    // the level and the halves are added in the second stage. Each term is
    // taken in the cycle after its last draw, before the next slot
    // overwrites the sum. The level is read once per sample, with the I
    // term, and held for the Q term, so that both terms of one output
    // sample are scaled by the same level.
    logic [15:0]        level_held;
    logic [15:0]        level_used;
    logic signed [8:0]  level_high;
    logic signed [8:0]  level_low;
    logic signed [14:0] centred;
    logic signed [23:0] product_high;
    logic signed [23:0] product_low;
    logic signed [31:0] product;
    logic               product_valid;
    logic               product_q;

    assign level_used = done_q ? level_held : level;
    assign level_high = $signed({1'b0, level_used[15:8]});
    assign level_low  = $signed({1'b0, level_used[7:0]});
    assign centred    = $signed((done_q ? {1'b0, sum_q} : {1'b0, sum_i}) - CENTRE);
    assign product    = (32'(product_high) <<< 8) + 32'(product_low);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_held    <= '0;
            product_high  <= '0;
            product_low   <= '0;
            product_valid <= 1'b0;
            product_q     <= 1'b0;
            noise_i       <= '0;
            noise_q       <= '0;
        end else begin
            product_valid <= done_i | done_q;
            product_q     <= done_q;
            if (done_i)
                level_held <= level;
            if (done_i | done_q) begin
                product_high <= centred * level_high;
                product_low  <= centred * level_low;
            end
            if (product_valid & ~product_q)
                noise_i <= 16'(product >>> 14);
            if (product_valid & product_q)
                noise_q <= 16'(product >>> 14);
        end
    end

endmodule
