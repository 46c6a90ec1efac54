// Order of the clock stop and restart, bound to the top so that the read address channel is in view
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
  input logic       line_ar_valid,
  input logic       line_ar_ready,
  input logic       m_axi_arvalid,
  input logic       m_axi_arready,

  input logic       pix_hold_n,
  input logic       pix_gate_enable
);

  // State codes of lcs_clock_stop
  localparam logic [2:0] STOP_IDLE = 3'd0;
  localparam logic [2:0] STOP_DRAIN = 3'd1;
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

  property no_line_burst_in_stop;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      (stop_state != STOP_IDLE) |-> !(line_ar_valid && line_ar_ready);
  endproperty

  property no_list_start_in_stop;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      ((stop_state != STOP_IDLE) && ($past(stop_state) != STOP_IDLE)) |-> !$rose(list_busy);
  endproperty

  property no_address_after_drain;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      ((stop_state != STOP_IDLE) && (stop_state != STOP_DRAIN)) |-> !(m_axi_arvalid && m_axi_arready);
  endproperty

  assert property (reset_after_drain);
  assert property (ack_when_stopped);
  assert property (ack_rises_when_closed);
  assert property (no_line_burst_in_stop);
  assert property (no_list_start_in_stop);
  assert property (no_address_after_drain);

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

bind blanes_lcs lcs_clock_stop_checks u_clock_stop_checks (
  .mem_clk         (mem_clk),
  .mem_rst_n       (u_clock_stop.mem_rst_n),
  .pix_clk         (pix_clk),
  .pix_port_rst_n  (u_clock_stop.pix_port_rst_n),
  .stop_state      (u_clock_stop.stop_state),
  .sync_state      (u_clock_stop.sync_state),
  .stop_ack        (u_clock_stop.stop_ack),
  .stop_reset      (u_clock_stop.stop_reset),
  .axi_idle        (u_clock_stop.axi_idle),
  .list_busy       (u_clock_stop.list_busy),
  .gate_closed_mem (u_clock_stop.gate_closed_mem),
  .line_ar_valid   (line_ar_valid),
  .line_ar_ready   (line_ar_ready),
  .m_axi_arvalid   (m_axi_arvalid),
  .m_axi_arready   (m_axi_arready),
  .pix_hold_n      (u_clock_stop.pix_hold_n),
  .pix_gate_enable (u_clock_stop.pix_gate_enable)
);
