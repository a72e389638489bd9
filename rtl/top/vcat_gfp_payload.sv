// GFP payload header and Ethernet FCS check

module vcat_gfp_payload
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_length,
  input  logic [10:0] in_words,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        end_valid,
  output logic        end_commit,
  output logic [12:0] end_length,
  output logic [10:0] end_words,
  output logic        event_fcs_error,
  output logic        event_oversize,
  output logic        event_thec_error,
  output logic        event_type_mismatch
);

  // step the reflected Ethernet CRC-32 by one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return value;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  logic        writing;
  logic        fcs_good;
  logic        check_pending;
  logic [17:0] bytes_left;
  logic [31:0] crc;
  logic [12:0] frame_length;
  logic [10:0] frame_words;
  logic [3:0]  frame_fault;
  logic        end_pending;
  logic        end_writing;
  logic [3:0]  end_fault;
  logic [12:0] end_pending_length;
  logic [10:0] end_pending_words;

  logic [15:0] type_field;
  logic [15:0] type_crc;
  logic        thec_ok;
  logic        type_ok;
  logic [17:0] ethernet_length;
  logic        oversize;
  logic        short;
  logic        accept;
  logic [3:0]  header_fault;
  logic        header_word;
  logic        data_word;
  logic [2:0]  bytes;
  logic        final_word;
  logic [31:0] crc_step [5];
  logic [31:0] crc_next;
  logic [31:0] mask;
  logic        fcs_ok;
  logic        write_now;
  logic        frame_end;
  logic        data_clk;

  // check the payload header
  assign header_word = in_valid && in_first;
  assign data_word = in_valid && !in_first;
  assign type_field = in_data[31:16];

  vcat_crc16 u_thec (
    .data(type_field),
    .crc(type_crc)
  );

  assign thec_ok = type_crc == in_data[15:0];
  assign type_ok = type_field[15:13] == 3'b000 && type_field[11:8] == 4'b0000 && type_field[7:0] == 8'h01;
  assign ethernet_length = {2'b00, in_length} - 18'd4 - (type_field[12] ? 18'd4 : 18'd0);
  assign oversize = !ethernet_length[17] && ethernet_length > 18'(MAX_FRAME_BYTES);
  assign short = ethernet_length[17] || ethernet_length < 18'd5;
  assign accept = thec_ok && type_ok && !oversize && !short;

  // Count a header fault only when its frame ends, so that a frame cut short by
  // a restart is never counted.
  assign header_fault[0] = !thec_ok;
  assign header_fault[1] = thec_ok && !type_ok;
  assign header_fault[2] = thec_ok && type_ok && oversize;
  assign header_fault[3] = thec_ok && type_ok && short;

  // count the Ethernet bytes of this word, skipping the pFCS
  always_comb begin
    bytes = 3'd0;
    if (!bytes_left[17] && bytes_left != 18'd0) begin
      bytes = (bytes_left >= 18'd4) ? 3'd4 : bytes_left[2:0];
    end
  end

  assign final_word = data_word && bytes != 3'd0 && bytes_left <= 18'd4;

  // run the FCS over the valid bytes, first byte in bits 31:24
  always_comb begin
    crc_step[0] = crc;
    for (int i = 0; i < 4; i++) begin
      crc_step[i + 1] = crc32_byte(crc_step[i], in_data[31 - 8 * i -: 8]);
    end
  end

  always_comb begin
    case (bytes)
      3'd0: crc_next = crc_step[0];
      3'd1: crc_next = crc_step[1];
      3'd2: crc_next = crc_step[2];
      3'd3: crc_next = crc_step[3];
      default: crc_next = crc_step[4];
    endcase
  end

  always_comb begin
    case (bytes)
      3'd1: mask = 32'hFF00_0000;
      3'd2: mask = 32'hFFFF_0000;
      3'd3: mask = 32'hFFFF_FF00;
      default: mask = 32'hFFFF_FFFF;
    endcase
  end

  assign write_now = data_word && writing && bytes != 3'd0 && !restart;
  assign frame_end = in_valid && in_last && !restart;

  // The FCS is compared in the cycle after its last byte, from the register.
  assign fcs_ok = check_pending ? crc == CRC_RESIDUE : fcs_good;

  // track the frame
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writing <= 1'b0;
      fcs_good <= 1'b0;
      check_pending <= 1'b0;
      bytes_left <= '0;
      crc <= '1;
      frame_length <= '0;
      frame_words <= '0;
      frame_fault <= '0;
    end else if (restart) begin
      writing <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      check_pending <= final_word;
      if (check_pending) begin
        fcs_good <= crc == CRC_RESIDUE;
      end
      if (header_word) begin
        writing <= accept;
        fcs_good <= 1'b0;
        bytes_left <= ethernet_length;
        crc <= '1;
        frame_length <= ethernet_length[12:0];
        frame_words <= in_words;
        frame_fault <= header_fault;
      end else if (data_word) begin
        bytes_left <= bytes_left - 18'(bytes);
        crc <= crc_next;
      end
    end
  end

  // Hold the frame end for one cycle, until its FCS result is known.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_pending <= 1'b0;
      end_writing <= 1'b0;
      end_fault <= '0;
      end_pending_length <= '0;
      end_pending_words <= '0;
    end else begin
      end_pending <= frame_end;
      if (frame_end) begin
        end_writing <= !in_first && writing;
        end_fault <= in_first ? header_fault : frame_fault;
        end_pending_length <= in_first ? ethernet_length[12:0] : frame_length;
        end_pending_words <= in_first ? in_words : frame_words;
      end
    end
  end

  // register the results
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      end_valid <= 1'b0;
      end_commit <= 1'b0;
      end_length <= '0;
      end_words <= '0;
      event_fcs_error <= 1'b0;
      event_oversize <= 1'b0;
      event_thec_error <= 1'b0;
      event_type_mismatch <= 1'b0;
    end else begin
      write_valid <= write_now;
      end_valid <= end_pending && !restart;
      end_commit <= end_pending && !restart && end_writing && fcs_ok;
      end_length <= end_pending_length;
      end_words <= end_pending_words;
      event_thec_error <= end_pending && !restart && end_fault[0];
      event_type_mismatch <= end_pending && !restart && end_fault[1];
      event_oversize <= end_pending && !restart && end_fault[2];
      event_fcs_error <= end_pending && !restart && (end_fault[3] || (end_writing && !fcs_ok));
    end
  end

  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(write_now),
    .test_enable(scan_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_data <= '0;
    end else begin
      write_data <= in_data & mask;
    end
  end

endmodule
