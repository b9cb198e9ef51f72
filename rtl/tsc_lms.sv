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

  // The bandwidth error 12 E(k) - T - 4 E(0) compares a channel with a third of channel 0's
  // energy and two thirds of the mean. The mean alone sees an offset shared by channels 1 to 7
  // through channel 0's eighth only, and E(0) alone carries the residual gain of channels 1 and
  // 7 into every error. Its four terms are summed at once, so the update takes one carry chain.
  logic [29:0] e_first;

  assign e_first = block_e[29:0];

  for (genvar k = 1; k < 8; k++) begin : g_error
    logic signed [27:0] c_this;
    logic signed [27:0] c_before;
    logic [29:0]        e_this;
    logic signed [36:0] bw_error;

    assign c_this = sum_c[k*28 +: 28];
    assign c_before = sum_c[(k-1)*28 +: 28];
    assign skew_rise[k] = c_this > c_before;
    assign skew_fall[k] = c_this < c_before;

    assign e_this = block_e[k*30 +: 30];
    assign bw_error = $signed({4'd0, e_this, 3'd0}) + $signed({5'd0, e_this, 2'd0})
                    - $signed({4'd0, block_t}) - $signed({5'd0, e_first, 2'd0});
    assign bw_rise[k] = !bw_error[36] & (bw_error != '0);
    assign bw_fall[k] = bw_error[36];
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
