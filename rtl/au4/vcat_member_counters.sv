// Per-member error and delay counters

module vcat_member_counters
  import vcat_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic                                  scan_mode,
  input  logic [2:0][11:0]                      event_count,
  input  logic [2:0][11:0]                      clear,
  input  logic [2:0][12:0]                      occupancy,
  input  logic [2:0]                            armed,
  output logic [2:0][11:0][COUNTER_WIDTH-1:0]   value
);

  localparam int PEAK_INDEX = 8;
  localparam int BYTES = COUNTER_WIDTH / 8;

  // The occupancy inputs serve only the peak counter.
  if (COUNTERS_PER_MEMBER <= PEAK_INDEX) begin : g_no_peak
    logic unused_peak;

    assign unused_peak = ^{occupancy, armed};
  end

  for (genvar m = 0; m < 3; m++) begin : g_member
    for (genvar i = 0; i < 12; i++) begin : g_counter
      if (i < COUNTERS_PER_MEMBER) begin : g_used
        logic                     counter_clk;
        logic                     update;
        logic [COUNTER_WIDTH-1:0] count_q;
        logic [COUNTER_WIDTH-1:0] count_next;

        if (i == PEAK_INDEX) begin : g_peak
          logic [COUNTER_WIDTH-1:0] fill;

          // keep the high-water mark of an armed member's occupancy
          assign fill = COUNTER_WIDTH'(occupancy[m]);
          assign update = armed[m] & (fill > count_q);
          assign count_next = clear[m][i] ? (armed[m] ? fill : '0) : fill;
        end else begin : g_events
          logic [BYTES-2:0]         byte_full;
          logic [BYTES-1:0]         byte_carry;
          logic [COUNTER_WIDTH-1:0] count_step;

          // Increment byte by byte, each byte carried in by one wide AND of the bytes below.
          // Written as a plain sum, synthesis chains the carry through all 32 bits, which is
          // close to the clock period.
          for (genvar b = 0; b < BYTES; b++) begin : g_byte
            if (b == 0) begin : g_low
              assign byte_carry[b] = 1'b1;
            end else begin : g_high
              assign byte_carry[b] = &byte_full[b-1:0];
            end
            if (b < BYTES - 1) begin : g_full
              assign byte_full[b] = &count_q[8*b +: 8];
            end
            assign count_step[8*b +: 8] = count_q[8*b +: 8] + 8'(byte_carry[b]);
          end

          // An event in the cycle of a clear counts after it.
          assign update = event_count[m][i];
          assign count_next = clear[m][i] ? COUNTER_WIDTH'(event_count[m][i]) : count_step;
        end

        vcat_clock_gate u_gate (
          .clk(clk_core),
          .enable(update | clear[m][i]),
          .test_enable(scan_mode),
          .gated_clk(counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_core_n) begin
          if (!rst_core_n) begin
            count_q <= '0;
          end else if (update | clear[m][i]) begin
            count_q <= count_next;
          end
        end

        assign value[m][i] = count_q;
      end else begin : g_absent
        assign value[m][i] = '0;
      end
    end
  end

endmodule
