module ttcm_backward (
    input         clk,
    input         rst_n,
    input         enable,
    input         load,
    input  [87:0] initial_metric,
    input  [63:0] branch,
    output [87:0] metric,
    output [87:0] metric_next,
    output [87:0] metric_update
);

    reg  [87:0] metric_q;

    // state s = 4A + 2B + C, successor of s for u is 4(B ^ u0) + 2(C ^ u1) + A
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : state
            localparam A = s / 4;
            localparam B = (s / 2) % 2;
            localparam C = s % 2;
            localparam S0 = 4 * B + 2 * C + A;
            localparam S1 = 4 * (1 - B) + 2 * C + A;
            localparam S2 = 4 * B + 2 * (1 - C) + A;
            localparam S3 = 4 * (1 - B) + 2 * (1 - C) + A;

            ttcm_acs u_acs (
                .metric0(metric_q[11 * S0 +: 11]),
                .metric1(metric_q[11 * S1 +: 11]),
                .metric2(metric_q[11 * S2 +: 11]),
                .metric3(metric_q[11 * S3 +: 11]),
                .branch0(branch[8 * (4 * A + 0) +: 8]),
                .branch1(branch[8 * (4 * A + 1) +: 8]),
                .branch2(branch[8 * (4 * A + 2) +: 8]),
                .branch3(branch[8 * (4 * A + 3) +: 8]),
                .result(metric_next[11 * s +: 11])
            );
        end
    endgenerate

    assign metric_update = load ? initial_metric : metric_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_q <= 88'd0;
        end else if (load | enable) begin
            metric_q <= metric_update;
        end
    end

    assign metric = metric_q;

endmodule
