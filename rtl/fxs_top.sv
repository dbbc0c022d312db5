module fxs_top
  import fxs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [71:0]    scan_in,
  output logic [71:0]    scan_out,

  // switch
  input  logic [15:0]    sw_valid,
  input  logic [111:0]   sw_client,
  input  logic [1055:0]  sw_block,
  output logic [15:0]    sw_credit_valid,
  output logic [111:0]   sw_credit_client,
  output logic [191:0]   sw_credit_count,

  // pcs
  output logic [1055:0]  pcs_block,
  input  logic [15:0]    pcs_ready,

  // receive shim sideband
  input  logic [3:0]     rx_cr,
  input  logic [3:0]     rx_ca,
  input  logic [3:0]     rx_ccc,
  input  logic [3:0]     rx_lock,

  // apb
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [15:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);

  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1e}}, TYPE_IDLE, SYNC_CONTROL};

  logic                                       reset_n;
  logic                                       spine_reset_n;
  logic                                       preset_n;
  logic                                       pclk_core_reset_n;
  logic                                       clk_preset_n;
  logic                                       clk_apb_reset_n;
  logic [GROUPS-1:0]                          group_reset_n;

  // pin registers
  logic [15:0]                                sw_valid_q;
  logic [111:0]                               sw_client_q;
  logic [1055:0]                              sw_block_q;
  logic [15:0]                                pcs_ready_q;
  logic [3:0]                                 rx_cr_q;
  logic [3:0]                                 rx_ca_q;
  logic [3:0]                                 rx_ccc_q;
  logic [3:0]                                 rx_lock_q;

  // partition signals
  logic [GROUPS-1:0][LANES-1:0]               lane_valid;
  logic [GROUPS-1:0][LANES*7-1:0]             lane_client;
  logic [GROUPS-1:0][LANES*BLOCK_BITS-1:0]    lane_block;
  logic [GROUPS-1:0][INSTANCES*BLOCK_BITS-1:0] group_pcs_block;
  logic [GROUPS-1:0][INSTANCES-1:0]           group_pcs_ready;
  logic [15:0][BLOCK_BITS-1:0]                pcs_next;
  logic [CLIENT_BITS-1:0]                     occ_client;
  logic [GROUPS-1:0][OCC_BITS-1:0]            group_occ_level;
  logic [GROUPS-1:0][OCC_BITS-1:0]            occ_level;
  logic [GROUPS-1:0]                          group_cal_in_use;
  logic [GROUPS-1:0]                          group_cal_switch_pending;
  logic [GROUPS-1:0]                          group_cal_switch_now;
  logic [GROUPS-1:0]                          cal_in_use;
  logic [GROUPS-1:0]                          cal_switch_pending;
  logic [GROUPS-1:0]                          cal_switch_now;
  logic [GROUPS-1:0]                          group_cfg_ack;
  logic [GROUPS-1:0]                          group_cfg_error;
  logic [GROUPS-1:0][31:0]                    group_cfg_rdata;
  logic [GROUPS-1:0]                          cfg_ack;
  logic [GROUPS-1:0]                          cfg_error;
  logic [GROUPS-1:0][31:0]                    cfg_rdata;
  logic [GROUPS-1:0]                          cfg_request;
  logic                                       cfg_write;
  logic [11:0]                                cfg_addr;
  logic [31:0]                                cfg_wdata;

  // resize sequencers
  logic [GROUPS-1:0]                          cal_write;
  logic [GROUPS-1:0]                          cal_write_select;
  logic [GROUPS-1:0][SLOT_BITS-1:0]           cal_write_slot;
  logic [GROUPS-1:0][CLIENT_BITS:0]           cal_write_entry;
  logic [GROUPS-1:0]                          cal_cr;
  logic [GROUPS-1:0]                          cal_ca;
  logic [GROUPS-1:0]                          cal_switch_request;
  logic [GROUPS-1:0]                          resize_hold;
  logic [GROUPS-1:0][6:0]                     resize_client;
  logic [GROUPS-1:0][7:0]                     resize_offset;
  logic [GROUPS-1:0][14:0]                    resize_rate;
  logic [GROUPS-1:0]                          resize_write;
  logic                                       resize_target;
  logic [1:0]                                 resize_index;
  logic [SLOT_BITS-1:0]                       resize_slot;
  logic [31:0]                                resize_wdata;
  logic [GROUPS-1:0][31:0]                    resize_rdata;
  logic [GROUPS-1:0]                          rate_request;
  logic [GROUPS-1:0]                          rate_ack;
  logic [14:0]                                rate_value;
  logic [GROUPS*INTERVAL_BITS-1:0]            oh_interval;

  // pacing loop
  logic [CLIENT_BITS-1:0]                     pace_occ_client;
  logic [15:0]                                credit_valid;
  logic [111:0]                               credit_client;
  logic [191:0]                               credit_count;
  logic                                       pace_request;
  logic                                       pace_write;
  logic [6:0]                                 pace_client;
  logic [1:0]                                 pace_field;
  logic [31:0]                                pace_wdata;
  logic                                       pace_abort;
  logic                                       pace_ack;
  logic [31:0]                                pace_rdata;

  // register access
  logic                                       access_request;
  logic                                       access_write;
  logic [15:0]                                access_addr;
  logic [31:0]                                access_wdata;
  logic                                       access_abort;
  logic                                       access_ready;
  logic                                       access_ack;
  logic                                       access_error;
  logic [31:0]                                access_rdata;

  // reset synchronizers, each reset also into the other domain
  // the clk domain's clears both its stages, since the spine and every partition register
  // its output once more before any logic sees it
  fxs_reset_sync #(
    .ASSERT_AT_EDGE(1'b0)
  ) u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .synced_reset_n(reset_n)
  );

  fxs_reset_sync u_preset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .synced_reset_n(preset_n)
  );

  fxs_reset_sync u_pclk_core_reset_sync (
    .clk(pclk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .synced_reset_n(pclk_core_reset_n)
  );

  fxs_reset_sync u_clk_apb_reset_sync (
    .clk(clk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .synced_reset_n(clk_preset_n)
  );

  // each partition registers its reset next to its pin
  assign group_reset_n = {GROUPS{reset_n}};

  // each clk synchronizer output is registered once more, as each partition does at its
  // pin, so that the reset trees see the assertion at one edge and get a whole cycle
  always_ff @(posedge clk) begin
    spine_reset_n <= reset_n;
    clk_apb_reset_n <= clk_preset_n;
  end

  // south edge
  // lanes need no reset here, since the partitions ignore them while in reset
  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      sw_credit_valid <= '0;
    end else begin
      sw_credit_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    sw_valid_q <= sw_valid;
    sw_client_q <= sw_client;
    sw_block_q <= sw_block;
    sw_credit_client <= credit_client;
    sw_credit_count <= credit_count;
  end

  assign lane_valid = sw_valid_q;
  assign lane_client = sw_client_q;
  assign lane_block = sw_block_q;

  // north edge
  for (genvar k = 0; k < 16; k++) begin : g_stream
    if (k % 4 < INSTANCES) begin : g_used
      assign pcs_next[k] = group_pcs_block[k / 4][(k % 4) * BLOCK_BITS +: BLOCK_BITS];
    end else begin : g_unused
      assign pcs_next[k] = ERROR_BLOCK;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_ready
    assign group_pcs_ready[g] = pcs_ready_q[4 * g +: INSTANCES];
  end

  // the output flops present the error control block themselves while reset is
  // asserted, whatever the partitions drive
  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      pcs_ready_q <= '0;
      pcs_block <= {16{ERROR_BLOCK}};
    end else begin
      pcs_ready_q <= pcs_ready;
      pcs_block <= pcs_next;
    end
  end

  // west edge sideband
  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      rx_cr_q <= '0;
      rx_ca_q <= '0;
      rx_ccc_q <= '0;
      rx_lock_q <= '0;
    end else begin
      rx_cr_q <= rx_cr;
      rx_ca_q <= rx_ca;
      rx_ccc_q <= rx_ccc;
      rx_lock_q <= rx_lock;
    end
  end

  // spine flops beside the partitions
  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      cal_in_use <= '0;
      cal_switch_pending <= '0;
      cal_switch_now <= '0;
      cfg_ack <= '0;
    end else begin
      cal_in_use <= group_cal_in_use;
      cal_switch_pending <= group_cal_switch_pending;
      cal_switch_now <= group_cal_switch_now;
      cfg_ack <= group_cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    occ_client <= pace_occ_client;
    occ_level <= group_occ_level;
    cfg_error <= group_cfg_error;
    cfg_rdata <= group_cfg_rdata;
  end

  // partitions
  fxs_group u_group0 (
    .clk(clk),
    .rst_n(group_reset_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8 +: 16]),
    .scan_out(scan_out[8 +: 16]),
    .sw_valid(lane_valid[0]),
    .sw_client(lane_client[0]),
    .sw_block(lane_block[0]),
    .pcs_block(group_pcs_block[0]),
    .pcs_ready(group_pcs_ready[0]),
    .occ_client(occ_client),
    .occ_level(group_occ_level[0]),
    .cal_write(cal_write[0]),
    .cal_write_select(cal_write_select[0]),
    .cal_write_slot(cal_write_slot[0]),
    .cal_write_entry(cal_write_entry[0]),
    .cal_cr(cal_cr[0]),
    .cal_ca(cal_ca[0]),
    .cal_switch_request(cal_switch_request[0]),
    .cal_in_use(group_cal_in_use[0]),
    .cal_switch_pending(group_cal_switch_pending[0]),
    .cal_switch_now(group_cal_switch_now[0]),
    .cfg_group(2'd0),
    .cfg_request(cfg_request[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(group_cfg_ack[0]),
    .cfg_error(group_cfg_error[0]),
    .cfg_rdata(group_cfg_rdata[0])
  );

  fxs_group u_group1 (
    .clk(clk),
    .rst_n(group_reset_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[24 +: 16]),
    .scan_out(scan_out[24 +: 16]),
    .sw_valid(lane_valid[1]),
    .sw_client(lane_client[1]),
    .sw_block(lane_block[1]),
    .pcs_block(group_pcs_block[1]),
    .pcs_ready(group_pcs_ready[1]),
    .occ_client(occ_client),
    .occ_level(group_occ_level[1]),
    .cal_write(cal_write[1]),
    .cal_write_select(cal_write_select[1]),
    .cal_write_slot(cal_write_slot[1]),
    .cal_write_entry(cal_write_entry[1]),
    .cal_cr(cal_cr[1]),
    .cal_ca(cal_ca[1]),
    .cal_switch_request(cal_switch_request[1]),
    .cal_in_use(group_cal_in_use[1]),
    .cal_switch_pending(group_cal_switch_pending[1]),
    .cal_switch_now(group_cal_switch_now[1]),
    .cfg_group(2'd1),
    .cfg_request(cfg_request[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(group_cfg_ack[1]),
    .cfg_error(group_cfg_error[1]),
    .cfg_rdata(group_cfg_rdata[1])
  );

  fxs_group u_group2 (
    .clk(clk),
    .rst_n(group_reset_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[40 +: 16]),
    .scan_out(scan_out[40 +: 16]),
    .sw_valid(lane_valid[2]),
    .sw_client(lane_client[2]),
    .sw_block(lane_block[2]),
    .pcs_block(group_pcs_block[2]),
    .pcs_ready(group_pcs_ready[2]),
    .occ_client(occ_client),
    .occ_level(group_occ_level[2]),
    .cal_write(cal_write[2]),
    .cal_write_select(cal_write_select[2]),
    .cal_write_slot(cal_write_slot[2]),
    .cal_write_entry(cal_write_entry[2]),
    .cal_cr(cal_cr[2]),
    .cal_ca(cal_ca[2]),
    .cal_switch_request(cal_switch_request[2]),
    .cal_in_use(group_cal_in_use[2]),
    .cal_switch_pending(group_cal_switch_pending[2]),
    .cal_switch_now(group_cal_switch_now[2]),
    .cfg_group(2'd2),
    .cfg_request(cfg_request[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(group_cfg_ack[2]),
    .cfg_error(group_cfg_error[2]),
    .cfg_rdata(group_cfg_rdata[2])
  );

  fxs_group u_group3 (
    .clk(clk),
    .rst_n(group_reset_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[56 +: 16]),
    .scan_out(scan_out[56 +: 16]),
    .sw_valid(lane_valid[3]),
    .sw_client(lane_client[3]),
    .sw_block(lane_block[3]),
    .pcs_block(group_pcs_block[3]),
    .pcs_ready(group_pcs_ready[3]),
    .occ_client(occ_client),
    .occ_level(group_occ_level[3]),
    .cal_write(cal_write[3]),
    .cal_write_select(cal_write_select[3]),
    .cal_write_slot(cal_write_slot[3]),
    .cal_write_entry(cal_write_entry[3]),
    .cal_cr(cal_cr[3]),
    .cal_ca(cal_ca[3]),
    .cal_switch_request(cal_switch_request[3]),
    .cal_in_use(group_cal_in_use[3]),
    .cal_switch_pending(group_cal_switch_pending[3]),
    .cal_switch_now(group_cal_switch_now[3]),
    .cfg_group(2'd3),
    .cfg_request(cfg_request[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(group_cfg_ack[3]),
    .cfg_error(group_cfg_error[3]),
    .cfg_rdata(group_cfg_rdata[3])
  );

  // resize sequencers
  for (genvar g = 0; g < GROUPS; g++) begin : g_resize
    fxs_resize u_resize (
      .clk(clk),
      .rst_n(spine_reset_n),
      .test_mode(test_mode),
      .group_index(2'(g)),
      .reg_write(resize_write[g]),
      .reg_target(resize_target),
      .reg_index(resize_index),
      .reg_slot(resize_slot),
      .reg_wdata(resize_wdata),
      .reg_rdata(resize_rdata[g]),
      .rate_request(rate_request[g]),
      .rate_ack(rate_ack[g]),
      .rate_value(rate_value),
      .cal_write(cal_write[g]),
      .cal_write_select(cal_write_select[g]),
      .cal_write_slot(cal_write_slot[g]),
      .cal_write_entry(cal_write_entry[g]),
      .cal_cr(cal_cr[g]),
      .cal_ca(cal_ca[g]),
      .cal_switch_request(cal_switch_request[g]),
      .cal_in_use(cal_in_use[g]),
      .cal_switch_pending(cal_switch_pending[g]),
      .cal_switch_now(cal_switch_now[g]),
      .rx_cr(rx_cr_q[g]),
      .rx_ca(rx_ca_q[g]),
      .rx_ccc(rx_ccc_q[g]),
      .rx_lock(rx_lock_q[g]),
      .resize_hold(resize_hold[g]),
      .resize_client(resize_client[g]),
      .resize_offset(resize_offset[g]),
      .resize_rate(resize_rate[g])
    );
  end

  // pacing loop
  fxs_pacing u_pacing (
    .clk(clk),
    .rst_n(spine_reset_n),
    .test_mode(test_mode),
    .occ_client(pace_occ_client),
    .occ_level(occ_level),
    .credit_valid(credit_valid),
    .credit_client(credit_client),
    .credit_count(credit_count),
    .reg_request(pace_request),
    .reg_write(pace_write),
    .reg_client(pace_client),
    .reg_field(pace_field),
    .reg_wdata(pace_wdata),
    .reg_ack(pace_ack),
    .reg_rdata(pace_rdata),
    .reg_abort(pace_abort),
    .resize_hold(resize_hold),
    .resize_client(resize_client),
    .resize_offset(resize_offset),
    .resize_rate(resize_rate),
    .resize_switch(cal_switch_now),
    .oh_interval(oh_interval)
  );

  // registers
  fxs_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .pclk_reset_n(preset_n),
    .pclk_core_reset_n(pclk_core_reset_n),
    .clk(clk),
    .clk_reset_n(spine_reset_n),
    .clk_apb_reset_n(clk_apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(access_request),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .abort(access_abort),
    .ready(access_ready),
    .ack(access_ack),
    .error(access_error),
    .rdata(access_rdata)
  );

  fxs_top_regs u_top_regs (
    .clk(clk),
    .rst_n(spine_reset_n),
    .request(access_request),
    .write(access_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .abort(access_abort),
    .ready(access_ready),
    .ack(access_ack),
    .error(access_error),
    .rdata(access_rdata),
    .resize_write(resize_write),
    .resize_target(resize_target),
    .resize_index(resize_index),
    .resize_slot(resize_slot),
    .resize_wdata(resize_wdata),
    .resize_rdata(resize_rdata),
    .rate_request(rate_request),
    .rate_client(resize_client),
    .rate_ack(rate_ack),
    .rate_value(rate_value),
    .pace_request(pace_request),
    .pace_write(pace_write),
    .pace_client(pace_client),
    .pace_field(pace_field),
    .pace_wdata(pace_wdata),
    .pace_abort(pace_abort),
    .pace_ack(pace_ack),
    .pace_rdata(pace_rdata),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .oh_interval(oh_interval)
  );

  // the flow stitches the top's own chains
  assign scan_out[7:0] = '0;

endmodule
