`timescale 1ns/1ps

module tsc_tb;
  import tsc_model_pkg::*;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         smp_in_valid = 0;
  logic [95:0]  smp_in_data = '0;
  wire          cor_out_valid;
  wire  [95:0]  cor_out_data;
  logic [127:0] pt_in_data = '0;
  wire  [127:0] pt_out_data;
  logic         cfg_in_valid = 0;
  wire          cfg_in_ready;
  logic [7:0]   cfg_in_data = '0;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 0;
  wire  [7:0]   cfg_out_data;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  tsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .cor_out_valid (cor_out_valid),
    .cor_out_data  (cor_out_data),
    .pt_in_data    (pt_in_data),
    .pt_out_data   (pt_out_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string        test = "workload";
  real          period_ns = 13.33;
  real          half_ns = 6.665;
  real          cfg_period_ns = 20.0;
  real          watchdog_ns = 4.0e6;
  bit           finished = 0;
  tsc_reference reference;
  tsc_host      host;

  // STREAM STATE
  longint       clk_cycle = 0;
  realtime      last_clk_rise = 0;
  bit           drive_valid = 0;
  logic [95:0]  drive_data = '0;
  logic [127:0] pt_history [4];
  longint       presented [$];
  bit           measure = 0;
  longint       measure_first = -1;
  longint       measure_last = -1;
  longint       measure_frames = 0;
  int           latency_max = -1;
  int           tap_update_max = -1;
  longint       tap_watch_block = -1;
  bit           tap_watch_open = 0;
  longint       seen_loop_block = -1;

  // LONG RUN WITHOUT THE REFERENCE MODEL
  bit           lean = 0;
  bit           lean_stream = 0;
  logic [95:0]  lean_frame = '0;
  longint       lean_first = -1;
  longint       lean_last = -1;
  bit           direct = 0;
  logic [7:0]   direct_bytes [3];
  int           direct_length = 0;
  int           direct_sent = 0;
  logic [7:0]   direct_reply [5];
  int           direct_received = 0;

  // LINK SETTINGS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_COUNT = 3;

  // LINK STATE
  int           tx_id = -1;
  int           tx_index = 0;
  bit           tx_valid = 0;
  logic [7:0]   tx_byte = '0;
  int           byte_gap_percent = 0;
  int           ready_mode = READY_ALWAYS;
  int           ready_count = 0;
  bit           rx_ready = 0;
  int           rx_count = 0;
  int           rx_length = 0;
  logic [7:0]   rx_bytes [5];
  bit           sampled_in_ready = 0;
  bit           sampled_out_valid = 0;
  logic [7:0]   sampled_out_data = '0;
  bit           offer_held = 0;
  logic [7:0]   offer_data = '0;
  bit           host_in_reset = 1;
  bit           cfg_reset_check = 0;
  int           cfg_reset_edges = 0;
  longint       cfg_cycle = 0;
  int           first_after_flush = 0;
  realtime      flag_seen_by = 0;
  realtime      last_cfg_rise = 0;

  task automatic fail(string text);
    if (!finished) begin
      finished = 1;
      $display("%0.1f ns, cycle %0d: %s", $realtime, clk_cycle, text);
      $display("BENCH FAIL");
      $error("%s", text);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      $display("%0d clk cycles, %0.1f us simulated", clk_cycle, $realtime / 1000.0);
      finished = 1;
      $display("open outcomes at most %0d, %0.2f on average", reference.max_seen, real'(reference.candidate_steps) / real'(reference.steps));
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("step_frame=%d", step_frame));
    void'($value$plusargs("settle_from=%d", settle_bound));
    void'($value$plusargs("settle_report=%d", settle_report));
    void'($value$plusargs("settling_case=%s", settling_case));
    void'($value$plusargs("settling_blocks=%d", settling_blocks));
    void'($value$plusargs("case_step_channel=%d", case_step_channel));
    void'($value$plusargs("case_step_rows=%d", case_step_rows));
    void'($value$plusargs("case_step_frame=%d", case_step_frame));
    void'($value$plusargs("enable_delay=%d", enable_delay));
    void'($value$plusargs("halving_delay=%d", halving_delay));
    half_ns = period_ns / 2.0;
    reference = new();
    host = new(reference);
  end

  // WATCHDOG
  initial begin
    #1;
    while (!finished) begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running", test));
      end
    end
  end

  // STIMULUS SETTINGS
  localparam int SIGNAL_TONES = 0;
  localparam int SIGNAL_QUIET = 1;
  localparam int SIGNAL_PERIODIC = 2;
  localparam int SIGNAL_LOUD = 3;
  localparam int SIGNAL_FULL = 4;
  localparam int SIGNAL_TOGGLE = 5;
  localparam int SIGNAL_ROWS = 6;
  localparam int VALID_ALWAYS = 0;
  localparam int VALID_RANDOM = 1;
  localparam int VALID_ALTERNATE = 2;
  localparam int VALID_THREE_OF_FOUR = 3;
  localparam int VALID_OFF = 4;
  localparam real SKEW_PER_ROW = 0.03;    // samples
  // The tables step the delay 10% further than the injected skew per row, because the
  // three-tap slope estimate falls about that much short over the tone band.
  localparam real TABLE_SKEW_PER_ROW = 0.033;
  localparam real GAIN_PER_ROW = 0.03;
  localparam real PI = 3.14159265358979;

  int           signal_kind = SIGNAL_TONES;
  int           valid_kind = VALID_OFF;
  int           gap_permille = 0;
  int           forced_gaps = 0;
  real          skew_rows [8] = '{8{0.0}};
  real          gain_rows [8] = '{8{0.0}};
  real          tone_freq [4] = '{0.031, 0.067, 0.113, 0.171};
  real          tone_amp [4] = '{500.0, 400.0, 300.0, 150.0};
  real          tone_phase [4] = '{0.0, 0.7, 1.4, 2.1};
  real          noise_sigma = 3.0;
  int unsigned  noise_state = 32'h1234_5678;
  longint       frame_index = 0;
  logic [95:0]  periodic_frames [64];

  // GAIN STEP AT A STATED FRAME
  int           step_frame = 616;
  int           step_count = 617;       // frames of the step's block counted before the step
  bit           step_armed = 0;
  bit           step_landed = 0;
  int           step_block = 0;
  longint       step_cycle = -1;
  real          step_gain [8] = '{8{0.0}};

  // BANDWIDTH SETTLING
  int           settle_bound = 14;      // first checked block of a phase with a gain step
  bit           settle_report = 0;      // measure the settling instead of checking it

  // SETTLING CASES
  string        settling_case = "";
  int           settling_blocks = 26;
  int           case_step_channel = 1;
  int           case_step_rows = 2;
  int           case_step_frame = 1024;
  int           case_step_block = 2;
  int           case_settle_after = 10;  // blocks from the step's block to the first one checked
  int           enable_delay = 0;       // clk cycles
  int           halving_delay = 0;      // clk cycles
  int           case_tone_count = 0;
  real          case_freq [12];
  real          case_amp [12];
  real          case_phase [12];
  bit           enable_watch = 0;
  longint       enable_blocks_seen = -1;
  logic [15:0]  enable_status = '0;

  function automatic real noise_uniform();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return real'(noise_state) / 4294967296.0;
  endfunction

  function automatic real noise_normal();
    real total;
    total = 0.0;
    for (int i = 0; i < 4; i++) begin
      total += noise_uniform();
    end
    return (total - 2.0) * 1.732;
  endfunction

  function automatic logic [11:0] clip12(real value);
    int rounded;
    rounded = $rtoi(value + 2048.5) - 2048;
    if (rounded > 2047) begin
      rounded = 2047;
    end
    if (rounded < -2048) begin
      rounded = -2048;
    end
    return rounded[11:0];
  endfunction

  function automatic logic [95:0] tone_frame(longint n);
    logic [95:0] frame;
    real value;
    real t;
    real gain_factor [4];
    for (int i = 0; i < 4; i++) begin
      gain_factor[i] = 2.0 - 2.0 * $cos(2.0 * PI * tone_freq[i]);
    end
    for (int k = 0; k < 8; k++) begin
      value = 0.0;
      t = real'(8 * n + k) + skew_rows[k] * SKEW_PER_ROW;
      for (int i = 0; i < 4; i++) begin
        value += tone_amp[i] * (1.0 + gain_rows[k] * GAIN_PER_ROW * gain_factor[i]) * $sin(2.0 * PI * tone_freq[i] * t + tone_phase[i]);
      end
      value += noise_sigma * noise_normal();
      frame[12*k +: 12] = clip12(value);
    end
    return frame;
  endfunction

  function automatic real case_signal(longint m);
    real value;
    value = 0.0;
    for (int i = 0; i < case_tone_count; i++) begin
      value += case_amp[i] * $sin(2.0 * PI * case_freq[i] * real'(m) + case_phase[i]);
    end
    return value;
  endfunction

  // Channel k carries gain_rows[k]/32 of the second difference 2s(m) - s(m-1) - s(m+1), which
  // the tables' row 4 + gain_rows[k] takes away again.
  function automatic logic [95:0] rows_frame(longint n);
    logic [95:0] frame;
    real s [10];
    for (int j = 0; j < 10; j++) begin
      s[j] = case_signal(8 * n + j - 1);
    end
    for (int k = 0; k < 8; k++) begin
      frame[12*k +: 12] = clip12(s[k + 1] + gain_rows[k] / 32.0 * (2.0 * s[k + 1] - s[k] - s[k + 2]));
    end
    return frame;
  endfunction

  function automatic logic [95:0] make_frame();
    logic [95:0] frame;
    case (signal_kind)
      SIGNAL_QUIET: begin
        for (int k = 0; k < 8; k++) begin
          frame[12*k +: 12] = 12'($urandom_range(0, 15));
        end
      end
      SIGNAL_PERIODIC: frame = periodic_frames[frame_index % 64];
      SIGNAL_LOUD: begin
        for (int k = 0; k < 8; k++) begin
          frame[12*k +: 12] = 12'($urandom);
        end
      end
      SIGNAL_FULL: frame = {8{12'h7FF}};
      SIGNAL_TOGGLE: frame = {4{12'h800, 12'h7FF}};
      SIGNAL_ROWS: frame = rows_frame(frame_index);
      default: frame = tone_frame(frame_index);
    endcase
    return frame;
  endfunction

  // Tones on multiples of 1/512 cycles per sample repeat every 64 frames.
  task automatic make_periodic();
    real saved_freq [4];
    saved_freq = tone_freq;
    tone_freq = '{16.0 / 512.0, 35.0 / 512.0, 58.0 / 512.0, 87.0 / 512.0};
    for (int n = 0; n < 64; n++) begin
      periodic_frames[n] = tone_frame(n);
    end
    tone_freq = saved_freq;
  endtask

  function automatic bit next_valid();
    case (valid_kind)
      VALID_ALWAYS: return 1;
      VALID_RANDOM: return $urandom_range(0, 999) >= gap_permille;
      VALID_ALTERNATE: return clk_cycle[0];
      VALID_THREE_OF_FOUR: return clk_cycle[1:0] != 2'b00;
      default: return 0;
    endcase
  endfunction

  // STREAM AND CHECKS ON CLK
  initial begin
    foreach (pt_history[i]) begin
      pt_history[i] = '0;
    end
    #(0.1 + half_ns);
    forever begin
      clk = 1;
      clk_cycle++;
      last_clk_rise = $realtime;
      if (!lean && !reference.step(rst_n, drive_valid, drive_data, measure)) begin
        fail(reference.message);
      end
      if (step_armed) begin
        track_gain_step();
      end
      if (enable_watch && reference.lead().loop_enable) begin
        enable_watch = 0;
        enable_blocks_seen = reference.lead().blocks_seen;
        enable_status = reference.lead().block_count;
      end
      #(half_ns);
      clk = 0;
      check_stream();
      drive_stream();
      #(half_ns);
    end
  end

  // The step is due in the cycle after the one in which the reference has counted step_count
  // frames of the block that the step names.
  task automatic track_gain_step();
    if (reference.lead().blocks_seen > step_block) begin
      fail($sformatf("gain step: block %0d ended before %0d of its frames were counted", step_block + 1, step_count));
    end
    if (reference.lead().blocks_seen == step_block && reference.lead().count >= step_count) begin
      step_armed = 0;
      step_cycle = clk_cycle + 1;
    end
  endtask

  task automatic drive_stream();
    logic [127:0] pt;
    drive_valid = 0;
    if (lean) begin
      drive_lean();
      return;
    end
    if (clk_cycle == step_cycle) begin
      gain_rows = step_gain;
      step_landed = 1;
    end
    if (forced_gaps > 0) begin
      forced_gaps--;
    end
    else begin
      drive_valid = next_valid();
    end
    if (drive_valid) begin
      drive_data = make_frame();
    end
    else begin
      drive_data = {3{$urandom}};
    end
    frame_index++;
    smp_in_valid = drive_valid;
    smp_in_data = drive_data;
    pt = {$urandom, $urandom, $urandom, $urandom};
    pt_in_data = pt;
    pt_history[clk_cycle % 4] = pt;
    if (drive_valid) begin
      presented.push_back(clk_cycle);
    end
  endtask

  task automatic check_stream();
    tsc_model lead;
    longint presented_cycle;
    if (clk_cycle >= 4 && pt_out_data !== pt_history[(clk_cycle - 2) % 4]) begin
      fail($sformatf("pt_out %032h, expected %032h", pt_out_data, pt_history[(clk_cycle - 2) % 4]));
    end
    if (lean) begin
      check_lean();
      return;
    end
    if (!reference.check_output(cor_out_valid, cor_out_data)) begin
      fail(reference.message);
    end
    lead = reference.lead();
    if (!lead.reset_seen) begin
      return;
    end

    // THROUGHPUT AND LATENCY
    if (cor_out_valid) begin
      if (presented.size() == 0) begin
        fail("output frame that was never presented");
      end
      presented_cycle = presented.pop_front();
      if (measure) begin
        if (measure_first < 0) begin
          measure_first = clk_cycle;
        end
        measure_last = clk_cycle;
        measure_frames++;
        if (int'(clk_cycle - presented_cycle) > latency_max) begin
          latency_max = int'(clk_cycle - presented_cycle);
        end
      end
    end

    // TAP UPDATE: first output frame that the taps of the last block end no longer explain
    if (lead.last_loop_block_end != seen_loop_block && reference.decided()) begin
      seen_loop_block = lead.last_loop_block_end;
      tap_watch_block = seen_loop_block;
      tap_watch_open = 1;
    end
    if (tap_watch_open && cor_out_valid && clk_cycle - 4 >= tap_watch_block) begin
      if (cor_out_data != lead.out_block) begin
        if (int'(clk_cycle - 4 - tap_watch_block) > tap_update_max) begin
          tap_update_max = int'(clk_cycle - 4 - tap_watch_block);
        end
        tap_watch_open = 0;
      end
      else if (clk_cycle - 4 - tap_watch_block > 64) begin
        tap_watch_open = 0;
      end
    end
  endtask

  // LEAN STREAM
  // One frame, repeated, through the identity taps: every output is that frame, six cycles late.
  task automatic drive_lean();
    logic [127:0] pt;
    drive_valid = lean_stream;
    drive_data = lean_stream ? lean_frame : '0;
    if (lean_stream) begin
      if (lean_first < 0) begin
        lean_first = clk_cycle;
      end
      lean_last = clk_cycle;
    end
    smp_in_valid = drive_valid;
    smp_in_data = drive_data;
    pt = {$urandom, $urandom, $urandom, $urandom};
    pt_in_data = pt;
    pt_history[clk_cycle % 4] = pt;
  endtask

  task automatic check_lean();
    bit want;
    want = lean_first >= 0 && clk_cycle - 6 >= lean_first && clk_cycle - 6 <= lean_last;
    if (cor_out_valid !== want || cor_out_data !== (want ? lean_frame : 96'h0)) begin
      fail($sformatf("long run: cor_out valid %b data %024h, expected valid %b data %024h", cor_out_valid, cor_out_data, want, want ? lean_frame : 96'h0));
    end
  endtask

  // RESETS
  // A reset edge is kept 0.3 ns away from both rising edges, so the cycle that samples it is known.
  task automatic away_from_clk_edges();
    real clk_phase;
    real cfg_phase;
    for (int tries = 0; tries < 8; tries++) begin
      clk_phase = $realtime - last_clk_rise;
      cfg_phase = $realtime - last_cfg_rise;
      if (clk_phase >= 0.3 && clk_phase <= period_ns - 0.3 && cfg_phase >= 0.3 && cfg_phase <= cfg_period_ns - 0.3) begin
        break;
      end
      #(0.7);
    end
  endtask

  task automatic clk_reset_assert();
    away_from_clk_edges();
    rst_n = 0;
    link_clk_reset();
  endtask

  task automatic clk_reset_release();
    away_from_clk_edges();
    rst_n = 1;
  endtask

  task automatic cfg_reset_assert();
    away_from_clk_edges();
    cfg_rst_n = 0;
    link_cfg_reset();
  endtask

  task automatic cfg_reset_release();
    away_from_clk_edges();
    cfg_rst_n = 1;
    cfg_reset_check = 0;
  endtask

  // Each reset at its minimum length: 3 periods of its own clock.
  task automatic pulse_clk_reset();
    clk_reset_assert();
    #(3.0 * period_ns);
    clk_reset_release();
  endtask

  task automatic pulse_cfg_reset();
    cfg_reset_assert();
    #(3.0 * cfg_period_ns);
    cfg_reset_release();
  endtask

  task automatic pulse_both_resets();
    away_from_clk_edges();
    rst_n = 0;
    cfg_rst_n = 0;
    link_cfg_reset();
    #(3.0 * period_ns);
    clk_reset_release();
    #(3.0 * cfg_period_ns - 3.0 * period_ns);
    cfg_reset_release();
  endtask

  // Waits count time, not edges: an edge wait inside a class is checked at every time step.
  task automatic wait_clk(int cycles);
    #(cycles * period_ns);
  endtask

  task automatic wait_cfg(int cycles);
    #(cycles * cfg_period_ns);
  endtask

  // Bytes are offered at a cfg_clk fall. A request queued in the high phase is offered at the
  // fall of the same cycle, so the wait is to the next fall and never a fixed time after a rise.
  task automatic wait_cfg_offer();
    #((cfg_clk ? last_cfg_rise + cfg_period_ns / 2.0 : last_cfg_rise + 1.5 * cfg_period_ns) + 1.0 - $realtime);
  endtask

  initial begin
    #(3.1);
    forever begin
      sample_cfg();
      cfg_clk = 1;
      cfg_cycle++;
      last_cfg_rise = $realtime;
      on_cfg_rise();
      #(cfg_period_ns / 2.0);
      cfg_clk = 0;
      drive_cfg();
      #(cfg_period_ns / 2.0);
    end
  end

  task automatic sample_cfg();
    sampled_in_ready = cfg_in_ready;
    sampled_out_valid = cfg_out_valid;
    sampled_out_data = cfg_out_data;
    if (cfg_reset_check) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 3 && (sampled_in_ready !== 1'b0 || sampled_out_valid !== 1'b0)) begin
        fail($sformatf("cfg_in_ready %b cfg_out_valid %b during cfg_rst_n", sampled_in_ready, sampled_out_valid));
      end
    end
    if (offer_held && !host_in_reset) begin
      if (sampled_out_valid !== 1'b1 || sampled_out_data !== offer_data) begin
        fail($sformatf("response byte %02h withdrawn", offer_data));
      end
    end
    if (!host_in_reset && (sampled_in_ready === 1'bx || sampled_out_valid === 1'bx)) begin
      fail("unknown level on cfg_in_ready or cfg_out_valid");
    end
  endtask

  task automatic on_cfg_rise();
    bit boundary;
    offer_held = 0;
    if (host_in_reset) begin
      return;
    end
    if (direct) begin
      if (cfg_in_valid && sampled_in_ready) begin
        direct_sent++;
      end
      if (sampled_out_valid && cfg_out_ready && direct_received < 5) begin
        direct_reply[direct_received] = sampled_out_data;
        direct_received++;
      end
      return;
    end

    // FLUSH AFTER A CLK DOMAIN RESET, AS SEEN AT THE LINK
    boundary = tx_id < 0 || tx_index == 0;
    if (host.episode != 0) begin
      host.episode_cycles++;
      if (host.episode_cycles > 400) begin
        fail("cfg_in_ready did not go low and high again after rst_n");
      end
    end
    // Until the link can have seen the clk reset pending flag, ready low at a boundary may be flow
    // control, and ready high again does not end the flush.
    if (host.episode == 1 && boundary && !sampled_in_ready) begin
      host.episode = 2;
    end
    else if (host.episode == 2 && boundary && sampled_in_ready && $realtime <= flag_seen_by) begin
      host.episode = 1;
    end
    else if (host.episode == 2 && boundary && sampled_in_ready) begin
      host.episode = 0;
      if (tx_valid) begin
        first_after_flush++;
      end
    end

    // REQUEST BYTE
    if (tx_valid && sampled_in_ready) begin
      tx_index++;
      tx_valid = 0;
      if (tx_index == host.requests[tx_id].length) begin
        host.request_sent(tx_id, clk_cycle);
        tx_id = -1;
        tx_index = 0;
      end
    end

    // RESPONSE BYTE
    if (sampled_out_valid && rx_ready) begin
      receive(sampled_out_data);
      if (ready_mode == READY_COUNT && ready_count > 0) begin
        ready_count--;
      end
    end
    else if (sampled_out_valid) begin
      offer_held = 1;
      offer_data = sampled_out_data;
    end
  endtask

  task automatic drive_cfg();
    if (host_in_reset) begin
      tx_valid = 0;
      rx_ready = 0;
      cfg_in_valid = 0;
      cfg_out_ready = 0;
      return;
    end
    if (direct) begin
      cfg_in_valid = direct_sent < direct_length;
      cfg_in_data = direct_sent < direct_length ? direct_bytes[direct_sent] : 8'h00;
      cfg_out_ready = 1;
      return;
    end
    if (tx_id < 0 && host.send_queue.size() > 0) begin
      tx_id = host.send_queue.pop_front();
      tx_index = 0;
    end
    if (tx_id >= 0 && !tx_valid) begin
      if ($urandom_range(0, 99) >= byte_gap_percent) begin
        tx_valid = 1;
        tx_byte = host.requests[tx_id].bytes[tx_index];
      end
    end
    case (ready_mode)
      READY_ALWAYS: rx_ready = 1;
      READY_RANDOM: rx_ready = $urandom_range(0, 2) != 0;
      READY_COUNT: rx_ready = ready_count > 0;
      default: rx_ready = 0;
    endcase
    cfg_in_valid = tx_valid;
    cfg_in_data = tx_valid ? tx_byte : 8'($urandom);
    cfg_out_ready = rx_ready;
  endtask

  function automatic int response_length(logic [7:0] status);
    if (status == STATUS_REG_READ || status == STATUS_TABLE_READ || status == STATUS_HISTORY_READ) begin
      return 5;
    end
    return 1;
  endfunction

  task automatic receive(logic [7:0] value);
    if (rx_count == 0) begin
      rx_length = response_length(value);
      if (value != STATUS_REG_WRITE && value != STATUS_TABLE_WRITE && value != STATUS_UNKNOWN && value != STATUS_BAD_ADDRESS && value != STATUS_ABORT && rx_length == 1) begin
        fail($sformatf("unknown response status %02h", value));
      end
    end
    rx_bytes[rx_count] = value;
    rx_count++;
    if (rx_count == rx_length) begin
      rx_count = 0;
      response_done();
    end
  endtask

  task automatic response_done();
    string problem;
    problem = host.response_done(rx_bytes[0], {rx_bytes[1], rx_bytes[2], rx_bytes[3], rx_bytes[4]});
    if (problem != "") begin
      fail(problem);
    end
  endtask

  // The flag holds its reset value from cycle e+3, at most 4 clk periods after rst_n falls. The link's
  // synchronizer takes up to 3 cfg_clk periods, and its flush request one more.
  task automatic link_clk_reset();
    if (!host_in_reset) begin
      flag_seen_by = $realtime + 4.0 * period_ns + 4.0 * cfg_period_ns;
      host.clk_reset_fall(rx_count > 0 || offer_held);
    end
  endtask

  // cfg_rst_n falls: the controller side resets too, and nothing queued comes back.
  task automatic link_cfg_reset();
    string problem;
    host_in_reset = 1;
    cfg_reset_check = 1;
    cfg_reset_edges = 0;
    tx_valid = 0;
    rx_ready = 0;
    cfg_in_valid = 0;
    cfg_out_ready = 0;
    if (tx_id >= 0) begin
      host.requests[tx_id].dropped = 1;
      host.requests[tx_id].done = 1;
      tx_id = -1;
      tx_index = 0;
    end
    problem = host.cfg_reset_fall();
    if (problem != "") begin
      fail(problem);
    end
    rx_count = 0;
    fork
      begin
        #(cfg_period_ns);
        while (!cfg_rst_n) begin
          #(cfg_period_ns);
        end
        host_in_reset = 0;
      end
    join_none
  endtask

  // A read sent and checked by the test alone, while the reference model is left behind.
  task automatic direct_read(logic [7:0] command, int addr, output logic [31:0] value);
    int waited;
    direct_bytes[0] = command;
    if (command == CMD_HISTORY_READ) begin
      direct_bytes[1] = 8'(addr >> 8);
      direct_bytes[2] = 8'(addr);
      direct_length = 3;
    end
    else begin
      direct_bytes[1] = 8'(addr);
      direct_length = 2;
    end
    direct_sent = 0;
    direct_received = 0;
    direct = 1;
    waited = 0;
    while (direct_received < 5) begin
      #(cfg_period_ns);
      waited++;
      if (direct_received > 0 && direct_reply[0] != (command == CMD_HISTORY_READ ? STATUS_HISTORY_READ : STATUS_REG_READ)) begin
        fail($sformatf("long run: read %02h of %03h answered %02h", command, addr, direct_reply[0]));
      end
      if (waited > 200) begin
        fail($sformatf("long run: read %02h of %03h not answered", command, addr));
      end
    end
    #(cfg_period_ns);
    direct = 0;
    value = {direct_reply[1], direct_reply[2], direct_reply[3], direct_reply[4]};
  endtask

  // WAITS
  task automatic wait_done(int id);
    while (!host.requests[id].done) begin
      #(cfg_period_ns);
    end
  endtask

  task automatic wait_idle();
    while (host.send_queue.size() > 0 || tx_id >= 0 || host.outstanding.size() > 0) begin
      #(cfg_period_ns);
    end
  endtask

  task automatic wait_sent(int id);
    while (!host.requests[id].sent) begin
      #(0.1);
    end
  endtask

  task automatic wait_blocks(int blocks);
    int target;
    int ahead;
    target = reference.lead().blocks_seen + blocks;
    while (reference.lead().blocks_seen < target) begin
      ahead = BLOCK_FRAMES - reference.lead().count - 16;
      #((ahead > 1 && !reference.lead().waiting ? ahead : 1) * period_ns);
    end
  endtask

  // TEST SEQUENCES
  class bench_tests;

    // REQUESTS
    function int make_request(logic [7:0] command, int addr, logic [31:0] data);
      return host.make_request(command, addr, data);
    endfunction

    task reg_write(int addr, logic [31:0] data);
      int id;
      id = make_request(CMD_REG_WRITE, addr, data);
      wait_done(id);
    endtask

    task reg_read(int addr, output logic [31:0] data);
      int id;
      id = make_request(CMD_REG_READ, addr, 0);
      wait_done(id);
      data = host.requests[id].got;
    endtask

    task read_estimates(output logic [15:0] skew [8], output logic [15:0] bw [8]);
      int ids [16];
      for (int k = 0; k < 8; k++) begin
        ids[k] = make_request(CMD_REG_READ, REG_SKEW_EST + k, 0);
        ids[8 + k] = make_request(CMD_REG_READ, REG_BW_EST + k, 0);
      end
      for (int i = 0; i < 16; i++) begin
        wait_done(ids[i]);
      end
      for (int k = 0; k < 8; k++) begin
        skew[k] = host.requests[ids[k]].got[15:0];
        bw[k] = host.requests[ids[8 + k]].got[15:0];
      end
    endtask

    // TABLE CONTENTS
    localparam int STYLE_LOOP = 0;
    localparam int STYLE_DISTINCT = 1;
    localparam int STYLE_IDENTITY = 2;
    localparam int STYLE_SECOND_DIFFERENCE = 3;

    function int round_tap(real value);
      return $rtoi(value * 256.0 + 1000.5) - 1000;
    endfunction

    // Skew row s corrects a channel late by (s-16) steps; bandwidth row b takes away (b-4) steps of high-frequency gain.
    function logic [31:0] table_value(int channel, int word, int style);
      int s;
      int b;
      real d;
      real beta;
      int t0;
      int t1;
      int t2;
      s = word / 8;
      b = word % 8;
      if (style == STYLE_IDENTITY) begin
        return tap_word(0, 256, 0);
      end
      // Same word in every skew row: row b takes away (b-4)/32 of 2x(k) - x(k-1) - x(k+1).
      if (style == STYLE_SECOND_DIFFERENCE) begin
        return tap_word(8 * (b - 4), 256 - 16 * (b - 4), 8 * (b - 4));
      end
      d = real'(s - 16) * TABLE_SKEW_PER_ROW;
      beta = -real'(b - 4) * GAIN_PER_ROW;
      t0 = round_tap(d / 2.0 - beta);
      t1 = round_tap(1.0 + 2.0 * beta);
      t2 = round_tap(-d / 2.0 - beta);
      if (style == STYLE_DISTINCT) begin
        t0 = t0 + channel - 3;
        t2 = t2 - ((channel * 5 + word) % 7) + 3;
        return {2'(channel + word), tap_word(t0, t1, t2)[29:0]};
      end
      return tap_word(t0, t1, t2);
    endfunction

    task load_tables(int style, int skew_first, int skew_last, int bw_first, int bw_last);
      for (int s = skew_first; s <= skew_last; s++) begin
        for (int b = bw_first; b <= bw_last; b++) begin
          for (int k = 0; k < 8; k++) begin
            void'(make_request(CMD_TABLE_WRITE, k * 256 + s * 8 + b, table_value(k, s * 8 + b, style)));
          end
        end
      end
      wait_idle();
    endtask

    // COMMON STEPS
    task power_up();
      rst_n = 0;
      cfg_rst_n = 0;
      host_in_reset = 1;
      #(8.0 * cfg_period_ns);
      away_from_clk_edges();
      rst_n = 1;
      cfg_rst_n = 1;
      #(2.0 * cfg_period_ns);
      host_in_reset = 0;
      wait_clk(4);
    endtask

    function int cycles_to_block_end();
      return BLOCK_FRAMES - reference.lead().count;
    endfunction

    task wait_near_block_end(int cycles);
      int waited;
      waited = 0;
      while (reference.lead().waiting || cycles_to_block_end() > cycles || reference.lead().count == 0) begin
        #((cycles_to_block_end() > cycles + 20 && !reference.lead().waiting ? cycles_to_block_end() - cycles - 16 : 1) * period_ns);
        waited++;
        if (waited > 40000) begin
          fail("no block end ahead");
        end
      end
    endtask

    task expect_register(int addr, logic [31:0] value, string what);
      logic [31:0] got;
      reg_read(addr, got);
      if (got !== value) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, got, value));
      end
    endtask

    task start_tones(real skew [8], real gain [8]);
      skew_rows = skew;
      gain_rows = gain;
      signal_kind = SIGNAL_TONES;
      valid_kind = VALID_ALWAYS;
    endtask

    function int row_of(logic [15:0] estimate, bit skew);
      return skew ? int'(estimate[15:11]) : int'(estimate[15:13]);
    endfunction

    // TEST: SUSTAINED WORKLOAD, SKEW SETTLING AND LATE TABLES
    task test_workload();
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      int want;
      int blocks_before;
      watchdog_ns = 3.0e6;
      power_up();
      start_tones('{0.0, 3.0, -2.0, 5.0, 0.0, -4.0, 1.0, 0.0}, '{8{0.0}});

      // TABLES LOADED WHILE THE STREAM RUNS
      load_tables(STYLE_LOOP, 0, 31, 0, 7);
      blocks_before = reference.lead().blocks_seen;
      if (blocks_before < 2) begin
        fail("tables loaded before the second block end: the late load is not exercised");
      end
      read_estimates(skew, bw);
      for (int k = 0; k < 8; k++) begin
        if (skew[k] != 16'h8000 || bw[k] != 16'h8000) begin
          fail($sformatf("channel %0d estimates %04h %04h moved with the loop disabled", k, skew[k], bw[k]));
        end
      end

      // LOOP ON
      measure = 1;
      reg_write(REG_MU_SKEW, 32'h400);
      reg_write(REG_MU_BW, 32'h800);
      reg_write(REG_E_MIN, 32'd1000);
      reg_write(REG_CONTROL, 32'h1);
      wait_blocks(8);
      reg_write(REG_MU_SKEW, 32'h200);
      reg_write(REG_MU_BW, 32'h400);
      wait_blocks(6);

      // SETTLED AND STAYING WITHIN ONE ROW
      for (int block = 0; block < 16; block++) begin
        read_estimates(skew, bw);
        for (int k = 0; k < 8; k++) begin
          want = 16 + $rtoi(skew_rows[k] + (skew_rows[k] < 0 ? -0.5 : 0.5));
          if (row_of(skew[k], 1) < want - 1 || row_of(skew[k], 1) > want + 1) begin
            fail($sformatf("channel %0d skew estimate %04h (row %0d), injected row %0d", k, skew[k], row_of(skew[k], 1), want));
          end
        end
        $display("block %0d skew rows %0d %0d %0d %0d %0d %0d %0d %0d", reference.lead().blocks_seen, row_of(skew[0], 1), row_of(skew[1], 1), row_of(skew[2], 1), row_of(skew[3], 1), row_of(skew[4], 1), row_of(skew[5], 1), row_of(skew[6], 1), row_of(skew[7], 1));
        wait_blocks(1);
      end
      measure = 0;
      if (measure_frames == 0 || tap_update_max < 0) begin
        fail("workload measured nothing");
      end
      $display("FIGURE frames_per_cycle %0.4f", real'(measure_frames) / real'(measure_last - measure_first + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE tap_update_cycles %0d", tap_update_max);
    endtask

    // TEST: REGISTERS, TABLES, PACKETS, BACKPRESSURE AND HISTORY
    task test_config();
      logic [7:0] unknown_commands [10];
      logic [31:0] value;
      int ids [$];
      int word;
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      watchdog_ns = 3.0e6;
      unknown_commands = '{8'h00, 8'h06, 8'h07, 8'h10, 8'h7F, 8'h80, 8'h81, 8'hEA, 8'hFE, 8'hFF};
      power_up();
      start_tones('{0.0, 1.0, -1.0, 2.0, 0.0, -2.0, 1.0, 0.0}, '{0.0, 0.0, 1.0, 0.0, 0.0, -1.0, 0.0, 0.0});
      byte_gap_percent = 20;

      // RESET VALUES
      expect_register(REG_ID, ID_VALUE, "identifier");
      expect_register(REG_CONTROL, 0, "reset value");
      expect_register(REG_MU_SKEW, 0, "reset value");
      expect_register(REG_MU_BW, 0, "reset value");
      expect_register(REG_E_MIN, 0, "reset value");
      expect_register(REG_FETCH, 0, "reset value");
      for (int k = 0; k < 8; k++) begin
        expect_register(REG_SKEW_EST + k, 32'h8000, "reset value");
        expect_register(REG_BW_EST + k, 32'h8000, "reset value");
      end

      // READ AND WRITE BACK
      for (int round = 0; round < 3; round++) begin
        // The loop stays off: the tables are not loaded.
        for (int a = REG_CONTROL; a <= REG_E_MIN; a++) begin
          reg_write(a, a == REG_CONTROL ? $urandom & 32'hFFFF_FFFE : $urandom);
          reg_read(a, value);
        end
        for (int a = REG_SKEW_EST; a < REG_C_SNAP; a++) begin
          void'(make_request(CMD_REG_WRITE, a, $urandom));
          void'(make_request(CMD_REG_READ, a, 0));
        end
        wait_idle();
      end
      reg_write(REG_CONTROL, 32'hFFFF_FFFE);
      expect_register(REG_CONTROL, 0, "reserved control bits");
      reg_write(REG_CONTROL, 32'h0000_0000);
      reg_write(REG_MU_SKEW, 32'hABCD_1234);
      expect_register(REG_MU_SKEW, 32'h1234, "step size width");
      reg_write(REG_MU_BW, 32'h5A5A_A5A5);
      expect_register(REG_MU_BW, 32'hA5A5, "step size width");
      reg_write(REG_E_MIN, 32'hDEAD_BEEF);
      expect_register(REG_E_MIN, 32'hDEAD_BEEF, "threshold width");
      reg_write(REG_SKEW_EST + 3, 32'hFFFF_1357);
      expect_register(REG_SKEW_EST + 3, 32'h1357, "estimate width");

      // READ-ONLY, WRITE-ONLY AND MISSING ADDRESSES
      for (int a = 0; a < 256; a++) begin
        if (a == REG_ID || a == REG_STATUS || (a >= REG_C_SNAP && a <= REG_T_SNAP) || !reg_exists(a) && (a % 5 == 0 || a < 16 || a > 250)) begin
          void'(make_request(CMD_REG_WRITE, a, $urandom));
          void'(make_request(CMD_REG_READ, a, 0));
        end
      end
      wait_idle();
      expect_register(REG_ID, ID_VALUE, "identifier after writes");
      reg_write(REG_FETCH, 32'hFFFF_FFFE);
      expect_register(REG_FETCH, 0, "fetch reads as zero");

      // UNKNOWN COMMANDS AMONG VALID PACKETS
      foreach (unknown_commands[i]) begin
        void'(make_request(unknown_commands[i], 0, 0));
        void'(make_request(CMD_REG_READ, REG_ID, 0));
        void'(make_request(CMD_TABLE_READ, 16'h0800 + i * 16'h1111, 0));
        void'(make_request(CMD_HISTORY_READ, 16'h0200 + i * 16'h0D0D, 0));
        void'(make_request(CMD_TABLE_WRITE, 16'hF800 + i, $urandom));
      end
      wait_idle();

      // TABLES: SOME WORDS OF EVERY TABLE, BITS 31:30 INCLUDED
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 24; i++) begin
          word = $urandom_range(0, 255);
          ids.push_back(make_request(CMD_TABLE_WRITE, k * 256 + word, $urandom));
        end
      end
      wait_idle();
      foreach (ids[i]) begin
        void'(make_request(CMD_TABLE_READ, host.requests[ids[i]].addr, 0));
      end
      ids.delete();
      wait_idle();

      // FETCH COMMAND WITH THE LOOP OFF: LOAD THE WORDS OF THE WRITTEN ESTIMATES FIRST
      read_estimates(skew, bw);
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_TABLE_WRITE, k * 256 + {skew[k][15:11], bw[k][15:13]}, table_value(k, (k * 37 + 11) % 256, STYLE_DISTINCT)));
      end
      wait_idle();
      reg_write(REG_FETCH, 32'h1);
      valid_kind = VALID_RANDOM;
      gap_permille = 100;
      wait_clk(3000);
      valid_kind = VALID_ALWAYS;

      // RESPONSES HELD BACK FOR LONG STRETCHES
      ready_mode = READY_LOW;
      for (int i = 0; i < 24; i++) begin
        case (i % 4)
          0: void'(make_request(CMD_REG_READ, REG_STATUS, 0));
          1: void'(make_request(CMD_TABLE_READ, $urandom_range(0, 2047), 0));
          2: void'(make_request(CMD_REG_WRITE, REG_MU_SKEW, $urandom));
          default: void'(make_request(8'hC3, 0, 0));
        endcase
      end
      wait_cfg(3000);
      if (host.responses_seen == 0) begin
        fail("no response before the stall");
      end
      ready_mode = READY_RANDOM;
      wait_idle();
      for (int round = 0; round < 4; round++) begin
        ready_mode = READY_LOW;
        for (int i = 0; i < 12; i++) begin
          void'(make_request(CMD_HISTORY_READ, $urandom_range(0, 511), 0));
        end
        wait_cfg(500 + $urandom_range(0, 500));
        ready_mode = READY_ALWAYS;
        wait_idle();
      end
      byte_gap_percent = 0;

      // SNAPSHOT, COUNT AND HISTORY READS WHILE BLOCKS END
      for (int block = 0; block < 3; block++) begin
        for (int i = 0; i < 8; i++) begin
          void'(make_request(CMD_REG_READ, REG_STATUS, 0));
          void'(make_request(CMD_REG_READ, REG_C_SNAP + $urandom_range(0, 7), 0));
          void'(make_request(CMD_REG_READ, REG_E_SNAP + $urandom_range(0, 7), 0));
          void'(make_request(CMD_REG_READ, REG_T_SNAP, 0));
          void'(make_request(CMD_HISTORY_READ, $urandom_range(0, 511), 0));
        end
        wait_idle();
        wait_near_block_end(30);
        for (int i = 0; i < 30; i++) begin
          void'(make_request(CMD_REG_READ, REG_T_SNAP, 0));
          void'(make_request(CMD_HISTORY_READ, {reference.lead().block_count[4:0], 4'(i % 16)}, 0));
        end
        wait_idle();
      end
    endtask

    // HISTORY OF THE LAST 32 BLOCKS, READ WITH THE STREAM STOPPED
    task history_readback();
      if (reference.lead().block_count < 33) begin
        fail("fewer than 33 blocks before the history read-back");
      end
      valid_kind = VALID_OFF;
      wait_clk(40);
      for (int a = 0; a < 512; a++) begin
        if (!reference.lead().get_word(HISTORY_BASE + a).known) begin
          fail($sformatf("history word %03h not written by the bursts", a));
        end
      end
      expect_register(REG_STATUS, reference.lead().block_count, "block count");
      for (int a = 0; a < 512; a++) begin
        void'(make_request(CMD_HISTORY_READ, a, 0));
      end
      wait_idle();
    endtask

    // TEST: GAPS
    task check_snapshot();
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_REG_READ, REG_C_SNAP + k, 0));
        void'(make_request(CMD_REG_READ, REG_E_SNAP + k, 0));
      end
      void'(make_request(CMD_REG_READ, REG_T_SNAP, 0));
      void'(make_request(CMD_REG_READ, REG_STATUS, 0));
      wait_idle();
    endtask

    task test_gaps();
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      int count_before;
      int status_before;
      logic [31:0] value;
      watchdog_ns = 4.0e6;
      power_up();
      start_tones('{0.0, 2.0, -1.0, 3.0, 0.0, -2.0, 1.0, 0.0}, '{0.0, 0.0, 1.0, 0.0, 0.0, -1.0, 0.0, 0.0});
      load_tables(STYLE_LOOP, 10, 22, 1, 7);

      // Channel 0 is never stepped, so move it off the identity row to give lane 0 a left tap.
      reg_write(REG_SKEW_EST, 32'h9C00);
      reg_write(REG_BW_EST, 32'h5000);
      reg_write(REG_FETCH, 1);

      // SINGLE GAPS
      valid_kind = VALID_RANDOM;
      gap_permille = 2;
      for (int i = 0; i < 2; i++) begin
        wait_blocks(1);
        check_snapshot();
      end

      // GAPS AROUND THE BLOCK BOUNDARY
      valid_kind = VALID_ALWAYS;
      for (int offset = -3; offset <= 4; offset++) begin
        wait_near_block_end(12 + offset);
        forced_gaps = 1 + (offset & 1);
        wait_blocks(1);
        check_snapshot();
      end

      // VALID ON ALTERNATE CYCLES COUNTS NO FRAME
      valid_kind = VALID_ALTERNATE;
      wait_clk(30);
      reg_read(REG_STATUS, value);
      status_before = value;
      count_before = reference.lead().count;
      wait_clk(9000);
      reg_read(REG_STATUS, value);
      if (value != status_before || reference.lead().count != count_before) begin
        fail("a block counted frames whose neighbours were gaps");
      end
      check_snapshot();

      // THREE OF FOUR, THEN THE LOOP ON WITH RANDOM GAPS
      valid_kind = VALID_THREE_OF_FOUR;
      wait_blocks(1);
      check_snapshot();
      reg_write(REG_MU_SKEW, 32'h400);
      reg_write(REG_MU_BW, 32'h800);
      reg_write(REG_CONTROL, 1);
      valid_kind = VALID_RANDOM;
      gap_permille = 30;
      for (int i = 0; i < 3; i++) begin
        wait_blocks(1);
        check_snapshot();
        void'(make_request(CMD_REG_READ, REG_SKEW_EST + 1 + i, 0));
        void'(make_request(CMD_REG_READ, REG_BW_EST + 5 - i, 0));
      end
      valid_kind = VALID_ALWAYS;
      wait_near_block_end(10);
      forced_gaps = 1;
      wait_blocks(1);
      check_snapshot();
      read_estimates(skew, bw);
      if (skew[0] != 16'h9C00 || bw[0] != 16'h5000) begin
        fail("the loop stepped the channel 0 reference");
      end
    endtask

    // RESET HELPERS
    int probe_word = 0;

    // Read back every word that an aborted or lost write may have changed.
    task resolve_writes();
      int id;
      while (host.unresolved.size() > 0) begin
        id = host.unresolved.pop_front();
        if (host.requests[id].kind == ACCESS_TABLE_WRITE) begin
          void'(make_request(CMD_TABLE_READ, host.requests[id].addr, 0));
        end
        else begin
          void'(make_request(CMD_REG_READ, host.requests[id].addr, 0));
        end
      end
      wait_idle();
    endtask

    // The packet right after a reset must decode normally.
    task probe_after_reset();
      int id;
      id = make_request(CMD_REG_READ, REG_ID, 0);
      wait_done(id);
      while (host.requests[id].abort_required) begin
        id = make_request(CMD_REG_READ, REG_ID, 0);
        wait_done(id);
      end
      if (host.requests[id].got_status != STATUS_REG_READ || host.requests[id].got != ID_VALUE) begin
        fail("first packet after the reset decoded wrongly");
      end
      resolve_writes();
    endtask

    task wait_flush_seen();
      int waited;
      waited = 0;
      while (host.episode != 0) begin
        #(cfg_period_ns);
        waited++;
        if (waited > 500) begin
          fail("flush never ended");
        end
      end
    endtask

    // Send one packet and assert the reset in the cycle in which its byte at position is offered.
    task reset_at_byte(logic [7:0] command, int position, int which);
      int id;
      int waited;
      id = make_request(command, command == CMD_HISTORY_READ ? $urandom_range(0, 511) : (command == CMD_REG_WRITE || command == CMD_REG_READ ? REG_MU_BW : 8 * 256 - 1 - probe_word), $urandom);
      waited = 0;
      wait_cfg_offer();
      while (!(tx_id == id && tx_index == position && tx_valid)) begin
        #(cfg_period_ns);
        waited++;
        if (waited > 2000) begin
          fail("packet never reached the byte");
        end
      end
      if (which == 0) begin
        pulse_clk_reset();
      end
      else begin
        pulse_both_resets();
      end
      probe_after_reset();
      wait_flush_seen();
    endtask

    // Sweep the reset over the transfers that one request makes between the clocks.
    task reset_sweep(logic [7:0] command, int which, real step_ns, int points);
      int id;
      int addr;
      for (int point = 0; point < points; point++) begin
        case (command)
          CMD_TABLE_WRITE: addr = 5 * 256 + (point % 64);
          CMD_REG_READ: addr = REG_SKEW_EST + (point % 8);
          CMD_REG_WRITE: addr = REG_BW_EST + (point % 8);
          default: addr = point % 512;
        endcase
        id = make_request(command, addr, $urandom);
        wait_sent(id);
        #(0.2 + step_ns * point);
        case (which)
          0: pulse_clk_reset();
          1: pulse_cfg_reset();
          default: pulse_both_resets();
        endcase
        probe_after_reset();
        wait_flush_seen();
        if (command == CMD_TABLE_WRITE) begin
          void'(make_request(CMD_TABLE_READ, addr, 0));
          void'(make_request(CMD_TABLE_READ, addr ^ 1, 0));
          void'(make_request(CMD_TABLE_READ, addr ^ 12'h100, 0));
          wait_idle();
        end
      end
    endtask

    task background_traffic(int requests_count);
      for (int i = 0; i < requests_count; i++) begin
        case ($urandom_range(0, 5))
          0: void'(make_request(CMD_REG_READ, REG_SKEW_EST + $urandom_range(0, 15), 0));
          1: void'(make_request(CMD_TABLE_READ, 6 * 256 + $urandom_range(0, 63), 0));
          2: void'(make_request(CMD_TABLE_WRITE, 6 * 256 + $urandom_range(0, 63), $urandom));
          3: void'(make_request(CMD_REG_WRITE, REG_MU_SKEW, $urandom));
          4: void'(make_request(CMD_HISTORY_READ, $urandom_range(0, 511), 0));
          default: void'(make_request(8'h9C, 0, 0));
        endcase
      end
    endtask

    task reset_common_setup();
      power_up();
      start_tones('{0.0, 2.0, -1.0, 3.0, 0.0, -2.0, 1.0, 0.0}, '{8{0.0}});
      for (int w = 0; w < 64; w++) begin
        void'(make_request(CMD_TABLE_WRITE, 5 * 256 + w, $urandom));
        void'(make_request(CMD_TABLE_WRITE, 4 * 256 + w, $urandom));
        void'(make_request(CMD_TABLE_WRITE, 6 * 256 + w, $urandom));
        void'(make_request(CMD_TABLE_WRITE, 7 * 256 + 255 - w, $urandom));
      end
      wait_idle();
    endtask

    // TEST: RST_N ALONE
    task test_reset_clk();
      logic [7:0] commands [6];
      int lengths [6];
      int ids [$];
      watchdog_ns = 3.0e6;
      commands = '{CMD_REG_WRITE, CMD_REG_READ, CMD_TABLE_WRITE, CMD_TABLE_READ, CMD_HISTORY_READ, 8'hA7};
      lengths = '{6, 2, 7, 3, 3, 1};
      reset_common_setup();

      // MID-TRAFFIC
      for (int i = 0; i < 6; i++) begin
        ready_mode = (i % 2) ? READY_RANDOM : READY_ALWAYS;
        background_traffic(12);
        wait_cfg($urandom_range(5, 40));
        pulse_clk_reset();
        probe_after_reset();
        wait_idle();
        wait_flush_seen();
      end
      ready_mode = READY_ALWAYS;

      // EVERY BYTE OF EVERY PACKET TYPE
      for (int c = 0; c < 6; c++) begin
        for (int position = 0; position < lengths[c]; position++) begin
          probe_word = probe_word + 1;
          reset_at_byte(commands[c], position, 0);
        end
      end
      if (host.aborts_seen < 22) begin
        fail($sformatf("only %0d aborts for 22 packets cut by rst_n", host.aborts_seen));
      end
      if (first_after_flush < 11) begin
        fail($sformatf("only %0d packets started in the first cycle after the flush", first_after_flush));
      end
      for (int w = 0; w < 40; w++) begin
        void'(make_request(CMD_TABLE_READ, 8 * 256 - 1 - w, 0));
      end
      wait_idle();

      // A MULTI-BYTE RESPONSE PARTLY SENT, OTHERS QUEUED BEHIND IT
      for (int round = 0; round < 3; round++) begin
        ready_mode = READY_LOW;
        for (int i = 0; i < 6; i++) begin
          ids.push_back(make_request(CMD_REG_READ, REG_SKEW_EST + i, 0));
        end
        wait_cfg(200);
        ready_count = 1 + round;
        ready_mode = READY_COUNT;
        wait_cfg(20);
        pulse_clk_reset();
        ready_mode = READY_LOW;
        wait_cfg(40);
        ready_mode = READY_ALWAYS;
        wait_idle();
        if (host.requests[ids[0]].got_status != STATUS_REG_READ) begin
          fail("the response being sent was not finished");
        end
        for (int i = 1; i < 6; i++) begin
          if (host.requests[ids[i]].got_status != STATUS_ABORT) begin
            fail($sformatf("queued request %0d answered %02h after rst_n", i, host.requests[ids[i]].got_status));
          end
        end
        ids.delete();
        wait_flush_seen();
        probe_after_reset();
      end

      // RESET OVER EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
      reset_sweep(CMD_TABLE_WRITE, 0, 2.9, 70);
      reset_sweep(CMD_REG_READ, 0, 3.7, 60);
    endtask

    // TEST: CFG_RST_N ALONE
    task test_reset_cfg();
      int ids [$];
      int word;
      watchdog_ns = 3.0e6;
      reset_common_setup();

      // MID-TRAFFIC, STREAM UNTOUCHED
      for (int i = 0; i < 6; i++) begin
        ready_mode = (i % 2) ? READY_RANDOM : READY_ALWAYS;
        background_traffic(12);
        wait_cfg($urandom_range(5, 40));
        pulse_cfg_reset();
        probe_after_reset();
      end
      ready_mode = READY_ALWAYS;

      // COMMANDS WAITING IN THE FIFO NEVER RUN
      for (int round = 0; round < 3; round++) begin
        ready_mode = READY_LOW;
        for (int i = 0; i < 11; i++) begin
          word = 4 * 256 + round * 16 + i;
          ids.push_back(make_request(CMD_TABLE_WRITE, word, $urandom));
        end
        wait_cfg(300);
        foreach (ids[i]) begin
          if (i >= 6 && host.requests[ids[i]].sent) begin
            host.forbidden.push_back(ids[i]);
          end
        end
        if (host.forbidden.size() < 2) begin
          fail("the command FIFO did not fill");
        end
        pulse_cfg_reset();
        ready_mode = READY_ALWAYS;
        probe_after_reset();
        foreach (ids[i]) begin
          void'(make_request(CMD_TABLE_READ, host.requests[ids[i]].addr, 0));
        end
        wait_idle();
        ids.delete();
      end

      // FIRST BYTE RIGHT AFTER THE RESET
      for (int i = 0; i < 10; i++) begin
        void'(make_request(8'hB5, 0, 0));
        pulse_cfg_reset();
        void'(make_request(8'hB6, 0, 0));
        probe_after_reset();
      end

      reg_write(REG_MU_SKEW, 32'h1111);
      reset_sweep(CMD_TABLE_WRITE, 1, 2.9, 60);
      reset_sweep(CMD_REG_READ, 1, 3.7, 40);
      expect_register(REG_MU_SKEW, 32'h1111, "clk domain kept through cfg_rst_n");
    endtask

    // TEST: BOTH RESETS TOGETHER
    task test_reset_both();
      logic [7:0] commands [6];
      int lengths [6];
      watchdog_ns = 3.0e6;
      commands = '{CMD_REG_WRITE, CMD_REG_READ, CMD_TABLE_WRITE, CMD_TABLE_READ, CMD_HISTORY_READ, 8'hA7};
      lengths = '{6, 2, 7, 3, 3, 1};
      reset_common_setup();
      for (int i = 0; i < 6; i++) begin
        background_traffic(10);
        wait_cfg($urandom_range(5, 40));
        pulse_both_resets();
        probe_after_reset();
      end
      for (int c = 0; c < 6; c++) begin
        for (int position = 0; position < lengths[c]; position++) begin
          probe_word = probe_word + 1;
          reset_at_byte(commands[c], position, 1);
        end
      end
      reset_sweep(CMD_TABLE_WRITE, 2, 2.9, 60);
      reset_sweep(CMD_REG_READ, 2, 3.7, 40);
      reset_sweep(CMD_HISTORY_READ, 2, 4.3, 30);

      // CLK RESET SEEN WHILE THE LINK CLEARS ITS FIFO HALVES
      for (int point = 0; point < 40; point++) begin
        reset_during_clear(-62.0 + 2.3 * point);
      end
    endtask

    // The cfg_clk reset is long enough for the engine to acknowledge the flush. The clk reset starts
    // near the end of it, so that the link sees the acknowledgement and then the clk reset pending
    // flag, and is held well past both. A write in the first cycle after the clk reset ends must be
    // held off until the flush ends and then run normally.
    task reset_during_clear(real offset_ns);
      int id;
      logic [31:0] data;
      cfg_reset_assert();
      #(6.0 * cfg_period_ns);
      if (offset_ns < 0.0) begin
        clk_reset_assert();
        #(-offset_ns);
        cfg_reset_release();
      end
      else begin
        cfg_reset_release();
        #(offset_ns);
        clk_reset_assert();
      end
      #(12.0 * period_ns);
      clk_reset_release();
      data = $urandom;
      id = make_request(CMD_REG_WRITE, REG_MU_BW, data);
      void'(make_request(CMD_REG_READ, REG_MU_BW, 0));
      wait_idle();
      if (host.requests[id].got_status != STATUS_REG_WRITE) begin
        fail($sformatf("write after a clk reset during the flush answered %02h", host.requests[id].got_status));
      end
      wait_flush_seen();
    endtask

    // TEST: RESET DURING TABLE WRITES AND THE HISTORY BURST
    task read_slots();
      for (int a = 0; a < 32; a++) begin
        void'(make_request(CMD_HISTORY_READ, a, 0));
      end
      wait_idle();
    endtask

    task test_reset_memory();
      int id;
      int word;
      int cut;
      int readback;
      int kept_new;
      int kept_old;
      watchdog_ns = 4.0e6;
      kept_new = 0;
      kept_old = 0;
      reset_common_setup();

      // EACH PHASE OF A TABLE WRITE
      for (int point = 0; point < 100; point++) begin
        word = 5 * 256 + (point % 32);
        id = make_request(CMD_TABLE_WRITE, word, $urandom);
        wait_sent(id);
        #(0.3 + 1.1 * point);
        pulse_clk_reset();
        wait_done(id);
        wait_flush_seen();
        readback = make_request(CMD_TABLE_READ, word, 0);
        void'(make_request(CMD_TABLE_READ, word ^ 1, 0));
        void'(make_request(CMD_TABLE_READ, word ^ 12'h300, 0));
        void'(make_request(CMD_TABLE_READ, word ^ 12'h100, 0));
        wait_idle();
        if (host.requests[readback].got == host.requests[id].data) begin
          kept_new++;
        end
        else begin
          kept_old++;
        end
      end
      $display("table writes cut by rst_n: %0d kept the new word, %0d the old one", kept_new, kept_old);
      if (kept_new == 0 || kept_old == 0) begin
        fail("the reset sweep did not cover both sides of the table write");
      end

      // EACH PHASE OF THE HISTORY BURST
      read_slots();
      for (cut = -3; cut <= 17; cut++) begin
        wait_near_block_end(2);
        while (cycles_to_block_end() > 0) begin
          #(period_ns);
        end
        wait_clk(cut + 4);
        pulse_clk_reset();
        wait_idle();
        wait_flush_seen();
        read_slots();
      end
    endtask

    // TEST: BANDWIDTH MISMATCH
    // The blocks of a phase are counted from the block in progress when the phase begins, which is
    // its block 1. The gain step lands in block 2, at frame step_frame whatever the clk period, so
    // the step can fall during the phase's own setup.
    task arm_gain_step(real gain [8]);
      if (step_frame < 0 || step_frame >= BLOCK_FRAMES) begin
        fail($sformatf("gain step frame %0d outside a block", step_frame));
      end
      step_gain = gain;
      step_block = reference.lead().blocks_seen + 1;
      step_count = step_frame + 1;
      step_cycle = -1;
      step_landed = 0;
      step_armed = 1;
    endtask

    task wait_gain_step(real gain [8]);
      while (!step_landed) begin
        #(period_ns);
      end
      foreach (gain[k]) begin
        if (gain_rows[k] != gain[k]) begin
          fail($sformatf("gain step of channel %0d is %0.1f rows, the phase expects %0.1f", k, gain_rows[k], gain[k]));
        end
      end
    endtask

    int bandwidth_phases = 0;

    // Every block is read, so that a settling report sees the same stimulus as a checking run, but
    // only blocks from settle_from are checked. A report stops on no read out of the band. Its
    // SETTLE lines give, per channel, the first block from which the channel stays in the band to
    // the end of the phase (none if it is out in the last block), the first block in the band, and
    // the first block out of the band after the channel had been in it, with the number of exits.
    task bandwidth_phase(real gain [8], int blocks, int settle_from, int tolerance_rows, bit from_start);
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      int want;
      bit in_band;
      bit entered [8];
      int first_in [8];
      int last_out [8];
      int left_at [8];
      int exits [8];
      bandwidth_phases++;
      if (!from_start && (settle_from < 0 || settle_from >= blocks)) begin
        fail($sformatf("settling bound %0d checks no block of the %0d in the phase", settle_from, blocks));
      end
      foreach (entered[k]) begin
        entered[k] = 0;
        first_in[k] = -1;
        last_out[k] = -1;
        left_at[k] = -1;
        exits[k] = 0;
      end
      wait_gain_step(gain);
      reg_write(REG_MU_SKEW, 32'h400);
      reg_write(REG_MU_BW, 32'h800);
      reg_write(REG_E_MIN, 32'd1000);
      reg_write(REG_CONTROL, 1);
      for (int block = 0; block < blocks; block++) begin
        wait_blocks(1);
        if (block == 8) begin
          reg_write(REG_MU_SKEW, 32'h200);
          reg_write(REG_MU_BW, 32'h400);
        end
        read_estimates(skew, bw);
        for (int k = 0; k < 8; k++) begin
          want = 4 + $rtoi(gain[k] + (gain[k] < 0 ? -0.5 : 0.5));
          in_band = row_of(bw[k], 0) >= want - tolerance_rows && row_of(bw[k], 0) <= want + tolerance_rows;
          if (!in_band && (block >= settle_from || from_start) && !settle_report) begin
            fail($sformatf("block %0d channel %0d bandwidth estimate %04h (row %0d), expected row %0d", block, k, bw[k], row_of(bw[k], 0), want));
          end
          if (!in_band) begin
            if (entered[k] && last_out[k] != block - 1) begin
              exits[k]++;
              if (left_at[k] < 0) begin
                left_at[k] = block;
              end
            end
            last_out[k] = block;
          end
          else if (!entered[k]) begin
            entered[k] = 1;
            first_in[k] = block;
          end
        end
        $display("block %0d bandwidth rows %0d %0d %0d %0d %0d %0d %0d %0d", block, row_of(bw[0], 0), row_of(bw[1], 0), row_of(bw[2], 0), row_of(bw[3], 0), row_of(bw[4], 0), row_of(bw[5], 0), row_of(bw[6], 0), row_of(bw[7], 0));
      end
      if (settle_report) begin
        for (int k = 0; k < 8; k++) begin
          want = 4 + $rtoi(gain[k] + (gain[k] < 0 ? -0.5 : 0.5));
          $display("SETTLE phase=%0d step_frame=%0d channel=%0d expected_row=%0d blocks=%0d settled_from=%s entered=%0d first_in=%s left_after_entry=%0d left_block=%s exits=%0d", bandwidth_phases, step_frame, k, want, blocks, last_out[k] == blocks - 1 ? "none" : $sformatf("%0d", last_out[k] + 1), entered[k], entered[k] ? $sformatf("%0d", first_in[k]) : "none", left_at[k] >= 0, left_at[k] >= 0 ? $sformatf("%0d", left_at[k]) : "none", exits[k]);
        end
      end
    endtask

    // Phase 1 begins at power-up, phase 2 at its clk reset, and phase 3 with the estimates written
    // back to their reset values.
    task test_bandwidth();
      real one_channel [8];
      real spread [8];
      real none [8];
      one_channel = '{0.0, 2.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      spread = '{0.0, 2.0, -1.0, 0.0, 1.0, 0.0, -2.0, 1.0};
      none = '{8{0.0}};
      watchdog_ns = 8.0e6;
      power_up();
      start_tones('{8{0.0}}, '{8{0.0}});
      arm_gain_step(one_channel);
      load_tables(STYLE_LOOP, 13, 19, 0, 7);
      bandwidth_phase(one_channel, 22, settle_bound, 1, 0);
      pulse_clk_reset();
      arm_gain_step(spread);
      wait_flush_seen();
      bandwidth_phase(spread, 22, settle_bound, 1, 0);
      reg_write(REG_CONTROL, 0);
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_REG_WRITE, REG_SKEW_EST + k, 32'h8000));
        void'(make_request(CMD_REG_WRITE, REG_BW_EST + k, 32'h8000));
      end
      wait_idle();
      arm_gain_step(none);
      bandwidth_phase(none, 26, 0, 1, 1);
      history_readback();
      if (settling_case != "") begin
        power_up_again();
        run_settling_cases();
      end
    endtask

    // TEST: SETTLING CASES
    // Both resets held as at power-up, with the stream stopped, so that a case appended to another
    // test starts from the same state as one run alone. The tables are overwritten in full.
    task power_up_again();
      valid_kind = VALID_OFF;
      wait_idle();
      away_from_clk_edges();
      rst_n = 0;
      cfg_rst_n = 0;
      link_cfg_reset();
      #(8.0 * cfg_period_ns);
      clk_reset_release();
      cfg_reset_release();
      wait_cfg(2);
      wait_flush_seen();
      wait_clk(4);
    endtask

    // +settling_case takes one case, or several separated by commas, which run in turn from power-up.
    task run_settling_cases();
      string names [$];
      int first;
      first = 0;
      for (int i = 0; i <= settling_case.len(); i++) begin
        if (i == settling_case.len() || settling_case[i] == ",") begin
          names.push_back(settling_case.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          power_up_again();
        end
        case (names[i])
          "single_tone", "twelve_tones", "low_tone_a", "low_tone_b", "two_tones_a", "two_tones_b", "two_tones_c": settling_case_run(names[i]);
          "both": begin
            settling_case_run("single_tone");
            power_up_again();
            settling_case_run("twelve_tones");
          end
          default: fail($sformatf("unknown settling case %s", names[i]));
        endcase
      end
    endtask

    task test_settling();
      power_up();
      run_settling_cases();
    endtask

    // Single tone: channel 1 is two rows high from the start. Twelve tones: every channel starts
    // at row 4, and one channel steps by case_step_rows once case_step_frame frames of block
    // case_step_block have been counted. Low tones A and B: one tone near 0.083 of the sample
    // rate, with several channels off row 4 from the start, where a channel's neighbours weigh
    // almost as much as the channel in its energy sum. Two tones A, B and C: a strong tone near
    // 0.09 with a weaker one near 0.36, which carries most of the slope energy, and several
    // channels that change rows at once at a fixed frame of a later block. Blocks are counted
    // from 0, block 0 being the one in progress at the enable, and the step sizes are halved once
    // STATUS shows eight block ends since the enable. The blocks after the step's block and
    // before its first checked block are not checked, because they hold the step's own settling.
    task settling_case_run(string name);
      localparam longint ENABLE_FRAME = 10 * BLOCK_FRAMES;
      real start_rows [8];
      real final_rows [8];
      logic [31:0] status;
      int ids [8];
      logic [15:0] bw [8];
      int want [8];
      int want_before [8];
      int pre_out [8];                  // reads out of the band before the step, from settle_from
      int step_at;
      int change_block;                 // block and counted frames of the step, from the enable
      int change_frame;
      int least_blocks;
      int check_from;
      int last_out [8];
      int first_in [8];
      int exits [8];
      bit halved;
      bit in_band;
      bit stepped;
      int blocks;
      string line;
      string settled;
      string after_step;
      string step_channels;
      string step_rows;
      bit two_tones;
      two_tones = name == "two_tones_a" || name == "two_tones_b" || name == "two_tones_c";
      stepped = name == "twelve_tones" || two_tones;
      blocks = settling_blocks;

      // A low tone is read to block 40, so that a channel that leaves its band late is seen.
      if ((name == "low_tone_a" || name == "low_tone_b") && blocks < 41) begin
        blocks = 41;
      end

      // Read here rather than with the other plusargs, so that nothing is used ahead of its
      // declaration and the simulator's messages of the other runs stay as they were.
      void'($value$plusargs("case_step_block=%d", case_step_block));
      void'($value$plusargs("case_settle_after=%d", case_settle_after));
      change_block = case_step_block;
      change_frame = case_step_frame;
      least_blocks = case_step_block + 15;

      // The two-tone cases carry their own step, and are read until the estimates repeat every
      // two blocks: two_tones_a to block 45, the others to block 40.
      if (name == "two_tones_a") begin
        change_block = 21;
        change_frame = 132;
        least_blocks = 46;
      end
      if (name == "two_tones_b" || name == "two_tones_c") begin
        change_block = 16;
        change_frame = name == "two_tones_b" ? 4 : 2033;
        least_blocks = 41;
      end
      step_at = stepped ? change_block : 0;
      check_from = stepped && change_block + case_settle_after > settle_bound ? change_block + case_settle_after : settle_bound;
      if (stepped && (change_block < 0 || case_settle_after < 0)) begin
        fail($sformatf("step block %0d and first checked block %0d after it must not be negative", change_block, case_settle_after));
      end
      if (stepped && blocks < least_blocks) begin
        blocks = least_blocks;
        $display("%s: %0d blocks read, to block %0d after the step's block", name, blocks, blocks - 1 - change_block);
      end
      watchdog_ns = $realtime + 1.0e6 + 1.2 * real'(blocks * BLOCK_FRAMES) * period_ns;
      if (blocks <= check_from) begin
        fail($sformatf("settling bound %0d checks no block of the %0d in the case", check_from, blocks));
      end

      // STIMULUS
      start_rows = '{8{0.0}};
      if (!stepped) begin
        case_tone_count = 1;
        if (name == "single_tone") begin
          case_freq[0] = 0.30;
          case_amp[0] = 1500.0;
          case_phase[0] = 0.3;
          start_rows[1] = 2.0;
        end
        else if (name == "low_tone_a") begin
          case_freq[0] = 0.082750;
          case_amp[0] = 873.266;
          case_phase[0] = 2.698490;
          start_rows = '{0.0, -1.0, 0.0, 2.0, 1.0, 0.0, -2.0, -1.0};
        end
        else begin
          case_freq[0] = 0.083639;
          case_amp[0] = 1158.108;
          case_phase[0] = 0.190833;
          start_rows = '{0.0, 0.0, -2.0, 0.0, 2.0, 0.0, 2.0, -1.0};
        end
        final_rows = start_rows;
      end
      else if (two_tones) begin
        case_tone_count = 2;
        if (name == "two_tones_a") begin
          case_freq[0] = 0.089516;
          case_freq[1] = 0.364366;
          case_amp[0] = 729.615;
          case_amp[1] = 171.209;
          case_phase[0] = 4.478622;
          case_phase[1] = 2.568112;
          start_rows = '{0.0, 0.0, 2.0, 2.0, 2.0, 1.0, 0.0, -2.0};
          final_rows = '{0.0, 1.0, 0.0, 2.0, 0.0, 1.0, 1.0, -1.0};
        end
        else if (name == "two_tones_b") begin
          case_freq[0] = 0.090320;
          case_freq[1] = 0.353858;
          case_amp[0] = 681.382;
          case_amp[1] = 159.741;
          case_phase[0] = 4.966750;
          case_phase[1] = 1.223333;
          start_rows = '{0.0, 2.0, 1.0, 2.0, 0.0, -1.0, 0.0, -1.0};
          final_rows = '{0.0, 2.0, 0.0, 2.0, 0.0, 1.0, 0.0, 1.0};
        end
        else begin
          case_freq[0] = 0.097129;
          case_freq[1] = 0.369520;
          case_amp[0] = 568.439;
          case_amp[1] = 345.967;
          case_phase[0] = 3.699472;
          case_phase[1] = 4.506387;
          start_rows = '{0.0, -2.0, -1.0, -1.0, -2.0, -1.0, 0.0, 1.0};
          final_rows = '{0.0, 0.0, -1.0, -1.0, -2.0, -1.0, -2.0, 1.0};
        end
      end
      else begin
        if (case_step_channel < 1 || case_step_channel > 7 || case_step_rows < -4 || case_step_rows > 3 || case_step_rows == 0) begin
          fail($sformatf("step of %0d rows on channel %0d is outside the tables", case_step_rows, case_step_channel));
        end
        if (case_step_frame < 0 || case_step_frame >= BLOCK_FRAMES) begin
          fail($sformatf("step frame %0d outside a block", case_step_frame));
        end
        case_tone_count = 12;
        case_freq = '{0.296590, 0.299388, 0.231219, 0.192755, 0.189114, 0.297607, 0.120895, 0.344761, 0.147685, 0.180026, 0.170339, 0.338257};
        case_amp = '{144.822, 92.164, 144.342, 98.327, 97.183, 143.852, 143.368, 138.826, 114.603, 100.267, 108.460, 92.798};
        case_phase = '{1.675926, 4.732370, 1.969380, 5.807722, 5.774382, 3.077149, 3.576943, 0.388907, 1.414976, 4.551723, 1.381212, 3.793703};
        final_rows = start_rows;
        final_rows[case_step_channel] = real'(case_step_rows);
      end
      foreach (want[k]) begin
        want[k] = 4 + $rtoi(final_rows[k] + (final_rows[k] < 0 ? -0.5 : 0.5));
        want_before[k] = 4 + $rtoi(start_rows[k] + (start_rows[k] < 0 ? -0.5 : 0.5));
        pre_out[k] = 0;
        last_out[k] = -1;
        first_in[k] = -1;
        exits[k] = 0;
      end
      skew_rows = '{8{0.0}};
      gain_rows = start_rows;
      frame_index = 0;
      signal_kind = SIGNAL_ROWS;
      valid_kind = VALID_ALWAYS;

      // START-UP SEQUENCE
      // The enable is sent at a stated frame of the stream, so that the loop sees the same samples
      // at every clk period. Loading the tables takes about nine blocks at 9 ns.
      load_tables(STYLE_SECOND_DIFFERENCE, 0, 31, 0, 7);
      reg_write(REG_MU_SKEW, 32'h400);
      reg_write(REG_MU_BW, 32'h800);
      reg_write(REG_E_MIN, 32'd1000);
      if (frame_index > ENABLE_FRAME) begin
        fail($sformatf("tables loaded at frame %0d, after the enable frame %0d", frame_index, ENABLE_FRAME));
      end
      wait_clk(ENABLE_FRAME - frame_index + enable_delay);
      enable_watch = 1;
      reg_write(REG_CONTROL, 1);
      if (enable_watch) begin
        fail("the reference did not see the loop enable");
      end
      $display("%s: loop enabled in block %0d after %0d of its frames, frame %0d of the stream", name, enable_status, reference.lead().count, frame_index);
      if (stepped) begin
        step_gain = final_rows;
        step_block = enable_blocks_seen + change_block;
        step_count = change_frame;
        if (reference.lead().blocks_seen == step_block && reference.lead().count > step_count) begin
          fail($sformatf("step frame %0d of block %0d passed before the enable", change_frame, change_block));
        end
        step_cycle = -1;
        step_landed = 0;
        step_armed = 1;
      end
      halved = 0;

      // BLOCK ENDS
      for (int block = 0; block < blocks; block++) begin
        while (reference.lead().blocks_seen < enable_blocks_seen + block + 1) begin
          wait_blocks(1);
        end
        reg_read(REG_STATUS, status);
        if (16'(status - enable_status) != 16'(block + 1)) begin
          fail($sformatf("STATUS reads %08h at block %0d, the loop was enabled at %04h", status, block, enable_status));
        end
        if (!halved && 16'(status - enable_status) >= 8) begin
          wait_clk(halving_delay);
          reg_write(REG_MU_SKEW, 32'h200);
          reg_write(REG_MU_BW, 32'h400);
          halved = 1;
        end
        for (int k = 0; k < 8; k++) begin
          ids[k] = make_request(CMD_REG_READ, REG_BW_EST + k, 0);
        end
        for (int k = 0; k < 8; k++) begin
          wait_done(ids[k]);
          bw[k] = host.requests[ids[k]].got[15:0];
        end
        line = "";
        for (int k = 0; k < 8; k++) begin
          line = {line, $sformatf(" %04h", bw[k])};
          if (block < step_at && block >= settle_bound && (row_of(bw[k], 0) < want_before[k] - 1 || row_of(bw[k], 0) > want_before[k] + 1)) begin
            pre_out[k]++;
            if (!settle_report) begin
              fail($sformatf("%s block %0d channel %0d bandwidth estimate %04h (row %0d) before the step, expected row %0d", name, block, k, bw[k], row_of(bw[k], 0), want_before[k]));
            end
          end
          in_band = row_of(bw[k], 0) >= want[k] - 1 && row_of(bw[k], 0) <= want[k] + 1;
          if (!in_band && block >= check_from && !settle_report) begin
            fail($sformatf("%s block %0d channel %0d bandwidth estimate %04h (row %0d), expected row %0d", name, block, k, bw[k], row_of(bw[k], 0), want[k]));
          end
          if (!in_band) begin
            if (first_in[k] >= 0 && last_out[k] != block - 1) begin
              exits[k]++;
            end
            last_out[k] = block;
          end
          else if (first_in[k] < 0) begin
            first_in[k] = block;
          end
        end
        $display("%s block %0d bandwidth estimates%s", name, block, line);
      end
      if (stepped && !step_landed) begin
        fail($sformatf("the step of case %s never landed", name));
      end
      foreach (final_rows[k]) begin
        if (gain_rows[k] != final_rows[k]) begin
          fail($sformatf("channel %0d ends the case %0.1f rows off row 4, expected %0.1f", k, gain_rows[k], final_rows[k]));
        end
      end
      if (settle_report) begin
        step_channels = name == "single_tone" ? "1" : "none";
        step_rows = name == "single_tone" ? "2" : "none";
        if (name == "twelve_tones") begin
          step_channels = $sformatf("%0d", case_step_channel);
          step_rows = $sformatf("%0d", case_step_rows);
        end

        // Every channel that the step moves, with its rows from the start, comma separated.
        if (two_tones) begin
          step_channels = "";
          step_rows = "";
          for (int k = 0; k < 8; k++) begin
            if (final_rows[k] != start_rows[k]) begin
              step_channels = {step_channels, step_channels == "" ? "" : ",", $sformatf("%0d", k)};
              step_rows = {step_rows, step_rows == "" ? "" : ",", $sformatf("%0d", $rtoi(final_rows[k] - start_rows[k]))};
            end
          end
        end
        for (int k = 0; k < 8; k++) begin
          settled = last_out[k] == blocks - 1 ? "none" : $sformatf("%0d", last_out[k] + 1);
          after_step = !stepped || last_out[k] == blocks - 1 ? "none" : $sformatf("%0d", last_out[k] + 1 > step_at ? last_out[k] + 1 - step_at : 0);
          $display("SETTLE case=%s period_ns=%0.2f step_channel=%s step_rows=%s step_frame=%s step_block=%s channel=%0d expected_row=%0d blocks=%0d settled_from=%s after_step=%s first_in=%s exits=%0d pre_out=%0d", name, period_ns, step_channels, step_rows, stepped ? $sformatf("%0d", change_frame) : "none", stepped ? $sformatf("%0d", change_block) : "none", k, want[k], blocks, settled, after_step, first_in[k] >= 0 ? $sformatf("%0d", first_in[k]) : "none", exits[k], pre_out[k]);
        end
      end
    endtask

    // TEST: MEETINGS ON ONE RESOURCE
    task test_meetings();
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      int word;
      watchdog_ns = 5.0e6;
      power_up();
      start_tones('{0.0, 3.0, -2.0, 2.0, 0.0, -3.0, 1.0, 0.0}, '{8{0.0}});
      load_tables(STYLE_DISTINCT, 0, 31, 0, 7);
      reg_write(REG_MU_SKEW, 32'h0);
      reg_write(REG_MU_BW, 32'h0);
      reg_write(REG_CONTROL, 1);
      wait_blocks(1);

      // TABLE WRITE AND TABLE READ AGAINST THE FETCH OF THE SAME TABLE
      word = 16 * 8 + 4;
      for (int offset = 0; offset < 6; offset++) begin
        wait_near_block_end(6 + 2 * offset);
        void'(make_request(CMD_TABLE_WRITE, (offset % 8) * 256 + word, table_value(offset % 8, (offset * 29 + 3) % 256, STYLE_DISTINCT)));
        void'(make_request(CMD_TABLE_READ, ((offset + 1) % 8) * 256 + word, 0));
        void'(make_request(CMD_TABLE_READ, (offset % 8) * 256 + word, 0));
        wait_blocks(1);
        wait_idle();
      end

      // HISTORY READ AGAINST THE BURST
      for (int offset = 0; offset < 4; offset++) begin
        wait_near_block_end(4 + 3 * offset);
        for (int r = 0; r < 6; r++) begin
          void'(make_request(CMD_HISTORY_READ, {reference.lead().block_count[4:0], 4'(r * 3)}, 0));
          void'(make_request(CMD_HISTORY_READ, {reference.lead().block_count[4:0] - 5'd1, 4'(r)}, 0));
        end
        wait_blocks(1);
        wait_idle();
      end

      // ESTIMATE WRITES, ESTIMATE AND SNAPSHOT READS ACROSS BLOCK END
      reg_write(REG_MU_SKEW, 32'h400);
      reg_write(REG_MU_BW, 32'h800);
      for (int offset = 0; offset < 6; offset++) begin
        wait_near_block_end(4 + 3 * offset);
        void'(make_request(CMD_REG_WRITE, REG_SKEW_EST + 1 + (offset % 7), {16'h0, 5'(12 + offset), 11'h400}));
        void'(make_request(CMD_REG_READ, REG_SKEW_EST + 2, 0));
        void'(make_request(CMD_REG_READ, REG_C_SNAP + 3, 0));
        void'(make_request(CMD_REG_READ, REG_T_SNAP, 0));
        wait_blocks(1);
        wait_idle();
        read_estimates(skew, bw);
      end

      // FETCH COMMAND WHILE THE LOOP FETCHES, AND THE LOOP'S FETCH WHILE A COMMAND FETCH RUNS
      reg_write(REG_MU_SKEW, 32'h800);
      for (int offset = 0; offset < 6; offset++) begin
        wait_near_block_end(2 + 3 * offset);
        reg_write(REG_FETCH, 1);
        wait_blocks(1);
        check_snapshot();
        read_estimates(skew, bw);
      end

      if (reference.split_table == 0 || reference.split_estimate == 0) begin
        fail($sformatf("no write met a fetch or a block end (table %0d, estimate %0d)", reference.split_table, reference.split_estimate));
      end

      // LOOP ENABLE WRITTEN ACROSS BLOCK END
      for (int offset = 0; offset < 4; offset++) begin
        wait_near_block_end(10 + 3 * offset);
        reg_write(REG_CONTROL, offset % 2);
        wait_blocks(1);
        read_estimates(skew, bw);
        reg_write(REG_CONTROL, 1);
        wait_blocks(1);
        check_snapshot();
      end
      $display("meetings made: table write and fetch %0d, estimate write and update %0d, register write and block end %0d, fetch command and running fetch %0d", reference.split_table, reference.split_estimate, reference.split_register, reference.fetch_meetings);
      if (reference.split_register == 0 || reference.fetch_meetings == 0) begin
        fail($sformatf("no enable write met a block end (%0d) or no fetch command met a running fetch (%0d)", reference.split_register, reference.fetch_meetings));
      end
    endtask

    // TEST: SATURATION, HOLD AND BAND OF THE INPUT
    task test_limits();
      int rows [9];
      int back_rows [4];
      bit high;
      bit low;
      bit moved;
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      logic [31:0] total;
      longint c_first;
      longint total_energy;
      int held;
      watchdog_ns = 4.0e6;
      power_up();
      start_tones('{0.0, 6.0, 0.0, -6.0, 0.0, 5.0, 0.0, 0.0}, '{0.0, 0.0, 3.0, 0.0, 0.0, 0.0, -3.0, 0.0});
      rows = '{0, 4, 10, 15, 16, 17, 22, 28, 31};
      back_rows = '{6, 12, 19, 25};
      foreach (rows[i]) begin
        load_tables(STYLE_IDENTITY, rows[i], rows[i], 0, 7);
      end

      // ESTIMATES AT BOTH RAILS
      // Where the blocks fall in the tones decides whether an estimate steps back off a rail before
      // the fifth block end, to skew row 6 or 12 from 0 and 25 or 19 from 0xFFFF. Their identity
      // words are sent while the loop runs, so that the loop starts in the same cycle as without them.
      reg_write(REG_MU_SKEW, 32'h3000);
      reg_write(REG_MU_BW, 32'h3000);
      reg_write(REG_CONTROL, 1);
      foreach (back_rows[i]) begin
        for (int word = back_rows[i] * 8; word < back_rows[i] * 8 + 8; word++) begin
          for (int k = 0; k < 8; k++) begin
            void'(make_request(CMD_TABLE_WRITE, k * 256 + word, table_value(k, word, STYLE_IDENTITY)));
          end
        end
      end
      wait_blocks(5);
      read_estimates(skew, bw);
      if (reference.lead().estimate_high == 0 || reference.lead().estimate_low == 0) begin
        fail("no estimate reached a rail");
      end
      high = 0;
      low = 0;
      for (int k = 0; k < 8; k++) begin
        high = high || skew[k] == 16'hFFFF || bw[k] == 16'hFFFF;
        low = low || skew[k] == 16'h0000 || bw[k] == 16'h0000;
      end
      if (!high || !low) begin
        fail("estimates read back without 0 and 0xFFFF");
      end

      // FIR OUTPUT AT BOTH RAILS
      reg_write(REG_CONTROL, 0);
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_TABLE_WRITE, k * 256 + 31 * 8 + 7, tap_word(k - 4, 511, 3 - k)));
        void'(make_request(CMD_TABLE_WRITE, k * 256 + 31 * 8 + 6, tap_word(2 * k, -512, -k)));
        void'(make_request(CMD_REG_WRITE, REG_SKEW_EST + k, 32'hFFFF));
        void'(make_request(CMD_REG_WRITE, REG_BW_EST + k, (k % 2) ? 32'hDFFF : 32'hFFFF));
      end
      wait_idle();
      signal_kind = SIGNAL_LOUD;
      reg_write(REG_FETCH, 1);
      valid_kind = VALID_RANDOM;
      gap_permille = 100;
      wait_clk(3000);
      valid_kind = VALID_ALWAYS;
      if (reference.lead().saturated_high == 0 || reference.lead().saturated_low == 0) begin
        fail("the FIR output never reached a rail");
      end

      // QUIET INPUT HOLDS EVERY ESTIMATE
      signal_kind = SIGNAL_QUIET;
      pulse_clk_reset();
      wait_flush_seen();
      reg_write(REG_MU_SKEW, 32'h3000);
      reg_write(REG_MU_BW, 32'h3000);
      reg_write(REG_E_MIN, 0);
      reg_write(REG_CONTROL, 1);
      wait_blocks(3);
      read_estimates(skew, bw);
      for (int k = 0; k < 8; k++) begin
        if (skew[k] != 16'h8000 || bw[k] != 16'h8000) begin
          fail($sformatf("channel %0d estimates %04h %04h moved on a quiet input", k, skew[k], bw[k]));
        end
      end
      if (reference.lead().held_by_zero < 2) begin
        fail("quiet input did not give zero errors");
      end

      // LARGEST SUMS: FULL SCALE FOR C, SIGN TOGGLING FOR E AND T
      reg_write(REG_CONTROL, 0);
      signal_kind = SIGNAL_FULL;
      wait_blocks(2);
      check_snapshot();
      signal_kind = SIGNAL_TOGGLE;
      wait_blocks(2);
      check_snapshot();

      // E_MIN HOLDS EVERY ESTIMATE, AND THE THRESHOLD ITSELF STEPS
      make_periodic();
      signal_kind = SIGNAL_PERIODIC;
      pulse_clk_reset();
      wait_flush_seen();
      wait_blocks(1);
      reg_read(REG_T_SNAP, total);
      reg_write(REG_MU_SKEW, 32'h100);
      reg_write(REG_MU_BW, 32'h100);
      reg_write(REG_E_MIN, total + 1);
      reg_write(REG_CONTROL, 1);
      wait_blocks(2);
      read_estimates(skew, bw);
      for (int k = 0; k < 8; k++) begin
        if (skew[k] != 16'h8000 || bw[k] != 16'h8000) begin
          fail($sformatf("channel %0d estimates %04h %04h moved below E_MIN", k, skew[k], bw[k]));
        end
      end
      if (reference.lead().held_by_e_min < 2) begin
        fail("E_MIN did not hold the estimates");
      end
      reg_write(REG_E_MIN, total);
      wait_blocks(1);
      read_estimates(skew, bw);
      moved = 0;
      for (int k = 0; k < 8; k++) begin
        moved = moved || skew[k] != 16'h8000 || bw[k] != 16'h8000;
      end
      if (!moved) begin
        fail("estimates held with T equal to E_MIN");
      end

      // BAND FROM THE BLOCK'S OWN SUMS
      // The bands apply only while MU_BW is below 0x800, so this part steps by 0x7FF. Each update
      // takes the band of the snapshot that loaded two cycles before it. The first update after a
      // clk reset follows a zeroed snapshot, in the middle band, and each tone changes right after
      // a block end. With these rows the band of the block before would step some bandwidth
      // estimates the other way.
      reg_write(REG_CONTROL, 0);
      load_tables(STYLE_SECOND_DIFFERENCE, 16, 16, 0, 7);
      case_tone_count = 1;
      case_freq[0] = 0.082750;
      case_amp[0] = 873.266;
      case_phase[0] = 2.698490;
      skew_rows = '{8{0.0}};
      gain_rows = '{0.0, -1.0, 0.0, 2.0, 1.0, 0.0, -2.0, -1.0};
      signal_kind = SIGNAL_ROWS;
      pulse_clk_reset();
      wait_flush_seen();
      reg_write(REG_MU_BW, 32'h7FF);
      reg_write(REG_CONTROL, 1);
      expect_register(REG_STATUS, 0, "loop enabled after rst_n");
      wait_blocks(1);
      read_estimates(skew, bw);
      expect_band(1, 0, "first block of the low tone", c_first, total_energy);
      wait_blocks(1);
      case_freq[0] = 0.30;
      case_amp[0] = 1500.0;
      case_phase[0] = 0.3;
      read_estimates(skew, bw);
      expect_band(1, 1, "last block of the low tone", c_first, total_energy);
      wait_blocks(1);
      read_estimates(skew, bw);
      expect_band(-1, 1, "block of the high tone", c_first, total_energy);

      // TONES AT THE LIMITS OF 128 P / T
      // One tone just inside and one just outside each limit, each block from the reset
      // estimates. Channels 7, 0, 1 and 2, which P sees, are matched, so 128 P / T stays close to
      // cos 2 pi f. With these rows the band across the limit would step some bandwidth estimates
      // the other way.
      gain_rows = '{0.0, 0.0, 0.0, 2.0, 1.0, -2.0, -1.0, 0.0};
      case_amp[0] = 1200.0;
      case_phase[0] = 1.1;
      band_block(0.2085, 1, 0, "tone at 0.2085", c_first, total_energy);
      band_block(0.2105, 0, 1, "tone at 0.2105", c_first, total_energy);
      band_block(0.2895, 0, -1, "tone at 0.2895", c_first, total_energy);
      band_block(0.2915, -1, 0, "tone at 0.2915", c_first, total_energy);

      // HIGH BAND WITH C(0) FROM A STRONG LOW TONE
      // The weaker tone near 0.36 carries most of E, and the low one most of C(0).
      case_tone_count = 2;
      case_amp[0] = 900.0;
      case_freq[1] = 0.3605;
      case_amp[1] = 180.0;
      case_phase[1] = 2.0;
      band_block(0.0905, -1, 1, "tones at 0.0905 and 0.3605", c_first, total_energy);
      if (8 * c_first <= total_energy) begin
        fail($sformatf("tones at 0.0905 and 0.3605: C(0) %0d not above T / 8, T %0d", c_first, total_energy));
      end

      // NO BAND FROM MU_BW 0x800 ON
      // The tone just inside the low band again, where the low band would step another way.
      case_tone_count = 1;
      case_amp[0] = 1200.0;
      reg_write(REG_MU_BW, 32'h800);
      band_block(0.2085, 1, 0, "tone at 0.2085 with MU_BW at 0x800", c_first, total_energy);

      // EQUAL ENERGIES IN THE HIGH BAND HOLD EVERY ESTIMATE
      // The toggling input gives every channel the same energy, so every error is zero in any band.
      signal_kind = SIGNAL_TOGGLE;
      reg_write(REG_MU_BW, 32'h100);
      reset_bandwidth_estimates();
      held = reference.lead().held_by_zero;
      for (int block = 0; block < 2; block++) begin
        wait_blocks(1);
        read_estimates(skew, bw);
        foreach (bw[k]) begin
          if (bw[k] != 16'h8000) begin
            fail($sformatf("toggling input, block %0d: channel %0d bandwidth estimate %04h, expected 8000", block, k, bw[k]));
          end
        end
        if (block == 0) begin
          expect_band(-1, -1, "block of the toggling input", c_first, total_energy);
        end
      end
      if (reference.lead().held_by_zero - held != 2) begin
        fail($sformatf("toggling input gave zero errors at %0d of 2 block ends", reference.lead().held_by_zero - held));
      end
    endtask

    // Every bandwidth estimate back to 0x8000, and a fetch of its taps, which restarts the block.
    task reset_bandwidth_estimates();
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_REG_WRITE, REG_BW_EST + k, 32'h8000));
      end
      wait_idle();
      reg_write(REG_FETCH, 1);
    endtask

    // Band of the snapshot: 1 low, -1 high, 0 middle. P can't be read over the configuration
    // interface, so it comes from the reference model's snapshot, the one whose T[32:1] T_SNAP
    // returns. 512 P is even, so T[32:1] decides both comparisons as T would. Where other differs
    // from band, the snapshot's E sums must give some channel a bandwidth error of another sign
    // in band other, or a wrong band would go unseen.
    task expect_band(int band, int other, string what, output longint c, output longint t);
      logic [31:0] c_read;
      logic [31:0] t_half;
      longint energy [8];
      longint p;
      int blocks;
      int ids [8];
      int seen;
      blocks = reference.lead().blocks_seen;
      reg_read(REG_C_SNAP, c_read);
      reg_read(REG_T_SNAP, t_half);
      for (int k = 0; k < 8; k++) begin
        ids[k] = make_request(CMD_REG_READ, REG_E_SNAP + k, 0);
      end
      for (int k = 0; k < 8; k++) begin
        wait_done(ids[k]);
        energy[k] = longint'(host.requests[ids[k]].got);
      end
      p = reference.lead().snap_p;
      if (reference.lead().blocks_seen != blocks || reference.lead().snap_t >>> 1 != longint'(t_half)) begin
        fail($sformatf("%s: the snapshot changed while it was read, T_SNAP %0d against the model's T[32:1] %0d", what, t_half, reference.lead().snap_t >>> 1));
      end
      c = longint'($signed(c_read));
      t = 2 * longint'(t_half);
      seen = 512 * p > t ? 1 : 512 * p + t < 0 ? -1 : 0;
      $display("%s: C(0) %0d, P %0d, T %0d, 128 P / T %0.4f, band %0d", what, c, p, t, t > 0 ? 128.0 * real'(p) / real'(t) : 0.0, seen);
      if (seen != band) begin
        fail($sformatf("%s: band %0d from P %0d and T %0d, expected %0d", what, seen, p, t, band));
      end
      if (other != band && !bands_apart(energy, band, other)) begin
        fail($sformatf("%s: bands %0d and %0d step every bandwidth estimate the same way", what, band, other));
      end
    endtask

    // Whether some channel's bandwidth error has another sign with s = band than with s = other.
    function automatic bit bands_apart(longint energy [8], int band, int other);
      int s [2];
      longint weighted [2][8];
      longint total [2];
      longint error [2];
      s = '{band, other};
      for (int i = 0; i < 2; i++) begin
        total[i] = 0;
        for (int j = 0; j < 8; j++) begin
          weighted[i][j] = 4 * energy[j] + s[i] * (energy[(j + 7) % 8] + energy[(j + 1) % 8]);
          total[i] += weighted[i][j];
        end
      end
      for (int k = 1; k < 8; k++) begin
        for (int i = 0; i < 2; i++) begin
          error[i] = 16 * weighted[i][k] - total[i] - 8 * weighted[i][0];
        end
        if ((error[0] > 0) != (error[1] > 0) || (error[0] < 0) != (error[1] < 0)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // One block of a tone at freq from the reset estimates, then its band as expect_band checks it.
    task band_block(real freq, int band, int other, string what, output longint c, output longint t);
      logic [15:0] skew [8];
      logic [15:0] bw [8];
      case_freq[0] = freq;
      reset_bandwidth_estimates();
      wait_blocks(1);
      read_estimates(skew, bw);
      expect_band(band, other, what, c, t);
    endtask

    // TEST: TAP EPOCH AROUND TAP SWAPS
    // A swap to all-zero taps makes the frame mask visible in the registers: a block that holds only
    // frames corrected after the swap has zero sums, and any frame of the old taps would add to them.
    task expect_zero_snapshot(string what);
      for (int k = 0; k < 8; k++) begin
        expect_register(REG_C_SNAP + k, 0, what);
        expect_register(REG_E_SNAP + k, 0, what);
      end
      expect_register(REG_T_SNAP, 0, what);
    endtask

    task set_estimates(logic [15:0] skew);
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_REG_WRITE, REG_SKEW_EST + k, {16'h0, skew}));
      end
      wait_idle();
    endtask

    // A block restarted at a swap ends 4,096 counted frames after it, so the count must not move when
    // the block would have ended without the swap.
    task expect_restart(logic [31:0] count_before, int frames_left);
      wait_clk(frames_left + 300);
      expect_register(REG_STATUS, count_before, "block end after a swap that should have restarted the block");
    endtask

    task test_epoch();
      localparam int ZERO_WORD = 16 * 8 + 4;        // the reset estimates
      localparam int SHARP_WORD = 20 * 8 + 4;       // skew estimate 0xA000
      localparam int IDENTITY_WORD = 12 * 8 + 4;    // skew estimate 0x6000
      logic [31:0] count_before;
      int frames_left;
      watchdog_ns = 3.0e6;
      power_up();
      start_tones('{0.0, 2.0, -1.0, 3.0, 0.0, -2.0, 1.0, 0.0}, '{0.0, 1.0, 0.0, 0.0, -1.0, 0.0, 0.0, 0.0});
      for (int k = 0; k < 8; k++) begin
        void'(make_request(CMD_TABLE_WRITE, k * 256 + ZERO_WORD, tap_word(0, 0, 0)));
        void'(make_request(CMD_TABLE_WRITE, k * 256 + SHARP_WORD, tap_word(-40 - 4 * k, 336 + 8 * k, -40 - 4 * k)));
        void'(make_request(CMD_TABLE_WRITE, k * 256 + IDENTITY_WORD, tap_word(0, 256, 0)));
      end
      wait_idle();
      wait_blocks(1);
      check_snapshot();

      // FETCH COMMAND IN MID-BLOCK, IDENTITY TO ZERO TAPS: THE BLOCK RESTARTS AND HOLDS NO OLD FRAME
      wait_near_block_end(2500);
      reg_read(REG_STATUS, count_before);
      frames_left = cycles_to_block_end();
      reg_write(REG_FETCH, 1);
      expect_restart(count_before, frames_left);
      wait_blocks(1);
      expect_zero_snapshot("first block after a fetch of zero taps");
      check_snapshot();

      // SWAP IN A GAP, ZERO TO SHARPENING TAPS: AN EPOCH CHANGE ON INVALID CYCLES STILL RESTARTS THE BLOCK
      set_estimates(16'hA000);
      wait_near_block_end(2500);
      reg_read(REG_STATUS, count_before);
      valid_kind = VALID_OFF;
      frames_left = cycles_to_block_end();
      reg_write(REG_FETCH, 1);
      wait_clk(40);
      valid_kind = VALID_ALWAYS;
      expect_restart(count_before, frames_left);
      wait_blocks(1);
      check_snapshot();

      // LOOP ON WITH ZERO STEPS, SHARPENING TO ZERO TAPS AT BLOCK END: THE NEXT BLOCK WAITS FOR THE NEW TAPS
      reg_write(REG_MU_SKEW, 0);
      reg_write(REG_MU_BW, 0);
      set_estimates(16'h8000);
      reg_write(REG_CONTROL, 1);
      wait_blocks(1);
      check_snapshot();
      wait_blocks(1);
      expect_zero_snapshot("first block after the loop fetched zero taps");
      check_snapshot();

      // ZERO TO IDENTITY TAPS AT BLOCK END: FRAMES OF THE ZERO TAPS STILL IN THE PIPELINE ARE LEFT OUT
      wait_near_block_end(2500);
      set_estimates(16'h6000);
      wait_blocks(1);
      expect_zero_snapshot("second block of zero taps");
      wait_blocks(1);
      check_snapshot();
      wait_blocks(1);
      check_snapshot();
      if (reference.lead().blocks_seen < 8) begin
        fail("fewer block ends than the test expects");
      end
    endtask

    // TEST: BLOCK COUNT PAST 1,024 BLOCKS
    // 1,026 blocks take 4.2 million cycles, too many for the reference model. It is left behind after
    // power-up: one frame is repeated and checked at the output in every cycle, and the count, the
    // snapshot and the history are checked against sums worked out here.
    task test_blocks();
      localparam int BLOCKS = 1026;
      logic [31:0] value;
      longint target;
      longint a [8];
      longint e;
      longint c_block [8];
      longint e_block [8];
      longint t_block;
      int slot;
      watchdog_ns = 6.0e7;
      power_up();
      expect_register(REG_ID, ID_VALUE, "identifier");
      expect_register(REG_STATUS, 0, "block count after reset");
      wait_idle();

      // SUMS OF ONE BLOCK OF THE REPEATED FRAME
      lean_frame = {12'h1A7, 12'hC35, 12'h6E2, 12'hF08, 12'h2B9, 12'h94C, 12'h7F1, 12'h053};
      for (int k = 0; k < 8; k++) begin
        a[k] = longint'($signed(lean_frame[12*k + 4 +: 8]));
      end
      t_block = 0;
      for (int k = 0; k < 8; k++) begin
        c_block[k] = BLOCK_FRAMES * a[k] * a[(k + 1) % 8];
        e = 2 * a[k] - a[(k + 7) % 8] - a[(k + 1) % 8];
        e_block[k] = BLOCK_FRAMES * e * e;
        t_block += e_block[k];
      end

      // STREAM: THE FIRST FRAME HAS NO VALID PREDECESSOR, SO BLOCK N ENDS WITH FRAME 4096 N AFTER IT
      lean = 1;
      lean_stream = 1;
      while (lean_first < 0) begin
        #(period_ns);
      end
      for (int block = 1; block <= BLOCKS; block++) begin
        if (block % 64 == 0 || block >= 1022) begin
          target = lean_first + longint'(block) * BLOCK_FRAMES + BLOCK_FRAMES / 2;
          #(real'(target - clk_cycle) * period_ns);
          direct_read(CMD_REG_READ, REG_STATUS, value);
          if (value !== 32'(block)) begin
            fail($sformatf("STATUS reads %08h in block %0d, expected %08h", value, block, block));
          end
        end
      end
      lean_stream = 0;
      wait_clk(40);

      // COUNT, SNAPSHOT AND THE LAST BLOCK'S HISTORY
      direct_read(CMD_REG_READ, REG_STATUS, value);
      if (value !== 32'(BLOCKS)) begin
        fail($sformatf("STATUS reads %08h after the stream, expected %08h", value, BLOCKS));
      end
      for (int k = 0; k < 8; k++) begin
        direct_read(CMD_REG_READ, REG_C_SNAP + k, value);
        if (value !== 32'(c_block[k])) begin
          fail($sformatf("C_SNAP[%0d] reads %08h, expected %08h", k, value, 32'(c_block[k])));
        end
        direct_read(CMD_REG_READ, REG_E_SNAP + k, value);
        if (value !== 32'(e_block[k])) begin
          fail($sformatf("E_SNAP[%0d] reads %08h, expected %08h", k, value, 32'(e_block[k])));
        end
      end
      direct_read(CMD_REG_READ, REG_T_SNAP, value);
      if (value !== 32'(t_block >> 1)) begin
        fail($sformatf("T_SNAP reads %08h, expected %08h", value, 32'(t_block >> 1)));
      end
      slot = (BLOCKS - 1) % 32;
      for (int r = 0; r < 16; r++) begin
        direct_read(CMD_HISTORY_READ, slot * 16 + r, value);
        if (value !== 32'(r < 8 ? c_block[r] : e_block[r - 8])) begin
          fail($sformatf("history word %03h reads %08h, expected %08h", slot * 16 + r, value, 32'(r < 8 ? c_block[r] : e_block[r - 8])));
        end
      end
      $display("long run: %0d blocks in %0d cycles", BLOCKS, lean_last - lean_first + 1);
    endtask
  endclass

  bench_tests tests;

  // SEQUENCE
  // The settling cases run at the end of test=bandwidth, chosen by +settling_case, and test=settling
  // runs them alone for the sweeps. Every other case but blocks is in the bench's list of runs.
  // blocks is the only test of STATUS bits 10 to 15: it needs 1,026 block ends, 4.2 million
  // cycles, which take about 50 s in the sign-off's simulator against the 40 s that the bench's
  // runs may take together, so it runs as a check of its own in the project's simulator (make
  // check-blocks), with a fault case that sticks bit 10 of the block counter at 0 and must fail it.
  // No input tells the M3 copy of the tap epoch from its inverse, so a mutant that inverts it stays.
  // The correlator only compares the epochs of consecutive cycles. An inverted copy changes one
  // comparison, between its reset value in cycle r+2 of a clk reset and its first value in r+3. The
  // clear that this causes meets sums, a frame count and a waiting flag that the reset has already
  // cleared, and the first frame accepted after the reset reaches M3 four cycles later, in r+7.
  initial begin
    #0.2;
    tests = new();
    case (test)
      "workload": tests.test_workload();
      "config": tests.test_config();
      "gaps": tests.test_gaps();
      "reset_clk": tests.test_reset_clk();
      "reset_cfg": tests.test_reset_cfg();
      "reset_both": tests.test_reset_both();
      "reset_memory": tests.test_reset_memory();
      "bandwidth": tests.test_bandwidth();
      "settling": tests.test_settling();
      "meetings": tests.test_meetings();
      "limits": tests.test_limits();
      "epoch": tests.test_epoch();
      "blocks": tests.test_blocks();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    wait_clk(20);
    if (host.requests.size() == 0) begin
      fail("no request was made");
    end
    pass();
  end

endmodule
