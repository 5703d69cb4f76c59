module round_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [7:0]  head_lane,
  input  logic [4:0]  head_stamp,
  input  logic        head_late,
  input  logic        head_reserved,
  output logic        head_accept,

  input  logic [7:0]  lane_enable,
  input  logic [7:0]  credit_return,
  input  logic [7:0]  loaded_return,

  output logic [7:0]  dispatch_valid,
  output logic [7:0]  dispatch_step,
  output logic        dispatch_late,
  output logic [7:0]  dispatch_round,
  output logic [7:0]  dispatch_base,
  output logic        dispatch_first,

  output logic        count_valid,
  output logic [5:0]  count_index,
  output logic [7:0]  count_gap,
  output logic [31:0] count_rounds_dropped
);

  localparam int WINDOW = dec_pkg::WINDOW_ROUNDS;
  localparam int HALF = WINDOW / 2;
  localparam int SPAN_WIDTH = $clog2(WINDOW);

  // lane state
  logic [7:0]      stream_open;
  logic [7:0][7:0] next_round;
  logic [7:0][4:0] last_stamp;
  logic [7:0][7:0] next_base;
  logic [7:0][7:0] load_base;
  logic [7:0]      first_step;
  logic [7:0][5:0] pending_steps;
  logic [7:0][2:0] credits;

  // per-lane terms that do not depend on the head record. A late flag can
  // merge into rounds NB to n-1, whose stamps form the cyclic interval from
  // window_lower to window_upper. The stamp of round n-1 is kept as a register
  // of its own to keep a subtraction out of the classification.
  logic [7:0][SPAN_WIDTH-1:0] uncommitted;
  logic [7:0][7:0]            occupancy;
  logic [7:0]                 store_full;
  logic [7:0]                 no_credit;
  logic [7:0]                 steps_loaded;
  logic [7:0]                 issue_due;
  logic [7:0][4:0]            window_lower;
  logic [7:0][4:0]            window_upper;
  logic [7:0]                 window_wraps;
  logic [7:0]                 window_empty;

  for (genvar index = 0; index < 8; index++) begin : gen_lane_terms
    logic [7:0] round;
    logic [7:0] base;

    assign round = next_round[index];
    assign base = next_base[index];
    assign uncommitted[index] = round[SPAN_WIDTH-1:0] - base[SPAN_WIDTH-1:0];
    assign occupancy[index] = round - load_base[index];
    assign store_full[index] = occupancy[index] >= 8'd254;
    assign no_credit[index] = credits[index] == 3'd0;
    assign steps_loaded[index] = pending_steps[index] == 6'd0;
    assign issue_due[index] = uncommitted[index] == SPAN_WIDTH'(WINDOW - 1);
    assign window_lower[index] = base[4:0];
    assign window_upper[index] = last_stamp[index];
    assign window_wraps[index] = window_upper[index] < window_lower[index];
    assign window_empty[index] = uncommitted[index] == '0;
  end

  // head record fields; the lane comes one-hot
  logic [7:0] lane;
  logic [4:0] stamp;
  logic       late;
  logic       reserved;

  assign lane = head_lane;
  assign stamp = head_stamp;
  assign late = head_late;
  assign reserved = head_reserved;

  // stamp comparisons for every lane at once, selected by the head's lane at the end
  logic [7:0] next_match;
  logic [7:0] duplicate_match;
  logic [7:0] late_in_window;

  for (genvar index = 0; index < 8; index++) begin : gen_stamp_match
    logic [7:0] round;
    logic       above_lower;
    logic       below_upper;

    assign round = next_round[index];
    assign above_lower = stamp >= window_lower[index];
    assign below_upper = stamp <= window_upper[index];
    assign next_match[index] = stamp == round[4:0];
    assign duplicate_match[index] = stamp == window_upper[index];
    assign late_in_window[index] = !window_empty[index]
                                 & (window_wraps[index] ? (above_lower | below_upper) : (above_lower & below_upper));
  end

  // state of the head record's lane
  logic       lane_enabled;
  logic       lane_open;
  logic [7:0] lane_round;
  logic [7:0] lane_base;
  logic       lane_first;
  logic       lane_next_match;
  logic       lane_duplicate_match;
  logic       lane_late_in_window;
  logic       lane_issue_due;
  logic       lane_full;
  logic       lane_no_credit;
  logic       lane_loaded;

  always_comb begin
    lane_round = '0;
    lane_base = '0;
    lane_first = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (lane[index]) begin
        lane_round = lane_round | next_round[index];
        lane_base = lane_base | next_base[index];
        lane_first = lane_first | first_step[index];
      end
    end
  end

  assign lane_enabled = |(lane & lane_enable);
  assign lane_open = |(lane & stream_open);
  assign lane_next_match = |(lane & next_match);
  assign lane_duplicate_match = |(lane & duplicate_match);
  assign lane_late_in_window = |(lane & late_in_window);
  assign lane_issue_due = |(lane & issue_due);
  assign lane_full = |(lane & store_full);
  assign lane_no_credit = |(lane & no_credit);
  assign lane_loaded = |(lane & steps_loaded);

  // classification: reserved, disabled, late, new round
  logic kind_reserved;
  logic kind_disabled;
  logic kind_late_merge;
  logic kind_late_drop;
  logic kind_open;
  logic kind_next;
  logic kind_duplicate;
  logic kind_gap;
  logic active;
  logic new_round;
  logic starts_stream;
  logic stores;
  logic sends;
  logic issues;
  logic lane_busy;
  logic hold;

  assign kind_reserved = reserved;
  assign kind_disabled = !reserved & !lane_enabled;
  assign active = !reserved & lane_enabled;
  assign kind_late_merge = active & late & lane_open & lane_late_in_window;
  assign kind_late_drop = active & late & !(lane_open & lane_late_in_window);
  assign new_round = active & !late;
  assign kind_open = new_round & !lane_open;
  assign kind_duplicate = new_round & lane_open & lane_duplicate_match;
  assign kind_next = new_round & lane_open & lane_next_match;
  assign kind_gap = new_round & lane_open & !lane_duplicate_match & !lane_next_match;

  assign starts_stream = kind_open | kind_gap;
  assign stores = starts_stream | kind_next;
  assign sends = stores | kind_late_merge;
  assign issues = kind_next & lane_issue_due;

  // the lane state is written one cycle after a record is handled, so a
  // record for the same lane waits one cycle behind it
  logic       apply_valid;
  logic [7:0] apply_lane;

  assign lane_busy = active & apply_valid & |(apply_lane & lane);

  // stalls change when a record is handled, never how
  assign hold = lane_busy
              | (sends & lane_no_credit)
              | (stores & lane_full)
              | ((starts_stream | kind_late_merge) & !lane_loaded);

  assign head_accept = head_valid & !hold;

  logic [7:0] take;

  assign take = lane & {8{head_accept}};

  // dispatch to the record bus; a new round is always numbered {n[7:5], stamp}
  logic [2:0] late_upper;

  assign late_upper = lane_round[7:5] - 3'(stamp >= lane_round[4:0]);

  assign dispatch_valid = take & {8{sends}};
  assign dispatch_step = take & {8{issues}};
  assign dispatch_late = late;
  assign dispatch_round = {late ? late_upper : lane_round[7:5], stamp};
  assign dispatch_base = lane_base;
  assign dispatch_first = lane_first;

  // apply stage
  logic [4:0] apply_stamp;
  logic       apply_starts;
  logic       apply_next;
  logic       apply_issues;
  logic       apply_sends;
  logic       apply_reserved;
  logic       apply_disabled;
  logic       apply_gap;
  logic       apply_duplicate;
  logic       apply_late_merge;
  logic       apply_late_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= head_accept;
    end
  end

  always_ff @(posedge clk) begin
    apply_lane <= lane;
    apply_stamp <= stamp;
    apply_starts <= starts_stream;
    apply_next <= kind_next;
    apply_issues <= issues;
    apply_sends <= sends;
    apply_reserved <= kind_reserved;
    apply_disabled <= kind_disabled;
    apply_gap <= kind_gap;
    apply_duplicate <= kind_duplicate;
    apply_late_merge <= kind_late_merge;
    apply_late_drop <= kind_late_drop;
  end

  logic [7:0] apply_take;
  logic [7:0] apply_round;
  logic [7:0] apply_base;
  logic [2:0] apply_index;
  logic [7:0] store_round;
  logic [7:0] store_round_after;
  logic [7:0] base_after;

  assign apply_take = apply_lane & {8{apply_valid}};

  always_comb begin
    apply_round = '0;
    apply_base = '0;
    apply_index = '0;
    for (int index = 0; index < 8; index++) begin
      if (apply_lane[index]) begin
        apply_round = apply_round | next_round[index];
        apply_base = apply_base | next_base[index];
        apply_index = apply_index | 3'(index);
      end
    end
  end

  assign store_round = {apply_round[7:5], apply_stamp};
  assign store_round_after = store_round + 8'd1;
  assign base_after = apply_base + 8'(HALF);

  // closing follows the enable that the record in the apply stage was classified with
  logic [7:0] enable_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_applied <= 8'hFF;
    end else begin
      enable_applied <= lane_enable;
    end
  end

  // lane state update
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        stream_open[index] <= 1'b0;
        next_round[index] <= 8'd0;
        last_stamp[index] <= 5'h1F;
        next_base[index] <= 8'd0;
        load_base[index] <= 8'd0;
        first_step[index] <= 1'b0;
        pending_steps[index] <= 6'd0;
        credits[index] <= 3'd4;
      end else begin
        if (!enable_applied[index]) begin
          stream_open[index] <= 1'b0;
        end

        if (apply_take[index] & apply_starts) begin
          stream_open[index] <= 1'b1;
          next_round[index] <= store_round_after;
          last_stamp[index] <= apply_stamp;
          next_base[index] <= store_round;
          first_step[index] <= 1'b1;
        end else if (apply_take[index] & apply_next) begin
          next_round[index] <= store_round_after;
          last_stamp[index] <= apply_stamp;
          if (apply_issues) begin
            next_base[index] <= base_after;
            first_step[index] <= 1'b0;
          end
        end

        // no step is in flight when a stream starts, so no load can return with it
        if (apply_take[index] & apply_starts) begin
          load_base[index] <= store_round;
        end else if (loaded_return[index]) begin
          load_base[index] <= load_base[index] + 8'(HALF);
        end

        pending_steps[index] <= pending_steps[index] + 6'(apply_take[index] & apply_issues) - 6'(loaded_return[index]);
        credits[index] <= credits[index] + 3'(credit_return[index]) - 3'(apply_take[index] & apply_sends);
      end
    end
  end

  // events for the counters
  logic [31:0] rounds_dropped;

  always_comb begin
    rounds_dropped = '0;
    for (int index = 0; index < 8; index++) begin
      if (stream_open[index] & (!enable_applied[index] | (apply_take[index] & apply_gap))) begin
        rounds_dropped[4*index +: 4] = 4'(uncommitted[index]);
      end
    end
  end

  // every handled record moves exactly one counter: per lane rounds stored,
  // late flags merged, late flags dropped and duplicates, then reserved and disabled
  logic [5:0] apply_counter;

  always_comb begin
    if (apply_reserved) begin
      apply_counter = 6'd32;
    end else if (apply_disabled) begin
      apply_counter = 6'd33;
    end else if (apply_late_merge) begin
      apply_counter = {1'b0, apply_index, 2'd1};
    end else if (apply_late_drop) begin
      apply_counter = {1'b0, apply_index, 2'd2};
    end else if (apply_duplicate) begin
      apply_counter = {1'b0, apply_index, 2'd3};
    end else begin
      apply_counter = {1'b0, apply_index, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_index <= 6'd0;
      count_gap <= 8'd0;
      count_rounds_dropped <= '0;
    end else begin
      count_valid <= apply_valid;
      count_index <= apply_counter;
      count_gap <= apply_take & {8{apply_gap}};
      count_rounds_dropped <= rounds_dropped;
    end
  end

endmodule
