// Line buffer ring of 1,024 words: even words in one SRAM, odd words in the other
module lcs_line_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // one word pair per cycle, at word address {write_address, x}
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  // one word per cycle, data two cycles later
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [1:0]  odd_select;

  lcs_sram_512x32 u_sram_even (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable && !read_address[0]),
    .read_address  (read_address[9:1]),
    .read_data     (even_data)
  );

  lcs_sram_512x32 u_sram_odd (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable && read_address[0]),
    .read_address  (read_address[9:1]),
    .read_data     (odd_data)
  );

  // Word select, aligned to the captured read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_select <= 2'b00;
    end else begin
      odd_select <= {odd_select[0], read_address[0]};
    end
  end

  assign read_data = odd_select[1] ? odd_data : even_data;

endmodule
