// Output FIFO bank, sky130 reference

module vcat_fifo_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(wr_clk),
    .csb0(!wr_en),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(),
    .clk1(rd_clk),
    .csb1(!rd_en),
    .addr1(rd_addr),
    .dout1(rd_data)
  );

endmodule
