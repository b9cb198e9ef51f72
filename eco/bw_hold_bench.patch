--- a/tb/tsc_model.sv
+++ b/tb/tsc_model.sv
@@ -203,6 +203,7 @@
 
     // REGISTERS
     bit          loop_enable;
+    bit          bw_hold;
     logic [15:0] mu_skew;
     logic [15:0] mu_bw;
     logic [31:0] e_min;
@@ -232,6 +233,7 @@
     int          estimate_low;
     int          held_by_e_min;
     int          held_by_zero;
+    int          held_by_bw_hold;   // bandwidth steps kept back by BW_HOLD
 
     function new();
       memory = new();
@@ -249,6 +251,7 @@
       estimate_low = 0;
       held_by_e_min = 0;
       held_by_zero = 0;
+      held_by_bw_hold = 0;
       track_block_taps = 0;
       reset_state();
     endfunction
@@ -350,6 +353,7 @@
       update_now = 0;
       block_count = '0;
       loop_enable = 0;
+      bw_hold = 0;
       mu_skew = '0;
       mu_bw = '0;
       e_min = '0;
@@ -361,7 +365,7 @@
         return ID_VALUE;
       end
       if (addr == REG_CONTROL) begin
-        return {31'b0, loop_enable};
+        return {30'b0, bw_hold, loop_enable};
       end
       if (addr == REG_MU_SKEW) begin
         return {16'b0, mu_skew};
@@ -705,7 +709,12 @@
             if (error != 0) begin
               hold_zero = 0;
             end
-            bw_est[k] = step_estimate(bw_est[k], mu_bw, error);
+            if (!bw_hold) begin
+              bw_est[k] = step_estimate(bw_est[k], mu_bw, error);
+            end
+            else if (error != 0 && mu_bw != 0) begin
+              held_by_bw_hold++;
+            end
           end
           if (hold_zero) begin
             held_by_zero++;
@@ -830,6 +839,7 @@
       end
       if (addr == REG_CONTROL) begin
         loop_enable = landing.data[0];
+        bw_hold = landing.data[1];
       end
       else if (addr == REG_MU_SKEW) begin
         mu_skew = landing.data[15:0];
@@ -955,7 +965,7 @@
         return update || starting;
       end
       if (access.addr == REG_CONTROL) begin
-        return block_end;
+        return block_end || update;
       end
       if (access.addr >= REG_MU_SKEW && access.addr <= REG_E_MIN) begin
         return update;
@@ -991,7 +1001,7 @@
       if (snap_c != other.snap_c || snap_e != other.snap_e || snap_t != other.snap_t || snap_p != other.snap_p || snap_fine != other.snap_fine) return 0;
       if (update_due != other.update_due || update_now != other.update_now) return 0;
       if (skew_est != other.skew_est || bw_est != other.bw_est || block_count != other.block_count) return 0;
-      if (loop_enable != other.loop_enable || mu_skew != other.mu_skew || mu_bw != other.mu_bw || e_min != other.e_min) return 0;
+      if (loop_enable != other.loop_enable || bw_hold != other.bw_hold || mu_skew != other.mu_skew || mu_bw != other.mu_bw || e_min != other.e_min) return 0;
       if (burst_end != other.burst_end) return 0;
       if (writes_now.size() != 0 || other.writes_now.size() != 0) return 0;
       if (writes_later.size() != 0 || other.writes_later.size() != 0) return 0;
--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -1077,6 +1077,8 @@
         wait_idle();
       end
       reg_write(REG_CONTROL, 32'hFFFF_FFFE);
+      expect_register(REG_CONTROL, 32'h2, "bandwidth hold and reserved control bits");
+      reg_write(REG_CONTROL, 32'hFFFF_FFFC);
       expect_register(REG_CONTROL, 0, "reserved control bits");
       reg_write(REG_CONTROL, 32'h0000_0000);
       reg_write(REG_MU_SKEW, 32'hABCD_1234);
@@ -2592,6 +2594,159 @@
       end
     endtask
 
+    // TEST: BANDWIDTH HOLD
+    task expect_bandwidth(logic [15:0] want [8], string what);
+      logic [15:0] skew [8];
+      logic [15:0] bw [8];
+      read_estimates(skew, bw);
+      for (int k = 0; k < 8; k++) begin
+        if (bw[k] != want[k]) begin
+          fail($sformatf("%s: channel %0d bandwidth estimate %04h, expected %04h", what, k, bw[k], want[k]));
+        end
+      end
+    endtask
+
+    // Sign-LMS moves every channel but 0 by exactly one step at a block end, away from the rails.
+    task expect_one_step(logic [15:0] earlier [8], logic [15:0] later [8], logic [15:0] mu, string what);
+      int change;
+      for (int k = 0; k < 8; k++) begin
+        change = int'(later[k]) - int'(earlier[k]);
+        if (k == 0 ? change != 0 : change != int'(mu) && change != -int'(mu)) begin
+          fail($sformatf("%s: channel %0d estimate %04h after %04h, expected a step of %04h", what, k, later[k], earlier[k], mu));
+        end
+      end
+    endtask
+
+    task read_last_history();
+      logic [4:0] slot;
+      slot = reference.lead().block_count[4:0] - 5'd1;
+      for (int r = 0; r < 16; r++) begin
+        void'(make_request(CMD_HISTORY_READ, {slot, 4'(r)}, 0));
+      end
+      wait_idle();
+    endtask
+
+    task test_bw_hold();
+      localparam logic [15:0] SKEW_STEP = 16'h0400;
+      localparam logic [15:0] BW_STEP = 16'h0800;
+      logic [15:0] skew [8];
+      logic [15:0] bw [8];
+      logic [15:0] skew_before [8];
+      logic [15:0] bw_before [8];
+      logic [15:0] held [8];
+      logic [31:0] status_before;
+      int kept_back;
+      int register_meetings;
+      int estimate_meetings;
+      watchdog_ns = 3.0e6;
+      power_up();
+      start_tones('{0.0, 2.0, -1.0, 1.0, 0.0, -2.0, 1.0, 0.0}, '{0.0, 2.0, 0.0, -1.0, 0.0, 1.0, -2.0, 0.0});
+      load_tables(STYLE_LOOP, 12, 20, 0, 7);
+      reg_write(REG_MU_SKEW, SKEW_STEP);
+      reg_write(REG_MU_BW, BW_STEP);
+      reg_write(REG_E_MIN, 32'd1000);
+      reg_write(REG_CONTROL, 1);
+      expect_register(REG_CONTROL, 1, "loop on, hold off");
+
+      // BOTH ESTIMATES STEP WITH THE HOLD OFF
+      wait_blocks(1);
+      read_estimates(skew_before, bw_before);
+      wait_blocks(1);
+      read_estimates(skew, bw);
+      expect_one_step(skew_before, skew, SKEW_STEP, "skew step with the hold off");
+      expect_one_step(bw_before, bw, BW_STEP, "bandwidth step with the hold off");
+
+      // HOLD SET ACROSS A BLOCK END AND ITS UPDATE
+      register_meetings = reference.split_register;
+      wait_near_block_end(12);
+      reg_write(REG_CONTROL, 32'h3);
+      wait_blocks(1);
+      expect_register(REG_CONTROL, 32'h3, "hold set");
+      read_estimates(skew_before, held);
+      kept_back = reference.lead().held_by_bw_hold;
+      reg_read(REG_STATUS, status_before);
+
+      // BANDWIDTH HELD OVER THREE BLOCK ENDS, SKEW STEPPING, SNAPSHOT AND HISTORY AS USUAL
+      for (int block = 0; block < 3; block++) begin
+        wait_blocks(1);
+        read_estimates(skew, bw);
+        for (int k = 0; k < 8; k++) begin
+          if (bw[k] != held[k]) begin
+            fail($sformatf("block %0d under the hold: channel %0d bandwidth estimate %04h, held at %04h", block, k, bw[k], held[k]));
+          end
+        end
+        expect_one_step(skew_before, skew, SKEW_STEP, "skew step under the hold");
+        skew_before = skew;
+        check_snapshot();
+        read_last_history();
+      end
+      expect_register(REG_STATUS, status_before + 3, "block count under the hold");
+      if (reference.lead().held_by_bw_hold - kept_back != 3 * 7) begin
+        fail($sformatf("the hold kept back %0d bandwidth steps over three block ends, expected 21", reference.lead().held_by_bw_hold - kept_back));
+      end
+
+      // ESTIMATE WRITES UNDER THE HOLD: ONE IN MID-BLOCK, ONE ACROSS AN UPDATE
+      estimate_meetings = reference.split_estimate;
+      reg_write(REG_BW_EST + 3, 32'h0000_C000);
+      held[3] = 16'hC000;
+      expect_bandwidth(held, "write in mid-block under the hold");
+      wait_near_block_end(12);
+      reg_write(REG_BW_EST + 6, 32'h0000_2000);
+      held[6] = 16'h2000;
+      wait_blocks(1);
+      expect_bandwidth(held, "write across a block end under the hold");
+      wait_blocks(1);
+      expect_bandwidth(held, "written estimates a block end later");
+      if (reference.split_estimate == estimate_meetings) begin
+        fail("no bandwidth estimate write met an update under the hold");
+      end
+
+      // HOLD CLEARED ACROSS A BLOCK END AND ITS UPDATE: BANDWIDTH STEPS AGAIN FROM THE HELD VALUES
+      wait_near_block_end(12);
+      reg_write(REG_CONTROL, 32'h1);
+      wait_blocks(1);
+      expect_register(REG_CONTROL, 32'h1, "hold cleared");
+      if (reference.split_register - register_meetings < 2) begin
+        fail($sformatf("only %0d of the two hold writes met a block end or an update", reference.split_register - register_meetings));
+      end
+      read_estimates(skew_before, bw_before);
+      kept_back = reference.lead().held_by_bw_hold;
+      wait_blocks(1);
+      read_estimates(skew, bw);
+      expect_one_step(bw_before, bw, BW_STEP, "bandwidth step after the hold");
+      expect_one_step(skew_before, skew, SKEW_STEP, "skew step after the hold");
+      if (reference.lead().held_by_bw_hold != kept_back) begin
+        fail("the reference kept back a bandwidth step with the hold off");
+      end
+
+      // CFG_RST_N KEEPS THE HOLD
+      reg_write(REG_CONTROL, 32'h3);
+      pulse_cfg_reset();
+      probe_after_reset();
+      expect_register(REG_CONTROL, 32'h3, "hold through cfg_rst_n");
+      read_estimates(skew_before, held);
+      wait_blocks(1);
+      expect_bandwidth(held, "hold after cfg_rst_n");
+
+      // RST_N CLEARS IT, AND BANDWIDTH STEPS FROM THE RESET ESTIMATES
+      pulse_clk_reset();
+      wait_flush_seen();
+      probe_after_reset();
+      expect_register(REG_CONTROL, 0, "hold after rst_n");
+      bw_before = '{8{16'h8000}};
+      skew_before = bw_before;
+      expect_bandwidth(bw_before, "bandwidth estimates after rst_n");
+      reg_write(REG_MU_SKEW, SKEW_STEP);
+      reg_write(REG_MU_BW, BW_STEP);
+      reg_write(REG_E_MIN, 32'd1000);
+      reg_write(REG_CONTROL, 32'h1);
+      wait_blocks(1);
+      read_estimates(skew, bw);
+      expect_one_step(bw_before, bw, BW_STEP, "bandwidth step after rst_n");
+      expect_one_step(skew_before, skew, SKEW_STEP, "skew step after rst_n");
+      $display("bandwidth hold: %0d bandwidth steps kept back, writes met a block end or an update: control %0d, estimate %0d", reference.lead().held_by_bw_hold, reference.split_register - register_meetings, reference.split_estimate - estimate_meetings);
+    endtask
+
     // TEST: BLOCK COUNT PAST 1,024 BLOCKS
     // 1,026 blocks take 4.2 million cycles, too many for the reference model. It is left behind after
     // power-up: one frame is repeated and checked at the output in every cycle, and the count, the
@@ -2704,6 +2859,7 @@
       "meetings": tests.test_meetings();
       "limits": tests.test_limits();
       "epoch": tests.test_epoch();
+      "bw_hold": tests.test_bw_hold();
       "blocks": tests.test_blocks();
       default: fail($sformatf("unknown test %s", test));
     endcase
