// ============================================================================
// farrow.sv : cubic Lagrange interpolator, Horner form, I and Q
// ============================================================================

module farrow (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // window and tap parameters
    input  logic        in_valid,
    input  logic [2:0]  in_index,
    input  logic        in_active,
    input  logic [15:0] in_mu,
    input  logic [17:0] in_phase,
    input  logic [15:0] in_gain,
    input  logic [63:0] in_window_i,
    input  logic [63:0] in_window_q,

    // interpolated sample to the rotator
    output logic        out_valid,
    output logic [2:0]  out_index,
    output logic        out_active,
    output logic [17:0] out_phase,
    output logic [15:0] out_gain,
    output logic [17:0] out_i,
    output logic [17:0] out_q
);

    localparam int STAGES = 8;

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    logic [STAGES-1:0] active_stage;
    logic              gate_enable;
    logic              gated_clk;

    assign gate_enable = in_active | (|active_stage[STAGES-2:0]);

    clk_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Tap tags
    // ------------------------------------------------------------------------

    logic [STAGES-1:0] valid_stage;
    logic [2:0]        index_stage [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage  <= '0;
            active_stage <= '0;
            for (int s = 0; s < STAGES; s++)
                index_stage[s] <= '0;
        end else begin
            valid_stage  <= {valid_stage[STAGES-2:0], in_valid};
            active_stage <= {active_stage[STAGES-2:0], in_active};
            index_stage[0] <= in_index;
            for (int s = 1; s < STAGES; s++)
                index_stage[s] <= index_stage[s-1];
        end
    end

    assign out_valid  = valid_stage[STAGES-1];
    assign out_index  = index_stage[STAGES-1];
    assign out_active = active_stage[STAGES-1];

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------

    logic [15:0] mu_stage [4];
    logic [33:0] rotation_stage [STAGES];

    always_ff @(posedge gated_clk) begin
        mu_stage[0] <= in_mu;
        for (int s = 1; s < 4; s++)
            mu_stage[s] <= mu_stage[s-1];

        rotation_stage[0] <= {in_phase, in_gain};
        for (int s = 1; s < STAGES; s++)
            rotation_stage[s] <= rotation_stage[s-1];
    end

    assign out_phase = rotation_stage[STAGES-1][33:16];
    assign out_gain  = rotation_stage[STAGES-1][15:0];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Every product by mu is split on the byte boundary of mu and the two
    // halves are added in the next stage, so one multiply-add takes two stages.
    logic [17:0] lane_out [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        // Each lane takes mu from registers of its own, at stages 0, 2 and 4
        // of the mu pipeline: shared, each mu bit drove both lanes'
        // partial products, and its buffer tree took 1.4 ns of the worst
        // placed-and-routed path. Synthesis keeps registers named *_dup*
        // apart although they hold equal values.
        logic [15:0]       mu_dup [3];
        logic signed [8:0] mu_high [3];
        logic signed [8:0] mu_low [3];

        always_ff @(posedge gated_clk) begin
            mu_dup[0] <= in_mu;
            mu_dup[1] <= mu_stage[1];
            mu_dup[2] <= mu_stage[3];
        end

        for (genvar m = 0; m < 3; m++) begin : g_mu
            assign mu_high[m] = $signed({1'b0, mu_dup[m][15:8]});
            assign mu_low[m]  = $signed({1'b0, mu_dup[m][7:0]});
        end

        logic [63:0]        window;
        logic signed [19:0] q0;
        logic signed [19:0] q1;
        logic signed [19:0] q2;
        logic signed [19:0] q3;

        assign window = (lane == 0) ? in_window_i : in_window_q;
        assign q0     = 20'($signed(window[15:0]));
        assign q1     = 20'($signed(window[31:16]));
        assign q2     = 20'($signed(window[47:32]));
        assign q3     = 20'($signed(window[63:48]));

        logic signed [18:0] coef3;
        logic signed [19:0] coef2 [2];
        logic signed [19:0] coef1 [4];
        logic signed [15:0] base [6];
        logic signed [27:0] first_high;
        logic signed [27:0] first_low;
        logic signed [19:0] horner1;
        logic signed [28:0] second_high;
        logic signed [28:0] second_low;
        logic signed [19:0] horner2;
        logic signed [28:0] third_high;
        logic signed [28:0] third_low;
        logic signed [18:0] horner3;
        logic signed [33:0] wide3;
        logic signed [33:0] scaled;
        logic signed [17:0] result;

        logic signed [35:0] first_sum;
        logic signed [35:0] second_sum;
        logic signed [35:0] third_sum;
        logic signed [19:0] first_step;
        logic signed [19:0] second_step;
        logic signed [19:0] third_step;

        assign first_sum   = (36'(first_high) <<< 8) + 36'(first_low);
        assign second_sum  = (36'(second_high) <<< 8) + 36'(second_low);
        assign third_sum   = (36'(third_high) <<< 8) + 36'(third_low);
        assign first_step  = 20'(first_sum >>> 16);
        assign second_step = 20'(second_sum >>> 16);
        assign third_step  = 20'(third_sum >>> 16);
        assign wide3       = 34'(horner3);

        // 26531 = 2^15 - 2^13 + 2^11 - 2^7 + 2^5 + 2^2 - 1
        assign scaled = (wide3 <<< 15) - (wide3 <<< 13) + (wide3 <<< 11) - (wide3 <<< 7)
                      + (wide3 <<< 5) + (wide3 <<< 2) - wide3;

        always_ff @(posedge gated_clk) begin
            // coefficients, each written as one sum of scaled window words,
            // so that synthesis builds one carry-save tree and one carry
            // chain; a factor taken out of a sum or a difference put a
            // carry chain before the tree
            coef3    <= 19'(q3 - q0 + 20'sd3 * q1 - 20'sd3 * q2);
            coef2[0] <= 20'sd3 * q0 + 20'sd3 * q2 - 20'sd6 * q1;
            coef1[0] <= 20'sd6 * q2 - 20'sd2 * q0 - 20'sd3 * q1 - q3;
            base[0]  <= 16'(q1);

            // h = c2 + c3 * mu
            first_high <= coef3 * mu_high[0];
            first_low  <= coef3 * mu_low[0];
            horner1    <= coef2[1] + first_step;

            // h = c1 + h * mu
            second_high <= horner1 * mu_high[1];
            second_low  <= horner1 * mu_low[1];
            horner2     <= coef1[3] + second_step;

            // h = c0 + h * mu
            third_high <= horner2 * mu_high[2];
            third_low  <= horner2 * mu_low[2];
            horner3    <= 19'(20'sd6 * 20'(base[5]) + third_step);

            // scale into the rotator range
            result <= 18'(scaled >>> 16);

            coef2[1] <= coef2[0];
            for (int s = 1; s < 4; s++)
                coef1[s] <= coef1[s-1];
            for (int s = 1; s < 6; s++)
                base[s] <= base[s-1];
        end

        assign lane_out[lane] = result;
    end

    assign out_i = lane_out[0];
    assign out_q = lane_out[1];

endmodule
