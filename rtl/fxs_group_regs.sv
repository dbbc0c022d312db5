module fxs_group_regs
  import fxs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // register bus
  input  logic                          cfg_request,
  input  logic                          cfg_write,
  input  logic [11:0]                   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          cfg_ack,
  output logic                          cfg_error,
  output logic [31:0]                   cfg_rdata,

  // client configuration
  output logic [CLIENTS-1:0]            client_active,
  output logic [CLIENTS*ROW_BITS-1:0]   client_base,
  output logic [CLIENTS*7-1:0]          client_rows,
  output logic [CLIENTS*OCC_BITS-1:0]   client_low,
  output logic [CLIENTS*OCC_BITS-1:0]   client_high,
  output logic [CLIENTS-1:0]            client_reset,

  // group configuration
  output logic                          group_enable,
  output logic                          group_calendar,
  output logic [INTERVAL_BITS-1:0]      oh_interval,
  output logic [19:0]                   group_number,
  output logic [7:0]                    phy_map,
  output logic [INSTANCES*8-1:0]        phy_number,

  // status
  input  logic                          in_use,
  input  logic                          switch_pending,
  input  logic [CLIENTS*OCC_BITS-1:0]   occupancy,

  // events
  input  logic [LANES-1:0]              ev_drop_group,
  input  logic [LANES-1:0]              ev_drop_inactive,
  input  logic [LANES-1:0]              ev_overflow,
  input  logic [LANES-1:0]              ev_idle_deleted,
  input  logic [LANES-1:0]              ev_idle_repeated,
  input  logic [LANES-1:0]              ev_queue_overflow,
  input  logic [INSTANCES-1:0]          ev_underrun,
  input  logic                          ev_cal_refused
);

  localparam int COUNTERS = 8;
  localparam int COUNTER_BITS = 16;
  localparam int EVENT_BITS = 3;

  // counter order follows the register map from 0x140
  localparam int DROP_GROUP = 0;
  localparam int DROP_INACTIVE = 1;
  localparam int OVERFLOW = 2;
  localparam int UNDERRUN = 3;
  localparam int IDLE_DELETED = 4;
  localparam int IDLE_REPEATED = 5;
  localparam int CAL_REFUSED = 6;
  localparam int QUEUE_OVERFLOW = 7;

  // word offsets from 0x100
  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_NUMBER = 6'h01;
  localparam logic [5:0] WORD_INTERVAL = 6'h02;
  localparam logic [5:0] WORD_PHY_MAP = 6'h03;
  localparam logic [5:0] WORD_PHY_NUMBER = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h08;
  localparam logic [5:0] WORD_COUNTER = 6'h10;

  // request register
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [25:0] data;
  logic        data_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_request;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    data <= cfg_wdata[25:0];
    data_active <= cfg_wdata[31];
  end

  // address decode
  logic                     aligned;
  logic                     client_space;
  logic                     group_space;
  logic                     occupancy_space;
  logic [CLIENT_BITS-1:0]   client_index;
  logic                     marks_word;
  logic [5:0]               group_word;
  logic [CLIENT_BITS-1:0]   occupancy_index;
  logic [2:0]               counter_index;
  logic                     counter_word;
  logic                     phy_word;
  logic [1:0]               phy_index;
  logic                     phy_present;
  logic                     write_access;

  assign aligned = address[1:0] == 2'b00;
  assign client_space = aligned && address[11:8] == 4'h0;
  assign group_space = aligned && address[11:8] == 4'h1;
  assign occupancy_space = aligned && address[11:7] == 5'b00100;
  assign client_index = address[7:3];
  assign marks_word = address[2];
  assign group_word = address[7:2];
  assign occupancy_index = address[6:2];
  assign counter_index = address[4:2];
  assign counter_word = group_word[5:3] == WORD_COUNTER[5:3];
  assign phy_word = group_word[5:2] == WORD_PHY_NUMBER[5:2];
  assign phy_index = group_word[1:0];
  assign phy_present = 32'(phy_index) < INSTANCES;
  assign write_access = request && write;

  // write strobes
  logic [CLIENTS-1:0]   region_write;
  logic [CLIENTS-1:0]   marks_write;
  logic                 ctrl_write;
  logic                 number_write;
  logic                 interval_write;
  logic                 phy_map_write;
  logic [INSTANCES-1:0] phy_number_write;
  logic [COUNTERS-1:0]  counter_clear;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client_strobe
    assign region_write[client] = write_access && client_space && client_index == client && !marks_word;
    assign marks_write[client] = write_access && client_space && client_index == client && marks_word;
  end

  assign ctrl_write = write_access && group_space && group_word == WORD_CTRL;
  assign number_write = write_access && group_space && group_word == WORD_NUMBER;
  assign interval_write = write_access && group_space && group_word == WORD_INTERVAL;
  assign phy_map_write = write_access && group_space && group_word == WORD_PHY_MAP;

  for (genvar instance_index = 0; instance_index < INSTANCES; instance_index++) begin : g_phy_strobe
    assign phy_number_write[instance_index] = write_access && group_space && phy_word && phy_index == instance_index;
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_strobe
    assign counter_clear[counter] = write_access && group_space && counter_word && counter_index == counter;
  end

  // configuration registers
  // one gate covers them all and runs during reset, so that the synchronous reset reaches
  // the flops; each register keeps its own enable behind it
  logic config_clk;

  fxs_clock_gate u_config_gate (
    .clk(clk),
    .enable(write_access || !rst_n),
    .test_enable(test_mode),
    .gated_clk(config_clk)
  );

  logic [ROW_BITS-1:0] region_base [CLIENTS];
  logic [6:0]          region_rows [CLIENTS];
  logic [OCC_BITS-1:0] marks_low [CLIENTS];
  logic [OCC_BITS-1:0] marks_high [CLIENTS];

  always_ff @(posedge config_clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      if (!rst_n) begin
        client_active[client] <= 1'b0;
        region_rows[client] <= '0;
        region_base[client] <= '0;
      end else if (region_write[client]) begin
        client_active[client] <= data_active;
        region_rows[client] <= data[14:8];
        region_base[client] <= data[ROW_BITS-1:0];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      if (!rst_n) begin
        marks_low[client] <= '0;
        marks_high[client] <= '1;
      end else if (marks_write[client]) begin
        marks_low[client] <= data[OCC_BITS-1:0];
        marks_high[client] <= data[16+OCC_BITS-1:16];
      end
    end
  end

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    assign client_base[client*ROW_BITS +: ROW_BITS] = region_base[client];
    assign client_rows[client*7 +: 7] = region_rows[client];
    assign client_low[client*OCC_BITS +: OCC_BITS] = marks_low[client];
    assign client_high[client*OCC_BITS +: OCC_BITS] = marks_high[client];
  end

  // the datapath sees the new region and this pulse in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_reset <= '0;
    end else begin
      client_reset <= region_write;
    end
  end

  // group control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= 1'b0;
      group_calendar <= 1'b0;
    end else if (ctrl_write) begin
      group_enable <= data[0];
      if (!group_enable) begin
        group_calendar <= data[1];
      end
    end
  end

  // overhead fields
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      group_number <= '0;
      oh_interval <= INTERVAL_BITS'(INTERVAL_RESET);
      phy_map <= '0;
    end else begin
      if (number_write) begin
        group_number <= data[19:0];
      end
      if (interval_write) begin
        oh_interval <= data[INTERVAL_BITS-1:0];
      end
      if (phy_map_write) begin
        phy_map <= data[7:0];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    for (int instance_index = 0; instance_index < INSTANCES; instance_index++) begin
      if (!rst_n) begin
        phy_number[instance_index*8 +: 8] <= 8'(instance_index + 1);
      end else if (phy_number_write[instance_index]) begin
        phy_number[instance_index*8 +: 8] <= data[7:0];
      end
    end
  end

  // event counts, registered because the sources sit across the partition
  logic [EVENT_BITS-1:0] event_count [COUNTERS];
  logic [EVENT_BITS-1:0] event_sum [COUNTERS];

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      event_sum[counter] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      event_sum[DROP_GROUP] = event_sum[DROP_GROUP] + EVENT_BITS'(ev_drop_group[lane]);
      event_sum[DROP_INACTIVE] = event_sum[DROP_INACTIVE] + EVENT_BITS'(ev_drop_inactive[lane]);
      event_sum[OVERFLOW] = event_sum[OVERFLOW] + EVENT_BITS'(ev_overflow[lane]);
      event_sum[IDLE_DELETED] = event_sum[IDLE_DELETED] + EVENT_BITS'(ev_idle_deleted[lane]);
      event_sum[IDLE_REPEATED] = event_sum[IDLE_REPEATED] + EVENT_BITS'(ev_idle_repeated[lane]);
      event_sum[QUEUE_OVERFLOW] = event_sum[QUEUE_OVERFLOW] + EVENT_BITS'(ev_queue_overflow[lane]);
    end
    for (int instance_index = 0; instance_index < INSTANCES; instance_index++) begin
      event_sum[UNDERRUN] = event_sum[UNDERRUN] + EVENT_BITS'(ev_underrun[instance_index]);
    end
    event_sum[CAL_REFUSED] = EVENT_BITS'(ev_cal_refused);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        event_count[counter] <= '0;
      end
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        event_count[counter] <= event_sum[counter];
      end
    end
  end

  // saturating counters, a write clears and drops the events of that cycle
  logic [COUNTER_BITS-1:0] count [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [COUNTER_BITS:0] total;

    assign total = {1'b0, count[counter]} + (COUNTER_BITS+1)'(event_count[counter]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= '0;
      end else if (counter_clear[counter]) begin
        count[counter] <= '0;
      end else if (total[COUNTER_BITS]) begin
        count[counter] <= '1;
      end else begin
        count[counter] <= total[COUNTER_BITS-1:0];
      end
    end
  end

  // read mux
  logic [7:0]  phy_read;
  logic [31:0] read_value;

  always_comb begin
    phy_read = '0;
    for (int instance_index = 0; instance_index < INSTANCES; instance_index++) begin
      if (32'(phy_index) == instance_index) begin
        phy_read = phy_number[instance_index*8 +: 8];
      end
    end
  end

  logic        known;

  always_comb begin
    read_value = '0;
    known = 1'b0;
    if (client_space) begin
      known = 1'b1;
      if (marks_word) begin
        read_value[OCC_BITS-1:0] = marks_low[client_index];
        read_value[16+OCC_BITS-1:16] = marks_high[client_index];
      end else begin
        read_value[31] = client_active[client_index];
        read_value[14:8] = region_rows[client_index];
        read_value[ROW_BITS-1:0] = region_base[client_index];
      end
    end
    if (occupancy_space) begin
      known = 1'b1;
      read_value[OCC_BITS-1:0] = occupancy[occupancy_index*OCC_BITS +: OCC_BITS];
    end
    if (group_space) begin
      if (counter_word) begin
        known = 1'b1;
        read_value[COUNTER_BITS-1:0] = count[counter_index];
      end
      if (phy_word && phy_present) begin
        known = 1'b1;
        read_value[7:0] = phy_read;
      end
      case (group_word)
        WORD_CTRL: begin
          known = 1'b1;
          read_value[1:0] = {group_calendar, group_enable};
        end
        WORD_NUMBER: begin
          known = 1'b1;
          read_value[19:0] = group_number;
        end
        WORD_INTERVAL: begin
          known = 1'b1;
          read_value[INTERVAL_BITS-1:0] = oh_interval;
        end
        WORD_PHY_MAP: begin
          known = 1'b1;
          read_value[7:0] = phy_map;
        end
        WORD_STATUS: begin
          known = 1'b1;
          read_value[1:0] = {switch_pending, in_use};
        end
        default: begin
        end
      endcase
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack <= request;
      cfg_error <= request && !known;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !write && known) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
