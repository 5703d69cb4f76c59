module lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic        rec_late,
  input  logic [7:0]  rec_round,
  input  logic [48:0] rec_record,
  input  logic        seq_step,
  input  logic        step_start,
  input  logic        load_own,
  input  logic        load_even_enable,
  input  logic        load_odd_enable,
  input  logic [6:0]  load_even_address,
  input  logic [6:0]  load_odd_address,
  input  logic [48:0] even_data,
  input  logic [48:0] odd_data,
  output logic        rec_credit,
  output logic        ing_fence_clear,
  output logic        even_enable,
  output logic        even_write_enable,
  output logic [6:0]  even_address,
  output logic        odd_enable,
  output logic        odd_write_enable,
  output logic [6:0]  odd_address,
  output logic [63:0] store_write_data
);

  localparam int DEPTH = 4;

  // record fifo
  logic [57:0] entry [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        push;
  logic        pop;

  assign push = rec_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= {rec_late, rec_round, rec_record};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      count <= count_next;
    end
  end

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  logic        head_late;
  logic [7:0]  head_round;
  logic [48:0] head_record;

  assign {head_late, head_round, head_record} = entry[head];

  // store access
  // Nothing new starts from the step_start cycle until the loader's last read.
  // A merge already reading writes back at most one cycle into the step, ahead
  // of the loader's first read in cycle 2.
  logic merge_wait;
  logic merge_write;
  logic start;
  logic write_round;
  logic read_round;
  logic access;
  logic odd_bank;

  assign start = (count != 3'd0) & ~merge_wait & ~merge_write & ~load_own & ~step_start;
  assign write_round = start & ~head_late;
  assign read_round = start & head_late;
  assign pop = write_round | merge_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_wait <= 1'b0;
      merge_write <= 1'b0;
      rec_credit <= 1'b0;
    end else begin
      merge_wait <= read_round;
      merge_write <= merge_wait;
      rec_credit <= pop;
    end
  end

  // late erasures are ORed into the word read two cycles earlier
  logic [48:0] stored;
  logic [48:0] merged;

  assign stored = odd_bank ? odd_data : even_data;
  assign merged = stored | {16'd0, head_record[32:16], 16'd0};
  assign store_write_data = {15'd0, merge_write ? merged : head_record};

  assign access = write_round | read_round | merge_write;
  assign odd_bank = head_round[0];

  assign even_enable = load_even_enable | (access & ~odd_bank);
  assign even_write_enable = (write_round | merge_write) & ~odd_bank;
  assign even_address = load_even_enable ? load_even_address : head_round[7:1];

  assign odd_enable = load_odd_enable | (access & odd_bank);
  assign odd_write_enable = (write_round | merge_write) & odd_bank;
  assign odd_address = load_odd_enable ? load_odd_address : head_round[7:1];

  // step fence
  logic [2:0] fence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence <= 3'd0;
    end else if (seq_step) begin
      fence <= count_next;
    end else if (pop & (fence != 3'd0)) begin
      fence <= fence - 3'd1;
    end
  end

  assign ing_fence_clear = (fence == 3'd0);

endmodule
