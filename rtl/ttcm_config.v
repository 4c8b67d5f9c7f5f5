module ttcm_config (
    input             clk,
    input             rst_n,
    input             count_rst_n,

    input             config_request,
    input      [26:0] config_transfer,
    input             config_pending,
    output            config_acknowledge,
    output            config_ask,
    output     [26:0] config_data,
    output            config_valid,

    input      [15:0] dropped_count,
    output            count_request,
    output     [15:0] count_hold,
    input             count_acknowledge
);

    reg        ask_q;
    reg        acknowledge_q;
    reg        valid_q;
    reg [26:0] config_q;
    reg        count_request_q;
    reg        count_sent_q;
    reg [15:0] count_hold_q;
    wire       request_sync;
    wire       pending_sync;
    wire       count_acknowledge_sync;

    // configuration receive side, reset with the core
    ttcm_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(config_request),
        .q(request_sync)
    );

    // sampled at the same edges as the request, so that at a capture it shows whether an update
    // taken before that sample waits behind the transfer
    ttcm_sync u_pending_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(config_pending),
        .q(pending_sync)
    );

    wire capture = request_sync & ~acknowledge_q;

    // After a core reset the core asks for a transfer and takes the first one behind which no
    // update waits; a transfer with an update behind it is acknowledged and loaded, and the core
    // goes on asking, so the ring domain sends again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ask_q <= 1'b1;
            acknowledge_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            if (capture) begin
                acknowledge_q <= 1'b1;
                if (~pending_sync) begin
                    ask_q <= 1'b0;
                    valid_q <= 1'b1;
                end
            end else if (~request_sync) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    // loaded only under the handshake, so a core reset leaves the last configuration in place
    always @(posedge clk) begin
        if (capture) begin
            config_q <= config_transfer;
        end
    end

    // The ring domain must hold the transfer register for as long as the core may capture it.
    // A reset of the ring domain alone must not change it, which only this check can show in
    // a zero-delay simulation.
    reg        request_seen_q;
    reg [26:0] transfer_seen_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen_q <= 1'b0;
            transfer_seen_q <= 27'd0;
        end else begin
            request_seen_q <= request_sync;
            transfer_seen_q <= config_transfer;
            if (request_sync & request_seen_q) begin
                assert (config_transfer == transfer_seen_q);
            end
        end
    end

    assign config_acknowledge = acknowledge_q;
    assign config_ask = ask_q;
    assign config_data = config_q;
    assign config_valid = valid_q;

    // count send side, reset with the ring domain's half of the handshake (count_rst_n is
    // ring_rst_n released in this clock), so that both halves start together and a core reset
    // alone leaves a count transfer to complete
    ttcm_sync u_count_acknowledge_sync (
        .clk(clk),
        .rst_n(count_rst_n),
        .d(count_acknowledge),
        .q(count_acknowledge_sync)
    );

    wire count_idle = ~count_request_q & ~count_acknowledge_sync;
    wire count_send = count_idle & (~count_sent_q | (dropped_count != count_hold_q));

    always @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            count_request_q <= 1'b0;
            count_sent_q <= 1'b0;
        end else begin
            if (count_send) begin
                count_request_q <= 1'b1;
                count_sent_q <= 1'b1;
            end else if (count_acknowledge_sync) begin
                count_request_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (count_send) begin
            count_hold_q <= dropped_count;
        end
    end

    assign count_request = count_request_q;
    assign count_hold = count_hold_q;

endmodule
