// ============================================================================
// gain_mul.sv : tap gain multiply, I and Q
// ============================================================================

module gain_mul (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // rotated sample and gain
    input  logic        in_valid,
    input  logic [2:0]  in_index,
    input  logic        in_active,
    input  logic [15:0] in_gain,
    input  logic [19:0] in_x,
    input  logic [19:0] in_y,

    // scaled tap term to the combiner
    output logic        out_valid,
    output logic [2:0]  out_index,
    output logic        out_active,
    output logic [18:0] out_i,
    output logic [18:0] out_q
);

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    logic [1:0] active_stage;
    logic       gate_enable;
    logic       gated_clk;

    assign gate_enable = in_active | active_stage[0];

    clk_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Tap tags
    // ------------------------------------------------------------------------

    logic [1:0] valid_stage;
    logic [2:0] index_stage [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage    <= '0;
            active_stage   <= '0;
            index_stage[0] <= '0;
            index_stage[1] <= '0;
        end else begin
            valid_stage    <= {valid_stage[0], in_valid};
            active_stage   <= {active_stage[0], in_active};
            index_stage[0] <= in_index;
            index_stage[1] <= index_stage[0];
        end
    end

    assign out_valid  = valid_stage[1];
    assign out_index  = index_stage[1];
    assign out_active = active_stage[1];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // The product is split on the byte boundary of the gain and the halves
    // are added in the second stage.
    logic signed [8:0]  gain_high;
    logic signed [8:0]  gain_low;
    logic [18:0]        lane_out [2];

    assign gain_high = $signed({1'b0, in_gain[15:8]});
    assign gain_low  = $signed({1'b0, in_gain[7:0]});

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic signed [19:0] sample;
        logic signed [28:0] product_high;
        logic signed [28:0] product_low;
        logic signed [36:0] product;
        logic signed [18:0] term;

        assign sample  = (lane == 0) ? $signed(in_x) : $signed(in_y);
        assign product = (37'(product_high) <<< 8) + 37'(product_low);

        always_ff @(posedge gated_clk) begin
            product_high <= sample * gain_high;
            product_low  <= sample * gain_low;
            term         <= 19'(product >>> 16);
        end

        assign lane_out[lane] = term;
    end

    assign out_i = lane_out[0];
    assign out_q = lane_out[1];

endmodule
