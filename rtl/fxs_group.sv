module fxs_group
  import fxs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [15:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   scan_out,

  // switch lanes
  input  logic [LANES-1:0]              sw_valid,
  input  logic [LANES*7-1:0]            sw_client,
  input  logic [LANES*BLOCK_BITS-1:0]   sw_block,

  // pcs streams, ready latency 2 at these pins
  output logic [INSTANCES*BLOCK_BITS-1:0] pcs_block,
  input  logic [INSTANCES-1:0]          pcs_ready,

  // occupancy to the pacing loop, level returned 2 cycles after the client
  input  logic [CLIENT_BITS-1:0]        occ_client,
  output logic [OCC_BITS-1:0]           occ_level,

  // calendar writes, overhead fields and switch
  input  logic                          cal_write,
  input  logic                          cal_write_select,
  input  logic [SLOT_BITS-1:0]          cal_write_slot,
  input  logic [CLIENT_BITS:0]          cal_write_entry,
  input  logic                          cal_cr,
  input  logic                          cal_ca,
  input  logic                          cal_switch_request,
  output logic                          cal_in_use,
  output logic                          cal_switch_pending,
  output logic                          cal_switch_now,

  // register bus
  input  logic [1:0]                    cfg_group,
  input  logic                          cfg_request,
  input  logic                          cfg_write,
  input  logic [11:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic                          cfg_error,
  output logic [31:0]                   cfg_rdata
);

  // registered here, so the reset tree inside the partition gets a whole cycle
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRY_BITS = CLIENT_BITS + 1;
  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1e}}, TYPE_IDLE, SYNC_CONTROL};

  assign scan_out = '0;

  // input pin registers
  logic [INSTANCES-1:0]   pcs_ready_q;
  logic [CLIENT_BITS-1:0] occ_client_q;
  logic [1:0]             group_index;
  logic                   cal_write_q;
  logic                   cal_write_select_q;
  logic [SLOT_BITS-1:0]   cal_write_slot_q;
  logic [CLIENT_BITS:0]   cal_write_entry_q;
  logic                   cal_cr_q;
  logic                   cal_ca_q;
  logic                   cal_switch_request_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pcs_ready_q <= '0;
      cal_write_q <= 1'b0;
      cal_switch_request_q <= 1'b0;
    end else begin
      pcs_ready_q <= pcs_ready;
      cal_write_q <= cal_write;
      cal_switch_request_q <= cal_switch_request;
    end
  end

  always_ff @(posedge clk) begin
    occ_client_q <= occ_client;
    group_index <= cfg_group;
    cal_write_select_q <= cal_write_select;
    cal_write_slot_q <= cal_write_slot;
    cal_write_entry_q <= cal_write_entry;
    cal_cr_q <= cal_cr;
    cal_ca_q <= cal_ca;
  end

  // group registers
  logic [CLIENTS-1:0]            client_active;
  logic [CLIENTS*ROW_BITS-1:0]   client_base;
  logic [CLIENTS*7-1:0]          client_rows;
  logic [CLIENTS*OCC_BITS-1:0]   client_low;
  logic [CLIENTS*OCC_BITS-1:0]   client_high;
  logic [CLIENTS-1:0]            client_reset;
  logic                          group_enable;
  logic                          group_calendar;
  logic [INTERVAL_BITS-1:0]      oh_interval;
  logic [19:0]                   group_number;
  logic [7:0]                    phy_map;
  logic [INSTANCES*8-1:0]        phy_number;
  logic                          in_use;
  logic                          switch_pending;
  logic                          status_pending;
  logic                          switch_now;
  logic [CLIENTS*OCC_BITS-1:0]   occupancy;
  logic [LANES-1:0]              ev_drop_group;
  logic [LANES-1:0]              ev_drop_inactive;
  logic [LANES-1:0]              ev_overflow;
  logic [LANES-1:0]              ev_idle_deleted;
  logic [LANES-1:0]              ev_idle_repeated;
  logic [LANES-1:0]              ev_queue_overflow;
  logic [INSTANCES-1:0]          ev_underrun;
  logic                          ev_cal_refused;

  fxs_group_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .client_active(client_active),
    .client_base(client_base),
    .client_rows(client_rows),
    .client_low(client_low),
    .client_high(client_high),
    .client_reset(client_reset),
    .group_enable(group_enable),
    .group_calendar(group_calendar),
    .oh_interval(oh_interval),
    .group_number(group_number),
    .phy_map(phy_map),
    .phy_number(phy_number),
    .in_use(in_use),
    .switch_pending(status_pending),
    .occupancy(occupancy),
    .ev_drop_group(ev_drop_group),
    .ev_drop_inactive(ev_drop_inactive),
    .ev_overflow(ev_overflow),
    .ev_idle_deleted(ev_idle_deleted),
    .ev_idle_repeated(ev_idle_repeated),
    .ev_queue_overflow(ev_queue_overflow),
    .ev_underrun(ev_underrun),
    .ev_cal_refused(ev_cal_refused)
  );

  // write side
  logic [PLACES-1:0]              occupied;
  logic [PLACES-1:0]              written;
  logic [PLACES-1:0]              place_repeat;
  logic [PLACES-1:0]              place_packet;
  logic [LANES-1:0]               write_valid;
  logic [LANES*CLIENT_BITS-1:0]   write_client;
  logic [LANES*3-1:0]             write_bank;
  logic [LANES*ROW_BITS-1:0]      write_row;
  logic [LANES*PAYLOAD_BITS-1:0]  write_data;
  logic [LANES*2-1:0]             write_header;
  logic [LANES-1:0]               write_repeat;
  logic [LANES-1:0]               write_packet;
  logic [INSTANCES-1:0]           take_valid;
  logic [INSTANCES*CLIENT_BITS-1:0] take_client;
  logic [BANKS-1:0]               read_valid;
  logic [BANKS*ROW_BITS-1:0]      read_row;
  logic [BANKS*PAYLOAD_BITS-1:0]  read_data;
  logic [BANKS*2-1:0]             read_header;

  fxs_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .group_index(group_index),
    .lane_valid(sw_valid),
    .lane_client(sw_client),
    .lane_block(sw_block),
    .client_active(client_active),
    .client_base(client_base),
    .client_rows(client_rows),
    .client_low(client_low),
    .client_high(client_high),
    .client_reset(client_reset),
    .group_enable(group_enable),
    .occupancy(occupancy),
    .occupied(occupied),
    .write_valid(write_valid),
    .write_client(write_client),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_header(write_header),
    .write_repeat(write_repeat),
    .write_packet(write_packet),
    .ev_drop_group(ev_drop_group),
    .ev_drop_inactive(ev_drop_inactive),
    .ev_overflow(ev_overflow),
    .ev_idle_deleted(ev_idle_deleted),
    .ev_idle_repeated(ev_idle_repeated)
  );

  fxs_elastic_buffer u_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_client(write_client),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_header(write_header),
    .write_repeat(write_repeat),
    .write_packet(write_packet),
    .occupied(occupied),
    .written(written),
    .place_repeat(place_repeat),
    .place_packet(place_packet),
    .occupancy(occupancy),
    .take_valid(take_valid),
    .take_client(take_client),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_data(read_data),
    .read_header(read_header),
    .client_reset(client_reset),
    .ev_queue_overflow(ev_queue_overflow)
  );

  // read side
  logic                               cal_select;
  logic [ROUND_CYCLES-1:0]            cal_position;
  logic [INSTANCES*ENTRY_BITS-1:0]    cal_current;
  logic [INSTANCES*ENTRY_BITS-1:0]    cal_next;
  logic [INSTANCES*ENTRY_BITS-1:0]    cal_other_first;
  logic [1:0]                         cal_locked;
  logic                               cal_switching;
  logic [INSTANCES*5-1:0]             overhead_position;
  logic [INSTANCES*ENTRY_BITS-1:0]    overhead_a;
  logic [INSTANCES*ENTRY_BITS-1:0]    overhead_b;
  logic                               running;
  logic                               primed;
  logic [INSTANCES-1:0]               pop;
  logic [INSTANCES-1:0]               head_ready;
  logic [INSTANCES*BLOCK_BITS-1:0]    head_block;
  logic [INSTANCES-1:0]               head_marker;
  logic [INSTANCES-1:0]               head_underrun;

  // switch state
  logic                 walk_boundary;
  logic                 idle_sent;
  logic                 idle_write;
  logic [INSTANCES-1:0] marker_outstanding;
  logic                 calendars_frozen;

  fxs_calendar u_calendar (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write(cal_write_q),
    .write_select(cal_write_select_q),
    .write_slot(cal_write_slot_q),
    .write_entry(cal_write_entry_q),
    .group_enable(group_enable),
    .locked(cal_locked),
    .switching(calendars_frozen),
    .ev_cal_refused(ev_cal_refused),
    .walk_select(cal_select),
    .walk_position(cal_position),
    .walk_current(cal_current),
    .walk_next(cal_next),
    .walk_other_first(cal_other_first),
    .overhead_position(overhead_position),
    .overhead_a(overhead_a),
    .overhead_b(overhead_b)
  );

  fxs_scheduler u_scheduler (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .group_enable(group_enable),
    .group_calendar(group_calendar),
    .oh_interval(oh_interval),
    .client_base(client_base),
    .client_rows(client_rows),
    .client_reset(client_reset),
    .cal_select(cal_select),
    .cal_position(cal_position),
    .cal_current(cal_current),
    .cal_next(cal_next),
    .cal_other_first(cal_other_first),
    .cal_locked(cal_locked),
    .cal_switching(cal_switching),
    .switch_request(cal_switch_request_q),
    .switch_allowed(idle_sent),
    .walk_boundary(walk_boundary),
    .in_use(in_use),
    .switch_pending(switch_pending),
    .switch_now(switch_now),
    .written(written),
    .place_repeat(place_repeat),
    .place_packet(place_packet),
    .take_valid(take_valid),
    .take_client(take_client),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_data(read_data),
    .read_header(read_header),
    .running(running),
    .primed(primed),
    .pop(pop),
    .head_ready(head_ready),
    .head_block(head_block),
    .head_marker(head_marker),
    .head_underrun(head_underrun)
  );

  // calendar switch
  // the far end must have received every entry of the new calendar, so the switch waits
  // for a boundary that follows a whole multiframe after the last write to the idle
  // calendar; it stays pending until every instance has sent its last slot before it

  assign calendars_frozen = cal_switching || switch_pending || |marker_outstanding;
  assign idle_write = cal_write_q && cal_write_select_q != in_use && !calendars_frozen;
  assign status_pending = switch_pending || |marker_outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_sent <= 1'b0;
    end else if (idle_write) begin
      idle_sent <= 1'b0;
    end else if (walk_boundary) begin
      idle_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !running) begin
      marker_outstanding <= '0;
    end else if (switch_now) begin
      marker_outstanding <= '1;
    end else begin
      marker_outstanding <= marker_outstanding & ~(pop & head_marker);
    end
  end

  for (genvar i = 0; i < INSTANCES; i++) begin : g_instance
    logic                  load;
    logic [BLOCK_BITS-1:0] block;
    logic [BLOCK_BITS-1:0] block_q;

    fxs_overhead u_overhead (
      .clk(clk),
      .test_mode(test_mode),
      .running(running),
      .primed(primed),
      .ready(pcs_ready_q[i]),
      .in_use(in_use),
      .oh_interval(oh_interval),
      .group_number(group_number),
      .phy_number(phy_number[i*8 +: 8]),
      .phy_map(phy_map),
      .cal_cr(cal_cr_q),
      .cal_ca(cal_ca_q),
      .cal_position(overhead_position[i*5 +: 5]),
      .cal_a(overhead_a[i*ENTRY_BITS +: ENTRY_BITS]),
      .cal_b(overhead_b[i*ENTRY_BITS +: ENTRY_BITS]),
      .pop(pop[i]),
      .head_ready(head_ready[i]),
      .head_block(head_block[i*BLOCK_BITS +: BLOCK_BITS]),
      .head_marker(head_marker[i]),
      .head_underrun(head_underrun[i]),
      .load(load),
      .block(block),
      .ev_underrun(ev_underrun[i])
    );

    // output pin register
    always_ff @(posedge clk) begin
      if (!running) begin
        block_q <= ERROR_BLOCK;
      end else if (load) begin
        block_q <= block;
      end
    end

    assign pcs_block[i*BLOCK_BITS +: BLOCK_BITS] = block_q;
  end

  // output pin registers
  always_ff @(posedge clk) begin
    occ_level <= occupancy[occ_client_q*OCC_BITS +: OCC_BITS];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cal_in_use <= 1'b0;
      cal_switch_pending <= 1'b0;
      cal_switch_now <= 1'b0;
    end else begin
      cal_in_use <= in_use;
      cal_switch_pending <= status_pending;
      cal_switch_now <= switch_now;
    end
  end

endmodule
