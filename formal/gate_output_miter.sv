module gate_output_miter (
    input       clk,
    input       rst_n,
    input       scan_en,
    input       copy_done,
    input       copy_done_slot,
    input [5:0] slot_format0,
    input [5:0] slot_format1,
    input       read_grant,
    input [2:0] read_data,
    input       out_ready
);

    wire [22:0] open;
    wire [22:0] gated;
    reg         started_q = 1'b0;

    ttcm_output u_open (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .slot_format0(slot_format0),
        .slot_format1(slot_format1),
        .read_grant(read_grant),
        .read_data(read_data),
        .out_ready(out_ready),
        .read(open[0]),
        .read_slot(open[1]),
        .read_bank(open[2]),
        .read_address(open[11:3]),
        .active(open[12]),
        .done(open[13]),
        .out_valid(open[14]),
        .out_data(open[22:15])
    );

    ttcm_output_gated u_gated (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .slot_format0(slot_format0),
        .slot_format1(slot_format1),
        .read_grant(read_grant),
        .read_data(read_data),
        .out_ready(out_ready),
        .read(gated[0]),
        .read_slot(gated[1]),
        .read_bank(gated[2]),
        .read_address(gated[11:3]),
        .active(gated[12]),
        .done(gated[13]),
        .out_valid(gated[14]),
        .out_data(gated[22:15])
    );

    always @(posedge clk) begin
        started_q <= 1'b1;
    end

    always @* begin
        if (!started_q) begin
            assume (!rst_n);
        end
        assert (open == gated);
    end

`include "ttcm_output_registers.svh"

`ifdef COVER
    // the fifo loads, and the fifo gate holds its clock low
    always @* begin
        assume (!scan_en);
        cover (u_gated.fifo_q[0] != 8'd0);
        cover (u_gated.fifo_q[1] != 8'd0);
        cover (started_q & rst_n & clk & ~u_gated.fifo_clk);
    end
`endif

endmodule
