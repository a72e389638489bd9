// Sequence order builder

module vcat_order_builder
  import vcat_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     start,
  input  logic [MEMBERS-1:0]       carrying,
  input  logic [MEMBERS-1:0]       eos,
  input  logic [MEMBERS-1:0][3:0]  sq,
  input  logic [MEMBERS-1:0]       sq_ok,
  output logic                     busy,
  output logic                     done,
  output logic                     error,
  output logic                     dense,
  output logic [MEMBERS-1:0][3:0]  order,
  output logic [3:0]               width
);

  logic [MEMBERS-1:0] members;
  logic [3:0]         sq_value;
  logic [3:0]         filled;
  logic [MEMBERS-1:0] hits;
  logic [3:0]         hit_index;
  logic               hit_one;
  logic               hit_many;
  logic [3:0]         carrying_count;
  logic               last_value;

  // count the members that carry payload
  always_comb begin
    carrying_count = '0;
    for (int e = 0; e < MEMBERS; e++) begin
      carrying_count = carrying_count + 4'(carrying[e]);
    end
  end

  // find the members holding this SQ value
  always_comb begin
    hits = members & sq_ok;
    for (int e = 0; e < MEMBERS; e++) begin
      if (sq[e] != sq_value) begin
        hits[e] = 1'b0;
      end
    end
  end

  always_comb begin
    hit_index = '0;
    hit_one = 1'b0;
    hit_many = 1'b0;
    for (int e = MEMBERS - 1; e >= 0; e--) begin
      if (hits[e]) begin
        hit_many = hit_one;
        hit_one = 1'b1;
        hit_index = 4'(e);
      end
    end
  end

  assign last_value = (sq_value == 4'd15);

  // step through SQ values 0 to 15, one a cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      members <= '0;
      sq_value <= '0;
      filled <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      dense <= 1'b0;
      order <= '0;
      width <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        members <= carrying;
        sq_value <= '0;
        filled <= '0;
        width <= carrying_count;
        error <= 1'b0;
        dense <= 1'b0;
        busy <= (carrying_count != 4'd0);
        done <= (carrying_count == 4'd0);
      end else if (busy) begin
        sq_value <= sq_value + 4'd1;
        if (hit_one) begin
          order[filled] <= hit_index;
          filled <= filled + 4'd1;
        end
        if (hit_many) begin
          busy <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
        end else if (hit_one && (filled + 4'd1 == width)) begin
          busy <= 1'b0;
          done <= 1'b1;
          dense <= eos[hit_index] && (sq_value + 4'd1 == width);
        end else if (last_value) begin
          busy <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
        end
      end
    end
  end

endmodule
