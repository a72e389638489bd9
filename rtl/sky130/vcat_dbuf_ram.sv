// Delay buffer bank, sky130 reference

module vcat_dbuf_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] rd_data_low;
  logic [31:0] rd_data_high;
  logic        rd_high_q;

  // two 512-word halves, writes on the read-write port
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0(wr_clk),
    .csb0(!(wr_en && !wr_addr[9])),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(wr_addr[8:0]),
    .din0(wr_data),
    .dout0(),
    .clk1(rd_clk),
    .csb1(!(rd_en && !rd_addr[9])),
    .addr1(rd_addr[8:0]),
    .dout1(rd_data_low)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0(wr_clk),
    .csb0(!(wr_en && wr_addr[9])),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(wr_addr[8:0]),
    .din0(wr_data),
    .dout0(),
    .clk1(rd_clk),
    .csb1(!(rd_en && rd_addr[9])),
    .addr1(rd_addr[8:0]),
    .dout1(rd_data_high)
  );

  // remember which half answers the read
  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_high_q <= rd_addr[9];
    end
  end

  assign rd_data = rd_high_q ? rd_data_high : rd_data_low;

endmodule
