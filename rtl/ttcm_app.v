module ttcm_app #(
    parameter TAG_WIDTH = 13
) (
    input                  clk,
    input                  rst_n,
    input                  valid,
    input  [87:0]          alpha,
    input  [87:0]          alpha_copy,
    input  [87:0]          beta,
    input  [63:0]          branch,
    input  [7:0]           cbest,
    input  [26:0]          prior,
    input  [TAG_WIDTH-1:0] tag,
    output                 result_valid,
    output [38:0]          result_difference,
    output [1:0]           result_decision,
    output                 result_decided_c,
    output [3:0]           result_uncoded,
    output [TAG_WIDTH-1:0] result_tag
);

    wire [87:0]          group_max;
    wire [10:0]          reference;
    reg                  valid_a_q;
    reg  [87:0]          group_a_q;
    reg  [10:0]          reference_a_q;
    reg  [63:0]          branch_a_q;
    reg  [7:0]           cbest_a_q;
    reg  [26:0]          prior_a_q;
    reg  [TAG_WIDTH-1:0] tag_a_q;
    reg  [95:0]          rebased;
    reg                  valid_b_q;
    reg  [95:0]          rebased_b_q;
    reg  [7:0]           cbest_b_q;
    reg  [26:0]          prior_b_q;
    reg  [TAG_WIDTH-1:0] tag_b_q;
    reg  [47:0]          maximum;
    reg  [3:0]           decided;
    reg  [38:0]          difference;
    reg  [1:0]           decision;
    reg  [12:0]          best_zero;
    reg  [12:0]          best_u;
    reg  [12:0]          prior_u;
    reg                  valid_c_q;
    reg  [38:0]          difference_c_q;
    reg  [1:0]           decision_c_q;
    reg                  decided_c_q;
    reg  [3:0]           uncoded_c_q;
    reg  [TAG_WIDTH-1:0] tag_c_q;
    wire                 greater10;
    wire                 greater20;
    wire                 greater30;
    wire                 greater21;
    wire                 greater31;
    wire                 greater32;
    reg  [10:0]          offset;
    reg  [11:0]          zero_group;
    reg  [11:0]          one_group;
    reg                  one_wins;
    integer              u;
    integer              group;
    integer              symbol;

    // larger of two metric sums by wrapped difference
    /* verilator lint_off UNUSEDSIGNAL */
    function [10:0] wrapped_max;
        input [10:0] first;
        input [10:0] second;
        reg   [10:0] gap;
        begin
            gap = first - second;
            wrapped_max = gap[10] ? second : first;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // stage a: alpha(s) + beta(s'') maximised over the four states of each parity group by a tree
    // of two-input maxima. The candidates of a group differ by less than 1024, so the wrapped
    // comparison is exact and the tree finds the same maximum as a full comparison.
    genvar p;
    genvar w;
    generate
        for (p = 0; p < 2; p = p + 1) begin : parity
            for (w = 0; w < 4; w = w + 1) begin : input_symbol
                localparam U0 = w % 2;
                localparam U1 = w / 2;
                localparam N0 = 4 * (0 ^ U0) + 2 * (0 ^ U1) + p;
                localparam N1 = 4 * (0 ^ U0) + 2 * (1 ^ U1) + p;
                localparam N2 = 4 * (1 ^ U0) + 2 * (0 ^ U1) + p;
                localparam N3 = 4 * (1 ^ U0) + 2 * (1 ^ U1) + p;

                wire [43:0] alpha_group;
                wire [10:0] sum0;
                wire [10:0] sum1;
                wire [10:0] sum2;
                wire [10:0] sum3;

                // symbols 2 and 3 read alpha from a second copy of the window register, to halve
                // the load on each
                assign alpha_group = (w < 2) ? alpha[44 * p +: 44] : alpha_copy[44 * p +: 44];

                // the four states 4p + 2B + C, listed by B and C
                assign sum0 = alpha_group[10:0] + beta[11 * N0 +: 11];
                assign sum1 = alpha_group[21:11] + beta[11 * N1 +: 11];
                assign sum2 = alpha_group[32:22] + beta[11 * N2 +: 11];
                assign sum3 = alpha_group[43:33] + beta[11 * N3 +: 11];
                assign group_max[11 * (4 * p + w) +: 11] = wrapped_max(wrapped_max(sum0, sum1), wrapped_max(sum2, sum3));
            end
        end
    endgenerate

    assign reference = alpha[10:0] + beta[10:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a_q <= 1'b0;
            group_a_q <= 88'd0;
            reference_a_q <= 11'd0;
            branch_a_q <= 64'd0;
            cbest_a_q <= 8'd0;
            prior_a_q <= 27'd0;
            tag_a_q <= {TAG_WIDTH{1'b0}};
        end else begin
            valid_a_q <= valid;
            group_a_q <= group_max;
            reference_a_q <= reference;
            branch_a_q <= branch;
            cbest_a_q <= cbest;
            prior_a_q <= prior;
            tag_a_q <= tag;
        end
    end

    // stage b: rebase to state 0 and add the branch metric of the group
    always @* begin
        for (group = 0; group < 8; group = group + 1) begin
            offset = group_a_q[11 * group +: 11] - reference_a_q;
            rebased[12 * group +: 12] = {offset[10], offset} + {4'd0, branch_a_q[8 * group +: 8]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_b_q <= 1'b0;
            rebased_b_q <= 96'd0;
            cbest_b_q <= 8'd0;
            prior_b_q <= 27'd0;
            tag_b_q <= {TAG_WIDTH{1'b0}};
        end else begin
            valid_b_q <= valid_a_q;
            rebased_b_q <= rebased;
            cbest_b_q <= cbest_a_q;
            prior_b_q <= prior_a_q;
            tag_b_q <= tag_a_q;
        end
    end

    // stage c: maximum over both groups, the winning parity for the uncoded bit, extrinsic difference
    always @* begin
        for (u = 0; u < 4; u = u + 1) begin
            zero_group = rebased_b_q[12 * u +: 12];
            one_group = rebased_b_q[12 * (4 + u) +: 12];
            one_wins = $signed(one_group) > $signed(zero_group);
            maximum[12 * u +: 12] = one_wins ? one_group : zero_group;
            decided[u] = one_wins ? cbest_b_q[2 * u + 1] : cbest_b_q[2 * u];
        end
    end

    // D(u) = M(u) - M(0) - (La(u) + sys(u) - sys(0))
    always @* begin
        best_zero = {maximum[11], maximum[11:0]};
        for (symbol = 1; symbol < 4; symbol = symbol + 1) begin
            best_u = {maximum[12 * symbol + 11], maximum[12 * symbol +: 12]};
            prior_u = {{4{prior_b_q[9 * (symbol - 1) + 8]}}, prior_b_q[9 * (symbol - 1) +: 9]};
            difference[13 * (symbol - 1) +: 13] = best_u - best_zero - prior_u;
        end
    end

    // hard decision, the smallest u among the largest M(u)
    assign greater10 = $signed(maximum[23:12]) > $signed(maximum[11:0]);
    assign greater20 = $signed(maximum[35:24]) > $signed(maximum[11:0]);
    assign greater30 = $signed(maximum[47:36]) > $signed(maximum[11:0]);
    assign greater21 = $signed(maximum[35:24]) > $signed(maximum[23:12]);
    assign greater31 = $signed(maximum[47:36]) > $signed(maximum[23:12]);
    assign greater32 = $signed(maximum[47:36]) > $signed(maximum[35:24]);

    always @* begin
        if (~greater10 & ~greater20 & ~greater30) begin
            decision = 2'd0;
        end else if (~greater21 & ~greater31) begin
            decision = 2'd1;
        end else if (~greater32) begin
            decision = 2'd2;
        end else begin
            decision = 2'd3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_c_q <= 1'b0;
            difference_c_q <= 39'd0;
            decision_c_q <= 2'd0;
            decided_c_q <= 1'b0;
            uncoded_c_q <= 4'd0;
            tag_c_q <= {TAG_WIDTH{1'b0}};
        end else begin
            valid_c_q <= valid_b_q;
            difference_c_q <= difference;
            decision_c_q <= decision;
            decided_c_q <= decided[decision];
            uncoded_c_q <= decided;
            tag_c_q <= tag_b_q;
        end
    end

    assign result_valid = valid_c_q;
    assign result_difference = difference_c_q;
    assign result_decision = decision_c_q;
    assign result_decided_c = decided_c_q;
    assign result_uncoded = uncoded_c_q;
    assign result_tag = tag_c_q;

endmodule
