module ttcm_output (
    input            clk,
    input            rst_n,
    input            scan_en,

    input            copy_done,
    input            copy_done_slot,
    input      [5:0] slot_format0,
    input      [5:0] slot_format1,

    output           read,
    output           read_slot,
    output           read_bank,
    output     [8:0] read_address,
    input            read_grant,
    input      [2:0] read_data,

    output           active,
    output           done,

    output           out_valid,
    input            out_ready,
    output     [7:0] out_data
);

    reg [1:0] pending_q;
    reg       next_slot_q;
    reg       active_q;
    reg       slot_q;
    reg       bank_q;
    reg [8:0] address_q;
    reg [4:0] length_q;
    reg       mode_q;
    reg       read_q;
    reg       done_q;
    reg [5:0] space_q;
    reg [3:0] return_valid_q;
    reg [3:0] return_mode_q;
    reg [2:0] return_data_q;
    reg [6:0] pack_q;
    reg [2:0] pack_count_q;
    reg [7:0] fifo_q [0:3];
    reg [2:0] fifo_write_q;
    reg [2:0] fifo_read_q;
    reg       load_q;
    reg       out_valid_q;
    reg [7:0] out_data_q;

    // read pointer
    wire       granted = read_q & read_grant;
    wire       bank_last = address_q == {length_q, 4'hf};
    wire       frame_last = bank_q & bank_last;
    wire       start = ~active_q & pending_q[next_slot_q];
    wire [5:0] format = next_slot_q ? slot_format1 : slot_format0;
    wire       active_next = start | (active_q & ~(granted & frame_last));

    // bits held in flight, in the packer and in the fifo never exceed 4 bytes and 7 bits
    wire [5:0] space_next = space_q - (granted ? (mode_q ? 6'd3 : 6'd2) : 6'd0) + (load_q ? 6'd8 : 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 2'b00;
            next_slot_q <= 1'b0;
            active_q <= 1'b0;
            slot_q <= 1'b0;
            bank_q <= 1'b0;
            address_q <= 9'd0;
            length_q <= 5'd0;
            mode_q <= 1'b0;
            read_q <= 1'b0;
            done_q <= 1'b0;
            space_q <= 6'd39;
        end else begin
            if (copy_done) begin
                pending_q[copy_done_slot] <= 1'b1;
            end
            if (start) begin
                pending_q[next_slot_q] <= 1'b0;
                next_slot_q <= ~next_slot_q;
                slot_q <= next_slot_q;
                bank_q <= 1'b0;
                address_q <= 9'd0;
                length_q <= (format[5:1] == 5'd0) ? 5'd1 : format[5:1];
                mode_q <= format[0];
            end else if (granted) begin
                if (bank_last) begin
                    bank_q <= 1'b1;
                    address_q <= 9'd0;
                end else begin
                    address_q <= address_q + 9'd1;
                end
            end
            active_q <= active_next;
            done_q <= granted & frame_last;
            space_q <= space_next;
            read_q <= active_next & (space_next >= 6'd3);
        end
    end

    assign read = read_q;
    assign read_slot = slot_q;
    assign read_bank = bank_q;
    assign read_address = address_q;
    assign active = active_q;
    assign done = done_q;

    // returning decisions, registered once after the long wire from the macros
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid_q <= 4'd0;
            return_mode_q <= 4'd0;
            return_data_q <= 3'd0;
        end else begin
            return_valid_q <= {return_valid_q[2:0], granted};
            return_mode_q <= {return_mode_q[2:0], mode_q};
            return_data_q <= read_data;
        end
    end

    // packing, first bit in bit 0
    wire       return_valid = return_valid_q[3];
    wire       return_mode = return_mode_q[3];
    wire [2:0] return_bits = return_mode ? return_data_q : {1'b0, return_data_q[1:0]};
    wire [9:0] packed_bits = {3'd0, pack_q} | ({7'd0, return_bits} << pack_count_q);
    wire [3:0] packed_count = {1'b0, pack_count_q} + (return_mode ? 4'd3 : 4'd2);
    wire       push = return_valid & packed_count[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_q <= 7'd0;
            pack_count_q <= 3'd0;
        end else if (return_valid) begin
            if (push) begin
                pack_q <= {5'd0, packed_bits[9:8]};
            end else begin
                pack_q <= packed_bits[6:0];
            end
            pack_count_q <= packed_count[2:0];
        end
    end

    // byte fifo and output register. out_ready enables the output register directly, because
    // a byte leaves at the edge where both are high. the fifo pop commits one cycle later.
    wire [2:0] fifo_count = fifo_write_q - fifo_read_q;
    wire       fifo_available = fifo_count != {2'd0, load_q};
    wire [1:0] fifo_head = fifo_read_q[1:0] + {1'b0, load_q};
    wire       load = ~out_valid_q | out_ready;

    wire fifo_clk;

    ttcm_clock_gate u_fifo_gate (
        .clk(clk),
        .enable(push),
        .scan_en(scan_en),
        .gated_clk(fifo_clk)
    );

    always @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_q[0] <= 8'd0;
            fifo_q[1] <= 8'd0;
            fifo_q[2] <= 8'd0;
            fifo_q[3] <= 8'd0;
        end else if (push) begin
            fifo_q[fifo_write_q[1:0]] <= packed_bits[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_q <= 3'd0;
            fifo_read_q <= 3'd0;
            load_q <= 1'b0;
            out_valid_q <= 1'b0;
            out_data_q <= 8'd0;
        end else begin
            if (push) begin
                fifo_write_q <= fifo_write_q + 3'd1;
            end
            fifo_read_q <= fifo_read_q + {2'd0, load_q};
            load_q <= load & fifo_available;
            if (load) begin
                out_valid_q <= fifo_available;
            end
            if (load & fifo_available) begin
                out_data_q <= fifo_q[fifo_head];
            end
        end
    end

    assign out_valid = out_valid_q;
    assign out_data = out_data_q;

endmodule
