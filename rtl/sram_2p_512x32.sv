// ============================================================================
// sram_2p_512x32.sv : two-port 512x32 SRAM wrapper
// ============================================================================

module sram_2p_512x32 (
    input  logic        write_clk,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    // Port A writes whole words, port B reads; the BIST port is held off.
    // A_DLY and B_DLY must be tied high, as the macro datasheet requires.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_en),
        .A_WEN       (write_en),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read_en),
        .B_WEN       (1'b0),
        .B_REN       (read_en),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
