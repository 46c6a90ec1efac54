// Raster timing: line starts, active line count, frame edge and stop window
// The registered vblank resets to 1, so the first frame edge after a pixel reset is a full rising edge.
// The stop window runs on the ungated clock under the port reset alone, so it keeps counting blank lines
// through a stop and a restart in the same blank finds the right line. After a port reset it stays shut
// until a rising edge of disp_vblank has been seen, because the blank line index is unknown before.
module lcs_raster
  import lcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   free_clk,
  input  logic                   port_rst_n,

  input  logic                   disp_line_start,
  input  logic                   disp_vblank,
  input  logic                   pix_run,
  input  logic [7:0]             stop_cutoff,

  output logic                   line_start,
  output logic [COORD_WIDTH-1:0] line_y,
  output logic                   vblank_rise,
  output logic                   stop_window
);

  logic                   vblank_q;
  logic [COORD_WIDTH-1:0] active_line_q;
  logic                   window_vblank_q;
  logic                   window_known_q;
  logic [7:0]             window_line_q;

  // Port registers
  // The line start and the frame edge are decoded before their flops, so both reach the pipes from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vblank_q <= 1'b1;
      line_start <= 1'b0;
      vblank_rise <= 1'b0;
    end else begin
      vblank_q <= disp_vblank;
      line_start <= disp_line_start && !disp_vblank;
      vblank_rise <= disp_vblank && !vblank_q && pix_run;
    end
  end

  // Active line count
  // line_y holds the number of the line that starts next, and the line that has just started in the cycle
  // of line_start, so the pipes can work out the coverage of a line ahead of its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_line_q <= '0;
    end else if (vblank_q) begin
      active_line_q <= '0;
    end else if (line_start) begin
      active_line_q <= active_line_q + 1'b1;
    end
  end

  assign line_y = active_line_q;

  // Blank line count and stop window (ungated clock)
  always_ff @(posedge free_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      window_vblank_q <= 1'b1;
      window_known_q <= 1'b0;
      window_line_q <= '0;
      stop_window <= 1'b0;
    end else begin
      window_vblank_q <= disp_vblank;
      if (disp_vblank && !window_vblank_q) begin
        window_known_q <= 1'b1;
        window_line_q <= '0;
      end else if (disp_line_start && disp_vblank && (window_line_q != 8'hFF)) begin
        window_line_q <= window_line_q + 8'd1;
      end
      stop_window <= window_known_q && window_vblank_q && (window_line_q <= stop_cutoff);
    end
  end

endmodule
