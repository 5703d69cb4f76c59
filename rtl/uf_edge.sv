module uf_edge (
  input  logic       clk,
  input  logic       ld_shift,
  input  logic [3:0] ld_remaining,
  input  logic       ld_grown,
  input  logic       cmd_grow,
  input  logic       end_a,
  input  logic       end_b,
  output logic [3:0] remaining,
  output logic       grown,
  output logic       grow_flag
);
  // growth is held as the distance left to the weight, which counts down and
  // stops when the edge is grown, so the weight is needed only at loading
  logic       advance;
  logic       both;
  logic       reach;
  assign advance = cmd_grow & ~grown & (end_a | end_b);
  assign both = end_a & end_b;
  assign reach = (remaining[3:2] == 2'b00) & (remaining[1] ^ remaining[0]) & (remaining[0] | both);
  assign grow_flag = advance & reach;
  always_ff @(posedge clk) begin
    if (ld_shift) begin
      remaining <= ld_remaining;
    end else if (advance & ~reach) begin
      remaining <= remaining + {3'b111, ~both};
    end
  end
  always_ff @(posedge clk) begin
    if (ld_shift) begin
      grown <= ld_grown;
    end else if (grow_flag) begin
      grown <= 1'b1;
    end
  end
endmodule
