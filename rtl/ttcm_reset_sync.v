module ttcm_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_n_out
);

    reg [1:0] sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= 2'b00;
        end else begin
            sync_q <= {sync_q[0], 1'b1};
        end
    end

    // scan shift takes the reset from the port
    assign rst_n_out = test_mode ? rst_n : sync_q[1];

endmodule
