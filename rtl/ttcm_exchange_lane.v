module ttcm_exchange_lane (
    input         ascending,
    input         decide,
    input         uncoded_write,
    input         valid,
    input  [38:0] difference,
    input  [1:0]  decision,
    input         decided_c,
    input  [3:0]  uncoded,
    input  [10:0] spare,
    input         own,
    input         first,
    output [31:0] word,
    output [31:0] mask
);

    reg  [20:0] extrinsic;
    reg  [12:0] value;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [14:0] triple;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0] field;
    wire [10:0] spare_field;
    wire        spare_write;
    integer     u;

    // Le(u) = floor(3 D(u) / 4) saturated to 7 bits
    always @* begin
        for (u = 0; u < 3; u = u + 1) begin
            value = difference[13 * u +: 13];
            triple = {value[12], value[12], value} + {value[12], value, 1'b0};
            if (~triple[14] & (triple[13:8] != 6'd0)) begin
                extrinsic[7 * u +: 7] = 7'd63;
            end else if (triple[14] & (triple[13:8] != 6'h3f)) begin
                extrinsic[7 * u +: 7] = 7'h40;
            end else begin
                extrinsic[7 * u +: 7] = triple[8:2];
            end
        end
    end

    // decisions replace the extrinsic field in the last half-iteration, uncoded bits the stored metric
    assign field = decide ? {18'd0, decided_c & own, decision} : extrinsic;
    assign spare_field = uncoded_write ? {7'd0, uncoded} : spare;
    assign spare_write = own & (uncoded_write | ~(ascending & first));
    assign word = {spare_field, field};
    assign mask = {{11{valid & spare_write}}, {21{valid}}};

endmodule
