`timescale 1ps/1ps
// Measurement bench of the ring crossings alone (ttcm_ring, ttcm_config and the three reset
// synchronizers as skara_ttcm connects them), clk at 8.51 ns and ring_clk at 50 ns with no fixed
// phase. It prints the longest delay from rst_n rising to the in_ready register (the config_valid
// register of the core's input unit, modelled here) after core resets of 1 to 40 clk cycles, and
// the longest delay of a dropped-frame count change to the ring domain, idle and meeting a
// transfer in flight. It judges nothing: the figures are compared with the interface description
// by reading them. Run with make ring-timing.
module ring_timing_tb;
    reg clk = 0, ring_clk = 0, rst_n = 0, ring_rst_n = 0;
    reg ring_in = 0, ring_shift = 0, ring_update = 0;
    reg [15:0] dropped = 0;
    wire core_rst_n, ring_domain_rst_n, count_rst_n;
    wire config_request, config_acknowledge, config_ask, config_pending, config_valid;
    wire [26:0] config_transfer, config_data;
    wire count_request, count_acknowledge; wire [15:0] count_hold; wire ring_out;
    ttcm_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    ttcm_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_domain_rst_n));
    ttcm_reset_sync u_count_reset (.clk(clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_n_out(count_rst_n));
    ttcm_ring u_ring (.ring_clk(ring_clk), .ring_rst_n(ring_domain_rst_n), .ring_in(ring_in), .ring_shift(ring_shift),
        .ring_update(ring_update), .ring_out(ring_out), .config_request(config_request), .config_transfer(config_transfer),
        .config_pending(config_pending), .config_acknowledge(config_acknowledge), .config_ask(config_ask),
        .count_request(count_request), .count_hold(count_hold), .count_acknowledge(count_acknowledge));
    ttcm_config u_config (.clk(clk), .rst_n(core_rst_n), .count_rst_n(count_rst_n), .config_request(config_request),
        .config_transfer(config_transfer), .config_pending(config_pending), .config_acknowledge(config_acknowledge),
        .config_ask(config_ask), .config_data(config_data), .config_valid(config_valid), .dropped_count(dropped),
        .count_request(count_request), .count_hold(count_hold), .count_acknowledge(count_acknowledge));
    reg ready_q = 0;
    always @(posedge clk or negedge core_rst_n) if (!core_rst_n) ready_q <= 0; else ready_q <= config_valid;
    always #(4255) clk = ~clk;
    initial begin #1000; forever begin ring_clk = 1; #(25000); ring_clk = 0; #(25000); end end
    integer k, d, rlen, edges, worst_long, worst_short, best_long;
    real t0, worst_idle, worst_flight, lat;
    initial begin
        worst_idle = 0; worst_flight = 0; worst_long = 0; worst_short = 0; best_long = 1000;
        #300000; ring_rst_n = 1; #400000; rst_n = 1; #2000000;
        // core resets of 1 to 40 clk cycles at many phases, no ring activity
        for (k = 0; k < 2000; k = k + 1) begin
            rlen = 1 + (k % 40);
            @(negedge clk); #((k * 997) % 8510);
            rst_n = 0; #(rlen * 8510); rst_n = 1;
            // rising clk edges from the release up to and including the one that raises the register
            edges = 0;
            while (!ready_q) begin @(posedge clk); #1; edges = edges + 1; if (edges > 200) begin $display("ring timing: in_ready stuck low"); $finish; end end
            if (rlen * 8510.0 >= 3 * 50000.0) begin
                if (edges > worst_long) worst_long = edges;
                if (edges < best_long) best_long = edges;
            end else if (edges > worst_short) worst_short = edges;
            #(400000 + (k * 3331) % 50000);
        end
        // count changes, idle and meeting a transfer in flight
        for (k = 0; k < 3000; k = k + 1) begin
            @(posedge clk); #1; dropped = dropped + 1; t0 = $realtime - 1;
            wait (u_ring.count_q == dropped); lat = $realtime - t0; if (lat > worst_idle) worst_idle = lat;
            #(600000 + (k * 3331) % 50000);
            @(posedge clk); #1; dropped = dropped + 1;
            d = k % 40; repeat (d) @(posedge clk); #1; dropped = dropped + 1; t0 = $realtime - 1;
            wait (u_ring.count_q == dropped); lat = $realtime - t0; if (lat > worst_flight) worst_flight = lat;
            #(700000 + (k * 7919) % 50000);
        end
        $display("ring timing: in_ready after a core reset of at least three ring_clk cycles: %0d to %0d clk cycles", best_long, worst_long);
        $display("ring timing: in_ready after a shorter core reset: at most %0d clk cycles (%0.2f ring_clk cycles)", worst_short, worst_short * 8.51 / 50.0);
        $display("ring timing: count change to the ring domain: at most %0.2f ring_clk cycles idle, %0.2f meeting a transfer", worst_idle / 50000.0, worst_flight / 50000.0);
        $finish;
    end
endmodule
