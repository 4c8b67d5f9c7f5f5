module forward_miter (
    input        clk,
    input        rst_n,
    input        enable,
    input        load,
    input [87:0] initial_metric,
    input [63:0] branch
);

    wire [87:0] original;
    wire [87:0] mutant;
    reg         started_q = 1'b0;

    ttcm_forward u_original (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .load(load),
        .initial_metric(initial_metric),
        .branch(branch),
        .metric(original),
        .metric_next()
    );

    ttcm_forward_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .load(load),
        .initial_metric(initial_metric),
        .branch(branch),
        .metric(mutant),
        .metric_next()
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
        if (!u_original.metric_stale_q) begin
            assert (original == mutant);
        end
    end

endmodule

module backward_miter (
    input        clk,
    input        rst_n,
    input        enable,
    input        load,
    input [87:0] initial_metric,
    input [63:0] branch
);

    wire [87:0] original;
    wire [87:0] mutant;
    reg         started_q = 1'b0;

    ttcm_backward u_original (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .load(load),
        .initial_metric(initial_metric),
        .branch(branch),
        .metric(original),
        .metric_next(),
        .metric_update()
    );

    ttcm_backward_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .load(load),
        .initial_metric(initial_metric),
        .branch(branch),
        .metric(mutant),
        .metric_next(),
        .metric_update()
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
        if (!u_original.metric_stale_q) begin
            assert (original == mutant);
        end
    end

endmodule
