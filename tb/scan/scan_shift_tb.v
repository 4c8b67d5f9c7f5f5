`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real Period = 40.0;
    localparam integer Chains = 9;
    localparam integer Extra = 64;
    localparam integer Depth = 1 << 14;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [8:0] scan_in = 9'd0;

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
        .scan_en(scan_en),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(Period / 2) begin
        clk = ~clk;
        ring_clk = ~ring_clk;
    end

    integer length [0:Chains - 1];
    integer checked [0:Chains - 1];
    integer errors [0:Chains - 1];
    integer first_error [0:Chains - 1];
    reg [8:0] invert;
    reg [8:0] pattern [0:Depth - 1];
    reg [1023:0] text;
    integer longest, bits, seed, cycle, chain, found;
    reg expected;

    initial begin
        text = 0;
        invert = 9'd0;
        if (!$value$plusargs("lengths=%s", text)) begin
            $display("scan_shift_tb: no +lengths given");
            $finish;
        end
        found = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                        length[3], length[4], length[5], length[6], length[7], length[8]);
        if (found != Chains) begin
            $display("scan_shift_tb: +lengths holds %0d numbers", found);
            $finish;
        end
        if (!$value$plusargs("invert=%b", invert)) invert = 9'd0;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) ;

        // alternating bits, then random ones
        longest = 0;
        for (chain = 0; chain < Chains; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
            checked[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        bits = longest + Extra;
        if (longest + bits > Depth) begin
            $display("scan_shift_tb: chains of %0d flops exceed the pattern store", longest);
            $finish;
        end
        for (cycle = 0; cycle < bits; cycle = cycle + 1)
            pattern[cycle] = cycle < bits / 2 ? (cycle % 2 ? 9'h155 : 9'h0aa) : $random(seed);

        // resets come from the ports in test mode
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        scan_en = 1'b1;

        // drive and compare at the falling edge, half a period from the shift edge
        for (cycle = 0; cycle < longest + bits; cycle = cycle + 1) begin
            for (chain = 0; chain < Chains; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + bits) begin
                    expected = pattern[cycle - length[chain]][chain] ^ invert[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0) first_error[chain] = cycle;
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
            scan_in = cycle < bits ? pattern[cycle] : 9'd0;
            @(negedge clk);
        end

        for (chain = 0; chain < Chains; chain = chain + 1)
            $display("CHAIN %0d length %0d checked %0d errors %0d first %0d", chain, length[chain],
                     checked[chain], errors[chain], first_error[chain]);
        $display("DONE");
        $finish;
    end

endmodule
