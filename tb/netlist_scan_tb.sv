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
  int sram_trace;
  string pattern_file;
  string trace_file;
  string sram_trace_file;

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

  // SRAM pins, pipe 3 odd down to pipe 0 even
  wire [7:0] sram_csb0 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0
  };
  wire [7:0] sram_csb1 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1
  };
  wire [7:0] sram_web0 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .web0,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .web0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .web0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .web0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .web0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .web0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .web0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .web0
  };
  wire [7:0] sram_clk0 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk0,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .clk0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .clk0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .clk0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .clk0
  };
  wire [7:0] sram_clk1 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk1,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .clk1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .clk1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .clk1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .clk1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .clk1
  };

  // Rising edges at each macro's clock pins since the last sample
  int clk0_edges [8];
  int clk1_edges [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_sram_edges
    always @(posedge sram_clk0[macro]) clk0_edges[macro] = clk0_edges[macro] + 1;
    always @(posedge sram_clk1[macro]) clk1_edges[macro] = clk1_edges[macro] + 1;
  end

  task automatic log_srams();
    $fwrite(sram_trace, "%b %b %b ", sram_csb0, sram_csb1, sram_web0);
    for (int macro = 7; macro >= 0; macro--)
      $fwrite(sram_trace, "%0d", clk0_edges[macro] > 9 ? 9 : clk0_edges[macro]);
    $fwrite(sram_trace, " ");
    for (int macro = 7; macro >= 0; macro--)
      $fwrite(sram_trace, "%0d", clk1_edges[macro] > 9 ? 9 : clk1_edges[macro]);
    $fwrite(sram_trace, "\n");
    for (int macro = 0; macro < 8; macro++) begin
      clk0_edges[macro] = 0;
      clk1_edges[macro] = 0;
    end
  endtask

  // Shift
  // Rising edges fall at 25 + 50k ns. Sampling and driving 20 ns before each
  // edge gives scan_out after k edges and the scan_in of edge k.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("sram_trace=%s", sram_trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern, +trace, +sram_trace and +cycles are required");
      $finish(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    sram_trace = $fopen(sram_trace_file, "w");
    if (trace == 0 || sram_trace == 0) begin
      $display("SCAN ERROR: cannot write %s or %s", trace_file, sram_trace_file);
      $finish(1);
    end

    // With +bad_select one macro's write select is held at 0, the bad input
    // that the SRAM check must catch.
    if ($test$plusargs("bad_select"))
      force dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0 = 1'b0;

    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      log_srams();
      scan_in = pattern[cycle];
      #(PERIOD);
    end
    $fclose(trace);
    $fclose(sram_trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
