// Host command decoder

module vcat_host_decoder
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic [31:0] host_data,
  input  logic        host_valid,
  output logic        host_ready,
  output logic        top_write,
  output logic [15:0] top_write_addr,
  output logic [11:0] top_write_data,
  output logic [15:0] top_read_addr,
  input  logic [31:0] top_read_data,
  input  logic        top_read_mapped,
  output logic [3:0]  link_start,
  output logic        link_write,
  output logic [7:0]  link_addr,
  output logic [31:0] link_wdata,
  output logic [1:0]  link_slot,
  input  logic [3:0]  link_accepted,
  output logic        reserve,
  output logic        reserve_error,
  output logic [7:0]  reserve_tag,
  output logic [3:0]  reserve_target,
  output logic [15:0] reserve_addr,
  output logic        reserve_filled,
  output logic [31:0] reserve_data,
  input  logic [1:0]  reserve_slot,
  input  logic        pop,
  output logic        command_error
);

  function automatic logic partition_mapped(input logic [15:0] addr);
    logic [4:0] index;
    index = {1'b0, addr[3:0]};
    if (addr[15:8] != 8'd0) begin
      return 1'b0;
    end
    if (addr[7:0] == PREG_CONFIG || addr[7:0] == PREG_STATUS) begin
      return 1'b1;
    end
    if (addr[7:4] >= 4'd1 && addr[7:4] <= 4'd3) begin
      return index <= 5'd2 || (index >= 5'd4 && index < 5'(4 + COUNTERS_PER_MEMBER));
    end
    return 1'b0;
  endfunction

  function automatic logic partition_target(input logic [3:0] target);
    return target >= 4'd1 && target <= 4'd4;
  endfunction

  logic        accept;
  logic        expect_data;
  logic        partition_write_pending;
  logic        accept_read;
  logic        accept_stalls;
  logic        partition_wait;
  logic        partition_wait_next;
  logic [2:0]  reserved;
  logic [2:0]  reserved_next;
  logic [31:0] word;
  logic        word_valid;
  logic        word_is_data;
  logic [19:0] command;
  logic        command_load;
  logic        word_clk;
  logic        command_clk;
  logic [3:0]  word_opcode;
  logic [3:0]  word_target;
  logic [15:0] word_addr;
  logic [3:0]  command_target;
  logic [1:0]  word_partition;
  logic [1:0]  command_partition;

  // classify the word at the port
  assign accept = host_valid & host_ready;
  assign accept_read = accept & ~expect_data & (host_data[31:28] == OPCODE_READ);

  // Decide at the port whether this word will wait on a partition, so that
  // host_ready is already low in the next cycle.
  always_comb begin
    if (expect_data) begin
      accept_stalls = partition_write_pending;
    end else begin
      accept_stalls = host_data[31:28] == OPCODE_READ
                      && partition_target(host_data[19:16])
                      && partition_mapped(host_data[15:0]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      expect_data <= 1'b0;
      partition_write_pending <= 1'b0;
    end else if (accept) begin
      expect_data <= ~expect_data & (host_data[31:28] == OPCODE_WRITE);
      partition_write_pending <= ~expect_data
                                 && host_data[31:28] == OPCODE_WRITE
                                 && partition_target(host_data[19:16])
                                 && partition_mapped(host_data[15:0]);
    end
  end

  // set the port flow control
  assign partition_wait_next = (accept & accept_stalls) | (partition_wait & ~(|link_accepted));
  assign reserved_next = reserved + {2'd0, accept_read} - {2'd0, pop};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partition_wait <= 1'b0;
      reserved <= '0;
      host_ready <= 1'b0;
    end else begin
      partition_wait <= partition_wait_next;
      reserved <= reserved_next;
      host_ready <= ~partition_wait_next & (reserved_next < 3'(READ_QUEUE_DEPTH));
    end
  end

  // capture the accepted word
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      word_is_data <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        word_is_data <= expect_data;
      end
    end
  end

  vcat_clock_gate u_word_gate (
    .clk(clk_core),
    .enable(accept),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word <= '0;
    end else begin
      word <= host_data;
    end
  end

  // keep a write command for its data word
  assign command_load = word_valid & ~word_is_data & (word_opcode == OPCODE_WRITE);

  vcat_clock_gate u_command_gate (
    .clk(clk_core),
    .enable(command_load),
    .test_enable(scan_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command <= '0;
    end else begin
      command <= word[19:0];
    end
  end

  assign word_opcode = word[31:28];
  assign word_target = word[19:16];
  assign word_addr = word[15:0];
  assign command_target = command[19:16];
  assign word_partition = 2'(word_target - 4'd1);
  assign command_partition = 2'(command_target - 4'd1);

  // access the top registers
  assign top_read_addr = word_addr;
  assign top_write_addr = command[15:0];
  assign top_write_data = word[11:0];
  assign top_write = word_valid & word_is_data & (command_target == TARGET_TOP);

  // execute
  always_comb begin
    link_start = '0;
    link_write = 1'b0;
    link_addr = word_addr[7:0];
    link_wdata = word;
    link_slot = reserve_slot;
    reserve = 1'b0;
    reserve_error = 1'b0;
    reserve_tag = word[27:20];
    reserve_target = word_target;
    reserve_addr = word_addr;
    reserve_filled = 1'b1;
    reserve_data = '0;
    command_error = 1'b0;

    if (word_valid && !word_is_data) begin
      if (word_opcode == OPCODE_READ) begin
        reserve = 1'b1;
        if (word_target == TARGET_TOP) begin
          reserve_error = ~top_read_mapped;
          reserve_data = top_read_mapped ? top_read_data : 32'd0;
        end else if (partition_target(word_target) && partition_mapped(word_addr)) begin
          reserve_filled = 1'b0;
          link_start[word_partition] = 1'b1;
        end else begin
          reserve_error = 1'b1;
        end
      end else if (word_opcode != OPCODE_WRITE) begin
        command_error = 1'b1;
      end
    end

    if (word_valid && word_is_data) begin
      link_addr = command[7:0];
      if (partition_target(command_target)) begin
        if (partition_mapped(command[15:0])) begin
          link_start[command_partition] = 1'b1;
          link_write = 1'b1;
        end
      end else if (command_target != TARGET_TOP) begin
        command_error = 1'b1;
      end
    end
  end

endmodule
