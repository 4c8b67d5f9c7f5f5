module ttcm_copy (
    input         clk,
    input         rst_n,
    input         start,
    input         slot,
    input  [4:0]  windows,

    // extrinsic bank reads, presented a cycle later by the read request registers
    output        reading,
    output [8:0]  read_address,
    input  [31:0] ext_read_data0,
    input  [31:0] ext_read_data1,

    // decisions into the i/q words
    output        iq_copy_write,
    output        iq_copy_slot,
    output [8:0]  iq_copy_address,
    output [2:0]  iq_copy_data0,
    output [2:0]  iq_copy_data1,
    output        copy_done,
    output        copy_done_slot
);

    reg        reading_q;
    reg        slot_q;
    reg  [8:0] count_q;
    reg  [8:0] last_q;
    reg  [3:0] valid_q;
    reg  [3:0] final_q;
    reg  [8:0] address_q [0:3];
    reg        write_q;
    reg        written_last_q;
    reg        done_q;
    reg  [8:0] write_address_q;
    reg  [2:0] data0_q;
    reg  [2:0] data1_q;
    wire [2:0] decision0;
    wire [2:0] decision1;
    integer    stage;

    // even words take c of the decided u from the spare bits, odd words from bit 2
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [2:0] decision;
        input [31:0] word;
        input        odd;
        reg   [3:0]  uncoded;
        begin
            uncoded = word[24:21];
            decision = {odd ? word[2] : uncoded[word[1:0]], word[1:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading_q <= 1'b0;
            slot_q <= 1'b0;
            count_q <= 9'd0;
            last_q <= 9'd0;
            valid_q <= 4'd0;
            final_q <= 4'd0;
            write_q <= 1'b0;
            written_last_q <= 1'b0;
            done_q <= 1'b0;
            for (stage = 0; stage < 4; stage = stage + 1) begin
                address_q[stage] <= 9'd0;
            end
        end else begin
            if (start) begin
                reading_q <= 1'b1;
                slot_q <= slot;
                count_q <= 9'd0;
                last_q <= {windows, 4'hf};
            end else if (reading_q) begin
                count_q <= count_q + 9'd1;
                if (count_q == last_q) begin
                    reading_q <= 1'b0;
                end
            end

            // read latency of three cycles after the request registers
            valid_q <= {valid_q[2:0], reading_q};
            final_q <= {final_q[2:0], reading_q & (count_q == last_q)};
            address_q[0] <= count_q;
            for (stage = 1; stage < 4; stage = stage + 1) begin
                address_q[stage] <= address_q[stage - 1];
            end

            write_q <= valid_q[3];
            written_last_q <= final_q[3];
            done_q <= written_last_q;
        end
    end

    assign decision0 = decision(ext_read_data0, address_q[3][0]);
    assign decision1 = decision(ext_read_data1, address_q[3][0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address_q <= 9'd0;
            data0_q <= 3'd0;
            data1_q <= 3'd0;
        end else begin
            write_address_q <= address_q[3];
            data0_q <= decision0;
            data1_q <= decision1;
        end
    end

    assign reading = reading_q;
    assign read_address = count_q;
    assign iq_copy_write = write_q;
    assign iq_copy_slot = slot_q;
    assign iq_copy_address = write_address_q;
    assign iq_copy_data0 = data0_q;
    assign iq_copy_data1 = data1_q;
    assign copy_done = done_q;
    assign copy_done_slot = slot_q;

endmodule
