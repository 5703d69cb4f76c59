module uf_node #(
  parameter int LABEL_WIDTH = 8,
  parameter int NODE_ID = 1
) (
  input  logic                     clk,
  input  logic                     cmd_init,
  input  logic                     cmd_root,
  input  logic                     cmd_up,
  input  logic                     cmd_down,
  input  logic                     ld_shift,
  input  logic                     ld_event,
  input  logic [4*LABEL_WIDTH-1:0] nbr_label,
  input  logic [3:0]               nbr_grown,
  input  logic [3:0]               nbr_same,
  input  logic [3:0]               cross_order,
  input  logic [3:0]               nbr_peel,
  input  logic [3:0]               nbr_cluster,
  input  logic                     grow_flag,
  output logic                     event_bit,
  output logic [LABEL_WIDTH-1:0]   label,
  output logic [3:0]               peel_edge,
  output logic                     cluster,
  output logic                     flag
);

  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int DOWN = 2;
  localparam int UP = 3;

  // cross_order bits: left before down, left before up, right before down, right before up
  localparam int LEFT_DOWN = 0;
  localparam int LEFT_UP = 1;
  localparam int RIGHT_DOWN = 2;
  localparam int RIGHT_UP = 3;

  logic       parity;
  logic [3:0] parent;
  logic       is_root;

  assign is_root = ~|parent;

  // least grown neighbour, ties to left, right, down, up; every compare works
  // on register outputs, so the winner is one compare and a select deep
  logic left_above;
  logic down_above;
  logic take_left;
  logic take_down;
  logic space_valid;
  logic time_valid;
  logic space_first;
  logic take_space;
  logic [3:0] winner;
  logic [3:0] below_root;
  logic [3:0] lower_edge;
  logic       lower;
  logic [LABEL_WIDTH-1:0] least_label;

  uf_compare #(
    .WIDTH (LABEL_WIDTH)
  ) u_space_compare (
    .a     (nbr_label[LEFT*LABEL_WIDTH +: LABEL_WIDTH]),
    .b     (nbr_label[RIGHT*LABEL_WIDTH +: LABEL_WIDTH]),
    .above (left_above),
    .same  ()
  );

  uf_compare #(
    .WIDTH (LABEL_WIDTH)
  ) u_time_compare (
    .a     (nbr_label[DOWN*LABEL_WIDTH +: LABEL_WIDTH]),
    .b     (nbr_label[UP*LABEL_WIDTH +: LABEL_WIDTH]),
    .above (down_above),
    .same  ()
  );

  assign take_left = nbr_grown[LEFT] & (~nbr_grown[RIGHT] | ~left_above);
  assign take_down = nbr_grown[DOWN] & (~nbr_grown[UP] | ~down_above);
  assign space_valid = nbr_grown[LEFT] | nbr_grown[RIGHT];
  assign time_valid = nbr_grown[DOWN] | nbr_grown[UP];

  assign space_first = take_left ? (take_down ? cross_order[LEFT_DOWN] : cross_order[LEFT_UP]) : (take_down ? cross_order[RIGHT_DOWN] : cross_order[RIGHT_UP]);

  assign take_space = space_valid & (~time_valid | space_first);
  assign winner[LEFT] = take_space & take_left;
  assign winner[RIGHT] = take_space & ~take_left;
  assign winner[DOWN] = ~take_space & take_down;
  assign winner[UP] = ~take_space & time_valid & ~take_down;

  // A node that has taken a parent holds a label no lower than the parent's,
  // and the parent edge is a candidate, so the winner is lower exactly when
  // its label differs. A root still holds its own id. Labels never rise above
  // their own id, so the left and down neighbours of a root are always lower.
  assign below_root[LEFT] = 1'b1;
  assign below_root[RIGHT] = nbr_label[RIGHT*LABEL_WIDTH +: LABEL_WIDTH] < LABEL_WIDTH'(NODE_ID);
  assign below_root[DOWN] = 1'b1;
  assign below_root[UP] = nbr_label[UP*LABEL_WIDTH +: LABEL_WIDTH] < LABEL_WIDTH'(NODE_ID);

  assign lower_edge = winner & (is_root ? below_root : ~nbr_same);
  assign lower = |lower_edge;

  logic [LABEL_WIDTH-1:0] space_label;
  logic [LABEL_WIDTH-1:0] time_label;

  assign space_label = take_left ? nbr_label[LEFT*LABEL_WIDTH +: LABEL_WIDTH] : nbr_label[RIGHT*LABEL_WIDTH +: LABEL_WIDTH];
  assign time_label = take_down ? nbr_label[DOWN*LABEL_WIDTH +: LABEL_WIDTH] : nbr_label[UP*LABEL_WIDTH +: LABEL_WIDTH];
  assign least_label = take_space ? space_label : time_label;

  // parities
  logic parity_next;
  logic cluster_next;

  assign parity_next = event_bit ^ (^nbr_peel);
  assign cluster_next = (is_root & parity) | (|(parent & nbr_cluster));
  assign peel_edge = parent & {4{parity}};

  always_ff @(posedge clk) begin
    if (ld_shift) begin
      event_bit <= ld_event;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_init) begin
      label <= LABEL_WIDTH'(NODE_ID);
      parent <= 4'b0000;
    end else if (cmd_root & lower) begin
      label <= least_label;
      parent <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_init) begin
      parity <= event_bit;
    end else if (cmd_up) begin
      parity <= parity_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_init) begin
      cluster <= event_bit;
    end else if (cmd_down) begin
      cluster <= cluster_next;
    end
  end

  // change flag, first stage of the reduction
  always_ff @(posedge clk) begin
    flag <= (cmd_root & lower) | (cmd_up & (parity_next ^ parity)) | (cmd_down & (cluster_next ^ cluster)) | grow_flag;
  end

endmodule
