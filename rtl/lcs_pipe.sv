// Pixel pipe: ring fill from the return FIFO, ring bookkeeping, line buffer and pixel output
// Beats from the return FIFO fill the window slots of the ring in order, two words per cycle, and a slot is
// marked filled once the last beat of its window is written. The read side follows the window sequence of
// the frame (layer line, window in line). Windows that the pixel output will not read, the rest of a
// dropped line or every window after a frame edge until the launch of the new frame's reads, are
// discarded one at a time once they are filled, so the consumed count sent to the scheduler steps by one.
module lcs_pipe
  import lcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // return FIFO read half
  input  logic                   fifo_rd_valid,
  input  logic [127:0]           fifo_rd_data,
  input  logic                   fifo_rd_window_end,
  output logic                   fifo_rd_pop,

  // raster and layer
  input  logic                   line_start,
  input  logic [COORD_WIDTH-1:0] line_y,
  input  logic                   vblank_rise,
  input  logic                   pix_frame_start,
  input  logic                   pix_frame_launch,
  input  logic                   layer_enable,
  input  logic                   layer_format,
  input  logic [7:0]             layer_alpha,
  input  logic [COORD_WIDTH-1:0] layer_xpos,
  input  logic [COORD_WIDTH-1:0] layer_ypos,
  input  logic [COORD_WIDTH-1:0] layer_width,
  input  logic [COORD_WIDTH-1:0] layer_height,
  input  logic [COORD_WIDTH-1:0] display_width,

  // blender stream
  input  logic                   blend_ready,
  output logic                   blend_valid,
  output logic [32:0]            blend_pixel,

  output logic [2:0]             consumed_gray,
  output logic                   overrun_toggle,
  output logic                   underrun_toggle
);

  logic [3:0]  slot_filled;
  logic        write_half;
  logic [5:0]  write_beat;
  logic [1:0]  write_slot;
  logic        write_go;
  logic [63:0] write_data;

  logic [1:0]             read_slot;
  logic [COORD_WIDTH-1:0] sequence_line;
  logic [3:0]             sequence_window;
  logic [3:0]             sequence_window_last;
  logic [COORD_WIDTH-1:0] goal;
  logic                   frame_pending;
  logic [2:0]             consumed_count;
  logic [2:0]             consumed_next;
  logic                   behind;
  logic                   advance_last;
  logic                   discard;
  logic                   advance;

  logic                   window_done;
  logic                   goal_load;
  logic [COORD_WIDTH-1:0] goal_line;
  logic                   read_request;
  logic [9:0]             read_request_address;
  logic [31:0]            read_data;

  // Ring fill, one word pair per cycle
  assign write_go = fifo_rd_valid && !slot_filled[write_slot];
  assign fifo_rd_pop = write_go && write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_beat <= '0;
      write_slot <= '0;
    end else begin
      if (write_go) begin
        write_half <= !write_half;
      end
      if (fifo_rd_pop) begin
        if (fifo_rd_window_end) begin
          write_beat <= '0;
          write_slot <= write_slot + 2'd1;
        end else begin
          write_beat <= write_beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      write_data <= write_half ? fifo_rd_data[127:64] : fifo_rd_data[63:0];
    end
  end

  // Window sequence
  // A window is discarded while the sequence is behind the goal, which is the first window of the line being
  // shown, and every window is discarded from a frame edge until the launch of the new frame's reads. The
  // mem_clk side launches only once every window issued before has been consumed, so the launch finds the
  // ring empty and the sequence restarts with the sizes of the pixel copy. The compares are registered, so
  // no window is discarded in the cycle after the sequence has moved, when they are one step old.
  assign discard = slot_filled[read_slot] && behind && !advance_last;
  assign advance = window_done || discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= 1'b0;
      advance_last <= 1'b0;
    end else begin
      behind <= frame_pending || (sequence_line < goal);
      advance_last <= advance || pix_frame_launch || pix_frame_start || goal_load;
    end
  end

  // Slots, sequence and consumed count
  assign consumed_next = consumed_count + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filled <= '0;
      read_slot <= '0;
      sequence_line <= '0;
      sequence_window <= '0;
      sequence_window_last <= '0;
      goal <= '0;
      frame_pending <= 1'b0;
      consumed_count <= '0;
      consumed_gray <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fifo_rd_pop && fifo_rd_window_end && (write_slot == 2'(s))) begin
          slot_filled[s] <= 1'b1;
        end else if (advance && (read_slot == 2'(s))) begin
          slot_filled[s] <= 1'b0;
        end
      end

      if (advance) begin
        read_slot <= read_slot + 2'd1;
        consumed_count <= consumed_next;
        consumed_gray <= consumed_next ^ (consumed_next >> 1);
        if (sequence_window == sequence_window_last) begin
          sequence_window <= '0;
          sequence_line <= sequence_line + 1'b1;
        end else begin
          sequence_window <= sequence_window + 4'd1;
        end
      end else if (pix_frame_launch) begin
        sequence_line <= '0;
        sequence_window <= '0;
        sequence_window_last <= 4'((layer_width - 1'b1) >> 8);
      end

      if (pix_frame_start) begin
        frame_pending <= 1'b1;
      end else if (pix_frame_launch) begin
        frame_pending <= 1'b0;
      end

      if (pix_frame_start) begin
        goal <= '0;
      end else if (goal_load) begin
        goal <= goal_line;
      end
    end
  end

  lcs_line_buffer u_line_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_request         (write_go),
    .write_request_address ({write_slot, write_beat, write_half}),
    .write_data            (write_data),
    .read_request          (read_request),
    .read_request_address  (read_request_address),
    .read_data             (read_data)
  );

  lcs_pixel_out u_pixel_out (
    .clk                  (clk),
    .rst_n                (rst_n),
    .line_start           (line_start),
    .line_y               (line_y),
    .vblank_rise          (vblank_rise),
    .layer_enable         (layer_enable),
    .layer_format         (layer_format),
    .layer_alpha          (layer_alpha),
    .layer_xpos           (layer_xpos),
    .layer_ypos           (layer_ypos),
    .layer_width          (layer_width),
    .layer_height         (layer_height),
    .display_width        (display_width),
    .read_slot            (read_slot),
    .slot_filled          (slot_filled[read_slot]),
    .sequence_line        (sequence_line),
    .frame_pending        (frame_pending),
    .window_done          (window_done),
    .goal_load            (goal_load),
    .goal_line            (goal_line),
    .read_request         (read_request),
    .read_request_address (read_request_address),
    .read_data            (read_data),
    .blend_ready          (blend_ready),
    .blend_valid          (blend_valid),
    .blend_pixel          (blend_pixel),
    .overrun_toggle       (overrun_toggle),
    .underrun_toggle      (underrun_toggle)
  );

endmodule
