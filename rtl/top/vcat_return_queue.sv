// Read-return queue

module vcat_return_queue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        reserve,
  input  logic        reserve_error,
  input  logic [7:0]  reserve_tag,
  input  logic [3:0]  reserve_target,
  input  logic [15:0] reserve_addr,
  input  logic        reserve_filled,
  input  logic [31:0] reserve_data,
  output logic [1:0]  reserve_slot,
  input  logic        fill,
  input  logic [1:0]  fill_slot,
  input  logic [31:0] fill_data,
  output logic        head_valid,
  output logic        head_error,
  output logic [7:0]  head_tag,
  output logic [3:0]  head_target,
  output logic [15:0] head_addr,
  output logic [31:0] head_data,
  input  logic        pop
);

  localparam int SLOTS = 4;

  logic [1:0]       tail;
  logic [1:0]       head;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] header_clk;
  logic [SLOTS-1:0] data_clk;
  logic [SLOTS-1:0] header_enable;
  logic [SLOTS-1:0] data_enable;
  logic             slot_error [SLOTS];
  logic [7:0]       slot_tag [SLOTS];
  logic [3:0]       slot_target [SLOTS];
  logic [15:0]      slot_addr [SLOTS];
  logic [31:0]      slot_data [SLOTS];

  assign reserve_slot = tail;

  // fill slots in any order, empty them from the head
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [31:0] data_next;
    logic        error_held;
    logic [7:0]  tag_held;
    logic [3:0]  target_held;
    logic [15:0] addr_held;
    logic [31:0] data_held;

    assign header_enable[i] = reserve & (tail == 2'(i));
    assign data_enable[i] = (header_enable[i] & reserve_filled) | (fill & (fill_slot == 2'(i)));
    assign data_next = header_enable[i] ? reserve_data : fill_data;

    vcat_clock_gate u_header_gate (
      .clk(clk_core),
      .enable(header_enable[i]),
      .test_enable(scan_mode),
      .gated_clk(header_clk[i])
    );

    vcat_clock_gate u_data_gate (
      .clk(clk_core),
      .enable(data_enable[i]),
      .test_enable(scan_mode),
      .gated_clk(data_clk[i])
    );

    always_ff @(posedge header_clk[i] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        error_held <= 1'b0;
        tag_held <= '0;
        target_held <= '0;
        addr_held <= '0;
      end else begin
        error_held <= reserve_error;
        tag_held <= reserve_tag;
        target_held <= reserve_target;
        addr_held <= reserve_addr;
      end
    end

    always_ff @(posedge data_clk[i] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        data_held <= '0;
      end else begin
        data_held <= data_next;
      end
    end

    assign slot_error[i] = error_held;
    assign slot_tag[i] = tag_held;
    assign slot_target[i] = target_held;
    assign slot_addr[i] = addr_held;
    assign slot_data[i] = data_held;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        filled[i] <= 1'b0;
      end else if (data_enable[i]) begin
        filled[i] <= 1'b1;
      end else if (pop && head == 2'(i)) begin
        filled[i] <= 1'b0;
      end
    end
  end

  // step the pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (reserve) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  assign head_valid = filled[head];
  assign head_error = slot_error[head];
  assign head_tag = slot_tag[head];
  assign head_target = slot_target[head];
  assign head_addr = slot_addr[head];
  assign head_data = slot_data[head];

endmodule
