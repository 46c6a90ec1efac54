// No list read starts while a clock stop holds the fetch; one already started may finish. At most one list read
// starts per frame, and a read that starts with frame_start belongs to the new frame.
module lcs_desc_fetch_checks (
  input logic clk,
  input logic rst_n,
  input logic stop_hold,
  input logic list_busy,
  input logic start,
  input logic frame_start
);

  logic read_made_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made_q <= 1'b0;
    end else if (start) begin
      read_made_q <= 1'b1;
    end else if (frame_start) begin
      read_made_q <= 1'b0;
    end
  end

  property no_list_start_in_stop;
    @(posedge clk) disable iff (!rst_n)
      $past(stop_hold) && !$past(list_busy) |-> !list_busy;
  endproperty

  property one_read_per_frame;
    @(posedge clk) disable iff (!rst_n)
      start && read_made_q |-> frame_start;
  endproperty

  assert property (no_list_start_in_stop);

  assert property (one_read_per_frame)
    else $error("list read: a second read started in one frame");

endmodule

bind lcs_desc_fetch lcs_desc_fetch_checks u_desc_fetch_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .stop_hold   (stop_hold),
  .list_busy   (list_busy),
  .start       (start),
  .frame_start (frame_start)
);
