    // the count register changes only at a capture, and takes the held count
    reg [1:0]  check_edges_q = 2'b00;
    reg        check_capture_last_q;
    reg [15:0] check_hold_last_q;
    reg [15:0] check_count_last_q;

    always @(posedge ring_clk) begin
        check_edges_q <= {check_edges_q[0], 1'b1};
        check_capture_last_q <= count_capture;
        check_hold_last_q <= count_hold;
        check_count_last_q <= count_q;
    end

    always @* begin
        if (check_edges_q[1] & (count_q != check_count_last_q)) begin
            assert (check_capture_last_q);
            assert (count_q == check_hold_last_q);
        end
    end

    always @* begin
        cover (check_edges_q[1] & (count_q != check_count_last_q));
    end
