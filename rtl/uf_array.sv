module uf_array #(
  parameter int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS
) (
  input  logic                            clk,
  input  logic                            ld_shift,
  input  logic [31:0]                     ld_event,
  input  logic [33:0]                     ld_erase,
  input  logic [31:0]                     ld_lowconf,
  input  logic [3:0]                      w_space,
  input  logic [3:0]                      w_time,
  input  logic                            cmd_init,
  input  logic                            cmd_root,
  input  logic                            cmd_up,
  input  logic                            cmd_down,
  input  logic                            cmd_grow,
  input  logic                            cmd_peel,
  output logic [WINDOW_ROUNDS-1:0]        row_change,
  output logic [WINDOW_ROUNDS-1:0]        row_odd,
  output logic [(WINDOW_ROUNDS/2)*17-1:0] sel_space,
  output logic [15:0]                     sel_carry
);

  localparam int ROWS = WINDOW_ROUNDS;
  localparam int HALF = WINDOW_ROUNDS / 2;
  localparam int COLUMNS = 16;
  localparam int QUBITS = 17;
  localparam int LW = $clog2(COLUMNS * ROWS + 1);
  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int DOWN = 2;
  localparam int UP = 3;

  logic [LW-1:0] label [ROWS][COLUMNS];
  logic [3:0]    peel_edge [ROWS][COLUMNS];
  logic          cluster [ROWS][COLUMNS];
  logic          event_bit [ROWS][COLUMNS];
  logic          flag [ROWS][COLUMNS];
  logic [3:0]    space_remaining [ROWS][QUBITS];
  logic          space_grown [ROWS][QUBITS];
  logic          space_flag [ROWS][QUBITS];
  logic [3:0]    time_remaining [ROWS][COLUMNS];
  logic          time_grown [ROWS][COLUMNS];
  logic          time_flag [ROWS][COLUMNS];
  logic          space_same [ROWS][QUBITS];
  logic          time_same [ROWS][COLUMNS];
  logic [3:0]    cross_order [ROWS][COLUMNS];
  logic [LW-1:0] grid [ROWS+2][COLUMNS+2];

  // initial edge state of the two input rows
  logic       space_open;
  logic       time_open;
  logic [3:0] time_half;

  assign space_open = (w_space == 4'd0);
  assign time_open = (w_time == 4'd0);
  assign time_half = w_time - {1'b0, w_time[3:1]};

  // labels with a border of zeros, which stands for the boundary
  for (genvar i = 0; i < ROWS + 2; i++) begin : grid_row
    for (genvar d = 0; d < COLUMNS + 2; d++) begin : grid_column
      if (i == 0 || i == ROWS + 1 || d == 0 || d == COLUMNS + 1) begin : border
        assign grid[i][d] = '0;
      end else begin : interior
        assign grid[i][d] = label[i-1][d-1];
      end
    end
  end

  // Diagonal neighbours share one compare between two nodes. Corner (d, i)
  // compares L(d-1, i) with L(d, i-1) and L(d-1, i-1) with L(d, i).
  for (genvar i = 0; i <= ROWS; i++) begin : corner_row
    for (genvar d = 0; d <= COLUMNS; d++) begin : corner
      if ((d < COLUMNS && i < ROWS) || (d > 0 && i > 0)) begin : anti
        logic above;
        logic same_label;

        uf_compare #(
          .WIDTH (LW)
        ) u_compare (
          .a     (grid[i+1][d]),
          .b     (grid[i][d+1]),
          .above (above),
          .same  (same_label)
        );

        if (d < COLUMNS && i < ROWS) begin : left_down
          assign cross_order[i][d][0] = ~above;
        end
        if (d > 0 && i > 0) begin : right_up
          assign cross_order[i-1][d-1][3] = above | same_label;
        end
      end

      if ((d < COLUMNS && i > 0) || (d > 0 && i < ROWS)) begin : main
        logic above;
        logic same_label;

        uf_compare #(
          .WIDTH (LW)
        ) u_compare (
          .a     (grid[i][d]),
          .b     (grid[i+1][d+1]),
          .above (above),
          .same  (same_label)
        );

        if (d < COLUMNS && i > 0) begin : left_up
          assign cross_order[i-1][d][1] = ~above;
        end
        if (d > 0 && i < ROWS) begin : right_down
          assign cross_order[i][d-1][2] = above | same_label;
        end
      end
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : row

    // per-row command and reduction registers
    logic                init;
    logic                root;
    logic                up;
    logic                down;
    logic                grow;
    logic [COLUMNS-1:0]  node_flag;
    logic [COLUMNS-1:0]  node_cluster;

    always_ff @(posedge clk) begin
      init <= cmd_init;
      root <= cmd_root;
      up <= cmd_up;
      down <= cmd_down;
      grow <= cmd_grow;
    end

    always_ff @(posedge clk) begin
      row_change[i] <= |node_flag;
      row_odd[i] <= |node_cluster;
    end

    // space edges, qubit k between detectors k-1 and k
    for (genvar k = 0; k < QUBITS; k++) begin : space
      logic [3:0] ld_remaining;
      logic       ld_grown;
      logic       end_a;
      logic       end_b;

      if (i < 2) begin : input_row
        assign ld_remaining = w_space;
        assign ld_grown = ld_erase[QUBITS*i+k] | space_open;
      end else begin : shift_row
        assign ld_remaining = space_remaining[i-2][k];
        assign ld_grown = space_grown[i-2][k];
      end

      if (k == 0) begin : boundary_a
        assign end_a = 1'b0;
      end else begin : node_a
        assign end_a = cluster[i][k-1];
      end

      if (k == QUBITS - 1) begin : boundary_b
        assign end_b = 1'b0;
      end else begin : node_b
        assign end_b = cluster[i][k];
      end

      assign space_same[i][k] = (grid[i+1][k] == grid[i+1][k+1]);

      uf_edge u_edge (
        .clk          (clk),
        .ld_shift     (ld_shift),
        .ld_remaining (ld_remaining),
        .ld_grown     (ld_grown),
        .cmd_grow     (grow),
        .end_a        (end_a),
        .end_b        (end_b),
        .remaining    (space_remaining[i][k]),
        .grown        (space_grown[i][k]),
        .grow_flag    (space_flag[i][k])
      );
    end

    // time edges, detector d from row i to row i+1 or to the boundary
    for (genvar d = 0; d < COLUMNS; d++) begin : time_edge
      logic [3:0] ld_remaining;
      logic       ld_grown;
      logic       end_b;

      if (i < 2) begin : input_row
        assign ld_remaining = ld_lowconf[COLUMNS*i+d] ? time_half : w_time;
        assign ld_grown = time_open;
      end else begin : shift_row
        assign ld_remaining = time_remaining[i-2][d];
        assign ld_grown = time_grown[i-2][d];
      end

      if (i == ROWS - 1) begin : boundary_b
        assign end_b = 1'b0;
      end else begin : node_b
        assign end_b = cluster[i+1][d];
      end

      assign time_same[i][d] = (grid[i+1][d+1] == grid[i+2][d+1]);

      uf_edge u_edge (
        .clk          (clk),
        .ld_shift     (ld_shift),
        .ld_remaining (ld_remaining),
        .ld_grown     (ld_grown),
        .cmd_grow     (grow),
        .end_a        (cluster[i][d]),
        .end_b        (end_b),
        .remaining    (time_remaining[i][d]),
        .grown        (time_grown[i][d]),
        .grow_flag    (time_flag[i][d])
      );
    end

    // nodes
    for (genvar d = 0; d < COLUMNS; d++) begin : node
      logic [4*LW-1:0] nbr_label;
      logic [3:0]      nbr_grown;
      logic [3:0]      nbr_same;
      logic [3:0]      nbr_peel;
      logic [3:0]      nbr_cluster;
      logic            ld_event_bit;
      logic            grow_flag;

      if (d == 0) begin : left_boundary
        assign nbr_peel[LEFT] = 1'b0;
        assign nbr_cluster[LEFT] = 1'b0;
      end else begin : left_node
        assign nbr_peel[LEFT] = peel_edge[i][d-1][RIGHT];
        assign nbr_cluster[LEFT] = cluster[i][d-1];
      end

      if (d == COLUMNS - 1) begin : right_boundary
        assign nbr_peel[RIGHT] = 1'b0;
        assign nbr_cluster[RIGHT] = 1'b0;
        assign grow_flag = space_flag[i][d] | space_flag[i][d+1] | time_flag[i][d];
      end else begin : right_node
        assign nbr_peel[RIGHT] = peel_edge[i][d+1][LEFT];
        assign nbr_cluster[RIGHT] = cluster[i][d+1];
        assign grow_flag = space_flag[i][d] | time_flag[i][d];
      end

      if (i == 0) begin : down_absent
        assign nbr_grown[DOWN] = 1'b0;
        assign nbr_same[DOWN] = 1'b0;
        assign nbr_peel[DOWN] = 1'b0;
        assign nbr_cluster[DOWN] = 1'b0;
      end else begin : down_node
        assign nbr_grown[DOWN] = time_grown[i-1][d];
        assign nbr_same[DOWN] = time_same[i-1][d];
        assign nbr_peel[DOWN] = peel_edge[i-1][d][UP];
        assign nbr_cluster[DOWN] = cluster[i-1][d];
      end

      if (i == ROWS - 1) begin : up_boundary
        assign nbr_peel[UP] = 1'b0;
        assign nbr_cluster[UP] = 1'b0;
      end else begin : up_node
        assign nbr_peel[UP] = peel_edge[i+1][d][DOWN];
        assign nbr_cluster[UP] = cluster[i+1][d];
      end

      assign nbr_label[LEFT*LW +: LW] = grid[i+1][d];
      assign nbr_label[RIGHT*LW +: LW] = grid[i+1][d+2];
      assign nbr_label[DOWN*LW +: LW] = grid[i][d+1];
      assign nbr_label[UP*LW +: LW] = grid[i+2][d+1];
      assign nbr_same[LEFT] = space_same[i][d];
      assign nbr_same[RIGHT] = space_same[i][d+1];
      assign nbr_same[UP] = time_same[i][d];
      assign nbr_grown[LEFT] = space_grown[i][d];
      assign nbr_grown[RIGHT] = space_grown[i][d+1];
      assign nbr_grown[UP] = time_grown[i][d];

      if (i < 2) begin : input_row
        assign ld_event_bit = ld_event[COLUMNS*i+d];
      end else begin : shift_row
        assign ld_event_bit = event_bit[i-2][d];
      end

      uf_node #(
        .LABEL_WIDTH (LW),
        .NODE_ID     (1 + COLUMNS*i + d)
      ) u_node (
        .clk         (clk),
        .cmd_init    (init),
        .cmd_root    (root),
        .cmd_up      (up),
        .cmd_down    (down),
        .ld_shift    (ld_shift),
        .ld_event    (ld_event_bit),
        .nbr_label   (nbr_label),
        .nbr_grown   (nbr_grown),
        .nbr_same    (nbr_same),
        .cross_order (cross_order[i][d]),
        .nbr_peel    (nbr_peel),
        .nbr_cluster (nbr_cluster),
        .grow_flag   (grow_flag),
        .event_bit   (event_bit[i][d]),
        .label       (label[i][d]),
        .peel_edge   (peel_edge[i][d]),
        .cluster     (cluster[i][d]),
        .flag        (flag[i][d])
      );

      assign node_flag[d] = flag[i][d];
      assign node_cluster[d] = cluster[i][d];
    end

    // peel selection of the committed rows and the carry
    if (i < HALF) begin : commit_row
      logic peel;

      always_ff @(posedge clk) begin
        peel <= cmd_peel;
      end

      for (genvar k = 0; k < QUBITS; k++) begin : select
        logic chosen;

        if (k == 0) begin : left_end
          assign chosen = peel_edge[i][k][LEFT];
        end else if (k == QUBITS - 1) begin : right_end
          assign chosen = peel_edge[i][k-1][RIGHT];
        end else begin : inner
          assign chosen = peel_edge[i][k][LEFT] | peel_edge[i][k-1][RIGHT];
        end

        always_ff @(posedge clk) begin
          if (peel) begin
            sel_space[QUBITS*i+k] <= chosen;
          end
        end
      end

      if (i == HALF - 1) begin : carry_row
        for (genvar d = 0; d < COLUMNS; d++) begin : carry
          always_ff @(posedge clk) begin
            if (peel) begin
              sel_carry[d] <= peel_edge[i][d][UP] | peel_edge[i+1][d][DOWN];
            end
          end
        end
      end
    end
  end

endmodule
