module ttcm_input (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             in_valid,
    output            in_ready,
    input      [5:0]  in_i,
    input      [5:0]  in_q,
    input             in_start,
    input             in_end,

    input      [26:0] config_data,
    input             config_valid,

    output     [1:0]  slot_ready,
    output     [26:0] slot_record0,
    output     [26:0] slot_record1,
    input             frame_take,
    input             frame_take_slot,
    input             copy_done,
    input             copy_done_slot,

    input             output_active,
    input             output_slot,
    input             output_bank,
    input      [8:0]  output_address,
    input             output_done,

    output reg        write,
    output reg        write_slot,
    output reg        write_bank,
    output reg [8:0]  write_address,
    output reg [11:0] write_data,

    output reg [15:0] dropped_count
);

    reg        in_ready_q;
    reg        port_valid_q;
    reg [13:0] port_symbol_q;
    reg [26:0] start_config_q;
    reg [13:0] buffer_q [0:3];
    reg [2:0]  buffer_write_q;
    reg [2:0]  buffer_read_q;
    reg        open_q;
    reg        open_slot_q;
    reg        fill_slot_q;
    reg        frame_bank_q;
    reg [8:0]  frame_address_q;
    reg [4:0]  frame_length_q;
    reg [1:0]  complete_q;
    reg [1:0]  decoding_q;
    reg [1:0]  unread_q;
    reg [26:0] record0_q;
    reg [26:0] record1_q;
    reg [1:0]  drop_increment_q;
    reg        reader_active_q;
    reg        reader_slot_q;
    reg        reader_bank_q;
    reg [8:0]  reader_address_q;

    // a frame's last symbol holds in_ready low for the two cycles after it is taken
    wire last_taken = port_valid_q & port_symbol_q[13];
    reg  end_clear_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_clear_q <= 1'b0;
        end else begin
            end_clear_q <= ~last_taken;
        end
    end

    wire ready_out = in_ready_q & ~last_taken & end_clear_q;

    // edge registers, taking the symbol when in_valid meets the registered in_ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
            port_symbol_q <= 14'd0;
        end else begin
            port_valid_q <= in_valid & ready_out;
            port_symbol_q <= {in_end, in_start, in_q, in_i};
        end
    end

    // a frame takes the configuration in force when its in_start is transferred, and the
    // symbol can wait in the buffer long after that. one copy is enough, because a frame whose
    // in_start is still buffered when the next in_start arrives is shorter than n and is dropped.
    wire start_config_load = port_valid_q & port_symbol_q[12];
    wire start_config_clk;

    ttcm_clock_gate u_start_config_gate (
        .clk(clk),
        .enable(start_config_load),
        .scan_en(scan_en),
        .gated_clk(start_config_clk)
    );

    always @(posedge start_config_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_config_q <= 27'd0;
        end else if (start_config_load) begin
            start_config_q <= config_data;
        end
    end

    // symbol buffer
    wire [2:0]  buffer_count = buffer_write_q - buffer_read_q;
    wire        head_valid = buffer_count != 3'd0;
    wire [13:0] head = buffer_q[buffer_read_q[1:0]];
    wire        head_start = head[12];
    wire        head_end = head[13];
    wire        pop;

    wire buffer_clk;

    ttcm_clock_gate u_buffer_gate (
        .clk(clk),
        .enable(port_valid_q),
        .scan_en(scan_en),
        .gated_clk(buffer_clk)
    );

    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_q[0] <= 14'd0;
            buffer_q[1] <= 14'd0;
            buffer_q[2] <= 14'd0;
            buffer_q[3] <= 14'd0;
        end else if (port_valid_q) begin
            buffer_q[buffer_write_q[1:0]] <= port_symbol_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write_q <= 3'd0;
            buffer_read_q <= 3'd0;
        end else begin
            if (port_valid_q) begin
                buffer_write_q <= buffer_write_q + 3'd1;
            end
            if (pop) begin
                buffer_read_q <= buffer_read_q + 3'd1;
            end
        end
    end

    // in_ready is registered, so it leaves room for the symbol in the edge register and one more
    wire [2:0] worst_count = buffer_count + {2'd0, port_valid_q} + {2'd0, in_ready_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready_q <= 1'b0;
        end else begin
            in_ready_q <= config_valid & (worst_count <= 3'd3);
        end
    end

    assign in_ready = ready_out;

    // the read pointer comes from the far side of the die and is registered first. a pointer
    // one cycle old is safe, because it only moves forward while its frame is unread.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_active_q <= 1'b0;
            reader_slot_q <= 1'b0;
            reader_bank_q <= 1'b0;
            reader_address_q <= 9'd0;
        end else begin
            reader_active_q <= output_active;
            reader_slot_q <= output_slot;
            reader_bank_q <= output_bank;
            reader_address_q <= output_address;
        end
    end

    // free place check against the read pointer. words beyond the old frame's n/2 need no
    // term of their own, because writes are sequential and never pass the read pointer.
    function place_free;
        input       slot;
        input       bank;
        input [8:0] address;
        reg         holding;
        reg         released;
        begin
            holding = slot ? (complete_q[1] | decoding_q[1]) : (complete_q[0] | decoding_q[0]);
            released = reader_active_q & (reader_slot_q == slot) & ((bank < reader_bank_q) | ((bank == reader_bank_q) & (address < reader_address_q)));
            place_free = ~holding & (~unread_q[slot] | released);
        end
    endfunction

    wire start_slot = open_q ? open_slot_q : fill_slot_q;
    wire start_free = place_free(start_slot, 1'b0, 9'd0);
    wire next_free = place_free(open_slot_q, frame_bank_q, frame_address_q);
    wire needs_place = head_start | open_q;
    wire free = head_start ? start_free : next_free;
    wire bank_last = frame_address_q == {frame_length_q, 4'hf};
    wire frame_last = frame_bank_q & bank_last;

    assign pop = head_valid & (~needs_place | free);

    // effective length field, 0 reads as 1
    wire [4:0] start_length = (start_config_q[5:1] == 5'd0) ? 5'd1 : start_config_q[5:1];

    // frame records, loaded as each frame's first symbol leaves the buffer
    wire record0_load = pop & head_start & ~start_slot;
    wire record1_load = pop & head_start & start_slot;
    wire record0_clk;
    wire record1_clk;

    ttcm_clock_gate u_record0_gate (
        .clk(clk),
        .enable(record0_load),
        .scan_en(scan_en),
        .gated_clk(record0_clk)
    );

    ttcm_clock_gate u_record1_gate (
        .clk(clk),
        .enable(record1_load),
        .scan_en(scan_en),
        .gated_clk(record1_clk)
    );

    always @(posedge record0_clk or negedge rst_n) begin
        if (!rst_n) begin
            record0_q <= 27'd0;
        end else if (record0_load) begin
            record0_q <= start_config_q;
        end
    end

    always @(posedge record1_clk or negedge rst_n) begin
        if (!rst_n) begin
            record1_q <= 27'd0;
        end else if (record1_load) begin
            record1_q <= start_config_q;
        end
    end

    // framing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            open_slot_q <= 1'b0;
            fill_slot_q <= 1'b0;
            frame_bank_q <= 1'b0;
            frame_address_q <= 9'd0;
            frame_length_q <= 5'd0;
            complete_q <= 2'b00;
            decoding_q <= 2'b00;
            unread_q <= 2'b00;
            drop_increment_q <= 2'd0;
            write <= 1'b0;
            write_slot <= 1'b0;
            write_bank <= 1'b0;
            write_address <= 9'd0;
            write_data <= 12'd0;
        end else begin
            drop_increment_q <= 2'd0;
            write <= pop & needs_place;
            write_data <= head[11:0];
            if (head_start) begin
                write_slot <= start_slot;
                write_bank <= 1'b0;
                write_address <= 9'd0;
            end else begin
                write_slot <= open_slot_q;
                write_bank <= frame_bank_q;
                write_address <= frame_address_q;
            end

            if (pop) begin
                if (head_start) begin
                    open_slot_q <= start_slot;
                    frame_bank_q <= 1'b0;
                    frame_address_q <= 9'd1;
                    frame_length_q <= start_length;
                    // a frame of one symbol is always short
                    open_q <= ~head_end;
                    drop_increment_q <= {1'b0, open_q} + {1'b0, head_end};
                end else if (open_q) begin
                    if (frame_last) begin
                        open_q <= 1'b0;
                        if (head_end) begin
                            complete_q[open_slot_q] <= 1'b1;
                            fill_slot_q <= ~open_slot_q;
                        end else begin
                            drop_increment_q <= 2'd1;
                        end
                    end else if (head_end) begin
                        open_q <= 1'b0;
                        drop_increment_q <= 2'd1;
                    end else if (bank_last) begin
                        frame_bank_q <= 1'b1;
                        frame_address_q <= 9'd0;
                    end else begin
                        frame_address_q <= frame_address_q + 9'd1;
                    end
                end
            end

            // slot hand-over
            if (frame_take) begin
                complete_q[frame_take_slot] <= 1'b0;
                decoding_q[frame_take_slot] <= 1'b1;
            end
            if (copy_done) begin
                decoding_q[copy_done_slot] <= 1'b0;
                unread_q[copy_done_slot] <= 1'b1;
            end
            if (output_done) begin
                unread_q[output_slot] <= 1'b0;
            end
        end
    end

    assign slot_ready = complete_q & ~unread_q;
    assign slot_record0 = record0_q;
    assign slot_record1 = record1_q;

    // dropped-frame count, saturating
    wire [16:0] dropped_sum = {1'b0, dropped_count} + {15'd0, drop_increment_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= 16'd0;
        end else if (dropped_sum[16]) begin
            dropped_count <= 16'hffff;
        end else begin
            dropped_count <= dropped_sum[15:0];
        end
    end

endmodule
