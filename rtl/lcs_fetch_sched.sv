// Line fetch scheduler
// Each pipe walks its layer's lines in windows of 256 pixels and cuts every window into bursts of at most 16
// beats that never cross a 4 KB page. A pipe may issue when its ring has a free slot or the window is already
// under way, and of those pipes the one with the fewest pixels requested but not yet consumed wins. Every beat
// in flight has a ring slot, so its return FIFO always drains. A frame edge taken during a walk ends it at the
// next window boundary, or after one more window whose first burst was prepared before the edge was taken. The
// wide address sums are precomputed a cycle or two ahead and the deadline compare is registered, so no cycle
// carries a long carry chain.
module lcs_fetch_sched
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Position and plane alpha are for the pixel side.
  /* verilator lint_off UNUSEDSIGNAL */
  input  layer_t [NUM_PIPES-1:0]        mem_layers,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          frame_start,
  input  logic                          frame_abort,
  output logic                          frame_drained,

  input  logic                          stop_hold,
  input  logic                          mem_flush,
  input  logic                          line_idle,

  input  logic [NUM_PIPES-1:0][2:0]     consumed_gray,

  output logic                          line_ar_valid,
  input  logic                          line_ar_ready,
  output logic [ADDR_WIDTH-1:0]         line_ar_addr,
  output logic [3:0]                    line_ar_len,
  output logic [2:0]                    line_ar_pipe,
  output logic                          line_ar_window_end
);

  typedef enum logic [2:0] {
    PIPE_IDLE,
    PIPE_WINDOW,
    PIPE_BURST,
    PIPE_READY,
    PIPE_UPDATE,
    PIPE_LINE
  } pipe_state_t;

  logic                  request_valid_q;
  logic [ADDR_WIDTH-1:0] request_addr_q;
  logic [3:0]            request_len_q;
  logic [2:0]            request_pipe_q;
  logic                  request_end_q;

  logic [NUM_PIPES-1:0]  eligible;
  logic [NUM_PIPES-1:0]  wins;
  logic [NUM_PIPES-1:0]  grant;
  logic [NUM_PIPES-1:0]  pipe_busy;
  logic [NUM_PIPES-1:0]  pipe_unconsumed;
  logic [NUM_PIPES-1:0]  burst_end;
  logic [ADDR_WIDTH-1:0] burst_addr [NUM_PIPES];
  logic [3:0]            burst_len [NUM_PIPES];
  logic [10:0]           deadline [NUM_PIPES];

  // Flush tail
  // The synchronized consumed counts settle on their reset value up to a cycle after the flush is seen to end,
  // so the freeze of the consumed counts and the clear are held two cycles longer. Nothing issues in that
  // time, so line_idle stays high. The clear is registered because it reaches most flops of the unit.
  logic [1:0] flush_tail_q;
  logic       flushing;
  logic       flush_clear_q;

  assign flushing = mem_flush || (flush_tail_q != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_tail_q <= 2'b00;
      flush_clear_q <= 1'b0;
    end else begin
      flush_tail_q <= {flush_tail_q[0], mem_flush};
      flush_clear_q <= flushing && line_idle;
    end
  end

  // Per-pipe walk
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    pipe_state_t           state_q;
    logic [27:0]           page_q;
    logic [27:0]           page_next_q;
    logic [7:0]            offset_q;
    logic [ADDR_WIDTH-1:0] line_addr_q;
    logic [8:0]            line_low_sum_q;
    logic [8:0]            line_mid_sum_q;
    logic [ADDR_WIDTH-1:0] line_next_q;
    logic [11:0]           lines_left_q;
    logic [11:0]           line_pixels_q;
    logic [8:0]            window_pixels_q;
    logic [8:0]            window_pixels_left_q;
    logic [5:0]            window_last_q;
    logic                  window_first_q;
    logic [3:0]            burst_len_q;
    logic [8:0]            burst_pixels_q;
    logic                  burst_end_q;
    logic [2:0]            issued_q;
    logic [2:0]            consumed_q;
    logic [8:0]            slot_pixels_q [4];
    logic [10:0]           deadline_q;
    logic [8:0]            consume_pixels_q;
    logic                  eligible_q;

    logic                  rgb565;
    logic [2:0]            consumed_sync;
    logic [2:0]            consumed_count;
    logic                  consume_step;
    logic [8:0]            window_size;
    logic [3:0]            page_len;
    logic                  window_fits;
    logic [4:0]            page_beats;
    logic [8:0]            page_pixels;
    logic [8:0]            offset_sum;
    logic                  slot_ok;
    logic [8:0]            granted_pixels;

    assign rgb565 = mem_layers[p].format == FORMAT_RGB565;

    // Consumed windows from the pixel side
    lcs_sync #(
      .WIDTH (3)
    ) u_consumed_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (consumed_gray[p]),
      .sync_out (consumed_sync)
    );

    assign consumed_count[2] = consumed_sync[2];
    assign consumed_count[1] = consumed_sync[2] ^ consumed_sync[1];
    assign consumed_count[0] = consumed_sync[2] ^ consumed_sync[1] ^ consumed_sync[0];
    assign consume_step = !flushing && (consumed_count != consumed_q);

    // Window size
    assign window_size = (line_pixels_q[11:8] != 4'd0) ? 9'd256 : {1'b0, line_pixels_q[7:0]};

    // Burst size: up to the page end, the window end or 16 beats
    assign page_len = (offset_q[7:4] == 4'hF) ? ~offset_q[3:0] : 4'hF;
    assign window_fits = (window_last_q[5:4] == 2'b00) && (window_last_q[3:0] <= page_len);
    assign page_beats = {1'b0, page_len} + 5'd1;
    assign page_pixels = rgb565 ? {1'b0, page_beats, 3'b000} : {2'b00, page_beats, 2'b00};
    assign offset_sum = {1'b0, offset_q} + {5'd0, burst_len_q} + 9'd1;

    // Issue conditions
    assign slot_ok = !window_first_q || ((issued_q - consumed_q) < 3'd4);

    // Line address one stride ahead
    // The sum is built over three cycles, a byte at a time for the stride and then the increment of the upper
    // bits. line_addr_q stays unchanged for at least five cycles after each load, so line_next_q is current
    // whenever a pipe reaches PIPE_LINE.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_low_sum_q <= '0;
        line_mid_sum_q <= '0;
        line_next_q <= '0;
        page_next_q <= '0;
      end else begin
        line_low_sum_q <= {1'b0, line_addr_q[7:0]} + {1'b0, mem_layers[p].stride[7:0]};
        line_mid_sum_q <= {1'b0, line_addr_q[15:8]} + {1'b0, mem_layers[p].stride[15:8]}
                          + {8'd0, line_low_sum_q[8]};
        line_next_q <= {line_addr_q[39:16] + {23'd0, line_mid_sum_q[8]}, line_mid_sum_q[7:0], line_low_sum_q[7:0]};
        page_next_q <= page_q + 28'd1;
      end
    end

    // Walk
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= PIPE_IDLE;
        page_q <= '0;
        offset_q <= '0;
        line_addr_q <= '0;
        lines_left_q <= '0;
        line_pixels_q <= '0;
        window_pixels_q <= '0;
        window_pixels_left_q <= '0;
        window_last_q <= '0;
        window_first_q <= 1'b0;
        burst_len_q <= '0;
        burst_pixels_q <= '0;
        burst_end_q <= 1'b0;
      end else if (flush_clear_q) begin
        state_q <= PIPE_IDLE;
        line_addr_q <= '0;
      end else if (frame_start) begin
        if (mem_layers[p].enable) begin
          state_q <= PIPE_WINDOW;
        end else begin
          state_q <= PIPE_IDLE;
        end
        line_addr_q <= mem_layers[p].base;
        page_q <= mem_layers[p].base[39:12];
        offset_q <= mem_layers[p].base[11:4];
        lines_left_q <= mem_layers[p].height - 12'd1;
        line_pixels_q <= mem_layers[p].width;
      end else begin
        case (state_q)
          PIPE_WINDOW: begin
            if (frame_abort) begin
              state_q <= PIPE_IDLE;
            end else begin
              state_q <= PIPE_BURST;
            end
            window_pixels_q <= window_size;
            window_pixels_left_q <= window_size;
            window_last_q <= rgb565 ? 6'((window_size - 9'd1) >> 3) : 6'((window_size - 9'd1) >> 2);
            window_first_q <= 1'b1;
            if (line_pixels_q[11:8] != 4'd0) begin
              line_pixels_q[11:8] <= line_pixels_q[11:8] - 4'd1;
            end else begin
              line_pixels_q <= '0;
            end
          end

          PIPE_BURST: begin
            burst_len_q <= window_fits ? window_last_q[3:0] : page_len;
            burst_end_q <= window_fits;
            burst_pixels_q <= window_fits ? window_pixels_left_q : page_pixels;
            state_q <= PIPE_READY;
          end

          PIPE_READY: begin
            if (grant[p]) begin
              state_q <= PIPE_UPDATE;
            end
          end

          PIPE_UPDATE: begin
            offset_q <= offset_sum[7:0];
            if (offset_sum[8]) begin
              page_q <= page_next_q;
            end
            window_last_q <= window_last_q - {2'b00, burst_len_q} - 6'd1;
            window_pixels_left_q <= window_pixels_left_q - burst_pixels_q;
            window_first_q <= 1'b0;
            if (!burst_end_q) begin
              state_q <= PIPE_BURST;
            end else if (frame_abort) begin
              state_q <= PIPE_IDLE;
            end else if (line_pixels_q != 12'd0) begin
              state_q <= PIPE_WINDOW;
            end else if (lines_left_q != 12'd0) begin
              state_q <= PIPE_LINE;
            end else begin
              state_q <= PIPE_IDLE;
            end
          end

          PIPE_LINE: begin
            if (frame_abort) begin
              state_q <= PIPE_IDLE;
            end else begin
              state_q <= PIPE_WINDOW;
            end
            line_addr_q <= line_next_q;
            page_q <= line_next_q[39:12];
            offset_q <= line_next_q[11:4];
            lines_left_q <= lines_left_q - 12'd1;
            line_pixels_q <= mem_layers[p].width;
          end

          default: begin
            state_q <= PIPE_IDLE;
          end
        endcase
      end
    end

    // Eligibility, one cycle behind the state it reads
    // A granted pipe is masked here, because its slot count changes only in its update cycle, and
    // so is a pipe that a clear or a frame start takes out of READY.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eligible_q <= 1'b0;
      end else begin
        eligible_q <= (state_q == PIPE_READY) && !grant[p] && !flush_clear_q && !frame_start && slot_ok;
      end
    end

    // Window and slot accounting
    assign granted_pixels = (state_q == PIPE_UPDATE) ? burst_pixels_q : 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_q <= '0;
        consumed_q <= '0;
        deadline_q <= '0;
        consume_pixels_q <= '0;
      end else if (flush_clear_q) begin
        issued_q <= '0;
        consumed_q <= '0;
        deadline_q <= '0;
        consume_pixels_q <= '0;
      end else begin
        if ((state_q == PIPE_UPDATE) && window_first_q) begin
          issued_q <= issued_q + 3'd1;
        end
        if (consume_step) begin
          consumed_q <= consumed_q + 3'd1;
          consume_pixels_q <= slot_pixels_q[consumed_q[1:0]];
        end else begin
          consume_pixels_q <= '0;
        end
        deadline_q <= deadline_q + {2'b00, granted_pixels} - {2'b00, consume_pixels_q};
      end
    end

    always_ff @(posedge clk) begin
      if ((state_q == PIPE_UPDATE) && window_first_q) begin
        slot_pixels_q[issued_q[1:0]] <= window_pixels_q;
      end
    end

    assign eligible[p] = eligible_q;
    assign pipe_busy[p] = state_q != PIPE_IDLE;
    assign pipe_unconsumed[p] = issued_q != consumed_q;
    assign burst_addr[p] = {page_q, offset_q, 4'h0};
    assign burst_len[p] = burst_len_q;
    assign burst_end[p] = burst_end_q;
    assign deadline[p] = deadline_q;
  end

  // Deadline order, registered
  // before_q (p < q) says that pipe p goes ahead of pipe q, which includes a tie.
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_order
    logic [NUM_PIPES-1:0] passes;

    for (genvar q = 0; q < NUM_PIPES; q++) begin : g_versus
      if (q > p) begin : g_later
        logic before_q;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            before_q <= 1'b1;
          end else begin
            before_q <= deadline[p] <= deadline[q];
          end
        end

        assign passes[q] = !eligible[q] || before_q;
      end else if (q < p) begin : g_earlier
        assign passes[q] = !eligible[q] || !g_order[q].g_versus[p].g_later.before_q;
      end else begin : g_self
        assign passes[q] = 1'b1;
      end
    end

    // Earliest deadline among eligible pipes
    assign wins[p] = eligible[p] && (passes == '1);
  end

  assign grant = (request_valid_q || stop_hold || flushing) ? '0 : wins;

  // Request register
  logic [ADDR_WIDTH-1:0] granted_addr;
  logic [3:0]            granted_len;
  logic [2:0]            granted_pipe;
  logic                  granted_end;

  always_comb begin
    granted_addr = '0;
    granted_len = '0;
    granted_pipe = '0;
    granted_end = 1'b0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      granted_addr = granted_addr | (grant[p] ? burst_addr[p] : '0);
      granted_len = granted_len | (grant[p] ? burst_len[p] : '0);
      granted_pipe = granted_pipe | (grant[p] ? 3'(p) : 3'd0);
      granted_end = granted_end | (grant[p] && burst_end[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_addr_q <= '0;
      request_len_q <= '0;
      request_pipe_q <= '0;
      request_end_q <= 1'b0;
    end else if (mem_flush) begin
      request_valid_q <= 1'b0;
    end else if (grant != '0) begin
      request_valid_q <= 1'b1;
      request_addr_q <= granted_addr;
      request_len_q <= granted_len;
      request_pipe_q <= granted_pipe;
      request_end_q <= granted_end;
    end else if (line_ar_valid && line_ar_ready) begin
      request_valid_q <= 1'b0;
    end
  end

  // A request that waits here while the stop drains is not outstanding yet, so it is held back.
  assign line_ar_valid = request_valid_q && !stop_hold && !mem_flush;
  assign line_ar_addr = request_addr_q;
  assign line_ar_len = request_len_q;
  assign line_ar_pipe = request_pipe_q;
  assign line_ar_window_end = request_end_q;

  // Drained: no walk, no request waiting and every issued window consumed by its pipe
  assign frame_drained = (pipe_busy == '0) && (pipe_unconsumed == '0) && !request_valid_q;

endmodule
