// ============================================================================
// scan_shift_tb.v : pattern flush through every scan chain, netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS      = 8;
    localparam MAX_CYCLES  = 4096;
    localparam EXTRA       = 200;
    localparam FUNC_CYCLES = 32;

    reg        test_clk   = 1'b0;
    reg        core_clk   = 1'b0;
    reg        host_clk   = 1'b0;
    reg        test_mode  = 1'b1;
    reg        scan_en    = 1'b1;
    reg        functional = 1'b0;
    reg  [7:0] scan_in    = 8'd0;
    wire [7:0] scan_out;

    always #20.0 test_clk = ~test_clk;
    always #4.069 if (functional) core_clk = ~core_clk;
    always #5.0   if (functional) host_clk = ~host_clk;

    bobr_ce dut (
        .core_clk      (core_clk),
        .host_clk      (host_clk),
        .test_clk      (test_clk),
        .core_rst_n    (1'b1),
        .host_rst_n    (1'b1),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_in_i      (16'd0),
        .smp_in_q      (16'd0),
        .smp_in_valid  (1'b0),
        .smp_out_i     (),
        .smp_out_q     (),
        .smp_out_valid (),
        .cmd_tdata     (32'd0),
        .cmd_tvalid    (1'b0),
        .cmd_tlast     (1'b0),
        .cmd_tready    (),
        .sts_tdata     (),
        .sts_tvalid    (),
        .sts_tlast     (),
        .sts_tready    (1'b1)
    );

    // ------------------------------------------------------------ chain lengths
    // The file holds one length a line, chain 0 first. The self-test adds
    // +length_error to chain 0's expected length.
    integer length [0:CHAINS-1];
    integer error_offset = 0;
    integer longest = 0;
    integer file, chain, status;
    reg [1023:0] path;

    initial begin
        if (!$value$plusargs("lengths=%s", path)) begin
            $display("SCAN-SHIFT FAIL: no +lengths file");
            $fatal(1);
        end
        if (!$value$plusargs("length_error=%d", error_offset))
            error_offset = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN-SHIFT FAIL: cannot read %0s", path);
            $fatal(1);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            status = $fscanf(file, "%d\n", length[chain]);
            if (chain == 0)
                length[0] = length[0] + error_offset;
            if (status != 1) begin
                $display("SCAN-SHIFT FAIL: %0s holds fewer than %0d lengths", path, CHAINS);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
        $fclose(file);
    end

    // ------------------------------------------------------------ stimulus
    // A 31-bit LFSR gives each chain its own bit stream. The bit sent before
    // rising edge n must leave the chain after edge n + length - 1. The bit
    // that reaches scan_out at the last compare is forced to 1, so that an
    // ungated port is seen high when functional mode begins.
    reg [30:0] lfsr = 31'h2a5f_0c31;
    reg [7:0]  sent [0:MAX_CYCLES-1];
    integer    cycle = 0;
    integer    compared [0:CHAINS-1];
    integer    wrong    [0:CHAINS-1];
    integer    index;

    initial begin
        for (index = 0; index < CHAINS; index = index + 1) begin
            compared[index] = 0;
            wrong[index]    = 0;
        end
    end

    always @(negedge test_clk) begin
        if (cycle > 0 && test_mode) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle > length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== sent[cycle - length[chain] + 1][chain]) begin
                        if (wrong[chain] < 3)
                            $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle,
                                     scan_out[chain], sent[cycle - length[chain] + 1][chain]);
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
        end
        lfsr    = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        scan_in = {lfsr[28], lfsr[24], lfsr[20], lfsr[16], lfsr[12], lfsr[8], lfsr[4], lfsr[0]};
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (cycle + 1 == longest + EXTRA + 2 - length[chain])
                scan_in[chain] = 1'b1;
        sent[cycle + 1] = scan_in;
    end

    always @(posedge test_clk)
        cycle = cycle + 1;

    // ------------------------------------------------------------ functional mode
    // After the flush every chain's last flop holds 1. test_mode and scan_en
    // fall, both functional clocks run, and scan_out must stay low.
    reg [7:0] raised = 8'd0;

    always @(scan_out)
        if (functional)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (scan_out[chain] !== 1'b0)
                    raised[chain] = 1'b1;

    // ------------------------------------------------------------ verdict
    integer failed, high;

    initial begin
        #1;
        wait (cycle == longest + EXTRA + 1);
        @(negedge test_clk);
        failed = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d wrong", index, length[index],
                     compared[index], wrong[index]);
            if (compared[index] < EXTRA || wrong[index] != 0)
                failed = failed + 1;
        end

        // The reset synchronizers drive their scanned state once test_mode
        // falls and can clear the end flops, whose Q moves 0.1 ns later in
        // the cell copy. The ports are therefore sampled 50 ps after the
        // switch, while an ungated port would still show its flop's 1.
        #1;
        high = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (scan_out[index] !== 1'b1) begin
                $display("chain %0d: scan_out %b before functional mode, expected 1", index, scan_out[index]);
                raised[index] = 1'b1;
            end
        end
        test_mode = 1'b0;
        scan_en   = 1'b0;
        #0.05;
        for (index = 0; index < CHAINS; index = index + 1)
            if (scan_out[index] !== 1'b0)
                raised[index] = 1'b1;
        functional = 1'b1;
        repeat (FUNC_CYCLES) @(posedge core_clk);
        #1;
        functional = 1'b0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (raised[index]) begin
                $display("chain %0d: scan_out not low in functional mode", index);
                high = high + 1;
            end
        end

        if (failed != 0 || high != 0) begin
            $display("SCAN-SHIFT FAIL: %0d of %0d chains did not reproduce scan_in, %0d failed in functional mode",
                     failed, CHAINS, high);
            $fatal(1);
        end
        $display("SCAN-SHIFT PASS: %0d chains reproduce scan_in after exactly their length, scan_out low for %0d functional cycles",
                 CHAINS, FUNC_CYCLES);
        $finish;
    end

endmodule
