module fxs_apb_bridge (
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        pclk_core_reset_n,
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        clk_apb_reset_n,

  // apb slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register access on clk
  output logic        request,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  output logic        abort,
  input  logic        ready,
  input  logic        ack,
  input  logic        error,
  input  logic [31:0] rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_WAIT
  } apb_state_t;

  typedef enum logic [1:0] {
    CLK_IDLE,
    CLK_BUSY,
    CLK_DONE
  } clk_state_t;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:0] paddr_q;
  logic [31:0] pwdata_q;

  apb_state_t  apb_state;
  logic        finished;
  logic        start;
  logic        apb_request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        pclk_handshake_reset_n;
  logic        ack_seen;

  clk_state_t  clk_state;
  logic        clk_handshake_reset_n;
  logic        request_seen;
  logic        clk_ack;
  logic        clk_error;
  logic [31:0] clk_rdata;
  logic        accept;

  // apb pin registers
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // pclk side of the handshake
  // the registered inputs still show the finished access for two cycles after
  // apb_pready, so a transfer starts only once penable has been seen low since.
  assign start = apb_state == APB_IDLE && psel_q && !(finished && penable_q);
  assign pclk_handshake_reset_n = pclk_reset_n && pclk_core_reset_n;

  fxs_sync u_ack_sync (
    .clk(pclk),
    .rst_n(pclk_handshake_reset_n),
    .d(clk_ack),
    .q(ack_seen)
  );

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= pwrite_q;
      hold_addr <= paddr_q;
      hold_wdata <= pwdata_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      apb_state <= APB_IDLE;
      apb_request <= 1'b0;
      finished <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (!penable_q) begin
        finished <= 1'b0;
      end

      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_REQUEST;
          end
        end

        // the clk side must have dropped the previous acknowledge
        APB_REQUEST: begin
          if (!pclk_core_reset_n) begin
            apb_state <= APB_IDLE;
            finished <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!ack_seen) begin
            apb_state <= APB_WAIT;
            apb_request <= 1'b1;
          end
        end

        APB_WAIT: begin
          if (!pclk_core_reset_n) begin
            apb_state <= APB_IDLE;
            apb_request <= 1'b0;
            finished <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_seen) begin
            apb_state <= APB_IDLE;
            apb_request <= 1'b0;
            finished <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= clk_error;
            if (!hold_write) begin
              apb_prdata <= clk_rdata;
            end
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase

      if (!pclk_core_reset_n) begin
        apb_request <= 1'b0;
      end
    end
  end

  // clk side of the handshake
  // after either reset the request is taken for stale until it has been seen
  // low, so a request raised before the reset is never served after it.
  assign clk_handshake_reset_n = clk_reset_n && clk_apb_reset_n;
  assign accept = clk_state == CLK_IDLE && request_seen && ready;
  assign abort = !clk_apb_reset_n;

  fxs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(clk_handshake_reset_n),
    .d(apb_request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!clk_handshake_reset_n) begin
      clk_state <= CLK_DONE;
      clk_ack <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      case (clk_state)
        CLK_IDLE: begin
          if (accept) begin
            clk_state <= CLK_BUSY;
            request <= 1'b1;
          end
        end

        CLK_BUSY: begin
          if (ack) begin
            clk_state <= CLK_DONE;
            clk_ack <= 1'b1;
          end
        end

        CLK_DONE: begin
          if (!request_seen) begin
            clk_state <= CLK_IDLE;
            clk_ack <= 1'b0;
          end
        end

        default: begin
          clk_state <= CLK_DONE;
          clk_ack <= 1'b0;
        end
      endcase
    end
  end

  // held words, stable while the handshake qualifies them
  always_ff @(posedge clk) begin
    if (accept) begin
      write <= hold_write;
      addr <= hold_addr;
      wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_state == CLK_BUSY && ack) begin
      clk_error <= error;
      clk_rdata <= rdata;
    end
  end

endmodule
