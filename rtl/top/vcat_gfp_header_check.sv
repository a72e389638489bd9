// GFP core-header check at four byte offsets

module vcat_gfp_header_check
  import vcat_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_mode,
  input  logic            restart,
  input  logic            in_valid,
  input  logic [31:0]     in_data,
  output logic            out_valid,
  output logic [31:0]     out_data,
  output logic            out_window,
  output logic [3:0]      out_exact,
  output logic [3:0]      out_correctable,
  output logic [3:0][15:0] out_length,
  output logic [3:0]      out_short,
  output logic [3:0]      out_ends,
  output logic [3:0][16:0] out_after
);

  logic [31:0]      previous;
  logic             previous_valid;
  logic [55:0]      pair;
  logic [3:0]       exact;
  logic [3:0]       correctable;
  logic [3:0][15:0] length;
  logic [3:0]       short;
  logic [3:0]       ends;
  logic [3:0][16:0] after;
  logic [15:0]      single_syndrome [16];
  logic             word_clk;

  // tabulate single-error syndromes of the length
  for (genvar b = 0; b < 16; b++) begin : g_table
    vcat_crc16 u_table (
      .data(16'h0001 << b),
      .crc(single_syndrome[b])
    );
  end

  // Candidate i starts at byte i of the previous word and ends in the new one.
  assign pair = {previous, in_data[31:8]};

  for (genvar i = 0; i < 4; i++) begin : g_offset
    logic [31:0] header;
    logic [15:0] field_crc;
    logic [15:0] syndrome;
    logic [15:0] flip;
    logic        in_hec;

    assign header = pair[55 - 8 * i -: 32] ^ GFP_CORE_SCRAMBLE;

    vcat_crc16 u_crc (
      .data(header[31:16]),
      .crc(field_crc)
    );

    assign syndrome = field_crc ^ header[15:0];
    assign in_hec = (syndrome != 16'd0) && ((syndrome & (syndrome - 16'd1)) == 16'd0);

    // locate a single error in the length field
    always_comb begin
      flip = '0;
      for (int b = 0; b < 16; b++) begin
        if (syndrome == single_syndrome[b]) begin
          flip[b] = 1'b1;
        end
      end
    end

    assign exact[i] = syndrome == 16'd0;
    assign correctable[i] = in_hec || (flip != 16'd0);
    assign length[i] = header[31:16] ^ flip;

    // flag ahead of the delineator a frame ending in the next word
    assign short[i] = length[i] < 16'(4 - i);
    assign ends[i] = length[i] <= 16'(4 - i);
    assign after[i] = 17'(i) + 17'(length[i]) - 17'd4;
  end

  // clock the pipeline register only for a new word
  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(in_valid),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous <= '0;
      out_data <= '0;
      out_window <= 1'b0;
      out_exact <= '0;
      out_correctable <= '0;
      out_length <= '0;
      out_short <= '0;
      out_ends <= '0;
      out_after <= '0;
    end else begin
      previous <= in_data;
      out_data <= in_data;
      out_window <= previous_valid;
      out_exact <= exact;
      out_correctable <= correctable;
      out_length <= length;
      out_short <= short;
      out_ends <= ends;
      out_after <= after;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      previous_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      previous_valid <= previous_valid | in_valid;
    end
  end

endmodule
