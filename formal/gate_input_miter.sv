module gate_input_miter (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        in_valid,
    input [5:0]  in_i,
    input [5:0]  in_q,
    input        in_start,
    input        in_end,
    input [26:0] config_data,
    input        config_valid,
    input        frame_take,
    input        frame_take_slot,
    input        copy_done,
    input        copy_done_slot,
    input        output_active,
    input        output_slot,
    input        output_bank,
    input [8:0]  output_address,
    input        output_done
);

    wire [96:0] open;
    wire [96:0] gated;
    reg         started_q = 1'b0;

    ttcm_input u_open (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_i(in_i),
        .in_q(in_q),
        .in_start(in_start),
        .in_end(in_end),
        .config_data(config_data),
        .config_valid(config_valid),
        .frame_take(frame_take),
        .frame_take_slot(frame_take_slot),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .output_active(output_active),
        .output_slot(output_slot),
        .output_bank(output_bank),
        .output_address(output_address),
        .output_done(output_done),
        .in_ready(open[0]),
        .slot_ready(open[2:1]),
        .slot_record0(open[29:3]),
        .slot_record1(open[56:30]),
        .write(open[57]),
        .write_slot(open[58]),
        .write_bank(open[59]),
        .write_address(open[68:60]),
        .write_data(open[80:69]),
        .dropped_count(open[96:81])
    );

    ttcm_input_gated u_gated (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_i(in_i),
        .in_q(in_q),
        .in_start(in_start),
        .in_end(in_end),
        .config_data(config_data),
        .config_valid(config_valid),
        .frame_take(frame_take),
        .frame_take_slot(frame_take_slot),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .output_active(output_active),
        .output_slot(output_slot),
        .output_bank(output_bank),
        .output_address(output_address),
        .output_done(output_done),
        .in_ready(gated[0]),
        .slot_ready(gated[2:1]),
        .slot_record0(gated[29:3]),
        .slot_record1(gated[56:30]),
        .write(gated[57]),
        .write_slot(gated[58]),
        .write_bank(gated[59]),
        .write_address(gated[68:60]),
        .write_data(gated[80:69]),
        .dropped_count(gated[96:81])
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

`include "ttcm_input_registers.svh"

`ifdef COVER
    // gated loads and closed record gates. record1_q is left out, because it loads only after a
    // whole frame of 64 symbols, far beyond the cover depth.
    always @* begin
        assume (!scan_en);
        cover (u_gated.start_config_q != 27'd0);
        cover (u_gated.buffer_q[1] != 14'd0);
        cover (u_gated.record0_q != 27'd0);
        cover (started_q & rst_n & clk & ~u_gated.record0_clk & ~u_gated.record1_clk);
    end
`endif

endmodule
