module rec_ingress (
  input  logic         clk,
  input  logic [3:0]   station_rst_n,
  input  logic         clock_test_enable,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [71:0]  rec_data,

  output logic         head_valid,
  output logic [7:0]   head_lane,
  output logic [4:0]   head_stamp,
  output logic         head_late,
  output logic         head_reserved,
  input  logic         head_accept,

  input  logic [7:0]   dispatch_valid,
  input  logic [7:0]   dispatch_step,
  input  logic         dispatch_late,
  input  logic [7:0]   dispatch_round,
  input  logic [7:0]   dispatch_base,
  input  logic         dispatch_first,

  output logic [7:0]   lane_rec_valid,
  output logic [7:0]   lane_seq_step,
  output logic [3:0]   column_rec_late,
  output logic [31:0]  column_rec_round,
  output logic [195:0] column_rec_record,
  output logic [31:0]  column_seq_base,
  output logic [3:0]   column_seq_first,

  input  logic [7:0]   lane_rec_credit,
  input  logic [7:0]   lane_stat_loaded,
  output logic [7:0]   credit_return,
  output logic [7:0]   loaded_return
);

  localparam int PAYLOAD_WIDTH = 67;

  // lane one-hot, stamp, late bit and any reserved bit
  function automatic logic [14:0] head_fields(input logic [71:0] record);
    head_fields = {8'd1 << record[71:69], record[68:64], record[49], |record[63:50]};
  endfunction

  logic        rst_n;
  logic        pin_valid;
  logic [71:0] pin_data;
  logic        transfer;

  assign rst_n = station_rst_n[0];
  assign transfer = rec_valid & rec_ready;

  // pin registers
  always_ff @(posedge clk) begin
    pin_data <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= transfer;
    end
  end

  // two-entry skid buffer as a ring behind the pin register. The pin register
  // is written into the ring whenever it is valid and only the pointers depend
  // on head_accept, which keeps the sequencer's decision off the data enables.
  logic [1:0][71:0] entry;
  logic [71:0]      head_data;
  logic [1:0]       fill;
  logic             write_pointer;
  logic             read_pointer;
  logic             read_pointer_next;
  logic             buffer_empty;
  logic             keep_pin;
  logic             take_entry;
  logic [1:0]       fill_next;

  for (genvar index = 0; index < 2; index++) begin : gen_entry
    logic        entry_clk;
    logic [71:0] record;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (pin_valid & (write_pointer == 1'(index))),
      .test_enable(clock_test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= pin_data;
    end

    assign entry[index] = record;
  end

  assign buffer_empty = fill == 2'd0;
  assign head_valid = !buffer_empty | pin_valid;
  assign head_data = buffer_empty ? pin_data : entry[read_pointer];

  assign keep_pin = pin_valid & !(buffer_empty & head_accept);
  assign take_entry = !buffer_empty & head_accept;
  assign fill_next = fill + 2'(keep_pin) - 2'(take_entry);
  assign read_pointer_next = read_pointer ^ take_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      fill <= fill_next;
      write_pointer <= write_pointer ^ keep_pin;
      read_pointer <= read_pointer_next;
    end
  end

  // the sequencer's fields of the next head record, registered so that its
  // decision does not start behind the head multiplexer. Both outcomes of
  // head_accept are prepared, and head_accept only picks one.
  logic        accepted_empty;
  logic        accepted_pointer;
  logic [71:0] accepted_source;
  logic [1:0]  accepted_fill;
  logic [14:0] accepted_fields;
  logic [14:0] arriving_fields;
  logic        accepted_ready;
  logic        held_ready;
  logic [1:0]  held_fill;

  assign accepted_fill = fill + 2'(pin_valid & !buffer_empty) - 2'(!buffer_empty);
  assign accepted_empty = accepted_fill == 2'd0;
  assign accepted_pointer = read_pointer ^ !buffer_empty;
  assign held_fill = fill + 2'(pin_valid);

  always_comb begin
    if (pin_valid & (accepted_pointer == write_pointer)) begin
      accepted_source = pin_data;
    end else begin
      accepted_source = entry[accepted_pointer];
    end
  end

  assign accepted_fields = accepted_empty ? head_fields(rec_data) : head_fields(accepted_source);
  assign arriving_fields = head_fields(rec_data);

  always_ff @(posedge clk) begin
    if (head_accept) begin
      {head_lane, head_stamp, head_late, head_reserved} <= accepted_fields;
    end else if (!head_valid) begin
      {head_lane, head_stamp, head_late, head_reserved} <= arriving_fields;
    end
  end

  // ready only when the buffer can take both the pin register and one more
  // record without any record leaving, so that rec_ready never looks at rec_valid
  assign accepted_ready = (accepted_fill == 2'd0) | ((accepted_fill == 2'd1) & !transfer);
  assign held_ready = (held_fill == 2'd0) | ((held_fill == 2'd1) & !transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= head_accept ? accepted_ready : held_ready;
    end
  end

  // record bus, one stage per lane column
  logic [3:0][PAYLOAD_WIDTH-1:0] payload;

  relay_stage #(
    .WIDTH(PAYLOAD_WIDTH),
    .HAS_RESET(1'b0)
  ) u_dispatch_payload (
    .clk  (clk),
    .rst_n(1'b1),
    .d    ({dispatch_late, dispatch_round, head_data[48:0], dispatch_base, dispatch_first}),
    .q    (payload[0])
  );

  for (genvar column = 1; column < 4; column++) begin : gen_payload_relay
    relay_stage #(
      .WIDTH(PAYLOAD_WIDTH),
      .HAS_RESET(1'b0)
    ) u_relay (
      .clk  (clk),
      .rst_n(1'b1),
      .d    (payload[column-1]),
      .q    (payload[column])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : gen_column
    assign column_rec_late[column] = payload[column][66];
    assign column_rec_round[8*column +: 8] = payload[column][65:58];
    assign column_rec_record[49*column +: 49] = payload[column][57:9];
    assign column_seq_base[8*column +: 8] = payload[column][8:1];
    assign column_seq_first[column] = payload[column][0];
  end

  // lane valid and step pass exactly as many stages as the payload
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam int COLUMN = lane % 4;

    logic [COLUMN:0][1:0] control;

    relay_stage #(
      .WIDTH(2)
    ) u_dispatch_control (
      .clk  (clk),
      .rst_n(station_rst_n[0]),
      .d    ({dispatch_valid[lane], dispatch_step[lane]}),
      .q    (control[0])
    );

    for (genvar column = 1; column <= COLUMN; column++) begin : gen_control_relay
      relay_stage #(
        .WIDTH(2)
      ) u_relay (
        .clk  (clk),
        .rst_n(station_rst_n[column]),
        .d    (control[column-1]),
        .q    (control[column])
      );
    end

    assign lane_rec_valid[lane] = control[COLUMN][1];
    assign lane_seq_step[lane] = control[COLUMN][0];

    // credit and load returns, west to the sequencer
    logic [COLUMN:0][1:0] status;

    assign status[COLUMN] = {lane_rec_credit[lane], lane_stat_loaded[lane]};

    for (genvar column = 0; column < COLUMN; column++) begin : gen_return_relay
      relay_stage #(
        .WIDTH(2)
      ) u_relay (
        .clk  (clk),
        .rst_n(station_rst_n[column]),
        .d    (status[column+1]),
        .q    (status[column])
      );
    end

    assign credit_return[lane] = status[0][1];
    assign loaded_return[lane] = status[0][0];
  end

endmodule
