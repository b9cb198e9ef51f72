--- a/rtl/tsc.sv
+++ b/rtl/tsc.sv
@@ -108,6 +108,7 @@
   logic [32:0]     snap_t;
   logic [27:0]     snap_p;
   logic            loop_enable;
+  logic            bw_hold;
   logic [15:0]     mu_skew;
   logic [15:0]     mu_bw;
   logic [31:0]     e_min;
@@ -168,6 +169,7 @@
     .scan_en       (scan_en),
     .block_end     (block_end),
     .loop_enable   (loop_enable),
+    .bw_hold       (bw_hold),
     .snap_c        (snap_c),
     .snap_e        (snap_e),
     .snap_t        (snap_t),
@@ -361,6 +363,7 @@
     .clk_reset_pending (clk_reset_pending),
     .flush_ack         (flush_ack),
     .loop_enable       (loop_enable),
+    .bw_hold           (bw_hold),
     .mu_skew           (mu_skew),
     .mu_bw             (mu_bw),
     .e_min             (e_min),
--- a/rtl/tsc_cfg_engine.sv
+++ b/rtl/tsc_cfg_engine.sv
@@ -18,6 +18,7 @@
   output logic         flush_ack,
 
   output logic         loop_enable,
+  output logic         bw_hold,
   output logic [15:0]  mu_skew,
   output logic [15:0]  mu_bw,
   output logic [31:0]  e_min,
@@ -248,7 +249,7 @@
       GROUP_CONTROL: begin
         case (request_register)
           ADDRESS_ID:      register_value = BLOCK_ID;
-          ADDRESS_CONTROL: register_value = {31'd0, loop_enable};
+          ADDRESS_CONTROL: register_value = {30'd0, bw_hold, loop_enable};
           ADDRESS_MU_SKEW: register_value = {16'd0, mu_skew};
           ADDRESS_MU_BW:   register_value = {16'd0, mu_bw};
           ADDRESS_E_MIN:   register_value = e_min;
@@ -332,6 +333,16 @@
     end
   end
 
+  // CONTROL.BW_HOLD is added on a spare scan flop of the base, which sits on clk without a
+  // clock gate of its own: it loads request data bit 1 on a CONTROL write and clears in reset.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bw_hold <= 1'b0;
+    end else if (write_control) begin
+      bw_hold <= request_data[1];
+    end
+  end
+
   always_ff @(posedge mu_skew_clk) begin
     if (rst) begin
       mu_skew <= 16'd0;
--- a/rtl/tsc_lms.sv
+++ b/rtl/tsc_lms.sv
@@ -5,6 +5,7 @@
   input  logic            scan_en,
   input  logic            block_end,
   input  logic            loop_enable,
+  input  logic            bw_hold,
   input  logic [8*28-1:0] snap_c,
   input  logic [8*30-1:0] snap_e,
   input  logic [32:0]     snap_t,
@@ -118,8 +119,8 @@
     assign side_after = ({39{band_on}} & {5'd0, snap_e[((k+1)%8)*30 +: 30], 4'd0}) ^ {39{band_high}};
     assign bw_error = $signed({3'd0, e_this, 6'd0}) + $signed(side_before) + $signed(side_after)
                     + $signed({37'd0, band_high, 1'b0}) - reference;
-    assign bw_rise[k] = !bw_error[38] & (bw_error != '0);
-    assign bw_fall[k] = bw_error[38];
+    assign bw_rise[k] = !bw_error[38] & (bw_error != '0) & !bw_hold;
+    assign bw_fall[k] = bw_error[38] & !bw_hold;
   end
 
   // NEXT ESTIMATES
