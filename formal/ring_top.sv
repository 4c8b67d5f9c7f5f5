// Both halves of the ring crossings in their two clocks, as skara_ttcm connects them, with both
// resets free at every step after power-up. Each step is a half period of clk; ring_clk holds
// each level for at least RING_HALF steps and may stop. The checks are the RTL's own assertions
// (the transfer register holds under the core's capture, the held count under the ring's) and
// formal/ring_crossing.sv, which ring.sby appends to ttcm_ring. Synchronizers are modelled
// without metastability: a sample of a changing level takes its new value.
module ring_top (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    input        ring_in,
    input        ring_shift,
    input        ring_update,
    input [15:0] dropped_count
);
    wire        core_rst_n, ring_domain_rst_n, count_rst_n;
    wire        config_request, config_acknowledge, config_ask, config_pending, config_valid;
    wire [26:0] config_transfer, config_data;
    wire        count_request, count_acknowledge;
    wire [15:0] count_hold;
    wire        ring_out;

    ttcm_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    ttcm_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_domain_rst_n));
    ttcm_reset_sync u_count_reset (.clk(clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_n_out(count_rst_n));

    ttcm_ring u_ring (
        .ring_clk(ring_clk), .ring_rst_n(ring_domain_rst_n), .ring_in(ring_in), .ring_shift(ring_shift),
        .ring_update(ring_update), .ring_out(ring_out), .config_request(config_request),
        .config_transfer(config_transfer), .config_pending(config_pending),
        .config_acknowledge(config_acknowledge), .config_ask(config_ask),
        .count_request(count_request), .count_hold(count_hold), .count_acknowledge(count_acknowledge));

    ttcm_config u_config (
        .clk(clk), .rst_n(core_rst_n), .count_rst_n(count_rst_n), .config_request(config_request),
        .config_transfer(config_transfer), .config_pending(config_pending),
        .config_acknowledge(config_acknowledge), .config_ask(config_ask), .config_data(config_data),
        .config_valid(config_valid), .dropped_count(dropped_count), .count_request(count_request),
        .count_hold(count_hold), .count_acknowledge(count_acknowledge));

    // clocks: clk toggles at every step; ring_clk holds each level for at least RING_HALF steps
    // ring_clk at most a quarter of clk's frequency; with one step (ring_clk as fast as clk) the
    // transfer register's assertion fails
    parameter RING_HALF = 2;
    reg       started_q = 1'b0;
    reg       clk_last_q = 1'b0;
    reg       ring_clk_last_q = 1'b0;
    reg [3:0] ring_level_steps_q = 4'd0;

    always @($global_clock) begin
        started_q <= 1'b1;
        clk_last_q <= clk;
        ring_clk_last_q <= ring_clk;
        if (ring_clk != ring_clk_last_q) ring_level_steps_q <= 4'd1;
        else if (ring_level_steps_q != 4'd15) ring_level_steps_q <= ring_level_steps_q + 4'd1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n && !ring_rst_n);
        end else begin
            assume (clk != clk_last_q);
            if (ring_clk != ring_clk_last_q) assume (ring_level_steps_q >= RING_HALF);
        end
    end

    // a core reset that meets a count transfer, and one that meets a configuration transfer
    always @* begin
        if (started_q) begin
            cover (!rst_n && count_request && !count_acknowledge);
            cover (!rst_n && config_request && !config_acknowledge);
        end
    end
endmodule
