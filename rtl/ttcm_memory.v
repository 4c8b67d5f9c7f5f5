module ttcm_memory (
    input         clk,
    input         rst_n,

    input         iq_read,
    input         iq_read_slot,
    input         iq_read_bank,
    input  [8:0]  iq_read_address,
    output [15:0] iq_read_data0,
    output [15:0] iq_read_data1,

    input         iq_copy_write,
    input         iq_copy_slot,
    input  [8:0]  iq_copy_address,
    input  [2:0]  iq_copy_data0,
    input  [2:0]  iq_copy_data1,

    input         input_write,
    input         input_write_slot,
    input         input_write_bank,
    input  [8:0]  input_write_address,
    input  [11:0] input_write_data,

    input         output_read,
    input         output_read_slot,
    input         output_read_bank,
    input  [8:0]  output_read_address,
    output        output_read_grant,
    output [2:0]  output_read_data,

    input         ext_read0,
    input         ext_read1,
    /* verilator lint_off UNUSEDSIGNAL */
    input         ext_copy_read,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [8:0]  ext_read_address,
    output [31:0] ext_read_data0,
    output [31:0] ext_read_data1,
    input         ext_write0,
    input         ext_write1,
    input  [8:0]  ext_write_address,
    input  [31:0] ext_write_data,
    input  [31:0] ext_write_mask
);

    reg  [3:0]  engine_hit;
    reg  [3:0]  copy_hit;
    reg  [3:0]  input_hit;
    reg  [3:0]  output_hit;
    reg  [3:0]  ram_enable;
    reg  [3:0]  ram_write;
    reg  [8:0]  ram_address [0:3];
    reg  [15:0] ram_write_data [0:3];
    reg  [15:0] ram_write_mask [0:3];
    wire [15:0] ram_read_data [0:3];
    reg         engine_valid1_q;
    reg         engine_valid2_q;
    reg         engine_slot1_q;
    reg         engine_slot2_q;
    reg         engine_select_q;
    reg         output_valid1_q;
    reg         output_valid2_q;
    reg [1:0]   output_macro1_q;
    reg [1:0]   output_macro2_q;
    reg [1:0]   output_select_q;

    // an input write wins over an output read of the same macro
    assign output_read_grant = ~(input_write & (input_write_slot == output_read_slot) & (input_write_bank == output_read_bank));

    // request routing, macro m holds slot m / 2, bank m % 2
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : route
            localparam [0:0] SLOT = m / 2;
            localparam [0:0] BANK = m % 2;

            always @* begin
                engine_hit[m] = iq_read & (iq_read_slot == SLOT) & (iq_read_bank == BANK);
                copy_hit[m] = iq_copy_write & (iq_copy_slot == SLOT);
                input_hit[m] = input_write & (input_write_slot == SLOT) & (input_write_bank == BANK);
                output_hit[m] = output_read & (output_read_slot == SLOT) & (output_read_bank == BANK);
                ram_enable[m] = engine_hit[m] | copy_hit[m] | input_hit[m] | output_hit[m];
                ram_write[m] = copy_hit[m] | input_hit[m];
                if (input_hit[m]) begin
                    ram_address[m] = input_write_address;
                    ram_write_data[m] = {4'd0, input_write_data};
                    ram_write_mask[m] = 16'h0fff;
                end else begin
                    if (copy_hit[m]) begin
                        ram_address[m] = iq_copy_address;
                    end else if (engine_hit[m]) begin
                        ram_address[m] = iq_read_address;
                    end else begin
                        ram_address[m] = output_read_address;
                    end
                    ram_write_data[m] = {1'b0, BANK ? iq_copy_data1 : iq_copy_data0, 12'd0};
                    ram_write_mask[m] = 16'h7000;
                end
            end

            // one access a cycle on each i/q macro
            always @(posedge clk) begin
                if (rst_n) begin
                    assert ({2'd0, engine_hit[m]} + {2'd0, copy_hit[m]} + {2'd0, input_hit[m]} + {2'd0, output_hit[m] & output_read_grant} <= 3'd1);
                end
            end
        end
    endgenerate

    ttcm_iq_ram iq_ram0 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(ram_enable[0]),
        .write(ram_write[0]),
        .address(ram_address[0]),
        .write_data(ram_write_data[0]),
        .write_mask(ram_write_mask[0]),
        .read_data(ram_read_data[0])
    );

    ttcm_iq_ram iq_ram1 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(ram_enable[1]),
        .write(ram_write[1]),
        .address(ram_address[1]),
        .write_data(ram_write_data[1]),
        .write_mask(ram_write_mask[1]),
        .read_data(ram_read_data[1])
    );

    ttcm_iq_ram iq_ram2 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(ram_enable[2]),
        .write(ram_write[2]),
        .address(ram_address[2]),
        .write_data(ram_write_data[2]),
        .write_mask(ram_write_mask[2]),
        .read_data(ram_read_data[2])
    );

    ttcm_iq_ram iq_ram3 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(ram_enable[3]),
        .write(ram_write[3]),
        .address(ram_address[3]),
        .write_data(ram_write_data[3]),
        .write_mask(ram_write_mask[3]),
        .read_data(ram_read_data[3])
    );

    // read data selects, loaded as each read returns so that the data hold between reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_valid1_q <= 1'b0;
            engine_valid2_q <= 1'b0;
            engine_slot1_q <= 1'b0;
            engine_slot2_q <= 1'b0;
            engine_select_q <= 1'b0;
            output_valid1_q <= 1'b0;
            output_valid2_q <= 1'b0;
            output_macro1_q <= 2'd0;
            output_macro2_q <= 2'd0;
            output_select_q <= 2'd0;
        end else begin
            engine_valid1_q <= iq_read;
            engine_valid2_q <= engine_valid1_q;
            engine_slot1_q <= iq_read_slot;
            engine_slot2_q <= engine_slot1_q;
            if (engine_valid2_q) begin
                engine_select_q <= engine_slot2_q;
            end
            output_valid1_q <= output_read & output_read_grant;
            output_valid2_q <= output_valid1_q;
            output_macro1_q <= {output_read_slot, output_read_bank};
            output_macro2_q <= output_macro1_q;
            if (output_valid2_q) begin
                output_select_q <= output_macro2_q;
            end
        end
    end

    assign iq_read_data0 = engine_select_q ? ram_read_data[2] : ram_read_data[0];
    assign iq_read_data1 = engine_select_q ? ram_read_data[3] : ram_read_data[1];
    assign output_read_data = ram_read_data[output_select_q][14:12];

    // extrinsic banks
    ttcm_ext_ram ext_ram0 (
        .clk(clk),
        .rst_n(rst_n),
        .read(ext_read0),
        .read_address(ext_read_address),
        .read_data(ext_read_data0),
        .write(ext_write0),
        .write_address(ext_write_address),
        .write_data(ext_write_data),
        .write_mask(ext_write_mask)
    );

    ttcm_ext_ram ext_ram1 (
        .clk(clk),
        .rst_n(rst_n),
        .read(ext_read1),
        .read_address(ext_read_address),
        .read_data(ext_read_data1),
        .write(ext_write1),
        .write_address(ext_write_address),
        .write_data(ext_write_data),
        .write_mask(ext_write_mask)
    );

    // The decision copy reads both banks one word a cycle from word 0 up while the next frame
    // starts. A port-b write during the copy must go to a word that the copy has already read,
    // or a decision is lost. The finished frame's last writes come before the copy's first read.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!((ext_write0 | ext_write1) & ext_copy_read & (ext_write_address >= ext_read_address)));
        end
    end

endmodule
