// GFP-F deframer

module vcat_gfp_deframer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        payload_valid,
  input  logic [31:0] payload_data,
  input  logic        payload_restart,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        end_valid,
  output logic        end_commit,
  output logic [12:0] end_length,
  output logic [10:0] end_words,
  output logic        unclassified,
  output logic        word_valid,
  output logic [2:0]  word_count,
  output logic        word_first,
  output logic        word_last,
  output logic [10:0] word_total,
  output logic        credit_known,
  output logic [14:0] credit_input_words,
  output logic [1:0]  gfp_state,
  output logic        event_corrected,
  output logic        event_sync_loss,
  output logic        event_idle,
  output logic        event_fcs_error,
  output logic        event_oversize,
  output logic        event_thec_error,
  output logic        event_type_mismatch
);

  logic             header_valid;
  logic [31:0]      header_data;
  logic             header_window;
  logic [3:0]       header_exact;
  logic [3:0]       header_correctable;
  logic [3:0][15:0] header_length;
  logic [3:0]       header_short;
  logic [3:0]       header_ends;
  logic [3:0][16:0] header_after;

  logic             lanes_valid;
  logic [31:0]      lanes_data;
  logic [1:0]       lanes_start;
  logic [2:0]       lanes_count;
  logic             lanes_first;
  logic             lanes_last;
  logic             lanes_deliver;
  logic [15:0]      lanes_length;
  logic [10:0]      lanes_words;

  logic             clear_valid;
  logic [31:0]      clear_data;
  logic [2:0]       clear_count;
  logic             clear_first;
  logic             clear_last;
  logic [15:0]      clear_length;
  logic [10:0]      clear_words;

  logic             packed_valid;
  logic [31:0]      packed_data;
  logic             packed_first;
  logic             packed_last;
  logic [15:0]      packed_length;
  logic [10:0]      packed_words;

  // check core headers at four offsets
  vcat_gfp_header_check u_header_check (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .in_valid(payload_valid),
    .in_data(payload_data),
    .out_valid(header_valid),
    .out_data(header_data),
    .out_window(header_window),
    .out_exact(header_exact),
    .out_correctable(header_correctable),
    .out_length(header_length),
    .out_short(header_short),
    .out_ends(header_ends),
    .out_after(header_after)
  );

  assign unclassified = header_valid;

  // delineate frames and mark payload lanes
  vcat_gfp_delineator u_delineator (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .in_valid(header_valid),
    .in_data(header_data),
    .in_window(header_window),
    .in_exact(header_exact),
    .in_correctable(header_correctable),
    .in_length(header_length),
    .in_short(header_short),
    .in_ends(header_ends),
    .in_after(header_after),
    .out_valid(lanes_valid),
    .out_data(lanes_data),
    .out_start(lanes_start),
    .out_count(lanes_count),
    .out_first(lanes_first),
    .out_last(lanes_last),
    .out_deliver(lanes_deliver),
    .out_length(lanes_length),
    .out_words(lanes_words),
    .state(gfp_state),
    .event_idle(event_idle),
    .event_corrected(event_corrected),
    .event_sync_loss(event_sync_loss),
    .credit_known(credit_known),
    .credit_input_words(credit_input_words)
  );

  // pass delivered words to the FIFO credit
  assign word_valid = lanes_valid && lanes_deliver;
  assign word_count = lanes_count;
  assign word_first = lanes_first;
  assign word_last = lanes_last;
  assign word_total = lanes_words;

  // descramble the payload
  vcat_gfp_descrambler u_descrambler (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .in_valid(lanes_valid),
    .in_data(lanes_data),
    .in_start(lanes_start),
    .in_count(lanes_count),
    .in_first(lanes_first),
    .in_last(lanes_last),
    .in_deliver(lanes_deliver),
    .in_length(lanes_length),
    .in_words(lanes_words),
    .out_valid(clear_valid),
    .out_data(clear_data),
    .out_count(clear_count),
    .out_first(clear_first),
    .out_last(clear_last),
    .out_length(clear_length),
    .out_words(clear_words)
  );

  // pack frame-aligned words
  vcat_gfp_packer u_packer (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .in_valid(clear_valid),
    .in_data(clear_data),
    .in_count(clear_count),
    .in_first(clear_first),
    .in_last(clear_last),
    .in_length(clear_length),
    .in_words(clear_words),
    .out_valid(packed_valid),
    .out_data(packed_data),
    .out_first(packed_first),
    .out_last(packed_last),
    .out_length(packed_length),
    .out_words(packed_words)
  );

  // check payload header, FCS and length
  vcat_gfp_payload u_payload (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .in_valid(packed_valid),
    .in_data(packed_data),
    .in_first(packed_first),
    .in_last(packed_last),
    .in_length(packed_length),
    .in_words(packed_words),
    .write_valid(write_valid),
    .write_data(write_data),
    .end_valid(end_valid),
    .end_commit(end_commit),
    .end_length(end_length),
    .end_words(end_words),
    .event_fcs_error(event_fcs_error),
    .event_oversize(event_oversize),
    .event_thec_error(event_thec_error),
    .event_type_mismatch(event_type_mismatch)
  );

endmodule
