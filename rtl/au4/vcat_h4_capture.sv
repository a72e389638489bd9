// H4 multiframe indicator capture and lock, one member

module vcat_h4_capture (
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        h4,
  input  logic [7:0]  data,
  output logic        mfi1_ok,
  output logic [7:0]  mfi2_frame,
  output logic [11:0] received_mfi,
  output logic [11:0] predicted_mfi,
  output logic        locked,
  output logic        mfi_error,
  output logic        lom
);

  logic       h4_clk;
  logic [3:0] mfi1;
  logic [3:0] nibble;
  logic [3:0] mfi1_q;
  logic       mfi1_valid_q;
  logic [7:0] mfi2_q;
  logic       mfi2_valid_q;
  logic [3:0] mfi2_high_q;
  logic       locked_q;
  logic [1:0] good_run_q;
  logic [1:0] bad_run_q;
  logic [7:0] mfi2_predicted;
  logic [7:0] mfi2_received;
  logic       mfi2_capture;
  logic       mfi2_ok;
  logic       frame_ok;
  logic [1:0] good_run_next;
  logic       lock_gain;
  logic       lock_loss;

  assign mfi1 = data[3:0];
  assign nibble = data[7:4];

  // predict MFI1 and MFI2 from the previous frame
  assign mfi1_ok = mfi1_valid_q & (mfi1 == mfi1_q + 4'd1);
  assign mfi2_predicted = (mfi1 == 4'd0) ? mfi2_q + 8'd1 : mfi2_q;

  // assemble MFI2 from the nibbles at MFI1 = 0 and 1
  assign mfi2_capture = (mfi1 == 4'd1) & mfi1_ok;
  assign mfi2_received = {mfi2_high_q, nibble};
  assign mfi2_ok = ~mfi2_capture | ~mfi2_valid_q | (mfi2_received == mfi2_predicted);
  assign mfi2_frame = mfi2_capture ? mfi2_received : mfi2_predicted;
  assign frame_ok = mfi1_ok & mfi2_ok;

  // Lock after two good frames in a row, and only once MFI2 is known, so that a locked
  // member always reports a complete MFI.
  assign good_run_next = ~frame_ok ? 2'd0 : ((good_run_q == 2'd2) ? 2'd2 : good_run_q + 2'd1);
  assign lock_gain = ~locked_q & (good_run_next == 2'd2) & (mfi2_valid_q | mfi2_capture);
  assign lock_loss = locked_q & ~frame_ok & (bad_run_q == 2'd2);

  vcat_clock_gate u_gate (
    .clk(clk_line),
    .enable(h4 | restart),
    .test_enable(scan_mode),
    .gated_clk(h4_clk)
  );

  // update on each H4 byte
  always_ff @(posedge h4_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      mfi1_q <= 4'd0;
      mfi1_valid_q <= 1'b0;
      mfi2_q <= 8'd0;
      mfi2_valid_q <= 1'b0;
      mfi2_high_q <= 4'd0;
      locked_q <= 1'b0;
      good_run_q <= 2'd0;
      bad_run_q <= 2'd0;
    end else if (restart) begin
      mfi1_q <= 4'd0;
      mfi1_valid_q <= 1'b0;
      mfi2_q <= 8'd0;
      mfi2_valid_q <= 1'b0;
      mfi2_high_q <= 4'd0;
      locked_q <= 1'b0;
      good_run_q <= 2'd0;
      bad_run_q <= 2'd0;
    end else if (h4) begin
      mfi1_q <= mfi1;
      mfi1_valid_q <= 1'b1;
      mfi2_q <= mfi2_frame;
      mfi2_valid_q <= mfi2_valid_q | mfi2_capture;
      if (mfi1 == 4'd0) begin
        mfi2_high_q <= nibble;
      end
      good_run_q <= locked_q ? 2'd0 : good_run_next;
      bad_run_q <= (~locked_q | frame_ok) ? 2'd0 : bad_run_q + 2'd1;
      locked_q <= (locked_q & ~lock_loss) | lock_gain;
    end
  end

  assign received_mfi = {mfi2_q, mfi1_q};
  assign predicted_mfi = {mfi2_q, mfi1_q} + 12'd1;
  assign locked = locked_q;
  assign mfi_error = h4 & ~restart & mfi1_valid_q & ~frame_ok;
  assign lom = h4 & ~restart & lock_loss;

endmodule
