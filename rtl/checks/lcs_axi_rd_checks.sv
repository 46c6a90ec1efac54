// AXI4 read master properties, bound into every lcs_axi_rd
// The outstanding-burst counters below are modelling code kept beside the properties, as in "Assertions:
// advanced techniques of digital circuit verification", section "Techniques of implementing assertions".
module lcs_axi_rd_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        m_axi_arvalid,
  input logic        m_axi_arready,
  input logic        m_axi_arid,
  input logic [39:0] m_axi_araddr,
  input logic [7:0]  m_axi_arlen,
  input logic        m_axi_rvalid,
  input logic        m_axi_rready,
  input logic        m_axi_rid,
  input logic        m_axi_rlast,
  input logic        tag_push,
  input logic        tag_pop,
  input logic        tag_full,
  input logic [4:0]  tag_count_q
);

  logic [5:0] line_outstanding_q;
  logic [1:0] list_outstanding_q;
  logic       ar_handshake;
  logic       r_handshake;
  logic [12:0] burst_end;

  assign ar_handshake = m_axi_arvalid && m_axi_arready;
  assign r_handshake = m_axi_rvalid && m_axi_rready;
  assign burst_end = {1'b0, m_axi_araddr[11:0]} + {1'b0, m_axi_arlen, 4'h0} + 13'd16;

  // Bursts accepted by the fabric and not yet ended, per ID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_outstanding_q <= '0;
      list_outstanding_q <= '0;
    end else begin
      line_outstanding_q <= line_outstanding_q
                            + 6'(ar_handshake && !m_axi_arid)
                            - 6'(r_handshake && m_axi_rlast && !m_axi_rid);
      list_outstanding_q <= list_outstanding_q
                            + 2'(ar_handshake && m_axi_arid)
                            - 2'(r_handshake && m_axi_rlast && m_axi_rid);
    end
  end

  // R beat with nothing outstanding on its ID
  assert property (
    @(posedge clk) disable iff (!rst_n)
    r_handshake |-> (m_axi_rid ? (list_outstanding_q != 2'd0) : (line_outstanding_q != 6'd0))
  );

  // Burst shape
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid |-> (m_axi_arlen <= 8'd15));
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid |-> (burst_end <= 13'h1000));
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid |-> (m_axi_araddr[3:0] == 4'h0));

  // Address held until accepted
  assert property (
    @(posedge clk) disable iff (!rst_n)
    (m_axi_arvalid && !m_axi_arready)
    |=> (m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arlen) && $stable(m_axi_arid))
  );

  // Tag FIFO bounds
  assert property (@(posedge clk) disable iff (!rst_n) tag_push |-> !tag_full);
  assert property (@(posedge clk) disable iff (!rst_n) tag_pop |-> (tag_count_q != 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n) tag_count_q <= 5'd16);

  // No transfer accepted in reset; these hold while rst_n is low, so they are not disabled by it.
  assert property (@(posedge clk) !rst_n |-> !m_axi_rready);
  assert property (@(posedge clk) !rst_n |-> !m_axi_arvalid);

endmodule

bind lcs_axi_rd lcs_axi_rd_checks u_axi_rd_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .m_axi_arvalid (m_axi_arvalid),
  .m_axi_arready (m_axi_arready),
  .m_axi_arid    (m_axi_arid),
  .m_axi_araddr  (m_axi_araddr),
  .m_axi_arlen   (m_axi_arlen),
  .m_axi_rvalid  (m_axi_rvalid),
  .m_axi_rready  (m_axi_rready),
  .m_axi_rid     (m_axi_rid),
  .m_axi_rlast   (m_axi_rlast),
  .tag_push      (tag_push),
  .tag_pop       (tag_pop),
  .tag_full      (tag_full),
  .tag_count_q   (tag_count_q)
);
