module fxs_pacing
  import fxs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // occupancy, level returned 4 cycles after the client
  output logic [CLIENT_BITS-1:0]      occ_client,
  input  logic [GROUPS*OCC_BITS-1:0]  occ_level,

  // credit ports
  output logic [15:0]                 credit_valid,
  output logic [111:0]                credit_client,
  output logic [191:0]                credit_count,

  // context access
  input  logic                        reg_request,
  input  logic                        reg_write,
  input  logic [6:0]                  reg_client,
  input  logic [1:0]                  reg_field,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic                        reg_abort,

  // resize sequencers
  input  logic [GROUPS-1:0]           resize_hold,
  input  logic [GROUPS*7-1:0]         resize_client,
  input  logic [GROUPS*8-1:0]         resize_offset,
  input  logic [GROUPS*15-1:0]        resize_rate,
  input  logic [GROUPS-1:0]           resize_switch,

  // each group's OH_INTERVAL
  input  logic [GROUPS*INTERVAL_BITS-1:0] oh_interval
);

  localparam int PORTS = GROUPS * LANES;
  localparam int ID_BITS = 7;
  localparam int PORT_BITS = 4;
  localparam int LAST = 7;

  localparam logic [1:0] FIELD_RATE = 2'd0;
  localparam logic [1:0] FIELD_SETPOINT = 2'd1;
  localparam logic [1:0] FIELD_STATE = 2'd2;
  localparam logic [1:0] FIELD_CREDIT = 2'd3;

  // credit ceiling 4095 15/16, in 1/16 block
  localparam logic [19:0] CREDIT_LIMIT = 20'd65535;

  typedef struct packed {
    logic [14:0] rate;
    logic [9:0]  setpoint;
    logic [3:0]  kp;
    logic [3:0]  ki;
  } settings_t;

  // visit pipeline, stage k holds the visit whose client was driven k cycles ago
  logic [LAST:0]        stage_valid;
  logic [LAST:0]        stage_extra;
  logic [LAST:1]        stage_access;
  logic [ID_BITS-1:0]   stage_client [0:LAST];
  logic [3:0]           stage_switch;
  logic [2:1]           stage_held;
  logic [LAST:1]        stage_frozen;
  logic [LAST:1]        stage_configured;
  logic [LAST:4]        stage_changed;
  logic                 from_shadow;

  // context shadow of each sequencer's client
  logic [GROUPS-1:0]    shadow_valid;
  logic [GROUPS-1:0]    shadow_dirty;
  logic [ID_BITS-1:0]   shadow_client [GROUPS];
  settings_t            shadow_settings [GROUPS];
  logic [15:0]          shadow_integral [GROUPS];
  logic [3:0]           shadow_residue [GROUPS];
  logic [9:0]           shadow_setpoint_seen [GROUPS];
  logic                 shadow_settling [GROUPS];
  logic [11:0]          shadow_error [GROUPS];

  // slot selection
  logic                 select_cycle;
  logic [ID_BITS-1:0]   rotation_client;
  logic [GROUPS-1:0]    switch_pending;
  logic [ID_BITS-1:0]   switch_client [GROUPS];
  logic [ID_BITS-1:0]   arriving_client [GROUPS];
  logic [GROUPS-1:0]    absorb_arriving;
  logic [GROUPS-1:0]    absorb_held;
  logic [GROUPS-1:0]    held_free;
  logic [GROUPS-1:0]    switch_ready;
  logic                 pick_switch;
  logic [1:0]           pick_group;
  logic [GROUPS-1:0]    switch_issued;
  logic                 pick_valid;
  logic [ID_BITS-1:0]   pick_client;
  logic                 pick_new_rate;

  // An extra visit runs on the shadow alone and must start 7 cycles from the client's own
  // visit, so that each reads what the other wrote. At a regular pick that is a distance
  // outside -2 to 3 from the rotation client. At 0 to 3 the regular visit takes the new
  // rate itself, and at -2 and -1 the extra visit waits for its write-back.
  function automatic logic clear_of_rotation(input logic [ID_BITS-1:0] client,
                                             input logic [ID_BITS-1:0] rotation);
    logic [ID_BITS-1:0] distance;
    distance = client - rotation;
    clear_of_rotation = distance > 7'd3 && distance < 7'd126;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_cycle <= 1'b0;
    end else begin
      select_cycle <= !select_cycle;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      arriving_client[g] = resize_client[g*ID_BITS +: ID_BITS];
      absorb_arriving[g] = select_cycle && resize_switch[g] && arriving_client[g] == rotation_client;
      absorb_held[g] = select_cycle && switch_pending[g] && switch_client[g] == rotation_client;
      held_free[g] = shadow_valid[g] && shadow_client[g] == switch_client[g]
                     && clear_of_rotation(switch_client[g], rotation_client);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (resize_switch[g]) begin
        switch_client[g] <= arriving_client[g];
      end
    end
  end

  // Extra visits are picked only in the cycle after a regular pick, and only for a held
  // switch. An arriving one is checked against the regular pick alone, to keep the
  // sequencer's wires short of the distance test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_ready <= '0;
    end else if (select_cycle) begin
      switch_ready <= switch_pending & held_free;
    end else begin
      switch_ready <= '0;
    end
  end

  always_comb begin
    pick_switch = 1'b0;
    pick_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (switch_ready[g]) begin
        pick_switch = 1'b1;
        pick_group = 2'(g);
      end
    end
  end

  always_comb begin
    switch_issued = '0;
    if (pick_switch) begin
      switch_issued[pick_group] = 1'b1;
    end
  end

  assign pick_valid = select_cycle || pick_switch;
  assign pick_client = pick_switch ? switch_client[pick_group] : rotation_client;
  assign pick_new_rate = select_cycle ? |(absorb_arriving | absorb_held) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_client <= '0;
      switch_pending <= '0;
    end else begin
      if (select_cycle) begin
        rotation_client <= rotation_client + 1'b1;
      end
      switch_pending <= (switch_pending & ~absorb_held & ~switch_issued) | (resize_switch & ~absorb_arriving);
    end
  end

  // context access hold
  logic                 access_busy;
  logic                 access_done;
  logic                 access_take;
  logic                 access_ack;
  logic                 access_respond;
  logic                 access_write;
  logic [1:0]           access_field;
  settings_t            access_settings;

  assign access_take = stage_valid[0] && reg_request && !access_busy && !access_done && !reg_abort
                       && reg_client == stage_client[0];
  assign access_ack = access_respond && !reg_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (reg_abort || access_ack) begin
        access_busy <= 1'b0;
      end else if (access_take) begin
        access_busy <= 1'b1;
      end
      if (access_ack) begin
        access_done <= 1'b1;
      end else if (!reg_request) begin
        access_done <= 1'b0;
      end
    end
  end

  // follow the request until it is taken, which keeps the request out of the load enable
  always_ff @(posedge clk) begin
    if (!access_busy) begin
      access_write <= reg_write;
      access_field <= reg_field;
      access_settings.rate <= reg_wdata[14:0];
      access_settings.setpoint <= reg_wdata[9:0];
      access_settings.kp <= reg_wdata[19:16];
      access_settings.ki <= reg_wdata[23:20];
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^{reg_wdata[31:24], reg_wdata[15]};

  // stage 0: client out, hold match, configured lookup
  logic [ALL_CLIENTS-1:0] configured;
  logic                 merge_rate;
  logic                 merge_setpoint;
  logic [1:0]           group_0;
  logic                 hold_match;

  assign occ_client = stage_client[0][CLIENT_BITS-1:0];
  assign group_0 = stage_client[0][6:5];
  assign hold_match = resize_hold[group_0] && resize_client[group_0*ID_BITS +: ID_BITS] == stage_client[0];

  // the integrator is frozen from the switch to the release
  logic [GROUPS-1:0]    switched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switched <= '0;
    end else begin
      switched <= (switched | resize_switch) & resize_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_access <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], pick_valid};
      if (reg_abort) begin
        stage_access <= '0;
      end else begin
        stage_access <= {stage_access[LAST-1:1], access_take};
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_client[0] <= pick_client;
    stage_extra <= {stage_extra[LAST-1:0], !select_cycle};
    stage_switch[0] <= pick_new_rate;
    for (int k = 1; k <= LAST; k++) begin
      stage_client[k] <= stage_client[k-1];
    end
    stage_switch[3:1] <= stage_switch[2:0];
    stage_held[1] <= hold_match;
    stage_held[2] <= stage_held[1];
    stage_frozen[1] <= hold_match && switched[group_0];
    stage_frozen[LAST:2] <= stage_frozen[LAST-1:1];
    stage_configured[1] <= configured[stage_client[0]];
    stage_configured[3:2] <= stage_configured[2:1];
    stage_configured[4] <= stage_configured[3] || merge_rate || merge_setpoint;
    stage_configured[LAST:5] <= stage_configured[LAST-1:4];
    stage_changed[4] <= merge_rate || merge_setpoint || stage_switch[3] || from_shadow;
    stage_changed[LAST:5] <= stage_changed[LAST-1:4];
  end

  // context memories, configuration in bits 63:0 and loop state in bits 127:64
  logic                 config_enable;
  logic                 config_write;
  logic                 state_enable;
  logic                 state_write;
  logic [ID_BITS-1:0]   memory_address;
  logic [63:0]          config_write_data;
  logic [63:0]          state_write_data;
  settings_t            settings_8;
  logic [15:0]          integral_8;
  logic [3:0]           residue_8;
  logic                 settling_8;
  logic [11:0]          error_8;
  logic [9:0]           setpoint_seen_8;
  logic [63:0]          config_read_data;
  logic [63:0]          state_read_data;
  logic                 state_store;
  logic                 config_store;
  logic                 memory_read;

  fxs_ram_1p128x64 u_config_ram (
    .clk(clk),
    .enable(config_enable),
    .write(config_write),
    .addr(memory_address),
    .write_data(config_write_data),
    .read_data(config_read_data)
  );

  fxs_ram_1p128x64 u_state_ram (
    .clk(clk),
    .enable(state_enable),
    .write(state_write),
    .addr(memory_address),
    .write_data(state_write_data),
    .read_data(state_read_data)
  );

  // stage 2: context from the shadow or the memories, cleared for an unconfigured client
  settings_t            settings_3;
  logic [15:0]          integral_3;
  logic [3:0]           residue_3;
  logic [9:0]           setpoint_seen_3;
  logic                 settling_3;
  logic [11:0]          last_error_3;
  logic [7:0]           offset_3;
  logic [14:0]          rate_3;
  logic [1:0]           group_2;
  logic                 shadow_hit;
  logic [1:0]           shadow_group;

  assign group_2 = stage_client[2][6:5];

  always_comb begin
    shadow_hit = 1'b0;
    shadow_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (shadow_valid[g] && shadow_client[g] == stage_client[2]) begin
        shadow_hit = 1'b1;
        shadow_group = 2'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    from_shadow <= shadow_hit;
    if (!stage_configured[2]) begin
      settings_3 <= '0;
      integral_3 <= '0;
      residue_3 <= '0;
      setpoint_seen_3 <= '0;
      settling_3 <= 1'b0;
      last_error_3 <= '0;
    end else if (shadow_hit) begin
      settings_3 <= shadow_settings[shadow_group];
      integral_3 <= shadow_integral[shadow_group];
      residue_3 <= shadow_residue[shadow_group];
      setpoint_seen_3 <= shadow_setpoint_seen[shadow_group];
      settling_3 <= shadow_settling[shadow_group];
      last_error_3 <= shadow_error[shadow_group];
    end else begin
      settings_3 <= config_read_data[32:0];
      integral_3 <= state_read_data[15:0];
      residue_3 <= state_read_data[19:16];
      setpoint_seen_3 <= state_read_data[29:20];
      settling_3 <= state_read_data[30];
      last_error_3 <= state_read_data[42:31];
    end
    rate_3 <= resize_rate[group_2*15 +: 15];
    if (stage_held[2]) begin
      offset_3 <= resize_offset[group_2*8 +: 8];
    end else begin
      offset_3 <= '0;
    end
  end

  logic unused_read_data;
  assign unused_read_data = ^{config_read_data[63:33], state_read_data[63:43]};

  // integrator at the new rate
  // The integrator carries the overhead blocks' share of the rate, one block in
  // 20 x OH_INTERVAL + 1. During a hold that share of the change in rate is worked out
  // serially, one group at a time, and the switch visit moves the integrator by it.
  localparam int SHARE_LOAD = 0;
  localparam int SHARE_STORE = 31;

  logic [1:0]           share_group;
  logic [4:0]           share_step;
  logic                 share_grow;
  logic [29:0]          share_quotient;
  logic [19:0]          share_remainder;
  logic [18:0]          share_divisor;
  logic [15:0]          share_change;
  logic [14:0]          share_magnitude;
  logic [29:0]          share_numerator;
  logic [INTERVAL_BITS-1:0] share_interval;
  logic [19:0]          share_shifted;
  logic [20:0]          share_difference;
  logic [15:0]          share_magnitude_result;
  logic [16:0]          share_delta [GROUPS];

  assign share_change = {1'b0, resize_rate[share_group*15 +: 15]} - {1'b0, shadow_settings[share_group].rate};
  assign share_magnitude = share_change[15] ? 15'(-share_change) : share_change[14:0];
  assign share_numerator = 30'(share_magnitude) << shadow_settings[share_group].ki;
  assign share_interval = oh_interval[share_group*INTERVAL_BITS +: INTERVAL_BITS];
  assign share_shifted = {share_remainder[18:0], share_quotient[29]};
  assign share_difference = {1'b0, share_shifted} - {2'b00, share_divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_group <= '0;
      share_step <= '0;
    end else if (share_step == 5'(SHARE_STORE) || (share_step == 5'(SHARE_LOAD) && !resize_hold[share_group])) begin
      share_group <= share_group == 2'(GROUPS - 1) ? 2'd0 : share_group + 2'd1;
      share_step <= '0;
    end else begin
      share_step <= share_step + 5'd1;
    end
  end

  // magnitude x 2^KI / (16 x (20 x OH_INTERVAL + 1)), one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (share_step == 5'(SHARE_LOAD)) begin
      share_grow <= !share_change[15] && share_change != '0;
      share_quotient <= share_numerator;
      share_remainder <= '0;
      share_divisor <= {share_interval, 8'd0} + {2'b00, share_interval, 6'd0} + 19'd16;
    end else if (share_step < 5'(SHARE_STORE)) begin
      share_remainder <= share_difference[20] ? share_shifted : share_difference[19:0];
      share_quotient <= {share_quotient[28:0], !share_difference[20]};
    end
  end

  assign share_magnitude_result = share_quotient[29:16] != '0 ? 16'hffff : share_quotient[15:0];

  always_ff @(posedge clk) begin
    if (share_step == 5'(SHARE_STORE)) begin
      share_delta[share_group] <= share_grow ? -{1'b0, share_magnitude_result} : {1'b0, share_magnitude_result};
    end
  end

  // stage 3: merge access and new rate
  settings_t            settings_merged;
  logic [10:0]          setpoint_sum;
  logic [9:0]           setpoint_effective;
  logic [15:0]          base;

  assign merge_rate = stage_access[3] && access_write && access_field == FIELD_RATE;
  assign merge_setpoint = stage_access[3] && access_write && access_field == FIELD_SETPOINT;

  always_comb begin
    settings_merged = settings_3;
    if (merge_rate) begin
      settings_merged.rate = access_settings.rate;
    end
    if (merge_setpoint) begin
      settings_merged.setpoint = access_settings.setpoint;
      settings_merged.kp = access_settings.kp;
      settings_merged.ki = access_settings.ki;
    end
    if (stage_switch[3]) begin
      settings_merged.rate = rate_3;
    end
  end

  assign setpoint_sum = {1'b0, settings_merged.setpoint} + {3'd0, offset_3};
  assign setpoint_effective = setpoint_sum[10] ? 10'h3ff : setpoint_sum[9:0];
  assign base = {1'b0, settings_merged.rate} + {12'd0, residue_3};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= '0;
    end else if (stage_valid[3] && (merge_rate || merge_setpoint)) begin
      configured[stage_client[3]] <= 1'b1;
    end
  end

  settings_t            settings_4;
  logic [15:0]          integral_4;
  logic [9:0]           setpoint_4;
  logic [15:0]          base_4;

  logic                 changed_4;
  logic                 settling_4;
  logic [11:0]          last_error_4;
  logic [17:0]          switched_sum;
  logic [15:0]          switched_integral;

  assign switched_sum = {{2{integral_3[15]}}, integral_3} + {share_delta[stage_client[3][6:5]][16],
                                                             share_delta[stage_client[3][6:5]]};
  assign switched_integral = (switched_sum[17] && switched_sum[16:15] != 2'b11) ? 16'h8000
                             : (!switched_sum[17] && switched_sum[16:15] != 2'b00) ? 16'h7fff
                             : switched_sum[15:0];

  always_ff @(posedge clk) begin
    settings_4 <= settings_merged;
    integral_4 <= stage_switch[3] ? switched_integral : integral_3;
    base_4 <= base;
    setpoint_4 <= setpoint_effective;
    changed_4 <= setpoint_effective != setpoint_seen_3;
    settling_4 <= settling_3;
    last_error_4 <= last_error_3;
  end

  // stage 4: returned level, integrator plus setpoint
  logic [OCC_BITS-1:0]  level_5;
  logic [16:0]          sum_5;
  logic [9:0]           setpoint_5;
  settings_t            settings_5;
  logic [15:0]          integral_5;
  logic [15:0]          base_5;
  logic                 changed_5;
  logic                 settling_5;
  logic [11:0]          last_error_5;

  always_ff @(posedge clk) begin
    changed_5 <= changed_4;
    settling_5 <= settling_4;
    last_error_5 <= last_error_4;
    level_5 <= occ_level[stage_client[4][6:5]*OCC_BITS +: OCC_BITS];
    sum_5 <= {integral_4[15], integral_4} + {7'd0, setpoint_4};
    setpoint_5 <= setpoint_4;
    settings_5 <= settings_4;
    integral_5 <= integral_4;
    base_5 <= base_4;
  end

  // stage 5: error, integrator and proportional term
  logic [11:0]          error;
  logic [16:0]          integral_sum;
  logic [15:0]          integral_saturated;
  logic [11:0]          error_shifted;
  logic [15:0]          integral_6;
  logic [11:0]          error_shifted_6;
  settings_t            settings_6;
  logic [15:0]          base_6;

  logic                 closing;
  logic                 settling;
  logic                 settling_6;
  logic [11:0]          error_6;
  logic [9:0]           setpoint_6;

  assign error = {2'b00, setpoint_5} - {2'b00, level_5};

  // settling after a setpoint change
  // The integrator holds while the error keeps its sign and shrinks, so that a step in the
  // setpoint is taken up by the proportional term and leaves the integrator as it was.
  assign closing = error != '0 && error[11] == last_error_5[11]
                   && (error[11] ? $signed(error) > $signed(last_error_5) : error < last_error_5);
  assign settling = changed_5 || (settling_5 && closing);
  assign error_shifted = $signed(error) >>> settings_5.kp;
  assign integral_sum = sum_5 - {7'd0, level_5};
  assign integral_saturated = (integral_sum[16] != integral_sum[15]) ? {integral_sum[16], {15{!integral_sum[16]}}}
                                                                    : integral_sum[15:0];

  always_ff @(posedge clk) begin
    if (stage_frozen[5] || settling) begin
      integral_6 <= integral_5;
    end else begin
      integral_6 <= integral_saturated;
    end
    settling_6 <= settling;
    error_6 <= error;
    setpoint_6 <= setpoint_5;
    error_shifted_6 <= error_shifted;
    settings_6 <= settings_5;
    base_6 <= base_5;
  end

  // stage 6: integral term and partial sum, 1/16 block
  logic [15:0]          integral_shifted;
  logic [17:0]          partial;
  logic [15:0]          integral_7;
  logic [15:0]          integral_shifted_7;
  logic [17:0]          partial_7;
  settings_t            settings_7;
  logic                 settling_7;
  logic [11:0]          error_7;
  logic [9:0]           setpoint_7;

  assign integral_shifted = $signed(integral_6) >>> settings_6.ki;
  assign partial = {2'b00, base_6} + {{2{error_shifted_6[11]}}, error_shifted_6, 4'b0000};

  always_ff @(posedge clk) begin
    integral_7 <= integral_6;
    integral_shifted_7 <= integral_shifted;
    partial_7 <= partial;
    settings_7 <= settings_6;
    settling_7 <= settling_6;
    error_7 <= error_6;
    setpoint_7 <= setpoint_6;
  end

  // stage 7: credit, clamped to 0 to 4095 15/16
  logic [20:0]          credit_total;
  logic [15:0]          credit_fixed;
  logic [CREDIT_BITS-1:0] count;
  logic [3:0]           residue;
  logic                 send;
  logic [PORT_BITS-1:0] port_7;
  logic [31:0]          read_value;

  assign credit_total = {{3{partial_7[17]}}, partial_7} + {integral_shifted_7[15], integral_shifted_7, 4'b0000};

  always_comb begin
    if (credit_total[20]) begin
      credit_fixed = '0;
    end else if (credit_total[19:0] > CREDIT_LIMIT) begin
      credit_fixed = CREDIT_LIMIT[15:0];
    end else begin
      credit_fixed = credit_total[15:0];
    end
  end

  assign count = credit_fixed[15:4];
  assign residue = credit_fixed[3:0];
  assign send = stage_valid[LAST] && stage_configured[LAST]
                && (settings_7.rate != '0 || settings_7.setpoint != '0);
  assign port_7 = {stage_client[LAST][6:5], stage_client[LAST][1:0]};

  always_comb begin
    read_value = '0;
    if (stage_configured[LAST]) begin
      case (access_field)
        FIELD_RATE: read_value[14:0] = settings_7.rate;
        FIELD_SETPOINT: begin
          read_value[9:0] = settings_7.setpoint;
          read_value[19:16] = settings_7.kp;
          read_value[23:20] = settings_7.ki;
        end
        FIELD_STATE: begin
          read_value[15:0] = integral_7;
          read_value[16] = stage_frozen[LAST];
          read_value[17] = 1'b1;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // Regular visits read after stage 0 and write after stage 7. They start two cycles
  // apart, so reads and writes alternate. Extra visits use the shadow and no memory.
  assign state_store = stage_valid[LAST] && !stage_extra[LAST] && stage_configured[LAST];
  assign config_store = state_store && stage_changed[LAST];
  assign memory_read = stage_valid[0] && !stage_extra[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_write <= 1'b0;
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else begin
      config_enable <= memory_read || config_store;
      config_write <= config_store;
      state_enable <= memory_read || state_store;
      state_write <= state_store;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_read) begin
      memory_address <= stage_client[0];
    end else begin
      memory_address <= stage_client[LAST];
    end
  end

  // write-back register, the memories' write data and the shadows' source
  always_ff @(posedge clk) begin
    if (stage_valid[LAST]) begin
      settings_8 <= settings_7;
      integral_8 <= integral_7;
      residue_8 <= residue;
      settling_8 <= settling_7;
      error_8 <= error_7;
      setpoint_seen_8 <= setpoint_7;
    end
  end

  assign config_write_data = {31'd0, settings_8};
  assign state_write_data = {21'd0, error_8, settling_8, setpoint_seen_8, residue_8, integral_8};

  // Access response a cycle after stage 7. The credit count joins the read data then, to
  // keep the field select off the end of the credit adder.
  logic [CREDIT_BITS-1:0] count_8;
  logic                 send_8;
  logic                 credit_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_respond <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access_respond <= stage_valid[LAST] && stage_access[LAST] && !reg_abort;
      reg_ack <= access_ack;
    end
  end

  assign credit_read = access_field == FIELD_CREDIT;

  always_ff @(posedge clk) begin
    count_8 <= count;
    send_8 <= send;
    if (stage_valid[LAST] && stage_access[LAST]) begin
      reg_rdata <= read_value;
    end else if (access_respond && credit_read && send_8) begin
      reg_rdata[CREDIT_BITS-1:0] <= count_8;
    end
  end

  // The shadow follows every write-back of its client. It takes up the sequencer's client
  // only while clean, because after an extra visit the memories are stale until the
  // client's next regular visit.
  logic                 writeback_valid;
  logic                 writeback_extra;
  logic [ID_BITS-1:0]   writeback_client;
  logic [GROUPS-1:0]    writeback_named;
  logic [GROUPS-1:0]    shadow_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= stage_valid[LAST] && stage_configured[LAST];
    end
  end

  always_ff @(posedge clk) begin
    writeback_extra <= stage_extra[LAST];
    writeback_client <= stage_client[LAST];
    for (int g = 0; g < GROUPS; g++) begin
      writeback_named[g] <= stage_client[LAST] == resize_client[g*ID_BITS +: ID_BITS];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      shadow_capture[g] = writeback_valid
                          && ((shadow_valid[g] && writeback_client == shadow_client[g])
                              || (!shadow_dirty[g] && writeback_named[g]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
      shadow_dirty <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (shadow_capture[g]) begin
          shadow_valid[g] <= 1'b1;
          shadow_dirty[g] <= writeback_extra;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (shadow_capture[g]) begin
        shadow_client[g] <= writeback_client;
        shadow_settings[g] <= settings_8;
        shadow_integral[g] <= integral_8;
        shadow_residue[g] <= residue_8;
        shadow_setpoint_seen[g] <= setpoint_seen_8;
        shadow_settling[g] <= settling_8;
        shadow_error[g] <= error_8;
      end
    end
  end

  // credit ports, payload flops clocked only when their port carries a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= '0;
      if (send) begin
        credit_valid[port_7] <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_load;
    logic port_clk;
    logic [ID_BITS-1:0] port_client;
    logic [CREDIT_BITS-1:0] port_count;

    assign port_load = send && port_7 == PORT_BITS'(p);

    fxs_clock_gate u_gate (
      .clk(clk),
      .enable(port_load),
      .test_enable(test_mode),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_client <= stage_client[LAST];
      port_count <= count;
    end

    assign credit_client[p*ID_BITS +: ID_BITS] = port_client;
    assign credit_count[p*CREDIT_BITS +: CREDIT_BITS] = port_count;
  end

endmodule
