// ============================================================================
// bobr_ce.sv : fading channel emulator core, top level
// ============================================================================
// Port list only; the unit instances are added at integration.

module bobr_ce (
    // clocks, resets and test
    input  logic        core_clk,
    input  logic        host_clk,
    input  logic        test_clk,
    input  logic        core_rst_n,
    input  logic        host_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // sample input
    input  logic [15:0] smp_in_i,
    input  logic [15:0] smp_in_q,
    input  logic        smp_in_valid,

    // sample output
    output logic [15:0] smp_out_i,
    output logic [15:0] smp_out_q,
    output logic        smp_out_valid,

    // command stream
    input  logic [31:0] cmd_tdata,
    input  logic        cmd_tvalid,
    input  logic        cmd_tlast,
    output logic        cmd_tready,

    // status stream
    output logic [31:0] sts_tdata,
    output logic        sts_tvalid,
    output logic        sts_tlast,
    input  logic        sts_tready
);

endmodule
