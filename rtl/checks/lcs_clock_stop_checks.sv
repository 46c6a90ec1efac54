// Order of the clock stop and restart
// The checker is bound to lcs_clock_stop and reads only that module's own signals, so it also builds
// around a flattened copy of the design. The read channel side of the stop is checked by the
// checkers bound to lcs_fetch_sched and lcs_desc_fetch.
// The checker follows the bound-checker style of "Assertions: advanced techniques of digital circuit
// verification" (section "Techniques of implementing assertions"): the RTL stays untouched and every
// property is written against its registered state.
module lcs_clock_stop_checks (
  input logic       mem_clk,
  input logic       mem_rst_n,
  input logic       pix_clk,
  input logic       pix_port_rst_n,

  input logic [2:0] stop_state,
  input logic [1:0] sync_state,
  input logic       stop_ack,
  input logic       stop_reset,
  input logic       axi_idle,
  input logic       list_busy,
  input logic       gate_closed_mem,
  input logic       stop_hold,

  input logic       pix_hold_n,
  input logic       pix_gate_enable
);

  // State codes of lcs_clock_stop
  localparam logic [2:0] STOP_IDLE = 3'd0;
  localparam logic [2:0] STOP_STOPPED = 3'd3;
  localparam logic [1:0] SYNC_FLUSH = 2'd0;
  localparam logic [1:0] SYNC_HOLD = 2'd1;
  localparam logic [1:0] SYNC_RUN = 2'd2;

  // Root gate against the pixel domain reset (ungated pix_clk)
  // The gate may close only after pix_hold_n has been low for two cycles, stays shut only while it is low,
  // and on restart opens at least one cycle before pix_hold_n is released.
  property gate_closes_in_reset;
    @(posedge pix_clk) disable iff (!pix_port_rst_n)
      $fell(pix_gate_enable) |-> $past(!pix_hold_n, 1) && $past(!pix_hold_n, 2);
  endproperty

  property gate_shut_only_in_reset;
    @(posedge pix_clk) disable iff (!pix_port_rst_n)
      !pix_gate_enable |-> !pix_hold_n;
  endproperty

  property gate_opens_before_release;
    @(posedge pix_clk) disable iff (!pix_port_rst_n)
      $rose(pix_hold_n) |-> pix_gate_enable && $past(pix_gate_enable);
  endproperty

  assert property (gate_closes_in_reset);
  assert property (gate_shut_only_in_reset);
  assert property (gate_opens_before_release);

  // Stop sequence (mem_clk)
  // The pixel reset is asked for only once the reads have drained, and stop_ack needs the gate seen closed.
  // From the drain to the end of the restart no line burst enters the read master and no list read starts.
  // A list read that started before may still send its address in the drain, but none leaves the port later.
  property reset_after_drain;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      $rose(stop_reset) |-> $past(axi_idle) && $past(!list_busy);
  endproperty

  property ack_when_stopped;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      (stop_state == STOP_STOPPED) |-> stop_ack && axi_idle && gate_closed_mem && !list_busy;
  endproperty

  property ack_rises_when_closed;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      $rose(stop_ack) |-> $past(gate_closed_mem) && $past(axi_idle);
  endproperty

  property hold_through_stop;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      (stop_state != STOP_IDLE) && ($past(stop_state) != STOP_IDLE) |-> stop_hold;
  endproperty

  assert property (reset_after_drain);
  assert property (ack_when_stopped);
  assert property (ack_rises_when_closed);
  assert property (hold_through_stop);

  // Restart handshake: FLUSH to HOLD to RUN, and back to FLUSH only from RUN
  property handshake_order;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      (sync_state != $past(sync_state)) |->
        (($past(sync_state) == SYNC_FLUSH) && (sync_state == SYNC_HOLD))
        || (($past(sync_state) == SYNC_HOLD) && (sync_state == SYNC_RUN))
        || (($past(sync_state) == SYNC_RUN) && (sync_state == SYNC_FLUSH));
  endproperty

  property handshake_codes;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      sync_state != 2'd3;
  endproperty

  assert property (handshake_order);
  assert property (handshake_codes);

endmodule

bind lcs_clock_stop lcs_clock_stop_checks u_clock_stop_checks (
  .mem_clk         (mem_clk),
  .mem_rst_n       (mem_rst_n),
  .pix_clk         (pix_clk),
  .pix_port_rst_n  (pix_port_rst_n),
  .stop_state      (stop_state),
  .sync_state      (sync_state),
  .stop_ack        (stop_ack),
  .stop_reset      (stop_reset),
  .axi_idle        (axi_idle),
  .list_busy       (list_busy),
  .gate_closed_mem (gate_closed_mem),
  .stop_hold       (stop_hold),
  .pix_hold_n      (pix_hold_n),
  .pix_gate_enable (pix_gate_enable)
);
