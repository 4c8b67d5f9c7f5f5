module ttcm_symbol_metric (
    input         clk,
    input         mode,
    input  [11:0] iq,
    input  [20:0] apriori,
    input         own,
    output [63:0] branch,
    output [7:0]  cbest,
    output [26:0] prior
);

    reg  [59:0]  square_i;
    reg  [59:0]  square_q;
    reg  [59:0]  square_i_q;
    reg  [59:0]  square_q_q;
    reg  [20:0]  apriori_1_q;
    reg          own_1_q;
    reg  [63:0]  channel;
    reg  [7:0]   better;
    reg  [63:0]  channel_q;
    reg  [7:0]   cbest_2_q;
    reg  [20:0]  apriori_2_q;
    reg          own_2_q;
    reg  [7:0]   systematic_zero;
    reg  [5:0]   point0;
    reg  [5:0]   point1;
    reg  [63:0]  metric;
    reg  [26:0]  difference;
    reg  [63:0]  branch_q;
    reg  [7:0]   cbest_q;
    reg  [26:0]  prior_q;
    reg  [6:0]   offset;
    reg  [6:0]   distance_i;
    reg  [6:0]   distance_q;
    reg  [5:0]   magnitude_i;
    reg  [5:0]   magnitude_q;
    reg  [11:0]  square_c0_i;
    reg  [11:0]  square_c0_q;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [12:0]  distance_c0;
    reg  [12:0]  distance_c1;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]   metric_c0;
    reg  [7:0]   metric_c1;
    reg  [7:0]   channel_a;
    reg  [7:0]   channel_b;
    reg  [7:0]   systematic_u;
    reg  [7:0]   sum;
    reg  [8:0]   prior_sum;
    reg  [8:0]   extrinsic;
    integer      k;
    integer      label;
    integer      u;
    integer      parity;

    // axis offset k: 24, 17 or 8, 0 or -8, -17, -24
    function [6:0] axis_offset;
        input       qam;
        input [2:0] index;
        begin
            case (index)
                3'd0: axis_offset = 7'd24;
                3'd1: axis_offset = qam ? 7'd8 : 7'd17;
                3'd2: axis_offset = qam ? -7'sd8 : 7'd0;
                3'd3: axis_offset = -7'sd17;
                default: axis_offset = -7'sd24;
            endcase
        end
    endfunction

    // axis offsets of a label: point c = 0 in 16qam, the only point in 8psk
    function [5:0] first_point;
        input       qam;
        input [2:0] label_index;
        begin
            case ({qam, label_index})
                4'b0000: first_point = {3'd0, 3'd2};
                4'b0001: first_point = {3'd1, 3'd1};
                4'b0010: first_point = {3'd2, 3'd0};
                4'b0011: first_point = {3'd3, 3'd1};
                4'b0100: first_point = {3'd4, 3'd2};
                4'b0101: first_point = {3'd3, 3'd3};
                4'b0110: first_point = {3'd2, 3'd4};
                4'b0111: first_point = {3'd1, 3'd3};
                4'b1000: first_point = {3'd4, 3'd4};
                4'b1001: first_point = {3'd1, 3'd0};
                4'b1010: first_point = {3'd2, 3'd2};
                4'b1011: first_point = {3'd0, 3'd4};
                4'b1100: first_point = {3'd4, 3'd1};
                4'b1101: first_point = {3'd1, 3'd2};
                4'b1110: first_point = {3'd2, 3'd0};
                default: first_point = {3'd0, 3'd1};
            endcase
        end
    endfunction

    // 16qam point c = 1 of a label
    function [5:0] second_point;
        input [2:0] label_index;
        begin
            case (label_index)
                3'd0: second_point = {3'd1, 3'd1};
                3'd1: second_point = {3'd4, 3'd2};
                3'd2: second_point = {3'd0, 3'd0};
                3'd3: second_point = {3'd2, 3'd1};
                3'd4: second_point = {3'd1, 3'd4};
                3'd5: second_point = {3'd4, 3'd0};
                3'd6: second_point = {3'd0, 3'd2};
                default: second_point = {3'd2, 3'd4};
            endcase
        end
    endfunction

    // max(0, 128 - floor(d2 / 16)) from floor(d2 / 16)
    function [7:0] point_metric;
        input [8:0] scaled;
        begin
            if (scaled[8:7] != 2'd0) begin
                point_metric = 8'd0;
            end else begin
                point_metric = 8'd128 - {1'b0, scaled[6:0]};
            end
        end
    endfunction

    // stage 1: squared distances along each axis
    always @* begin
        for (k = 0; k < 5; k = k + 1) begin
            offset = axis_offset(mode, k[2:0]);
            distance_i = {iq[5], iq[5:0]} - offset;
            distance_q = {iq[11], iq[11:6]} - offset;
            magnitude_i = distance_i[6] ? 6'd0 - distance_i[5:0] : distance_i[5:0];
            magnitude_q = distance_q[6] ? 6'd0 - distance_q[5:0] : distance_q[5:0];
            square_i[12 * k +: 12] = {6'd0, magnitude_i} * {6'd0, magnitude_i};
            square_q[12 * k +: 12] = {6'd0, magnitude_q} * {6'd0, magnitude_q};
        end
    end

    always @(posedge clk) begin
        square_i_q <= square_i;
        square_q_q <= square_q;
        apriori_1_q <= apriori;
        own_1_q <= own;
    end

    // stage 2: channel metric of each label, the better point in 16qam
    always @* begin
        for (label = 0; label < 8; label = label + 1) begin
            point0 = first_point(mode, label[2:0]);
            point1 = second_point(label[2:0]);
            square_c0_i = square_i_q[12 * point0[5:3] +: 12];
            square_c0_q = square_q_q[12 * point0[2:0] +: 12];
            distance_c0 = {1'b0, square_c0_i} + {1'b0, square_c0_q};
            distance_c1 = {1'b0, square_i_q[12 * point1[5:3] +: 12]} + {1'b0, square_q_q[12 * point1[2:0] +: 12]};
            metric_c0 = point_metric(distance_c0[12:4]);
            metric_c1 = mode ? point_metric(distance_c1[12:4]) : 8'd0;
            better[label] = metric_c1 > metric_c0;
            channel[8 * label +: 8] = better[label] ? metric_c1 : metric_c0;
        end
    end

    always @(posedge clk) begin
        channel_q <= channel;
        cbest_2_q <= better;
        apriori_2_q <= apriori_1_q;
        own_2_q <= own_1_q;
    end

    // stage 3: branch metrics g(A, u) = ch + 64 + La(u), and La(u) + sys(u) - sys(0)
    always @* begin
        systematic_zero = channel_q[15:8] > channel_q[7:0] ? channel_q[15:8] : channel_q[7:0];
        for (u = 0; u < 4; u = u + 1) begin
            channel_a = channel_q[8 * (2 * u) +: 8];
            channel_b = channel_q[8 * (2 * u + 1) +: 8];
            systematic_u = channel_b > channel_a ? channel_b : channel_a;
            if (u == 0) begin
                extrinsic = 9'd0;
            end else begin
                extrinsic = {{2{apriori_2_q[7 * (u - 1) + 6]}}, apriori_2_q[7 * (u - 1) +: 7]};
            end

            // the sum lies in 0 to 255, so eight bits are exact
            for (parity = 0; parity < 2; parity = parity + 1) begin
                sum = (own_2_q ? channel_q[8 * (2 * u + parity) +: 8] : systematic_u) + 8'd64 + extrinsic[7:0];
                metric[8 * (4 * parity + u) +: 8] = sum;
            end
            if (u != 0) begin
                prior_sum = extrinsic + {1'b0, systematic_u} - {1'b0, systematic_zero};
                difference[9 * (u - 1) +: 9] = prior_sum;
            end
        end
    end

    always @(posedge clk) begin
        branch_q <= metric;
        cbest_q <= cbest_2_q;
        prior_q <= difference;
    end

    assign branch = branch_q;
    assign cbest = cbest_q;
    assign prior = prior_q;

endmodule
