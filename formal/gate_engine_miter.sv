module gate_engine_miter (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        frame_start,
    input        frame_mode,
    input        half_advance,
    input        read_select,
    input [11:0] iq_data0,
    input [11:0] iq_data1,
    input [31:0] ext_data0,
    input [31:0] ext_data1,
    input        forward_valid,
    input        backward_valid,
    input [3:0]  next_offset,
    input        next_direction,
    input        forward_first,
    input        forward_last,
    input        backward_first,
    input        backward_last
);

    wire [59:0] open;
    wire [59:0] gated;
    reg         started_q = 1'b0;

    ttcm_engine u_open (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .frame_mode(frame_mode),
        .half_advance(half_advance),
        .read_select(read_select),
        .iq_data0(iq_data0),
        .iq_data1(iq_data1),
        .ext_data0(ext_data0),
        .ext_data1(ext_data1),
        .forward_valid(forward_valid),
        .backward_valid(backward_valid),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .forward_first(forward_first),
        .forward_last(forward_last),
        .backward_first(backward_first),
        .backward_last(backward_last),
        .result_valid(open[0]),
        .result_difference(open[39:1]),
        .result_decision(open[41:40]),
        .result_decided_c(open[42]),
        .result_uncoded(open[46:43]),
        .result_spare(open[57:47]),
        .result_own(open[58]),
        .result_first(open[59])
    );

    ttcm_engine_gated u_gated (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .frame_mode(frame_mode),
        .half_advance(half_advance),
        .read_select(read_select),
        .iq_data0(iq_data0),
        .iq_data1(iq_data1),
        .ext_data0(ext_data0),
        .ext_data1(ext_data1),
        .forward_valid(forward_valid),
        .backward_valid(backward_valid),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .forward_first(forward_first),
        .forward_last(forward_last),
        .backward_first(backward_first),
        .backward_last(backward_last),
        .result_valid(gated[0]),
        .result_difference(gated[39:1]),
        .result_decision(gated[41:40]),
        .result_decided_c(gated[42]),
        .result_uncoded(gated[46:43]),
        .result_spare(gated[57:47]),
        .result_own(gated[58]),
        .result_first(gated[59])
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

`include "ttcm_engine_registers.svh"

`ifdef COVER
    // gated loads and a closed stored gate
    always @* begin
        assume (!scan_en);
        cover (u_gated.collect_q != 88'd0);
        cover (u_gated.last0_q != 88'd0);
        cover (u_gated.last1_q != 88'd0);
        cover (u_gated.stored_q != 88'd0);
        cover (started_q & rst_n & clk & ~u_gated.stored_clk);
    end
`endif

endmodule
