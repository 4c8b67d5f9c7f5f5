module ttcm_symbol_metric (
    input         clk,
    input         rst_n,
    input         mode_load,
    input         mode_next,
    input  [11:0] iq,
    input  [20:0] apriori,
    input         own,
    output [63:0] branch,
    output [7:0]  cbest,
    output [26:0] prior
);

    reg          mode_q;
    reg  [39:0]  high_i;
    reg  [39:0]  high_q;
    reg  [4:0]   odd_i;
    reg  [4:0]   odd_q;
    reg  [39:0]  high_i_q;
    reg  [39:0]  high_q_q;
    reg  [4:0]   odd_i_q;
    reg  [4:0]   odd_q_q;
    reg  [20:0]  apriori_1_q;
    reg          own_1_q;
    reg  [63:0]  label_distance;
    reg  [7:0]   better;
    reg  [63:0]  label_distance_q;
    reg  [7:0]   cbest_2_q;
    reg  [20:0]  apriori_2_q;
    reg          own_2_q;
    reg  [7:0]   nearest_zero;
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
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [11:0]  square_i;
    reg  [11:0]  square_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]   scaled_c0;
    reg  [8:0]   scaled_c1;
    reg  [8:0]   scaled;
    reg  [7:0]   distance_a;
    reg  [7:0]   distance_b;
    reg  [7:0]   nearest_u;
    reg  [7:0]   base;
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

    // mode of the frame, one register per unit so that its wide fanout stays local
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= 1'b0;
        end else if (mode_load) begin
            mode_q <= mode_next;
        end
    end

    // stage 1: squared distances along each axis, kept as floor(e^2 / 16). The low four bits of
    // e^2 are 9 when e is 3 or 5 modulo 8 and 0, 1 or 4 otherwise, so floor(d2 / 16) is the sum of
    // the two axes' high parts plus one exactly when both axes are odd in that sense.
    always @* begin
        for (k = 0; k < 5; k = k + 1) begin
            offset = axis_offset(mode_q, k[2:0]);
            distance_i = {iq[5], iq[5:0]} - offset;
            distance_q = {iq[11], iq[11:6]} - offset;
            magnitude_i = distance_i[6] ? 6'd0 - distance_i[5:0] : distance_i[5:0];
            magnitude_q = distance_q[6] ? 6'd0 - distance_q[5:0] : distance_q[5:0];
            square_i = {6'd0, magnitude_i} * {6'd0, magnitude_i};
            square_q = {6'd0, magnitude_q} * {6'd0, magnitude_q};
            high_i[8 * k +: 8] = square_i[11:4];
            high_q[8 * k +: 8] = square_q[11:4];
            odd_i[k] = distance_i[0] & (distance_i[1] ^ distance_i[2]);
            odd_q[k] = distance_q[0] & (distance_q[1] ^ distance_q[2]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_i_q <= 40'd0;
            high_q_q <= 40'd0;
            odd_i_q <= 5'd0;
            odd_q_q <= 5'd0;
            apriori_1_q <= 21'd0;
            own_1_q <= 1'b0;
        end else begin
            high_i_q <= high_i;
            high_q_q <= high_q;
            odd_i_q <= odd_i;
            odd_q_q <= odd_q;
            apriori_1_q <= apriori;
            own_1_q <= own;
        end
    end

    // stage 2: floor(d2 / 16) of each label clamped to 128, so that ch = 128 - distance, and the
    // better point in 16qam
    always @* begin
        for (label = 0; label < 8; label = label + 1) begin
            point0 = first_point(mode_q, label[2:0]);
            point1 = second_point(label[2:0]);
            scaled_c0 = {1'b0, high_i_q[8 * point0[5:3] +: 8]} + {1'b0, high_q_q[8 * point0[2:0] +: 8]}
                      + {8'd0, odd_i_q[point0[5:3]] & odd_q_q[point0[2:0]]};
            scaled_c1 = {1'b0, high_i_q[8 * point1[5:3] +: 8]} + {1'b0, high_q_q[8 * point1[2:0] +: 8]}
                      + {8'd0, odd_i_q[point1[5:3]] & odd_q_q[point1[2:0]]};

            // the second point wins only with a smaller distance that still gives a metric above 0
            better[label] = mode_q & (scaled_c1 < scaled_c0) & (scaled_c1[8:7] == 2'd0);
            scaled = better[label] ? scaled_c1 : scaled_c0;
            label_distance[8 * label +: 8] = scaled[8:7] != 2'd0 ? 8'd128 : {1'b0, scaled[6:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_distance_q <= 64'd0;
            cbest_2_q <= 8'd0;
            apriori_2_q <= 21'd0;
            own_2_q <= 1'b0;
        end else begin
            label_distance_q <= label_distance;
            cbest_2_q <= better;
            apriori_2_q <= apriori_1_q;
            own_2_q <= own_1_q;
        end
    end

    // stage 3: branch metrics g(A, u) = ch + 64 + La(u) = 192 + La(u) - distance, and
    // La(u) + sys(u) - sys(0) from the smallest distances of u and of 0
    always @* begin
        nearest_zero = label_distance_q[15:8] < label_distance_q[7:0] ? label_distance_q[15:8] : label_distance_q[7:0];
        for (u = 0; u < 4; u = u + 1) begin
            distance_a = label_distance_q[8 * (2 * u) +: 8];
            distance_b = label_distance_q[8 * (2 * u + 1) +: 8];
            nearest_u = distance_b < distance_a ? distance_b : distance_a;
            if (u == 0) begin
                extrinsic = 9'd0;
            end else begin
                extrinsic = {{2{apriori_2_q[7 * (u - 1) + 6]}}, apriori_2_q[7 * (u - 1) +: 7]};
            end

            // 192 + La(u) lies in 128 to 255 and the metric in 0 to 255, so eight bits are exact
            base = {1'b1, ~extrinsic[6], extrinsic[5:0]};
            for (parity = 0; parity < 2; parity = parity + 1) begin
                metric[8 * (4 * parity + u) +: 8] = base - (own_2_q ? label_distance_q[8 * (2 * u + parity) +: 8] : nearest_u);
            end
            if (u != 0) begin
                difference[9 * (u - 1) +: 9] = extrinsic + {1'b0, nearest_zero} - {1'b0, nearest_u};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_q <= 64'd0;
            cbest_q <= 8'd0;
            prior_q <= 27'd0;
        end else begin
            branch_q <= metric;
            cbest_q <= cbest_2_q;
            prior_q <= difference;
        end
    end

    assign branch = branch_q;
    assign cbest = cbest_q;
    assign prior = prior_q;

endmodule
