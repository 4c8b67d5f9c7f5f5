module ttcm_iq_ram (
    input         clk,
    input         rst_n,
    input         enable,
    input         write,
    input  [8:0]  address,
    input  [15:0] write_data,
    input  [15:0] write_mask,
    output [15:0] read_data
);

    reg        enable_q;
    reg        write_q;
    reg [8:0]  address_q;
    reg [15:0] write_data_q;
    reg [15:0] write_mask_q;
    reg        read_pending_q;
    reg [15:0] capture_q;
    wire [15:0] sram_data;

    // request registers beside the macro pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 9'd0;
            write_data_q <= 16'd0;
            write_mask_q <= 16'd0;
        end else begin
            enable_q <= enable;
            write_q <= enable & write;
            address_q <= address;
            write_data_q <= write_data;
            write_mask_q <= write_mask;
        end
    end

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(sram_data),
        .A_BM(write_mask_q),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(16'd0),
        .A_BIST_BM(16'd0)
    );

    // read capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_q <= 1'b0;
            capture_q <= 16'd0;
        end else begin
            read_pending_q <= enable_q & ~write_q;
            if (read_pending_q) begin
                capture_q <= sram_data;
            end
        end
    end

    assign read_data = capture_q;

endmodule
