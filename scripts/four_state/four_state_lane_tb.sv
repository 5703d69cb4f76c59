`timescale 1ns/1ps

module four_state_lane_tb;

  localparam real CLK_PERIOD = 1.04167;
  localparam int RESET_CYCLES = 32;
  localparam int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS;
  localparam int HALF = WINDOW_ROUNDS / 2;
  localparam int ROUNDS = WINDOW_ROUNDS + HALF;
  localparam int STEPS = 2;
  localparam int WORDS = STEPS * HALF;
  localparam int CREDITS = 4;
  localparam int CREDIT_DELAY = 3;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int REPORTED = 20;

  // stream from reset, numbered as the sequencer numbers a first stamp of 0x17
  localparam logic [7:0] FIRST_ROUND = 8'h17;
  localparam int FLIP_ROUND = 2;
  localparam int FLIP_QUBIT = 5;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_late = 1'b0;
  logic [7:0] rec_round = '0;
  logic [48:0] rec_record = '0;
  wire rec_credit;
  logic seq_step = 1'b0;
  logic [7:0] seq_base = '0;
  logic seq_first = 1'b0;
  wire corr_credit;
  wire corr_valid;
  wire [27:0] corr_word;
  wire stat_loaded;
  wire stat_done;
  wire stat_overrun;
  wire [11:0] stat_cycles;
  wire [3:0] scan_out;

  dec_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .rec_valid       (rec_valid),
    .rec_late        (rec_late),
    .rec_round       (rec_round),
    .rec_record      (rec_record),
    .rec_credit      (rec_credit),
    .seq_step        (seq_step),
    .seq_base        (seq_base),
    .seq_first       (seq_first),
    .cfg_weight_space(4'd4),
    .cfg_weight_time (4'd4),
    .corr_valid      (corr_valid),
    .corr_word       (corr_word),
    .corr_credit     (corr_credit),
    .stat_loaded     (stat_loaded),
    .stat_done       (stat_done),
    .stat_overrun    (stat_overrun),
    .stat_cycles     (stat_cycles)
  );

  int failures = 0;
  longint cycles = 0;
  int records = 0;
  int words = 0;
  int loaded = 0;
  int done = 0;
  int credits = CREDITS;
  bit checking = 1'b0;
  logic [CREDIT_DELAY-1:0] credit_return = '0;

  function automatic void fail(string text);
    failures++;
    $display("FOUR STATE FAIL: %s (at %0.3f ns)", text, $realtime);
    if (failures == REPORTED) begin
      $display("FOUR STATE FAIL: stopped at %0d failed checks", failures);
      $fatal(1);
    end
  endfunction

  // control outputs every cycle after reset, qualified outputs with their qualifier
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(rec_credit))
        fail($sformatf("rec_credit is %b in cycle %0d after reset", rec_credit, cycles));
      if ($isunknown(corr_valid))
        fail($sformatf("corr_valid is %b in cycle %0d after reset", corr_valid, cycles));
      if ($isunknown(stat_loaded))
        fail($sformatf("stat_loaded is %b in cycle %0d after reset", stat_loaded, cycles));
      if ($isunknown(stat_done))
        fail($sformatf("stat_done is %b in cycle %0d after reset", stat_done, cycles));
      if (corr_valid === 1'b1 && $isunknown(corr_word))
        fail($sformatf("corr_word is %h with corr_valid in cycle %0d after reset", corr_word, cycles));
      if (stat_done === 1'b1 && $isunknown({stat_overrun, stat_cycles}))
        fail($sformatf("stat_overrun, stat_cycles are %b, %h with stat_done in cycle %0d after reset",
                       stat_overrun, stat_cycles, cycles));
    end
  end

  // the top's side of the credits: one ingress credit back per rec_credit,
  // one egress credit back per word some cycles after it leaves
  always @(posedge clk) begin
    if (checking) begin
      if (rec_credit === 1'b1)
        credits++;
      if (rec_valid === 1'b1)
        credits--;
      if (corr_valid === 1'b1)
        words++;
      if (stat_loaded === 1'b1)
        loaded++;
      if (stat_done === 1'b1)
        done++;
      credit_return <= {credit_return[CREDIT_DELAY-2:0], corr_valid === 1'b1};
    end
  end

  assign corr_credit = credit_return[CREDIT_DELAY-1];

  // unknown words of the three SRAM models
  function automatic int unknown_words();
    int count;
    count = 0;
    for (int i = 0; i < 128; i++) begin
      count += $isunknown(dut.\u_store_even.u_macro .mem[i]);
      count += $isunknown(dut.\u_store_odd.u_macro .mem[i]);
    end
    for (int i = 0; i < 64; i++)
      count += $isunknown(dut.\u_corr_ram.u_macro .mem[i]);
    return count;
  endfunction

  // an error-free stream from reset but for one data qubit flipped in round s+2
  function automatic logic [48:0] record_of(int round);
    logic [16:0] phase;
    phase = (round >= FLIP_ROUND) ? 17'(1) << FLIP_QUBIT : '0;
    return {33'd0, phase[15:0] ^ phase[16:1]};
  endfunction

  task automatic send_round(int round, bit step, logic [7:0] base, bit first);
    @(negedge clk);
    while (credits == 0)
      @(negedge clk);
    rec_valid = 1'b1;
    rec_round = FIRST_ROUND + 8'(round);
    rec_record = record_of(round);
    seq_step = step;
    seq_base = base;
    seq_first = first;
    records++;
    @(negedge clk);
    rec_valid = 1'b0;
    seq_step = 1'b0;
  endtask

  initial begin
    int unknown_at_zero;
    int unknown_at_release;

    // counted before the first clock edge, as in the die-level run
    #(CLK_PERIOD / 4.0);
    unknown_at_zero = unknown_words();
    if (unknown_at_zero != 320)
      fail($sformatf("only %0d of the lane's 320 SRAM words are unknown before the first clock edge", unknown_at_zero));

    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    unknown_at_release = unknown_words();

    // the first step is issued with round s+W-1, the second with round s+W+W/2-1
    for (int round = 0; round < ROUNDS; round++)
      send_round(round, (round + 1) % HALF == 0 && round >= WINDOW_ROUNDS - 1,
                 FIRST_ROUND + 8'(round + 1 - WINDOW_ROUNDS), round == WINDOW_ROUNDS - 1);

    while ((words < WORDS || done < STEPS) && cycles < TIMEOUT_CYCLES)
      @(negedge clk);
    repeat (16)
      @(negedge clk);

    $display("four-state lane run: %0d records, %0d of %0d steps loaded and done, %0d of %0d correction words, %0d cycles checked",
             records, done, STEPS, words, WORDS, cycles);
    $display("four-state lane run: %0d of the lane's 320 SRAM words unknown before the first clock edge, %0d at reset release, %0d at the end",
             unknown_at_zero, unknown_at_release, unknown_words());
    if (loaded != STEPS || done != STEPS || words != WORDS || credits != CREDITS)
      fail("the stimulus did not run to its end, so the check is incomplete");
    if (failures == 0) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL: %0d failed checks", failures);
    $fatal(1);
  end

endmodule
