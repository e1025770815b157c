// ============================================================================
// event_counter.sv : 16-bit saturating event counter
// ============================================================================

module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        increment,
    output logic [15:0] count
);

    // The count is incremented as two bytes. The carry into the high byte
    // (low byte all ones) and the full-scale flag are registers of their
    // own, loaded from a compare with the value one below, so neither the
    // adder nor the clock gate's enable sees a 16-bit chain.
    localparam logic [15:0] COUNT_LAST = 16'hFFFE;

    logic        count_enable;
    logic        count_clk;
    logic [15:0] count_q;
    logic        low_ones_q;
    logic        full_q;
    logic [7:0]  high_plus_one;

    // Counter holds at full scale
    assign count_enable = increment & ~full_q;

    clk_gate u_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    assign high_plus_one = count_q[15:8] + {7'd0, low_ones_q};

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q    <= 16'd0;
            low_ones_q <= 1'b0;
            full_q     <= 1'b0;
        end else begin
            count_q    <= {high_plus_one, count_q[7:0] + 8'd1};
            low_ones_q <= (count_q[7:0] == COUNT_LAST[7:0]);
            full_q     <= (count_q == COUNT_LAST);
        end
    end

    // The flags always agree with the count they stand for. The check is
    // combinational so that the equivalence proof can assume it in every
    // step, not only at clock edges.
    always_comb
        assert (low_ones_q == (&count_q[7:0]) && full_q == (&count_q));

    assign count = count_q;

endmodule
