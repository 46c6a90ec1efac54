// Layer state and commit properties, bound into every lcs_layer_state
// Each assertion states one rule of the commit order, in the style of "Formal methods of hardware design and
// verification", section "Specifying RTL properties". The pixel-side frame_commit_q is sampled here on
// mem_clk only in the cycles where the unit itself takes it.
module lcs_layer_state_checks #(
  parameter int unsigned NUM_PIPES = 4
) (
  input logic                           mem_clk,
  input logic                           mem_rst_n,
  input logic                           shadow_we,
  input logic                           shadow_ready_q,
  input lcs_pkg::layer_t [NUM_PIPES-1:0] shadow_q,
  input lcs_pkg::display_t              shadow_display_q,
  input lcs_pkg::layer_t [NUM_PIPES-1:0] mem_layers_q,
  input lcs_pkg::display_t              mem_display_q,
  input logic                           mem_flush,
  input logic                           mem_run,
  input logic                           take,
  input logic                           launch,
  input logic                           commit_pending_q,
  input logic                           start_pending_q,
  input logic                           frame_drained,
  input logic                           frame_commit_q,
  input logic                           frame_start_q,
  input logic [1:0]                     toggle_delay_q,
  input logic                           toggle_seen,
  input logic                           toggle_taken_q
);

  logic commit_launched;

  assign commit_launched = launch && commit_pending_q;

  // Shadow written only when free, and all at once
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) shadow_we |-> !shadow_ready_q && !commit_pending_q);
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) shadow_we |=> !shadow_we);

  assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
    ((shadow_q != $past(shadow_q)) || (shadow_display_q != $past(shadow_display_q))) |-> $past(shadow_we)
  );

  // mem_clk copy loads only two cycles after a launch with a commit; a flush only clears enables.
  assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
    (((mem_layers_q != $past(mem_layers_q)) && !$past(mem_flush)) || (mem_display_q != $past(mem_display_q)))
    |-> $past(commit_launched, 2)
  );

  // A launch needs a taken edge and a drained scheduler, and a commit waits for a launch.
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) launch |-> (start_pending_q && frame_drained));
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) commit_pending_q |-> start_pending_q);

  // Toggles are taken in RUN only
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) take |-> (mem_run && !mem_flush));
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) frame_start_q |-> $past(mem_run, 2));

  assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
    ((toggle_taken_q != $past(toggle_taken_q)) && !$past(mem_flush)) |-> $past(mem_run)
  );

  // While flushing the comparison flop follows the toggle, so no frame is started from it.
  assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
    mem_flush |=> (toggle_taken_q == $past(toggle_seen))
  );

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) mem_flush |=> !take);

  // Each frame edge taken well before the next
  // A take must come before the next edge's toggle reaches toggle_seen, and early enough for the fall of
  // shadow_ready to pass the pixel side's synchronizer ahead of that edge, or the edge records a stale
  // commit. TAKE_GAP mem_clk cycles cover the two flops of that synchronizer and the three of the toggle.
  localparam int unsigned TAKE_GAP = 16;

  logic [4:0] since_take_q;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      since_take_q <= '1;
    end else if (take) begin
      since_take_q <= '0;
    end else if (since_take_q != '1) begin
      since_take_q <= since_take_q + 5'd1;
    end
  end

  assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
    (mem_run && (toggle_delay_q[1] != toggle_delay_q[0]))
    |-> ((toggle_seen == toggle_taken_q) && (since_take_q >= 5'(TAKE_GAP)))
  ) else $error("take gap: frame edge arrived %0d cycles after the last take, pending %0d",
                since_take_q, toggle_seen != toggle_taken_q);

endmodule

bind lcs_layer_state lcs_layer_state_checks #(
  .NUM_PIPES (NUM_PIPES)
) u_layer_state_checks (
  .mem_clk          (mem_clk),
  .mem_rst_n        (mem_rst_n),
  .shadow_we        (shadow_we),
  .shadow_ready_q   (shadow_ready_q),
  .shadow_q         (shadow_q),
  .shadow_display_q (shadow_display_q),
  .mem_layers_q     (mem_layers_q),
  .mem_display_q    (mem_display_q),
  .mem_flush        (mem_flush),
  .mem_run          (mem_run),
  .take             (take),
  .launch           (launch),
  .commit_pending_q (commit_pending_q),
  .start_pending_q  (start_pending_q),
  .frame_drained    (frame_drained),
  .frame_commit_q   (frame_commit_q),
  .frame_start_q    (frame_start_q),
  .toggle_delay_q   (toggle_delay_q),
  .toggle_seen      (toggle_seen),
  .toggle_taken_q   (toggle_taken_q)
);
