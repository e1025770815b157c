// ============================================================================
// kf_ring.sv : keyframe ring, Gray pointers and ring reset
// ============================================================================

module kf_ring (
    // host side
    input  logic         host_clk,
    input  logic         host_rst_n,
    input  logic         kf_write,
    input  logic [191:0] kf_data,
    output logic         ring_ready,
    output logic         ring_full,
    output logic [9:0]   ring_free,

    // core side
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         test_enable,
    output logic         kf_head_valid,
    output logic [191:0] kf_head,
    input  logic         kf_pop,
    output logic         ring_clear
);

    localparam logic [9:0] RING_SIZE = 10'd512;

    function automatic logic [9:0] to_gray(input logic [9:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    function automatic logic [9:0] from_gray(input logic [9:0] gray);
        logic [9:0] binary;
        binary[9] = gray[9];
        for (int bit_index = 8; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        from_gray = binary;
    endfunction

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    logic       request_q;
    logic       request_seen;
    logic       host_active_q;
    logic       acknowledge_q;
    logic       handshake_done_q;
    logic [9:0] write_ptr_q;
    logic [9:0] write_ptr_next;
    logic [9:0] write_gray_q;
    logic [9:0] read_gray_q;
    logic [9:0] read_gray_seen;
    logic [9:0] read_ptr_seen_q;
    logic [9:0] ring_used;
    logic [9:0] ring_free_q;

    // Pointer and handshake flops on this side have no reset. They follow
    // the core's request only, so a host reset never makes the write pointer
    // jump while the core may be reading it.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (host_clk),
        .rst_n (1'b1),
        .d     (request_q),
        .q     (request_seen)
    );

    sync_2ff #(
        .WIDTH       (10),
        .RESET_VALUE (1'b0)
    ) u_read_sync (
        .clk   (host_clk),
        .rst_n (1'b1),
        .d     (read_gray_q),
        .q     (read_gray_seen)
    );

    always_comb begin
        if (request_seen) begin
            write_ptr_next = 10'd0;
        end else if (kf_write) begin
            write_ptr_next = write_ptr_q + 10'd1;
        end else begin
            write_ptr_next = write_ptr_q;
        end
    end

    // The free count is taken from the next write pointer, so it counts a
    // keyframe on the same edge as the write pointer does, one host cycle
    // after the decoder's write strobe; a read packet whose header follows
    // the keyframe's last word samples it after that edge. The synchronized
    // Gray pointer is converted to binary in a register stage of its own, so
    // that the conversion's XOR chain and the subtraction lie in two host
    // cycles. The free count then follows a pop one cycle later and can only
    // read low, never high. While the ring is reset the count is held at
    // 512 and the converted pointer reads zero, as the write pointer does,
    // so that the count is 512 on the first cycle of ring_ready: the core
    // clears its read pointer one core cycle before it drops the request, so
    // the host sees the cleared Gray pointer no later than the dropped
    // request.
    assign ring_used = write_ptr_next - read_ptr_seen_q;

    always_ff @(posedge host_clk) begin
        read_ptr_seen_q <= request_seen ? 10'd0 : from_gray(read_gray_seen);
        acknowledge_q <= request_seen;
        write_ptr_q   <= write_ptr_next;
        write_gray_q  <= to_gray(write_ptr_next);
        ring_free_q   <= request_seen ? RING_SIZE : RING_SIZE - ring_used;
    end

    // Host reset state for the core, and writes resume only after a whole
    // handshake since the last host reset
    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_active_q    <= 1'b0;
            handshake_done_q <= 1'b0;
        end else begin
            host_active_q <= 1'b1;
            if (acknowledge_q && !request_seen) begin
                handshake_done_q <= 1'b1;
            end
        end
    end

    assign ring_ready = handshake_done_q & ~request_seen & ~acknowledge_q;
    assign ring_free  = ring_free_q;
    assign ring_full  = (ring_free_q == 10'd0);

    // ------------------------------------------------------------------------
    // Core side handshake
    // ------------------------------------------------------------------------

    logic host_running;
    logic acknowledge_seen;
    logic ring_clear_q;
    logic ring_clear_next;
    logic request_next;
    logic clear_ptr_q;
    logic ptr_cleared_q;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_host_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (host_active_q),
        .q     (host_running)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_seen)
    );

    // States: run (00), request (11), release (10) as {ring_clear, request}
    always_comb begin
        request_next    = request_q;
        ring_clear_next = ring_clear_q;
        if (!host_running) begin
            request_next    = 1'b1;
            ring_clear_next = 1'b1;
        end else if (request_q) begin
            if (acknowledge_seen && ptr_cleared_q) begin
                request_next = 1'b0;
            end
        end else if (ring_clear_q) begin
            if (!acknowledge_seen) begin
                ring_clear_next = 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_q     <= 1'b1;
            ring_clear_q  <= 1'b1;
            ptr_cleared_q <= 1'b0;
        end else begin
            request_q     <= request_next;
            ring_clear_q  <= ring_clear_next;
            ptr_cleared_q <= clear_ptr_q;
        end
    end

    assign ring_clear = ring_clear_q;

    // ------------------------------------------------------------------------
    // Core side read
    // ------------------------------------------------------------------------

    logic [9:0]   write_gray_seen;
    logic [9:0]   read_ptr_q;
    logic [9:0]   read_ptr_next;
    logic         read_en_q;
    logic         pop_q;
    logic         ring_empty;
    logic         capture_q;
    logic         capture_clk;
    logic         head_valid_q;
    logic [191:0] read_data;
    logic [191:0] head_q;

    sync_2ff #(
        .WIDTH       (10),
        .RESET_VALUE (1'b0)
    ) u_write_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (write_gray_q),
        .q     (write_gray_seen)
    );

    assign ring_empty = (read_gray_q == write_gray_seen);

    always_comb begin
        if (clear_ptr_q) begin
            read_ptr_next = 10'd0;
        end else if (pop_q) begin
            read_ptr_next = read_ptr_q + 10'd1;
        end else begin
            read_ptr_next = read_ptr_q;
        end
    end

    // The head entry stays in the ring until it is popped. The read pointer
    // and everything that moves it have no reset. A core reset reaches them
    // one registered stage later, so the Gray code seen by the host never
    // changes in more than one bit at a time.
    always_ff @(posedge core_clk) begin
        clear_ptr_q <= request_q & acknowledge_seen;
        pop_q       <= kf_pop & head_valid_q & ~ring_clear_next;
        read_en_q   <= ~ring_clear_next & ~ring_empty & ~read_en_q & ~capture_q & ~head_valid_q & ~pop_q;
        read_ptr_q  <= read_ptr_next;
        read_gray_q <= to_gray(read_ptr_next);
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_q    <= 1'b0;
            head_valid_q <= 1'b0;
        end else begin
            capture_q    <= read_en_q & ~ring_clear_next;
            head_valid_q <= ~ring_clear_next & (capture_q | (head_valid_q & ~kf_pop));
        end
    end

    assign kf_head_valid = head_valid_q;

    // ------------------------------------------------------------------------
    // Ring macros and read capture
    // ------------------------------------------------------------------------

    // Each macro takes its addresses from copies of the two pointers of its
    // own, loaded with the same next values, so that each pointer's
    // increment and Gray code stay beside the pointer and only the copies
    // drive the wires to the six macros. The copies have no reset, like the
    // pointers, and equal them from the first ring reset on.
    for (genvar word = 0; word < 6; word++) begin : g_word
        logic [8:0] write_addr_dup_q;
        logic [8:0] read_addr_dup_q;

        always_ff @(posedge host_clk) begin
            write_addr_dup_q <= write_ptr_next[8:0];
        end

        always_ff @(posedge core_clk) begin
            read_addr_dup_q <= read_ptr_next[8:0];
        end

        sram_2p_512x32 u_sram (
            .write_clk  (host_clk),
            .write_en   (kf_write),
            .write_addr (write_addr_dup_q),
            .write_data (kf_data[32*word +: 32]),
            .read_clk   (core_clk),
            .read_en    (read_en_q),
            .read_addr  (read_addr_dup_q),
            .read_data  (read_data[32*word +: 32])
        );
    end

    // Capture straight from the macro pins; the enable is on the clock
    clk_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (capture_q),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        head_q <= read_data;
    end

    assign kf_head = head_q;

    // Each address copy equals its pointer once the ring has been reset:
    // the host side from the first synchronized request, the core side from
    // the first pointer clear.
    logic write_copies_valid_q;
    logic read_copies_valid_q;

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            write_copies_valid_q <= 1'b0;
        else if (request_seen)
            write_copies_valid_q <= 1'b1;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            read_copies_valid_q <= 1'b0;
        else if (clear_ptr_q)
            read_copies_valid_q <= 1'b1;
    end

    for (genvar word = 0; word < 6; word++) begin : g_copy_check
        assert property (@(posedge host_clk) disable iff (!write_copies_valid_q)
                         g_word[word].write_addr_dup_q == write_ptr_q[8:0]);
        assert property (@(posedge core_clk) disable iff (!read_copies_valid_q)
                         g_word[word].read_addr_dup_q == read_ptr_q[8:0]);
    end

endmodule
