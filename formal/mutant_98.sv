// Miter of the register file against mutant 98
module mutant_98_miter
  import lcs_pkg::*;
(
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        mem_clk,
  input logic        mem_rst_n,

  input logic        s_axil_awvalid,
  input logic [7:0]  s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bready,
  input logic        s_axil_arvalid,
  input logic [7:0]  s_axil_araddr,
  input logic        s_axil_rready,

  input logic        shadow_ready,
  input logic        list_busy,
  input logic        stop_ack,
  input logic        pix_running,
  input logic [15:0] frame_count,
  input logic        shadow_we,
  input logic [3:0]  range_error,
  input logic        list_read_error,
  input logic        late_list,
  input logic        line_read_error,
  input logic        mem_flush,
  input logic [3:0]  overrun_toggle,
  input logic [3:0]  underrun_toggle
);

  typedef struct packed {
    logic                  awready;
    logic                  wready;
    logic                  bvalid;
    logic [1:0]            bresp;
    logic                  arready;
    logic                  rvalid;
    logic [31:0]           rdata;
    logic [1:0]            rresp;
    logic                  enable;
    logic [ADDR_WIDTH-1:8] list_base;
    display_t              display;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  // Both copies on the same inputs
  lcs_cfg_regs u_original (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (original.awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (original.wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (original.bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (original.bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (original.arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (original.rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (original.rdata),
    .s_axil_rresp    (original.rresp),
    .cfg_enable      (original.enable),
    .cfg_list_base   (original.list_base),
    .cfg_display     (original.display),
    .shadow_ready    (shadow_ready),
    .list_busy       (list_busy),
    .stop_ack        (stop_ack),
    .pix_running     (pix_running),
    .frame_count     (frame_count),
    .shadow_we       (shadow_we),
    .range_error     (range_error),
    .list_read_error (list_read_error),
    .late_list       (late_list),
    .line_read_error (line_read_error),
    .mem_flush       (mem_flush),
    .overrun_toggle  (overrun_toggle),
    .underrun_toggle (underrun_toggle)
  );

  lcs_cfg_regs_mutant u_mutant (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (mutant.awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (mutant.wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (mutant.bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (mutant.bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (mutant.arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (mutant.rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (mutant.rdata),
    .s_axil_rresp    (mutant.rresp),
    .cfg_enable      (mutant.enable),
    .cfg_list_base   (mutant.list_base),
    .cfg_display     (mutant.display),
    .shadow_ready    (shadow_ready),
    .list_busy       (list_busy),
    .stop_ack        (stop_ack),
    .pix_running     (pix_running),
    .frame_count     (frame_count),
    .shadow_we       (shadow_we),
    .range_error     (range_error),
    .list_read_error (list_read_error),
    .late_list       (late_list),
    .line_read_error (line_read_error),
    .mem_flush       (mem_flush),
    .overrun_toggle  (overrun_toggle),
    .underrun_toggle (underrun_toggle)
  );

  // Start in reset
  // Clocks and resets are free inputs of the solver, so the proof also covers cfg_clk at half the mem_clk rate.
  logic cfg_started = 1'b0;
  logic mem_started = 1'b0;

  always_ff @(posedge cfg_clk) begin
    cfg_started <= 1'b1;
  end

  always_ff @(posedge mem_clk) begin
    mem_started <= 1'b1;
  end

  always_comb begin
    if (!cfg_started) begin
      assume (!cfg_rst_n);
    end
    if (!mem_started) begin
      assume (!mem_rst_n);
    end
  end

  // AXI4-Lite read address rule
  // An ARVALID that was high without ARREADY at a cfg_clk edge stays high up to the next edge. The rule lapses
  // in a reset of the register domain, which resets the master as well. The proof needs no other rule of the
  // master, not even a stable ARADDR.
  logic ar_wait_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ar_wait_q <= 1'b0;
    end else begin
      ar_wait_q <= s_axil_arvalid && !original.arready;
    end
  end

`ifndef NO_HANDSHAKE_RULE
  always_comb begin
    if (ar_wait_q) begin
      assume (s_axil_arvalid);
    end
  end
`endif

  // Equal outputs
  // RESPONSE_ONLY compares s_axil_rdata only while s_axil_rvalid is high, where the AXI4-Lite master reads it.
  always_comb begin
`ifdef RESPONSE_ONLY
    assert (original.rvalid == mutant.rvalid);
    if (original.rvalid) begin
      assert (original.rdata == mutant.rdata);
    end
    assert ({original.awready, original.wready, original.bvalid, original.bresp, original.arready,
             original.rresp, original.enable, original.list_base, original.display}
            == {mutant.awready, mutant.wready, mutant.bvalid, mutant.bresp, mutant.arready,
                mutant.rresp, mutant.enable, mutant.list_base, mutant.display});
`else
    assert (original == mutant);
`endif
  end

  // Reachable under the rules
`ifdef COVER
  always_comb begin
    cover (original.rvalid && (original.rdata == 32'h02D0_0780));
    cover (original.bvalid && original.enable);
  end
`endif

endmodule
