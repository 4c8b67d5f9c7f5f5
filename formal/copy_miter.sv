module copy_miter (
    input        clk,
    input        rst_n,
    input        start,
    input        slot,
    input [4:0]  windows,
    input [31:0] ext_read_data0,
    input [31:0] ext_read_data1
);

    wire [28:0] original;
    wire [28:0] mutant;
    reg         started_q = 1'b0;

    ttcm_copy u_original (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .slot(slot),
        .windows(windows),
        .reading(original[0]),
        .read_address(original[9:1]),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .iq_copy_write(original[10]),
        .iq_copy_slot(original[11]),
        .iq_copy_address(original[20:12]),
        .iq_copy_data0(original[23:21]),
        .iq_copy_data1(original[26:24]),
        .copy_done(original[27]),
        .copy_done_slot(original[28])
    );

    ttcm_copy_mutant u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .slot(slot),
        .windows(windows),
        .reading(mutant[0]),
        .read_address(mutant[9:1]),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .iq_copy_write(mutant[10]),
        .iq_copy_slot(mutant[11]),
        .iq_copy_address(mutant[20:12]),
        .iq_copy_data0(mutant[23:21]),
        .iq_copy_data1(mutant[26:24]),
        .copy_done(mutant[27]),
        .copy_done_slot(mutant[28])
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
        assert (original == mutant);
    end

endmodule
