// Sulfur-VCAT shared constants

package vcat_pkg;

  // sizing
  parameter int COUNTERS_PER_MEMBER = 9;
  parameter int COUNTER_WIDTH = 32;
  parameter int MEMBERS = 12;
  parameter int TABLE_MFIS = 8;

  // partition word space and rings
  parameter int RING_WORDS = 4096;
  parameter int VC3_RING_0 = 1365;
  parameter int VC3_RING_1 = 1365;
  parameter int VC3_RING_2 = 1366;
  parameter int VC3_BASE_0 = 0;
  parameter int VC3_BASE_1 = 1365;
  parameter int VC3_BASE_2 = 2730;
  parameter int ALIGN_MARGIN_WORDS = 64;

  // LCAS control codes, high order
  parameter logic [3:0] CTRL_FIXED = 4'h0;
  parameter logic [3:0] CTRL_ADD = 4'h1;
  parameter logic [3:0] CTRL_NORM = 4'h2;
  parameter logic [3:0] CTRL_EOS = 4'h3;
  parameter logic [3:0] CTRL_IDLE = 4'h5;
  parameter logic [3:0] CTRL_DNU = 4'hF;

  // read request operations
  parameter logic [1:0] RD_OP_READ = 2'd0;
  parameter logic [1:0] RD_OP_START = 2'd1;
  parameter logic [1:0] RD_OP_STOP = 2'd2;

  // host command opcodes and targets
  parameter logic [3:0] OPCODE_WRITE = 4'h1;
  parameter logic [3:0] OPCODE_READ = 4'h2;
  parameter logic [3:0] TARGET_TOP = 4'h0;
  parameter int READ_QUEUE_DEPTH = 4;

  // output packet types
  parameter logic [1:0] PACKET_READ_RETURN = 2'b01;
  parameter logic [1:0] PACKET_FRAME = 2'b10;

  // top registers
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_GROUP_CTRL = 16'h0001;
  parameter logic [15:0] REG_GROUP_MEMBERS = 16'h0002;
  parameter logic [15:0] REG_GROUP_STATUS = 16'h0003;
  parameter logic [15:0] REG_GFP_STATUS = 16'h0004;
  parameter logic [15:0] REG_TOP_COUNTERS = 16'h0010;
  parameter int TOP_COUNTERS = 11;
  parameter logic [15:0] REG_MEMBER_STATUS = 16'h0020;
  parameter logic [31:0] ID_VALUE = 32'h5643_0100;

  // partition registers
  parameter logic [7:0] PREG_CONFIG = 8'h00;
  parameter logic [7:0] PREG_STATUS = 8'h01;
  parameter logic [7:0] PREG_MEMBER_BASE = 8'h10;

  // GFP-F
  parameter logic [31:0] GFP_CORE_SCRAMBLE = 32'hB6AB_31E0;
  parameter int FIFO_WORDS = 1024;
  parameter int MAX_FRAME_BYTES = 4048;
  parameter int DESCRIPTOR_DEPTH = 16;

  // reset
  parameter int RESET_MIN_CYCLES = 16;

endpackage
