module ttcm_engine (
    input         clk,
    input         rst_n,
    input         scan_en,

    // frame and half-iteration settings
    input         frame_start,
    input         frame_mode,
    input         half_advance,

    // read crossbar
    input         read_select,
    input  [11:0] iq_data0,
    input  [11:0] iq_data1,
    input  [31:0] ext_data0,
    input  [31:0] ext_data1,

    // step
    input         forward_valid,
    input         backward_valid,
    input  [3:0]  next_offset,
    input         next_direction,
    input         forward_first,
    input         forward_last,
    input         backward_first,
    input         backward_last,

    // a-posteriori results
    output        result_valid,
    output [38:0] result_difference,
    output [1:0]  result_decision,
    output        result_decided_c,
    output [3:0]  result_uncoded,
    output [10:0] result_spare,
    output        result_own,
    output        result_first
);

    localparam [87:0] FRAME_START = {{7{11'd1792}}, 11'd0};
    localparam [87:0] EQUAL = 88'd0;

    // step bundle fields above the offset in bits 3:0
    localparam BACKWARD = 4;
    localparam FORWARD = 5;
    localparam DIRECTION = 6;
    localparam BACKWARD_FIRST = 7;
    localparam BACKWARD_LAST = 8;
    localparam FORWARD_FIRST = 9;
    localparam FORWARD_LAST = 10;

    reg         decoder_q;
    reg         ascending_q;
    reg         first_iteration_q;
    reg         apriori_q;
    reg  [11:0] iq_q;
    reg  [3:0]  offset_q;
    reg         direction_q;
    reg  [31:0] ext_q;
    reg  [10:0] step5_q;
    reg  [10:0] step6_q;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [10:0] step7_q;
    reg  [10:0] step8_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [11:0] spare5_q;
    reg  [11:0] spare6_q;
    reg  [11:0] spare7_q;
    reg  [87:0] collect_q;
    reg  [87:0] stored_q;
    reg  [87:0] last0_q;
    reg  [87:0] last1_q;
    reg  [87:0] forward_initial;
    reg  [87:0] backward_initial;
    reg         forward_load;
    reg         backward_load;
    wire [10:0] step4;
    wire        own4;
    wire        own5;
    wire        own8;
    wire [32:0] popped;
    wire [63:0] forward_branch;
    wire [63:0] backward_branch;
    wire [7:0]  backward_cbest;
    wire [26:0] backward_prior;
    wire [87:0] alpha;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [87:0] alpha_next;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [87:0] alpha_stored;
    wire [87:0] alpha_selected;
    reg  [87:0] alpha_copy_q;
    wire [87:0] beta;
    wire [87:0] beta_next;
    wire [87:0] beta_update;
    reg  [87:0] beta_copy_q;
    wire [2:0]  spare_state;
    wire [12:0] result_tag;
    wire        collect_load;
    wire        collect_clk;
    wire        last_load;
    wire        last0_load;
    wire        last1_load;
    wire        last0_clk;
    wire        last1_clk;
    wire        stored_load;
    wire        stored_clk;

    // half-iteration settings, kept in step with the control unit's decoder and iteration count
    // so that their wide fanout stays within the engine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder_q <= 1'b0;
            ascending_q <= 1'b1;
            first_iteration_q <= 1'b1;
            apriori_q <= 1'b0;
        end else if (frame_start) begin
            decoder_q <= 1'b0;
            ascending_q <= 1'b1;
            first_iteration_q <= 1'b1;
            apriori_q <= 1'b0;
        end else if (half_advance) begin
            decoder_q <= ~decoder_q;
            apriori_q <= 1'b1;
            if (decoder_q) begin
                ascending_q <= ~ascending_q;
                first_iteration_q <= 1'b0;
            end
        end
    end

    // step bundle
    assign step4 = {forward_last, forward_first, backward_last, backward_first, direction_q, forward_valid, backward_valid, offset_q};

    // decoder 1 owns the parity of even steps, decoder 2 of odd steps
    assign own4 = offset_q[0] == decoder_q;
    assign own5 = ~step5_q[0] == decoder_q;
    assign own8 = ~step8_q[0] == decoder_q;

    // read crossbar register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iq_q <= 12'd0;
            ext_q <= 32'd0;
        end else begin
            iq_q <= read_select ? iq_data1 : iq_data0;
            ext_q <= {32{apriori_q}} & (read_select ? ext_data1 : ext_data0);
        end
    end

    // offset and direction of the step, registered here from the control unit's next step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= 4'd0;
            direction_q <= 1'b0;
        end else begin
            offset_q <= next_offset;
            direction_q <= next_direction;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step5_q <= 11'd0;
            step6_q <= 11'd0;
            step7_q <= 11'd0;
            step8_q <= 11'd0;
            spare5_q <= 12'd0;
            spare6_q <= 12'd0;
            spare7_q <= 12'd0;
        end else begin
            step5_q <= step4;
            step6_q <= step5_q;
            step7_q <= step6_q;
            step8_q <= step7_q;
            spare5_q <= {forward_valid & own4, ext_q[31:21]};
            spare6_q <= spare5_q;
            spare7_q <= spare6_q;
        end
    end

    // input stack
    ttcm_stack #(
        .WIDTH(33)
    ) u_stack (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(forward_valid),
        .pop(backward_valid),
        .next_offset(next_offset),
        .next_direction(next_direction),
        .push_data({ext_q[20:0], iq_q}),
        .pop_data(popped)
    );

    // branch metrics
    ttcm_symbol_metric u_forward_metric (
        .clk(clk),
        .rst_n(rst_n),
        .mode_load(frame_start),
        .mode_next(frame_mode),
        .iq(iq_q),
        .apriori(ext_q[20:0]),
        .own(own4),
        .branch(forward_branch),
        /* verilator lint_off PINCONNECTEMPTY */
        .cbest(),
        .prior()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    ttcm_symbol_metric u_backward_metric (
        .clk(clk),
        .rst_n(rst_n),
        .mode_load(frame_start),
        .mode_next(frame_mode),
        .iq(popped[11:0]),
        .apriori(popped[32:12]),
        .own(own5),
        .branch(backward_branch),
        .cbest(backward_cbest),
        .prior(backward_prior)
    );

    // stored metrics from the spare bits of own-parity words. The shift trails the read by two
    // cycles when descending and by three when ascending, so that a window's metrics stay in place
    // until the initial-metric load that uses them.
    assign collect_load = ascending_q ? spare7_q[11] : spare6_q[11];

    ttcm_clock_gate u_collect_gate (
        .clk(clk),
        .enable(collect_load),
        .scan_en(scan_en),
        .gated_clk(collect_clk)
    );

    always @(posedge collect_clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_q <= 88'd0;
        end else if (collect_load) begin
            collect_q <= {ascending_q ? spare7_q[10:0] : spare6_q[10:0], collect_q[87:11]};
        end
    end

    // initial forward metric
    always @* begin
        forward_load = step6_q[FORWARD] & (step6_q[3:0] == 4'd0);
        if (step6_q[FORWARD_FIRST]) begin
            forward_initial = FRAME_START;
        end else begin
            forward_load = forward_load & ~ascending_q;
            forward_initial = step6_q[FORWARD_LAST] ? (decoder_q ? last1_q : last0_q) : collect_q;
        end
    end

    ttcm_forward u_forward (
        .clk(clk),
        .rst_n(rst_n),
        .enable(step7_q[FORWARD]),
        .load(forward_load),
        .initial_metric(forward_initial),
        .branch(forward_branch),
        .metric(alpha),
        .metric_next(alpha_next)
    );

    ttcm_window u_window (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(step7_q[FORWARD]),
        .read(step7_q[BACKWARD]),
        .next_offset(step6_q[3:0]),
        .next_direction(step6_q[DIRECTION]),
        .write_data(alpha),
        .read_data(alpha_stored),
        .read_next(alpha_selected)
    );

    // initial backward metric
    always @* begin
        backward_load = step7_q[BACKWARD] & (step7_q[3:0] == 4'd0);
        if (step7_q[BACKWARD_LAST]) begin
            backward_initial = EQUAL;
        end else begin
            backward_load = backward_load & ascending_q;
            backward_initial = first_iteration_q ? EQUAL : collect_q;
        end
    end

    ttcm_backward u_backward (
        .clk(clk),
        .rst_n(rst_n),
        .enable(step8_q[BACKWARD]),
        .load(backward_load),
        .initial_metric(backward_initial),
        .branch(backward_branch),
        .metric(beta),
        .metric_next(beta_next),
        .metric_update(beta_update)
    );

    // copies of the window read and backward metric registers for the a-posteriori unit. They sit
    // in this module so that synthesis does not merge them with the originals.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_copy_q <= 88'd0;
            beta_copy_q <= 88'd0;
        end else begin
            if (step7_q[BACKWARD]) begin
                alpha_copy_q <= alpha_selected;
            end
            if (backward_load | step8_q[BACKWARD]) begin
                beta_copy_q <= beta_update;
            end
        end
    end

    // forward metric at the start of the last window, one register for each decoder
    assign last_load = ascending_q & step7_q[FORWARD] & (step7_q[3:0] == 4'd0) & step7_q[FORWARD_LAST];
    assign last0_load = last_load & ~decoder_q;
    assign last1_load = last_load & decoder_q;

    ttcm_clock_gate u_last0_gate (
        .clk(clk),
        .enable(last0_load),
        .scan_en(scan_en),
        .gated_clk(last0_clk)
    );

    ttcm_clock_gate u_last1_gate (
        .clk(clk),
        .enable(last1_load),
        .scan_en(scan_en),
        .gated_clk(last1_clk)
    );

    always @(posedge last0_clk or negedge rst_n) begin
        if (!rst_n) begin
            last0_q <= 88'd0;
        end else if (last0_load) begin
            last0_q <= alpha;
        end
    end

    always @(posedge last1_clk or negedge rst_n) begin
        if (!rst_n) begin
            last1_q <= 88'd0;
        end else if (last1_load) begin
            last1_q <= alpha;
        end
    end

    // metric for the spare bits of this window, the start of the previous window when ascending
    // and the end of this window when descending
    assign stored_load = step7_q[BACKWARD] & (step7_q[3:0] == 4'd0);

    ttcm_clock_gate u_stored_gate (
        .clk(clk),
        .enable(stored_load),
        .scan_en(scan_en),
        .gated_clk(stored_clk)
    );

    always @(posedge stored_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_q <= 88'd0;
        end else if (stored_load) begin
            if (ascending_q) begin
                stored_q <= alpha_stored;
            end else begin
                if (backward_load) begin
                    stored_q <= backward_initial;
                end else begin
                    stored_q <= step8_q[BACKWARD] ? beta_next : beta;
                end
            end
        end
    end

    assign spare_state = ~step8_q[3:1];

    // a-posteriori unit
    ttcm_app #(
        .TAG_WIDTH(13)
    ) u_app (
        .clk(clk),
        .rst_n(rst_n),
        .valid(step8_q[BACKWARD]),
        .alpha(alpha_stored),
        .alpha_copy(alpha_copy_q),
        .beta(beta_copy_q),
        .branch(backward_branch),
        .cbest(backward_cbest),
        .prior(backward_prior),
        .tag({stored_q[11 * spare_state +: 11], own8, step8_q[BACKWARD_FIRST]}),
        .result_valid(result_valid),
        .result_difference(result_difference),
        .result_decision(result_decision),
        .result_decided_c(result_decided_c),
        .result_uncoded(result_uncoded),
        .result_tag(result_tag)
    );

    assign result_spare = result_tag[12:2];
    assign result_own = result_tag[1];
    assign result_first = result_tag[0];

endmodule
