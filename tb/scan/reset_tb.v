`timescale 1ns / 1ps

module reset_tb;

    localparam real ClockPeriod = 8.51;
    localparam real RingPeriod = 50.0;
    localparam integer ResetRingCycles = 4;
    localparam integer RunRingCycles = 40;

    // ring reset release, transfer and the core's registered in_ready
    localparam real ReadyLimit = 8 * RingPeriod + 4 * ClockPeriod;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    wire in_ready;
    wire out_valid;
    wire [7:0] out_data;
    wire ring_out;
    wire [8:0] scan_out;

    skara_ttcm dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .in_i(6'd0),
        .in_q(6'd0),
        .in_start(1'b0),
        .in_end(1'b0),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .out_data(out_data),
        .ring_in(1'b0),
        .ring_out(ring_out),
        .ring_shift(1'b0),
        .ring_update(1'b0),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(9'd0),
        .scan_out(scan_out)
    );

    always #(ClockPeriod / 2) clk = ~clk;

    initial begin
        #(RingPeriod / 3);
        forever #(RingPeriod / 2) ring_clk = ~ring_clk;
    end

    // control outputs at every falling clock edge once the reset has acted
    reg watching = 1'b0;
    reg released = 1'b0;
    reg ready_seen = 1'b0;
    realtime release_time = 0.0;
    realtime ready_time = -1.0;
    integer samples = 0;
    integer unknown = 0;
    integer wrong = 0;
    integer data_unknown = 0;

    always @(negedge clk) begin
        if (watching) begin
            samples = samples + 1;
            if (^{in_ready, out_valid} === 1'bx) begin
                if (unknown < 5) $display("at %0.2f ns: in_ready %b, out_valid %b", $realtime, in_ready, out_valid);
                unknown = unknown + 1;
            end else begin
                if (out_valid || (!released && in_ready) || (ready_seen && !in_ready)) begin
                    if (wrong < 5) $display("at %0.2f ns: in_ready %b, out_valid %b", $realtime, in_ready, out_valid);
                    wrong = wrong + 1;
                end
                if (released && in_ready && !ready_seen) begin
                    ready_seen = 1'b1;
                    ready_time = $realtime - release_time;
                end
            end
            if (out_valid === 1'b1 && ^out_data === 1'bx) data_unknown = data_unknown + 1;
        end
    end

    initial begin
        // power-up: every flop and memory word starts at x
        repeat (2) @(negedge clk);
        $display("POWERUP in_ready %b out_valid %b ring_out %b", in_ready, out_valid, ring_out);

        // the reset is asynchronous, so the outputs must follow it before the next clock edge,
        // here 3 ns later; the synchronizer and the output flop each add the models' 1 ns
        #0.5;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #3.0;
        $display("ASSERTED in_ready %b out_valid %b", in_ready, out_valid);
        @(negedge clk);
        watching = 1'b1;
        repeat (ResetRingCycles) @(posedge ring_clk);

        #(RingPeriod / 5);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        release_time = $realtime;
        released = 1'b1;
        repeat (RunRingCycles) @(posedge ring_clk);
        #1;

        $display("SAMPLES %0d", samples);
        $display("UNKNOWN %0d", unknown);
        $display("WRONG %0d", wrong);
        $display("READY %0.2f LIMIT %0.2f", ready_time, ReadyLimit);
        $display("FINAL in_ready %b out_valid %b out_data %b ring_out %b scan_out %b",
                 in_ready, out_valid, out_data, ring_out, scan_out);
        $display("DATA_UNKNOWN %0d", data_unknown);
        $display("DONE");
        $finish;
    end

endmodule
