// Clock stop, restart handshake and pixel domain reset
// On mem_clk, a stop taken in the stop window drains the reads, resets the pixel domain, waits for the root
// gate to close and raises stop_ack, and the restart undoes these steps in reverse order. A second state
// machine keeps the two sides in step. The mem side flushes whenever it sees the pixel side not running,
// and the pixel side starts only once it has seen the mem side hold. The part on the ungated pixel clock
// combines the port reset, the stop and a mem side flush into pix_hold_n and drives the root gate enable.
// The pixel side answers stop_reset only once its synchronizer holds a sample taken after the pixel port
// reset: a closed gate counts for the stop only when it was closed with stop_reset seen high, and an open gate
// for the restart only when it was opened with stop_reset seen low. A pixel port reset that holds the pixel
// side is an answer of its own: seen high once stop_reset has been high for three cycles, it counts as the
// closing, since the pixel side then samples stop_reset high after its release.
module lcs_clock_stop (
  // mem_clk side
  input  logic mem_clk,
  input  logic mem_rst_n,
  input  logic stop_req,
  input  logic list_busy,
  input  logic axi_idle,
  input  logic line_idle,
  input  logic stop_window,
  output logic stop_ack,
  output logic stop_hold,
  output logic mem_flush,
  output logic mem_run,

  // ungated pix_clk side
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic test_mode,
  output logic pix_port_rst_n,
  output logic pix_gate_enable,
  output logic pix_hold_n,
  output logic pix_run,
  output logic pix_start
);

  typedef enum logic [2:0] {
    STOP_IDLE,
    STOP_DRAIN,
    STOP_RESET,
    STOP_STOPPED,
    STOP_RESTART
  } stop_state_t;

  typedef enum logic [1:0] {
    SYNC_FLUSH,
    SYNC_HOLD,
    SYNC_RUN
  } sync_state_t;

  stop_state_t stop_state;
  stop_state_t stop_next;
  sync_state_t sync_state;
  sync_state_t sync_next;

  logic pix_running;
  logic stop_req_q;
  logic stop_window_mem;
  logic gate_closed_mem;
  logic closed_answer_mem;
  logic open_answer_mem;
  logic reset_answer_mem;
  logic [1:0] reset_age_q;
  logic held_answer;
  logic drain_quiet;
  logic [3:0] flush_done_q;
  logic flush_done;
  logic stop_reset;
  logic mem_hold;

  logic stop_reset_pix;
  logic mem_flush_pix;
  logic mem_hold_pix;
  logic hold_state;
  logic hold_low;
  logic hold_released;
  logic gate_closed;
  logic [1:0] stop_seen_q;
  logic closed_answer;
  logic open_answer;
  logic reset_answer;
  logic hold_next;
  logic run_next;

  // Port register
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      stop_req_q <= 1'b0;
    end else begin
      stop_req_q <= stop_req;
    end
  end

  // Pixel side into mem_clk
  // The running flag and the gate report reset to 1, so after a mem reset the pixel side counts as running
  // until it has been seen to stop, and the flush cannot be passed on a value from before the reset.
  lcs_sync u_window_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (stop_window),
    .sync_out (stop_window_mem)
  );

  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_gate_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (gate_closed),
    .sync_out (gate_closed_mem)
  );

  // The answers reset to 0: after either reset, neither counts until the pixel side has given it again.
  lcs_sync u_closed_answer_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (closed_answer),
    .sync_out (closed_answer_mem)
  );

  lcs_sync u_open_answer_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (open_answer),
    .sync_out (open_answer_mem)
  );

  lcs_sync u_reset_answer_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (reset_answer),
    .sync_out (reset_answer_mem)
  );

  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (pix_run),
    .sync_out (pix_running)
  );

  // Restart handshake
  always_comb begin
    sync_next = sync_state;
    case (sync_state)
      SYNC_FLUSH: begin
        if (flush_done && line_idle && !pix_running) begin
          sync_next = SYNC_HOLD;
        end
      end
      SYNC_HOLD: begin
        if (pix_running) begin
          sync_next = SYNC_RUN;
        end
      end
      SYNC_RUN: begin
        if (!pix_running) begin
          sync_next = SYNC_FLUSH;
        end
      end
      default: begin
        sync_next = SYNC_FLUSH;
      end
    endcase
  end

  // flush_done says the write pointers and counts were cleared at least three cycles before the hold is
  // shown, and mem_hold rises one cycle after mem_flush falls, so the pixel side sees the cleared pointers
  // and the end of the flush before it can start. The frame and error toggles that a pixel reset flips
  // reach their comparison flops up to three cycles after the pixel side is seen not running, and only a
  // flush still under way copies them instead of taking them. So the count starts only once pix_running
  // is low, which after a mem_clk reset may be long after the flush began (pix_clk paused or slow).
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      sync_state <= SYNC_FLUSH;
      mem_flush <= 1'b1;
      mem_hold <= 1'b0;
      mem_run <= 1'b0;
      flush_done_q <= '0;
    end else begin
      sync_state <= sync_next;
      mem_flush <= sync_next == SYNC_FLUSH;
      mem_hold <= sync_state == SYNC_HOLD;
      mem_run <= sync_next == SYNC_RUN;
      if (mem_flush && line_idle && !pix_running) begin
        flush_done_q <= {flush_done_q[2:0], 1'b1};
      end else begin
        flush_done_q <= '0;
      end
    end
  end

  assign flush_done = flush_done_q[3];

  // Stop sequence
  always_comb begin
    stop_next = stop_state;
    case (stop_state)
      STOP_IDLE: begin
        if (stop_req_q && stop_window_mem) begin
          stop_next = STOP_DRAIN;
        end
      end
      STOP_DRAIN: begin
        if (drain_quiet && axi_idle && !list_busy) begin
          stop_next = STOP_RESET;
        end
      end
      STOP_RESET: begin
        if ((closed_answer_mem || held_answer) && gate_closed_mem && (sync_state == SYNC_HOLD)) begin
          stop_next = STOP_STOPPED;
        end
      end
      STOP_STOPPED: begin
        if (!stop_req_q) begin
          stop_next = STOP_RESTART;
        end
      end
      STOP_RESTART: begin
        if (open_answer_mem && !gate_closed_mem && (sync_next == SYNC_RUN)) begin
          stop_next = STOP_IDLE;
        end
      end
      default: begin
        stop_next = STOP_IDLE;
      end
    endcase
  end

  // A held pixel port reset counts only in a sample taken two or more cycles after stop_reset rose: reset_age_q
  // is 3 from the third edge after the rise, when the synchronizer's output is its first flop's sample from the
  // second edge or later. The reset was then still held, so the pixel side's first sample of stop_reset after
  // the release is a stable 1 and its gate stays shut.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      reset_age_q <= 2'd0;
    end else if (!stop_reset) begin
      reset_age_q <= 2'd0;
    end else if (reset_age_q != 2'd3) begin
      reset_age_q <= reset_age_q + 2'd1;
    end
  end

  assign held_answer = reset_answer_mem && (reset_age_q == 2'd3);

  // The drain must see no burst and no list read in two cycles running, so a read that started in the
  // cycle the stop was taken has raised its busy flag before the drain ends.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      stop_state <= STOP_IDLE;
      drain_quiet <= 1'b0;
      stop_hold <= 1'b0;
      stop_reset <= 1'b0;
      stop_ack <= 1'b0;
    end else begin
      stop_state <= stop_next;
      drain_quiet <= (stop_state == STOP_DRAIN) && axi_idle && !list_busy;
      stop_hold <= stop_next != STOP_IDLE;
      stop_reset <= (stop_next == STOP_RESET) || (stop_next == STOP_STOPPED);
      stop_ack <= (stop_next == STOP_STOPPED) || (stop_next == STOP_RESTART);
    end
  end

  // Port reset of the pixel side
  lcs_reset_sync u_pix_reset_sync (
    .clk        (pix_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (pix_rst_n),
    .rst_n_out  (pix_port_rst_n)
  );

  // mem_clk side into the pixel side
  // The stop request resets to 1, so a port reset during a stop keeps the gate shut until the real value
  // has been seen. stop_seen_q marks the cycles from the second edge after the port reset, when the
  // synchronizer's output is a sample of stop_reset and no longer its reset value.
  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk      (pix_clk),
    .rst_n    (pix_port_rst_n),
    .async_in (stop_reset),
    .sync_out (stop_reset_pix)
  );

  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_flush_sync (
    .clk      (pix_clk),
    .rst_n    (pix_port_rst_n),
    .async_in (mem_flush),
    .sync_out (mem_flush_pix)
  );

  lcs_sync u_hold_sync (
    .clk      (pix_clk),
    .rst_n    (pix_port_rst_n),
    .async_in (mem_hold),
    .sync_out (mem_hold_pix)
  );

  // Pixel domain reset, root gate and run flag
  // The gate closes two cycles after pix_hold_n falls and opens one cycle before it rises. hold_low says that
  // pix_hold_n is low and stays low in the next cycle, so a release that the reset value of u_stop_sync let
  // through is held low again for two cycles before the gate closes. The reset copies
  // release two edges after pix_hold_n, so pix_run rises on the edge that releases them. hold_state is a
  // twin of pix_hold_n for the logic here, so the reset net drives reset pins only. reset_answer is 1 while the
  // port reset holds the pixel side and falls on the first edge after its release.
  assign hold_next = pix_gate_enable && !stop_reset_pix && !(mem_flush_pix && pix_run);
  assign run_next = hold_next && hold_state && (pix_run || (hold_released && mem_hold_pix));

  always_ff @(posedge pix_clk or negedge pix_port_rst_n) begin
    if (!pix_port_rst_n) begin
      pix_hold_n <= 1'b0;
      hold_state <= 1'b0;
      hold_low <= 1'b1;
      hold_released <= 1'b0;
      pix_gate_enable <= 1'b0;
      gate_closed <= 1'b1;
      stop_seen_q <= 2'b00;
      closed_answer <= 1'b0;
      open_answer <= 1'b0;
      reset_answer <= 1'b1;
      pix_run <= 1'b0;
      pix_start <= 1'b0;
    end else begin
      pix_hold_n <= hold_next;
      hold_state <= hold_next;
      hold_low <= !hold_state && !hold_next;
      hold_released <= hold_state;
      pix_gate_enable <= !(stop_reset_pix && hold_low);
      gate_closed <= !pix_gate_enable;
      stop_seen_q <= {stop_seen_q[0], 1'b1};
      closed_answer <= stop_seen_q[1] && stop_reset_pix && !pix_gate_enable;
      open_answer <= stop_seen_q[1] && !stop_reset_pix && pix_gate_enable;
      reset_answer <= 1'b0;
      pix_run <= run_next;
      pix_start <= run_next && !pix_run;
    end
  end

endmodule
