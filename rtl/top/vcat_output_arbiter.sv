// Output arbiter for frames and read returns

module vcat_output_arbiter
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        return_valid,
  input  logic        return_error,
  input  logic [7:0]  return_tag,
  input  logic [3:0]  return_target,
  input  logic [15:0] return_addr,
  input  logic [31:0] return_data,
  output logic        return_pop,
  input  logic        frame_ready,
  input  logic [12:0] frame_length,
  output logic        frame_take,
  output logic        read_word,
  input  logic [31:0] read_data,
  output logic [31:0] out_data,
  output logic [3:0]  out_be,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_ready,
  output logic        event_frame_delivered
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    RETURN_VALUE,
    FRAME_DATA
  } phase_t;

  phase_t      phase;
  logic [10:0] words_left;
  logic [3:0]  last_be;
  logic [2:0]  queued;
  logic        room;

  logic        launch;
  logic        launch_direct;
  logic [31:0] launch_data;
  logic [3:0]  launch_be;
  logic        launch_sop;
  logic        launch_eop;
  logic        launch_frame;

  logic        stage1_valid;
  logic        stage1_direct;
  logic [31:0] stage1_data;
  logic [3:0]  stage1_be;
  logic        stage1_sop;
  logic        stage1_eop;
  logic        stage1_frame;
  logic        stage2_valid;
  logic        stage2_direct;
  logic [31:0] stage2_data;
  logic [3:0]  stage2_be;
  logic        stage2_sop;
  logic        stage2_eop;
  logic        stage2_frame;
  logic        stage1_clk;
  logic        stage2_clk;

  // A word is launched only if the queue can take it with every word in flight.
  assign room = (queued + 3'(stage1_valid) + 3'(stage2_valid)) < 3'(QUEUE_DEPTH);

  // choose at each packet boundary, a waiting read return first
  always_comb begin
    launch = 1'b0;
    launch_direct = 1'b1;
    launch_data = '0;
    launch_be = 4'hF;
    launch_sop = 1'b0;
    launch_eop = 1'b0;
    launch_frame = 1'b0;
    return_pop = 1'b0;
    frame_take = 1'b0;
    read_word = 1'b0;

    if (room) begin
      case (phase)
        IDLE: begin
          if (return_valid) begin
            launch = 1'b1;
            launch_sop = 1'b1;
            launch_data = {PACKET_READ_RETURN, return_error, 1'b0, return_tag, return_target, return_addr};
          end else if (frame_ready) begin
            launch = 1'b1;
            launch_sop = 1'b1;
            launch_frame = 1'b1;
            launch_data = {PACKET_FRAME, 14'd0, 3'd0, frame_length};
            frame_take = 1'b1;
          end
        end
        RETURN_VALUE: begin
          launch = 1'b1;
          launch_eop = 1'b1;
          launch_data = return_error ? 32'd0 : return_data;
          return_pop = 1'b1;
        end
        FRAME_DATA: begin
          launch = 1'b1;
          launch_direct = 1'b0;
          launch_frame = 1'b1;
          read_word = 1'b1;
          if (words_left == 11'd1) begin
            launch_eop = 1'b1;
            launch_be = last_be;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= IDLE;
      words_left <= '0;
      last_be <= 4'hF;
    end else if (room) begin
      case (phase)
        IDLE: begin
          if (return_valid) begin
            phase <= RETURN_VALUE;
          end else if (frame_ready) begin
            phase <= FRAME_DATA;
            words_left <= 11'((14'(frame_length) + 14'd3) >> 2);
            case (frame_length[1:0])
              2'd1: last_be <= 4'b1000;
              2'd2: last_be <= 4'b1100;
              2'd3: last_be <= 4'b1110;
              default: last_be <= 4'b1111;
            endcase
          end
        end
        RETURN_VALUE: begin
          phase <= IDLE;
        end
        FRAME_DATA: begin
          words_left <= words_left - 1'b1;
          if (words_left == 11'd1) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Every word takes the frame memory's two-cycle read path, so that header
  // words and stored words reach the queue in launch order.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= launch;
      stage2_valid <= stage1_valid;
    end
  end

  vcat_clock_gate u_stage1_gate (
    .clk(clk_core),
    .enable(launch),
    .test_enable(scan_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_direct <= 1'b0;
      stage1_data <= '0;
      stage1_be <= '0;
      stage1_sop <= 1'b0;
      stage1_eop <= 1'b0;
      stage1_frame <= 1'b0;
    end else begin
      stage1_direct <= launch_direct;
      stage1_data <= launch_data;
      stage1_be <= launch_be;
      stage1_sop <= launch_sop;
      stage1_eop <= launch_eop;
      stage1_frame <= launch_frame;
    end
  end

  vcat_clock_gate u_stage2_gate (
    .clk(clk_core),
    .enable(stage1_valid),
    .test_enable(scan_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_direct <= 1'b0;
      stage2_data <= '0;
      stage2_be <= '0;
      stage2_sop <= 1'b0;
      stage2_eop <= 1'b0;
      stage2_frame <= 1'b0;
    end else begin
      stage2_direct <= stage1_direct;
      stage2_data <= stage1_data;
      stage2_be <= stage1_be;
      stage2_sop <= stage1_sop;
      stage2_eop <= stage1_eop;
      stage2_frame <= stage1_frame;
    end
  end

  // queue words for the port
  vcat_output_queue u_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(stage2_valid),
    .in_data(stage2_direct ? stage2_data : read_data),
    .in_be(stage2_be),
    .in_sop(stage2_sop),
    .in_eop(stage2_eop),
    .in_frame(stage2_frame),
    .count(queued),
    .out_data(out_data),
    .out_be(out_be),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_ready(out_ready),
    .event_frame_delivered(event_frame_delivered)
  );

endmodule
