// Sign-LMS update of the skew and bandwidth estimates, with the block count and history writes.
module tsc_lms (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            block_end,
  input  logic            loop_enable,
  input  logic [8*28-1:0] snap_c,
  input  logic [8*30-1:0] snap_e,
  input  logic [32:0]     snap_t,
  input  logic [27:0]     snap_p,
  input  logic [15:0]     mu_skew,
  input  logic [15:0]     mu_bw,
  input  logic [31:0]     e_min,
  input  logic            est_wr_en,
  input  logic [3:0]      est_wr_sel,
  input  logic [15:0]     est_wr_data,
  output logic [8*16-1:0] skew_est,
  output logic [8*16-1:0] bw_est,
  output logic            fetch_req,
  output logic [15:0]     block_count,
  input  logic            hist_rd_req,
  input  logic [8:0]      hist_rd_addr,
  output logic            hist_rd_ack,
  output logic            hist_rd_valid,
  output logic [31:0]     hist_rd_data,
  output logic            hist_csb,
  output logic            hist_web,
  output logic [8:0]      hist_addr,
  output logic [31:0]     hist_din,
  input  logic [31:0]     hist_dout
);

  // UPDATE CYCLE
  // The update reads the snapshot, which loads at block end and then holds for at least 4,096
  // cycles, and comes two cycles after block end. Its arithmetic is therefore a two-cycle path
  // (constraints, clk group), and the comparisons switch once a block.
  logic update_due;
  logic update;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_due <= 1'b0;
      update <= 1'b0;
    end else begin
      update_due <= block_end & loop_enable;
      update <= update_due;
    end
  end

  // ERROR SIGNS
  logic       hold_all;
  logic       step;
  logic [7:1] skew_rise;
  logic [7:1] skew_fall;
  // Kept as nets, since a metal-only change gates them on spare cells.
  (* keep *) logic [7:1] bw_rise;
  (* keep *) logic [7:1] bw_fall;

  assign hold_all = snap_t[32:1] < e_min;
  assign step = update & !hold_all;

  // BAND OF THE INPUT
  // Only with steps below 0x800 (a quarter row): at the start-up step the neighbours' weight
  // carried the skew loop's first transients into the bandwidth estimates (test=workload).
  // The step size is taken at block end with the snapshot, so that the band is a two-cycle
  // path like the sums.
  logic               fine_steps;
  logic signed [37:0] p_scaled;
  logic               band_low;
  logic               band_high;
  logic               band_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_steps <= 1'b0;
    end else if (block_end) begin
      fine_steps <= mu_bw < 16'h0800;
    end
  end

  // 512 P against T: the correlation of adjacent slope differences against 1/4.
  assign p_scaled = {snap_p[27], snap_p, 9'd0};
  assign band_low = fine_steps & (p_scaled > $signed({5'd0, snap_t}));
  assign band_high = fine_steps & (p_scaled + $signed({5'd0, snap_t}) < 0);
  assign band_on = band_low | band_high;

  // BANDWIDTH ERRORS
  // F(j) = 4 E(j) + s (E(j-1) + E(j+1)), channels counted round the frame, with s = 1 in the
  // low band, -1 in the high band and 0 between. The error of channel k is 16 F(k) - R, where
  // R = F(0) + ... + F(7) + 8 F(0) = 4 T + 32 E(0) + s (2 T + 8 E(7) + 8 E(1)) is shared. A
  // negative s takes the one's complement of a term and adds the one back as a carry.
  logic [29:0]        e_first;
  logic [38:0]        reference_band;
  logic signed [38:0] reference;

  assign e_first = snap_e[29:0];
  assign reference_band = ({39{band_on}} & ({6'd0, snap_e[7*30 +: 30], 3'd0} + {6'd0, snap_e[1*30 +: 30], 3'd0}
                                            + {5'd0, snap_t, 1'b0})) ^ {39{band_high}};
  assign reference = $signed({4'd0, snap_t, 2'd0}) + $signed({4'd0, e_first, 5'd0}) + $signed(reference_band)
                   + $signed({38'd0, band_high});

  for (genvar k = 1; k < 8; k++) begin : g_error
    logic signed [27:0] c_this;
    logic signed [27:0] c_before;
    logic [29:0]        e_this;
    logic [38:0]        side_before;
    logic [38:0]        side_after;
    logic signed [38:0] bw_error;

    assign c_this = snap_c[k*28 +: 28];
    assign c_before = snap_c[(k-1)*28 +: 28];
    assign skew_rise[k] = c_this > c_before;
    assign skew_fall[k] = c_this < c_before;

    assign e_this = snap_e[k*30 +: 30];
    assign side_before = ({39{band_on}} & {5'd0, snap_e[(k-1)*30 +: 30], 4'd0}) ^ {39{band_high}};
    assign side_after = ({39{band_on}} & {5'd0, snap_e[((k+1)%8)*30 +: 30], 4'd0}) ^ {39{band_high}};
    assign bw_error = $signed({3'd0, e_this, 6'd0}) + $signed(side_before) + $signed(side_after)
                    + $signed({37'd0, band_high, 1'b0}) - reference;
    assign bw_rise[k] = !bw_error[38] & (bw_error != '0);
    assign bw_fall[k] = bw_error[38];
  end

  // NEXT ESTIMATES
  logic [8*16-1:0] skew_next;
  logic [8*16-1:0] bw_next;

  for (genvar k = 0; k < 8; k++) begin : g_estimate
    logic [15:0] skew;
    logic [15:0] bw;
    logic        skew_write;
    logic        bw_write;

    assign skew = skew_est[k*16 +: 16];
    assign bw = bw_est[k*16 +: 16];
    assign skew_write = est_wr_en & (est_wr_sel == 4'(k));
    assign bw_write = est_wr_en & (est_wr_sel == 4'(k + 8));

    if (k == 0) begin : g_reference
      assign skew_next[k*16 +: 16] = skew_write ? est_wr_data : skew;
      assign bw_next[k*16 +: 16] = bw_write ? est_wr_data : bw;
    end else begin : g_stepped
      logic [16:0] skew_sum;
      logic [16:0] skew_difference;
      logic [16:0] bw_sum;
      logic [16:0] bw_difference;
      logic [15:0] skew_up;
      logic [15:0] skew_down;
      logic [15:0] bw_up;
      logic [15:0] bw_down;
      logic [15:0] skew_select;
      logic [15:0] bw_select;

      // stepped values
      assign skew_sum = {1'b0, skew} + {1'b0, mu_skew};
      assign skew_difference = {1'b0, skew} - {1'b0, mu_skew};
      assign skew_up = skew_sum[16] ? 16'hFFFF : skew_sum[15:0];
      assign skew_down = skew_difference[16] ? 16'h0000 : skew_difference[15:0];

      assign bw_sum = {1'b0, bw} + {1'b0, mu_bw};
      assign bw_difference = {1'b0, bw} - {1'b0, mu_bw};
      assign bw_up = bw_sum[16] ? 16'hFFFF : bw_sum[15:0];
      assign bw_down = bw_difference[16] ? 16'h0000 : bw_difference[15:0];

      // update select
      always_comb begin
        if (skew_write)
          skew_select = est_wr_data;
        else if (step & skew_rise[k])
          skew_select = skew_up;
        else if (step & skew_fall[k])
          skew_select = skew_down;
        else
          skew_select = skew;
      end

      always_comb begin
        if (bw_write)
          bw_select = est_wr_data;
        else if (step & bw_rise[k])
          bw_select = bw_up;
        else if (step & bw_fall[k])
          bw_select = bw_down;
        else
          bw_select = bw;
      end

      assign skew_next[k*16 +: 16] = skew_select;
      assign bw_next[k*16 +: 16] = bw_select;
    end
  end

  // ESTIMATE REGISTERS
  logic estimate_load;
  logic estimate_clk;

  assign estimate_load = update | est_wr_en | rst;

  tsc_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (estimate_load),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (rst) begin
      skew_est <= {8{16'h8000}};
      bw_est <= {8{16'h8000}};
    end else begin
      skew_est <= skew_next;
      bw_est <= bw_next;
    end
  end

  // FETCH REQUEST AND BLOCK COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_req <= 1'b0;
      block_count <= '0;
    end else begin
      fetch_req <= update;
      if (block_end)
        block_count <= block_count + 16'd1;
    end
  end

  // HISTORY BURST
  logic        burst_active;
  logic [3:0]  burst_word;
  logic [4:0]  burst_slot;
  logic [2:0]  burst_channel;
  logic [31:0] burst_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
      burst_word <= '0;
    end else begin
      if (block_end)
        burst_active <= 1'b1;
      else if (burst_word == 4'd15)
        burst_active <= 1'b0;
      if (burst_active)
        burst_word <= burst_word + 4'd1;
    end
  end

  // The count has already moved past the block being written.
  assign burst_slot = block_count[4:0] - 5'd1;

  assign burst_channel = burst_word[2:0];

  always_comb begin
    if (burst_word[3])
      burst_data = {2'b00, snap_e[burst_channel*30 +: 30]};
    else
      burst_data = {{4{snap_c[burst_channel*28 + 27]}}, snap_c[burst_channel*28 +: 28]};
  end

  // HISTORY SRAM INPUTS
  assign hist_rd_ack = hist_rd_req & !burst_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_csb <= 1'b1;
      hist_web <= 1'b1;
      hist_addr <= '0;
      hist_din <= '0;
    end else begin
      hist_csb <= !(burst_active | hist_rd_req);
      hist_web <= !burst_active;
      hist_addr <= burst_active ? {burst_slot, burst_word} : hist_rd_addr;
      hist_din <= burst_data;
    end
  end

  // HISTORY READ RETURN
  logic read_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      hist_rd_valid <= 1'b0;
    end else begin
      read_issued <= hist_rd_ack;
      hist_rd_valid <= read_issued;
    end
  end

  assign hist_rd_data = hist_dout;

endmodule
