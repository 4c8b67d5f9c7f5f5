module ttcm_control (
    input         clk,
    input         rst_n,

    // frames from the input unit
    input  [1:0]  slot_ready,
    input  [26:0] slot_record0,
    input  [26:0] slot_record1,
    output        frame_take,
    output        frame_take_slot,

    // decision copy
    output        copy_start,
    output        copy_slot,
    output [4:0]  copy_windows,
    input         copy_reading,
    input  [8:0]  copy_address,

    // interleaver
    output        permute_setup,
    output [4:0]  permute_windows,
    output [9:0]  permute_f1,
    output [9:0]  permute_f2,
    output        permute_prepare,
    output        permute_advance,
    output        permute_window_end,
    output        permute_capture_previous,
    output        permute_capture_last,
    input  [8:0]  permute_address,
    input         permute_bank,

    // read requests
    output        iq_read,
    output        iq_read_slot,
    output        iq_read_bank,
    output [8:0]  iq_read_address,
    output        ext_read0,
    output        ext_read1,
    output        ext_copy_read,
    output [8:0]  ext_read_address,

    // frame and half-iteration settings
    output        frame_start,
    output        frame_mode,
    output        half_advance,
    output        ascending,
    output        decide,
    output        uncoded_write,

    // steps to the engines and the exchange unit
    output        read_select,
    output        forward_valid,
    output        backward_valid,
    output [3:0]  next_offset,
    output        next_direction,
    output        forward_first,
    output        forward_last,
    output        backward_first,
    output        backward_last,
    output        address_push,
    output        address_pop,
    output [3:0]  address_next_offset,
    output        address_next_direction,
    output [8:0]  push_address,
    output        push_bank
);

    reg         next_slot_q;
    reg         slot_q;
    reg         busy_q;
    reg         take_q;
    reg         take_slot_q;
    reg  [4:0]  length_q;
    reg  [5:0]  last_window_q;
    reg  [5:0]  half_windows_q;
    reg  [2:0]  runs_q;
    reg  [2:0]  iteration_q;
    reg         decoder_q;
    reg         active_q;
    reg         waiting_q;
    reg  [10:0] step_q;
    reg         iq_read_q;
    reg         iq_slot_q;
    reg         iq_bank_q;
    reg  [8:0]  iq_address_q;
    reg         ext_read0_q;
    reg         ext_read1_q;
    reg         ext_copy_q;
    reg  [8:0]  ext_address_q;
    reg  [20:0] stage_q [0:10];
    reg  [2:0]  clamp;
    wire [26:0] record;
    wire [4:0]  record_windows;
    wire [2:0]  record_runs;
    wire [10:0] last_step;
    wire        half_end;
    wire        final_half;
    wire        take;
    wire        next_decoder;
    wire [2:0]  next_iteration;
    wire        hold;
    wire        start_half;
    wire [6:0]  window;
    wire [3:0]  step_offset;
    wire [6:0]  window_count;
    wire        step_ascending;
    wire        apriori;
    wire        step_forward;
    wire        step_backward;
    wire        step_forward_first;
    wire        step_forward_last;
    wire        step_backward_first;
    wire        step_backward_last;
    wire [5:0]  forward_window;
    wire        natural_bank;
    wire [4:0]  natural_window;
    wire [8:0]  step_address;
    wire        step_bank;
    integer     stage;

    // record of the next slot: N = 32 (length + 1) with a length of 0 read as 1, so W - 1 = length
    assign record = next_slot_q ? slot_record1 : slot_record0;
    assign record_windows = (record[5:1] == 5'd0) ? 5'd1 : record[5:1];

    // iteration clamp by N from the slot turnover, as runs minus one: three up to N = 128, else four
    always @* begin
        if (record_windows <= 5'd3) begin
            clamp = 3'd2;
        end else begin
            clamp = 3'd3;
        end
    end

    assign record_runs = (record[8:6] < clamp) ? record[8:6] : clamp;

    // half-iteration sequence of N + 28 cycles
    assign last_step = {window_count, 4'd0} + 11'd27;
    assign half_end = active_q & (step_q == last_step);
    assign final_half = decoder_q & (iteration_q == runs_q);
    assign take = slot_ready[next_slot_q] & (~busy_q | (half_end & final_half));
    assign next_decoder = ~decoder_q;
    assign next_iteration = decoder_q ? iteration_q + 3'd1 : iteration_q;

    // the second half-iteration of a frame reads port a, which the decision copy may still use
    assign hold = copy_reading & ~decoder_q & (iteration_q == 3'd0);
    assign start_half = take | (half_end & ~final_half & ~hold) | (waiting_q & ~copy_reading);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_slot_q <= 1'b0;
            slot_q <= 1'b0;
            busy_q <= 1'b0;
            take_q <= 1'b0;
            take_slot_q <= 1'b0;
            length_q <= 5'd1;
            last_window_q <= 6'd3;
            half_windows_q <= 6'd2;
            runs_q <= 3'd0;
            iteration_q <= 3'd0;
            decoder_q <= 1'b0;
            active_q <= 1'b0;
            waiting_q <= 1'b0;
            step_q <= 11'd0;
        end else begin
            take_q <= take;
            if (take) begin
                take_slot_q <= next_slot_q;
                next_slot_q <= ~next_slot_q;
                slot_q <= next_slot_q;
                busy_q <= 1'b1;
                length_q <= record_windows;
                last_window_q <= {record_windows, 1'b1};
                half_windows_q <= {1'b0, record_windows} + 6'd1;
                runs_q <= record_runs;
                iteration_q <= 3'd0;
                decoder_q <= 1'b0;
            end else if (half_end & final_half) begin
                busy_q <= 1'b0;
            end else if (half_end) begin
                decoder_q <= next_decoder;
                iteration_q <= next_iteration;
            end

            if (start_half) begin
                active_q <= 1'b1;
                waiting_q <= 1'b0;
                step_q <= 11'd0;
            end else if (half_end) begin
                active_q <= 1'b0;
                waiting_q <= ~final_half;
            end else if (active_q) begin
                step_q <= step_q + 11'd1;
            end
        end
    end

    // step of the current cycle: window in processing order, offset in the window
    assign window = step_q[10:4];
    assign step_offset = step_q[3:0];
    assign window_count = {1'b0, last_window_q} + 7'd1;
    assign step_ascending = ~iteration_q[0];
    assign apriori = decoder_q | (iteration_q != 3'd0);
    assign step_forward = active_q & (window < window_count);
    assign step_backward = active_q & (window != 7'd0) & (window <= window_count);
    assign step_forward_first = step_ascending ? (window == 7'd0) : (window == {1'b0, last_window_q});
    assign step_forward_last = step_ascending ? (window == {1'b0, last_window_q}) : (window == 7'd0);
    assign step_backward_first = step_ascending ? (window == 7'd1) : (window == window_count);
    assign step_backward_last = step_ascending ? (window == window_count) : (window == 7'd1);
    assign forward_window = step_ascending ? window[5:0] : last_window_q - window[5:0];

    // symbol x in bank x >= N/2 at word x mod N/2
    assign natural_bank = forward_window >= half_windows_q;
    assign natural_window = natural_bank ? forward_window[4:0] - half_windows_q[4:0] : forward_window[4:0];

    // decoder 1 reads x, decoder 2 reads pi(x)
    assign step_address = decoder_q ? permute_address : {natural_window, step_offset};
    assign step_bank = decoder_q ? permute_bank : natural_bank;

    // read request registers, shared with the decision copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iq_read_q <= 1'b0;
            iq_slot_q <= 1'b0;
            iq_bank_q <= 1'b0;
            iq_address_q <= 9'd0;
            ext_read0_q <= 1'b0;
            ext_read1_q <= 1'b0;
            ext_copy_q <= 1'b0;
            ext_address_q <= 9'd0;
        end else begin
            iq_read_q <= step_forward;
            iq_slot_q <= slot_q;
            iq_bank_q <= step_bank;
            iq_address_q <= step_address;
            ext_read0_q <= copy_reading | (step_forward & apriori & ~step_bank);
            ext_read1_q <= copy_reading | (step_forward & apriori & step_bank);
            ext_copy_q <= copy_reading;
            ext_address_q <= copy_reading ? copy_address : step_address;
        end
    end

    // step pipeline: read select three cycles and the engine step four cycles after the request,
    // the exchange unit's address stack ten cycles after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < 11; stage = stage + 1) begin
                stage_q[stage] <= 21'd0;
            end
        end else begin
            stage_q[0] <= {step_address, step_bank, step_backward_last, step_backward_first, step_forward_last,
                           step_forward_first, step_q[4], step_backward, step_forward, step_offset};
            for (stage = 1; stage < 11; stage = stage + 1) begin
                stage_q[stage] <= stage_q[stage - 1];
            end
        end
    end

    assign frame_take = take_q;
    assign frame_take_slot = take_slot_q;

    assign copy_start = half_end & final_half;
    assign copy_slot = slot_q;
    assign copy_windows = length_q;

    assign permute_setup = take;
    assign permute_windows = record_windows;
    assign permute_f1 = {record[17:9], 1'b1};
    assign permute_f2 = {record[26:18], 1'b0};
    assign permute_prepare = start_half;
    assign permute_advance = step_forward & decoder_q;
    assign permute_window_end = step_offset == 4'd15;
    assign permute_capture_previous = (step_offset == 4'd0) & (window == {1'b0, last_window_q - 6'd1});
    assign permute_capture_last = (step_offset == 4'd0) & (window == {1'b0, last_window_q});

    assign iq_read = iq_read_q;
    assign iq_read_slot = iq_slot_q;
    assign iq_read_bank = iq_bank_q;
    assign iq_read_address = iq_address_q;
    assign ext_read0 = ext_read0_q;
    assign ext_read1 = ext_read1_q;
    assign ext_copy_read = ext_copy_q;
    assign ext_read_address = ext_address_q;

    assign frame_start = take;
    assign frame_mode = record[0];
    assign half_advance = half_end & ~final_half;
    assign ascending = step_ascending;
    assign decide = final_half;
    assign uncoded_write = ~decoder_q & (iteration_q == runs_q);

    assign read_select = stage_q[3][11];
    assign forward_valid = stage_q[4][4];
    assign backward_valid = stage_q[4][5];
    assign next_offset = stage_q[3][3:0];
    assign next_direction = stage_q[3][6];
    assign forward_first = stage_q[4][7];
    assign forward_last = stage_q[4][8];
    assign backward_first = stage_q[4][9];
    assign backward_last = stage_q[4][10];
    assign address_push = stage_q[10][4];
    assign address_pop = stage_q[10][5];
    assign address_next_offset = stage_q[9][3:0];
    assign address_next_direction = stage_q[9][6];
    assign push_address = stage_q[10][20:12];
    assign push_bank = stage_q[10][11];

endmodule
