// Scan shift bench for the blanes_lcs netlist
`timescale 1ns/1ps

module netlist_scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real PERIOD = 50.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  int trace;
  string pattern_file;
  string trace_file;

  // Shift mode: every clock at 20 MHz in phase, resets inactive
  always #(PERIOD / 2) clock = ~clock;

  blanes_lcs dut (
    .pix_clk         (clock),
    .mem_clk         (clock),
    .cfg_clk         (clock),
    .cam_clk         (clock),
    .pix_rst_n       (1'b1),
    .mem_rst_n       (1'b1),
    .cfg_rst_n       (1'b1),
    .cam_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (),
    .m_axi_arready   (1'b0),
    .m_axi_arid      (),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (),
    .m_axi_rid       (1'b0),
    .m_axi_rdata     (128'b0),
    .m_axi_rresp     (2'b0),
    .m_axi_rlast     (1'b0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_awaddr   (8'b0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_wdata    (32'b0),
    .s_axil_wstrb    (4'b0),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_bresp    (),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_araddr   (8'b0),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .stop_req        (1'b0),
    .stop_ack        (),
    .blend_valid     (),
    .blend_ready     (4'b0),
    .blend_pixel     (),
    .disp_line_start (1'b0),
    .disp_vblank     (1'b0),
    .cam_in          (144'b0),
    .cam_out         ()
  );

  // Shift
  // Rising edges fall at 25 + 50k ns. Sampling and driving 20 ns before each
  // edge gives scan_out after k edges and the scan_in of edge k.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern, +trace and +cycles are required");
      $finish(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN ERROR: cannot write %s", trace_file);
      $finish(1);
    end

    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD);
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
