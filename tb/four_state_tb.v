// ============================================================================
// four_state_tb.v : control outputs known after reset, netlist
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

    reg core_clk   = 1'b0;
    reg host_clk   = 1'b0;
    reg core_rst_n = 1'b0;
    reg host_rst_n = 1'b0;
    reg checking   = 1'b0;

    integer unknown = 0;
    integer samples = 0;

    wire [7:0]  scan_out;
    wire [15:0] smp_out_i;
    wire [15:0] smp_out_q;
    wire        smp_out_valid;
    wire        cmd_tready;
    wire [31:0] sts_tdata;
    wire        sts_tvalid;
    wire        sts_tlast;

    always #4.069 core_clk = ~core_clk;
    always #5.0   host_clk = ~host_clk;

    bobr_ce dut (
        .core_clk      (core_clk),
        .host_clk      (host_clk),
        .test_clk      (1'b0),
        .core_rst_n    (core_rst_n),
        .host_rst_n    (host_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .smp_in_i      (16'd0),
        .smp_in_q      (16'd0),
        .smp_in_valid  (1'b0),
        .smp_out_i     (smp_out_i),
        .smp_out_q     (smp_out_q),
        .smp_out_valid (smp_out_valid),
        .cmd_tdata     (32'd0),
        .cmd_tvalid    (1'b0),
        .cmd_tlast     (1'b0),
        .cmd_tready    (cmd_tready),
        .sts_tdata     (sts_tdata),
        .sts_tvalid    (sts_tvalid),
        .sts_tlast     (sts_tlast),
        .sts_tready    (1'b1)
    );

    // Control outputs, sampled on both clocks once the resets are released
    wire [11:0] control = {scan_out, smp_out_valid, cmd_tready, sts_tvalid, sts_tlast};

    always @(negedge core_clk or negedge host_clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^control === 1'bx) begin
                if (unknown < 5)
                    $display("unknown control output at %0t ns: scan_out=%b smp_out_valid=%b cmd_tready=%b sts_tvalid=%b sts_tlast=%b",
                             $time, scan_out, smp_out_valid, cmd_tready, sts_tvalid, sts_tlast);
                unknown = unknown + 1;
            end
        end
    end

    // Minimum reset length of the interface specification (80 ns), then the
    // ring handshake; +no_reset leaves both resets high from the start.
    initial begin
        if ($test$plusargs("no_reset")) begin
            core_rst_n = 1'b1;
            host_rst_n = 1'b1;
        end
        #100;
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
        #500;
        checking = 1'b1;
        #3000;
        if (samples == 0 || unknown != 0) begin
            $display("FOUR-STATE FAIL: %0d of %0d samples had an unknown control output", unknown, samples);
            $fatal(1);
        end
        $display("FOUR-STATE PASS: %0d samples, every control output known", samples);
        $finish;
    end

endmodule
