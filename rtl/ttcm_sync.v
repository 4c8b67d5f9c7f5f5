module ttcm_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    reg [1:0] sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= {2{RESET_VALUE}};
        end else begin
            sync_q <= {sync_q[0], d};
        end
    end

    assign q = sync_q[1];

endmodule
