module relay_stage #(
  parameter int WIDTH = 1,
  parameter bit HAS_RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (HAS_RESET) begin : gen_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
