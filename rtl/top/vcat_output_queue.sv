// Output port queue

module vcat_output_queue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_be,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic        in_frame,
  output logic [2:0]  count,
  output logic [31:0] out_data,
  output logic [3:0]  out_be,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_ready,
  output logic        event_frame_delivered
);

  localparam int DEPTH = 4;

  logic [31:0] entry_data [DEPTH];
  logic [3:0]  entry_be [DEPTH];
  logic        entry_sop [DEPTH];
  logic        entry_eop [DEPTH];
  logic        entry_frame [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        out_frame;
  logic        load_port;
  logic        take;

  // Words enter a ring and reach the port register from its head. Only the
  // load the port register and the pointers wait on out_ready, which keeps its fanout
  // small within the output budget.
  assign load_port = !out_valid || out_ready;
  assign take = load_port && count != 3'd0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [31:0] data_held;
    logic [3:0]  be_held;
    logic        sop_held;
    logic        eop_held;
    logic        frame_held;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        data_held <= '0;
        be_held <= '0;
        sop_held <= 1'b0;
        eop_held <= 1'b0;
        frame_held <= 1'b0;
      end else if (in_valid && tail == 2'(i)) begin
        data_held <= in_data;
        be_held <= in_be;
        sop_held <= in_sop;
        eop_held <= in_eop;
        frame_held <= in_frame;
      end
    end

    assign entry_data[i] = data_held;
    assign entry_be[i] = be_held;
    assign entry_sop[i] = sop_held;
    assign entry_eop[i] = eop_held;
    assign entry_frame[i] = frame_held;
  end

  // step the ring pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        tail <= tail + 1'b1;
      end
      if (take) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(in_valid) - 3'(take);
    end
  end

  // load the port register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_be <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_frame <= 1'b0;
    end else if (load_port) begin
      out_valid <= count != 3'd0;
      out_data <= entry_data[head];
      out_be <= entry_be[head];
      out_sop <= entry_sop[head];
      out_eop <= entry_eop[head];
      out_frame <= entry_frame[head];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_frame_delivered <= 1'b0;
    end else begin
      event_frame_delivered <= out_valid && out_ready && out_eop && out_frame;
    end
  end

endmodule
