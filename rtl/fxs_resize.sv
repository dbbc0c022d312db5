module fxs_resize
  import fxs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             group_index,

  // RESIZE_* and TARGET registers
  input  logic                   reg_write,
  input  logic                   reg_target,
  input  logic [1:0]             reg_index,
  input  logic [SLOT_BITS-1:0]   reg_slot,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // old rate of the client, read from its pacing context
  output logic                   rate_request,
  input  logic                   rate_ack,
  input  logic [14:0]            rate_value,

  // calendar of the partition
  output logic                   cal_write,
  output logic                   cal_write_select,
  output logic [SLOT_BITS-1:0]   cal_write_slot,
  output logic [CLIENT_BITS:0]   cal_write_entry,
  output logic                   cal_cr,
  output logic                   cal_ca,
  output logic                   cal_switch_request,
  input  logic                   cal_in_use,
  input  logic                   cal_switch_pending,
  input  logic                   cal_switch_now,

  // receive shim
  input  logic                   rx_cr,
  input  logic                   rx_ca,
  input  logic                   rx_ccc,
  input  logic                   rx_lock,

  // pacing loop
  output logic                   resize_hold,
  output logic [6:0]             resize_client,
  output logic [7:0]             resize_offset,
  output logic [14:0]            resize_rate
);

  localparam int RAMP_VISITS = 4;

  typedef enum logic [3:0] {
    IDLE = 4'd0,
    RATE = 4'd1,
    COPY = 4'd2,
    REQUEST = 4'd3,
    SWITCH = 4'd4,
    RAMP = 4'd5,
    LOAD = 4'd6
  } state_t;

  logic [CLIENT_BITS-1:0]  client_local;
  logic [14:0]             client_rate;
  logic [7:0]              client_reserve;
  logic [15:0]             timeout;
  logic [CLIENT_BITS:0]    target [SLOTS];
  logic                    target_clk;
  logic                    target_load;
  logic [SLOT_BITS-1:0]    target_slot;
  logic [CLIENT_BITS:0]    target_entry;

  logic                    control_write;
  logic                    client_write;
  logic                    timeout_write;
  logic                    target_write;
  logic [31:0]             control_rdata;
  logic [CLIENT_BITS:0]    read_entry;
  logic [CLIENT_BITS:0]    target_read;
  logic [CLIENT_BITS:0]    copy_entry;
  logic [31:0]             status;

  state_t                  state;
  logic                    done;
  logic                    aborted_lock;
  logic                    aborted_timeout;
  logic [7:0]              reserve;
  logic [15:0]             limit;
  logic [7:0]              prescale;
  logic [7:0]              units_low;
  logic [7:0]              units_high;
  logic                    low_wrap;
  logic [15:0]             units;
  logic                    unit_tick;
  logic                    start_write;
  logic                    timer_clear;
  logic                    timed_out;
  logic [SLOT_BITS-1:0]    copy_slot;
  logic                    copy_select;
  logic                    copy_last;
  logic                    grow;
  logic                    lock_lost;

  // register writes
  assign control_write = reg_write && !reg_target && reg_index == 2'd0;
  assign client_write = reg_write && !reg_target && reg_index == 2'd1;
  assign timeout_write = reg_write && !reg_target && reg_index == 2'd2;
  assign target_write = reg_write && reg_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_local <= '0;
      client_rate <= '0;
      client_reserve <= '0;
      timeout <= 16'hffff;
    end else begin
      if (client_write) begin
        client_local <= reg_wdata[4:0];
        client_rate <= reg_wdata[22:8];
        client_reserve <= reg_wdata[31:24];
      end
      if (timeout_write) begin
        timeout <= reg_wdata[15:0];
      end
    end
  end

  // target map, clocked only while written or in reset
  // the write is registered here first, so that the slot decode of the map
  // starts from flops beside it rather than from the bridge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_load <= 1'b0;
    end else begin
      target_load <= target_write;
    end
  end

  always_ff @(posedge clk) begin
    target_slot <= reg_slot;
    target_entry <= reg_wdata[CLIENT_BITS:0];
  end

  fxs_clock_gate u_target_gate (
    .clk(clk),
    .enable(target_load || !rst_n),
    .test_enable(test_mode),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        target[s] <= '0;
      end else if (target_load && target_slot == SLOT_BITS'(s)) begin
        target[s] <= target_entry;
      end
    end
  end

  // register reads
  assign status = {
    20'd0,
    rx_lock,
    rx_ccc,
    cal_switch_pending,
    cal_in_use,
    1'b0,
    aborted_timeout,
    aborted_lock,
    done,
    state
  };

  always_comb begin
    case (reg_index)
      2'd1: control_rdata = {client_reserve, 1'b0, client_rate, 3'd0, client_local};
      2'd2: control_rdata = {16'd0, timeout};
      2'd3: control_rdata = status;
      default: control_rdata = '0;
    endcase
  end

  // the slot of an access is held from its request, so its entry can be
  // registered before it reaches the read bus.
  always_comb begin
    read_entry = '0;
    copy_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (reg_slot == SLOT_BITS'(s)) begin
        read_entry = target[s];
      end
      if (copy_slot == SLOT_BITS'(s)) begin
        copy_entry = target[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    target_read <= read_entry;
  end

  always_comb begin
    reg_rdata = control_rdata;
    if (reg_target) begin
      reg_rdata = '0;
      reg_rdata[CLIENT_BITS:0] = target_read;
    end
  end

  // sequencer
  assign copy_last = copy_slot == SLOT_BITS'(SLOTS - 1);
  assign grow = resize_rate > rate_value;
  assign lock_lost = !rx_lock;
  assign start_write = control_write && reg_wdata[0];

  // time in visit periods, from the start and again from the switch
  // the upper byte takes its carry a cycle late to keep the adders short.
  assign unit_tick = prescale == 8'(VISIT_CYCLES - 1);
  assign units = {units_high, units_low};
  assign timer_clear = (state == IDLE && start_write) || (state == SWITCH && cal_switch_now);

  always_ff @(posedge clk) begin
    if (!rst_n || timer_clear) begin
      prescale <= '0;
      units_low <= '0;
      units_high <= '0;
      low_wrap <= 1'b0;
    end else begin
      prescale <= prescale + 8'd1;
      low_wrap <= unit_tick && units_low == 8'hff;
      if (unit_tick) begin
        units_low <= units_low + 8'd1;
      end
      if (low_wrap) begin
        units_high <= units_high + 8'd1;
      end
    end
  end

  // cleared with the timer, so that the first cycles of a sequence see no old comparison
  always_ff @(posedge clk) begin
    if (!rst_n || timer_clear) begin
      timed_out <= 1'b0;
    end else begin
      timed_out <= units >= limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      aborted_lock <= 1'b0;
      aborted_timeout <= 1'b0;
      rate_request <= 1'b0;
      resize_hold <= 1'b0;
      resize_offset <= '0;
      cal_write <= 1'b0;
      cal_cr <= 1'b0;
      cal_switch_request <= 1'b0;
    end else begin
      cal_write <= 1'b0;
      cal_switch_request <= 1'b0;

      case (state)
        IDLE: begin
          cal_cr <= cal_in_use;
          if (start_write) begin
            done <= 1'b0;
            aborted_lock <= lock_lost;
            aborted_timeout <= 1'b0;
            if (!lock_lost) begin
              state <= RATE;
              rate_request <= 1'b1;
            end
          end else if (control_write && reg_wdata[1]) begin
            state <= LOAD;
          end
        end

        // A shrink keeps its setpoint, since its occupancy only rises at the switch. Dropping
        // the request here also withdraws the read from the pacing port.
        RATE: begin
          cal_cr <= cal_in_use;
          if (lock_lost || timed_out) begin
            state <= IDLE;
            aborted_lock <= lock_lost;
            aborted_timeout <= !lock_lost;
            rate_request <= 1'b0;
          end else if (rate_ack) begin
            state <= COPY;
            rate_request <= 1'b0;
            resize_hold <= 1'b1;
            resize_offset <= grow ? reserve : '0;
          end
        end

        COPY: begin
          cal_cr <= cal_in_use;
          if (lock_lost || timed_out) begin
            state <= IDLE;
            aborted_lock <= lock_lost;
            aborted_timeout <= !lock_lost;
            resize_hold <= 1'b0;
            resize_offset <= '0;
          end else begin
            cal_write <= 1'b1;
            if (copy_last) begin
              state <= REQUEST;
              cal_cr <= copy_select;
            end
          end
        end

        // CR names the new calendar until CA returns it
        REQUEST: begin
          if (lock_lost || timed_out) begin
            state <= IDLE;
            aborted_lock <= lock_lost;
            aborted_timeout <= !lock_lost;
            resize_hold <= 1'b0;
            resize_offset <= '0;
            cal_cr <= cal_in_use;
          end else if (rx_ca == cal_cr) begin
            state <= SWITCH;
            cal_switch_request <= 1'b1;
          end
        end

        // committed, lock loss no longer aborts
        SWITCH: begin
          if (cal_switch_now) begin
            state <= RAMP;
          end
        end

        RAMP: begin
          if (unit_tick && units == 16'(RAMP_VISITS - 1)) begin
            state <= IDLE;
            done <= 1'b1;
            resize_hold <= 1'b0;
            resize_offset <= '0;
          end
        end

        LOAD: begin
          cal_cr <= cal_in_use;
          cal_write <= 1'b1;
          if (copy_last) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
          rate_request <= 1'b0;
          resize_hold <= 1'b0;
          resize_offset <= '0;
        end
      endcase
    end
  end

  // values held through a sequence
  always_ff @(posedge clk) begin
    if (state == IDLE && start_write) begin
      resize_client <= {group_index, client_local};
      resize_rate <= client_rate;
      reserve <= client_reserve;
      limit <= timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || (state == RATE && rate_ack)) begin
      copy_slot <= '0;
      copy_select <= !cal_in_use;
    end else if (state == COPY || state == LOAD) begin
      copy_slot <= copy_slot + SLOT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    cal_write_select <= copy_select;
    cal_write_slot <= copy_slot;
    cal_write_entry <= copy_entry;
  end

  // CA echoes the far end's CR while locked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_ca <= 1'b0;
    end else if (rx_lock) begin
      cal_ca <= rx_cr;
    end
  end

endmodule
