// Pipe framing properties, bound into every lcs_pipe
// One small set of properties per unit, as in "Formal methods of hardware design and verification" (section
// "Modularity and scalability in PSL").
module lcs_pipe_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       pix_frame_start,
  input logic       pix_frame_launch,
  input logic [3:0] slot_filled,
  input logic       advance,
  input logic       frame_pending
);

  // The launch finds the ring empty
  // The mem_clk side launches only once every issued window has been consumed, and the new frame's first
  // window cannot be filled before the launch has crossed, so the sequence restarts on an empty ring.
  assert property (@(posedge clk) disable iff (!rst_n) pix_frame_launch |-> ((slot_filled == '0) && !advance))
    else $error("launch: ring not empty, slots %b", slot_filled);

  // A launch follows a frame edge and never meets one
  assert property (@(posedge clk) disable iff (!rst_n) pix_frame_launch |-> (frame_pending && !pix_frame_start));

endmodule

bind lcs_pipe lcs_pipe_checks u_pipe_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .pix_frame_start  (pix_frame_start),
  .pix_frame_launch (pix_frame_launch),
  .slot_filled      (slot_filled),
  .advance          (advance),
  .frame_pending    (frame_pending)
);
