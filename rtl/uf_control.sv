module uf_control #(
  parameter int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     q_step,
  input  logic [7:0]               q_base,
  input  logic                     q_first,
  input  logic                     ing_fence_clear,
  input  logic                     cm_room,
  input  logic [3:0]               cfg_weight_space,
  input  logic [3:0]               cfg_weight_time,
  input  logic [WINDOW_ROUNDS-1:0] row_change,
  input  logic [WINDOW_ROUNDS-1:0] row_odd,
  output logic                     array_clk,
  output logic                     step_start,
  output logic [7:0]               step_base,
  output logic                     step_first,
  output logic [3:0]               w_space,
  output logic [3:0]               w_time,
  output logic                     cmd_init,
  output logic                     cmd_root,
  output logic                     cmd_up,
  output logic                     cmd_down,
  output logic                     cmd_grow,
  output logic                     cmd_peel,
  output logic                     cm_start,
  output logic [7:0]               cm_base,
  output logic                     cm_overrun,
  output logic                     stat_done,
  output logic                     stat_overrun,
  output logic [11:0]              stat_cycles
);

  localparam int HALF = WINDOW_ROUNDS / 2;
  localparam int T_LOAD = HALF + 6;
  localparam int T_COMMIT = HALF + 2;
  localparam int CAP = 160 * WINDOW_ROUNDS - 40;
  localparam int D_END = CAP - 1 - T_COMMIT;
  localparam int R = 3;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    INIT,
    ROOT,
    UP,
    DOWN,
    GROW,
    PEEL,
    COMMIT
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [1:0]  update;
  logic [1:0]  update_next;
  logic [11:0] cycle;
  logic [3:0]  tail;
  logic        init_due;
  logic        cap_due;
  logic        overrun;
  logic        forced;
  logic        running;
  logic        last;
  logic        array_busy;
  logic        change_all;
  logic        odd_all;
  logic        settled;
  logic        decoding;

  // step queue
  logic [5:0] count;

  assign running = (phase != IDLE);
  assign step_start = (count != 6'd0) & ~running & ing_fence_clear & cm_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      step_base <= 8'd0;
      step_first <= 1'b0;
    end else begin
      count <= count + {5'd0, q_step} - {5'd0, step_start};
      if (q_step & (count == 6'd0)) begin
        step_base <= q_base;
        step_first <= q_first;
      end else if (step_start) begin
        step_base <= step_base + 8'(HALF);
        step_first <= 1'b0;
      end
    end
  end

  // step sampling
  always_ff @(posedge clk) begin
    if (step_start) begin
      w_space <= cfg_weight_space;
      w_time <= cfg_weight_time;
      cm_base <= step_base;
    end
  end

  // third reduction stage
  always_ff @(posedge clk) begin
    change_all <= |row_change;
    odd_all <= |row_odd;
  end

  // phase sequence
  assign settled = (update == 2'(R)) & ~change_all;
  assign decoding = (phase == ROOT) | (phase == UP) | (phase == DOWN) | (phase == GROW);
  assign last = (phase == COMMIT) & (tail == 4'd0);

  always_comb begin
    phase_next = phase;
    update_next = (update == 2'(R)) ? update : update + 2'd1;
    forced = 1'b0;
    case (phase)
      IDLE: begin
        if (step_start) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (init_due) begin
          phase_next = INIT;
        end
      end
      INIT: begin
        phase_next = ROOT;
        update_next = 2'd0;
      end
      ROOT: begin
        if (settled) begin
          phase_next = UP;
          update_next = 2'd0;
        end
      end
      UP: begin
        if (settled) begin
          phase_next = DOWN;
          update_next = 2'd0;
        end
      end
      DOWN: begin
        if (settled) begin
          if (odd_all) begin
            phase_next = GROW;
          end else begin
            phase_next = PEEL;
          end
          update_next = 2'd0;
        end
      end
      GROW: begin
        if (update == 2'(R)) begin
          if (change_all) begin
            phase_next = ROOT;
          end else begin
            phase_next = GROW;
          end
          update_next = 2'd0;
        end
      end
      PEEL: begin
        phase_next = COMMIT;
      end
      COMMIT: begin
        if (last) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase

    // cycle cap
    if (cap_due & decoding & (phase_next != PEEL)) begin
      phase_next = PEEL;
      forced = 1'b1;
    end
  end

  assign cmd_init = (phase_next == INIT);
  assign cmd_root = (phase_next == ROOT);
  assign cmd_up = (phase_next == UP);
  assign cmd_down = (phase_next == DOWN);
  assign cmd_grow = (phase_next == GROW) & (update_next == 2'd0);
  assign cmd_peel = (phase_next == PEEL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      update <= 2'd0;
    end else begin
      phase <= phase_next;
      update <= update_next;
    end
  end

  // step cycle count and its marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 12'd0;
      init_due <= 1'b0;
      cap_due <= 1'b0;
    end else begin
      if (step_start) begin
        cycle <= 12'd1;
      end else if (last) begin
        cycle <= 12'd0;
      end else if (running) begin
        cycle <= cycle + 12'd1;
      end
      init_due <= running & (cycle == 12'(T_LOAD - 3));
      cap_due <= running & (cycle == 12'(D_END - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (step_start) begin
      overrun <= 1'b0;
    end else if (forced) begin
      overrun <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PEEL) begin
      tail <= 4'(T_COMMIT - 1);
    end else if (phase == COMMIT) begin
      tail <= tail - 4'd1;
    end
  end

  // commit and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_start <= 1'b0;
      stat_done <= 1'b0;
      stat_overrun <= 1'b0;
      stat_cycles <= 12'd0;
    end else begin
      cm_start <= (phase == PEEL);
      stat_done <= last;
      stat_overrun <= last & overrun;
      if (last) begin
        stat_cycles <= cycle + 12'd1;
      end
    end
  end

  assign cm_overrun = overrun;

  // array clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_busy <= 1'b0;
    end else if (step_start) begin
      array_busy <= 1'b1;
    end else if (phase == PEEL) begin
      array_busy <= 1'b0;
    end
  end

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (step_start | array_busy),
    .test_enable (scan_en | test_mode),
    .gated_clk   (array_clk)
  );

endmodule
