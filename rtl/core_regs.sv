module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_test_enable,

  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        core_active,

  input  logic        count_valid,
  input  logic [5:0]  count_index,
  input  logic [7:0]  count_gap,
  input  logic [31:0] count_rounds_dropped,

  input  logic [7:0]  lane_stat_done,
  input  logic [7:0]  lane_stat_overrun,
  input  logic [95:0] lane_stat_cycles,

  output logic [63:0] lane_weight,
  output logic [7:0]  lane_enable
);

  localparam logic [31:0] IDENTITY = {16'hDAF0, 8'h01, 8'(dec_pkg::WINDOW_ROUNDS)};

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [3:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, amount};
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value, input logic enable);
    saturating_increment = (enable & (value != 16'hFFFF)) ? value + 16'd1 : value;
  endfunction

  // relays from the sequencer and the lanes
  logic        event_valid;
  logic [5:0]  event_index;
  logic [7:0]  event_gap;
  logic [31:0] event_rounds_dropped;
  logic [7:0]  done;
  logic [7:0]  overrun;
  logic [95:0] cycles;

  relay_stage #(
    .WIDTH(47)
  ) u_event_relay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({count_valid, count_index, count_gap, count_rounds_dropped}),
    .q    ({event_valid, event_index, event_gap, event_rounds_dropped})
  );

  relay_stage #(
    .WIDTH(16)
  ) u_status_relay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({lane_stat_done, lane_stat_overrun}),
    .q    ({done, overrun})
  );

  relay_stage #(
    .WIDTH(96),
    .HAS_RESET(1'b0)
  ) u_cycles_relay (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (lane_stat_cycles),
    .q    (cycles)
  );

  // handshake with the APB side
  logic        request_sync;
  logic        armed;
  logic        take;
  logic        write;
  logic [31:0] read_data;

  // the request resets high, so the core first waits to see it low
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign take = armed & request_sync & !acknowledge;
  assign write = take & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_active <= 1'b1;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held while the acknowledge is high; left out of reset so that a core reset
  // does not change it under an APB read that is sampling it
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(clock_test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    acknowledge_rdata <= read_data;
  end

  // address decode
  logic       select_lane_enable;
  logic       select_gap;
  logic       select_weight;
  logic [2:0] select_index;

  assign select_lane_enable = request_address == 12'h004;
  assign select_gap = request_address == 12'h008;
  assign select_weight = (request_address[11:5] == 7'b0000010) & (request_address[1:0] == 2'b00);
  assign select_index = request_address[4:2];

  // configuration
  logic [7:0]      enable;
  logic [7:0]      gap;
  logic [7:0][7:0] weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 8'hFF;
      gap <= 8'h00;
    end else begin
      if (write & select_lane_enable) begin
        enable <= request_wdata[7:0];
      end

      // a new gap wins over a clear in the same cycle
      gap <= (gap & ~(write & select_gap ? request_wdata[7:0] : 8'h00)) | event_gap;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_weight
    logic weight_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n | (write & select_weight & (select_index == 3'(lane)))),
      .test_enable(clock_test_enable),
      .gated_clk  (weight_clk)
    );

    logic [7:0] value;

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        value <= 8'h44;
      end else begin
        value <= request_wdata[7:0];
      end
    end

    assign weight[lane] = value;
  end

  relay_stage #(
    .WIDTH(8),
    .RESET_VALUE(8'hFF)
  ) u_enable_relay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (enable),
    .q    (lane_enable)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_weight_relay
    relay_stage #(
      .WIDTH(8),
      .RESET_VALUE(8'h44)
    ) u_relay (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (weight[lane]),
      .q    (lane_weight[8*lane +: 8])
    );
  end

  // sequencer counters, numbered as the sequencer numbers them: 0 to 31 per
  // lane (rounds stored, late merged, late dropped, duplicates), 32 reserved,
  // 33 disabled. The sequencer moves at most one of them a cycle and never the
  // same lane's counters in two cycles in a row, so the lane counters share one
  // incrementer that reads in one cycle and writes in the next.
  logic [31:0][15:0] lane_count;
  logic [15:0]       dropped_reserved;
  logic [15:0]       dropped_disabled;
  logic              update_valid;
  logic [4:0]        update_index;
  logic [15:0]       update_value;
  logic [15:0]       update_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= event_valid & !event_index[5];
    end
  end

  always_ff @(posedge clk) begin
    update_index <= event_index[4:0];
    update_value <= lane_count[event_index[4:0]];
  end

  // rounds stored wrap, the others saturate
  assign update_next = ((update_index[1:0] != 2'd0) & (update_value == 16'hFFFF)) ? update_value : update_value + 16'd1;

  for (genvar index = 0; index < 32; index++) begin : gen_lane_count
    logic        count_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n | (update_valid & (update_index == 5'(index)))),
      .test_enable(clock_test_enable),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= update_next;
      end
    end

    assign lane_count[index] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_reserved <= '0;
      dropped_disabled <= '0;
    end else begin
      dropped_reserved <= saturating_increment(dropped_reserved, event_valid & (event_index == 6'd32));
      dropped_disabled <= saturating_increment(dropped_disabled, event_valid & (event_index == 6'd33));
    end
  end

  // lane counters, which can move together
  logic [7:0][15:0] steps_ended;
  logic [7:0][15:0] steps_overrun;
  logic [7:0][11:0] cycles_last;
  logic [7:0][11:0] cycles_longest;
  logic [7:0][15:0] rounds_dropped;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        steps_ended[lane] <= '0;
        steps_overrun[lane] <= '0;
        rounds_dropped[lane] <= '0;
      end else begin
        steps_ended[lane] <= steps_ended[lane] + 16'(done[lane]);
        steps_overrun[lane] <= saturating_increment(steps_overrun[lane], done[lane] & overrun[lane]);
        rounds_dropped[lane] <= saturating_add(rounds_dropped[lane], event_rounds_dropped[4*lane +: 4]);
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_cycles
    logic [11:0] length;
    logic        last_clk;
    logic        longest_clk;
    logic [11:0] last;
    logic [11:0] longest;

    assign length = cycles[12*lane +: 12];

    clock_gate u_last_gate (
      .clk        (clk),
      .enable     (!rst_n | done[lane]),
      .test_enable(clock_test_enable),
      .gated_clk  (last_clk)
    );

    clock_gate u_longest_gate (
      .clk        (clk),
      .enable     (!rst_n | (done[lane] & (length > longest))),
      .test_enable(clock_test_enable),
      .gated_clk  (longest_clk)
    );

    always_ff @(posedge last_clk) begin
      if (!rst_n) begin
        last <= '0;
      end else begin
        last <= length;
      end
    end

    always_ff @(posedge longest_clk) begin
      if (!rst_n) begin
        longest <= '0;
      end else begin
        longest <= length;
      end
    end

    assign cycles_last[lane] = last;
    assign cycles_longest[lane] = longest;
  end

  // read data
  logic [2:0] lane_index;

  assign lane_index = request_address[7:5];

  always_comb begin
    read_data = '0;
    if (request_address[11:8] == 4'h1) begin
      case (request_address[4:0])
        5'h00: read_data = {steps_overrun[lane_index], steps_ended[lane_index]};
        5'h04: read_data = {4'd0, cycles_longest[lane_index], 4'd0, cycles_last[lane_index]};
        5'h08: read_data = {rounds_dropped[lane_index], lane_count[{lane_index, 2'd0}]};
        5'h0C: read_data = {lane_count[{lane_index, 2'd2}], lane_count[{lane_index, 2'd1}]};
        5'h10: read_data = {16'd0, lane_count[{lane_index, 2'd3}]};
        default: read_data = '0;
      endcase
    end else if (select_weight) begin
      read_data = {24'd0, weight[select_index]};
    end else begin
      case (request_address)
        12'h000: read_data = IDENTITY;
        12'h004: read_data = {24'd0, enable};
        12'h008: read_data = {24'd0, gap};
        12'h00C: read_data = {dropped_disabled, dropped_reserved};
        default: read_data = '0;
      endcase
    end
  end

endmodule
