// Reset synchronizer: asserts at once, releases after two edges
module lcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage_rst_n;
  logic stage1;
  logic stage2;

  // The stages follow the port in scan shift too, because rst_n can come
  // from a scan flop (the clock-stop hold term), and shifting a zero through
  // it would clear both stages mid-shift.
  assign stage_rst_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan shift every reset pin follows its port, so shifting a zero
  // through these flops never clears the flops behind them.
  assign rst_n_out = test_mode ? test_rst_n : stage2;

endmodule
