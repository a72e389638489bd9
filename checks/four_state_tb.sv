// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF = 9.71 / 2.0;
  localparam real LINE_HALF = 12.86 / 2.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 600;
  localparam int  REPORT_LIMIT = 10;
  localparam logic [31:0] TOP_ID = 32'h5643_0100;

  logic        clk_core = 1'b0;
  logic        clk_line = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_line_n = 1'b0;
  logic [7:0]  line_data = '0;
  logic [1:0]  line_au = '0;
  logic [1:0]  line_tu = '0;
  logic        line_pld = 1'b0;
  logic        line_j1 = 1'b0;
  logic        line_h4 = 1'b0;
  logic [31:0] host_data = '0;
  logic        host_valid = 1'b0;
  logic        host_ready;
  logic [31:0] out_data;
  logic [3:0]  out_be;
  logic        out_valid;
  logic        out_sop;
  logic        out_eop;
  logic        out_ready = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic        checking = 1'b0;
  int          cycle = 0;
  int          unknown_cycles = 0;
  int          reports = 0;
  int          returns = 0;
  int          id_returns = 0;
  logic        expect_value = 1'b0;
  logic [31:0] expect_data;

  vcat_rx dut (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_data(line_data),
    .line_au(line_au),
    .line_tu(line_tu),
    .line_pld(line_pld),
    .line_j1(line_j1),
    .line_h4(line_h4),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .out_data(out_data),
    .out_be(out_be),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(LINE_HALF) clk_line = ~clk_line;

  // Random line bytes keep the partitions' writers and records busy, with no frame to lock to.
  always @(negedge clk_line) begin
    line_data <= 8'($urandom);
    line_au <= 2'($urandom);
    line_tu <= 2'($urandom);
    line_pld <= ($urandom % 4) != 0;
    line_j1 <= ($urandom % 64) == 0;
    line_h4 <= ($urandom % 64) == 1;
  end

  // The output's consumer stalls at random, and is not ready while the block is in reset.
  always @(posedge clk_core)
    out_ready <= checking && ($urandom % 4) != 0;

  // check the control outputs between the core clock's edges
  always @(negedge clk_core) begin
    if (checking) begin
      cycle++;
      if ($isunknown({host_ready, out_valid, out_sop, out_eop, out_be, scan_out})) begin
        unknown_cycles++;
        if (reports < REPORT_LIMIT) begin
          reports++;
          $display("%t, cycle %0d after reset: host_ready %b out_valid %b out_sop %b out_eop %b out_be %b scan_out %b",
                   $realtime, cycle, host_ready, out_valid, out_sop, out_eop, out_be, scan_out);
        end
      end
      if (cycle % 100 == 0)
        $display("cycle %0d after reset: %0d cycles with an unknown control output", cycle, unknown_cycles);
    end
  end

  // follow the read returns, and check the value of each ID read
  always @(negedge clk_core) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      if (out_sop === 1'b1) begin
        returns++;
        expect_value = out_data[31:30] == 2'b01 && out_data[19:0] == 20'h0_0000;
      end else if (expect_value && out_eop === 1'b1) begin
        if (out_data === TOP_ID)
          id_returns++;
        else
          $display("%t: ID read returned %h, not %h", $realtime, out_data, TOP_ID);
        expect_value = 1'b0;
      end
    end
  end

  // offer one host word from a falling edge until host_ready takes it
  task automatic send(input logic [31:0] word);
    @(negedge clk_core);
    host_data = word;
    host_valid = 1'b1;
    while (host_ready !== 1'b1)
      @(negedge clk_core);
    @(negedge clk_core);
    host_valid = 1'b0;
  endtask

  initial begin
    int core_edges;
    int line_edges;

    $timeformat(-9, 2, " ns", 10);

    // hold both resets for the minimum length, 16 cycles of each clock
    $display("reset: both resets asserted from an unknown state");
    core_edges = 0;
    line_edges = 0;
    fork
      while (core_edges < RESET_CYCLES) begin
        @(posedge clk_core);
        core_edges++;
      end
      while (line_edges < RESET_CYCLES) begin
        @(posedge clk_line);
        line_edges++;
      end
    join
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_line);
        rst_line_n = 1'b1;
      end
    join
    $display("reset: both resets released at %t", $realtime);
    checking = 1'b1;

    // Read the top's ID, a partition's status and a counter, twice each. The reads run beside
    // the window, which ends on time even if host_ready never rises.
    fork
      begin
        repeat (40) @(posedge clk_core);
        for (int round = 0; round < 2; round++) begin
          send({4'h2, 8'(3 * round), 4'h0, 16'h0000});
          send({4'h2, 8'(3 * round + 1), 4'h1, 16'h0001});
          send({4'h2, 8'(3 * round + 2), 4'h3, 16'h0014});
        end
      end
    join_none

    // watch the outputs until the end of the window
    wait (cycle >= CHECK_CYCLES);
    $display("checked %0d core cycles: %0d with an unknown control output, %0d read returns, %0d ID values right",
             cycle, unknown_cycles, returns, id_returns);
    if (unknown_cycles != 0) begin
      $display("FOUR STATE FAIL");
      $error("control outputs unknown after reset");
    end else if (returns != 6 || id_returns != 2) begin
      $display("FOUR STATE FAIL");
      $error("the read returns did not come back, so the simulation shows nothing");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
