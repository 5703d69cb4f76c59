`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.04167;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.7;
  localparam real APB_RESET_NS = 130.0;
  localparam real CORE_RESET_NS = 150.0;
  localparam int STIM_DEPTH = 16384;
  localparam int QUIET_CYCLES = 1500;
  localparam int APB_TIMEOUT = 64;
  localparam int RECORD_TIMEOUT = 20000;
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic [71:0] rec_data = '0;
  wire rec_ready;
  wire corr_valid;
  logic corr_ready = 1'b0;
  wire [31:0] corr_data;
  wire [7:0] corr_logical;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;

  daffodil_dec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_data   (corr_data),
    .corr_logical(corr_logical),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  int failures = 0;
  longint core_cycles = 0;
  longint apb_cycles = 0;
  longint words = 0;
  longint records = 0;
  longint last_word = 0;
  longint idle_data_unknown = 0;
  longint idle_read_unknown = 0;
  bit checking_core = 1'b0;
  bit checking_apb = 1'b0;

  function automatic void fail(string text);
    failures++;
    $display("FOUR STATE FAIL: %s (at %0.3f ns)", text, $realtime);
    if (failures == REPORTED) begin
      $display("FOUR STATE FAIL: stopped at %0d failed checks", failures);
      $fatal(1);
    end
  endfunction

  // control outputs every cycle after reset, data outputs when qualified
  always @(negedge clk) begin
    if (checking_core) begin
      core_cycles++;
      if ($isunknown(rec_ready))
        fail($sformatf("rec_ready is %b in core cycle %0d after reset", rec_ready, core_cycles));
      if ($isunknown(corr_valid))
        fail($sformatf("corr_valid is %b in core cycle %0d after reset", corr_valid, core_cycles));
      if ($isunknown(corr_logical))
        fail($sformatf("corr_logical is %b in core cycle %0d after reset", corr_logical, core_cycles));
      if (corr_valid === 1'b1 && $isunknown(corr_data))
        fail($sformatf("corr_data is %h with corr_valid in core cycle %0d after reset", corr_data, core_cycles));
      if (corr_valid !== 1'b1 && $isunknown(corr_data))
        idle_data_unknown++;
    end
  end

  always @(negedge apb_clk) begin
    if (checking_apb) begin
      apb_cycles++;
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is %b in APB cycle %0d after reset", apb_pready, apb_cycles));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr is %b in APB cycle %0d after reset", apb_pslverr, apb_cycles));
      if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata is %h in a read completing in APB cycle %0d", apb_prdata, apb_cycles));
      else if ($isunknown(apb_prdata))
        idle_read_unknown++;
    end
  end

  // one word leaves at every edge with both valid and ready; ready is low one cycle in four
  always @(posedge clk) begin
    if (checking_core && corr_valid === 1'b1 && corr_ready) begin
      words++;
      last_word = core_cycles;
    end
  end

  always @(negedge clk)
    corr_ready <= (core_cycles % 4) != 3;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s of %03h got no apb_pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_record(logic [71:0] data);
    int waited;
    @(negedge clk);
    rec_valid = 1'b1;
    rec_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rec_ready !== 1'b1 && waited < RECORD_TIMEOUT);
    if (rec_ready !== 1'b1) begin
      fail($sformatf("rec_ready stayed low for %0d cycles", RECORD_TIMEOUT));
      $display("FOUR STATE FAIL: %0d failed checks", failures);
      $fatal(1);
    end
    records++;
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  int quiet_cycles = QUIET_CYCLES;

  task automatic wait_quiet();
    longint start;
    start = core_cycles;
    while (core_cycles - last_word < quiet_cycles || core_cycles - start < quiet_cycles)
      @(negedge clk);
  endtask

  logic [95:0] stim [STIM_DEPTH];
  logic [31:0] expected_words [STIM_DEPTH];

  // unknown words of lane 0's SRAM models, which stand for all
  function automatic int unknown_words();
    int count;
    count = 0;
`ifdef NETLIST
    for (int i = 0; i < 128; i++) begin
      count += $isunknown(dut.u_lane0.\u_store_even.u_macro .mem[i]);
      count += $isunknown(dut.u_lane0.\u_store_odd.u_macro .mem[i]);
    end
    for (int i = 0; i < 64; i++)
      count += $isunknown(dut.u_lane0.\u_corr_ram.u_macro .mem[i]);
