module ttcm_permute (
    input        clk,
    input        rst_n,
    input        scan_en,

    // frame coefficients, reduced modulo N after setup
    input        setup,
    input  [4:0] windows,
    input  [9:0] f1,
    input  [9:0] f2,

    // stepping
    input        prepare,
    input        ascending,
    input        advance,
    input        window_end,
    input        capture_previous,
    input        capture_last,

    output [8:0] address,
    output       bank
);

    reg  [10:0] modulus_q;
    reg  [3:0]  setup_count_q;
    reg  [9:0]  first_delta_q;
    reg  [9:0]  double_q;
    reg  [9:0]  step_increment_q;
    reg  [9:0]  window_increment_q;
    reg  [9:0]  span_increment_q;
    reg  [9:0]  index_q;
    reg  [9:0]  delta_q;
    reg  [9:0]  window_index_q;
    reg  [9:0]  window_delta_q;
    reg  [9:0]  window_span_q;
    reg  [9:0]  previous_index_q;
    reg  [9:0]  last_index_q;
    reg  [9:0]  last_delta_q;
    reg  [9:0]  last_span_q;
    wire [13:0] multiple;
    wire [9:0]  next_index;
    wire [9:0]  next_delta;
    wire [9:0]  window_start;
    wire [9:0]  window_delta;
    wire [9:0]  window_span;
    wire [9:0]  last_span;
    wire [9:0]  doubled;
    wire [9:0]  first_sum;

    function automatic [9:0] add_modulo;
        input [9:0]  a;
        input [9:0]  b;
        input [10:0] n;
        reg   [10:0] sum;
        reg   [10:0] reduced;
        begin
            sum = {1'b0, a} + {1'b0, b};
            reduced = sum - n;
            add_modulo = reduced[10] ? sum[9:0] : reduced[9:0];
        end
    endfunction

    // n is taken modulo 1024, which still gives the right result for N = 1024
    function automatic [9:0] subtract_modulo;
        input [9:0]  a;
        input [9:0]  b;
        input [9:0]  n;
        reg   [10:0] difference;
        begin
            difference = {1'b0, a} - {1'b0, b};
            subtract_modulo = difference[10] ? difference[9:0] + n : difference[9:0];
        end
    endfunction

    // setup: f1 and f2 modulo N by subtracting 8N, 4N, 2N and N, then f1 + f2 and
    // 2 f2, 32 f2, 512 f2 modulo N by doubling
    assign multiple = {3'd0, modulus_q} << (3'd4 - setup_count_q[2:0]);
    assign doubled = add_modulo(double_q, double_q, modulus_q);
    assign first_sum = add_modulo(first_delta_q, double_q, modulus_q);

    // setup registers, clocked only through the setup steps
    wire setup_load = setup | (setup_count_q != 4'd0);
    wire setup_clk;

    ttcm_clock_gate u_setup_gate (
        .clk(clk),
        .enable(setup_load),
        .scan_en(scan_en),
        .gated_clk(setup_clk)
    );

    always @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            modulus_q <= 11'd64;
            setup_count_q <= 4'd0;
            first_delta_q <= 10'd0;
            double_q <= 10'd0;
            step_increment_q <= 10'd0;
            window_increment_q <= 10'd0;
            span_increment_q <= 10'd0;
        end else if (setup_load) begin
            if (setup) begin
                modulus_q <= {{1'b0, windows} + 6'd1, 5'd0};
                setup_count_q <= 4'd1;
                first_delta_q <= f1;
                double_q <= f2;
            end else begin
                setup_count_q <= setup_count_q + 4'd1;
                if (setup_count_q <= 4'd4) begin
                    if ({4'd0, first_delta_q} >= multiple) begin
                        first_delta_q <= first_delta_q - multiple[9:0];
                    end
                    if ({4'd0, double_q} >= multiple) begin
                        double_q <= double_q - multiple[9:0];
                    end
                end else if (setup_count_q == 4'd5) begin
                    first_delta_q <= first_sum;
                    double_q <= doubled;
                end else begin
                    double_q <= doubled;
                end
                if (setup_count_q == 4'd5) begin
                    step_increment_q <= doubled;
                end
                if (setup_count_q == 4'd9) begin
                    window_increment_q <= doubled;
                end
                if (setup_count_q == 4'd13) begin
                    span_increment_q <= doubled;
                    setup_count_q <= 4'd0;
                end
            end
        end
    end

    // pi(x + 1) = pi(x) + d(x), d(x + 1) = d(x) + 2 f2; descending windows step back by whole windows
    assign next_index = add_modulo(index_q, delta_q, modulus_q);
    assign next_delta = add_modulo(delta_q, step_increment_q, modulus_q);
    assign window_start = subtract_modulo(window_index_q, window_span_q, modulus_q[9:0]);
    assign window_delta = subtract_modulo(window_delta_q, window_increment_q, modulus_q[9:0]);
    assign window_span = subtract_modulo(window_span_q, span_increment_q, modulus_q[9:0]);
    assign last_span = subtract_modulo(index_q, previous_index_q, modulus_q[9:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= 10'd0;
            delta_q <= 10'd0;
            window_index_q <= 10'd0;
            window_delta_q <= 10'd0;
            window_span_q <= 10'd0;
        end else if (prepare) begin
            index_q <= ascending ? 10'd0 : last_index_q;
            delta_q <= ascending ? first_delta_q : last_delta_q;
            window_index_q <= last_index_q;
            window_delta_q <= last_delta_q;
            window_span_q <= last_span_q;
        end else if (advance) begin
            if (ascending | ~window_end) begin
                index_q <= next_index;
                delta_q <= next_delta;
            end else begin
                index_q <= window_start;
                delta_q <= window_delta;
                window_index_q <= window_start;
                window_delta_q <= window_delta;
                window_span_q <= window_span;
            end
        end
    end

    // start of the last window and the span before it. A descending pass starts from the values
    // that the ascending pass of the same frame captured, and decoder 2 always runs ascending first.
    wire previous_load = advance & ascending & capture_previous;
    wire last_load = advance & ascending & capture_last;
    wire previous_clk;
    wire last_clk;

    ttcm_clock_gate u_previous_gate (
        .clk(clk),
        .enable(previous_load),
        .scan_en(scan_en),
        .gated_clk(previous_clk)
    );

    ttcm_clock_gate u_last_gate (
        .clk(clk),
        .enable(last_load),
        .scan_en(scan_en),
        .gated_clk(last_clk)
    );

    always @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_index_q <= 10'd0;
        end else if (previous_load) begin
            previous_index_q <= index_q;
        end
    end

    always @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index_q <= 10'd0;
            last_delta_q <= 10'd0;
            last_span_q <= 10'd0;
        end else if (last_load) begin
            last_index_q <= index_q;
            last_delta_q <= delta_q;
            last_span_q <= last_span;
        end
    end

    // bank and word of pi(x)
    assign bank = index_q >= modulus_q[10:1];
    assign address = index_q[8:0] - (bank ? modulus_q[9:1] : 9'd0);

endmodule
