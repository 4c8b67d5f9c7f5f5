// latch and AND of sg13g2_slgcp_1, for proofs run with multiclock on
module ttcm_clock_gate_latch (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    reg enable_latch;

    always @* begin
        if (!clk) begin
            enable_latch = enable | scan_en;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
