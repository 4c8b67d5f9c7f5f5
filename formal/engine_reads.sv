    // reads of the metric registers
    wire forward_stale = u_forward.metric_stale_q;
    wire backward_stale = u_backward.metric_stale_q;
    wire forward_step = step7_q[FORWARD];
    wire forward_last_capture = ascending_q & step7_q[FORWARD] & (step7_q[3:0] == 4'd0) & step7_q[FORWARD_LAST];
    wire backward_step = step8_q[BACKWARD] & ~backward_load;
    wire spare_capture = step7_q[BACKWARD] & (step7_q[3:0] == 4'd0) & ~ascending_q & ~backward_load;

`ifdef CHECK_FORWARD
    always @* begin
        if (forward_stale) begin
            // forward step
            assert (~(forward_step & ~forward_load));

            // window write
            assert (~forward_step);

            // last-window metric
            assert (~forward_last_capture);
        end
    end

    // first forward step
    always @* begin
        cover (forward_step);
    end
`endif

`ifdef CHECK_BACKWARD
    always @* begin
        if (backward_stale) begin
            // backward step and metric copy
            assert (~backward_step);

            // spare-bit capture
            assert (~spare_capture);
        end
    end

    // a load after a cycle without step
    always @* begin
        cover (backward_stale & backward_load);
    end
`endif

`ifdef REACH_DESCENDING
    // The descending window start is asked for as a failing assertion, not a cover, because it
    // lies over 200 cycles from reset, where abc bmc3 is much faster than smtbmc.
    always @* begin
        assert (~spare_capture);
    end
`endif
