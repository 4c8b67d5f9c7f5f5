module ttcm_exchange (
    input         clk,
    input         rst_n,
    input         scan_en,

    // half-iteration settings
    input         ascending,
    input         decide,
    input         uncoded_write,

    // word addresses of the steps, pushed in read order and popped in write order
    input         address_push,
    input         address_pop,
    input  [3:0]  next_offset,
    input         next_direction,
    input  [8:0]  push_address,
    input         push_bank,

    // a-posteriori results
    input         valid,
    input  [38:0] difference,
    input  [1:0]  decision,
    input         decided_c,
    input  [3:0]  uncoded,
    input  [10:0] spare,
    input         own,
    input         first,

    // extrinsic bank writes
    output        ext_write0,
    output        ext_write1,
    output [8:0]  ext_write_address,
    output [31:0] ext_write_data,
    output [31:0] ext_write_mask
);

    wire [9:0]  popped;
    wire [31:0] word;
    wire [31:0] mask;
    reg         write0_q;
    reg         write1_q;
    reg  [8:0]  address_q;
    reg  [31:0] data_q;
    reg  [31:0] mask_q;

    ttcm_stack #(
        .WIDTH(10)
    ) u_address (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(address_push),
        .pop(address_pop),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .push_data({push_bank, push_address}),
        .pop_data(popped)
    );

    ttcm_exchange_lane u_lane (
        .ascending(ascending),
        .decide(decide),
        .uncoded_write(uncoded_write),
        .valid(valid),
        .difference(difference),
        .decision(decision),
        .decided_c(decided_c),
        .uncoded(uncoded),
        .spare(spare),
        .own(own),
        .first(first),
        .word(word),
        .mask(mask)
    );

    // write to the bank that holds the popped word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write0_q <= 1'b0;
            write1_q <= 1'b0;
            address_q <= 9'd0;
            data_q <= 32'd0;
            mask_q <= 32'd0;
        end else begin
            write0_q <= mask[0] & ~popped[9];
            write1_q <= mask[0] & popped[9];
            address_q <= popped[8:0];
            data_q <= word;
            mask_q <= mask;
        end
    end

    assign ext_write0 = write0_q;
    assign ext_write1 = write1_q;
    assign ext_write_address = address_q;
    assign ext_write_data = data_q;
    assign ext_write_mask = mask_q;

endmodule
