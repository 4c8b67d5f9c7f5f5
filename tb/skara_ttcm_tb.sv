`timescale 1ns / 1ps

module skara_ttcm_tb;

  localparam int VectorWords = 65536;
  localparam int MaxFrames = 64;
  localparam int MaxJobs = 512;
  localparam int ChainBits = 43;
  localparam logic [26:0] ResetConfig = {9'd32, 9'd15, 3'd3, 5'd31, 1'b0};
  localparam real RingPeriod = 50.0;
  localparam real RingPhase = 7.3;
  localparam int ConfigSettle = 6;
  localparam int CountSettle = 16;
  localparam int RingResetSettle = 10;
  localparam real TransferResetDelays[5] = '{55.0, 65.0, 75.0, 90.0, 115.0};
  // ring cycles from a ring write inside a core reset to the release
  localparam int WriteInResetRelease[4] = '{0, 10, 30, 20};
  // core resets after a dropped frame: the first distance in cycles after its last symbol, the
  // spread of distances, and the rounds
  localparam int CountResetFirst = 2;
  localparam int CountResetSpread = 24;
  localparam int CountResetRounds = 96;
  localparam int CountResetCycles = 500;
  localparam int WorkloadLimit = 8600;
  localparam int SustainedFrames = 8;
  localparam int SustainedLength = 1024;
  localparam int SustainedIterations = 4;
  localparam int SustainedPasses = 2;
  localparam int HalfTail = 28;
  localparam int LinkCycles = 235;
  localparam int LinkSymbols = 24;
  localparam int SourceQueueLimit = 4;
  // At the link rate the output unit reads 15 to 23 words ahead of the source, so only a long
  // stall near a frame's first byte holds the source back. Every frame's first byte starts a
  // burst of 200 to 400 cycles, and later bursts start only while a byte is offered.
  localparam int LinkFirstShortest = 200;
  localparam int LinkFirstSpread = 201;
  localparam int LinkBurstChance = 10;
  localparam int LinkBurstShortest = 20;
  localparam int LinkBurstSpread = 281;
  // At N = 1,024 the slot turnover leaves about 1,085 cycles spare at the link rate, so a
  // first-byte burst must be longer than that to hold the source at all.
  localparam int LongFirstShortest = 1400;
  localparam int LongFirstSpread = 501;
  // After a step down the long frame's first byte starts a burst longer than the step-down time,
  // so that the in_ready-low stretch it causes needs the stalled cycles in its bound. The burst
  // is the step-down time rounded up to StepBurstRound cycles, plus up to StepFirstSpread - 1.
  localparam int StepBurstRound = 500;
  localparam int StepFirstSpread = 501;
  // step downs of the stepdown run, as file frames: the long frame, the first of the short ones,
  // how many short ones the file holds and how many the bench sends, taking them in turn
  localparam int Steps = 3;
  localparam int StepLong [Steps] = '{0, 4, 0};
  localparam int StepShort [Steps] = '{1, 5, 7};
  localparam int StepShortFrames [Steps] = '{3, 2, 2};
  localparam int StepShortJobs [Steps] = '{3, 3, 32};
  // only at the first step do the frame ends return to the link period within the frames sent
  localparam bit StepPeriodCheck [Steps] = '{1, 0, 0};
  // in_ready-low time of the interface description and symbols to hold of the integration notes
  localparam int StepLowTable [Steps] = '{1422, 3929, 8316};
  localparam int StepHoldTable [Steps] = '{146, 402, 910};
  // The frame ahead of the long one stalls from its first byte until after the long frame's
  // decision copy, so that the long frame's slot is released only when that output ends.
  localparam int AheadFrame = 4;
  localparam int AheadFirstShortest = 11000;
  localparam int AheadFirstSpread = 501;
  // In a sustained pass one frame's output stalls in one burst only, since a stall moves a frame
  // end only once the output unit's byte queue is full.
  localparam int LoneBurstShortest = 200;
  localparam int LoneBurstSpread = 401;
  localparam int LoneBurstLead = 16;
  localparam int ReleaseDelay = 14;
  localparam real PeriodMargin = 8.0;
  localparam int HoldCycles = 1500;
  localparam int HoldAfterBytes = 16;
  localparam int ReadLead = 64;
  localparam int LatencyMargin = 32;
  localparam int CopyToByte = 40;
  // reset synchronizer, request synchronizer, capture and the in_ready register
  localparam int ReadyAfterTransfer = 6;
  localparam int BurstLongest = 24;
  localparam int BufferedSymbols = 6;
  localparam int ErrorsShown = 12;
  localparam int ErrorsFatal = 60;

  typedef enum int {OutAlways, OutRandom, OutHeld} out_policy_t;
  typedef enum int {ResetInCopy, ResetHeldOutput, ResetAfterInput, ResetAnywhere} reset_moment_t;

  // plusargs
  string test_name = "workload";
  string run_name;
  int unsigned seed = 1;
  real period_ns = 8.51;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [5:0] in_i = '0;
  logic [5:0] in_q = '0;
  logic in_start = 1'b0;
  logic in_end = 1'b0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [7:0] out_data;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [8:0] scan_out;

  // the rtl carries its own assertion that no i/q macro sees two accesses in one cycle,
  // so every run below also exercises that rule
  skara_ttcm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_start   (in_start),
    .in_end     (in_end),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RingPhase);
    forever #(RingPeriod / 2.0) ring_clk = ~ring_clk;
  end

  // vectors
  logic [31:0] vectors [VectorWords];
  int frame_count;
  logic [31:0] frame_config [MaxFrames];
  int symbol_base [MaxFrames];
  int symbol_count [MaxFrames];
  int byte_base [MaxFrames];
  int byte_count [MaxFrames];

  // jobs: one pass of one frame of the vector file through the input
  int job_total = 0;
  int job_entry [MaxJobs];
  bit job_write [MaxJobs];
  bit job_probe [MaxJobs];
  bit job_ready [MaxJobs];
  bit job_started [MaxJobs];
  bit job_accepted [MaxJobs];
  bit job_input_done [MaxJobs];
  int job_input_cycle [MaxJobs];
  int job_length [MaxJobs];
  int job_decode_limit [MaxJobs];
  int job_read_limit [MaxJobs];
  string job_decode_reason [MaxJobs];
  string job_read_reason [MaxJobs];
  int job_offer_cycle [MaxJobs];
  bit job_offered [MaxJobs];
  bit job_held [MaxJobs];
  int job_end_cycle [MaxJobs];
  int job_end_stalls [MaxJobs];
  int job_end_idle [MaxJobs];

  // run state
  int cycle = 0;
  int watchdog_cycles = 2_000_000;
  int errors = 0;
  string first_error = "";
  bit finished = 0;
  out_policy_t out_policy = OutAlways;
  bit input_gaps = 0;
  bit early_updates = 0;
  bit zero_lengths = 0;
  bit writer_busy = 0;
  bit driver_busy = 0;
  bit abort_input = 0;
  int drive_job = 0;
  int drive_index = 0;
  bit symbol_taken = 0;
  int out_burst = 0;
  int burst_chance = 10;
  int burst_shortest = 3;
  int burst_spread = 37;
  bit burst_on_valid = 0;
  int in_burst = 0;
  bit first_bursts = 0;
  int first_burst_shortest = LinkFirstShortest;
  int first_burst_spread = LinkFirstSpread;
  int long_burst_job = -1;
  int long_burst_shortest = 0;
  int long_burst_spread = 1;
  int calm_job = -1;
  int lone_burst_job = -1;
  int lone_burst_byte = 0;
  int lone_burst_cycles = 0;
  bit lone_burst_done = 0;
  int quiet_first = -1;
  int quiet_last = -2;

  // core model
  logic [26:0] core_config = ResetConfig;
  bit config_settling = 1;
  bit frame_open = 0;
  int frame_job = 0;
  int frame_symbols = 0;
  int frame_size = 0;
  logic [26:0] frame_setting = '0;
  int dropped = 0;
  int dropped_total = 0;
  bit count_valid = 0;
  realtime count_change_time = 0.0;
  int out_queue [$];
  int out_position = 0;
  bit offer_seen = 0;
  int previous_output = -1;
  int entry_latency [MaxFrames];
  int frames_accepted = 0;
  int slot_job [2] = '{-1, -1};
  int slot_margin = 1 << 30;
  int latency_low_margin = 1 << 30;
  int follow_margin = 1 << 30;
  int held_offers = 0;
  int latency_high_margin = 1 << 30;
  int frames_done = 0;
  int frames_lost = 0;
  int bytes_checked = 0;
  int bytes_counted = 0;
  int mismatches = 0;

  // link-rate source
  bit link_paced = 0;
  bit link_active = 0;
  bit link_late = 0;
  int link_start = 0;
  int link_total = 0;
  int link_due = 0;
  int link_taken = 0;
  int link_length = 0;
  int link_low = 0;
  int queue_peak [int];
  int queue_over_cycle [int];
  int low_peak [int];
  int low_peak_end [int];

  // link-rate source under output backpressure, by 2 N, or by 2 N + mode
  bit link_stalled = 0;
  int stall_window [$];
  int steady_low [int];
  int window_peak [int];
  int deepest_window [int];
  int queue_margin [int];
  int queue_margin_cycle [int];
  int queue_margin_depth [int];
  int queue_margin_window [int];
  int low_margin [int];
  int low_margin_cycle [int];
  int low_margin_stretch [int];
  int low_margin_window [int];
  int pressure_peak [int];
  int pressure_low_peak [int];
  bit link_by_mode = 0;
  int link_mode = 0;

  // step down, with the stalled output cycles of the long frame and of a frame ahead of it
  bit step_tracked = 0;
  int step_ahead_job = -1;
  int step_long_job = -1;
  real step_time = 0.0;
  real step_extra_cycles = 0.0;
  int step_extra_taken = 0;
  int step_stalls = 0;
  int step_long_stalls = 0;
  int step_ahead_stalls = 0;
  // largest excess over the bounds with the stalled cycles under test left out
  int step_low_excess = 0;
  int step_queue_excess = 0;
  int step_queue_peak = 0;
  int step_low_peak = 0;
  int step_low_peak_end = 0;
  // margins before and after the long frame's first stalled cycle
  int step_queue_margin [2];
  int step_queue_cycle [2];
  int step_queue_depth [2];
  int step_queue_stalls [2];
  int step_low_margin [2];
  int step_low_cycle [2];
  int step_low_stretch [2];
  int step_low_stalls [2];

  // output and reset watch
  logic seen_in_ready = 1'b0;
  logic seen_out_valid = 1'b0;
  logic [7:0] seen_out_data = '0;
  bit out_stalled = 0;
  logic [7:0] stalled_data = '0;
  int reset_edges = 0;
  int release_edges = 0;
  bit awaiting_ready = 0;
  bit core_running = 0;
  bit first_offer_due = 0;
  realtime release_time = 0.0;
  int ready_delay_max = 0;
  int ready_delay = 0;

  // pass measurement
  int pass_first_job = -1;
  int pass_start_cycle = 0;
  bit measuring = 0;
  bit input_finished = 0;
  int stall_cycles = 0;
  int idle_cycles = 0;
  int stall_total = 0;
  int held_total = 0;

  // ring model
  logic [ChainBits-1:0] chain = '0;
  logic [ChainBits-1:0] chain_known = '0;
  logic [26:0] shadow = ResetConfig;
  int ring_bits_checked = 0;
  int shifts_since_update = ChainBits;
  logic [15:0] loaded_count = '0;
  logic [15:0] count_seen = '0;
  bit count_compared = 0;
  int count_checks = 0;
  int updates_since_ring_reset = 0;
  int in_flight_at_update = 0;

  function automatic int frame_length(logic [26:0] setting);
    int length = int'(setting[5:1]);
    if (length == 0) length = 1;
    return 32 * (length + 1);
  endfunction

  function automatic int frame_bytes(logic [26:0] setting);
    return setting[0] ? 3 * frame_length(setting) / 8 : frame_length(setting) / 4;
  endfunction

  function automatic int iterations_run(logic [26:0] setting);
    int n = frame_length(setting);
    int limit = n <= 128 ? 3 : 4;
    int configured = int'(setting[8:6]) + 1;
    return configured < limit ? configured : limit;
  endfunction

  function automatic bit link_run();
    return test_name == "linkrate" || test_name == "stepdown";
  endfunction

  // symbol k of a link-rate run is due floor(k x 117.5 / 12) cycles after the first
  function automatic int link_due_cycle(int symbol);
    return link_start + symbol * LinkCycles / LinkSymbols;
  endfunction

  function automatic real link_period(int n);
    return real'(n * LinkCycles) / LinkSymbols;
  endfunction

  function automatic int in_flight();
    return out_queue.size() + int'(frame_open);
  endfunction

  // a length field of 0 reads as 1
  function automatic logic [26:0] normal(logic [26:0] setting);
    return setting[5:1] == 0 ? setting | 27'd2 : setting;
  endfunction

  // the setting written for a job, with the length field of 1 written as 0 on every other job
  // of a run that asks for it
  function automatic logic [26:0] job_setting(int job);
    logic [26:0] setting = frame_config[job_entry[job]][26:0];
    if (zero_lengths && job % 2 == 1 && setting[5:1] == 1) setting[5:1] = 0;
    return setting;
  endfunction

  function automatic string describe(logic [26:0] setting);
    string mode = setting[0] ? "16qam" : "8psk";
    return $sformatf("%s N %0d iterations %0d f1 %0d f2 %0d", mode,
                     frame_length(setting), int'(setting[8:6]) + 1,
                     2 * int'(setting[17:9]) + 1, 2 * int'(setting[26:18]));
  endfunction

  // reporting
  function automatic void summary();
    $display("margins: latency %0d cycles above the shortest and %0d below the longest, following frames %0d, slot reuse %0d; %0d first bytes behind the previous frame's output",
             latency_low_margin, latency_high_margin, follow_margin, slot_margin, held_offers);
    $display("summary %s: frames %0d, bytes checked %0d, bytes counted %0d, mismatches %0d, lost frames %0d, dropped %0d, ring bits checked %0d, count checks %0d, cycles %0d",
             run_name, frames_done, bytes_checked, bytes_counted, mismatches, frames_lost,
             dropped_total, ring_bits_checked, count_checks, cycle);
  endfunction

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1;
    summary();
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ErrorsShown) $display("error at cycle %0d: %s", cycle, message);
    if (errors >= ErrorsFatal) fail($sformatf("%0d errors, the first: %s", errors, first_error));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    if (errors != 0) begin
      fail($sformatf("%0d errors, the first: %s", errors, first_error));
      return;
    end
    finished = 1;
    summary();
    $display("BENCH PASS");
    $finish;
  endfunction

  // vector file; returns what is wrong with it, or an empty string
  function automatic string load_vectors(string path);
    int position = 1;
    foreach (vectors[i]) vectors[i] = '1;
    $readmemh(path, vectors);
    if (vectors[0] === '1) return $sformatf("no vectors read from %s", path);
    frame_count = vectors[0];
    if (frame_count < 1 || frame_count > MaxFrames) return $sformatf("%s: frame count %0d", path, frame_count);
    for (int f = 0; f < frame_count; f++) begin
      logic [26:0] setting;
      if (position + 2 >= VectorWords) return $sformatf("%s: frame %0d runs past the end", path, f);
      frame_config[f] = vectors[position];
      setting = frame_config[f][26:0];
      symbol_count[f] = vectors[position + 1];
      symbol_base[f] = position + 2;
      if (frame_config[f][29:27] != 0 || symbol_count[f] < 1 || symbol_count[f] > 4096)
        return $sformatf("%s: frame %0d has a bad header", path, f);
      position = symbol_base[f] + symbol_count[f];
      if (position >= VectorWords) return $sformatf("%s: frame %0d runs past the end", path, f);
      byte_count[f] = vectors[position];
      byte_base[f] = position + 1;
      if (byte_count[f] < 0 || byte_count[f] > 1024) return $sformatf("%s: frame %0d has a bad byte count", path, f);
      position = byte_base[f] + byte_count[f];
      if (position >= VectorWords) return $sformatf("%s: frame %0d runs past the end", path, f);
      for (int w = symbol_base[f]; w < symbol_base[f] + symbol_count[f]; w++)
        if (vectors[w][31:14] != 0) return $sformatf("%s: frame %0d has a bad symbol word", path, f);
      for (int w = byte_base[f]; w < position; w++)
        if (vectors[w][31:8] != 0) return $sformatf("%s: frame %0d has a bad byte word", path, f);
      if (frame_config[f][31] && byte_count[f] != 0)
        return $sformatf("%s: dropped frame %0d expects bytes", path, f);
      if (!frame_config[f][31] && (symbol_count[f] != frame_length(setting) || byte_count[f] != frame_bytes(setting)))
        return $sformatf("%s: frame %0d (%s) has %0d symbols and %0d bytes", path, f, describe(setting),
                         symbol_count[f], byte_count[f]);
    end
    if (vectors[position] !== '1) return $sformatf("%s: words after the last frame", path);
    return "";
  endfunction

  // cycles for every frame of the file to go through the ring, input, decoder and output,
  // doubled, times the passes the run makes
  function automatic int frame_budget(int f);
    logic [26:0] setting = frame_config[f][26:0];
    int n = frame_length(setting);
    int symbol_cycles = link_run() ? (LinkCycles + LinkSymbols - 1) / LinkSymbols : 1;
    int budget = int'(60.0 * RingPeriod / period_ns) + symbol_cycles * symbol_count[f];
    if (!frame_config[f][31]) budget += 2 * iterations_run(setting) * (n + 40) + n / 2 + n;
    return budget;
  endfunction

  // each step twice with its long burst, and the first step again behind the frame ahead
  function automatic int stepdown_budget();
    int budget = frame_budget(AheadFrame) + AheadFirstShortest + AheadFirstSpread;
    for (int step = 0; step < Steps; step++) begin
      int pass = frame_budget(StepLong[step]);
      for (int k = 0; k < StepShortJobs[step]; k++) pass += frame_budget(StepShort[step] + k % StepShortFrames[step]);
      budget += (step == 0 ? 3 : 2) * pass + int'(step_down_time(step)) + StepBurstRound + StepFirstSpread;
    end
    return budget;
  endfunction

  function automatic int watchdog_budget();
    int budget = 0;
    if (test_name == "stepdown" && stepdown_file_problem() == "") return 2 * stepdown_budget() + 8000;
    for (int f = 0; f < frame_count; f++) budget += frame_budget(f);
    budget *= test_name == "reset" || test_name == "sustained" ? 4 :
              test_name == "stall" || test_name == "ring" ? 3 :
              test_name == "linkrate" || test_name == "longshort" || test_name == "stepdown" ? 2 : 1;
    if (test_name == "ring") budget += CountResetRounds * CountResetCycles;
    return 2 * budget + 8000;
  endfunction

  function automatic int add_job(int entry, bit write, bit probe);
    int job = job_total;
    if (job >= MaxJobs) fail("too many jobs");
    job_entry[job] = entry;
    job_write[job] = write;
    job_probe[job] = probe;
    job_total++;
    return job;
  endfunction

  // one job per frame of the file, written to the ring before each frame
  function automatic int add_file_jobs(bit always_write);
    int first = job_total;
    logic [26:0] planned = shadow;
    for (int f = 0; f < frame_count; f++) begin
      logic [26:0] setting = frame_config[f][26:0];
      void'(add_job(f, always_write || setting != planned, 0));
      planned = setting;
    end
    return first;
  endfunction

  // framing rules of the input, applied to every transferred symbol
  function automatic void count_drop();
    dropped = dropped < 65535 ? dropped + 1 : dropped;
    dropped_total++;
    count_valid = 1;
    count_change_time = $realtime;
  endfunction

  function automatic void accept_frame();
    int entry = job_entry[frame_job];
    job_accepted[frame_job] = 1;
    job_input_cycle[frame_job] = cycle;
    job_length[frame_job] = frame_size;
    job_decode_limit[frame_job] = 1 << 30;
    job_read_limit[frame_job] = 1 << 30;
    slot_job[frames_accepted % 2] = frame_job;
    frames_accepted++;
    if (normal(frame_setting) != normal(frame_config[entry][26:0]))
      error($sformatf("bench: frame %0d started under %s", frame_job, describe(frame_setting)));
    if (byte_count[entry] != 0) out_queue.push_back(frame_job);
  endfunction

  // Frames take the two slots in turn. A taken symbol may wait in the edge register and the
  // four-symbol buffer, and the registered in_ready can lag by one, so when symbol k is taken,
  // symbol k - BufferedSymbols has its place: the frame accepted two before is out of the
  // decoder, and the output unit has read or passed the word. Both are bounded from that frame's
  // first byte, which follows the decoder by at least the N/2-cycle copy and the first read by at
  // most ReadLead cycles, with one read a cycle in natural order.
  //
  // The output unit reads on into the next frame while the last bytes of a frame wait under a
  // stall, so a first byte that comes within ReadLead cycles of the previous frame's last byte
  // may have waited for that output. Such a first byte bounds neither its own frame's slot nor the
  // decoding of the frame after it.
  function automatic void check_slot(int symbol, int taken);
    int old = slot_job[frames_accepted % 2];
    int half = frame_size / 2;
    int old_half, word, old_symbol, limit;
    if (old < 0) return;
    old_half = job_length[old] / 2;
    limit = cycle + old_half + ReadLead;
    if (limit < job_decode_limit[old]) begin
      job_decode_limit[old] = limit;
      job_decode_reason[old] = $sformatf("in_ready took symbol %0d of frame %0d at cycle %0d while frame %0d was still in its slot, waiting for or in decoding",
                                         taken, frame_job, cycle, old);
    end
    word = symbol % half;
    old_symbol = word < old_half ? symbol / half * old_half + word : (symbol / half + 1) * old_half - 1;
    limit = cycle + ReadLead - old_symbol;
    if (limit < job_read_limit[old]) begin
      job_read_limit[old] = limit;
      job_read_reason[old] = $sformatf("in_ready took symbol %0d of frame %0d at cycle %0d before the output unit reached symbol %0d of frame %0d, which holds the word of symbol %0d",
                                       taken, frame_job, cycle, old_symbol, old, symbol);
    end
    if (job_offered[old]) check_slot_limits(old);
  endfunction

  function automatic void check_slot_limits(int job);
    int limit = job_decode_limit[job] < job_read_limit[job] ? job_decode_limit[job] : job_read_limit[job];
    if (!job_held[job]) begin
      if (limit - job_offer_cycle[job] < slot_margin) slot_margin = limit - job_offer_cycle[job];
      if (job_offer_cycle[job] > job_decode_limit[job])
        error($sformatf("%s (its first byte came at cycle %0d)", job_decode_reason[job], job_offer_cycle[job]));
      else if (job_offer_cycle[job] > job_read_limit[job])
        error($sformatf("%s (its first byte came at cycle %0d)", job_read_reason[job], job_offer_cycle[job]));
    end
    job_decode_limit[job] = 1 << 30;
    job_read_limit[job] = 1 << 30;
  endfunction

  function automatic void take_symbol();
    if (drive_index == 0) job_started[drive_job] = 1;
    if (in_start) begin
      if (config_settling) error("bench: in_start while a configuration transfer may be in flight");
      if (frame_open) count_drop();
      frame_open = 1;
      frame_job = drive_job;
      frame_symbols = 1;
      frame_setting = core_config;
      frame_size = frame_length(core_config);
      if (in_end) begin
        count_drop();
        frame_open = 0;
      end
    end else if (frame_open) begin
      frame_symbols++;
      if (frame_symbols > BufferedSymbols) check_slot(frame_symbols - 1 - BufferedSymbols, frame_symbols - 1);
      if (in_end) begin
        if (frame_symbols == frame_size) accept_frame();
        else count_drop();
        frame_open = 0;
      end else if (frame_symbols == frame_size) begin
        count_drop();
        frame_open = 0;
      end
    end
  endfunction

  // expected output, in order of acceptance
  function automatic void take_byte(logic [7:0] data);
    int job, entry;
    logic [7:0] expected;
    if (out_queue.size() == 0) begin
      error($sformatf("unexpected output byte %02x with no frame pending", data));
      return;
    end
    job = out_queue[0];
    entry = job_entry[job];
    expected = vectors[byte_base[entry] + out_position][7:0];
    if (frame_config[entry][30]) bytes_counted++;
    else begin
      bytes_checked++;
      if (data != expected) begin
        mismatches++;
        error($sformatf("mismatch frame %0d (file frame %0d) byte %0d: expected %02x, got %02x",
                        job, entry, out_position, expected, data));
      end
    end
    out_position++;
    if (out_position == byte_count[entry]) begin
      offer_seen = 0;
      job_end_cycle[job] = cycle;
      job_end_stalls[job] = stall_cycles;
      job_end_idle[job] = idle_cycles;
      frames_done++;
      out_position = 0;
      void'(out_queue.pop_front());
    end
  endfunction

  // A half-iteration takes N + 28 cycles and the decision copy N/2, so the first byte cannot
  // come sooner than their sum after the last symbol. When the engine was free and the previous
  // frame had left, it must come within LatencyMargin cycles of the sum plus the output unit's
  // start.
  //
  // A frame cannot start decoding before the previous one has finished, which is at most
  // CopyToByte cycles before the previous frame's N/2-cycle decision copy and first byte, and
  // its second half-iteration waits for that copy. Its first byte therefore comes no sooner than
  // the later of its first half-iteration and the copy, its other half-iterations and its own copy.
  function automatic void check_latency(int job);
    logic [26:0] setting = frame_config[job_entry[job]][26:0];
    int n = frame_length(setting);
    int runs = iterations_run(setting);
    int half_iteration = n + HalfTail;
    int latency = cycle - job_input_cycle[job];
    int shortest = 2 * runs * half_iteration + n / 2;
    int longest = shortest + 8 + LatencyMargin;
    bit free = previous_output < 0 || (job_input_cycle[job] >= job_offer_cycle[previous_output] &&
                                       job_end_cycle[previous_output] <= job_input_cycle[job] + shortest);
    bit held = previous_output >= 0 && job_end_cycle[previous_output] > cycle - ReadLead;
    if (previous_output >= 0 && !job_held[previous_output]) begin
      int previous_copy = job_length[previous_output] / 2;
      int earliest = job_offer_cycle[previous_output] - previous_copy - CopyToByte +
                     (half_iteration > previous_copy ? half_iteration : previous_copy) +
                     (2 * runs - 1) * half_iteration + n / 2;
      if (cycle - earliest < follow_margin) follow_margin = cycle - earliest;
      if (cycle < earliest)
        error($sformatf("frame %0d offered its first byte at cycle %0d, sooner than cycle %0d after frame %0d",
                        job, cycle, earliest, previous_output));
    end
    job_offer_cycle[job] = cycle;
    job_offered[job] = 1;
    job_held[job] = held;
    if (held) held_offers++;
    check_slot_limits(job);
    if (latency - shortest < latency_low_margin) latency_low_margin = latency - shortest;
    if (latency < shortest)
      error($sformatf("frame %0d offered its first byte %0d cycles after its last symbol, sooner than %0d for %s",
                      job, latency, shortest, describe(setting)));
    if (free) entry_latency[job_entry[job]] = latency;
    if (free && longest - latency < latency_high_margin) latency_high_margin = longest - latency;
    if (free && latency > longest)
      error($sformatf("frame %0d offered its first byte %0d cycles after its last symbol, later than %0d for %s",
                      job, latency, longest, describe(setting)));
    previous_output = job;
  endfunction

  // The source queue holds the symbols that are due but not yet taken, counted after each edge,
  // and is kept by the length of the frame at its head.
  function automatic void track_link();
    int depth;
    if (symbol_taken) link_taken++;
    while (link_due < link_total && link_due_cycle(link_due) <= cycle) link_due++;
    depth = link_due - link_taken;
    link_low = seen_in_ready ? 0 : link_low + 1;
    if (!queue_peak.exists(link_length)) begin
      queue_peak[link_length] = 0;
      queue_over_cycle[link_length] = -1;
      low_peak[link_length] = 0;
      low_peak_end[link_length] = 0;
    end
    if (depth > queue_peak[link_length]) queue_peak[link_length] = depth;
    if (!link_stalled && depth > SourceQueueLimit && queue_over_cycle[link_length] < 0)
      queue_over_cycle[link_length] = cycle;
    if (link_low > low_peak[link_length]) begin
      low_peak[link_length] = link_low;
      low_peak_end[link_length] = cycle;
    end
    if (link_stalled) track_backpressure(depth);
    if (step_tracked && job_started[step_long_job + 1]) track_stepdown(depth);
    if (link_taken == link_total) link_active = 0;
  endfunction

  function automatic int link_queue_bound(int stalled);
    return SourceQueueLimit + (stalled * LinkSymbols + LinkCycles - 1) / LinkCycles;
  endfunction

  // Each stalled output cycle can keep in_ready low for one cycle more, so both bounds grow with
  // the stalled cycles counted over the last frame time at the link rate. The in_ready bound
  // starts from the longest low time of the pass with the output always ready.
  function automatic void track_backpressure(int depth);
    int n = link_length;
    int key = 2 * n + (link_by_mode ? link_mode : 0);
    int window_cycles = int'($ceil(link_period(n)));
    int window, queue_bound, low_bound;
    if (out_stalled) stall_window.push_back(cycle);
    while (stall_window.size() != 0 && stall_window[0] <= cycle - window_cycles) void'(stall_window.pop_front());
    window = stall_window.size();
    queue_bound = link_queue_bound(window);
    low_bound = (steady_low.exists(n) ? steady_low[n] : 0) + window;
    if (!window_peak.exists(key)) begin
      pressure_peak[key] = 0;
      pressure_low_peak[key] = 0;
      window_peak[key] = 0;
      deepest_window[key] = 0;
      queue_margin[key] = 1 << 30;
      queue_margin_cycle[key] = 0;
      queue_margin_depth[key] = 0;
      queue_margin_window[key] = 0;
      low_margin[key] = 1 << 30;
      low_margin_cycle[key] = 0;
      low_margin_stretch[key] = 0;
      low_margin_window[key] = 0;
    end
    if (depth > pressure_peak[key]) pressure_peak[key] = depth;
    if (link_low > pressure_low_peak[key]) pressure_low_peak[key] = link_low;
    if (window > window_peak[key]) window_peak[key] = window;
    if (depth > 0 && depth == pressure_peak[key] && window > deepest_window[key]) deepest_window[key] = window;
    if (depth > 0 && queue_bound - depth < queue_margin[key]) begin
      queue_margin[key] = queue_bound - depth;
      queue_margin_cycle[key] = cycle;
      queue_margin_depth[key] = depth;
      queue_margin_window[key] = window;
    end
    if (link_low > 0 && low_bound - link_low < low_margin[key]) begin
      low_margin[key] = low_bound - link_low;
      low_margin_cycle[key] = cycle;
      low_margin_stretch[key] = link_low;
      low_margin_window[key] = window;
    end
  endfunction

  // sample the outputs half a cycle ahead of the edge that uses them
  always @(negedge clk) begin
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
    if (!rst_n) begin
      reset_edges++;
      if ((core_running || reset_edges > 2) && (in_ready || out_valid))
        error($sformatf("in_ready %b, out_valid %b while rst_n is low", in_ready, out_valid));
    end else if (awaiting_ready) begin
      release_edges++;
      if (in_ready) begin
        awaiting_ready = 0;
        core_running = 1;
        ready_delay = release_edges;
        if (release_edges > ready_delay_max) ready_delay_max = release_edges;
        if (release_edges <= 4)
          error($sformatf("in_ready rose %0d cycles after the core reset, before a configuration transfer could finish",
                          release_edges));
      end else if ($realtime - release_time > 12 * RingPeriod + 24 * period_ns) begin
        fail($sformatf("in_ready still low %0.0f ns after the core reset was released", $realtime - release_time));
      end
    end
  end

  always @(posedge clk) begin
    bit out_taken;
    cycle++;
    symbol_taken = rst_n && in_valid && seen_in_ready;
    out_taken = rst_n && out_ready && seen_out_valid;

    if (rst_n && out_stalled && !(seen_out_valid && seen_out_data == stalled_data))
      error($sformatf("out_valid %b, out_data %02x changed from %02x while out_ready was low",
                      seen_out_valid, seen_out_data, stalled_data));
    out_stalled = rst_n && seen_out_valid && !out_ready;
    stalled_data = seen_out_data;

    if (first_offer_due && rst_n && seen_in_ready) begin
      first_offer_due = 0;
      if (!symbol_taken) error("bench: no symbol offered in the first cycle that in_ready allowed");
    end

    if (out_stalled) stall_total++;
    if (out_stalled && out_queue.size() != 0 && out_queue[0] == step_long_job) step_long_stalls++;
    if (out_stalled && out_queue.size() != 0 && out_queue[0] >= step_ahead_job && out_queue[0] < step_long_job)
      step_ahead_stalls++;
    if (measuring && !out_ready) held_total++;
    if (measuring && out_stalled) stall_cycles++;
    if (measuring && !input_finished && rst_n && !in_valid && seen_in_ready) idle_cycles++;

    if (rst_n && seen_out_valid && out_queue.size() != 0 && out_position == 0 && !offer_seen) begin
      offer_seen = 1;
      check_latency(out_queue[0]);
      if (first_bursts)
        out_burst = out_queue[0] == long_burst_job ? long_burst_shortest + $urandom % long_burst_spread
                                                   : first_burst_shortest + $urandom % first_burst_spread;
    end
    if (symbol_taken) take_symbol();
    if (link_active) track_link();
    if (out_taken) take_byte(seen_out_data);

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles: %0d frames done, %0d pending output, driving frame %0d symbol %0d",
                     cycle, frames_done, out_queue.size(), drive_job, drive_index));
  end

  // configuration ring: the bench keeps its own copy of the chain and checks ring_out every cycle
  function automatic bit count_trusted();
    return count_valid && rst_n && ($realtime - count_change_time >= CountSettle * RingPeriod);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_shift) begin
      chain = {ring_in, chain[ChainBits-1:1]};
      chain_known = {1'b1, chain_known[ChainBits-1:1]};
      shifts_since_update++;
    end else if (ring_update) begin
      if (chain_known[26:0] != '1) error("bench: ring_update with unknown configuration bits in the chain");
      shadow = chain[26:0];
      loaded_count = dropped[15:0];
      chain[42:27] = loaded_count;
      chain_known[42:27] = {16{count_trusted()}};
      shifts_since_update = 0;
      count_compared = 0;
      updates_since_ring_reset++;
      config_settling = 1;
      if (in_flight() > in_flight_at_update) in_flight_at_update = in_flight();
    end
  end

  // the count field is compared as a whole once its last bit has come out
  always @(negedge ring_clk) begin
    if (chain_known[0]) begin
      ring_bits_checked++;
      if (shifts_since_update >= 27 && shifts_since_update < ChainBits) begin
        count_seen[shifts_since_update - 27] = ring_out;
        if (shifts_since_update == ChainBits - 1 && !count_compared) begin
          count_compared = 1;
          count_checks++;
          if (count_seen != loaded_count)
            error($sformatf("dropped-frame count %0d read through the ring, expected %0d", count_seen, loaded_count));
        end
      end else if (ring_out !== chain[0]) begin
        error($sformatf("ring_out %b, expected %b (%s)", ring_out, chain[0],
                        shifts_since_update < 27 ? $sformatf("configuration bit %0d", shifts_since_update)
                                                 : "shifted-in bit"));
      end
    end
  end

  task automatic ring_step(bit shift, bit update, bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  // 43 shifts, bit 0 first
  task automatic ring_shift_word(logic [ChainBits-1:0] word);
    for (int b = 0; b < ChainBits && !abort_input; b++) ring_step(1'b1, 1'b0, word[b]);
    ring_step(1'b0, 1'b0, 1'($urandom));
  endtask

  task automatic ring_load(logic [26:0] setting);
    ring_shift_word({16'd0, setting});
  endtask

  task automatic ring_pulse_update();
    ring_step(1'b0, 1'b1, 1'($urandom));
    ring_step(1'b0, 1'b0, 1'($urandom));
  endtask

  // The chain is loaded one bit high, so the first update sends a scrambled configuration and a
  // single shift two ring cycles later brings in the real one, with bit 0 of the count moving
  // into bit 26. The core must end up with the later update, which waits for the first
  // transfer, so the settling time is doubled.
  task automatic ring_double_update(logic [26:0] setting);
    ring_shift_word({15'd0, setting, 1'b0});
    ring_step(1'b0, 1'b1, 1'($urandom));
    ring_step(1'b1, 1'b0, 1'b0);
    if (!chain_known[27] || chain[27] != setting[26]) error("bench: the dropped-frame count does not allow a double update");
    ring_step(1'b0, 1'b1, 1'($urandom));
    ring_step(1'b0, 1'b0, 1'($urandom));
    repeat (ConfigSettle) @(posedge ring_clk);
    ring_settle();
  endtask

  task automatic ring_settle();
    for (int c = 0; c < ConfigSettle && !abort_input; c++) @(posedge ring_clk);
    core_config = shadow;
    config_settling = 0;
  endtask

  task automatic ring_write(logic [26:0] setting);
    ring_load(setting);
    ring_pulse_update();
    ring_settle();
  endtask

  // update first so that the chain captures the count, then shift it out while the
  // same configuration goes back in
  task automatic ring_read_count(logic [26:0] setting);
    repeat (CountSettle + 1) @(posedge ring_clk);
    ring_pulse_update();
    if (chain_known[42:27] != '1) error("bench: the dropped-frame count was read before it settled");
    ring_settle();
    ring_write(setting);
  endtask

  task automatic ring_reset(realtime delay);
    #(delay);
    $display("ring reset at cycle %0d with %0d frames in flight", cycle, in_flight());
    ring_rst_n = 1'b0;
    shadow = ResetConfig;
    updates_since_ring_reset = 0;
    config_settling = 1;
    repeat (3) @(posedge ring_clk);
    #(RingPeriod * 0.37);
    ring_rst_n = 1'b1;
    repeat (RingResetSettle) @(posedge ring_clk);
    core_config = ResetConfig;
    config_settling = 0;
  endtask

  // core reset between a falling and a rising clock edge; frames in flight are lost and the
  // bytes of the frame in output stop with it
  task automatic core_reset(string moment, int low_cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    $display("core reset %s at cycle %0d with %0d frames in flight, %0d ring updates since the ring reset",
             moment, cycle, in_flight(), updates_since_ring_reset);
    rst_n = 1'b0;
    reset_edges = 0;
    abort_input = 1;
    frames_lost += out_queue.size() + int'(frame_open);
    out_queue.delete();
    out_position = 0;
    offer_seen = 0;
    previous_output = -1;
    frame_open = 0;
    frames_accepted = 0;
    slot_job = '{-1, -1};
    dropped = 0;
    repeat (low_cycles) @(negedge clk);
    while (writer_busy || driver_busy) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_config = shadow;
    config_settling = 0;
    count_valid = 1;
    count_change_time = $realtime;
    release_time = $realtime;
    release_edges = 0;
    awaiting_ready = 1;
    first_offer_due = 1;
  endtask

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(RingPeriod * 0.41);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    count_valid = 1;
    count_change_time = $realtime;
    release_time = $realtime;
    release_edges = 0;
    awaiting_ready = 1;
    while (awaiting_ready) @(negedge clk);
    core_config = ResetConfig;
    config_settling = 0;
  endtask

  // input side
  function automatic bit input_gap();
    if (!input_gaps) return 0;
    if (drive_job >= quiet_first && drive_job <= quiet_last) begin
      in_burst = 0;
      return 0;
    end
    if (in_burst > 0) begin
      in_burst--;
      return 1;
    end
    if ($urandom % 1000 < 5) begin
      in_burst = 3 + $urandom % 37;
      return 1;
    end
    return $urandom % 100 < 8;
  endfunction

  task automatic drive_idle();
    in_valid = 1'b0;
    {in_end, in_start, in_q, in_i} = 14'($urandom);
  endtask

  // called at a falling edge; returns at the falling edge after the last symbol was taken
  task automatic drive_symbols(int job);
    int entry = job_entry[job];
    drive_job = job;
    link_length = frame_length(frame_config[entry][26:0]);
    link_mode = int'(frame_config[entry][0]);
    for (int s = 0; s < symbol_count[entry]; s++) begin
      drive_index = s;
      forever begin
        if (abort_input) return;
        if (input_gap() || link_paced && link_due_cycle(link_taken) > cycle + 1) drive_idle();
        else begin
          in_valid = 1'b1;
          {in_end, in_start, in_q, in_i} = vectors[symbol_base[entry] + s][13:0];
        end
        @(negedge clk);
        if (symbol_taken) break;
      end
    end
  endtask

  task automatic drive_jobs(int first, int last);
    driver_busy = 1;
    @(negedge clk);
    for (int job = first; job <= last; job++) begin
      bit expected;
      while (!job_ready[job] && !abort_input) begin
        if (link_active && !link_late && link_due_cycle(link_taken) <= cycle + 1) begin
          link_late = 1;
          error($sformatf("bench: frame %0d was due before its configuration was sent", job));
        end
        drive_idle();
        @(negedge clk);
      end
      if (abort_input) break;
      if (link_paced && !link_active) begin
        link_total = 0;
        for (int j = job; j <= last; j++) link_total += symbol_count[job_entry[j]];
        link_start = cycle + 1;
        link_due = 0;
        link_taken = 0;
        link_low = 0;
        link_active = 1;
      end
      if (job == pass_first_job) begin
        pass_start_cycle = cycle;
        stall_cycles = 0;
        idle_cycles = 0;
        measuring = 1;
        input_finished = 0;
      end
      drive_symbols(job);
      if (abort_input) break;
      job_input_done[job] = 1;
      expected = !frame_config[job_entry[job]][31] && !job_probe[job];
      if (job_accepted[job] != expected)
        error($sformatf("bench: frame %0d (file frame %0d) %s by the framing rules but flagged %0d in the file",
                        job, job_entry[job], job_accepted[job] ? "accepted" : "dropped",
                        frame_config[job_entry[job]][31]));
    end
    drive_idle();
    input_finished = 1;
    driver_busy = 0;
  endtask

  // The next frame's configuration is sent once the previous frame's first symbol is taken. With
  // early updates it is also shifted in before that symbol is offered, so the update lands while
  // the previous frame is still coming in.
  task automatic write_configs(int first, int last);
    bit loaded = 0;
    writer_busy = 1;
    for (int job = first; job <= last && !abort_input; job++) begin
      if (job_write[job]) begin
        if (!loaded) ring_load(job_setting(job));
        while (job > 0 && !job_started[job - 1] && !abort_input) @(negedge ring_clk);
        if (abort_input) break;
        ring_pulse_update();
        ring_settle();
      end
      loaded = early_updates && job < last && job_write[job + 1];
      if (loaded) ring_load(job_setting(job + 1));
      job_ready[job] = 1;
    end
    writer_busy = 0;
  endtask

  task automatic run_jobs(int first, int last);
    fork
      write_configs(first, last);
      drive_jobs(first, last);
    join
  endtask

  task automatic wait_drained();
    while (out_queue.size() != 0) @(negedge clk);
  endtask

  // output side
  function automatic bit output_stall();
    if (out_burst > 0) begin
      out_burst--;
      return 1;
    end
    if (out_queue.size() != 0 && out_queue[0] >= calm_job && out_queue[0] <= lone_burst_job) begin
      if (out_queue[0] == lone_burst_job && !lone_burst_done && out_valid && out_position == lone_burst_byte) begin
        lone_burst_done = 1;
        out_burst = lone_burst_cycles - 1;
        return 1;
      end
      return 0;
    end
    if ((!burst_on_valid || seen_out_valid) && $urandom % 1000 < burst_chance) begin
      out_burst = burst_shortest + $urandom % burst_spread;
      return 1;
    end
    return $urandom % 100 < 15;
  endfunction

  always @(negedge clk) begin
    case (out_policy)
      OutRandom: out_ready = !output_stall();
      OutHeld: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase
  end

  // frame ends
  function automatic int longest_interval(int first, int last);
    int longest = 0;
    for (int job = first + 1; job <= last; job++)
      if (job_end_cycle[job] - job_end_cycle[job - 1] > longest)
        longest = job_end_cycle[job] - job_end_cycle[job - 1];
    return longest;
  endfunction

  task automatic final_idle();
    out_policy = OutAlways;
    repeat (300) @(negedge clk);
    if (out_valid) error("out_valid high after the last expected byte");
    if (!in_ready) error("in_ready low with both slots empty");
    if (frame_open) error("bench: a frame is still open at the end of the run");
  endtask

  // tests
  task automatic test_stream();
    int first = add_file_jobs(1);
    run_jobs(first, job_total - 1);
    wait_drained();
  endtask

  task automatic test_workload();
    int first = add_file_jobs(1);
    int longest;
    for (int f = 0; f < frame_count; f++)
      if (frame_length(frame_config[f][26:0]) != 1024 || iterations_run(frame_config[f][26:0]) != 4)
        error($sformatf("bench: workload frame %0d is %s", f, describe(frame_config[f][26:0])));
    run_jobs(first, job_total - 1);
    wait_drained();
    longest = longest_interval(first, job_total - 1);
    $display("FIGURE frame_cycles %0d", longest);
    if (frame_count < 2) error("the workload needs at least two frames");
    if (longest > WorkloadLimit)
      error($sformatf("frame period %0d cycles exceeds %0d", longest, WorkloadLimit));
  endtask

  task automatic run_link_jobs(int first);
    link_paced = 1;
    early_updates = 1;
    run_jobs(first, job_total - 1);
    wait_drained();
    link_paced = 0;
  endtask

  task automatic run_link();
    run_link_jobs(add_file_jobs(0));
  endtask

  // Frames of each length follow each other at the link rate. The source queue must stay within
  // its bound, and over the last four frames of a length the frame ends must come at the link
  // period on average, so the engine keeps up with the link. The output retries a read behind
  // each input write to its I/Q macro, which moves a frame end by up to about N/10 cycles when
  // the next frame waits for the slot, so the average is allowed PeriodMargin cycles.
  task automatic test_linkrate();
    int first = job_total;
    run_link();
    for (int f = 0; f < frame_count;) begin
      logic [26:0] setting = frame_config[f][26:0];
      int n = frame_length(setting);
      int last = f;
      real period;
      while (last + 1 < frame_count && frame_length(frame_config[last + 1][26:0]) == n) last++;
      if (last - f < 3) begin
        error($sformatf("bench: %0d frames of N %0d, four are needed", last - f + 1, n));
      end else begin
        period = real'(job_end_cycle[first + last] - job_end_cycle[first + last - 3]) / 3.0;
        $display("linkrate N %0d, %0d iterations: source queue at most %0d symbols, in_ready low at most %0d cycles (to cycle %0d), frame period %0.1f cycles against the link's %0.1f",
                 n, iterations_run(setting), queue_peak[n], low_peak[n], low_peak_end[n], period, link_period(n));
        if (queue_over_cycle[n] >= 0)
          error($sformatf("N %0d: the source queue passed %0d symbols at cycle %0d and reached %0d",
                          n, SourceQueueLimit, queue_over_cycle[n], queue_peak[n]));
        if (period > link_period(n) + PeriodMargin)
          error($sformatf("N %0d: frame period %0.1f cycles over the last four frames, above the link's %0.1f by more than %0.1f",
                          n, period, link_period(n), PeriodMargin));
      end
      f = last + 1;
    end

    // the same frames again under random output backpressure
    foreach (low_peak[n]) steady_low[n] = low_peak[n];
    first = job_total;
    backpressure_link(LinkFirstShortest, LinkFirstSpread);
    check_backpressure("linkrate", first);
  endtask

  task automatic clear_link_peaks();
    queue_peak.delete();
    queue_over_cycle.delete();
    low_peak.delete();
    low_peak_end.delete();
  endtask

  // Every frame's first byte starts a burst of the given length, later bursts start only while
  // a byte is offered.
  function automatic void link_stalls(int first_shortest, int first_spread);
    first_bursts = 1;
    first_burst_shortest = first_shortest;
    first_burst_spread = first_spread;
    burst_chance = LinkBurstChance;
    burst_shortest = LinkBurstShortest;
    burst_spread = LinkBurstSpread;
    burst_on_valid = 1;
    out_policy = OutRandom;
  endfunction

  // the file at the link rate once more, with random output backpressure
  task automatic backpressure_link(int first_shortest, int first_spread);
    clear_link_peaks();
    repeat (100) @(negedge clk);
    stall_total = 0;
    link_stalled = 1;
    link_stalls(first_shortest, first_spread);
    run_link();
    out_policy = OutAlways;
    link_stalled = 0;
    first_bursts = 0;
  endtask

  function automatic void check_backpressure(string label, int first);
    int deepest = 0;
    int span [int];
    for (int job = first; job < job_total; job++) begin
      int n = job_length[job];
      if (!span.exists(n) || job_end_cycle[job] - job_offer_cycle[job] > span[n]) span[n] = job_end_cycle[job] - job_offer_cycle[job];
    end
    foreach (span[n]) begin
      $display("%s N %0d under backpressure: output at most %0d cycles from first to last byte, frame time %0.1f",
               label, n, span[n], link_period(n));
      if (span[n] > link_period(n))
        error($sformatf("bench: at N %0d a frame's bytes took %0d cycles, longer than the frame time that the bounds assume",
                        n, span[n]));
    end
    foreach (window_peak[key]) begin
      string mode = key % 2 ? "16qam" : "8psk";
      string name = link_by_mode ? $sformatf("N %0d %s", key / 2, mode) : $sformatf("N %0d", key / 2);
      if (pressure_peak[key] > deepest) deepest = pressure_peak[key];
      $display("%s %s under backpressure: source queue at most %0d symbols (bound %0d with %0d stalled cycles), in_ready low at most %0d cycles, at most %0d stalled output cycles in one frame time",
               label, name, pressure_peak[key], link_queue_bound(deepest_window[key]), deepest_window[key],
               pressure_low_peak[key], window_peak[key]);
      if (queue_margin[key] != 1 << 30)
        $display("%s %s under backpressure: least queue margin %0d symbols (%0d queued at cycle %0d, %0d stalled cycles)",
                 label, name, queue_margin[key], queue_margin_depth[key], queue_margin_cycle[key], queue_margin_window[key]);
      if (low_margin[key] != 1 << 30)
        $display("%s %s under backpressure: least in_ready margin %0d cycles (low for %0d at cycle %0d, %0d stalled cycles)",
                 label, name, low_margin[key], low_margin_stretch[key], low_margin_cycle[key], low_margin_window[key]);
      if (queue_margin[key] < 0)
        error($sformatf("%s: %0d symbols queued at cycle %0d with %0d stalled output cycles in the last frame time, bound %0d",
                        name, queue_margin_depth[key], queue_margin_cycle[key], queue_margin_window[key],
                        queue_margin_depth[key] + queue_margin[key]));
      if (low_margin[key] < 0)
        error($sformatf("%s: in_ready low for %0d cycles up to cycle %0d with %0d stalled output cycles in the last frame time, bound %0d",
                        name, low_margin_stretch[key], low_margin_cycle[key], low_margin_window[key],
                        low_margin_stretch[key] + low_margin[key]));
    end
    $display("%s under backpressure: %0d stalled output cycles", label, stall_total);
    if (deepest <= SourceQueueLimit)
      error($sformatf("the backpressure never held the source beyond the input buffer's %0d symbols", SourceQueueLimit));
  endfunction

  // After a step down from frame A to a shorter frame B, the frame behind B waits for A's slot,
  // which is busy for A's decoding, its N/2-cycle decision copy and the release delay. From B's
  // first symbol on, in_ready may stay low for that time less B's time on the link, plus the
  // stalled output cycles of A and of any frame ahead of it, and the source may hold what
  // arrives meanwhile.
  function automatic real step_down_time(int step);
    logic [26:0] long_setting = frame_config[StepLong[step]][26:0];
    int long_n = frame_length(long_setting);
    int short_n = frame_length(frame_config[StepShort[step]][26:0]);
    return 2 * iterations_run(long_setting) * (long_n + HalfTail) + long_n / 2 + ReleaseDelay - link_period(short_n);
  endfunction

  function automatic string stepdown_file_problem();
    if (frame_count <= AheadFrame) return $sformatf("the step-down run needs frame %0d, the frame ahead", AheadFrame);
    for (int step = 0; step < Steps; step++) begin
      logic [26:0] setting;
      if (StepLong[step] >= frame_count || StepShort[step] + StepShortFrames[step] > frame_count)
        return $sformatf("the step-down run has %0d frames, too few for step %0d", frame_count, step);
      setting = frame_config[StepShort[step]][26:0];
      if (frame_length(setting) >= frame_length(frame_config[StepLong[step]][26:0]))
        return $sformatf("bench: step %0d needs frames shorter than its long one", step);
      for (int k = 1; k < StepShortFrames[step]; k++)
        if (normal(frame_config[StepShort[step] + k][26:0]) != normal(setting))
          return $sformatf("bench: the short frames of step %0d differ in configuration", step);
    end
    return "";
  endfunction

  function automatic string step_name(int step);
    logic [26:0] setting = frame_config[StepShort[step]][26:0];
    string mode = "8psk";
    if (setting[0]) mode = "16qam";
    return $sformatf("stepdown %s N %0d to %0d", mode, frame_length(frame_config[StepLong[step]][26:0]),
                     frame_length(setting));
  endfunction

  // the long frame, after the frame ahead when asked, then the short frames in turn
  function automatic int add_step_jobs(int step, bit ahead);
    int first = job_total;
    logic [26:0] planned = shadow;
    int entries [$];
    if (ahead) entries.push_back(AheadFrame);
    entries.push_back(StepLong[step]);
    for (int k = 0; k < StepShortJobs[step]; k++) entries.push_back(StepShort[step] + k % StepShortFrames[step]);
    foreach (entries[k]) begin
      logic [26:0] setting = frame_config[entries[k]][26:0];
      void'(add_job(entries[k], setting != planned, 0));
      planned = setting;
    end
    return first;
  endfunction

  // symbols that arrive at the link rate in the step-down time and the stalled cycles, rounded up
  function automatic int step_queue_bound(int stalled);
    return int'($ceil((step_time + stalled + step_extra_cycles) * LinkSymbols / LinkCycles)) - step_extra_taken;
  endfunction

  // When the symbols queued at the end of T reach past the frame behind the short one, or that
  // frame is taken slower than its symbols arrive, the queue keeps growing while the output unit
  // reads the long frame's words (N_A cycles and a retry for each of that frame's writes) and then
  // the short frame's words with their retries, so N_A + 3 N_B more cycles of arrivals count,
  // less the N_B symbols taken meanwhile.
  function automatic void step_queue_terms(int step);
    int long_n = frame_length(frame_config[StepLong[step]][26:0]);
    int short_n = frame_length(frame_config[StepShort[step]][26:0]);
    bit growing = step_time * LinkSymbols / LinkCycles > short_n || link_period(short_n) < long_n;
    step_extra_cycles = growing ? long_n + 3 * short_n : 0.0;
    step_extra_taken = growing ? short_n : 0;
  endfunction

  // From the first symbol of the short frame on, in_ready may stay low for the step-down time T
  // plus the stalled output cycles counted so far, and the source may hold what arrives in that
  // time. The excess over the bounds without the stalled cycles under test shows that they are
  // needed: all of them after a plain step down, those of the frame ahead when there is one.
  function automatic void track_stepdown(int depth);
    int untested = step_ahead_job < step_long_job ? step_long_stalls : 0;
    int low_bound, queue_bound, stalled;
    step_stalls = step_long_stalls + step_ahead_stalls;
    low_bound = int'($floor(step_time)) + step_stalls;
    queue_bound = step_queue_bound(step_stalls);
    stalled = step_stalls > 0;
    if (depth > step_queue_peak) step_queue_peak = depth;
    if (link_low > step_low_peak) begin
      step_low_peak = link_low;
      step_low_peak_end = cycle;
    end
    if (link_low - int'($floor(step_time)) - untested > step_low_excess)
      step_low_excess = link_low - int'($floor(step_time)) - untested;
    if (depth - step_queue_bound(untested) > step_queue_excess) step_queue_excess = depth - step_queue_bound(untested);
    if (depth > 0 && queue_bound - depth < step_queue_margin[stalled]) begin
      step_queue_margin[stalled] = queue_bound - depth;
      step_queue_cycle[stalled] = cycle;
      step_queue_depth[stalled] = depth;
      step_queue_stalls[stalled] = step_stalls;
    end
    if (link_low > 0 && low_bound - link_low < step_low_margin[stalled]) begin
      step_low_margin[stalled] = low_bound - link_low;
      step_low_cycle[stalled] = cycle;
      step_low_stretch[stalled] = link_low;
      step_low_stalls[stalled] = step_stalls;
    end
  endfunction

  // One pass of a step at the link rate, with the output always ready or under random
  // backpressure. Under backpressure one frame's first byte starts a long burst: the long
  // frame's, or the frame ahead's when there is one.
  task automatic stepdown_pass(int step, bit stalled, bit ahead);
    string label = step_name(step);
    string counted = "of the long frame";
    string tested = "";
    int first;
    if (ahead) begin
      label = {label, " behind a stalled frame"};
      counted = "of the long frame and the frame ahead";
      tested = " of the frame ahead";
    end else if (stalled) begin
      label = {label, " under backpressure"};
    end
    if (job_total > 0) repeat (100) @(negedge clk);
    step_time = step_down_time(step);
    step_queue_terms(step);
    if (stalled) begin
      stall_total = 0;
      link_stalls(LinkFirstShortest, LinkFirstSpread);
    end
    first = add_step_jobs(step, ahead);
    step_ahead_job = first;
    step_long_job = first + int'(ahead);
    if (stalled) begin
      long_burst_job = first;
      long_burst_shortest = ahead ? AheadFirstShortest : StepBurstRound * int'($ceil(step_time / StepBurstRound));
      long_burst_spread = ahead ? AheadFirstSpread : StepFirstSpread;
    end
    step_long_stalls = 0;
    step_ahead_stalls = 0;
    step_stalls = 0;
    step_low_excess = 0;
    step_queue_excess = 0;
    step_queue_peak = 0;
    step_low_peak = 0;
    step_low_peak_end = 0;
    step_queue_margin = '{1 << 30, 1 << 30};
    step_low_margin = '{1 << 30, 1 << 30};
    clear_link_peaks();
    $display("%s at %0d iterations: step-down time %0.1f cycles, %0d symbols at the link rate", label,
             iterations_run(frame_config[StepLong[step]][26:0]), step_time, step_queue_bound(0));
    step_tracked = 1;
    run_link_jobs(first);
    step_tracked = 0;
    out_policy = OutAlways;
    first_bursts = 0;
    long_burst_job = -1;

    foreach (low_peak[n])
      $display("%s N %0d: source queue at most %0d symbols, in_ready low at most %0d cycles",
               label, n, queue_peak[n], low_peak[n]);
    $display("%s: in_ready low for %0d cycles (to cycle %0d), source queue at most %0d symbols, %0d stalled output cycles of the long frame and %0d of the frame ahead",
             label, step_low_peak, step_low_peak_end, step_queue_peak, step_long_stalls, step_ahead_stalls);
    for (int phase = 0; phase < 2; phase++) begin
      string moment = phase ? "after" : "before";
      if (step_low_margin[phase] != 1 << 30)
        $display("%s: least in_ready margin %s the first stall %0d cycles (low for %0d at cycle %0d, %0d stalled cycles)",
                 label, moment, step_low_margin[phase], step_low_stretch[phase], step_low_cycle[phase],
                 step_low_stalls[phase]);
      if (step_queue_margin[phase] != 1 << 30)
        $display("%s: least queue margin %s the first stall %0d symbols (%0d queued at cycle %0d, %0d stalled cycles)",
                 label, moment, step_queue_margin[phase], step_queue_depth[phase], step_queue_cycle[phase],
                 step_queue_stalls[phase]);
      if (step_low_margin[phase] < 0)
        error($sformatf("%s: in_ready low for %0d cycles up to cycle %0d after the step down with %0d stalled output cycles %s, bound %0d",
                        label, step_low_stretch[phase], step_low_cycle[phase], step_low_stalls[phase], counted,
                        step_low_stretch[phase] + step_low_margin[phase]));
      if (step_queue_margin[phase] < 0)
        error($sformatf("%s: %0d symbols queued at cycle %0d after the step down with %0d stalled output cycles %s, bound %0d",
                        label, step_queue_depth[phase], step_queue_cycle[phase], step_queue_stalls[phase], counted,
                        step_queue_depth[phase] + step_queue_margin[phase]));
    end

    if (!stalled) begin
      $display("%s: at most %0d symbols queued against the integration notes' %0d", label, step_queue_peak,
               StepHoldTable[step]);
      if (step_queue_peak > StepHoldTable[step])
        error($sformatf("%s: %0d symbols queued, more than the %0d symbols to hold of the integration notes",
                        label, step_queue_peak, StepHoldTable[step]));
    end
    if (!stalled && StepPeriodCheck[step]) begin
      for (int job = first + 3; job < job_total; job++) begin
        int spacing = job_end_cycle[job] - job_end_cycle[job - 1];
        real period = link_period(job_length[job]);
        $display("%s: frame %0d ends %0d cycles after frame %0d, link period %0.1f", label, job - first,
                 spacing, job - first - 1, period);
        if (spacing > period + PeriodMargin || spacing < period - PeriodMargin)
          error($sformatf("%s: frame %0d ends %0d cycles after frame %0d, off the link period %0.1f by more than %0.1f",
                          label, job - first, spacing, job - first - 1, period, PeriodMargin));
      end
    end
    if (stalled) begin
      $display("%s: %0d stalled output cycles, in_ready low at most %0d cycles and the source at most %0d symbols beyond the bounds without the stalled cycles%s",
               label, stall_total, step_low_excess, step_queue_excess, tested);
      if (step_low_excess == 0)
        error($sformatf("%s: the backpressure never held in_ready low beyond its bound without the stalled cycles%s",
                        label, tested));
      if (step_queue_excess == 0)
        error($sformatf("%s: the backpressure never held the source beyond its bound without the stalled cycles%s",
                        label, tested));
    end
    if (ahead) begin
      logic [26:0] setting = frame_config[StepLong[step]][26:0];
      int n = frame_length(setting);
      int latency = job_offer_cycle[step_long_job] - job_input_cycle[step_long_job];
      int longest = 2 * iterations_run(setting) * (n + HalfTail) + n / 2 + 8 + LatencyMargin;
      $display("%s: the long frame's first byte came %0d cycles after its last symbol, at most %0d with a free engine and output",
               label, latency, longest);
      if (latency <= longest)
        error($sformatf("%s: the long frame's first byte came %0d cycles after its last symbol, so the frame ahead never held its slot",
                        label, latency));
    end
  endtask

  // Each step is sent with the output always ready and then under backpressure, and the first
  // step once more behind a frame whose output stalls.
  task automatic test_stepdown();
    string problem = stepdown_file_problem();
    if (problem != "") begin
      fail(problem);
      return;
    end
    for (int step = 0; step < Steps; step++) begin
      real low_time = step_down_time(step);
      if (int'($ceil(low_time)) != StepLowTable[step])
        error($sformatf("bench: %s gives a step-down time of %0.1f cycles, the interface description %0d",
                        step_name(step), low_time, StepLowTable[step]));
      stepdown_pass(step, 0, 0);
      stepdown_pass(step, 1, 0);
    end
    stepdown_pass(0, 1, 1);
  endtask

  task automatic test_reconfig();
    early_updates = 1;
    test_stream();
    $display("reconfig: up to %0d frames in flight at a ring update", in_flight_at_update);
  endtask

  // The file is sent twice. In the second pass the output is held after the first
  // HoldAfterBytes bytes of the long frame. The second frame has a free slot and must finish its
  // input during the hold. The third frame's second half lies in bank 1 words whose symbols of
  // the long frame (from N/2 on) are still unread, so it cannot finish before the output resumes.
  task automatic test_longshort();
    int first, held_from;
    if (frame_count < 3) fail("the longshort run needs three frames");
    early_updates = 1;
    zero_lengths = 1;
    first = add_file_jobs(1);
    run_jobs(first, job_total - 1);
    wait_drained();

    first = add_file_jobs(1);
    held_from = bytes_checked + HoldAfterBytes;
    fork
      run_jobs(first, job_total - 1);
      begin
        while (bytes_checked < held_from) @(negedge clk);
        out_policy = OutHeld;
        repeat (HoldCycles) @(negedge clk);
        if (!job_input_done[first + 1])
          error("the second frame did not finish its input while the output was held");
        if (job_input_done[first + 2])
          error("the third frame finished its input over unread words of the first frame");
        out_policy = OutAlways;
      end
    join
    wait_drained();
  endtask

  // The reference pass sends the file with the output always ready and no input gaps.
  task automatic reference_pass(output int first, output int start);
    first = add_file_jobs(1);
    pass_first_job = first;
    run_jobs(first, first + frame_count - 1);
    wait_drained();
    start = pass_start_cycle;
    $display("%s reference pass: %0d cycles, frame ends at most %0d cycles apart", test_name,
             job_end_cycle[first + frame_count - 1] - start, longest_interval(first, first + frame_count - 1));
  endtask

  // In a stalled pass each frame must end, counted from the pass start, no later than in the
  // reference pass plus the stalled output cycles (out_valid high, out_ready low) and the idle
  // input cycles (in_ready high, in_valid low, before the last symbol), both counted in the
  // stalled pass up to that frame's end.
  //
  // With a lone frame k, the outputs up to frame k stall only in one burst within frame k, and
  // the frames after the first up to frame k + 2, whose input comes before frame k ends, get no
  // gaps. Frame k then ends later by all the first frame's gaps and by its burst less what the
  // byte queue absorbs, and the pass fails unless both terms of the allowance are needed.
  task automatic stalled_pass(int reference_first, int reference_start, int pass, int lone_frame);
    int first, worst_slack, worst_frame, stall_slack, idle_slack;
    repeat (100) @(negedge clk);
    first = add_file_jobs(1);
    pass_first_job = first;
    if (lone_frame >= 0) begin
      int bytes = byte_count[job_entry[first + lone_frame]];
      calm_job = first;
      lone_burst_job = first + lone_frame;
      lone_burst_byte = LoneBurstLead + int'($urandom % (bytes - 2 * LoneBurstLead));
      lone_burst_cycles = LoneBurstShortest + int'($urandom % LoneBurstSpread);
      lone_burst_done = 0;
      quiet_first = first + 1;
      quiet_last = first + lone_frame + 2;
    end
    stall_total = 0;
    held_total = 0;
    out_policy = OutRandom;
    input_gaps = 1;
    run_jobs(first, first + frame_count - 1);
    wait_drained();
    out_policy = OutAlways;
    input_gaps = 0;
    measuring = 0;
    calm_job = -1;
    lone_burst_job = -1;
    quiet_first = -1;
    quiet_last = -2;

    worst_slack = 1 << 30;
    worst_frame = 0;
    stall_slack = 1 << 30;
    idle_slack = 1 << 30;
    for (int f = 0; f < frame_count; f++) begin
      int reference = job_end_cycle[reference_first + f] - reference_start;
      int actual = job_end_cycle[first + f] - pass_start_cycle;
      int stalls = job_end_stalls[first + f];
      int idle = job_end_idle[first + f];
      int allowed = reference + stalls + idle;
      $display("%s pass %0d frame %0d: reference %0d, stalled %0d, allowed %0d (%0d stalled, %0d idle)", test_name,
               pass, f, reference, actual, allowed, stalls, idle);
      if (allowed - actual < worst_slack) begin
        worst_slack = allowed - actual;
        worst_frame = f;
      end
      if (reference + stalls - actual < stall_slack) stall_slack = reference + stalls - actual;
      if (reference + idle - actual < idle_slack) idle_slack = reference + idle - actual;
      if (actual > allowed)
        error($sformatf("frame %0d ends %0d cycles into stalled pass %0d, allowed %0d", f, actual, pass, allowed));
    end
    $display("%s pass %0d: out_ready low in %0d of %0d cycles, %0d stalled output cycles, %0d idle input cycles, least slack %0d cycles (frame %0d), %0d with the stalled cycles alone, %0d with the idle cycles alone",
             test_name, pass, held_total, job_end_cycle[first + frame_count - 1] - pass_start_cycle, stall_total,
             idle_cycles, worst_slack, worst_frame, stall_slack, idle_slack);
    if (lone_frame >= 0 && stall_slack >= 0)
      error($sformatf("stalled pass %0d: every frame ends within the stalled output cycles alone (least slack %0d), so the idle input cycles go unchecked",
                      pass, stall_slack));
    if (lone_frame >= 0 && idle_slack >= 0)
      error($sformatf("stalled pass %0d: every frame ends within the idle input cycles alone (least slack %0d), so the stalled output cycles go unchecked",
                      pass, idle_slack));
  endtask

  task automatic test_stall();
    int reference_first, reference_start;
    early_updates = 1;
    reference_pass(reference_first, reference_start);
    stalled_pass(reference_first, reference_start, 1, -1);
  endtask

  // frames at the signed-off configuration, both modes, back to back
  task automatic test_sustained();
    int reference_first, reference_start, first;
    bit modes [2] = '{0, 0};
    if (frame_count < SustainedFrames)
      error($sformatf("bench: the sustained run has %0d frames, %0d are needed", frame_count, SustainedFrames));
    for (int f = 0; f < frame_count; f++) begin
      logic [26:0] setting = frame_config[f][26:0];
      if (frame_length(setting) != SustainedLength || iterations_run(setting) != SustainedIterations)
        error($sformatf("bench: sustained frame %0d is %s", f, describe(setting)));
      modes[setting[0]] = 1;
    end
    if (!modes[0] || !modes[1]) error("bench: the sustained run needs frames of both modes");
    early_updates = 1;
    reference_pass(reference_first, reference_start);
    // each pass draws its stalls and gaps from a seed of its own, and has the lone burst in a
    // frame of the other mode
    for (int pass = 1; pass <= SustainedPasses; pass++) begin
      void'($urandom(seed + 1000 * pass));
      stalled_pass(reference_first, reference_start, pass, (pass - 1) % 2);
    end

    // the same frames at the link rate under backpressure
    void'($urandom(seed + 1000 * (SustainedPasses + 1)));
    first = job_total;
    link_by_mode = 1;
    backpressure_link(LongFirstShortest, LongFirstSpread);
    check_backpressure("sustained", first);
  endtask

  function automatic int entry_in_force();
    for (int f = 0; f < frame_count; f++)
      if (normal(frame_config[f][26:0]) == normal(shadow)) return f;
    return -1;
  endfunction

  // four frames from the one whose configuration is in force, with a core reset at the given
  // moment, or none
  task automatic reset_round(reset_moment_t moment, bit reset);
    int start = entry_in_force();
    int job = job_total;
    if (start < 0) fail("bench: no frame matches the configuration in force");
    for (int k = 0; k < 4; k++) void'(add_job((start + k) % 4, k != 0, 0));
    if (!reset) begin
      run_jobs(job, job + 3);
      return;
    end
    fork
      run_jobs(job, job + 3);
      begin
        case (moment)
          ResetInCopy: begin
            int n = frame_length(frame_config[start][26:0]);
            while (!job_input_done[job]) @(negedge clk);
            if (entry_latency[start] == 0) error("bench: no latency known for a reset in the decision copy");
            while (cycle < job_input_cycle[job] + entry_latency[start] - n / 4) @(negedge clk);
          end
          ResetHeldOutput: begin
            out_policy = OutHeld;
            while (!seen_out_valid) @(negedge clk);
            repeat (4) @(negedge clk);
          end
          ResetAfterInput: while (!job_input_done[job + 1]) @(negedge clk);
          default: repeat (200 + $urandom % 2000) @(negedge clk);
        endcase
        core_reset(moment == ResetInCopy ? "in a decision copy" :
                   moment == ResetHeldOutput ? "with the output held" :
                   moment == ResetAfterInput ? "after a frame's input" : "at a random moment", 3 + $urandom % 6);
        out_policy = OutAlways;
      end
    join
    abort_input = 0;
  endtask

  // the frame in force, sent alone four times after idle periods of alternating parity; with
  // the engine and the output idle, its latency after the last symbol must not change
  task automatic isolated_rounds();
    int start = entry_in_force();
    int latency = -1;
    if (start < 0) fail("bench: no frame matches the configuration in force");
    for (int k = 0; k < 4; k++) begin
      int job = add_job(start, 0, 0);
      wait_drained();
      repeat (400 + k) @(negedge clk);
      run_jobs(job, job);
      wait_drained();
      if (latency < 0) latency = job_offer_cycle[job] - job_input_cycle[job];
      else if (job_offer_cycle[job] - job_input_cycle[job] != latency)
        error($sformatf("frame %0d sent alone offered its first byte %0d cycles after its last symbol, not %0d as before",
                        job, job_offer_cycle[job] - job_input_cycle[job], latency));
    end
  endtask

  // Core resets held until the core's request for a transfer has reached the ring, so that the
  // transfer is waiting at the release. Each round takes one stray symbol, so that some reset
  // finds the buffer pointers at each of their eight positions.
  task automatic resets_with_transfer_waiting();
    wait_drained();
    for (int k = 0; k < 8; k++) begin
      repeat (4) @(negedge clk);
      fork
        core_reset("with a transfer waiting", 4);
        begin
          writer_busy = 1;
          repeat (6) @(posedge ring_clk);
          writer_busy = 0;
        end
      join
      in_valid = 1'b1;
      {in_end, in_start, in_q, in_i} = {2'b00, 12'($urandom)};
      while (awaiting_ready) @(negedge clk);
      drive_idle();
      if (ready_delay != ReadyAfterTransfer)
        error($sformatf("in_ready rose %0d cycles after a core reset with a transfer waiting, not %0d",
                        ready_delay, ReadyAfterTransfer));
    end
  endtask

  // A configuration written while the core is held in reset, three times in operation and once
  // in the bring-up order, with the ring reset and released first. The first frame after the
  // release, offered from the first cycle that in_ready allows, must use it. Each frame has the
  // N of the configuration before it in the other mode, or another N after the ring reset.
  task automatic resets_with_ring_write();
    for (int k = 0; k < 4; k++) begin
      int entry = entry_in_force();
      int job;
      wait_drained();
      if (entry < 0) fail("bench: no frame matches the configuration in force");
      entry = k == 3 ? (entry + 1) % 4 : 3 - entry;
      job = add_job(entry, 0, 0);
      fork
        core_reset(k == 3 ? "with the ring reset and written" : "with a ring write", 4);
        begin
          writer_busy = 1;
          wait (!rst_n);
          abort_input = 0;
          if (k == 3) ring_reset(RingPeriod * 0.3);
          ring_write(frame_config[entry][26:0]);
          repeat (WriteInResetRelease[k]) @(posedge ring_clk);
          writer_busy = 0;
        end
      join
      abort_input = 0;
      run_jobs(job, job);
      wait_drained();
    end
  endtask

  task automatic test_reset();
    int job;
    if (frame_count < 4) fail("the reset run needs four frames");

    job = add_job(0, 1, 0);
    void'(add_job(1, 1, 0));
    run_jobs(job, job + 1);

    // ring reset alone with frames in flight: the next frame, sent before reprogramming, meets
    // the reset length of 1,024 symbols and is dropped
    ring_write(frame_config[2][26:0]);
    @(negedge ring_clk);
    ring_reset(11.3);
    job = add_job(2, 0, 1);
    run_jobs(job, job);
    ring_read_count(frame_config[2][26:0]);
    job = add_job(2, 0, 0);
    run_jobs(job, job);

    // ring resets at several distances from an update, so that one falls while the core
    // captures the transfer register; the register must hold (R19), which the RTL asserts
    foreach (TransferResetDelays[d]) begin
      ring_load(frame_config[3][26:0]);
      ring_pulse_update();
      ring_reset(TransferResetDelays[d]);
    end

    // ring reset within two ring cycles of an update
    ring_load(frame_config[3][26:0]);
    ring_pulse_update();
    ring_reset(40.0);
    job = add_job(3, 0, 1);
    run_jobs(job, job);
    ring_read_count(frame_config[3][26:0]);
    job = add_job(3, 0, 0);
    run_jobs(job, job);

    // core reset after an even number of updates, in the middle of a frame's input
    ring_write(frame_config[0][26:0]);
    if (updates_since_ring_reset % 2 != 0) begin
      ring_pulse_update();
      ring_settle();
    end
    job = add_job(0, 0, 0);
    fork
      run_jobs(job, job);
      begin
        while (!(drive_job == job && drive_index >= symbol_count[0] / 2)) @(negedge clk);
        core_reset("in a frame's input", 6);
      end
    join
    abort_input = 0;

    // from the first cycle in_ready allows; core reset after an odd number of updates, with
    // the last transfer still in flight
    job = add_job(0, 0, 0);
    for (int f = 1; f < 4; f++) void'(add_job(f, 1, 0));
    fork
      run_jobs(job, job + 3);
      begin
        while (!job_started[job + 3]) @(negedge clk);
        ring_load(frame_config[0][26:0]);
        ring_pulse_update();
        if (updates_since_ring_reset % 2 == 0) ring_pulse_update();
        @(negedge ring_clk);
        #(RingPeriod * 0.2);
        core_reset("in a configuration transfer", 6);
      end
    join
    abort_input = 0;

    // core resets during a decision copy, with the output held, after a frame's input and at
    // a random moment
    reset_round(ResetInCopy, 1);
    reset_round(ResetHeldOutput, 1);
    reset_round(ResetAfterInput, 1);
    reset_round(ResetAnywhere, 1);
    reset_round(ResetAnywhere, 0);
    isolated_rounds();
    resets_with_transfer_waiting();
    resets_with_ring_write();
    $display("reset: in_ready rose at most %0d cycles after a core reset", ready_delay_max);
  endtask

  // shift a random pattern from the first ring_clk edge, through the ring reset release, with
  // ring_update raised on some shifts (a shift edge never updates)
  task automatic ring_pattern(int bits);
    for (int b = 0; b < bits; b++) begin
      ring_shift = 1'b1;
      ring_in = 1'($urandom);
      ring_update = $urandom % 4 == 0;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  // Core resets of one to four cycles at many distances after a dropped frame (in_end before the
  // N-th symbol), so that some fall while its count crosses to the ring domain. A stray symbol is
  // offered from the first cycle that in_ready allows, and the count read afterwards must be 0.
  // The RTL asserts that the held count stays still while the ring domain may capture it.
  task automatic resets_in_count_transfer(logic [26:0] setting);
    int cut = -1;
    for (int f = 0; f < frame_count; f++)
      if (frame_config[f][31] && symbol_count[f] > 1 && symbol_count[f] < frame_length(setting)) cut = f;
    if (cut < 0) fail("bench: the file has no frame cut short by in_end");
    for (int round = 0; round < CountResetRounds; round++) begin
      int job = add_job(cut, 0, 0);
      run_jobs(job, job);
      repeat (CountResetFirst + round % CountResetSpread) @(negedge clk);
      core_reset("after a dropped frame", 1 + round / CountResetSpread % 4);
      abort_input = 0;
      in_valid = 1'b1;
      {in_end, in_start, in_q, in_i} = {2'b00, 12'($urandom)};
      while (awaiting_ready) @(negedge clk);
      drive_idle();
      ring_read_count(setting);
    end
  endtask

  task automatic test_ring();
    int first, expected, burst_drops, reset_drops;
    int singles [$];
    logic [26:0] setting;

    // malformed frames back to back, then the count
    first = add_file_jobs(0);
    setting = frame_config[frame_count - 1][26:0];
    run_jobs(first, job_total - 1);
    wait_drained();
    ring_read_count(setting);

    // again, reading the count after every frame
    for (int f = 0; f < frame_count; f++) begin
      int job = add_job(f, frame_config[f][26:0] != shadow, 0);
      run_jobs(job, job);
      ring_read_count(frame_config[f][26:0]);
    end

    // two updates within one transfer, then the good frame again
    begin
      int job = add_job(frame_count - 1, 0, 0);
      ring_double_update(frame_config[frame_count - 1][26:0]);
      run_jobs(job, job);
    end
    wait_drained();

    // Bursts of single-symbol frames, each dropped by the next in_start on the following cycle,
    // change the count faster than it can cross. Bursts of growing length end at different
    // points of the handshake, and the ring must settle on the total after each.
    for (int f = 0; f < frame_count; f++)
      if (frame_config[f][31] && symbol_count[f] == 1) singles.push_back(f);
    if (singles.size() == 0) fail("bench: the file has no single-symbol frames for the bursts");
    burst_drops = dropped_total;
    for (int length = 1; length <= BurstLongest; length++) begin
      first = job_total;
      for (int k = 0; k < length; k++) void'(add_job(singles[k % singles.size()], 0, 0));
      run_jobs(first, job_total - 1);
      ring_read_count(setting);
    end
    first = add_job(frame_count - 1, 0, 0);
    run_jobs(first, first);
    wait_drained();
    burst_drops = dropped_total - burst_drops;
    ring_read_count(setting);

    reset_drops = dropped_total;
    resets_in_count_transfer(setting);
    reset_drops = dropped_total - reset_drops;

    expected = 0;
    for (int f = 0; f < frame_count; f++) expected += frame_config[f][31];
    $display("ring: %0d frames dropped in all, %0d flagged in the file", dropped_total, expected);
    if (dropped_total - burst_drops - reset_drops != 2 * expected)
      error($sformatf("bench: the framing rules drop %0d frames in two passes, the file flags %0d in each",
                      dropped_total - burst_drops - reset_drops, expected));
  endtask

  initial begin
    string path, problem;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    void'($urandom(seed));
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    path = $sformatf("tests/cases/%s.hex", test_name == "ring" ? "drops" : test_name);
    problem = load_vectors(path);
    if (problem != "") begin
      fail(problem);
      wait (!finished);
    end

    watchdog_cycles = watchdog_budget();
    $display("run %s: %0d frames from %s, watchdog %0d cycles, clk %0.3f ns", run_name, frame_count, path,
             watchdog_cycles, period_ns);

    if (test_name == "ring") begin
      fork
        power_up();
        ring_pattern(3 * ChainBits);
      join
      if (ring_bits_checked < 2 * ChainBits)
        error($sformatf("only %0d pattern bits came back through ring_out", ring_bits_checked));
    end else begin
      power_up();
    end

    case (test_name)
      "workload": test_workload();
      "stall": test_stall();
      "sustained": test_sustained();
      "linkrate": test_linkrate();
      "stepdown": test_stepdown();
      "reconfig": test_reconfig();
      "longshort": test_longshort();
      "reset": test_reset();
      "ring": test_ring();
      default: test_stream();
    endcase
    final_idle();
    finish_run();
  end

endmodule
