// ============================================================================
// clk_mux.sv : domain root clock select
// ============================================================================

module clk_mux (
    input  logic func_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    // Static select: test_mode only changes with both clocks stopped
    sg13g2_mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (test_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
