`timescale 1ns/1ps

module scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
  localparam string LEVEL = "daffodil_dec";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "dec_lane";
`endif
  localparam real PERIOD = 10.0;
  localparam int MARKER_START = 16;
  localparam int MARKER_LENGTH = 8;
  localparam int TAIL = 64;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  // both clocks from one source, since no chain crosses a domain
  daffodil_dec dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rec_valid   (1'b0),
    .rec_ready   (),
    .rec_data    (72'd0),
    .corr_valid  (),
    .corr_ready  (1'b0),
    .corr_data   (),
    .corr_logical(),
    .apb_clk     (clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dec_lane dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rec_valid       (1'b0),
    .rec_late        (1'b0),
    .rec_round       (8'd0),
    .rec_record      (49'd0),
    .rec_credit      (),
    .seq_step        (1'b0),
    .seq_base        (8'd0),
    .seq_first       (1'b0),
    .cfg_weight_space(4'd0),
    .cfg_weight_time (4'd0),
    .corr_valid      (),
    .corr_word       (),
    .corr_credit     (1'b0),
    .stat_loaded     (),
    .stat_done       (),
    .stat_overrun    (),
    .stat_cycles     ()
  );
`endif

  always #(PERIOD / 2.0) clk = ~clk;

  // flush pattern 0011 0101 with a marker, a run of ones between zeros that the pattern never holds
  function automatic logic pattern(int cycle);
    logic [7:0] flush;
    flush = 8'b1010_1100;
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_LENGTH)
      return 1'b1;
    if (cycle == MARKER_START - 1 || cycle == MARKER_START + MARKER_LENGTH)
      return 1'b0;
    return flush[cycle % 8];
  endfunction

  int length [CHAINS];
  int inversions [CHAINS];
  int errors [CHAINS];
  int marker_seen [CHAINS];
  int ones [CHAINS];
  int longest = 0;
  int shortest = 0;
  int failures = 0;
  int first = 0;
  int count = CHAINS;
  bit subset = 1'b0;

  task automatic fail(string text);
    failures++;
    $display("SCAN FLUSH FAIL %s: %s", LEVEL, text);
  endtask

  initial begin
    string table_file;
    int handle;
    int chain;
    int chain_length;
    int chain_inversions;
    logic expected;
    logic observed;
    int cycles;
    string arrival;

    // a subset shifts the pattern through its own chains only, and the others
    // shift zeros, so each of several runs toggles only part of the die
    if ($value$plusargs("chain_first=%d", first))
      subset = 1'b1;
    if ($value$plusargs("chain_count=%d", count))
      subset = 1'b1;
    if (first < 0 || count < 1 || first + count > CHAINS) begin
      $display("SCAN FLUSH FAIL %s: chains %0d to %0d are not within 0 to %0d", LEVEL, first, first + count - 1, CHAINS - 1);
      $fatal(1);
    end

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FLUSH FAIL %s: no +chains= table", LEVEL);
      $fatal(1);
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("SCAN FLUSH FAIL %s: cannot read %s", LEVEL, table_file);
      $fatal(1);
    end
    foreach (length[i]) begin
      length[i] = -1;
      errors[i] = 0;
      marker_seen[i] = -1;
      ones[i] = 0;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] >= 0 || chain_length < 1) begin
        $display("SCAN FLUSH FAIL %s: bad line for chain %0d in %s", LEVEL, chain, table_file);
        $fatal(1);
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(handle);
    shortest = 1 << 30;
    foreach (length[i]) begin
      if (length[i] < 0) begin
        $display("SCAN FLUSH FAIL %s: chain %0d is missing from %s", LEVEL, i, table_file);
        $fatal(1);
      end
      if (i < first || i >= first + count)
        continue;
      if (length[i] > longest)
        longest = length[i];
      if (length[i] < shortest)
        shortest = length[i];
    end
    cycles = longest + MARKER_START + MARKER_LENGTH + TAIL;

    // bit n enters at the edge after cycle n and leaves a chain of length L in cycle n + L
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = first; i < first + count; i++) begin
        observed = scan_out[i];
        if (n >= length[i]) begin
          expected = pattern(n - length[i]) ^ inversions[i][0];
          if (observed !== expected) begin
            errors[i]++;
            if (errors[i] <= REPORTED)
              fail($sformatf("chain %0d: scan_out[%0d] is %b in shift cycle %0d, expected %b (bit %0d shifted in)",
                             i, i, observed, n, expected, n - length[i]));
          end
        end
        if ((observed ^ inversions[i][0]) === 1'b1)
          ones[i]++;
        else
          ones[i] = 0;
        if (ones[i] == MARKER_LENGTH && marker_seen[i] < 0)
          marker_seen[i] = n - MARKER_START - MARKER_LENGTH + 1;
      end
      for (int i = first; i < first + count; i++)
        scan_in[i] = pattern(n);
    end

    for (int i = first; i < first + count; i++) begin
      arrival = "no";
      if (marker_seen[i] >= 0)
        arrival = $sformatf("%0d", marker_seen[i]);
      $display("%s chain %0d: length %0d, inversions %0d, marker after %s cycles, %0d mismatches",
               LEVEL, i, length[i], inversions[i], arrival, errors[i]);
      if (marker_seen[i] < 0)
        fail($sformatf("chain %0d: the marker never arrived, the netlist gives %0d flops", i, length[i]));
      else if (marker_seen[i] != length[i])
        fail($sformatf("chain %0d: the marker arrived after %0d cycles, the netlist gives %0d flops", i, marker_seen[i], length[i]));
    end

    if (failures == 0 && subset) begin
      $display("SCAN FLUSH PASS %s: chains %0d to %0d, %0d to %0d flops, %0d shift cycles", LEVEL, first, first + count - 1, shortest, longest, cycles);
      $finish;
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS %s: %0d chains of %0d to %0d flops, %0d shift cycles", LEVEL, CHAINS, shortest, longest, cycles);
      $finish;
    end
    $display("SCAN FLUSH FAIL %s: %0d failed checks", LEVEL, failures);
    $fatal(1);
  end

endmodule
