// One 512 x 32 line-buffer SRAM: port 0 writes, port 1 reads
// Each macro has its own copy of the address and enable registers, because
// one register pair shared by both macros of a pipe drove about 1 mm of wire
// to each of them.
module lcs_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_request,
  input  logic [8:0]  write_request_address,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [8:0]  read_request_address,
  output logic [31:0] read_data
);

  logic        write_enable;
  logic [8:0]  write_address;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic [31:0] read_data_q;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      write_enable <= write_request;
      if (write_request) begin
        write_address <= write_request_address;
      end
      read_enable <= read_request;
      if (read_request) begin
        read_address <= read_request_address;
      end
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_dout1)
  );

  // The macro drives dout1 half a cycle after the rising edge, so it is
  // captured at the next rising edge with no logic in between.
  always_ff @(posedge clk) begin
    read_data_q <= macro_dout1;
  end

  assign read_data = read_data_q;

endmodule
