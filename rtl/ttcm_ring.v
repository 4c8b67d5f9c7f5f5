module ttcm_ring (
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in,
    input         ring_shift,
    input         ring_update,
    output        ring_out,

    output        config_request,
    output [26:0] config_transfer,
    output        config_pending,
    input         config_acknowledge,
    input         config_ask,

    input         count_request,
    input  [15:0] count_hold,
    output        count_acknowledge
);

    reg [42:0] chain_q;
    reg [26:0] shadow_q;
    reg        pending_q;
    reg        request_q;
    reg [26:0] transfer_q;
    reg        count_acknowledge_q;
    reg [15:0] count_q;
    wire       acknowledge_sync;
    wire       ask_sync;
    wire       count_request_sync;

    // chain, without reset so that it shifts whatever the reset state
    always @(posedge ring_clk) begin
        if (ring_shift) begin
            chain_q <= {ring_in, chain_q[42:1]};
        end else if (ring_update) begin
            chain_q[42:27] <= count_q;
        end
    end

    assign ring_out = chain_q[0];

    // shadow configuration, resetting to 8psk, n 1024, four iterations, f1 31 and f2 64
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shadow_q <= {9'd32, 9'd15, 3'd3, 5'd31, 1'b0};
        end else if (ring_update & ~ring_shift) begin
            shadow_q <= chain_q[26:0];
        end
    end

    // configuration send side
    // the acknowledge synchronizer resets to 1, so that after a ring reset the transfer
    // register is loaded only once the core has dropped its acknowledge
    ttcm_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(config_acknowledge),
        .q(acknowledge_sync)
    );

    ttcm_sync u_ask_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(config_ask),
        .q(ask_sync)
    );

    wire idle = ~request_q & ~acknowledge_sync;
    wire send = idle & (pending_q | ask_sync);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending_q <= 1'b1;
            request_q <= 1'b0;
        end else begin
            if (ring_update & ~ring_shift) begin
                pending_q <= 1'b1;
            end else if (send) begin
                pending_q <= 1'b0;
            end
            if (send) begin
                request_q <= 1'b1;
            end else if (acknowledge_sync) begin
                request_q <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (send) begin
            transfer_q <= shadow_q;
        end
    end

    assign config_request = request_q;
    assign config_transfer = transfer_q;
    // an update waits behind the transfer in flight, or for the ring to go idle
    assign config_pending = pending_q;

    // count receive side, reset with the core's half of the handshake (ring_rst_n released in
    // each clock), so that a reset of the core alone never cuts a count transfer
    ttcm_sync u_count_request_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(count_request),
        .q(count_request_sync)
    );

    wire count_capture = count_request_sync & ~count_acknowledge_q;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            count_acknowledge_q <= 1'b0;
        end else if (count_capture) begin
            count_acknowledge_q <= 1'b1;
        end else if (~count_request_sync) begin
            count_acknowledge_q <= 1'b0;
        end
    end

    // loaded only under the handshake; after a ring reset the core sends its count again
    always @(posedge ring_clk) begin
        if (count_capture) begin
            count_q <= count_hold;
        end
    end

    // The core must hold its count copy for as long as the ring domain may capture it, also
    // through a reset of the core domain alone, which only this check can show in a zero-delay
    // simulation.
    reg        count_request_seen_q;
    reg [15:0] count_seen_q;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            count_request_seen_q <= 1'b0;
            count_seen_q <= 16'd0;
        end else begin
            count_request_seen_q <= count_request_sync;
            count_seen_q <= count_hold;
            if (count_request_sync & count_request_seen_q) begin
                assert (count_hold == count_seen_q);
            end
        end
    end

    assign count_acknowledge = count_acknowledge_q;

endmodule
