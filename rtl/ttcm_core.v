module ttcm_core (
    input         clk,
    input         rst_n,
    input         scan_en,

    // frames from the input unit
    input  [1:0]  slot_ready,
    input  [26:0] slot_record0,
    input  [26:0] slot_record1,
    output        frame_take,
    output        frame_take_slot,

    // to the output unit
    output        copy_done,
    output        copy_done_slot,

    // i/q memory
    output        iq_read,
    output        iq_read_slot,
    output        iq_read_bank,
    output [8:0]  iq_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] iq_read_data0,
    input  [15:0] iq_read_data1,
    /* verilator lint_on UNUSEDSIGNAL */
    output        iq_copy_write,
    output        iq_copy_slot,
    output [8:0]  iq_copy_address,
    output [2:0]  iq_copy_data0,
    output [2:0]  iq_copy_data1,

    // extrinsic banks
    output        ext_read0,
    output        ext_read1,
    output        ext_copy_read,
    output [8:0]  ext_read_address,
    input  [31:0] ext_read_data0,
    input  [31:0] ext_read_data1,
    output        ext_write0,
    output        ext_write1,
    output [8:0]  ext_write_address,
    output [31:0] ext_write_data,
    output [31:0] ext_write_mask
);

    wire        copy_start;
    wire        copy_slot;
    wire [4:0]  copy_windows;
    wire        copy_reading;
    wire [8:0]  copy_address;
    wire        permute_setup;
    wire [4:0]  permute_windows;
    wire [9:0]  permute_f1;
    wire [9:0]  permute_f2;
    wire        permute_prepare;
    wire        permute_advance;
    wire        permute_window_end;
    wire        permute_capture_previous;
    wire        permute_capture_last;
    wire [8:0]  permute_address;
    wire        permute_bank;
    wire        frame_start;
    wire        frame_mode;
    wire        half_advance;
    wire        ascending;
    wire        decide;
    wire        uncoded_write;
    wire        read_select;
    wire        forward_valid;
    wire        backward_valid;
    wire [3:0]  next_offset;
    wire        next_direction;
    wire        forward_first;
    wire        forward_last;
    wire        backward_first;
    wire        backward_last;
    wire        address_push;
    wire        address_pop;
    wire [3:0]  address_next_offset;
    wire        address_next_direction;
    wire [8:0]  push_address;
    wire        push_bank;
    wire        result_valid;
    wire [38:0] result_difference;
    wire [1:0]  result_decision;
    wire        result_decided_c;
    wire [3:0]  result_uncoded;
    wire [10:0] result_spare;
    wire        result_own;
    wire        result_first;

    ttcm_control u_control (
        .clk(clk),
        .rst_n(rst_n),
        .slot_ready(slot_ready),
        .slot_record0(slot_record0),
        .slot_record1(slot_record1),
        .frame_take(frame_take),
        .frame_take_slot(frame_take_slot),
        .copy_start(copy_start),
        .copy_slot(copy_slot),
        .copy_windows(copy_windows),
        .copy_reading(copy_reading),
        .copy_address(copy_address),
        .permute_setup(permute_setup),
        .permute_windows(permute_windows),
        .permute_f1(permute_f1),
        .permute_f2(permute_f2),
        .permute_prepare(permute_prepare),
        .permute_advance(permute_advance),
        .permute_window_end(permute_window_end),
        .permute_capture_previous(permute_capture_previous),
        .permute_capture_last(permute_capture_last),
        .permute_address(permute_address),
        .permute_bank(permute_bank),
        .iq_read(iq_read),
        .iq_read_slot(iq_read_slot),
        .iq_read_bank(iq_read_bank),
        .iq_read_address(iq_read_address),
        .ext_read0(ext_read0),
        .ext_read1(ext_read1),
        .ext_copy_read(ext_copy_read),
        .ext_read_address(ext_read_address),
        .frame_start(frame_start),
        .frame_mode(frame_mode),
        .half_advance(half_advance),
        .ascending(ascending),
        .decide(decide),
        .uncoded_write(uncoded_write),
        .read_select(read_select),
        .forward_valid(forward_valid),
        .backward_valid(backward_valid),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .forward_first(forward_first),
        .forward_last(forward_last),
        .backward_first(backward_first),
        .backward_last(backward_last),
        .address_push(address_push),
        .address_pop(address_pop),
        .address_next_offset(address_next_offset),
        .address_next_direction(address_next_direction),
        .push_address(push_address),
        .push_bank(push_bank)
    );

    ttcm_permute u_permute (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .setup(permute_setup),
        .windows(permute_windows),
        .f1(permute_f1),
        .f2(permute_f2),
        .prepare(permute_prepare),
        .ascending(ascending),
        .advance(permute_advance),
        .window_end(permute_window_end),
        .capture_previous(permute_capture_previous),
        .capture_last(permute_capture_last),
        .address(permute_address),
        .bank(permute_bank)
    );

    ttcm_engine u_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .frame_mode(frame_mode),
        .half_advance(half_advance),
        .read_select(read_select),
        .iq_data0(iq_read_data0[11:0]),
        .iq_data1(iq_read_data1[11:0]),
        .ext_data0(ext_read_data0),
        .ext_data1(ext_read_data1),
        .forward_valid(forward_valid),
        .backward_valid(backward_valid),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .forward_first(forward_first),
        .forward_last(forward_last),
        .backward_first(backward_first),
        .backward_last(backward_last),
        .result_valid(result_valid),
        .result_difference(result_difference),
        .result_decision(result_decision),
        .result_decided_c(result_decided_c),
        .result_uncoded(result_uncoded),
        .result_spare(result_spare),
        .result_own(result_own),
        .result_first(result_first)
    );

    ttcm_exchange u_exchange (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ascending(ascending),
        .decide(decide),
        .uncoded_write(uncoded_write),
        .address_push(address_push),
        .address_pop(address_pop),
        .next_offset(address_next_offset),
        .next_direction(address_next_direction),
        .push_address(push_address),
        .push_bank(push_bank),
        .valid(result_valid),
        .difference(result_difference),
        .decision(result_decision),
        .decided_c(result_decided_c),
        .uncoded(result_uncoded),
        .spare(result_spare),
        .own(result_own),
        .first(result_first),
        .ext_write0(ext_write0),
        .ext_write1(ext_write1),
        .ext_write_address(ext_write_address),
        .ext_write_data(ext_write_data),
        .ext_write_mask(ext_write_mask)
    );

    ttcm_copy u_copy (
        .clk(clk),
        .rst_n(rst_n),
        .start(copy_start),
        .slot(copy_slot),
        .windows(copy_windows),
        .reading(copy_reading),
        .read_address(copy_address),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .iq_copy_write(iq_copy_write),
        .iq_copy_slot(iq_copy_slot),
        .iq_copy_address(iq_copy_address),
        .iq_copy_data0(iq_copy_data0),
        .iq_copy_data1(iq_copy_data1),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot)
    );

endmodule
