// Behavioural model of the kit's scan clock gate, for the assertion build only
// The sign-off bench takes its cell models from the Liberty view instead.
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latch;

  initial enable_latch = 1'b0;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
