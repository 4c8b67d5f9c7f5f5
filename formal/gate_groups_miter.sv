module gate_groups_miter (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        ascending_q,
    input        decoder_q,
    input [10:0] step7_q,
    input [10:0] step8_q,
    input [11:0] spare6_q,
    input [11:0] spare7_q,
    input [87:0] alpha,
    input [87:0] alpha_stored,
    input [87:0] beta,
    input [87:0] beta_next,
    input [87:0] backward_initial,
    input        backward_load
);

    wire [351:0] open;
    wire [351:0] gated;
    reg          started_q = 1'b0;

    ttcm_engine_groups u_open (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ascending_q(ascending_q),
        .decoder_q(decoder_q),
        .step7_q(step7_q),
        .step8_q(step8_q),
        .spare6_q(spare6_q),
        .spare7_q(spare7_q),
        .alpha(alpha),
        .alpha_stored(alpha_stored),
        .beta(beta),
        .beta_next(beta_next),
        .backward_initial(backward_initial),
        .backward_load(backward_load),
        .collect_q(open[87:0]),
        .last0_q(open[175:88]),
        .last1_q(open[263:176]),
        .stored_q(open[351:264])
    );

    ttcm_engine_groups_gated u_gated (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ascending_q(ascending_q),
        .decoder_q(decoder_q),
        .step7_q(step7_q),
        .step8_q(step8_q),
        .spare6_q(spare6_q),
        .spare7_q(spare7_q),
        .alpha(alpha),
        .alpha_stored(alpha_stored),
        .beta(beta),
        .beta_next(beta_next),
        .backward_initial(backward_initial),
        .backward_load(backward_load),
        .collect_q(gated[87:0]),
        .last0_q(gated[175:88]),
        .last1_q(gated[263:176]),
        .stored_q(gated[351:264])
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

`ifdef COVER
    // gated loads and a closed stored gate
    always @* begin
        assume (!scan_en);
        cover (u_gated.collect_q != 88'd0);
        cover (u_gated.last0_q != 88'd0);
        cover (u_gated.last1_q != 88'd0);
        cover (u_gated.stored_q != 88'd0);
        cover (started_q & rst_n & clk & ~u_gated.stored_clk);
    end
`endif

endmodule
