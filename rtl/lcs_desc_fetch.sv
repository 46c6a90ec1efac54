// Layer list fetch and range check
// One burst of two beats per entry is read from LIST_BASE with ID 1 and kept raw until the last beat. The range
// check then runs in three registered steps against the display size taken at the last beat, and the checked
// layers are written to the shadow in a single cycle, indexed by Z. A list with any failed beat is dropped, and
// so is a list whose read overlaps a reset of the cfg_clk domain; a read that such a reset may have overlapped
// when it took LIST_BASE is dropped before its address leaves.
module lcs_desc_fetch
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // cfg_clk domain reset port and settings
  input  logic                   cfg_rst_n,
  input  logic                   cfg_enable,
  input  logic [ADDR_WIDTH-1:8]  cfg_list_base,
  input  display_t               cfg_display,

  input  logic                   shadow_ready,
  input  logic                   frame_start,
  input  logic                   stop_hold,

  output logic                   desc_ar_valid,
  input  logic                   desc_ar_ready,
  output logic [ADDR_WIDTH-1:0]  desc_ar_addr,
  output logic [7:0]             desc_ar_len,
  input  logic                   desc_r_valid,
  // Reserved list bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           desc_r_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             desc_r_resp,
  input  logic                   desc_r_last,

  output logic                   shadow_we,
  output layer_t [NUM_PIPES-1:0] shadow_layers,
  output display_t               shadow_display,

  output logic                   list_busy,
  output logic [NUM_PIPES-1:0]   range_error,
  output logic                   list_read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int unsigned BEATS = 2 * NUM_PIPES;

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_HOLD,
    LIST_ADDR,
    LIST_DATA,
    LIST_SUM,
    LIST_RANGE,
    LIST_ZORDER,
    LIST_WRITE
  } list_state_t;

  list_state_t                  state_q;
  logic                         pending_q;
  logic                         ar_valid_q;
  logic [ADDR_WIDTH-1:0]        ar_addr_q;
  logic [1:0]                   hold_count_q;
  logic                         send;
  logic [BEATS-1:0]             beat_select_q;
  logic                         resp_error_q;
  logic                         read_error_q;
  display_t                     display_q;

  layer_t [NUM_PIPES-1:0]       entry_q;
  logic [NUM_PIPES-1:0][2:0]    zorder_q;
  logic [NUM_PIPES-1:0][12:0]   x_end_q;
  logic [NUM_PIPES-1:0][12:0]   y_end_q;
  logic [NUM_PIPES-1:0]         stride_ok_q;
  logic [NUM_PIPES-1:0]         in_range_q;
  logic [NUM_PIPES-1:0]         valid_q;
  logic [NUM_PIPES-1:0]         range_error_q;

  logic                         enable;
  logic                         cfg_running;
  logic                         dropped_q;
  logic                         start;
  logic                         beat_error;
  logic [NUM_PIPES-1:0]         duplicate;

  // Settings from cfg_clk
  // The settings are timed from cfg_clk, but cfg_rst_n clears them at any time. ENABLE is synchronized so that
  // every flop of the start sees one value, and a read that overlaps the synchronized cfg_rst_n is dropped,
  // since LIST_BASE or DISP_SIZE may have been taken as they cleared. A value taken as it cleared is also
  // taken as it changes, so it may be metastable: the address waits in LIST_HOLD until the synchronizer has
  // had its cycles after the take, and only then leaves, or the read is dropped before the port.
  lcs_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_enable),
    .sync_out (enable)
  );

  // The port itself is synchronized. It arrives no later than the clear of the settings, which passes the cfg_clk
  // reset synchronizer first, and a level that rises before they are released starts nothing, since ENABLE is 0.
  lcs_sync u_cfg_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_rst_n),
    .sync_out (cfg_running)
  );

  // Read request
  // A read that starts with frame_start is the new frame's read.
  assign start = (state_q == LIST_IDLE) && enable && cfg_running && !shadow_ready && !stop_hold && pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
    end else if (start) begin
      pending_q <= 1'b0;
    end else if (frame_start) begin
      pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (start) begin
      dropped_q <= 1'b0;
    end else if (list_busy && !cfg_running) begin
      dropped_q <= 1'b1;
    end
  end

  // A cfg_rst_n that clears LIST_BASE as the start takes it has reached the synchronizer within one cycle (the
  // SDC bounds that path), so cfg_running is low by the third edge after the take. The address is sent on the
  // fourth edge only if cfg_running is still high and the read has not been dropped.
  assign send = (state_q == LIST_HOLD) && (hold_count_q == 2'd3) && cfg_running && !dropped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_addr_q <= '0;
    end else if (start) begin
      ar_addr_q <= {cfg_list_base, 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (send) begin
      ar_valid_q <= 1'b1;
    end else if (desc_ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  assign desc_ar_valid = ar_valid_q;
  assign desc_ar_addr = ar_addr_q;
  assign desc_ar_len = 8'(BEATS - 1);

  // Sequence
  assign beat_error = desc_r_resp != RESP_OKAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= LIST_IDLE;
      hold_count_q <= '0;
      beat_select_q <= '0;
      resp_error_q <= 1'b0;
      read_error_q <= 1'b0;
      display_q <= '0;
    end else begin
      read_error_q <= 1'b0;
      case (state_q)
        LIST_IDLE: begin
          hold_count_q <= '0;
          if (start) begin
            state_q <= LIST_HOLD;
          end
        end

        LIST_HOLD: begin
          hold_count_q <= hold_count_q + 2'd1;
          if (hold_count_q == 2'd3) begin
            state_q <= send ? LIST_ADDR : LIST_IDLE;
          end
        end

        LIST_ADDR: begin
          beat_select_q <= BEATS'(1);
          resp_error_q <= 1'b0;
          if (desc_ar_ready) begin
            state_q <= LIST_DATA;
          end
        end

        LIST_DATA: begin
          if (desc_r_valid) begin
            beat_select_q <= beat_select_q << 1;
            resp_error_q <= resp_error_q || beat_error;
            if (desc_r_last) begin
              display_q <= cfg_display;
              if (resp_error_q || beat_error) begin
                read_error_q <= cfg_running && !dropped_q;
                state_q <= LIST_IDLE;
              end else begin
                state_q <= LIST_SUM;
              end
            end
          end
        end

        LIST_SUM: begin
          state_q <= LIST_RANGE;
        end

        LIST_RANGE: begin
          state_q <= LIST_ZORDER;
        end

        LIST_ZORDER: begin
          state_q <= LIST_WRITE;
        end

        default: begin
          state_q <= LIST_IDLE;
        end
      endcase
    end
  end

  // Entry capture
  // Beat 2i carries base, stride and the control word of entry i, beat 2i+1 its position and size. A one-hot
  // beat select keeps the write enables of the entry flops one gate from desc_r_valid.
  for (genvar i = 0; i < NUM_PIPES; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
        zorder_q[i] <= '0;
      end else if ((state_q == LIST_DATA) && desc_r_valid) begin
        if (beat_select_q[2*i]) begin
          entry_q[i].base <= desc_r_data[39:0];
          entry_q[i].stride <= desc_r_data[79:64];
          entry_q[i].enable <= desc_r_data[96];
          entry_q[i].format <= desc_r_data[97];
          entry_q[i].alpha <= desc_r_data[111:104];
          zorder_q[i] <= desc_r_data[114:112];
        end
        if (beat_select_q[2*i+1]) begin
          entry_q[i].xpos <= desc_r_data[11:0];
          entry_q[i].ypos <= desc_r_data[27:16];
          entry_q[i].width <= desc_r_data[43:32];
          entry_q[i].height <= desc_r_data[59:48];
        end
      end
    end
  end

  // Range check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_end_q <= '0;
      y_end_q <= '0;
      stride_ok_q <= '0;
      in_range_q <= '0;
      valid_q <= '0;
      range_error_q <= '0;
    end else begin
      for (int i = 0; i < NUM_PIPES; i++) begin
        if (state_q == LIST_SUM) begin
          x_end_q[i] <= {1'b0, entry_q[i].xpos} + {1'b0, entry_q[i].width};
          y_end_q[i] <= {1'b0, entry_q[i].ypos} + {1'b0, entry_q[i].height};
          if (entry_q[i].format == FORMAT_RGB565) begin
            stride_ok_q[i] <= entry_q[i].stride >= {3'b000, entry_q[i].width, 1'b0};
          end else begin
            stride_ok_q[i] <= entry_q[i].stride >= {2'b00, entry_q[i].width, 2'b00};
          end
        end
        if (state_q == LIST_RANGE) begin
          in_range_q[i] <= entry_q[i].enable
                           && (entry_q[i].width != '0)
                           && (entry_q[i].height != '0)
                           && (x_end_q[i] <= {1'b0, display_q.width})
                           && (y_end_q[i] <= {1'b0, display_q.height})
                           && (entry_q[i].base[3:0] == 4'h0)
                           && (entry_q[i].stride[3:0] == 4'h0)
                           && stride_ok_q[i]
                           && ({1'b0, zorder_q[i]} < 4'(NUM_PIPES));
        end
        if (state_q == LIST_ZORDER) begin
          valid_q[i] <= in_range_q[i] && !duplicate[i];
          range_error_q[i] <= entry_q[i].enable && !(in_range_q[i] && !duplicate[i]);
        end
      end
    end
  end

  // Two entries that pass the other checks with one Z both fail.
  always_comb begin
    for (int i = 0; i < NUM_PIPES; i++) begin
      duplicate[i] = 1'b0;
      for (int j = 0; j < NUM_PIPES; j++) begin
        if (j != i) begin
          duplicate[i] = duplicate[i] || (in_range_q[j] && (zorder_q[j] == zorder_q[i]));
        end
      end
    end
  end

  // Shadow write, layers indexed by Z
  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      shadow_layers[p] = '0;
      for (int i = 0; i < NUM_PIPES; i++) begin
        if (valid_q[i] && (zorder_q[i] == 3'(p))) begin
          shadow_layers[p] = shadow_layers[p] | entry_q[i];
        end
      end
    end
  end

  // A cfg_rst_n that clears DISP_SIZE as the last beat takes it has reached the synchronizer within one cycle
  // (the SDC bounds that path), so cfg_running is low by the third edge after the last beat. The shadow is written
  // on the fourth, so that list is always dropped.
  assign shadow_we = (state_q == LIST_WRITE) && cfg_running && !dropped_q;
  assign shadow_display = display_q;
  assign range_error = range_error_q;
  assign list_read_error = read_error_q;
  assign list_busy = state_q != LIST_IDLE;

endmodule
