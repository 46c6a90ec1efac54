// AXI4-Lite register file, with the ERROR flops on mem_clk
// The slave serves one transaction at a time, reads first, and drives every ready and response from a flop.
// ERROR lives on mem_clk so that a cfg_clk reset alone keeps it, and the two clocks are related and timed, so
// the register file reads it directly and clears it with a one-cycle pulse that mem_clk sees twice.
module lcs_cfg_regs
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  mem_clk,
  input  logic                  mem_rst_n,

  // AXI4-Lite slave
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [7:0]            s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  // settings (cfg_clk flops, timed to mem_clk)
  output logic                  cfg_enable,
  output logic [ADDR_WIDTH-1:8] cfg_list_base,
  output display_t              cfg_display,

  // status and events (mem_clk)
  input  logic                  shadow_ready,
  input  logic                  list_busy,
  input  logic                  stop_ack,
  input  logic                  pix_running,
  input  logic [15:0]           frame_count,
  input  logic                  shadow_we,
  input  logic [NUM_PIPES-1:0]  range_error,
  input  logic                  list_read_error,
  input  logic                  late_list,
  input  logic                  line_read_error,
  input  logic                  mem_flush,

  // event toggles from the pixel pipes
  input  logic [NUM_PIPES-1:0]  overrun_toggle,
  input  logic [NUM_PIPES-1:0]  underrun_toggle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] REG_CTRL = 6'd0;
  localparam logic [5:0] REG_STATUS = 6'd1;
  localparam logic [5:0] REG_LIST_LO = 6'd2;
  localparam logic [5:0] REG_LIST_HI = 6'd3;
  localparam logic [5:0] REG_DISP_SIZE = 6'd4;
  localparam logic [5:0] REG_STOP_CUTOFF = 6'd5;
  localparam logic [5:0] REG_ERROR = 6'd6;
  localparam logic [5:0] REG_FRAME = 6'd7;

  localparam int unsigned OVERRUN_BIT = 8;
  localparam int unsigned UNDERRUN_BIT = 16;
  localparam int unsigned LIST_READ_BIT = 24;
  localparam int unsigned LATE_LIST_BIT = 25;
  localparam int unsigned LINE_READ_BIT = 26;
  localparam logic [31:0] PIPE_MASK = 32'((1 << NUM_PIPES) - 1);
  localparam logic [31:0] ERROR_BITS = PIPE_MASK | (PIPE_MASK << OVERRUN_BIT) | (PIPE_MASK << UNDERRUN_BIT)
                                       | (32'd1 << LIST_READ_BIT) | (32'd1 << LATE_LIST_BIT)
                                       | (32'd1 << LINE_READ_BIT);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_READ_RESP,
    BUS_WRITE,
    BUS_WRITE_RESP
  } bus_state_t;

  bus_state_t            state_q;
  logic                  arready_q;
  logic                  wready_q;
  logic                  rvalid_q;
  logic [31:0]           rdata_q;
  logic [1:0]            rresp_q;
  logic                  bvalid_q;
  logic [1:0]            bresp_q;

  logic                  enable_q;
  logic [ADDR_WIDTH-1:8] list_base_q;
  display_t              display_q;
  logic [31:0]           error_clear_q;

  logic [31:0]           read_value;
  logic                  read_mapped;
  logic                  write_mapped;
  logic [31:0]           write_mask;
  logic [31:0]           error_word;

  // mem_clk error flops
  logic [31:0]           clear_seen_q;
  logic [31:0]           error_clear;
  logic [NUM_PIPES-1:0]  range_q;
  logic [NUM_PIPES-1:0]  overrun_q;
  logic [NUM_PIPES-1:0]  underrun_q;
  logic                  list_read_q;
  logic                  late_list_q;
  logic                  line_read_q;
  logic [NUM_PIPES-1:0]  overrun_sync;
  logic [NUM_PIPES-1:0]  underrun_sync;
  logic [NUM_PIPES-1:0]  overrun_delay_q [2];
  logic [NUM_PIPES-1:0]  underrun_delay_q [2];
  logic [NUM_PIPES-1:0]  overrun_seen_q;
  logic [NUM_PIPES-1:0]  underrun_seen_q;
  logic [NUM_PIPES-1:0]  overrun_event;
  logic [NUM_PIPES-1:0]  underrun_event;

  // Register decode
  // Only bits 1:0 and the offset matter, so every address above 0x1C is unmapped.
  always_comb begin
    read_mapped = (s_axil_araddr[1:0] == 2'b00) && (s_axil_araddr[7:2] <= REG_FRAME);
    case (s_axil_araddr[7:2])
      REG_CTRL: read_value = {31'd0, enable_q};
      REG_STATUS: read_value = {28'd0, pix_running, stop_ack, list_busy, shadow_ready};
      REG_LIST_LO: read_value = {list_base_q[31:8], 8'h00};
      REG_LIST_HI: read_value = {24'd0, list_base_q[39:32]};
      REG_DISP_SIZE: read_value = {4'd0, display_q.height, 4'd0, display_q.width};
      REG_STOP_CUTOFF: read_value = {24'd0, display_q.stop_cutoff};
      REG_ERROR: read_value = error_word;
      REG_FRAME: read_value = {16'd0, frame_count};
      default: read_value = '0;
    endcase
  end

  assign write_mapped = (s_axil_awaddr[1:0] == 2'b00) && (s_axil_awaddr[7:2] <= REG_FRAME);
  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  // Bus sequence
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state_q <= BUS_IDLE;
      arready_q <= 1'b0;
      wready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      case (state_q)
        BUS_IDLE: begin
          if (s_axil_arvalid) begin
            arready_q <= 1'b1;
            state_q <= BUS_READ;
          end else if (s_axil_awvalid && s_axil_wvalid) begin
            wready_q <= 1'b1;
            state_q <= BUS_WRITE;
          end
        end

        BUS_READ: begin
          if (s_axil_arvalid) begin
            arready_q <= 1'b0;
            rvalid_q <= 1'b1;
            rdata_q <= read_mapped ? read_value : '0;
            rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            state_q <= BUS_READ_RESP;
          end
        end

        BUS_READ_RESP: begin
          if (s_axil_rready) begin
            rvalid_q <= 1'b0;
            state_q <= BUS_IDLE;
          end
        end

        BUS_WRITE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            wready_q <= 1'b0;
            bvalid_q <= 1'b1;
            bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            state_q <= BUS_WRITE_RESP;
          end
        end

        BUS_WRITE_RESP: begin
          if (s_axil_bready) begin
            bvalid_q <= 1'b0;
            state_q <= BUS_IDLE;
          end
        end

        default: begin
          state_q <= BUS_IDLE;
        end
      endcase
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_awready = wready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // Register writes
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      enable_q <= 1'b0;
      list_base_q <= '0;
      display_q.width <= 12'd1920;
      display_q.height <= 12'd720;
      display_q.stop_cutoff <= 8'd18;
      error_clear_q <= '0;
    end else begin
      error_clear_q <= '0;
      if ((state_q == BUS_WRITE) && s_axil_awvalid && s_axil_wvalid && write_mapped) begin
        case (s_axil_awaddr[7:2])
          REG_CTRL: begin
            if (s_axil_wstrb[0]) begin
              enable_q <= s_axil_wdata[0];
            end
          end

          REG_LIST_LO: begin
            for (int b = 1; b < 4; b++) begin
              if (s_axil_wstrb[b]) begin
                list_base_q[8*b +: 8] <= s_axil_wdata[8*b +: 8];
              end
            end
          end

          REG_LIST_HI: begin
            if (s_axil_wstrb[0]) begin
              list_base_q[39:32] <= s_axil_wdata[7:0];
            end
          end

          REG_DISP_SIZE: begin
            if (s_axil_wstrb[0]) begin
              display_q.width[7:0] <= s_axil_wdata[7:0];
            end
            if (s_axil_wstrb[1]) begin
              display_q.width[11:8] <= s_axil_wdata[11:8];
            end
            if (s_axil_wstrb[2]) begin
              display_q.height[7:0] <= s_axil_wdata[23:16];
            end
            if (s_axil_wstrb[3]) begin
              display_q.height[11:8] <= s_axil_wdata[27:24];
            end
          end

          REG_STOP_CUTOFF: begin
            if (s_axil_wstrb[0]) begin
              display_q.stop_cutoff <= s_axil_wdata[7:0];
            end
          end

          REG_ERROR: begin
            error_clear_q <= s_axil_wdata & write_mask & ERROR_BITS;
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_list_base = list_base_q;
  assign cfg_display = display_q;

  // Pipe event toggles
  // The toggles fall back to 0 in a pixel domain reset. Two flops after the synchronizers make that step
  // arrive while mem_flush is high, when the comparison flops copy it instead of reporting it.
  lcs_sync #(
    .WIDTH (NUM_PIPES)
  ) u_overrun_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (overrun_toggle),
    .sync_out (overrun_sync)
  );

  lcs_sync #(
    .WIDTH (NUM_PIPES)
  ) u_underrun_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (underrun_toggle),
    .sync_out (underrun_sync)
  );

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      overrun_delay_q[0] <= '0;
      overrun_delay_q[1] <= '0;
      underrun_delay_q[0] <= '0;
      underrun_delay_q[1] <= '0;
      overrun_seen_q <= '0;
      underrun_seen_q <= '0;
    end else begin
      overrun_delay_q[0] <= overrun_sync;
      overrun_delay_q[1] <= overrun_delay_q[0];
      underrun_delay_q[0] <= underrun_sync;
      underrun_delay_q[1] <= underrun_delay_q[0];
      overrun_seen_q <= overrun_delay_q[1];
      underrun_seen_q <= underrun_delay_q[1];
    end
  end

  assign overrun_event = mem_flush ? '0 : (overrun_delay_q[1] ^ overrun_seen_q);
  assign underrun_event = mem_flush ? '0 : (underrun_delay_q[1] ^ underrun_seen_q);

  // Error flops, set wins over clear
  // mem_clk sees the clear pulse for two cycles and applies it in the first, so that an event in the second
  // cycle is kept.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      clear_seen_q <= '0;
    end else begin
      clear_seen_q <= error_clear_q;
    end
  end

  assign error_clear = error_clear_q & ~clear_seen_q;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      range_q <= '0;
      overrun_q <= '0;
      underrun_q <= '0;
      list_read_q <= 1'b0;
      late_list_q <= 1'b0;
      line_read_q <= 1'b0;
    end else begin
      if (shadow_we) begin
        range_q <= range_error;
      end else begin
        range_q <= range_q & ~error_clear[NUM_PIPES-1:0];
      end
      overrun_q <= (overrun_q & ~error_clear[OVERRUN_BIT +: NUM_PIPES]) | overrun_event;
      underrun_q <= (underrun_q & ~error_clear[UNDERRUN_BIT +: NUM_PIPES]) | underrun_event;
      list_read_q <= (list_read_q && !error_clear[LIST_READ_BIT]) || list_read_error;
      late_list_q <= (late_list_q && !error_clear[LATE_LIST_BIT]) || late_list;
      line_read_q <= (line_read_q && !error_clear[LINE_READ_BIT]) || line_read_error;
    end
  end

  always_comb begin
    error_word = '0;
    error_word[NUM_PIPES-1:0] = range_q;
    error_word[OVERRUN_BIT +: NUM_PIPES] = overrun_q;
    error_word[UNDERRUN_BIT +: NUM_PIPES] = underrun_q;
    error_word[LIST_READ_BIT] = list_read_q;
    error_word[LATE_LIST_BIT] = late_list_q;
    error_word[LINE_READ_BIT] = line_read_q;
  end

endmodule
