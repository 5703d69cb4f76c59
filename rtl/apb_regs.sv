module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_active
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_active_sync;
  logic   access;
  logic   start;

  // the acknowledge resets high, so a new request waits until the core
  // has really dropped the acknowledge of a request from before this reset
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // follows the core through an APB reset, so that the first transfer after
  // that reset is not refused while the core is running
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_active_sync (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (core_active),
    .q    (core_active_sync)
  );

  assign access = apb_psel & apb_penable;
  assign start = apb_rst_n & (state == IDLE) & access & core_active_sync & !acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access & !core_active_sync) begin
            state <= DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (start) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_active_sync) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= request_write ? 32'd0 : acknowledge_rdata;
          end
        end
        default: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // held for the core while the request is high; never reset, because the core
  // may still sample them after an APB reset has dropped the request
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

endmodule
