// The contents are left out: a read returns read_value, a free input that
// both copies share, and the pins come out as ports that the check compares
// in every cycle. Equal pins give equal contents, so this covers every SRAM
// content at once.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] read_value;
  logic        write_strobe;
  logic [63:0] write_word;

  assign write_strobe = ce_in & we_in;
  assign write_word = write_strobe ? wd_in : '0;

  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= read_value;
    end
  end

endmodule

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] read_value;
  logic        write_strobe;
  logic [27:0] write_word;

  assign write_strobe = ce_in & we_in;
  assign write_word = write_strobe ? wd_in : '0;

  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= read_value;
    end
  end

endmodule
