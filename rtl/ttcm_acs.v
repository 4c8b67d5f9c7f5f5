module ttcm_acs #(
    parameter BRANCH_WIDTH = 8
) (
    input  [10:0]             metric0,
    input  [10:0]             metric1,
    input  [10:0]             metric2,
    input  [10:0]             metric3,
    input  [BRANCH_WIDTH-1:0] branch0,
    input  [BRANCH_WIDTH-1:0] branch1,
    input  [BRANCH_WIDTH-1:0] branch2,
    input  [BRANCH_WIDTH-1:0] branch3,
    output [10:0]             result
);

    wire [10:0] extended0;
    wire [10:0] extended1;
    wire [10:0] extended2;
    wire [10:0] extended3;
    wire [10:0] sum0;
    wire [10:0] sum1;
    wire [10:0] sum2;
    wire [10:0] sum3;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] difference01;
    wire [10:0] difference02;
    wire [10:0] difference03;
    wire [10:0] difference12;
    wire [10:0] difference13;
    wire [10:0] difference23;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        wins01;
    wire        wins02;
    wire        wins03;
    wire        wins12;
    wire        wins13;
    wire        wins23;
    wire        select0;
    wire        select1;
    wire        select2;
    wire        select3;

    generate
        if (BRANCH_WIDTH == 11) begin : full
            assign extended0 = branch0;
            assign extended1 = branch1;
            assign extended2 = branch2;
            assign extended3 = branch3;
        end else begin : narrow
            assign extended0 = {{(11 - BRANCH_WIDTH){1'b0}}, branch0};
            assign extended1 = {{(11 - BRANCH_WIDTH){1'b0}}, branch1};
            assign extended2 = {{(11 - BRANCH_WIDTH){1'b0}}, branch2};
            assign extended3 = {{(11 - BRANCH_WIDTH){1'b0}}, branch3};
        end
    endgenerate

    // add
    assign sum0 = metric0 + extended0;
    assign sum1 = metric1 + extended1;
    assign sum2 = metric2 + extended2;
    assign sum3 = metric3 + extended3;

    // compare all pairs, a is at least b when (a - b) mod 2048 is below 1024
    assign difference01 = sum0 - sum1;
    assign difference02 = sum0 - sum2;
    assign difference03 = sum0 - sum3;
    assign difference12 = sum1 - sum2;
    assign difference13 = sum1 - sum3;
    assign difference23 = sum2 - sum3;
    assign wins01 = ~difference01[10];
    assign wins02 = ~difference02[10];
    assign wins03 = ~difference03[10];
    assign wins12 = ~difference12[10];
    assign wins13 = ~difference13[10];
    assign wins23 = ~difference23[10];

    // select the first largest
    assign select0 = wins01 & wins02 & wins03;
    assign select1 = ~wins01 & wins12 & wins13;
    assign select2 = ~wins02 & ~wins12 & wins23;
    assign select3 = ~wins03 & ~wins13 & ~wins23;
    assign result = ({11{select0}} & sum0)
                  | ({11{select1}} & sum1)
                  | ({11{select2}} & sum2)
                  | ({11{select3}} & sum3);

endmodule
