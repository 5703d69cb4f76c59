// Each signal matched by name is checked for equality, and the logic after it
// reads the original's value, so a difference is caught where it starts.
(* techmap_celltype = "$equiv" *)
module cut_point (
  input  A,
  input  B,
  output Y
);

  assign Y = A;

  always @* assert (A == B);

endmodule
