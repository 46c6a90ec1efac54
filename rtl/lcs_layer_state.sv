// Shadow, mem_clk and pixel copies of the layers, and the frame commit
// The list fetch writes the shadow and raises shadow_ready, and the shadow stays untouched until a commit
// has loaded both copies. At each frame edge the pixel side records in frame_commit whether it saw
// shadow_ready, and one cycle later loads its copy if so and flips frame_toggle. The mem_clk side takes
// every toggle in RUN at once, counting the frame and freeing shadow_ready on a commit, and launches the
// frame once the scheduler has drained the one before: its copy loads, the scheduler starts, and a launch
// toggle tells the pipes which frame edge the new line reads belong to.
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
  input  logic                   frame_drained,
  output logic                   shadow_ready,
  output logic                   shadow_busy,
  output logic                   frame_abort,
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
  output logic [NUM_PIPES-1:0]   pix_frame_start,
  output logic [NUM_PIPES-1:0]   pix_frame_launch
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
  logic                   start_pending_q;
  logic                   commit_pending_q;
  logic                   launch;
  logic                   launch_toggle_q;
  logic                   launch_cover_q;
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
  logic                   edge_delay_q;
  logic                   launch_sync;
  logic                   launch_seen_q;
  logic                   launch_match;
  logic [NUM_PIPES-1:0]   pix_launch_q;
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

  // A taken commit frees shadow_ready at once, so that the next frame edge finds no list unless a new one
  // is read, but the shadow stays busy until the launch has loaded the mem_clk copy from it. A flush that
  // drops the launch puts the list back, since the pixel copy it went to has been reset.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      shadow_ready_q <= 1'b0;
    end else if (shadow_we || (mem_flush && commit_pending_q)) begin
      shadow_ready_q <= 1'b1;
    end else if (take && frame_commit_q) begin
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
  assign take = mem_run && (toggle_seen != toggle_taken_q);

  // Take
  // frame_commit_q is written a pixel cycle before the toggle flips and never reset, so it is stable
  // whenever the toggle is seen here, and a pixel reset cannot clear it under a take.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      toggle_taken_q <= 1'b0;
      late_list_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      if (mem_flush || take) begin
        toggle_taken_q <= toggle_seen;
      end
      late_list_q <= take && !frame_commit_q;
      if (take) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

  // Launch
  // Edges taken before the launch share one frame of line reads. While a launch waits, the scheduler
  // ends its walk at the next window boundary, or after one more window whose first burst was prepared
  // before the edge was taken, and the launch comes once every window it issued has been consumed or
  // discarded by the pipes. A flush drops a waiting launch with its commit.
  assign launch = start_pending_q && frame_drained && mem_run && !take && !start_delay_q && !frame_start_q;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      start_pending_q <= 1'b0;
      commit_pending_q <= 1'b0;
      start_delay_q <= 1'b0;
      frame_start_q <= 1'b0;
      launch_toggle_q <= 1'b0;
      launch_cover_q <= 1'b0;
    end else begin
      if (mem_flush) begin
        start_pending_q <= 1'b0;
      end else if (take) begin
        start_pending_q <= 1'b1;
      end else if (launch) begin
        start_pending_q <= 1'b0;
      end
      if (mem_flush) begin
        commit_pending_q <= 1'b0;
      end else if (take && frame_commit_q) begin
        commit_pending_q <= 1'b1;
      end else if (launch) begin
        commit_pending_q <= 1'b0;
      end
      start_delay_q <= launch;
      frame_start_q <= start_delay_q;
      if (mem_flush) begin
        launch_toggle_q <= 1'b0;
        launch_cover_q <= 1'b0;
      end else if (launch) begin
        launch_toggle_q <= !launch_toggle_q;
        launch_cover_q <= toggle_taken_q;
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
        commit_load_q[p] <= launch && commit_pending_q;
      end
    end
  end

  (* keep *)
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      display_load_q <= 1'b0;
    end else begin
      display_load_q <= launch && commit_pending_q;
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
  // From a take to its frame start no list read may start, so the shadow keeps a commit until the launch
  // loads it, and a read that starts with the frame start is that frame's read.
  assign shadow_busy = shadow_ready_q || start_pending_q || start_delay_q;
  assign frame_abort = start_pending_q;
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

  // The toggle flips on the edge that loads the pixel copy, so the mem_clk side can neither take it nor
  // free the shadow before that copy is made, even when pix_clk pauses right after the frame edge.
  always_ff @(posedge pix_clk) begin
    if (frame_edge) begin
      frame_commit_q <= ready_sync;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      edge_delay_q <= 1'b0;
      frame_toggle_q <= 1'b0;
    end else begin
      edge_delay_q <= frame_edge;
      if (edge_delay_q) begin
        frame_toggle_q <= !frame_toggle_q;
      end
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

  // Launch on the pixel side
  // A launch that does not cover the latest frame edge is passed over, since the mem_clk side has taken
  // or will take that edge and launch again. launch_cover_q is stable while the launch toggle crosses.
  lcs_sync u_launch_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .async_in (launch_toggle_q),
    .sync_out (launch_sync)
  );

  assign launch_match = (launch_sync != launch_seen_q) && (launch_cover_q == frame_toggle_q) && !edge_delay_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      launch_seen_q <= 1'b0;
    end else begin
      launch_seen_q <= launch_sync;
    end
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pix_launch
    (* keep *)
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        pix_launch_q[p] <= 1'b0;
      end else begin
        pix_launch_q[p] <= launch_match && !frame_edge;
      end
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
  assign pix_frame_launch = pix_launch_q;

endmodule
