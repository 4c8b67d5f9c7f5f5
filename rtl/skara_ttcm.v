module skara_ttcm (
    input        clk,
    input        rst_n,
    input        ring_clk,
    input        ring_rst_n,
    input        in_valid,
    output       in_ready,
    input  [5:0] in_i,
    input  [5:0] in_q,
    input        in_start,
    input        in_end,
    output       out_valid,
    input        out_ready,
    output [7:0] out_data,
    input        ring_in,
    output       ring_out,
    input        ring_shift,
    input        ring_update,
    input        scan_en,
    input        test_mode,
    input  [8:0] scan_in,
    output [8:0] scan_out
);

    wire        core_rst_n;
    wire        ring_domain_rst_n;
    wire        count_rst_n;
    wire        config_pending;

    wire        config_request;
    wire [26:0] config_transfer;
    wire        config_acknowledge;
    wire        config_ask;
    wire [26:0] config_data;
    wire        config_valid;
    wire [15:0] dropped_count;
    wire        count_request;
    wire [15:0] count_hold;
    wire        count_acknowledge;

    wire [1:0]  slot_ready;
    wire [26:0] slot_record0;
    wire [26:0] slot_record1;
    wire        frame_take;
    wire        frame_take_slot;
    wire        copy_done;
    wire        copy_done_slot;

    wire        iq_read;
    wire        iq_read_slot;
    wire        iq_read_bank;
    wire [8:0]  iq_read_address;
    wire [15:0] iq_read_data0;
    wire [15:0] iq_read_data1;
    wire        iq_copy_write;
    wire        iq_copy_slot;
    wire [8:0]  iq_copy_address;
    wire [2:0]  iq_copy_data0;
    wire [2:0]  iq_copy_data1;
    wire        ext_read0;
    wire        ext_read1;
    wire        ext_copy_read;
    wire [8:0]  ext_read_address;
    wire [31:0] ext_read_data0;
    wire [31:0] ext_read_data1;
    wire        ext_write0;
    wire        ext_write1;
    wire [8:0]  ext_write_address;
    wire [31:0] ext_write_data;
    wire [31:0] ext_write_mask;

    wire        input_write;
    wire        input_write_slot;
    wire        input_write_bank;
    wire [8:0]  input_write_address;
    wire [11:0] input_write_data;

    wire        output_read;
    wire        output_slot;
    wire        output_bank;
    wire [8:0]  output_address;
    wire        output_read_grant;
    wire [2:0]  output_read_data;
    wire        output_active;
    wire        output_done;

    // scan chains are stitched by the flow
    assign scan_out = 9'd0;

    // resets
    ttcm_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    ttcm_reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_domain_rst_n)
    );

    // the ring's reset released in clk, for the core's half of the count handshake
    ttcm_reset_sync u_count_reset (
        .clk(clk),
        .rst_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(count_rst_n)
    );

    // configuration
    ttcm_ring u_ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_domain_rst_n),
        .ring_in(ring_in),
        .ring_shift(ring_shift),
        .ring_update(ring_update),
        .ring_out(ring_out),
        .config_request(config_request),
        .config_transfer(config_transfer),
        .config_pending(config_pending),
        .config_acknowledge(config_acknowledge),
        .config_ask(config_ask),
        .count_request(count_request),
        .count_hold(count_hold),
        .count_acknowledge(count_acknowledge)
    );

    ttcm_config u_config (
        .clk(clk),
        .rst_n(core_rst_n),
        .count_rst_n(count_rst_n),
        .config_request(config_request),
        .config_transfer(config_transfer),
        .config_pending(config_pending),
        .config_acknowledge(config_acknowledge),
        .config_ask(config_ask),
        .config_data(config_data),
        .config_valid(config_valid),
        .dropped_count(dropped_count),
        .count_request(count_request),
        .count_hold(count_hold),
        .count_acknowledge(count_acknowledge)
    );

    // frame flow
    ttcm_input u_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_i(in_i),
        .in_q(in_q),
        .in_start(in_start),
        .in_end(in_end),
        .config_data(config_data),
        .config_valid(config_valid),
        .slot_ready(slot_ready),
        .slot_record0(slot_record0),
        .slot_record1(slot_record1),
        .frame_take(frame_take),
        .frame_take_slot(frame_take_slot),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .output_active(output_active),
        .output_slot(output_slot),
        .output_bank(output_bank),
        .output_address(output_address),
        .output_done(output_done),
        .write(input_write),
        .write_slot(input_write_slot),
        .write_bank(input_write_bank),
        .write_address(input_write_address),
        .write_data(input_write_data),
        .dropped_count(dropped_count)
    );

    ttcm_core u_core (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .slot_ready(slot_ready),
        .slot_record0(slot_record0),
        .slot_record1(slot_record1),
        .frame_take(frame_take),
        .frame_take_slot(frame_take_slot),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .iq_read(iq_read),
        .iq_read_slot(iq_read_slot),
        .iq_read_bank(iq_read_bank),
        .iq_read_address(iq_read_address),
        .iq_read_data0(iq_read_data0),
        .iq_read_data1(iq_read_data1),
        .iq_copy_write(iq_copy_write),
        .iq_copy_slot(iq_copy_slot),
        .iq_copy_address(iq_copy_address),
        .iq_copy_data0(iq_copy_data0),
        .iq_copy_data1(iq_copy_data1),
        .ext_read0(ext_read0),
        .ext_read1(ext_read1),
        .ext_copy_read(ext_copy_read),
        .ext_read_address(ext_read_address),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .ext_write0(ext_write0),
        .ext_write1(ext_write1),
        .ext_write_address(ext_write_address),
        .ext_write_data(ext_write_data),
        .ext_write_mask(ext_write_mask)
    );

    ttcm_output u_output (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .copy_done(copy_done),
        .copy_done_slot(copy_done_slot),
        .slot_format0(slot_record0[5:0]),
        .slot_format1(slot_record1[5:0]),
        .read(output_read),
        .read_slot(output_slot),
        .read_bank(output_bank),
        .read_address(output_address),
        .read_grant(output_read_grant),
        .read_data(output_read_data),
        .active(output_active),
        .done(output_done),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data)
    );

    // i/q and extrinsic memories
    ttcm_memory u_memory (
        .clk(clk),
        .rst_n(core_rst_n),
        .iq_read(iq_read),
        .iq_read_slot(iq_read_slot),
        .iq_read_bank(iq_read_bank),
        .iq_read_address(iq_read_address),
        .iq_read_data0(iq_read_data0),
        .iq_read_data1(iq_read_data1),
        .iq_copy_write(iq_copy_write),
        .iq_copy_slot(iq_copy_slot),
        .iq_copy_address(iq_copy_address),
        .iq_copy_data0(iq_copy_data0),
        .iq_copy_data1(iq_copy_data1),
        .input_write(input_write),
        .input_write_slot(input_write_slot),
        .input_write_bank(input_write_bank),
        .input_write_address(input_write_address),
        .input_write_data(input_write_data),
        .output_read(output_read),
        .output_read_slot(output_slot),
        .output_read_bank(output_bank),
        .output_read_address(output_address),
        .output_read_grant(output_read_grant),
        .output_read_data(output_read_data),
        .ext_read0(ext_read0),
        .ext_read1(ext_read1),
        .ext_copy_read(ext_copy_read),
        .ext_read_address(ext_read_address),
        .ext_read_data0(ext_read_data0),
        .ext_read_data1(ext_read_data1),
        .ext_write0(ext_write0),
        .ext_write1(ext_write1),
        .ext_write_address(ext_write_address),
        .ext_write_data(ext_write_data),
        .ext_write_mask(ext_write_mask)
    );

endmodule
