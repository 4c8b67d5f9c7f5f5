module ttcm_window (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         write,
    input         read,
    input  [3:0]  offset,
    input         direction,
    input  [87:0] write_data,
    output [87:0] read_data
);

    wire [3:0]  row;
    wire [87:0] stored [0:15];
    reg  [87:0] read_q;

    // a window is written in one direction and overwritten in the other while it is read back
    assign row = direction ? ~offset : offset;

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : step
            wire        gated_clk;
            reg  [87:0] metric_q;

            ttcm_clock_gate u_gate (
                .clk(clk),
                .enable(write & (row == r)),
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

    // read before the write of the same row takes effect
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 88'd0;
        end else if (read) begin
            read_q <= stored[row];
        end
    end

    assign read_data = read_q;

endmodule
