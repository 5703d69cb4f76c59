module lane_commit #(
  parameter int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cm_start,
  input  logic [7:0]                      cm_base,
  input  logic                            cm_overrun,
  input  logic [(WINDOW_ROUNDS/2)*17-1:0] sel_space,
  input  logic [15:0]                     sel_carry,
  input  logic                            corr_credit,
  input  logic [27:0]                     ring_read_data,
  output logic [16:0]                     cm_frame,
  output logic [15:0]                     cm_carry,
  output logic                            cm_room,
  output logic                            ring_enable,
  output logic                            ring_write_enable,
  output logic [5:0]                      ring_address,
  output logic [27:0]                     ring_write_data,
  output logic                            corr_valid,
  output logic [27:0]                     corr_word
);

  localparam int HALF = WINDOW_ROUNDS / 2;
  localparam int QUBITS = 17;
  localparam int ROW_WIDTH = $clog2(HALF);
  localparam int CREDITS = 4;

  // word writes, one a cycle from the cycle after cm_start
  logic                 writing;
  logic [ROW_WIDTH-1:0] row;
  logic [7:0]           round;
  logic                 overrun;
  logic                 last;
  logic [QUBITS-1:0]    mask;

  assign last = (row == ROW_WIDTH'(HALF - 1));
  assign mask = sel_space[QUBITS*row +: QUBITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (cm_start) begin
      writing <= 1'b1;
    end else if (last) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cm_start) begin
      row <= '0;
      round <= cm_base;
      overrun <= cm_overrun;
    end else if (writing) begin
      row <= row + ROW_WIDTH'(1);
      round <= round + 8'd1;
    end
  end

  assign ring_write_data = {1'b0, overrun, last, mask, round};

  // frame and carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_frame <= 17'd0;
      cm_carry <= 16'd0;
    end else begin
      if (writing) begin
        cm_frame <= cm_frame ^ mask;
      end
      if (cm_start) begin
        cm_carry <= sel_carry;
      end
    end
  end

  // ring and drain
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] read_pointer_next;
  logic [6:0] used_next;
  logic [2:0] credits;
  logic       fetch;
  logic       fetched;

  assign fetch = ~writing & (write_pointer != read_pointer) & (credits != 3'd0);
  assign write_pointer_next = write_pointer + {6'd0, writing};
  assign read_pointer_next = read_pointer + {6'd0, fetch};
  assign used_next = write_pointer_next - read_pointer_next;

  assign ring_enable = writing | fetch;
  assign ring_write_enable = writing;
  assign ring_address = writing ? write_pointer[5:0] : read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      credits <= 3'(CREDITS);
      fetched <= 1'b0;
      corr_valid <= 1'b0;
      cm_room <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      credits <= credits - {2'd0, fetch} + {2'd0, corr_credit};
      fetched <= fetch;
      corr_valid <= fetched;
      cm_room <= (used_next <= 7'(64 - HALF));
    end
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      corr_word <= ring_read_data;
    end
  end

endmodule
