// Pixel output of one pipe
// At each active line start the pipe issues display_width pixels in order, reading the ring for the pixels
// that its layer covers and sending 0 with coverage 0 for the rest. Issued pixels pass a fixed pipeline
// (SRAM read, capture, expansion with partial alpha products, their sum) and the alpha rounding into an
// output queue whose head is the port register. The SRAM read cannot stall, so the issue is limited by a
// credit count of everything in flight or queued, and blend_ready reaches only the queue and counter flops.
module lcs_pixel_out
  import lcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   line_start,
  input  logic [COORD_WIDTH-1:0] line_y,
  input  logic                   vblank_rise,
  input  logic                   layer_enable,
  input  logic                   layer_format,
  input  logic [7:0]             layer_alpha,
  input  logic [COORD_WIDTH-1:0] layer_xpos,
  input  logic [COORD_WIDTH-1:0] layer_ypos,
  input  logic [COORD_WIDTH-1:0] layer_width,
  input  logic [COORD_WIDTH-1:0] layer_height,
  input  logic [COORD_WIDTH-1:0] display_width,

  // ring state and reads
  input  logic [1:0]             read_slot,
  input  logic                   slot_filled,
  input  logic [COORD_WIDTH-1:0] sequence_line,
  input  logic                   frame_pending,
  output logic                   window_done,
  output logic                   goal_load,
  output logic [COORD_WIDTH-1:0] goal_line,
  output logic                   read_request,
  output logic [9:0]             read_request_address,
  input  logic [31:0]            read_data,

  // blender stream
  input  logic                   blend_ready,
  output logic                   blend_valid,
  output logic [32:0]            blend_pixel,

  output logic                   overrun_toggle,
  output logic                   underrun_toggle
);

  // Output register plus eight queue entries, where one pixel per cycle needs a capacity of seven
  localparam int unsigned QUEUE_DEPTH = 8;
  localparam logic [3:0] CAPACITY = 4'd9;

  logic                   frame_top;
  logic                   frame_top_q;
  logic [COORD_WIDTH-1:0] rows_above;
  logic [COORD_WIDTH-1:0] rows_left;
  logic [COORD_WIDTH-1:0] layer_row;
  logic                   next_covered;
  logic                   next_match;
  logic                   xpos_zero;
  logic                   width_one;
  logic                   display_nonzero;

  logic [COORD_WIDTH-1:0] issue_left;
  logic [COORD_WIDTH-1:0] gap_left;
  logic [COORD_WIDTH-1:0] layer_left;
  logic [7:0]             window_pixel;
  logic [COORD_WIDTH-1:0] layer_line;
  logic                   underrun_seen;
  logic                   issue_more;
  logic                   gap_done;
  logic                   layer_more;
  logic                   layer_last;
  logic                   window_full;
  logic                   sequence_match;
  logic [COORD_WIDTH-1:0] deliver_left;
  logic [3:0]             credit;
  logic [3:0]             credit_next;
  logic                   credit_full;

  logic                   line_end;
  logic [COORD_WIDTH-1:0] issue_left_now;
  logic [COORD_WIDTH-1:0] gap_left_now;
  logic [COORD_WIDTH-1:0] layer_left_now;
  logic [7:0]             window_pixel_now;
  logic [COORD_WIDTH-1:0] layer_line_now;
  logic                   underrun_seen_now;
  logic                   issue_more_now;
  logic                   gap_done_now;
  logic                   layer_more_now;
  logic                   layer_last_now;
  logic                   window_full_now;
  logic                   sequence_match_now;
  logic                   layer_issue;
  logic                   pixel_due;
  logic                   pixel_covered;
  logic                   window_ready;
  logic                   window_last;
  logic                   issue;
  logic                   underrun_event;
  logic                   transfer;
  logic                   last_transfer;
  logic                   overrun_event;
  logic                   rgb565;

  logic       s1_valid;
  logic       s1_covered;
  logic       s1_half;
  logic       s2_valid;
  logic       s2_covered;
  logic       s2_half;
  logic       s3_valid;
  logic       s3_covered;
  logic       s3_half;
  logic       s4_valid;
  logic       s4_covered;
  logic [7:0] s4_red;
  logic [7:0] s4_green;
  logic [7:0] s4_blue;
  logic [9:0]  s4_partial [4];
  logic        s5_valid;
  logic [40:0] s5_pixel;
  logic [32:0] final_pixel;

  logic [15:0] pixel_565;
  logic [7:0]  source_red;
  logic [7:0]  source_green;
  logic [7:0]  source_blue;
  logic [7:0]  source_alpha;
  logic [15:0] alpha_sum;
  logic        alpha_carry;
  logic [7:0]  alpha_out;

  logic [32:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        output_free;
  logic        load_from_queue;
  logic        load_from_stage;
  logic        queue_push;

  assign rgb565 = layer_format == FORMAT_RGB565;

  // Rows of the layer, counted by line starts
  // The counters are loaded in vertical blank (line_y still 0 before the first line start) and step at each
  // active line start, so the line that starts next is covered when no row is left above the layer and
  // some layer row is left. layer_row is then its layer line, and the number of layer lines started.
  assign frame_top = frame_top_q && !line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_above <= '0;
      rows_left <= '0;
      layer_row <= '0;
    end else if (frame_top) begin
      rows_above <= layer_ypos;
      rows_left <= layer_enable ? layer_height : '0;
      layer_row <= '0;
    end else if (line_start) begin
      if (rows_above != '0) begin
        rows_above <= rows_above - 1'b1;
      end else if (rows_left != '0) begin
        rows_left <= rows_left - 1'b1;
        layer_row <= layer_row + 1'b1;
      end
    end
  end

  // Flags for the next line start, one cycle behind their sources
  // The layer and the row counters are stable long before a line start. next_match may miss a discard made
  // in the very last cycle before it, which delays the first read by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_top_q <= 1'b0;
      next_covered <= 1'b0;
      next_match <= 1'b0;
      xpos_zero <= 1'b0;
      width_one <= 1'b0;
      display_nonzero <= 1'b0;
    end else begin
      frame_top_q <= (line_y == '0) && !line_start;
      next_covered <= (rows_above == '0) && (rows_left != '0);
      next_match <= sequence_line == layer_row;
      xpos_zero <= layer_xpos == '0;
      width_one <= layer_width == 12'd1;
      display_nonzero <= display_width != '0;
    end
  end

  // The pipe drops what is left of older lines up to this line's first window
  assign goal_load = line_start;
  assign goal_line = layer_row;

  // Line state, taken fresh in the cycle of a line start
  // A line start or the frame edge ends the line, and whatever it has not delivered is dropped. Every
  // counter has its compares kept as flags beside it, so the issue decision reads flops only.
  assign line_end = line_start || vblank_rise;

  always_comb begin
    if (line_start) begin
      issue_left_now = display_width;
      gap_left_now = layer_xpos;
      layer_left_now = next_covered ? layer_width : '0;
      window_pixel_now = '0;
      layer_line_now = layer_row;
      issue_more_now = display_nonzero;
      gap_done_now = xpos_zero;
      layer_more_now = next_covered;
      layer_last_now = next_covered && width_one;
      window_full_now = 1'b0;
      sequence_match_now = next_match;
      underrun_seen_now = 1'b0;
    end else begin
      issue_left_now = issue_left;
      gap_left_now = gap_left;
      layer_left_now = layer_left;
      window_pixel_now = window_pixel;
      layer_line_now = layer_line;
      issue_more_now = issue_more && !vblank_rise;
      gap_done_now = gap_done;
      layer_more_now = layer_more;
      layer_last_now = layer_last;
      window_full_now = window_full;
      sequence_match_now = sequence_match;
      underrun_seen_now = underrun_seen;
    end
  end

  // Issue
  // sequence_match trails sequence_line by a cycle. After a discard that only delays the read by a cycle,
  // and after the last window of a line no layer pixel is left to read.
  assign pixel_due = issue_more_now && (line_end || !credit_full);
  assign pixel_covered = gap_done_now && layer_more_now;
  assign window_ready = slot_filled && !frame_pending && sequence_match_now;
  assign issue = pixel_due && (!pixel_covered || window_ready);
  assign layer_issue = issue && pixel_covered;
  assign underrun_event = pixel_due && pixel_covered && !window_ready;
  assign window_last = window_full_now || layer_last_now;
  assign window_done = layer_issue && window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= '0;
      gap_left <= '0;
      layer_left <= '0;
      window_pixel <= '0;
      layer_line <= '0;
      issue_more <= 1'b0;
      gap_done <= 1'b0;
      layer_more <= 1'b0;
      layer_last <= 1'b0;
      window_full <= 1'b0;
      sequence_match <= 1'b0;
      underrun_seen <= 1'b0;
      underrun_toggle <= 1'b0;
    end else begin
      if (issue) begin
        issue_left <= issue_left_now - 1'b1;
        issue_more <= issue_left_now != 12'd1;
      end else begin
        issue_left <= issue_left_now;
        issue_more <= issue_more_now;
      end

      if (issue && !gap_done_now) begin
        gap_left <= gap_left_now - 1'b1;
        gap_done <= gap_left_now == 12'd1;
      end else begin
        gap_left <= gap_left_now;
        gap_done <= gap_done_now;
      end

      if (layer_issue) begin
        layer_left <= layer_left_now - 1'b1;
        layer_more <= !layer_last_now;
        layer_last <= layer_left_now == 12'd2;
        window_pixel <= window_last ? 8'd0 : window_pixel_now + 8'd1;
        window_full <= !window_last && (window_pixel_now == 8'hFE);
      end else begin
        layer_left <= layer_left_now;
        layer_more <= layer_more_now;
        layer_last <= layer_last_now;
        window_pixel <= window_pixel_now;
        window_full <= window_full_now;
      end

      layer_line <= layer_line_now;
      sequence_match <= sequence_line == layer_line_now;
      underrun_seen <= underrun_seen_now || underrun_event;
      if (underrun_event && !underrun_seen_now) begin
        underrun_toggle <= !underrun_toggle;
      end
    end
  end

  // Stage 1: ring read
  // The read address is registered in each SRAM wrapper, next to its macro.
  assign read_request = layer_issue;
  assign read_request_address = rgb565 ? {read_slot, 1'b0, window_pixel_now[7:1]} : {read_slot, window_pixel_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_covered <= 1'b0;
      s1_half <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_covered <= pixel_covered;
      s1_half <= window_pixel_now[0];
    end
  end

  // Stages 2 and 3: SRAM access and capture in the line buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_covered <= 1'b0;
      s2_half <= 1'b0;
      s3_valid <= 1'b0;
      s3_covered <= 1'b0;
      s3_half <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !line_end;
      s2_covered <= s1_covered;
      s2_half <= s1_half;
      s3_valid <= s2_valid && !line_end;
      s3_covered <= s2_covered;
      s3_half <= s2_half;
    end
  end

  // Stage 4: format expansion and four partial alpha products of two plane alpha bits each
  // An RGB565 pixel takes a source alpha of 255, which the rounding below maps back to the plane alpha.
  assign pixel_565 = s3_half ? read_data[31:16] : read_data[15:0];

  always_comb begin
    if (!s3_covered) begin
      source_alpha = 8'd0;
      source_red = 8'd0;
      source_green = 8'd0;
      source_blue = 8'd0;
    end else if (rgb565) begin
      source_alpha = 8'hFF;
      source_red = {pixel_565[15:11], pixel_565[15:13]};
      source_green = {pixel_565[10:5], pixel_565[10:9]};
      source_blue = {pixel_565[4:0], pixel_565[4:2]};
    end else begin
      source_alpha = read_data[31:24];
      source_red = read_data[23:16];
      source_green = read_data[15:8];
      source_blue = read_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_covered <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !line_end;
      s4_covered <= s3_covered;
    end
  end

  always_ff @(posedge clk) begin
    s4_red <= source_red;
    s4_green <= source_green;
    s4_blue <= source_blue;
    for (int k = 0; k < 4; k++) begin
      s4_partial[k] <= {2'b00, source_alpha & {8{layer_alpha[2*k]}}}
                     + {1'b0, source_alpha & {8{layer_alpha[2*k+1]}}, 1'b0};
    end
  end

  // Stage 5: t = A * PA + 128
  assign alpha_sum = {6'd0, s4_partial[0]} + {4'd0, s4_partial[1], 2'd0} + {2'd0, s4_partial[2], 4'd0}
                   + {s4_partial[3], 6'd0} + 16'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !line_end;
    end
  end

  always_ff @(posedge clk) begin
    s5_pixel <= {s4_covered, alpha_sum, s4_red, s4_green, s4_blue};
  end

  // Alpha rounding, A' = (t + (t >> 8)) >> 8, on the way into the queue
  // The sum t + (t >> 8) carries into bit 8 exactly when t[7:0] + t[15:8] > 255, so A' = t[15:8] + carry.
  assign alpha_carry = s5_pixel[31:24] > ~s5_pixel[39:32];
  assign alpha_out = s5_pixel[39:32] + {7'd0, alpha_carry};
  assign final_pixel = {s5_pixel[40], alpha_out, s5_pixel[23:0]};

  // Output queue and port register
  assign transfer = blend_valid && blend_ready;
  assign output_free = !blend_valid || transfer;
  assign load_from_queue = output_free && (queue_count != 4'd0);
  assign load_from_stage = output_free && (queue_count == 4'd0) && s5_valid;
  assign queue_push = s5_valid && !load_from_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      blend_valid <= 1'b0;
      blend_pixel <= '0;
    end else if (line_end) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      blend_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (load_from_queue) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, load_from_queue};
      if (load_from_queue) begin
        blend_valid <= 1'b1;
        blend_pixel <= queue_data[queue_read];
      end else if (load_from_stage) begin
        blend_valid <= 1'b1;
        blend_pixel <= final_pixel;
      end else if (transfer) begin
        blend_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_push && (queue_write == 3'(i))) begin
        queue_data[i] <= final_pixel;
      end
    end
  end

  // Credits: pixels issued and not yet accepted at the port
  assign credit_next = line_end ? {3'd0, issue} : credit + {3'd0, issue} - {3'd0, transfer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      credit_full <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_full <= credit_next >= CAPACITY;
    end
  end

  // Delivery count and overrun
  assign last_transfer = transfer && (deliver_left == 12'd1);
  assign overrun_event = line_end && (deliver_left != '0) && !last_transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_left <= '0;
      overrun_toggle <= 1'b0;
    end else begin
      if (line_start) begin
        deliver_left <= display_width;
      end else if (vblank_rise) begin
        deliver_left <= '0;
      end else if (transfer) begin
        deliver_left <= deliver_left - 1'b1;
      end
      if (overrun_event) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

endmodule
