module fxs_top_regs
  import fxs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // access from the bridge, address and data held until ack
  input  logic                   request,
  input  logic                   write,
  input  logic [15:0]            addr,
  input  logic [31:0]            wdata,
  input  logic                   abort,
  output logic                   ready,
  output logic                   ack,
  output logic                   error,
  output logic [31:0]            rdata,

  // resize sequencers
  output logic [GROUPS-1:0]      resize_write,
  output logic                   resize_target,
  output logic [1:0]             resize_index,
  output logic [SLOT_BITS-1:0]   resize_slot,
  output logic [31:0]            resize_wdata,
  input  logic [GROUPS*32-1:0]   resize_rdata,
  input  logic [GROUPS-1:0]      rate_request,
  input  logic [GROUPS*7-1:0]    rate_client,
  output logic [GROUPS-1:0]      rate_ack,
  output logic [14:0]            rate_value,

  // pacing contexts
  output logic                   pace_request,
  output logic                   pace_write,
  output logic [6:0]             pace_client,
  output logic [1:0]             pace_field,
  output logic [31:0]            pace_wdata,
  output logic                   pace_abort,
  input  logic                   pace_ack,
  input  logic [31:0]            pace_rdata,

  // partition register buses
  output logic [GROUPS-1:0]      cfg_request,
  output logic                   cfg_write,
  output logic [11:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [GROUPS-1:0]      cfg_ack,
  input  logic [GROUPS-1:0]      cfg_error,
  input  logic [GROUPS*32-1:0]   cfg_rdata,

  // copy of each group's OH_INTERVAL
  output logic [GROUPS*INTERVAL_BITS-1:0] oh_interval
);

  localparam logic [31:0] ID_VALUE = 32'h4658_5301;

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    PACE,
    GROUP
  } state_t;

  state_t            state;
  logic              discard;
  logic [1:0]        group;

  logic              aligned;
  logic              hit_id;
  logic              hit_resize;
  logic              hit_target;
  logic              hit_pace;
  logic              hit_group;
  logic              pace_read_only;
  logic [1:0]        resize_group;
  logic [1:0]        target_group;
  logic [1:0]        cfg_group;

  logic              pace_apb;
  logic              pace_started;
  logic [1:0]        pace_owner;
  logic [GROUPS-1:0] rate_waiting;
  logic [1:0]        rate_grant;
  logic              apb_pace_start;
  logic              apb_pace_done;

  // address decode
  assign aligned = addr[1:0] == 2'b00;
  assign hit_id = addr == 16'h0000;
  assign hit_resize = aligned && addr[15:8] == 8'h01 && addr[5:4] == 2'b00;
  assign hit_target = aligned && addr[15:11] == 5'b00001 && addr[8:2] < SLOT_BITS'(SLOTS);
  assign hit_pace = aligned && addr[15:11] == 5'b00010;
  assign hit_group = aligned && addr[15:14] == 2'b01;
  assign pace_read_only = addr[3];
  assign resize_group = addr[7:6];
  assign target_group = addr[10:9];
  assign cfg_group = addr[13:12];

  assign resize_target = addr[11];
  assign resize_index = addr[3:2];
  assign resize_slot = addr[8:2];
  assign resize_wdata = wdata;

  assign ready = state == IDLE;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      discard <= 1'b0;
      group <= '0;
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      resize_write <= '0;
      cfg_request <= '0;
    end else begin
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      resize_write <= '0;
      cfg_request <= '0;
      if (abort && state != IDLE) begin
        discard <= 1'b1;
      end

      case (state)
        IDLE: begin
          discard <= 1'b0;
          if (request) begin
            if (hit_id || (hit_pace && pace_read_only && write)) begin
              state <= LOCAL;
            end else if (hit_resize) begin
              state <= LOCAL;
              group <= resize_group;
              resize_write[resize_group] <= write;
            end else if (hit_target) begin
              state <= LOCAL;
              group <= target_group;
              resize_write[target_group] <= write;
            end else if (hit_pace) begin
              state <= PACE;
            end else if (hit_group) begin
              state <= GROUP;
              group <= cfg_group;
              cfg_request[cfg_group] <= 1'b1;
            end else begin
              ack <= 1'b1;
              error <= 1'b1;
            end
          end
        end

        LOCAL: begin
          state <= IDLE;
          ack <= !discard && !abort;
          if (!write && hit_id) begin
            rdata <= ID_VALUE;
          end else if (!write && !hit_pace) begin
            rdata <= resize_rdata[group*32 +: 32];
          end
        end

        // an abandoned access is dropped at once, with its held request
        PACE: begin
          if (abort || discard) begin
            state <= IDLE;
          end else if (apb_pace_done) begin
            state <= IDLE;
            ack <= 1'b1;
            if (!write) begin
              rdata <= pace_rdata;
            end
          end
        end

        // a partition always answers within a few cycles, so wait for it
        GROUP: begin
          if (cfg_ack[group]) begin
            state <= IDLE;
            ack <= !discard && !abort;
            error <= cfg_error[group];
            if (!write) begin
              rdata <= cfg_rdata[group*32 +: 32];
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cfg_write <= write;
      cfg_addr <= addr[11:0];
      cfg_wdata <= wdata;
    end
  end

  // overhead interval copies
  // each group writes its register from the request that it is sent, whatever the answer
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        oh_interval[g*INTERVAL_BITS +: INTERVAL_BITS] <= INTERVAL_BITS'(INTERVAL_RESET);
      end else if (cfg_request[g] && cfg_write && cfg_addr == 12'h108) begin
        oh_interval[g*INTERVAL_BITS +: INTERVAL_BITS] <= cfg_wdata[INTERVAL_BITS-1:0];
      end
    end
  end

  // pacing port, shared by the bridge and the old-rate reads of the sequencers
  assign rate_waiting = rate_request & ~rate_ack;
  assign apb_pace_start = state == PACE && !pace_started && !abort && !discard;
  assign apb_pace_done = pace_request && pace_apb && pace_ack;

  always_comb begin
    rate_grant = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (rate_waiting[g]) begin
        rate_grant = 2'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_request <= 1'b0;
      pace_abort <= 1'b0;
      pace_apb <= 1'b0;
      pace_started <= 1'b0;
      pace_owner <= '0;
      rate_ack <= '0;
    end else begin
      pace_abort <= 1'b0;
      rate_ack <= '0;
      if (state != PACE) begin
        pace_started <= 1'b0;
      end

      // A sequencer that aborts drops its request, which withdraws its old-rate read. An
      // answer that meets the withdrawal is not passed on, so it cannot end a later read.
      if (pace_request) begin
        if (pace_ack) begin
          pace_request <= 1'b0;
          if (!pace_apb && rate_request[pace_owner]) begin
            rate_ack[pace_owner] <= 1'b1;
          end
        end else if (pace_apb ? abort || discard : !rate_request[pace_owner]) begin
          pace_request <= 1'b0;
          pace_abort <= 1'b1;
        end
      end else if (apb_pace_start) begin
        pace_request <= 1'b1;
        pace_apb <= 1'b1;
        pace_started <= 1'b1;
      end else if (|rate_waiting) begin
        pace_request <= 1'b1;
        pace_apb <= 1'b0;
        pace_owner <= rate_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pace_request && apb_pace_start) begin
      pace_write <= write;
      pace_client <= addr[10:4];
      pace_field <= addr[3:2];
      pace_wdata <= wdata;
    end else if (!pace_request && |rate_waiting) begin
      pace_write <= 1'b0;
      pace_client <= rate_client[rate_grant*7 +: 7];
      pace_field <= 2'd0;
      pace_wdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pace_request && pace_ack && !pace_apb) begin
      rate_value <= pace_rdata[14:0];
    end
  end

endmodule
