// Shadow, mem_clk and pixel copies of the layers, and the frame commit
// The list fetch writes the shadow and raises shadow_ready, and the shadow stays untouched until a commit
// takes it. At each frame edge the pixel side toggles frame_toggle and records in frame_commit whether it
// saw shadow_ready, loading its own copy one cycle later if so. The mem_clk side takes the synchronized
// toggle in RUN once the scheduler has issued the frame, and loads its copy only when frame_commit is set.
module lcs_layer_state
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  input  logic                   mem_clk,
  input  logic                   mem_rst_n,
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,

  // mem_clk side
  input  logic                   shadow_we,
  input  layer_t [NUM_PIPES-1:0] shadow_layers,
  input  display_t               shadow_display,
  input  logic                   mem_flush,
  input  logic                   mem_run,
  input  logic                   frame_busy,
  output logic                   shadow_ready,
  output logic                   frame_start,
  output logic [15:0]            frame_count,
  output logic                   late_list,
  output layer_t [NUM_PIPES-1:0] mem_layers,
  output display_t               mem_display,

  // gated pix_clk side
  input  logic                   vblank_rise,
  input  logic                   pix_run,
  input  logic                   pix_start,
  output layer_t [NUM_PIPES-1:0] pix_layers,
  output display_t               pix_display,
  output logic [NUM_PIPES-1:0]   pix_frame_start
);

  // mem_clk side
  layer_t [NUM_PIPES-1:0] shadow_q;
  display_t               shadow_display_q;
  logic                   shadow_ready_q;
  layer_t [NUM_PIPES-1:0] mem_layers_q;
  display_t               mem_display_q;
  logic                   toggle_sync;
  logic [1:0]             toggle_delay_q;
  logic                   toggle_seen;
  logic                   toggle_taken_q;
  logic                   take;
  logic [NUM_PIPES-1:0]   commit_load_q;
  logic                   display_load_q;
  logic                   start_delay_q;
  logic                   frame_start_q;
  logic                   late_list_q;
  logic [15:0]            frame_count_q;

  // gated pix_clk side
  logic                   ready_sync;
  logic                   frame_edge;
  logic                   frame_toggle_q;
  logic                   frame_commit_q;
  logic [NUM_PIPES-1:0]   pix_load_q;
  logic                   pix_display_load_q;
  logic [NUM_PIPES-1:0]   pix_frame_start_q;
  layer_t [NUM_PIPES-1:0] pix_layers_q;
  display_t               pix_display_q;

  // Shadow
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      shadow_q <= '0;
      shadow_display_q <= '0;
    end else if (shadow_we) begin
      shadow_q <= shadow_layers;
      shadow_display_q <= shadow_display;
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      shadow_ready_q <= 1'b0;
    end else if (shadow_we) begin
      shadow_ready_q <= 1'b1;
    end else if (display_load_q) begin
      shadow_ready_q <= 1'b0;
    end
  end

  // Frame toggle from the pixel side
  // Two flops after the synchronizer make a toggle flipped by a pixel domain reset arrive after the
  // handshake has left RUN, so that flip is copied below and never taken as a frame.
  lcs_sync u_toggle_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (frame_toggle_q),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      toggle_delay_q <= 2'b00;
    end else begin
      toggle_delay_q <= {toggle_delay_q[0], toggle_sync};
    end
  end

  assign toggle_seen = toggle_delay_q[1];
  assign take = mem_run && !frame_busy && !start_delay_q && !frame_start_q && (toggle_seen != toggle_taken_q);

  // Take
  // frame_commit_q changes only with the toggle, so it is stable whenever the toggle is seen here.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      toggle_taken_q <= 1'b0;
      start_delay_q <= 1'b0;
      frame_start_q <= 1'b0;
      late_list_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      if (mem_flush || take) begin
        toggle_taken_q <= toggle_seen;
      end
      start_delay_q <= take;
      frame_start_q <= start_delay_q;
      late_list_q <= take && !frame_commit_q;
      if (take) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

  // Commit enables
  // Each copy of the load enable drives one pipe's layer, and keep stops synthesis from merging the copies
  // back into a single flop that loads every layer.
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_commit_load
    (* keep *)
    always_ff @(posedge mem_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) begin
        commit_load_q[p] <= 1'b0;
      end else begin
        commit_load_q[p] <= take && frame_commit_q;
      end
    end
  end

  (* keep *)
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      display_load_q <= 1'b0;
    end else begin
      display_load_q <= take && frame_commit_q;
    end
  end

  // mem_clk copy
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_mem_copy
    always_ff @(posedge mem_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) begin
        mem_layers_q[p] <= '0;
      end else if (mem_flush) begin
        mem_layers_q[p].enable <= 1'b0;
      end else if (commit_load_q[p]) begin
        mem_layers_q[p] <= shadow_q[p];
      end
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_display_q <= '0;
    end else if (display_load_q) begin
      mem_display_q <= shadow_display_q;
    end
  end

  assign shadow_ready = shadow_ready_q;
  assign frame_start = frame_start_q;
  assign frame_count = frame_count_q;
  assign late_list = late_list_q;
  assign mem_layers = mem_layers_q;
  assign mem_display = mem_display_q;

  // Frame edge on the pixel side
  lcs_sync u_ready_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .async_in (shadow_ready_q),
    .sync_out (ready_sync)
  );

  assign frame_edge = vblank_rise && pix_run;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_toggle_q <= 1'b0;
      frame_commit_q <= 1'b0;
    end else if (frame_edge) begin
      frame_toggle_q <= !frame_toggle_q;
      frame_commit_q <= ready_sync;
    end
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pix_load
    (* keep *)
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        pix_load_q[p] <= 1'b0;
        pix_frame_start_q[p] <= 1'b0;
      end else begin
        pix_load_q[p] <= frame_edge && ready_sync;
        pix_frame_start_q[p] <= frame_edge;
      end
    end
  end

  (* keep *)
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_display_load_q <= 1'b0;
    end else begin
      pix_display_load_q <= frame_edge && ready_sync;
    end
  end

  // Pixel copy
  // The shadow is stable while the synchronized shadow_ready is high, and mem_display is stable in HOLD,
  // when pix_start comes. The display size also loads at a commit, because after a mem_clk reset the first
  // committed list is the only source of the width.
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pix_copy
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        pix_layers_q[p] <= '0;
      end else if (pix_load_q[p]) begin
        pix_layers_q[p] <= shadow_q[p];
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_display_q <= '0;
    end else if (pix_start) begin
      pix_display_q <= mem_display_q;
    end else if (pix_display_load_q) begin
      pix_display_q <= shadow_display_q;
    end
  end

  assign pix_layers = pix_layers_q;
  assign pix_display = pix_display_q;
  assign pix_frame_start = pix_frame_start_q;

endmodule
