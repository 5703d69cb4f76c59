// Environment of the lane as the top drives it. The lane's own reset register
// starts asserted and rst_n is held low in the first cycle, so the check
// starts from reset. After that every input is free, except that records and
// word credits keep to the credit rules of the lane ports.
module harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic        rec_valid,
  input  logic        rec_late,
  input  logic [7:0]  rec_round,
  input  logic [48:0] rec_record,
  input  logic        seq_step,
  input  logic [7:0]  seq_base,
  input  logic        seq_first,
  input  logic [3:0]  cfg_weight_space,
  input  logic [3:0]  cfg_weight_time,
  input  logic        corr_credit,
  input  logic [63:0] store_even_read_value,
  input  logic [63:0] store_odd_read_value,
  input  logic [27:0] corr_ram_read_value
);

  logic [3:0]  scan_out;
  logic        rec_credit;
  logic        corr_valid;
  logic [27:0] corr_word;
  logic        stat_loaded;
  logic        stat_done;
  logic        stat_overrun;
  logic [11:0] stat_cycles;
  logic [6:0]  store_even_addr;
  logic        store_even_write_strobe;
  logic [63:0] store_even_write_word;
  logic [6:0]  store_odd_addr;
  logic        store_odd_write_strobe;
  logic [63:0] store_odd_write_word;
  logic [5:0]  corr_ram_addr;
  logic        corr_ram_write_strobe;
  logic [27:0] corr_ram_write_word;

  // reset
  logic started = 1'b0;
  logic lane_rst_n;
  logic reset_seen = 1'b0;
  logic in_reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= ~lane_rst_n;
  end

  assign lane_rst_n = rst_n & started;
  assign in_reset = ~lane_rst_n | reset_seen;

  // credits
  // The FIFO overflows on a fifth record in flight, and the mutants of the
  // ingress do change a store write then, so the rule is part of the check.
  logic [2:0] records_out = 3'd0;
  logic [2:0] words_out = 3'd0;
  logic       record_sent;
  logic       credit_sent;

  assign record_sent = rec_valid & ~in_reset & (records_out != 3'd4);
  assign credit_sent = corr_credit & ~in_reset & (words_out != 3'd0);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      records_out <= 3'd0;
      words_out <= 3'd0;
    end else begin
      records_out <= records_out + {2'd0, record_sent} - {2'd0, rec_credit & (records_out != 3'd0)};
      words_out <= words_out + {2'd0, corr_valid} - {2'd0, credit_sent};
    end
  end

  // A case checked in the functional mode only is read with FUNC_ONLY defined,
  // and the lane then sees scan_en and test_mode at 0.
`ifdef FUNC_ONLY
  localparam logic FUNC_ONLY = 1'b1;
`else
  localparam logic FUNC_ONLY = 1'b0;
`endif

  miter u_miter (
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en & ~FUNC_ONLY),
    .test_mode   (test_mode & ~FUNC_ONLY),
    .rec_valid   (record_sent),
    .seq_step    (seq_step & ~in_reset),
    .corr_credit (credit_sent),
    .*
  );

endmodule
