`timescale 1ns/1ps

module tsc_xprop_tb;

  // SETTINGS
  // Every time is in ns and can be set by a plusarg of the same name. A release time left at
  // zero takes the power-up minimum: both resets held for 4 periods of the slower clock.
  real clk_period_ns = 13.33;
  real cfg_period_ns = 20.0;
  real clk_edge_ns = 3.29;                 // first rising edge of clk
  real cfg_edge_ns = 14.96;                // first rising edge of cfg_clk
  real reset_ns = 0.5;                     // both resets asserted
  real rst_release_ns = 0.0;
  real cfg_rst_release_ns = 0.0;
  int  cycles_after = 200;                 // clk cycles once both resets are released

  // PORTS
  logic         clk = 0;
  logic         cfg_clk = 0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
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

  // CLOCKS AND RESETS
  // The resets start unknown, as the pins of a chip that is powering up.
  bit clk_checking = 0;
  bit cfg_checking = 0;
  bit clk_traffic = 0;
  bit cfg_traffic = 0;
  bit done = 0;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("clk_edge_ns=%f", clk_edge_ns));
    void'($value$plusargs("cfg_edge_ns=%f", cfg_edge_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("rst_release_ns=%f", rst_release_ns));
    void'($value$plusargs("cfg_rst_release_ns=%f", cfg_rst_release_ns));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    if (rst_release_ns == 0.0) begin
      rst_release_ns = reset_ns + 4.0 * (clk_period_ns > cfg_period_ns ? clk_period_ns : cfg_period_ns);
    end
    if (cfg_rst_release_ns == 0.0) begin
      cfg_rst_release_ns = reset_ns + 4.0 * (clk_period_ns > cfg_period_ns ? clk_period_ns : cfg_period_ns);
    end
    $display("clk %0.3f ns from %0.3f ns, cfg_clk %0.3f ns from %0.3f ns, resets low at %0.3f ns, rst_n high at %0.3f ns, cfg_rst_n high at %0.3f ns",
             clk_period_ns, clk_edge_ns, cfg_period_ns, cfg_edge_ns, reset_ns, rst_release_ns, cfg_rst_release_ns);
    if (reset_ns <= 0.0 || rst_release_ns <= reset_ns || cfg_rst_release_ns <= reset_ns) begin
      $fatal(1, "reset times out of order");
    end

    fork
      begin
        #(clk_edge_ns);
        forever begin
          clk = 1;
          #(clk_period_ns / 2.0);
          clk = 0;
          #(clk_period_ns / 2.0);
        end
      end
      begin
        #(cfg_edge_ns);
        forever begin
          cfg_clk = 1;
          #(cfg_period_ns / 2.0);
          cfg_clk = 0;
          #(cfg_period_ns / 2.0);
        end
      end
      begin
        #(reset_ns);
        rst_n = 0;
        cfg_rst_n = 0;
      end
      begin
        #(rst_release_ns);
        rst_n = 1;
      end
      begin
        #(cfg_rst_release_ns);
        cfg_rst_n = 1;
      end
    join_none
  end

  // A domain's registers hold their reset values from the third rising edge after its reset
  // is asserted, and its outputs are checked from then on.
  initial begin
    wait (rst_n === 1'b0);
    repeat (3) @(posedge clk);
    clk_checking = 1;
  end

  initial begin
    wait (cfg_rst_n === 1'b0);
    repeat (3) @(posedge cfg_clk);
    cfg_checking = 1;
  end

  // SAMPLE TRAFFIC
  // Frames are offered on every cycle from the release of rst_n, driven at the falling edge.
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(negedge clk);
    clk_traffic = 1;
  end

  always @(negedge clk) begin
    if (clk_traffic) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= {$urandom, $urandom, $urandom};
    end
  end

  // CONFIGURATION TRAFFIC
  // Requests that read back only what was written before, so that no unwritten SRAM word can
  // make a response unknown: ID, a write and read of MU_SKEW, a table word written and read,
  // STATUS, an unknown command and SKEW_EST[3].
  byte unsigned requests [$] = '{
    8'h02, 8'h00,
    8'h01, 8'h02, 8'h00, 8'h00, 8'h12, 8'h34,
    8'h02, 8'h02,
    8'h03, 8'h03, 8'h45, 8'hA5, 8'h5A, 8'hC3, 8'h3C,
    8'h04, 8'h03, 8'h45,
    8'h02, 8'h06,
    8'h7F,
    8'h02, 8'h13
  };
  int  request_byte = 0;
  bit  in_taken = 0;
  bit  out_taken = 0;
  int  bytes_sent = 0;
  int  bytes_received = 0;
  int  frames_out = 0;

  initial begin
    wait (cfg_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1);
    @(negedge cfg_clk);
    cfg_traffic = 1;
  end

  always @(posedge cfg_clk) begin
    in_taken = cfg_in_valid && cfg_in_ready === 1'b1;
    out_taken = cfg_out_ready && cfg_out_valid === 1'b1;
    if (in_taken && !done) begin
      bytes_sent++;
    end
    if (out_taken && !done) begin
      bytes_received++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_traffic) begin
      if (!cfg_in_valid || in_taken) begin
        cfg_in_valid <= 1'b1;
        cfg_in_data <= requests[request_byte];
        request_byte <= (request_byte + 1) % requests.size();
      end
      cfg_out_ready <= ($urandom % 4) != 0;
    end
  end

  // CHECKS
  // Each output is sampled at the falling edge of its clock, half a period after it moved.
  int unknown [string];
  int samples [string];

  // An output that is never sampled fails too.
  initial begin
    samples["cor_out_valid"] = 0;
    samples["cor_out_data"] = 0;
    samples["cfg_in_ready"] = 0;
    samples["cfg_out_valid"] = 0;
    samples["cfg_out_data"] = 0;
  end

  function automatic void sample(string name, logic unknown_now);
    samples[name]++;
    if (unknown_now) begin
      if (!unknown.exists(name)) begin
        $display("%0.3f ns: %s is unknown", $realtime, name);
      end
      unknown[name]++;
    end
  endfunction

  // The data outputs are checked in every cycle in which their valid is known, because
  // cor_out_data is zero while cor_out_valid is low and both carry only written values.
  always @(negedge clk) begin
    if (clk_checking && !done) begin
      sample("cor_out_valid", $isunknown(cor_out_valid));
      if (!$isunknown(cor_out_valid)) begin
        sample("cor_out_data", $isunknown(cor_out_data));
      end
      if (cor_out_valid === 1'b1) begin
        frames_out++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking && !done) begin
      sample("cfg_in_ready", $isunknown(cfg_in_ready));
      sample("cfg_out_valid", $isunknown(cfg_out_valid));
      if (!$isunknown(cfg_out_valid)) begin
        sample("cfg_out_data", $isunknown(cfg_out_data));
      end
    end
  end

  // RESULT
  // The scan outputs are taken once, at the end, because the flops that end the chains
  // without a reset of their own are known only once inputs have flowed through them.
  // Traffic that never reached an output fails the run, since it would leave most of the
  // control logic unexercised.
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (cycles_after) @(posedge clk);
    @(negedge clk);
    done = 1;
    for (int chain = 0; chain < 16; chain++) begin
      sample($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
    end
    foreach (samples[name]) begin
      $display("%-14s %5d samples  %5d unknown", name, samples[name], unknown.exists(name) ? unknown[name] : 0);
      if (unknown.exists(name) || samples[name] == 0) begin
        failed++;
      end else begin
        passed++;
      end
    end
    $display("traffic: %0d frames out, %0d request bytes taken, %0d response bytes taken", frames_out, bytes_sent, bytes_received);
    if (frames_out == 0 || bytes_sent == 0 || bytes_received == 0) begin
      $display("traffic: a link moved nothing");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d outputs unknown after reset or idle", failed);
    end
    $finish;
  end

endmodule
