// No list read starts while a clock stop holds the fetch; one already started may finish
module lcs_desc_fetch_checks (
  input logic clk,
  input logic rst_n,
  input logic stop_hold,
  input logic list_busy
);

  property no_list_start_in_stop;
    @(posedge clk) disable iff (!rst_n)
      $past(stop_hold) && !$past(list_busy) |-> !list_busy;
  endproperty

  assert property (no_list_start_in_stop);

endmodule

bind lcs_desc_fetch lcs_desc_fetch_checks u_desc_fetch_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .stop_hold (stop_hold),
  .list_busy (list_busy)
);
