module gate_permute_miter (
    input       clk,
    input       rst_n,
    input       scan_en,
    input       setup,
    input [4:0] windows,
    input [9:0] f1,
    input [9:0] f2,
    input       prepare,
    input       ascending,
    input       advance,
    input       window_end,
    input       capture_previous,
    input       capture_last
);

    wire [9:0] open;
    wire [9:0] gated;
    reg        started_q = 1'b0;

    ttcm_permute u_open (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .setup(setup),
        .windows(windows),
        .f1(f1),
        .f2(f2),
        .prepare(prepare),
        .ascending(ascending),
        .advance(advance),
        .window_end(window_end),
        .capture_previous(capture_previous),
        .capture_last(capture_last),
        .address(open[8:0]),
        .bank(open[9])
    );

    ttcm_permute_gated u_gated (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .setup(setup),
        .windows(windows),
        .f1(f1),
        .f2(f2),
        .prepare(prepare),
        .ascending(ascending),
        .advance(advance),
        .window_end(window_end),
        .capture_previous(capture_previous),
        .capture_last(capture_last),
        .address(gated[8:0]),
        .bank(gated[9])
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
        assert (open == gated);
    end

`include "ttcm_permute_registers.svh"

`ifdef COVER
    // every gated group loads, and the setup gate holds its clock low
    always @* begin
        assume (!scan_en);
        cover (u_gated.setup_count_q != 4'd0);
        cover (u_gated.previous_index_q != 10'd0);
        cover (u_gated.last_index_q != 10'd0);
        cover (started_q & rst_n & clk & ~u_gated.setup_clk);
    end
`endif

endmodule
