// Camera bus pass-through, three register stages from west to east
module lcs_cam_pass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] cam_in,
  output logic [143:0] cam_out
);

  logic [143:0] stage_west;
  logic [143:0] stage_middle;
  logic [143:0] stage_east;

  // Stage at the west mouth of the middle channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west <= '0;
    end else begin
      stage_west <= cam_in;
    end
  end

  // Stage in the spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_middle <= '0;
    end else begin
      stage_middle <= stage_west;
    end
  end

  // Stage at the east mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_east <= '0;
    end else begin
      stage_east <= stage_middle;
    end
  end

  assign cam_out = stage_east;

endmodule
