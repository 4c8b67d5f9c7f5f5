module ttcm_forward (
    input         clk,
    input         rst_n,
    input         enable,
    input         load,
    input  [87:0] initial_metric,
    input  [63:0] branch,
    output [87:0] metric,
    output [87:0] metric_next
);

    reg  [87:0] metric_q;

    // state s = 4A + 2B + C, predecessor of s for u is 4C + 2(A ^ u0) + (B ^ u1)
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : state
            localparam A = s / 4;
            localparam B = (s / 2) % 2;
            localparam C = s % 2;
            localparam P0 = 4 * C + 2 * A + B;
            localparam P1 = 4 * C + 2 * (1 - A) + B;
            localparam P2 = 4 * C + 2 * A + (1 - B);
            localparam P3 = 4 * C + 2 * (1 - A) + (1 - B);

            // every predecessor of s has parity bit C
            ttcm_acs u_acs (
                .metric0(metric_q[11 * P0 +: 11]),
                .metric1(metric_q[11 * P1 +: 11]),
                .metric2(metric_q[11 * P2 +: 11]),
                .metric3(metric_q[11 * P3 +: 11]),
                .branch0(branch[8 * (4 * C + 0) +: 8]),
                .branch1(branch[8 * (4 * C + 1) +: 8]),
                .branch2(branch[8 * (4 * C + 2) +: 8]),
                .branch3(branch[8 * (4 * C + 3) +: 8]),
                .result(metric_next[11 * s +: 11])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_q <= 88'd0;
        end else if (load) begin
            metric_q <= initial_metric;
        end else if (enable) begin
            metric_q <= metric_next;
        end
    end

    assign metric = metric_q;

endmodule
