// the outputs stay inside, so that only the cone of the assertions is kept
module core_top (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [1:0]  slot_ready,
    input  [26:0] slot_record0,
    input  [26:0] slot_record1,
    input  [15:0] iq_read_data0,
    input  [15:0] iq_read_data1,
    input  [31:0] ext_read_data0,
    input  [31:0] ext_read_data1
);

    reg started_q = 1'b0;

    ttcm_core u_core (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .slot_ready(slot_ready),
        .slot_record0(slot_record0),
        .slot_record1(slot_record1),
        .frame_take(),
        .frame_take_slot(),
        .copy_done(),
        .copy_done_slot(),
        .iq_read(),
        .iq_read_slot(),
        .iq_read_bank(),
        .iq_read_address(),
        .iq_read_data0(iq_read_data0),
        .iq_read_data1(iq_read_data1),
        .iq_copy_write(),
        .iq_copy_slot(),
        .iq_copy_address(),
        .iq_copy_data0(),
        .iq_copy_data1(),
        .ext_read0(),
        .ext_read1(),
        .ext_copy_read(),
        .ext_read_address(),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .ext_write0(),
        .ext_write1(),
        .ext_write_address(),
        .ext_write_data(),
        .ext_write_mask()
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
    end

endmodule
