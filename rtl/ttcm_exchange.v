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

    // a-posteriori results of engine 0 and 1
    input         valid0,
    input  [38:0] difference0,
    input  [1:0]  decision0,
    input         decided_c0,
    input  [3:0]  uncoded0,
    input  [10:0] spare0,
    input         own0,
    input         first0,
    input         valid1,
    input  [38:0] difference1,
    input  [1:0]  decision1,
    input         decided_c1,
    input  [3:0]  uncoded1,
    input  [10:0] spare1,
    input         own1,
    input         first1,

    // extrinsic bank writes
    output        ext_write0,
    output        ext_write1,
    output [8:0]  ext_write_address0,
    output [8:0]  ext_write_address1,
    output [31:0] ext_write_data0,
    output [31:0] ext_write_data1,
    output [31:0] ext_write_mask0,
    output [31:0] ext_write_mask1
);

    wire [9:0]  popped;
    wire [31:0] word0;
    wire [31:0] word1;
    wire [31:0] mask0;
    wire [31:0] mask1;
    reg         write0_q;
    reg         write1_q;
    reg  [8:0]  address0_q;
    reg  [8:0]  address1_q;
    reg  [31:0] data0_q;
    reg  [31:0] data1_q;
    reg  [31:0] mask0_q;
    reg  [31:0] mask1_q;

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

    ttcm_exchange_lane u_lane0 (
        .ascending(ascending),
        .decide(decide),
        .uncoded_write(uncoded_write),
        .valid(valid0),
        .difference(difference0),
        .decision(decision0),
        .decided_c(decided_c0),
        .uncoded(uncoded0),
        .spare(spare0),
        .own(own0),
        .first(first0),
        .word(word0),
        .mask(mask0)
    );

    ttcm_exchange_lane u_lane1 (
        .ascending(ascending),
        .decide(decide),
        .uncoded_write(uncoded_write),
        .valid(valid1),
        .difference(difference1),
        .decision(decision1),
        .decided_c(decided_c1),
        .uncoded(uncoded1),
        .spare(spare1),
        .own(own1),
        .first(first1),
        .word(word1),
        .mask(mask1)
    );

    // write crossbar: engine 0 takes the popped bank, engine 1 the other
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write0_q <= 1'b0;
            write1_q <= 1'b0;
            address0_q <= 9'd0;
            address1_q <= 9'd0;
            data0_q <= 32'd0;
            data1_q <= 32'd0;
            mask0_q <= 32'd0;
            mask1_q <= 32'd0;
        end else begin
            write0_q <= popped[9] ? mask1[0] : mask0[0];
            write1_q <= popped[9] ? mask0[0] : mask1[0];
            address0_q <= popped[8:0];
            address1_q <= popped[8:0];
            data0_q <= popped[9] ? word1 : word0;
            data1_q <= popped[9] ? word0 : word1;
            mask0_q <= popped[9] ? mask1 : mask0;
            mask1_q <= popped[9] ? mask0 : mask1;
        end
    end

    assign ext_write0 = write0_q;
    assign ext_write1 = write1_q;
    assign ext_write_address0 = address0_q;
    assign ext_write_address1 = address1_q;
    assign ext_write_data0 = data0_q;
    assign ext_write_data1 = data1_q;
    assign ext_write_mask0 = mask0_q;
    assign ext_write_mask1 = mask1_q;

endmodule
