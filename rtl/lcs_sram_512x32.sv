// One 512 x 32 line-buffer SRAM: port 0 writes, port 1 reads
module lcs_sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic [31:0] read_data_q;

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
