// ============================================================================
// combiner.sv : tap sum, round, saturate and output register
// ============================================================================

module combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // tap terms
    input  logic        in_valid,
    input  logic [2:0]  in_index,
    input  logic        in_active,
    input  logic [18:0] in_i,
    input  logic [18:0] in_q,

    // initial value of the sum
    input  logic [15:0] noise_i,
    input  logic [15:0] noise_q,

    // output sample
    output logic [15:0] smp_out_i,
    output logic [15:0] smp_out_q,
    output logic        smp_out_valid,
    output logic        cnt_sat_out_inc
);

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic gated_clk;

    clk_gate u_gate (
        .clk         (clk),
        .enable      (in_active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic               first;
    logic               last;
    logic signed [21:0] term [2];
    logic signed [21:0] start [2];
    logic signed [21:0] sum [2];
    logic signed [21:0] total [2];
    logic signed [19:0] rounded [2];
    logic               saturated [2];
    logic [15:0]        limited [2];

    assign first    = in_index == 3'd0;
    assign last     = in_valid & (in_index == 3'd7);
    assign term[0]  = 22'($signed(in_i));
    assign term[1]  = 22'($signed(in_q));
    assign start[0] = 22'($signed(noise_i));
    assign start[1] = 22'($signed(noise_q));

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < 2; lane++)
            sum[lane] <= (first ? start[lane] : sum[lane]) + term[lane];
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            total[lane]     = sum[lane] + term[lane];
            rounded[lane]   = 20'((total[lane] + 22'sd2) >>> 2);
            saturated[lane] = rounded[lane] > 20'sd32767 || rounded[lane] < -20'sd32768;
            if (rounded[lane] > 20'sd32767)
                limited[lane] = 16'h7FFF;
            else if (rounded[lane] < -20'sd32768)
                limited[lane] = 16'h8000;
            else
                limited[lane] = rounded[lane][15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_out_i       <= '0;
            smp_out_q       <= '0;
            smp_out_valid   <= 1'b0;
            cnt_sat_out_inc <= 1'b0;
        end else begin
            smp_out_valid   <= last;
            cnt_sat_out_inc <= last & in_active & (saturated[0] | saturated[1]);
            if (last) begin
                smp_out_i <= in_active ? limited[0] : 16'h0000;
                smp_out_q <= in_active ? limited[1] : 16'h0000;
            end
        end
    end

endmodule
