module uf_compare #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             above,
  output logic             same
);

  // greater and equal over bit groups, merged pairwise as a balanced tree
  logic [WIDTH-1:0] greater [$clog2(WIDTH)+1];
  logic [WIDTH-1:0] equal [$clog2(WIDTH)+1];

  assign greater[0] = a & ~b;
  assign equal[0] = ~(a ^ b);

  for (genvar level = 1; level <= $clog2(WIDTH); level++) begin : merge
    localparam int SPAN = 1 << level;

    for (genvar group = 0; group < WIDTH; group++) begin : group_bits
      if (group % SPAN == 0 && group + SPAN / 2 < WIDTH) begin : pair
        assign greater[level][group] = equal[level-1][group+SPAN/2] ? greater[level-1][group] : greater[level-1][group+SPAN/2];
        assign equal[level][group] = equal[level-1][group+SPAN/2] & equal[level-1][group];
      end else begin : single
        assign greater[level][group] = greater[level-1][group];
        assign equal[level][group] = equal[level-1][group];
      end
    end
  end

  assign above = greater[$clog2(WIDTH)][0];
  assign same = equal[$clog2(WIDTH)][0];

endmodule
