// event_counter as it was before its count was split into two bytes with
// registered carry and full flags; the reference side of make
// counter-equiv. Module renamed event_counter_gold, otherwise unchanged.
// ============================================================================
// event_counter.sv : 16-bit saturating event counter
// ============================================================================

module event_counter_gold (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        increment,
    output logic [15:0] count
);

    logic        count_enable;
    logic        count_clk;
    logic [15:0] count_q;

    // Counter holds at full scale
    assign count_enable = increment & ~(&count_q);

    clk_gate u_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 16'd0;
        end else begin
            count_q <= count_q + 16'd1;
        end
    end

    assign count = count_q;

endmodule
