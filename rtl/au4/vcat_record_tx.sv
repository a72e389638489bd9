// Record queue and toggle-qualified holding register, line side

module vcat_record_tx (
  input  logic             clk_line,
  input  logic             scan_mode,
  input  logic             both_clear,
  input  logic             hold,
  input  logic             restart,
  input  logic             push,
  input  logic [63:0]      record,
  input  logic             ack_toggle,
  output logic             queue_full,
  output logic             req_toggle,
  output logic [63:0]      holding,
  output logic [2:0]       limit_active,
  output logic [2:0][12:0] limit
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             write_ptr_q;
  logic [1:0]             read_ptr_q;
  logic [2:0]             used_q;
  logic                   ack_sync;
  logic                   req_toggle_q;
  logic [63:0]            holding_q;
  logic                   holding_clk;
  logic                   pending;
  logic                   do_push;
  logic                   load;

  // synchronize the core's acknowledge
  vcat_sync u_ack_sync (
    .clk(clk_line),
    .rst_n(1'b1),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  assign pending = req_toggle_q ^ ack_sync;
  assign queue_full = (used_q == 3'(DEPTH));
  assign do_push = push & ~queue_full;

  // Send nothing while either domain is in reset, because the core would drop it.
  assign load = ~pending & (used_q != 3'd0) & ~hold & ~both_clear & ~restart;

  // write the queue slots, each clocked only when written
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic       slot_write;
    logic       slot_clk;
    logic [63:0] slot_q;

    assign slot_write = do_push & (write_ptr_q == 2'(k));

    vcat_clock_gate u_gate (
      .clk(clk_line),
      .enable(slot_write),
      .test_enable(scan_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_write) begin
        slot_q <= record;
      end
    end

    assign entry[k] = slot_q;
  end

  // Queue pointers, holding register and toggle belong to the sending side and keep their
  // state through a line reset alone. A change of mode drops the queued records of the old
  // mode, while a record already in the holding register completes its transfer.
  always_ff @(posedge clk_line) begin
    if (both_clear) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      used_q <= 3'd0;
      req_toggle_q <= 1'b0;
    end else if (restart) begin
      write_ptr_q <= read_ptr_q;
      used_q <= 3'd0;
    end else begin
      if (do_push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (load) begin
        read_ptr_q <= read_ptr_q + 2'd1;
        req_toggle_q <= ~req_toggle_q;
      end
      used_q <= used_q + {2'd0, do_push} - {2'd0, load};
    end
  end

  vcat_clock_gate u_holding_gate (
    .clk(clk_line),
    .enable(load),
    .test_enable(scan_mode),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (load) begin
      holding_q <= entry[read_ptr_q];
    end
  end

  assign req_toggle = req_toggle_q;
  assign holding = holding_q;

  // find each member's oldest boundary record not yet acknowledged
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      limit_active[m] = 1'b0;
      limit[m] = 13'd0;
      if (pending && holding_q[63] && (holding_q[62:61] == 2'(m))) begin
        limit_active[m] = 1'b1;
        limit[m] = holding_q[60:48];
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (!limit_active[m] && (3'(k) < used_q)
            && entry[2'(read_ptr_q + 2'(k))][63]
            && (entry[2'(read_ptr_q + 2'(k))][62:61] == 2'(m))) begin
          limit_active[m] = 1'b1;
          limit[m] = entry[2'(read_ptr_q + 2'(k))][60:48];
        end
      end
    end
  end

endmodule
