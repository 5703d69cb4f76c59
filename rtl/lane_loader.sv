module lane_loader #(
  parameter int WINDOW_ROUNDS = dec_pkg::WINDOW_ROUNDS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  input  logic [7:0]  step_base,
  input  logic        step_first,
  input  logic [16:0] cm_frame,
  input  logic [15:0] cm_carry,
  input  logic [63:0] even_read_data,
  input  logic [63:0] odd_read_data,
  output logic        load_own,
  output logic        load_even_enable,
  output logic        load_odd_enable,
  output logic [6:0]  load_even_address,
  output logic [6:0]  load_odd_address,
  output logic [48:0] even_data,
  output logic [48:0] odd_data,
  output logic        ld_shift,
  output logic [31:0] ld_event,
  output logic [33:0] ld_erase,
  output logic [31:0] ld_lowconf,
  output logic        stat_loaded
);

  // The first read waits for cycle 2 because a late-flag merge may still write
  // back in cycle 1.
  localparam int HALF = WINDOW_ROUNDS / 2;
  localparam int FIRST_READ = 2;
  localparam int LAST_READ = FIRST_READ + HALF;
  localparam int FIRST_SHIFT = FIRST_READ + 3;
  localparam int LAST_SHIFT = LAST_READ + 2;
  localparam int TICK_WIDTH = $clog2(LAST_SHIFT + 1);

  // Read k fetches rounds x and x+1 with x = base+W-1-2k. A shift takes the
  // newer round of one read and the older round of the read before, so the
  // first read needs x alone and the last one needs base-1 only when the
  // stream continues.
  logic                  active;
  logic [TICK_WIDTH-1:0] tick;
  logic                  first;
  logic                  swap;
  logic                  older_read;
  logic                  newer_read;
  logic                  final_shift;
  logic [7:0]            newest;

  // step schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (step_start) begin
      active <= 1'b1;
    end else if (tick == TICK_WIDTH'(LAST_SHIFT)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      tick <= TICK_WIDTH'(1);
    end else if (active) begin
      tick <= tick + TICK_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_read <= 1'b0;
      newer_read <= 1'b0;
      ld_shift <= 1'b0;
      final_shift <= 1'b0;
      load_own <= 1'b0;
      stat_loaded <= 1'b0;
    end else begin
      if (active & (tick == TICK_WIDTH'(FIRST_READ - 1))) begin
        older_read <= 1'b1;
      end else if (active & (tick == TICK_WIDTH'(LAST_READ) - TICK_WIDTH'(first))) begin
        older_read <= 1'b0;
      end

      if (active & (tick == TICK_WIDTH'(FIRST_READ))) begin
        newer_read <= 1'b1;
      end else if (active & (tick == TICK_WIDTH'(LAST_READ))) begin
        newer_read <= 1'b0;
      end

      if (active & (tick == TICK_WIDTH'(FIRST_SHIFT - 1))) begin
        ld_shift <= 1'b1;
      end else if (active & (tick == TICK_WIDTH'(LAST_SHIFT))) begin
        ld_shift <= 1'b0;
      end

      final_shift <= active & (tick == TICK_WIDTH'(LAST_SHIFT - 1));

      if (step_start) begin
        load_own <= 1'b1;
      end else if (active & (tick == TICK_WIDTH'(LAST_READ))) begin
        load_own <= 1'b0;
      end

      stat_loaded <= active & (tick == TICK_WIDTH'(LAST_READ));
    end
  end

  // read addresses
  assign newest = step_base + 8'(WINDOW_ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (step_start) begin
      first <= step_first;
      swap <= step_base[0];
      load_odd_address <= newest[7:1];
      load_even_address <= newest[7:1] + {6'd0, newest[0]};
    end else if (older_read | newer_read) begin
      load_odd_address <= load_odd_address - 7'd1;
      load_even_address <= load_even_address - 7'd1;
    end
  end

  // with an odd base the older round of every pair is even
  assign load_even_enable = swap ? older_read : newer_read;
  assign load_odd_enable = swap ? newer_read : older_read;

  // read data registers, used only in the cycle after a read
  logic [48:0] older;
  logic [48:0] newer;
  logic [48:0] held;

  always_ff @(posedge clk) begin
    even_data <= even_read_data[48:0];
    odd_data <= odd_read_data[48:0];
    held <= older;
  end

  assign older = swap ? even_data : odd_data;
  assign newer = swap ? odd_data : even_data;

  // load rows, row 0 from the newer round of this read and row 1 from the held one
  logic [15:0] frame_reference;
  logic [15:0] reference;
  logic [15:0] carry;

  assign frame_reference = cm_frame[15:0] ^ cm_frame[16:1];
  assign reference = (final_shift & first) ? frame_reference : older[15:0];
  assign carry = (final_shift & ~first) ? cm_carry : 16'd0;

  assign ld_event = {held[15:0] ^ newer[15:0], newer[15:0] ^ reference ^ carry};
  assign ld_erase = {held[32:16], newer[32:16]};
  assign ld_lowconf = {held[48:33], newer[48:33]};

endmodule
