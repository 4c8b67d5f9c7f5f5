    // set where a copy of metric_q that updates in every cycle can differ from it, cleared by a load
    reg metric_stale_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_stale_q <= 1'b0;
        end else if (load) begin
            metric_stale_q <= 1'b0;
        end else if (~enable) begin
            metric_stale_q <= 1'b1;
        end
    end
