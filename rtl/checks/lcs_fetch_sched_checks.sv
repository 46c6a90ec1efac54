// No line burst starts while a clock stop holds the scheduler
// A request already presented before the hold may still be taken; the drain waits for it.
module lcs_fetch_sched_checks (
  input logic clk,
  input logic rst_n,
  input logic stop_hold,
  input logic line_ar_valid
);

  property no_new_burst_in_stop;
    @(posedge clk) disable iff (!rst_n)
      $past(stop_hold) && !$past(line_ar_valid) |-> !line_ar_valid;
  endproperty

  assert property (no_new_burst_in_stop);

endmodule

bind lcs_fetch_sched lcs_fetch_sched_checks u_fetch_sched_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .stop_hold     (stop_hold),
  .line_ar_valid (line_ar_valid)
);
