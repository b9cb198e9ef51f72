// Table SRAM of 256 words by 32 bits on port 0 of the kit macro, clocked only for an access.
module tsc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic macro_clk;

  // The macro draws its clock power on every edge whatever csb is, so its clock runs only in
  // the cycles that sample an access.
  tsc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!csb),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // Port 1 is disabled but on the same gated clock, so that its clock pin is a clocked sink
  // in static timing and stops with port 0.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (macro_clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

endmodule
