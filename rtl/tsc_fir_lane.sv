// Fractional-delay FIR of one channel with rounding and saturation to 12 bits.
module tsc_fir_lane #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic [TAPS*12-1:0] x,
  input  logic [TAPS*10-1:0] taps,
  output logic [11:0]        y
);

  localparam logic [14:0] PRODUCT_OFFSET = 15'(TAPS * 'h1550);  // TAPS * 0x155000 >> 8

  // PRODUCTS
  logic [20:0] product_sum [TAPS];
  logic [20:4] product_carry [TAPS];

  for (genvar i = 0; i < TAPS; i++) begin : g_product
    tsc_tap_product #(.ROUND(i == 0)) u_product (
      .sample (x[i*12 +: 12]),
      .tap    (taps[i*10 +: 10]),
      .sum    (product_sum[i]),
      .carry  (product_carry[i])
    );
  end

  // M1
  // With three taps, the first row of the compression (the three sums and the three carries)
  // comes before M1, so that M1 holds four vectors rather than six.
  logic [21:0] total_sum;
  logic [22:0] total_carry;

  if (TAPS == 3) begin : g_three
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] sums_sum;  // bit 0 reaches only bit 0 of the total, which the rounding drops
    /* verilator lint_on UNUSEDSIGNAL */
    logic [20:0] sums_carry;
    logic [20:4] carries_sum;
    logic [20:4] carries_carry;
    logic [20:1] m1_sums_sum;
    logic [20:0] m1_sums_carry;
    logic [20:4] m1_carries_sum;
    logic [20:4] m1_carries_carry;
    logic [20:1] middle_sum;
    logic [20:1] middle_carry;
    logic [21:0] middle_row;
    logic [21:2] final_sum;
    logic [21:2] final_carry;

    tsc_carry_save #(.WIDTH(21)) u_sums (
      .a     (product_sum[0]),
      .b     (product_sum[1]),
      .c     (product_sum[2]),
      .sum   (sums_sum),
      .carry (sums_carry)
    );

    tsc_carry_save #(.WIDTH(17)) u_carries (
      .a     (product_carry[0]),
      .b     (product_carry[1]),
      .c     (product_carry[2]),
      .sum   (carries_sum),
      .carry (carries_carry)
    );

    always_ff @(posedge clk) begin
      m1_sums_sum <= sums_sum[20:1];
      m1_sums_carry <= sums_carry;
      m1_carries_sum <= carries_sum;
      m1_carries_carry <= carries_carry;
    end

    // COMPRESSION
    tsc_carry_save #(.WIDTH(20)) u_middle (
      .a     (m1_sums_sum[20:1]),
      .b     (m1_sums_carry[19:0]),
      .c     ({m1_carries_sum, 3'b000}),
      .sum   (middle_sum),
      .carry (middle_carry)
    );

    assign middle_row = {m1_sums_carry[20], middle_sum, 1'b0};

    tsc_carry_save #(.WIDTH(20)) u_final (
      .a     (middle_row[21:2]),
      .b     (middle_carry),
      .c     ({m1_carries_carry, 3'b000}),
      .sum   (final_sum),
      .carry (final_carry)
    );

    assign total_sum = {final_sum, middle_row[1:0]};
    assign total_carry = {final_carry, 3'b000};
  end else if (TAPS == 2) begin : g_two
    logic [20:0] m1_sum [2];
    logic [20:4] m1_carry [2];
    logic [20:0] first_sum;
    logic [20:0] first_carry;
    logic [20:1] final_sum;
    logic [20:1] final_carry;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        m1_sum[i] <= product_sum[i];
        m1_carry[i] <= product_carry[i];
      end
    end

    // COMPRESSION
    tsc_carry_save #(.WIDTH(21)) u_first (
      .a     (m1_sum[0]),
      .b     (m1_sum[1]),
      .c     ({m1_carry[0], 4'b0000}),
      .sum   (first_sum),
      .carry (first_carry)
    );

    tsc_carry_save #(.WIDTH(20)) u_final (
      .a     (first_sum[20:1]),
      .b     (first_carry[19:0]),
      .c     ({m1_carry[1], 3'b000}),
      .sum   (final_sum),
      .carry (final_carry)
    );

    assign total_sum = {first_carry[20], final_sum, first_sum[0]};
    assign total_carry = {1'b0, final_carry, 2'b00};
  end

  // CARRY-PROPAGATE ADD
  // Bits 7:0 only give the rounding carry into bit 8, so M2 keeps 22:8.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {1'b0, total_sum} + total_carry;

  // M2
  logic [14:0] m2_total;

  always_ff @(posedge clk) begin
    m2_total <= total[22:8];
  end

  // SATURATION
  logic [14:0] rounded;
  logic        overflow;
  logic [11:0] saturated;

  assign rounded = m2_total - PRODUCT_OFFSET;
  assign overflow = rounded[14:11] != {4{rounded[14]}};
  assign saturated = overflow ? {rounded[14], {11{~rounded[14]}}} : rounded[11:0];

  // M3
  always_ff @(posedge clk) begin
    y <= saturated;
  end

endmodule