`else
    for (int i = 0; i < 128; i++) begin
      count += $isunknown(dut.u_lane0.u_store_even.u_macro.mem[i]);
      count += $isunknown(dut.u_lane0.u_store_odd.u_macro.mem[i]);
    end
    for (int i = 0; i < 64; i++)
      count += $isunknown(dut.u_lane0.u_corr_ram.u_macro.mem[i]);
`endif
    return count;
  endfunction

  initial begin
    string case_file;
    string expected_file;
    logic [31:0] value;
    int expected_count;
    int unknown_at_zero;
    int unknown_at_release;

    if (!$value$plusargs("stim=%s", case_file)) begin
      $display("FOUR STATE FAIL: no +stim= vector file");
      $fatal(1);
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("FOUR STATE FAIL: no +expected= word file");
      $fatal(1);
    end
    void'($value$plusargs("quiet=%d", quiet_cycles));
    foreach (stim[i])
      stim[i] = '1;
    foreach (expected_words[i])
      expected_words[i] = '1;
    $readmemh(case_file, stim);
    $readmemh(expected_file, expected_words);
    if (stim[0] === '1 || expected_words[0] === '1) begin
      $display("FOUR STATE FAIL: %s or %s is missing or empty", case_file, expected_file);
      $fatal(1);
    end
    expected_count = 0;
    while (expected_words[expected_count] !== 32'hFFFF_FFFF)
      expected_count++;

    // Words are counted before the first clock edge, because a netlist's flops
    // power up at random and a write enable that starts high can write a word
    // before the reset reaches it.
    #(CLK_PERIOD / 4.0);
    unknown_at_zero = unknown_words();
    if (unknown_at_zero != 320)
      fail($sformatf("only %0d of the 320 words of lane 0's SRAM models are unknown before the first clock edge", unknown_at_zero));

    #(APB_RESET_NS - $realtime);
    apb_rst_n = 1'b1;
    @(negedge apb_clk);
    checking_apb = 1'b1;
    #(CORE_RESET_NS - $realtime);
    rst_n = 1'b1;
    @(negedge clk);
    checking_core = 1'b1;
    unknown_at_release = unknown_words();

    // registers first, then the vectors' records and register items
    apb_access(1'b0, 12'h000, 32'd0, value);
    apb_access(1'b1, 12'h044, 32'h0000_0033, value);
    apb_access(1'b0, 12'h044, 32'd0, value);
    apb_access(1'b1, 12'h044, 32'h0000_0044, value);
    apb_access(1'b0, 12'h004, 32'd0, value);

    for (int i = 0; i < STIM_DEPTH && stim[i][79:72] != 8'hFF; i++) begin
      repeat (int'(stim[i][95:80]))
        @(negedge clk);
      case (stim[i][79:72])
        8'h00: send_record(stim[i][71:0]);
        8'h01: apb_access(1'b1, stim[i][43:32], stim[i][31:0], value);
        8'h02: apb_access(1'b0, stim[i][43:32], 32'd0, value);
        8'h03: wait_quiet();
        default: fail($sformatf("%s line %0d has the unknown opcode %02h", case_file, i + 1, stim[i][79:72]));
      endcase
    end
    wait_quiet();

    for (int lane = 0; lane < 8; lane++)
      apb_access(1'b0, 12'h100 + 12'(32 * lane), 32'd0, value);

    $display("four-state run: %0d records, %0d of %0d correction words, %0d core cycles and %0d APB cycles checked",
             records, words, expected_count, core_cycles, apb_cycles);
    $display("four-state run: corr_data unknown in %0d cycles without corr_valid, apb_prdata unknown in %0d APB cycles outside a read",
             idle_data_unknown, idle_read_unknown);
    $display("four-state run: %0d of lane 0's 320 SRAM words unknown before the first clock edge, %0d at reset release, %0d at the end",
             unknown_at_zero, unknown_at_release, unknown_words());
    if (records == 0 || words != expected_count)
      fail("the stimulus did not run to its end, so the check is incomplete");
    if (failures == 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL: %0d failed checks", failures);
    $fatal(1);
  end

endmodule
