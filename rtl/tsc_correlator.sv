// Correlator bank: products, squares, block sums, block end and the snapshot.
module tsc_correlator (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            loop_enable,
  input  logic            x1_count,
  input  logic            x1_epoch_change,
  input  logic [63:0]     x1_a,
  input  logic [7:0]      x1_a7_prev,
  input  logic [79:0]     x1_e,
  output logic            block_end,
  output logic [8*28-1:0] snap_c,
  output logic [8*30-1:0] snap_e,
  output logic [32:0]     snap_t,
  output logic [27:0]     snap_p
);

  // PRODUCTS AND SQUARES
  // Bit 1 of a square is always 0, so the X2 and X3 registers leave it out.
  logic [15:0] product [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] square [8];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 8; k++) begin : g_term
    logic [7:0] left;
    logic [7:0] right;
    logic [9:0] difference;

    if (k == 7) begin : g_wrap
      assign left = x1_a7_prev;
      assign right = x1_a[7:0];
    end else begin : g_inner
      assign left = x1_a[k*8 +: 8];
      assign right = x1_a[(k+1)*8 +: 8];
    end

    assign difference = x1_e[k*10 +: 10];
    assign product[k] = signed'(left) * signed'(right);
    assign square[k] = signed'(difference) * signed'(difference);
  end

  // Adjacent slope differences without their two low bits, for the band of the input.
  logic [15:0] slope_product;

  assign slope_product = signed'(x1_e[9:2]) * signed'(x1_e[19:12]);

  // X2
  logic        x2_count;
  logic        x2_epoch_change;
  logic [15:0] x2_c [8];
  logic [16:0] x2_q [8];
  logic [17:0] x2_square [8];
  logic [15:0] x2_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      x2_count <= 1'b0;
      x2_epoch_change <= 1'b0;
    end else begin
      x2_count <= x1_count;
      x2_epoch_change <= x1_epoch_change;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      x2_c[k] <= product[k];
      x2_q[k] <= {square[k][17:2], square[k][0]};
    end
    x2_p <= slope_product;
  end

  // SQUARE SUM
  for (genvar k = 0; k < 8; k++) begin : g_x2_square
    assign x2_square[k] = {x2_q[k][16:1], 1'b0, x2_q[k][0]};
  end

  logic [17:0] level1_first_sum;
  logic [17:0] level1_first_carry;
  logic [17:0] level1_second_sum;
  logic [17:0] level1_second_carry;
  logic [18:0] level2_first_sum;
  logic [18:0] level2_first_carry;
  logic [18:0] level2_second_sum;
  logic [18:0] level2_second_carry;
  logic [19:0] level3_sum;
  logic [19:0] level3_carry;
  logic [19:0] level4_sum;
  logic [19:0] level4_carry;
  logic [20:0] square_sum;
  logic [20:0] square_carry;

  tsc_carry_save #(.WIDTH(18)) u_level1_first (
    .a     (x2_square[0]),
    .b     (x2_square[1]),
    .c     (x2_square[2]),
    .sum   (level1_first_sum),
    .carry (level1_first_carry)
  );

  tsc_carry_save #(.WIDTH(18)) u_level1_second (
    .a     (x2_square[3]),
    .b     (x2_square[4]),
    .c     (x2_square[5]),
    .sum   (level1_second_sum),
    .carry (level1_second_carry)
  );

  tsc_carry_save #(.WIDTH(19)) u_level2_first (
    .a     ({1'b0, level1_first_sum}),
    .b     ({level1_first_carry, 1'b0}),
    .c     ({1'b0, level1_second_sum}),
    .sum   (level2_first_sum),
    .carry (level2_first_carry)
  );

  tsc_carry_save #(.WIDTH(19)) u_level2_second (
    .a     ({level1_second_carry, 1'b0}),
    .b     ({1'b0, x2_square[6]}),
    .c     ({1'b0, x2_square[7]}),
    .sum   (level2_second_sum),
    .carry (level2_second_carry)
  );

  tsc_carry_save #(.WIDTH(20)) u_level3 (
    .a     ({1'b0, level2_first_sum}),
    .b     ({level2_first_carry, 1'b0}),
    .c     ({1'b0, level2_second_sum}),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  tsc_carry_save #(.WIDTH(20)) u_level4 (
    .a     (level3_sum),
    .b     ({level3_carry[18:0], 1'b0}),
    .c     ({level2_second_carry, 1'b0}),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // The square sum stays in carry-save form up to the T accumulator, which adds both vectors.
  assign square_sum = {level3_carry[19], level4_sum};
  assign square_carry = {level4_carry, 1'b0};

  // BLOCK CONTROL
  // The count never passes 4096, so bit 12 alone marks block end.
  logic [12:0] frame_count;
  logic        waiting;
  logic        restart;
  logic        clear;
  logic        accumulate;

  assign block_end = frame_count[12];
  assign restart = block_end & ~loop_enable & x2_count;
  assign clear = block_end ? ~restart : x2_epoch_change;
  assign accumulate = x2_count & ~waiting;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      frame_count <= '0;
    end else if (restart) begin
      frame_count <= 13'd1;
    end else if (accumulate) begin
      frame_count <= frame_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (block_end) begin
      waiting <= loop_enable;
    end else if (x2_epoch_change) begin
      waiting <= 1'b0;
    end
  end

  // BLOCK SUMS
  logic [8*28-1:0] sum_c;
  logic [8*30-1:0] sum_e;
  logic [32:0]     sum_t;
  logic [27:0]     sum_p;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      sum_c <= '0;
      sum_e <= '0;
      sum_t <= '0;
      sum_p <= '0;
    end else if (restart) begin
      for (int k = 0; k < 8; k++) begin
        sum_c[k*28 +: 28] <= {{12{x2_c[k][15]}}, x2_c[k]};
        sum_e[k*30 +: 30] <= {12'b0, x2_square[k]};
      end
      sum_t <= {12'b0, square_sum} + {12'b0, square_carry};
      sum_p <= {{12{x2_p[15]}}, x2_p};
    end else if (accumulate) begin
      for (int k = 0; k < 8; k++) begin
        sum_c[k*28 +: 28] <= sum_c[k*28 +: 28] + {{12{x2_c[k][15]}}, x2_c[k]};
        sum_e[k*30 +: 30] <= sum_e[k*30 +: 30] + {12'b0, x2_square[k]};
      end
      sum_t <= sum_t + {12'b0, square_sum} + {12'b0, square_carry};
      sum_p <= sum_p + {{12{x2_p[15]}}, x2_p};
    end
  end

  // SNAPSHOT
  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = block_end | rst;

  tsc_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_enable),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snap_c <= '0;
      snap_e <= '0;
      snap_t <= '0;
      snap_p <= '0;
    end else begin
      snap_c <= sum_c;
      snap_e <= sum_e;
      snap_t <= sum_t;
      snap_p <= sum_p;
    end
  end

endmodule
