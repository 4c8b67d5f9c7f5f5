module ttcm_engine_groups (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             ascending_q,
    input             decoder_q,
    input      [10:0] step7_q,
    input      [10:0] step8_q,
    input      [11:0] spare6_q,
    input      [11:0] spare7_q,
    input      [87:0] alpha,
    input      [87:0] alpha_stored,
    input      [87:0] beta,
    input      [87:0] beta_next,
    input      [87:0] backward_initial,
    input             backward_load,
    output reg [87:0] collect_q,
    output reg [87:0] last0_q,
    output reg [87:0] last1_q,
    output reg [87:0] stored_q
);

    // groups of ttcm_engine

endmodule
