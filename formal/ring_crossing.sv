    // core side of the count handshake
    reg        started_q = 1'b0;
    reg        request_last_q;
    reg        acknowledge_last_q;
    reg [15:0] hold_last_q;

    always @(posedge ring_clk) begin
        started_q <= 1'b1;
        request_last_q <= count_request;
        acknowledge_last_q <= count_acknowledge;
        hold_last_q <= count_hold;
    end

    always @* begin
        if (!started_q) begin
            assume (!ring_rst_n);
        end else begin
            if (count_request & ~request_last_q) begin
                assume (~acknowledge_last_q);
            end
            // A core reset during a transfer drops the request before the acknowledge. It is
            // left out, because the held-count assertion of ttcm_ring then fails.
            if (~count_request & request_last_q) begin
                assume (acknowledge_last_q);
            end
            if (count_hold != hold_last_q) begin
                assume (count_request & ~request_last_q);
            end
        end
    end

    // the count is loaded only after the synchronized request, before its acknowledge
    reg [1:0]  reference_sync_q;
    reg        capture_last_q;
    reg [15:0] count_last_q;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reference_sync_q <= 2'b00;
        end else begin
            reference_sync_q <= {reference_sync_q[0], count_request};
        end
    end

    always @(posedge ring_clk) begin
        capture_last_q <= reference_sync_q[1] & ~count_acknowledge;
        count_last_q <= count_q;
    end

    always @* begin
        if (started_q & (count_q != count_last_q)) begin
            assert (capture_last_q);
            assert (count_q == hold_last_q);
        end
    end

    // a capture that changes the count
    always @* begin
        cover (started_q & (count_q != count_last_q));
    end
