module ttcm_ext_ram (
    input         clk,
    input         rst_n,
    input         read,
    input  [8:0]  read_address,
    output [31:0] read_data,
    input         write,
    input  [8:0]  write_address,
    input  [31:0] write_data,
    input  [31:0] write_mask
);

    reg        read_q;
    reg [8:0]  read_address_q;
    reg        write_q;
    reg [8:0]  write_address_q;
    reg [31:0] write_data_q;
    reg [31:0] write_mask_q;
    reg        read_pending_q;
    reg [31:0] capture_q;
    wire [31:0] sram_data;

    // request registers beside the macro pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            read_address_q <= 9'd0;
            write_q <= 1'b0;
            write_address_q <= 9'd0;
            write_data_q <= 32'd0;
            write_mask_q <= 32'd0;
        end else begin
            read_q <= read;
            read_address_q <= read_address;
            write_q <= write;
            write_address_q <= write_address;
            write_data_q <= write_data;
            write_mask_q <= write_mask;
        end
    end

    // port a reads, port b writes
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(read_q),
        .A_WEN(1'b0),
        .A_REN(read_q),
        .A_ADDR(read_address_q),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(sram_data),
        .A_BM(32'd0),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(write_q),
        .B_WEN(write_q),
        .B_REN(1'b0),
        .B_ADDR(write_address_q),
        .B_DIN(write_data_q),
        .B_DLY(1'b1),
        .B_DOUT(),
        .B_BM(write_mask_q),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // read capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_q <= 1'b0;
            capture_q <= 32'd0;
        end else begin
            read_pending_q <= read_q;
            if (read_pending_q) begin
                capture_q <= sram_data;
            end
        end
    end

    assign read_data = capture_q;

endmodule
