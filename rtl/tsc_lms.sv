// Sign-LMS update of the skew and bandwidth estimates, with the block count and history writes.
module tsc_lms (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            block_end,
  input  logic            loop_enable,
  input  logic [8*28-1:0] sum_c,
  input  logic [8*30-1:0] sum_e,
  input  logic [32:0]     sum_t,
  input  logic [8*28-1:0] snap_c,
  input  logic [8*30-1:0] snap_e,
  input  logic [32:0]     snap_t,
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

  // OPERAND ISOLATION
  // The energy sums change in every cycle but are compared only at block end, so the bandwidth
  // errors and the E_MIN compare see them in that cycle alone and 0 otherwise, and do not
  // switch in the other 4,095.
  logic [8*30-1:0] block_e;
  logic [32:0]     block_t;

  assign block_e = sum_e & {8*30{block_end}};
  assign block_t = sum_t & {33{block_end}};

  // ERROR SIGNS
  logic       hold_all;
  logic       step;
  logic [7:1] skew_rise;
  logic [7:1] skew_fall;
  // Kept as nets, since a metal-only change gates them on spare cells.
  (* keep *) logic [7:1] bw_rise;
  (* keep *) logic [7:1] bw_fall;

  assign hold_all = block_t[32:1] < e_min;
  assign step = block_end & loop_enable & !hold_all;

  // BAND OF THE INPUT
  // From the previous block's snapshot: low when T < 8 C(0), high when 256 C(0) + T < 0. A
  // low band weighs each channel's neighbours into its energy (s = 1), a high band takes them
  // out (s = -1), and the middle band leaves the energy alone (s = 0).
  logic signed [27:0] c_first_snap;
  logic               band_low;
  logic               band_high;

  assign c_first_snap = snap_c[27:0];
  assign band_low = $signed({2'b00, snap_t}) < $signed({{4{c_first_snap[27]}}, c_first_snap, 3'd0});
  assign band_high = $signed({{2{c_first_snap[27]}}, c_first_snap, 8'd0}) + $signed({5'd0, snap_t}) < 0;

  // BANDWIDTH ERRORS
  // F(k) = 4 E(k) + s (E(k-1) + E(k+1)), channels counted round the frame, and the error of
  // channel k is 12 F(k) - (F(0) + ... + F(7)) - 4 F(0). The sum below is half of it:
  // 8 P(k) + 2 s (P(k-1) + P(k+1)) - R, with P(j) = 3 E(j) and the shared
  // R = 2 T + 8 E(0) + s (T + 2 E(7) + 2 E(1)). A negative s takes the one's complement and
  // adds the ones back as a carry.
  logic [31:0] triple [8];

  for (genvar j = 0; j < 8; j++) begin : g_triple
    assign triple[j] = {1'b0, block_e[j*30 +: 30], 1'b0} + {2'b00, block_e[j*30 +: 30]};
  end

  logic        [35:0]        band_sum;
  logic        [37:0]        band_term;
  logic signed [37:0]        reference;

  assign band_sum = {3'd0, block_t} + {5'd0, block_e[7*30 +: 30], 1'b0} + {5'd0, block_e[1*30 +: 30], 1'b0};
  assign band_term = ({38{band_low | band_high}} & {2'b00, band_sum}) ^ {38{band_high}};
  assign reference = $signed({4'd0, block_t, 1'b0}) + $signed({5'd0, block_e[29:0], 3'd0})
                   + $signed(band_term) + $signed({37'd0, band_high});

  for (genvar k = 1; k < 8; k++) begin : g_error
    logic signed [27:0] c_this;
    logic signed [27:0] c_before;
    logic        [32:0] neighbours;
    logic        [37:0] side;
    logic signed [37:0] bw_error;

    assign c_this = sum_c[k*28 +: 28];
    assign c_before = sum_c[(k-1)*28 +: 28];
    assign skew_rise[k] = c_this > c_before;
    assign skew_fall[k] = c_this < c_before;

    assign neighbours = {1'b0, triple[k-1]} + {1'b0, triple[(k+1)%8]};
    assign side = ({38{band_low | band_high}} & {4'd0, neighbours, 1'b0}) ^ {38{band_high}};
    assign bw_error = $signed({3'd0, triple[k], 3'd0}) + $signed(side) - reference
                    + $signed({37'd0, band_high});
    assign bw_rise[k] = !bw_error[37] & (bw_error != '0);
    assign bw_fall[k] = bw_error[37];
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

      // block-end select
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

  assign estimate_load = (block_end & loop_enable) | est_wr_en | rst;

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
      fetch_req <= block_end & loop_enable;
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
