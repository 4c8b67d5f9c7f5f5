module ttcm_stack #(
    parameter WIDTH = 33
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              push,
    input              pop,
    input  [3:0]       next_offset,
    input              next_direction,
    input  [WIDTH-1:0] push_data,
    output [WIDTH-1:0] pop_data
);

    wire [3:0]       next_row;
    wire [WIDTH-1:0] stored [0:15];
    reg  [15:0]      row_q;
    reg  [WIDTH-1:0] selected;
    reg  [WIDTH-1:0] pop_q;
    integer          i;

    // pushed in one direction, popped in reverse while the next window is pushed in its place
    assign next_row = next_direction ? ~next_offset : next_offset;

    // one-hot row of the coming step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_q <= 16'd1;
        end else begin
            row_q <= 16'd1 << next_row;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : step
            wire             gated_clk;
            reg  [WIDTH-1:0] entry_q;

            ttcm_clock_gate u_gate (
                .clk(clk),
                .enable(push & row_q[r]),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_q <= {WIDTH{1'b0}};
                end else begin
                    entry_q <= push_data;
                end
            end

            assign stored[r] = entry_q;
        end
    endgenerate

    always @* begin
        selected = {WIDTH{1'b0}};
        for (i = 0; i < 16; i = i + 1) begin
            selected = selected | ({WIDTH{row_q[i]}} & stored[i]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_q <= {WIDTH{1'b0}};
        end else if (pop) begin
            pop_q <= selected;
        end
    end

    assign pop_data = pop_q;

endmodule
