// Timing-skew and bandwidth-mismatch calibrator of an eight-way interleaved digitizer.
module tsc #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_in_valid,
  input  logic [95:0]  smp_in_data,
  output logic         cor_out_valid,
  output logic [95:0]  cor_out_data,

  input  logic [127:0] pt_in_data,
  output logic [127:0] pt_out_data,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [7:0]   cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [7:0]   cfg_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAP_BITS = 8 * TAPS * 10;

  // RESETS
  logic rst;
  logic cfg_rst;

  tsc_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tsc_reset_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // PASS-THROUGH
  tsc_passthrough u_passthrough (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // CORRECTION PATH
  logic          in_valid;
  logic [11:0]   in_ch0;
  logic          la_valid;
  logic [95:0]   la_data;
  logic          la_prev_valid;
  logic [11:0]   la_prev7;
  logic [TAP_BITS-1:0] taps;
  logic          tap_epoch;
  logic          m3_valid;
  logic [95:0]   m3_data;
  logic          m3_epoch;

  tsc_input u_input (
    .clk           (clk),
    .rst           (rst),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .in_valid      (in_valid),
    .in_ch0        (in_ch0),
    .la_valid      (la_valid),
    .la_data       (la_data),
    .la_prev_valid (la_prev_valid),
    .la_prev7      (la_prev7)
  );

  tsc_correction #(.TAPS(TAPS)) u_correction (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_ch0        (in_ch0),
    .la_valid      (la_valid),
    .la_data       (la_data),
    .la_prev_valid (la_prev_valid),
    .la_prev7      (la_prev7),
    .taps          (taps),
    .tap_epoch     (tap_epoch),
    .m3_valid      (m3_valid),
    .m3_data       (m3_data),
    .m3_epoch      (m3_epoch),
    .cor_out_valid (cor_out_valid),
    .cor_out_data  (cor_out_data)
  );

  // CALIBRATION LOOP
  logic            x1_count;
  logic            x1_epoch_change;
  logic [63:0]     x1_a;
  logic [7:0]      x1_a7_prev;
  logic [79:0]     x1_e;
  logic            block_end;
  logic [8*28-1:0] snap_c;
  logic [8*30-1:0] snap_e;
  logic [32:0]     snap_t;
  logic [27:0]     snap_p;
  logic            loop_enable;
  logic [15:0]     mu_skew;
  logic [15:0]     mu_bw;
  logic [31:0]     e_min;
  logic            fetch_cmd;
  logic            fetch_req;
  logic            est_wr_en;
  logic [3:0]      est_wr_sel;
  logic [15:0]     est_wr_data;
  logic [8*16-1:0] skew_est;
  logic [8*16-1:0] bw_est;
  logic [15:0]     block_count;

  tsc_derivative u_derivative (
    .clk             (clk),
    .rst             (rst),
    .m3_valid        (m3_valid),
    .m3_data         (m3_data),
    .m3_epoch        (m3_epoch),
    .x1_count        (x1_count),
    .x1_epoch_change (x1_epoch_change),
    .x1_a            (x1_a),
    .x1_a7_prev      (x1_a7_prev),
    .x1_e            (x1_e)
  );

  tsc_correlator u_correlator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .loop_enable     (loop_enable),
    .x1_count        (x1_count),
    .x1_epoch_change (x1_epoch_change),
    .x1_a            (x1_a),
    .x1_a7_prev      (x1_a7_prev),
    .x1_e            (x1_e),
    .block_end       (block_end),
    .snap_c          (snap_c),
    .snap_e          (snap_e),
    .snap_t          (snap_t),
    .snap_p          (snap_p)
  );

  // HISTORY SRAM
  logic        hist_rd_req;
  logic [8:0]  hist_rd_addr;
  logic        hist_rd_ack;
  logic        hist_rd_valid;
  logic [31:0] hist_rd_data;
  logic        hist_csb;
  logic        hist_web;
  logic [8:0]  hist_addr;
  logic [31:0] hist_din;
  logic [31:0] hist_dout;

  tsc_lms u_lms (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .block_end     (block_end),
    .loop_enable   (loop_enable),
    .snap_c        (snap_c),
    .snap_e        (snap_e),
    .snap_t        (snap_t),
    .snap_p        (snap_p),
    .mu_skew       (mu_skew),
    .mu_bw         (mu_bw),
    .e_min         (e_min),
    .est_wr_en     (est_wr_en),
    .est_wr_sel    (est_wr_sel),
    .est_wr_data   (est_wr_data),
    .skew_est      (skew_est),
    .bw_est        (bw_est),
    .fetch_req     (fetch_req),
    .block_count   (block_count),
    .hist_rd_req   (hist_rd_req),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_ack   (hist_rd_ack),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_data  (hist_rd_data),
    .hist_csb      (hist_csb),
    .hist_web      (hist_web),
    .hist_addr     (hist_addr),
    .hist_din      (hist_din),
    .hist_dout     (hist_dout)
  );

  tsc_sram_512x32 u_history (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (hist_csb),
    .web     (hist_web),
    .addr    (hist_addr),
    .din     (hist_din),
    .dout    (hist_dout)
  );

  // TAP FETCH AND TABLE SRAMS
  logic          tbl_req;
  logic          tbl_we;
  logic [10:0]   tbl_addr;
  logic [31:0]   tbl_wdata;
  logic          tbl_ack;
  logic          tbl_rd_valid;
  logic [31:0]   tbl_rd_data;
  logic [7:0]    tbl_csb;
  logic [7:0]    tbl_web;
  logic [63:0]   tbl_sram_addr;
  logic [31:0]   tbl_din;
  logic [255:0]  tbl_dout;

  tsc_tap_fetch #(.TAPS(TAPS)) u_tap_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .skew_est       (skew_est),
    .bw_est         (bw_est),
    .fetch_req_loop (fetch_req),
    .fetch_req_cmd  (fetch_cmd),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rd_valid   (tbl_rd_valid),
    .tbl_rd_data    (tbl_rd_data),
    .tbl_csb        (tbl_csb),
    .tbl_web        (tbl_web),
    .tbl_sram_addr  (tbl_sram_addr),
    .tbl_din        (tbl_din),
    .tbl_dout       (tbl_dout),
    .taps           (taps),
    .tap_epoch      (tap_epoch)
  );

  tsc_sram_256x32 u_table0 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[0]), .web(tbl_web[0]), .addr(tbl_sram_addr[7:0]),   .din(tbl_din), .dout(tbl_dout[31:0]));
  tsc_sram_256x32 u_table1 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[1]), .web(tbl_web[1]), .addr(tbl_sram_addr[15:8]),  .din(tbl_din), .dout(tbl_dout[63:32]));
  tsc_sram_256x32 u_table2 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[2]), .web(tbl_web[2]), .addr(tbl_sram_addr[23:16]), .din(tbl_din), .dout(tbl_dout[95:64]));
  tsc_sram_256x32 u_table3 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[3]), .web(tbl_web[3]), .addr(tbl_sram_addr[31:24]), .din(tbl_din), .dout(tbl_dout[127:96]));
  tsc_sram_256x32 u_table4 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[4]), .web(tbl_web[4]), .addr(tbl_sram_addr[39:32]), .din(tbl_din), .dout(tbl_dout[159:128]));
  tsc_sram_256x32 u_table5 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[5]), .web(tbl_web[5]), .addr(tbl_sram_addr[47:40]), .din(tbl_din), .dout(tbl_dout[191:160]));
  tsc_sram_256x32 u_table6 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[6]), .web(tbl_web[6]), .addr(tbl_sram_addr[55:48]), .din(tbl_din), .dout(tbl_dout[223:192]));
  tsc_sram_256x32 u_table7 (.clk(clk), .scan_en(scan_en), .csb(tbl_csb[7]), .web(tbl_web[7]), .addr(tbl_sram_addr[63:56]), .din(tbl_din), .dout(tbl_dout[255:224]));

  // CONFIGURATION CROSSING
  logic        cmd_full;
  logic        cmd_push;
  logic [55:0] cmd_wdata;
  logic        cmd_wr_clear;
  logic        cmd_empty;
  logic        cmd_pop;
  logic [55:0] cmd_rdata;
  logic        cmd_rd_clear;
  logic        resp_full;
  logic        resp_push;
  logic [39:0] resp_wdata;
  logic        resp_wr_clear;
  logic        resp_empty;
  logic        resp_pop;
  logic [39:0] resp_rdata;
  logic        resp_rd_clear;
  logic        flush_req;
  logic        flush_req_clk;
  logic        flush_ack;
  logic        flush_ack_cfg;
  logic        clk_reset_pending;
  logic        clk_reset_pending_cfg;

  tsc_async_fifo #(.WIDTH(56)) u_cmd_fifo (
    .wr_clk   (cfg_clk),
    .wr_clear (cmd_wr_clear),
    .wr_en    (cmd_push),
    .wr_data  (cmd_wdata),
    .wr_full  (cmd_full),
    .rd_clk   (clk),
    .rd_clear (cmd_rd_clear),
    .rd_en    (cmd_pop),
    .rd_data  (cmd_rdata),
    .rd_empty (cmd_empty)
  );

  tsc_async_fifo #(.WIDTH(40)) u_resp_fifo (
    .wr_clk   (clk),
    .wr_clear (resp_wr_clear),
    .wr_en    (resp_push),
    .wr_data  (resp_wdata),
    .wr_full  (resp_full),
    .rd_clk   (cfg_clk),
    .rd_clear (resp_rd_clear),
    .rd_en    (resp_pop),
    .rd_data  (resp_rdata),
    .rd_empty (resp_empty)
  );

  tsc_sync u_flush_req_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (flush_req),
    .q     (flush_req_clk)
  );

  tsc_sync u_flush_ack_sync (
    .clk   (cfg_clk),
    .clear (1'b0),
    .d     (flush_ack),
    .q     (flush_ack_cfg)
  );

  tsc_sync u_clk_reset_pending_sync (
    .clk   (cfg_clk),
    .clear (1'b0),
    .d     (clk_reset_pending),
    .q     (clk_reset_pending_cfg)
  );

  // CONFIGURATION LINK AND ENGINE
  tsc_cfg_link u_cfg_link (
    .cfg_clk           (cfg_clk),
    .rst               (cfg_rst),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .cmd_full          (cmd_full),
    .cmd_push          (cmd_push),
    .cmd_data          (cmd_wdata),
    .cmd_clear         (cmd_wr_clear),
    .resp_empty        (resp_empty),
    .resp_data         (resp_rdata),
    .resp_pop          (resp_pop),
    .resp_clear        (resp_rd_clear),
    .clk_reset_pending (clk_reset_pending_cfg),
    .flush_ack         (flush_ack_cfg),
    .flush_req         (flush_req)
  );

  tsc_cfg_engine u_cfg_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cmd_empty         (cmd_empty),
    .cmd_data          (cmd_rdata),
    .cmd_pop           (cmd_pop),
    .cmd_clear         (cmd_rd_clear),
    .resp_full         (resp_full),
    .resp_push         (resp_push),
    .resp_data         (resp_wdata),
    .resp_clear        (resp_wr_clear),
    .flush_req         (flush_req_clk),
    .clk_reset_pending (clk_reset_pending),
    .flush_ack         (flush_ack),
    .loop_enable       (loop_enable),
    .mu_skew           (mu_skew),
    .mu_bw             (mu_bw),
    .e_min             (e_min),
    .fetch_cmd         (fetch_cmd),
    .est_wr_en         (est_wr_en),
    .est_wr_sel        (est_wr_sel),
    .est_wr_data       (est_wr_data),
    .skew_est          (skew_est),
    .bw_est            (bw_est),
    .snap_c            (snap_c),
    .snap_e            (snap_e),
    .snap_t            (snap_t),
    .block_count       (block_count),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rd_valid      (tbl_rd_valid),
    .tbl_rd_data       (tbl_rd_data),
    .hist_rd_req       (hist_rd_req),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_ack       (hist_rd_ack),
    .hist_rd_valid     (hist_rd_valid),
    .hist_rd_data      (hist_rd_data)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied.
  assign scan_out = 16'b0;

endmodule
