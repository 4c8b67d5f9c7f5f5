// open gate, as the solver steps every register at each clk edge anyway
module ttcm_clock_gate (
    input  clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  enable,
    input  scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output gated_clk
);

    assign gated_clk = clk;

endmodule
