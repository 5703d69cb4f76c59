module frame_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_valid,
  input  logic        corr_ready,
  input  logic [31:0] corr_data,
  output logic [7:0]  corr_logical
);

  logic [7:0][16:0] frame;
  logic [2:0]       lane;
  logic [16:0]      mask;

  assign lane = corr_data[30:28];
  assign mask = corr_data[24:8];

  always_ff @(posedge clk) begin
    for (int qubit = 0; qubit < 8; qubit++) begin
      if (!rst_n) begin
        frame[qubit] <= '0;
      end else if (corr_valid & corr_ready & (lane == 3'(qubit))) begin
        frame[qubit] <= frame[qubit] ^ mask;
      end
    end
  end

  // data qubit 0 carries the logical flip
  for (genvar qubit = 0; qubit < 8; qubit++) begin : gen_logical
    assign corr_logical[qubit] = frame[qubit][0];
  end

endmodule
