module dec_lane #(
  parameter int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        rec_valid,
  input  logic        rec_late,
  input  logic [7:0]  rec_round,
  input  logic [48:0] rec_record,
  output logic        rec_credit,
  input  logic        seq_step,
  input  logic [7:0]  seq_base,
  input  logic        seq_first,
  input  logic [3:0]  cfg_weight_space,
  input  logic [3:0]  cfg_weight_time,
  output logic        corr_valid,
  output logic [27:0] corr_word,
  input  logic        corr_credit,
  output logic        stat_loaded,
  output logic        stat_done,
  output logic        stat_overrun,
  output logic [11:0] stat_cycles
);

  localparam int HALF = WINDOW_ROUNDS / 2;

  // chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // reset and input registers
  logic        lane_rst_n;
  logic        in_rec_valid;
  logic        in_rec_late;
  logic [7:0]  in_rec_round;
  logic [48:0] in_rec_record;
  logic        in_seq_step;
  logic [7:0]  in_seq_base;
  logic        in_seq_first;
  logic [3:0]  in_weight_space;
  logic [3:0]  in_weight_time;
  logic        in_corr_credit;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      in_rec_valid <= 1'b0;
      in_seq_step <= 1'b0;
      in_corr_credit <= 1'b0;
    end else begin
      in_rec_valid <= rec_valid;
      in_seq_step <= seq_step;
      in_corr_credit <= corr_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_rec_late <= rec_late;
    in_rec_round <= rec_round;
    in_rec_record <= rec_record;
    in_seq_base <= seq_base;
    in_seq_first <= seq_first;
    in_weight_space <= cfg_weight_space;
    in_weight_time <= cfg_weight_time;
  end

  // record store
  logic        even_enable;
  logic        even_write_enable;
  logic [6:0]  even_address;
  logic [63:0] even_read_data;
  logic        odd_enable;
  logic        odd_write_enable;
  logic [6:0]  odd_address;
  logic [63:0] odd_read_data;
  logic [63:0] store_write_data;

  lane_store_ram u_store_even (
    .clk          (clk),
    .enable       (even_enable),
    .write_enable (even_write_enable),
    .address      (even_address),
    .write_data   (store_write_data),
    .read_data    (even_read_data)
  );

  lane_store_ram u_store_odd (
    .clk          (clk),
    .enable       (odd_enable),
    .write_enable (odd_write_enable),
    .address      (odd_address),
    .write_data   (store_write_data),
    .read_data    (odd_read_data)
  );

  // ingress
  logic        step_start;
  logic [7:0]  step_base;
  logic        step_first;
  logic        load_own;
  logic        load_even_enable;
  logic        load_odd_enable;
  logic [6:0]  load_even_address;
  logic [6:0]  load_odd_address;
  logic [48:0] even_data;
  logic [48:0] odd_data;
  logic        ing_fence_clear;

  lane_ingress u_ingress (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .rec_valid         (in_rec_valid),
    .rec_late          (in_rec_late),
    .rec_round         (in_rec_round),
    .rec_record        (in_rec_record),
    .seq_step          (in_seq_step),
    .step_start        (step_start),
    .load_own          (load_own),
    .load_even_enable  (load_even_enable),
    .load_odd_enable   (load_odd_enable),
    .load_even_address (load_even_address),
    .load_odd_address  (load_odd_address),
    .even_data         (even_data),
    .odd_data          (odd_data),
    .rec_credit        (rec_credit),
    .ing_fence_clear   (ing_fence_clear),
    .even_enable       (even_enable),
    .even_write_enable (even_write_enable),
    .even_address      (even_address),
    .odd_enable        (odd_enable),
    .odd_write_enable  (odd_write_enable),
    .odd_address       (odd_address),
    .store_write_data  (store_write_data)
  );

  // loader
  logic [16:0] cm_frame;
  logic [15:0] cm_carry;
  logic        ld_shift;
  logic [31:0] ld_event;
  logic [33:0] ld_erase;
  logic [31:0] ld_lowconf;
  logic        loaded;

  lane_loader #(
    .WINDOW_ROUNDS (WINDOW_ROUNDS)
  ) u_loader (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .step_start        (step_start),
    .step_base         (step_base),
    .step_first        (step_first),
    .cm_frame          (cm_frame),
    .cm_carry          (cm_carry),
    .even_read_data    (even_read_data),
    .odd_read_data     (odd_read_data),
    .load_own          (load_own),
    .load_even_enable  (load_even_enable),
    .load_odd_enable   (load_odd_enable),
    .load_even_address (load_even_address),
    .load_odd_address  (load_odd_address),
    .even_data         (even_data),
    .odd_data          (odd_data),
    .ld_shift          (ld_shift),
    .ld_event          (ld_event),
    .ld_erase          (ld_erase),
    .ld_lowconf        (ld_lowconf),
    .stat_loaded       (loaded)
  );

  // step control
  logic                     array_clk;
  logic [3:0]               w_space;
  logic [3:0]               w_time;
  logic                     cmd_init;
  logic                     cmd_root;
  logic                     cmd_up;
  logic                     cmd_down;
  logic                     cmd_grow;
  logic                     cmd_peel;
  logic [WINDOW_ROUNDS-1:0] row_change;
  logic [WINDOW_ROUNDS-1:0] row_odd;
  logic                     cm_start;
  logic [7:0]               cm_base;
  logic                     cm_overrun;
  logic                     cm_room;
  logic                     done;
  logic                     overrun;
  logic [11:0]              cycles;

  uf_control #(
    .WINDOW_ROUNDS (WINDOW_ROUNDS)
  ) u_control (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .q_step           (in_seq_step),
    .q_base           (in_seq_base),
    .q_first          (in_seq_first),
    .ing_fence_clear  (ing_fence_clear),
    .cm_room          (cm_room),
    .cfg_weight_space (in_weight_space),
    .cfg_weight_time  (in_weight_time),
    .row_change       (row_change),
    .row_odd          (row_odd),
    .array_clk        (array_clk),
    .step_start       (step_start),
    .step_base        (step_base),
    .step_first       (step_first),
    .w_space          (w_space),
    .w_time           (w_time),
    .cmd_init         (cmd_init),
    .cmd_root         (cmd_root),
    .cmd_up           (cmd_up),
    .cmd_down         (cmd_down),
    .cmd_grow         (cmd_grow),
    .cmd_peel         (cmd_peel),
    .cm_start         (cm_start),
    .cm_base          (cm_base),
    .cm_overrun       (cm_overrun),
    .stat_done        (done),
    .stat_overrun     (overrun),
    .stat_cycles      (cycles)
  );

  // node array
  logic [HALF*17-1:0] sel_space;
  logic [15:0]        sel_carry;

  uf_array #(
    .WINDOW_ROUNDS (WINDOW_ROUNDS)
  ) u_array (
    .clk        (array_clk),
    .ld_shift   (ld_shift),
    .ld_event   (ld_event),
    .ld_erase   (ld_erase),
    .ld_lowconf (ld_lowconf),
    .w_space    (w_space),
    .w_time     (w_time),
    .cmd_init   (cmd_init),
    .cmd_root   (cmd_root),
    .cmd_up     (cmd_up),
    .cmd_down   (cmd_down),
    .cmd_grow   (cmd_grow),
    .cmd_peel   (cmd_peel),
    .row_change (row_change),
    .row_odd    (row_odd),
    .sel_space  (sel_space),
    .sel_carry  (sel_carry)
  );

  // commit and correction ring
  logic        ring_enable;
  logic        ring_write_enable;
  logic [5:0]  ring_address;
  logic [27:0] ring_write_data;
  logic [27:0] ring_read_data;

  lane_commit #(
    .WINDOW_ROUNDS (WINDOW_ROUNDS)
  ) u_commit (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .cm_start          (cm_start),
    .cm_base           (cm_base),
    .cm_overrun        (cm_overrun),
    .sel_space         (sel_space),
    .sel_carry         (sel_carry),
    .corr_credit       (in_corr_credit),
    .ring_read_data    (ring_read_data),
    .cm_frame          (cm_frame),
    .cm_carry          (cm_carry),
    .cm_room           (cm_room),
    .ring_enable       (ring_enable),
    .ring_write_enable (ring_write_enable),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .corr_valid        (corr_valid),
    .corr_word         (corr_word)
  );

  lane_corr_ram u_corr_ram (
    .clk          (clk),
    .enable       (ring_enable),
    .write_enable (ring_write_enable),
    .address      (ring_address),
    .write_data   (ring_write_data),
    .read_data    (ring_read_data)
  );

  // status registers at the east pins
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stat_loaded <= 1'b0;
      stat_done <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      stat_loaded <= loaded;
      stat_done <= done;
      stat_overrun <= overrun;
    end
  end

  always_ff @(posedge clk) begin
    stat_cycles <= cycles;
  end

endmodule
