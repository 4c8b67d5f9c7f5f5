module ttcm_window (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         write,
    input         read,
    input  [3:0]  next_offset,
    input         next_direction,
    input  [87:0] write_data,
    output [87:0] read_data,
    output [87:0] read_next
);

    wire [3:0]  next_row;
    wire [87:0] stored [0:15];
    reg  [15:0] row_q;
    reg  [87:0] selected;
    reg  [87:0] read_q;
    integer     i;

    // a window is written in one direction and overwritten in the other while it is read back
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
            wire        gated_clk;
            reg  [87:0] metric_q;

            ttcm_clock_gate u_gate (
                .clk(clk),
                .enable(write & row_q[r]),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    metric_q <= 88'd0;
                end else begin
                    metric_q <= write_data;
                end
            end

            assign stored[r] = metric_q;
        end
    endgenerate

    always @* begin
        selected = 88'd0;
        for (i = 0; i < 16; i = i + 1) begin
            selected = selected | ({88{row_q[i]}} & stored[i]);
        end
    end

    // read before the write of the same row takes effect
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 88'd0;
        end else if (read) begin
            read_q <= selected;
        end
    end

    assign read_data = read_q;
    assign read_next = selected;

endmodule
