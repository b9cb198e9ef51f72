`timescale 1ns/1ps

module tsc_snapshot_check (
  input logic clk,
  input logic update_due,
  input logic update,
  input logic snapshot_enable
);

  // TWO-CYCLE PATH FROM THE SNAPSHOT TO THE ESTIMATES
  // The constraints give these paths two cycles, which holds only while the snapshot stays
  // unchanged in the cycle before every update.
  snapshot_stable: assert property (@(posedge clk) update |-> !$past(snapshot_enable))
    else $error("snapshot loaded in the cycle before an update");

  // FAULT CASE
  // With +snapshot_fault the first update gets an extra snapshot load in the cycle before it,
  // which the assertion must report.
  initial begin
    if ($test$plusargs("snapshot_fault")) begin
      @(negedge clk iff update_due);
      force tsc.u_correlator.snapshot_enable = 1'b1;
      @(posedge clk);
      #1;
      release tsc.u_correlator.snapshot_enable;
      $display("snapshot fault: extra snapshot load at %0.1f ns", $realtime);
    end
  end

endmodule

bind tsc tsc_snapshot_check u_snapshot_check (
  .clk             (clk),
  .update_due      (u_lms.update_due),
  .update          (u_lms.update),
  .snapshot_enable (u_correlator.snapshot_enable)
);
