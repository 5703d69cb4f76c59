module egress_arbiter (
  input  logic         clk,
  input  logic [3:0]   station_rst_n,
  input  logic         clock_test_enable,

  input  logic [7:0]   lane_corr_valid,
  input  logic [223:0] lane_corr_word,
  output logic [7:0]   lane_corr_credit,

  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [31:0]  corr_data
);

  logic rst_n;

  assign rst_n = station_rst_n[3];

  // relays from each lane column to the east end
  logic [7:0]       arrive_valid;
  logic [7:0][27:0] arrive_word;
  logic [7:0]       credit_pulse;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    localparam int COLUMN = lane % 4;

    logic [3:COLUMN]       word_valid;
    logic [3:COLUMN][27:0] word;
    logic [3:COLUMN]       credit;

    assign word_valid[COLUMN] = lane_corr_valid[lane];
    assign word[COLUMN] = lane_corr_word[28*lane +: 28];

    for (genvar column = COLUMN + 1; column < 4; column++) begin : gen_word_relay
      relay_stage #(
        .WIDTH(1)
      ) u_valid (
        .clk  (clk),
        .rst_n(station_rst_n[column]),
        .d    (word_valid[column-1]),
        .q    (word_valid[column])
      );

      relay_stage #(
        .WIDTH(28),
        .HAS_RESET(1'b0)
      ) u_word (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (word[column-1]),
        .q    (word[column])
      );
    end

    assign arrive_valid[lane] = word_valid[3];
    assign arrive_word[lane] = word[3];

    assign credit[3] = credit_pulse[lane];

    for (genvar column = 3; column > COLUMN; column--) begin : gen_credit_relay
      relay_stage #(
        .WIDTH(1)
      ) u_credit (
        .clk  (clk),
        .rst_n(station_rst_n[column]),
        .d    (credit[column]),
        .q    (credit[column-1])
      );
    end

    assign lane_corr_credit[lane] = credit[COLUMN];
  end

  // four-word buffer per lane, matching the four credits that the lane holds
  logic [7:0][3:0][27:0] buffer;
  logic [7:0][1:0]       write_pointer;
  logic [7:0][1:0]       read_pointer;
  logic [7:0][2:0]       fill;
  logic [7:0]            request;
  logic [7:0]            grant;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      request[lane] = fill[lane] != 3'd0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_buffer
    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (arrive_valid[lane] & (write_pointer[lane] == 2'(entry))),
        .test_enable(clock_test_enable),
        .gated_clk  (entry_clk)
      );

      logic [27:0] word;

      always_ff @(posedge entry_clk) begin
        word <= arrive_word[lane];
      end

      assign buffer[lane][entry] = word;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        write_pointer[lane] <= 2'd0;
        read_pointer[lane] <= 2'd0;
        fill[lane] <= 3'd0;
      end else begin
        write_pointer[lane] <= write_pointer[lane] + 2'(arrive_valid[lane]);
        read_pointer[lane] <= read_pointer[lane] + 2'(grant[lane]);
        fill[lane] <= fill[lane] + 3'(arrive_valid[lane]) - 3'(grant[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= grant;
    end
  end

  // round robin by word, starting after the lane granted last
  logic       send_ready;
  logic [7:0] last_grant;
  logic [7:0] after_last;
  logic [7:0] request_after;
  logic [7:0] pick_after;
  logic [7:0] pick_any;

  assign after_last = ~((last_grant << 1) - 8'd1);
  assign request_after = request & after_last;
  assign pick_after = request_after & ~(request_after - 8'd1);
  assign pick_any = request & ~(request - 8'd1);

  always_comb begin
    if (!send_ready) begin
      grant = 8'd0;
    end else if (|request_after) begin
      grant = pick_after;
    end else begin
      grant = pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 8'h80;
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

  logic [7:0][27:0] head_word;
  logic             send_valid;
  logic [31:0]      send_data;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_head
    logic [3:0][27:0] entries;

    assign entries = buffer[lane];
    assign head_word[lane] = entries[read_pointer[lane]];
  end

  always_comb begin
    send_valid = |grant;
    send_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (grant[lane]) begin
        send_data = send_data | {1'b0, 3'(lane), head_word[lane]};
      end
    end
  end

  // output skid buffer; corr_ready only enables the registers next to the pins
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        output_load;

  assign send_ready = !skid_valid;
  assign output_load = !corr_valid | corr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_data <= '0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        corr_valid <= 1'b1;
        corr_data <= skid_data;
        skid_valid <= 1'b0;
      end else if (send_valid) begin
        corr_valid <= 1'b1;
        corr_data <= send_data;
      end else begin
        corr_valid <= 1'b0;
      end
    end else if (send_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load & send_valid) begin
      skid_data <= send_data;
    end
  end

endmodule
