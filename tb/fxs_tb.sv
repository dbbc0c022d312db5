module fxs_tb;

  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [71:0] scan_in;
  logic [71:0] scan_out;
  logic [15:0] sw_valid;
  logic [111:0] sw_client;
  logic [1055:0] sw_block;
  logic [15:0] sw_credit_valid;
  logic [111:0] sw_credit_client;
  logic [191:0] sw_credit_count;
  logic [1055:0] pcs_block;
  logic [15:0] pcs_ready;
  logic [3:0] rx_cr;
  logic [3:0] rx_ca;
  logic [3:0] rx_ccc;
  logic [3:0] rx_lock;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  fxs_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sw_valid         (sw_valid),
    .sw_client        (sw_client),
    .sw_block         (sw_block),
    .sw_credit_valid  (sw_credit_valid),
    .sw_credit_client (sw_credit_client),
    .sw_credit_count  (sw_credit_count),
    .pcs_block        (pcs_block),
    .pcs_ready        (pcs_ready),
    .rx_cr            (rx_cr),
    .rx_ca            (rx_ca),
    .rx_ccc           (rx_ccc),
    .rx_lock          (rx_lock),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  fxs_tb_switch switch_model (
    .clk              (clk),
    .rst_n            (rst_n),
    .sw_valid         (sw_valid),
    .sw_client        (sw_client),
    .sw_block         (sw_block),
    .sw_credit_valid  (sw_credit_valid),
    .sw_credit_client (sw_credit_client),
    .sw_credit_count  (sw_credit_count)
  );

  fxs_tb_pcs pcs_model (
    .clk       (clk),
    .rst_n     (rst_n),
    .pcs_block (pcs_block),
    .pcs_ready (pcs_ready)
  );

  fxs_tb_far_end far_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_cr   (rx_cr),
    .rx_ca   (rx_ca),
    .rx_ccc  (rx_ccc),
    .rx_lock (rx_lock)
  );

  real period_ns;
  string test_name;
  longint watchdog_cycles;
  int seed;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.64;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // pclk starts at an offset and has no common period with clk
  initial begin
    pclk = 1'b0;
    #3.217ns;
    forever #5ns pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        $finish;
      end
    end
  end

  // apb master
  bit apb_busy;
  longint apb_last_cycles;
  realtime apb_end_time;
  int plain_cycles;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned,
                            input bit start_now = 1'b0);
    longint begin_cycle;
    int waited;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    // back-to-back transfers start in the cycle that ended the previous one
    if (!start_now && $realtime != apb_end_time) @(posedge pclk);
    begin_cycle = cycle;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_penable <= 1'b0;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_last_cycles = cycle - begin_cycle;
    apb_end_time = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, error, abandoned);
    if (error) fail($sformatf("APB write of %h to %h returned pslverr", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    if (error) fail($sformatf("APB read of %h returned pslverr", address));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, value));
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // configuration plan
  int plan_slots[GROUPS][MAX_SLOTS];
  int plan_rows[ALL_CLIENTS];
  int plan_setpoint[ALL_CLIENTS];
  int plan_proportional[ALL_CLIENTS];
  int plan_integral[ALL_CLIENTS];
  int plan_low[ALL_CLIENTS];
  int plan_high[ALL_CLIENTS];
  bit plan_pace[ALL_CLIENTS];
  bit plan_phy_numbers;
  logic [5:0] target_register[GROUPS][MAX_SLOTS];
  bit group_ready[GROUPS];
  longint pace_done_cycle;

  typedef enum int {
    WRITE_PLAIN,
    WRITE_LOAD,
    WRITE_ENABLE,
    WRITE_PACE_SETPOINT,
    WRITE_PACE_RATE
  } write_kind_t;

  typedef struct {
    write_kind_t kind;
    logic [15:0] address;
    logic [31:0] data;
    int group;
    int client;
  } write_t;

  write_t plain_writes[$];
  write_t pace_writes[$];
  bit visit_known;
  longint visit_base;

  function automatic void plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < MAX_SLOTS; slot++) plan_slots[group][slot] = -1;
    end
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      plan_rows[client] = 0;
      plan_setpoint[client] = 8;
      plan_proportional[client] = 1;
      plan_integral[client] = 8;
      plan_low[client] = -1;
      plan_high[client] = -1;
      plan_pace[client] = 1'b1;
    end
    plan_phy_numbers = 1'b0;
  endfunction

  // spread each client's slots over the calendar
  function automatic void plan_spread(int group, int counts[GROUP_CLIENTS]);
    int order = 0;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      for (int index = 0; index < counts[local_client]; index++) begin
        int slot = (order * 37) % SLOTS;
        while (plan_slots[group][slot] >= 0) slot = (slot + 1) % SLOTS;
        plan_slots[group][slot] = local_client;
        order++;
      end
    end
  endfunction

  // slot counts in proportion to weights, summing to the slots of a group
  function automatic void weighted_counts(int weights[GROUP_CLIENTS], output int counts[GROUP_CLIENTS]);
    int weight_total = 0;
    int given = 0;
    for (int index = 0; index < GROUP_CLIENTS; index++) weight_total += weights[index];
    for (int index = 0; index < GROUP_CLIENTS; index++) begin
      counts[index] = weights[index] * SLOTS / weight_total;
      given += counts[index];
    end
    for (int index = 0; given < SLOTS; index = (index + 1) % GROUP_CLIENTS) begin
      if (weights[index] > 0) begin
        counts[index]++;
        given++;
      end
    end
  endfunction

  function automatic int slots_of(int group, int local_client);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += (plan_slots[group][slot] == local_client);
    return count;
  endfunction

  function automatic void queue_group(int group);
    int base = 0;
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_GROUP_CTRL), 32'h2, group, -1});
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_OH_INTERVAL), 32'h1, group, -1});
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_GROUP_NUMBER),
                             32'(group_number[group]), group, -1});
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_PHY_MAP), 32'(phy_map[group]), group, -1});
    if (plan_phy_numbers) begin
      for (int index = 0; index < INSTANCES; index++) begin
        plain_writes.push_back('{WRITE_PLAIN, address_phy_number(group, index), 32'(phy_number[group][index]),
                                 group, -1});
      end
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (plan_rows[client] > 0) begin
        plain_writes.push_back('{WRITE_PLAIN, address_client_region(group, local_client),
                                 region_value(1'b1, plan_rows[client], base), group, client});
        base += plan_rows[client];
        if (plan_low[client] >= 0 || plan_high[client] >= 0) begin
          int low = plan_low[client] >= 0 ? plan_low[client] : 0;
          int high = plan_high[client] >= 0 ? plan_high[client] : 1023;
          plain_writes.push_back('{WRITE_PLAIN, address_client_marks(group, local_client),
                                   marks_value(low, high), group, client});
        end
      end
    end
    if (base > REGION_ROWS) fail($sformatf("plan of group %0d needs %0d rows", group, base));
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit valid = plan_slots[group][slot] >= 0;
      int local_client = valid ? plan_slots[group][slot] : 0;
      plain_writes.push_back('{WRITE_PLAIN, address_target(group, slot), target_value(valid, local_client),
                               group, -1});
    end
    plain_writes.push_back('{WRITE_LOAD, address_resize_ctrl(group), RESIZE_LOAD, group, -1});
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_GROUP_CTRL), 32'h0, group, -1});
    plain_writes.push_back('{WRITE_ENABLE, address_group(group, OFFSET_GROUP_CTRL), 32'h1, group, -1});
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (plan_rows[client] > 0 && plan_pace[client]) begin
        pace_writes.push_back('{WRITE_PACE_SETPOINT, address_pace_setpoint(client),
                                setpoint_value(plan_setpoint[client], plan_proportional[client],
                                               plan_integral[client]), group, client});
        pace_writes.push_back('{WRITE_PACE_RATE, address_pace_rate(client),
                                32'(slot_rate(slots_of(group, local_client), 1)), group, client});
      end
    end
  endfunction

  // the bench's view of a group once its plan is written
  function automatic void model_group(int group);
    oh_interval[group] = 1;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      client_active[client] = plan_rows[client] > 0;
      client_rows[client] = plan_rows[client];
      accepted[client] = 0;
      expected[client].delete();
      received_inside[client] = 1'b0;
      source_inside[client] = 1'b0;
      source_gap[client] = 0;
    end
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      bit valid = slot < SLOTS && plan_slots[group][slot] >= 0;
      logic [5:0] entry = valid ? {1'b1, 5'(plan_slots[group][slot])} : 6'd0;
      calendar[group][0][slot] = entry;
      calendar_previous[group][0][slot] = entry;
      target_register[group][slot] = entry;
    end
    calendar_unsettled[group][0] = 1'b0;
    calendar_in_use[group] = 0;
    calendar_at_enable[group] = 0;
    cr_seen[group] = 0;
  endfunction

  function automatic longint visit_wait(int client, longint lead);
    longint visit = (visit_base + 2 * client) % VISIT_PERIOD;
    longint now = (cycle + lead) % VISIT_PERIOD;
    return (visit - now + 2 * VISIT_PERIOD) % VISIT_PERIOD;
  endfunction

  task automatic do_write(write_t item);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    int client = item.client;
    if (item.kind == WRITE_ENABLE) begin
      group_state[item.group] = GROUP_ENABLED;
      calendar_at_enable[item.group] = 0;
    end
    if (item.kind == WRITE_PACE_SETPOINT || item.kind == WRITE_PACE_RATE) begin
      if (!pace_started[client]) begin
        pace_started[client] = 1'b1;
        pace_started_cycle[client] = cycle;
      end
      if (item.data != 0) pace_zero_cycle[client] = -1;
    end
    apb_access(1'b1, item.address, item.data, read_data, error, abandoned);
    if (error) fail($sformatf("APB write of %h to %h returned pslverr", item.data, item.address));
    case (item.kind)
      WRITE_PLAIN: plain_cycles = int'(apb_last_cycles);
      WRITE_LOAD: wait_cycles(256);
      WRITE_ENABLE: begin
        group_ready[item.group] = 1'b1;
        traffic_on[item.group] = 1'b1;
      end
      default: begin
        int half = plain_cycles / 2 + 4;
        if (item.kind == WRITE_PACE_SETPOINT) begin
          pace_setpoint[client] = int'(item.data[9:0]);
          pace_proportional[client] = int'(item.data[19:16]);
          pace_integral[client] = int'(item.data[23:20]);
        end else begin
          pace_rate[client] = int'(item.data[14:0]);
        end
        if (pace_rate[client] == 0 && pace_setpoint[client] == 0) pace_zero_cycle[client] = cycle;
        visit_base = (cycle - half - 2 * client + 4 * VISIT_PERIOD) % VISIT_PERIOD;
        visit_known = 1'b1;
      end
    endcase
  endtask

  // plain writes in order; pacing writes when their client's visit is near
  task automatic run_writes();
    longint begin_cycle = cycle;
    int count = plain_writes.size() + pace_writes.size();
    while (plain_writes.size() > 0 || pace_writes.size() > 0) begin
      int pick = -1;
      longint best = VISIT_PERIOD * 2;
      int lead = plain_cycles / 2 + 12;
      for (int index = 0; index < pace_writes.size(); index++) begin
        if (group_ready[pace_writes[index].group]) begin
          longint wait_for = visit_known ? visit_wait(pace_writes[index].client, lead) : 0;
          if (wait_for < best) begin
            best = wait_for;
            pick = index;
          end
        end
      end
      if (pick >= 0 && (plain_writes.size() == 0 || best <= plain_cycles + 16)) begin
        write_t item = pace_writes[pick];
        pace_writes.delete(pick);
        do_write(item);
      end else if (plain_writes.size() > 0) begin
        do_write(plain_writes.pop_front());
      end else begin
        @(posedge pclk);
      end
    end
    pace_done_cycle = cycle;
    note($sformatf("%0d register writes took %0d cycles, a plain write %0d cycles", count, cycle - begin_cycle,
                   plain_cycles));
  endtask

  task automatic configure(input int first_group, input int last_group);
    for (int group = first_group; group <= last_group; group++) begin
      group_ready[group] = 1'b0;
      model_group(group);
      queue_group(group);
    end
    run_writes();
  endtask

  function automatic void packets(bit enable);
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      packets_on[client] = enable && client_active[client] && pace_started[client];
    end
  endfunction

  task automatic wait_until(input longint until_cycle);
    while (cycle < until_cycle) @(posedge clk);
  endtask

  // resets
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_clk_domain();
    repeat (8) @(posedge pclk);
    #1.3ns;
    presetn = 1'b1;
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    visit_known = 1'b0;
    wait_cycles(8);
  endtask

  // drain the sources and compare every client's stream to the end
  task automatic finish_traffic();
    longint limit;
    packets(1'b0);
    limit = cycle + 6000;
    forever begin
      bit busy = 1'b0;
      for (int client = 0; client < ALL_CLIENTS; client++) begin
        if (client_active[client] && (source_inside[client] || expected[client].size() > 0)) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle > limit) begin
        for (int client = 0; client < ALL_CLIENTS; client++) begin
          if (client_active[client] && expected[client].size() > 0) begin
            fail($sformatf("client %0d: %0d blocks never arrived, first %s", client, expected[client].size(),
                           block_text(expected[client][0])));
          end
        end
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic check_counters(input int group);
    logic [31:0] value;
    int expected_value[COUNTERS];
    expected_value[0] = expected_drop_group[group];
    expected_value[1] = expected_drop_inactive[group];
    expected_value[2] = 0;
    expected_value[3] = underruns_seen[group];
    expected_value[4] = -1;
    expected_value[5] = -1;
    expected_value[6] = 0;
    expected_value[7] = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(address_counter(group, index), value);
      if (expected_value[index] >= 0 && value != 32'(expected_value[index])) begin
        fail($sformatf("group %0d %s is %0d, expected %0d", group, counter_name(index), value,
                       expected_value[index]));
      end
    end
  endtask

  task automatic check_occupancy(input int group);
    logic [31:0] value;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client += 5) begin
      int client = 32 * group + local_client;
      if (client_active[client]) begin
        reg_read(address_occupancy(group, local_client), value);
        if (value > 32'(8 * client_rows[client])) begin
          fail($sformatf("OCCUPANCY of client %0d is %0d in a region of %0d blocks", client, value,
                         8 * client_rows[client]));
        end
      end
    end
  endtask

  task automatic end_run();
    for (int group = 0; group < GROUPS; group++) begin
      if (group_state[group] == GROUP_ENABLED) begin
        check_occupancy(group);
        check_counters(group);
      end
    end
    $display("checked %0d slots, %0d overhead blocks, %0d credits", slots_checked, overhead_checked, credits_seen);
    $display("FIGURE cycles %0d", cycle);
    if (slots_checked == 0 && test_name != "reset_apb") fail("no slot was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // group identity carried in the overhead
  function automatic void identify(int group);
    group_number[group] = 20'h5a000 + 20'(group * 'h111);
    phy_map[group] = 8'(8'hc3 ^ (group << 2));
  endfunction

  function automatic void fill_target(int group, int select, output logic [5:0] target[MAX_SLOTS]);
    for (int slot = 0; slot < MAX_SLOTS; slot++) target[slot] = calendar[group][select][slot];
  endfunction

  function automatic int target_slots(logic [5:0] target[MAX_SLOTS], int local_client);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += (target[slot] == {1'b1, 5'(local_client)});
    return count;
  endfunction

  // resize state of each group
  int resize_client_id[GROUPS];
  int resize_idle[GROUPS];
  int resize_old_rate[GROUPS];
  int resize_new_rate[GROUPS];
  int resize_bias[GROUPS];
  int resize_switches[GROUPS];
  longint resize_start_cycle[GROUPS];
  longint resize_request_cycle[GROUPS];
  int phase_seen[$];

  task automatic resize_begin(input int group, input int local_client, input logic [5:0] target[MAX_SLOTS],
                              input int reserve, input bit acknowledge);
    int client = 32 * group + local_client;
    int idle = 1 - calendar_in_use[group];
    int integrator;
    logic [31:0] value;
    resize_client_id[group] = client;
    resize_idle[group] = idle;
    resize_old_rate[group] = pace_rate[client];
    resize_new_rate[group] = slot_rate(target_slots(target, local_client), 1);
    resize_switches[group] = switches[group];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (target[slot] != target_register[group][slot]) begin
        reg_write(address_target(group, slot), {26'd0, target[slot]});
        target_register[group][slot] = target[slot];
      end
    end
    reg_write(address_resize_client(group), resize_client_value(local_client, resize_new_rate[group], reserve));
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      calendar_previous[group][idle][slot] = calendar[group][idle][slot];
      calendar[group][idle][slot] = target[slot];
    end
    calendar_unsettled[group][idle] = 1'b1;
    resize_active[group] = 1'b1;
    cr_free[group] = 1'b1;
    resize_window[client] = 1'b1;
    auto_ack[group] = acknowledge;
    resize_start_cycle[group] = cycle;
    reg_write(address_resize_ctrl(group), RESIZE_START);
    while (cr_seen[group] != idle) begin
      if (cycle > resize_start_cycle[group] + 3000) begin
        fail($sformatf("group %0d never sends CR %0d after a resize start", group, idle));
        break;
      end
      @(posedge clk);
    end
    resize_request_cycle[group] = cycle;
    reg_read(address_pace_state(client), value);
    if (!value[16]) fail($sformatf("PACE_STATE of client %0d reads %h, not frozen during its resize", client, value));
    if (!value[17]) fail($sformatf("PACE_STATE of client %0d reads %h, not configured", client, value));
    integrator = int'(signed'(value[15:0]));
    resize_bias[group] = integrator >>> pace_integral[client];
    reg_read(address_occupancy(group, local_client), value);
    note($sformatf("client %0d: integrator %0d, occupancy %0d before its switch", client, integrator, value));
  endtask

  // the credits of a resized client around and after its switch
  function automatic void check_new_rate(int group, longint flip_cycle);
    int client = resize_client_id[group];
    real new_count = real'(resize_new_rate[group]) / 16.0 + real'(resize_bias[group]);
    real old_count = real'(resize_old_rate[group]) / 16.0 + real'(resize_bias[group]);
    bit found = 1'b0;
    longint found_at = 0;
    for (int index = 0; index < credit_log_cycle[client].size(); index++) begin
      longint at = credit_log_cycle[client][index];
      real count = real'(credit_log_count[client][index]);
      bit nearer_new = (count - new_count) ** 2 < (count - old_count) ** 2;
      if (!found && at >= flip_cycle - 96 && at <= flip_cycle + CREDIT_LATENCY && nearer_new) begin
        found = 1'b1;
        found_at = at;
      end
      if (at > flip_cycle + CREDIT_LATENCY && !nearer_new) begin
        fail($sformatf("credit %0d of client %0d at cycle %0d after its switch is nearer the old rate %0.1f than %0.1f",
                       credit_log_count[client][index], client, at, old_count, new_count));
      end
    end
    if (!found) begin
      fail($sformatf("no credit near the new rate %0.1f for client %0d within %0d cycles of its switch at %0d",
                     new_count, client, CREDIT_LATENCY, flip_cycle));
    end else begin
      int phase = int'((flip_cycle - regular_cycle[client] + 64 * VISIT_PERIOD) % VISIT_PERIOD);
      phase_seen.push_back(phase);
      note($sformatf("client %0d switched at pacing phase %0d, new-rate credit %0d cycles from the boundary",
                     client, phase, found_at - flip_cycle));
    end
  endfunction

  task automatic resize_finish(input int group, input longint expected_boundary);
    int client = resize_client_id[group];
    int idle = resize_idle[group];
    longint limit = cycle + 4 * multiframe_cycles(1);
    longint flip_cycle;
    logic [31:0] value;
    while (switches[group] == resize_switches[group]) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d never switches to calendar %0d", group, idle));
        break;
      end
      @(posedge clk);
    end
    flip_cycle = switch_cycle[group];
    calendar_unsettled[group][idle] = 1'b0;
    if (flip_cycle - resize_start_cycle[group] < multiframe_cycles(1)) begin
      fail($sformatf("group %0d switched %0d cycles after the start of its resize, less than a multiframe after the copy",
                     group, flip_cycle - resize_start_cycle[group]));
    end
    if (expected_boundary >= 0 && flip_cycle != expected_boundary) begin
      fail($sformatf("group %0d switched at cycle %0d, the boundary at %0d was due", group, flip_cycle,
                     expected_boundary));
    end
    pace_rate[client] = resize_new_rate[group];
    limit = cycle + 4000;
    forever begin
      wait_cycles(200);
      reg_read(address_resize_status(group), value);
      if (value[STATUS_DONE]) break;
      if (value[STATUS_ABORT_LOCK] || value[STATUS_ABORT_TIMEOUT]) begin
        fail($sformatf("group %0d RESIZE_STATUS %h reports an abort after the switch", group, value));
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("group %0d RESIZE_STATUS %h never reports done", group, value));
        break;
      end
    end
    if (value[STATUS_CALENDAR] != idle[0] || value[STATUS_PENDING]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h after switching to calendar %0d", group, value, idle));
    end
    reg_read(address_group(group, OFFSET_GROUP_STATUS), value);
    if (value[1:0] != {1'b0, idle[0]}) fail($sformatf("group %0d GROUP_STATUS %h after the switch", group, value));
    check_new_rate(group, flip_cycle);
    reg_read(address_pace_state(client), value);
    if (value[16]) fail($sformatf("PACE_STATE of client %0d reads %h, still frozen after the resize", client, value));
    wait_cycles(400);
    resize_active[group] = 1'b0;
    cr_free[group] = 1'b0;
    resize_window[client] = 1'b0;
    auto_ack[group] = 1'b1;
  endtask

  task automatic resize(input int group, input int local_client, input logic [5:0] target[MAX_SLOTS],
                        input int reserve);
    resize_begin(group, local_client, target, reserve, 1'b1);
    resize_finish(group, -1);
  endtask

  // rx_ca is first sampled offset cycles before a boundary at the pins. The boundary must follow a whole
  // multiframe after the copy, which ended before CR was seen.
  task automatic acknowledge_before(input int group, input int offset, input int margin, output longint boundary);
    longint earliest = resize_request_cycle[group] + multiframe_cycles(1) + 200;
    boundary = next_boundary_cycle[group];
    while (boundary - cycle < offset + margin || boundary < earliest) boundary += multiframe_cycles(1);
    wait_until(boundary - offset - 2);
    @(negedge clk);
    far_ca[group] = resize_idle[group][0];
  endtask

  task automatic resize_abort_cleanup(input int group);
    int client = resize_client_id[group];
    longint limit = cycle + 2000;
    while (cr_seen[group] != calendar_in_use[group]) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d keeps CR %0d after the abort", group, cr_seen[group]));
        break;
      end
      @(posedge clk);
    end
    wait_cycles(400);
    if (switches[group] != resize_switches[group]) fail($sformatf("group %0d switched after an abort", group));
    calendar_unsettled[group][resize_idle[group]] = 1'b0;
    resize_active[group] = 1'b0;
    cr_free[group] = 1'b0;
    resize_window[client] = 1'b0;
    auto_ack[group] = 1'b1;
    far_ca[group] = calendar_in_use[group][0];
  endtask

  task automatic wait_status(input int group, input int bit_index, input longint timeout, input string what);
    logic [31:0] value;
    longint limit = cycle + timeout;
    forever begin
      wait_cycles(200);
      reg_read(address_resize_status(group), value);
      if (value[bit_index]) break;
      if (value[STATUS_DONE]) begin
        fail($sformatf("group %0d RESIZE_STATUS %h reports done where %s was due", group, value, what));
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("group %0d RESIZE_STATUS %h never reports %s", group, value, what));
        break;
      end
    end
  endtask

  int threads_done;

  task automatic join_groups();
    while (threads_done < GROUPS) @(posedge clk);
    threads_done = 0;
  endtask

  // workload: every group, 32 clients of mixed rates and packet sizes
  task automatic test_workload();
    int weights[GROUP_CLIENTS];
    int counts[GROUP_CLIENTS];
    longint window;
    plan_clear();
    plan_phy_numbers = 1'b1;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) weights[local_client] = 4 - local_client / 8;
    weighted_counts(weights, counts);
    for (int group = 0; group < GROUPS; group++) begin
      identify(group);
      for (int index = 0; index < 4; index++) phy_number[group][index] = 8'(8'h40 + 4 * group + index);
      plan_spread(group, counts);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) plan_rows[32 * group + local_client] = 2;
    end
    configure(0, GROUPS - 1);
    packets(1'b1);
    wait_until(pace_done_cycle + 1024);
    window = cycle;
    figure_window = 1'b1;
    wait_cycles(4000);
    figure_window = 1'b0;
    finish_traffic();
    if (figure_ready == 0) fail("no block was counted for the figure");
    else $display("FIGURE blocks_per_instance_cycle %0.4f", real'(figure_blocks) / real'(figure_ready));
    $display("measured over %0d cycles from cycle %0d", 4000, window);
  endtask

  // resize: a grow and a shrink on every group with the largest packets
  task automatic test_resize();
    int counts[GROUP_CLIENTS];
    logic [5:0] target[MAX_SLOTS];
    plan_clear();
    largest_only = 1'b1;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    counts[0] = SLOTS / 20;
    for (int local_client = 1; local_client <= 4; local_client++) counts[local_client] = SLOTS / 5;
    for (int group = 0; group < GROUPS; group++) begin
      identify(group);
      plan_spread(group, counts);
      for (int local_client = 0; local_client <= 4; local_client++) begin
        int client = 32 * group + local_client;
        plan_rows[client] = local_client <= 1 ? 16 : 10;
        plan_setpoint[client] = local_client <= 1 ? 40 : 24;
        plan_proportional[client] = 2;
      end
    end
    configure(0, GROUPS - 1);
    packets(1'b1);
    wait_until(pace_done_cycle + 1500);
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int group_index = group;
        begin
          logic [5:0] grow[MAX_SLOTS];
          logic [5:0] shrink[MAX_SLOTS];
          int kept = 0;
          fill_target(group_index, calendar_in_use[group_index], grow);
          for (int slot = 0; slot < SLOTS; slot++) if (!grow[slot][5]) grow[slot] = {1'b1, 5'd0};
          resize(group_index, 0, grow, 24);
          fill_target(group_index, calendar_in_use[group_index], shrink);
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (shrink[slot] == {1'b1, 5'd1}) begin
              if (kept >= SLOTS / 20) shrink[slot] = 6'd0;
              kept++;
            end
          end
          resize(group_index, 1, shrink, 24);
          threads_done++;
        end
      join_none
    end
    join_groups();
    finish_traffic();
  endtask

  // clk-domain reset with lanes and an access in the first cycle after it
  task automatic release_rst_n(input int group, input bit traffic);
    logic [31:0] data;
    bit error;
    bit abandoned;
    @(negedge clk);
    if (traffic) begin
      int other = 32 * ((group + 1) % GROUPS) + 3;
      for (int lane = 0; lane < 3; lane++) begin
        injections.push_back('{cycle + 1, 4 * group + lane, 32 * group + 7, IDLE_BLOCK, 1'b0});
      end
      injections.push_back('{cycle + 1, 4 * group + 3, other, IDLE_BLOCK, 1'b0});
    end
    @(posedge clk);
    #0.05ns;
    rst_n = 1'b1;
    if (traffic) begin
      expected_drop_inactive[group] = 3;
      expected_drop_group[group] = 1;
    end
    apb_access(1'b0, ADDRESS_ID, '0, data, error, abandoned, 1'b1);
    if (error || data != ID_VALUE) begin
      fail($sformatf("first access after rst_n reads %h with pslverr %0d", data, error));
    end

    // the same drops well after the reset
    if (traffic) begin
      int other = 32 * ((group + 1) % GROUPS) + 3;
      wait_cycles(200);
      @(negedge clk);
      injections.push_back('{cycle + 1, 4 * group + 1, 32 * group + 7, IDLE_BLOCK, 1'b0});
      injections.push_back('{cycle + 1, 4 * group + 2, other, IDLE_BLOCK, 1'b0});
      expected_drop_inactive[group]++;
      expected_drop_group[group]++;
      wait_cycles(20);
    end
  endtask

  task automatic assert_rst_n();
    #(random_range(1, 600) * 1ps);
    rst_n = 1'b0;
    clear_clk_domain();
    visit_known = 1'b0;
  endtask

  task automatic plan_reset_group(input int group);
    int counts[GROUP_CLIENTS];
    plan_clear();
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    for (int local_client = 0; local_client < 8; local_client++) begin
      int client = 32 * group + local_client;
      counts[local_client] = SLOTS / 8;
      plan_rows[client] = 8;
      plan_setpoint[client] = 24;
    end
    plan_spread(group, counts);
  endtask

  task automatic check_reset_values(input int group);
    reg_check(address_group(group, OFFSET_GROUP_CTRL), 32'h0, "GROUP_CTRL");
    reg_check(address_group(group, OFFSET_OH_INTERVAL), 32'd1023, "OH_INTERVAL");
    for (int index = 0; index < 4; index++) begin
      reg_check(address_phy_number(group, index), 32'(index + 1), "PHY_NUMBER");
    end
    reg_check(address_client_marks(group, 0), marks_value(0, 1023), "CLIENT_MARKS");
    reg_check(address_client_region(group, 0), 32'h0, "CLIENT_REGION");
    reg_check(address_resize_timeout(group), 32'h0000_ffff, "RESIZE_TIMEOUT");
    reg_check(address_pace_state(32 * group), 32'h0, "PACE_STATE");
    reg_check(address_pace_rate(32 * group), 32'h0, "PACE_RATE");
    for (int index = 0; index < COUNTERS; index++) begin
      int expected_value = index == 0 ? expected_drop_group[group] : index == 1 ? expected_drop_inactive[group] : 0;
      reg_check(address_counter(group, index), 32'(expected_value), counter_name(index));
    end
  endtask

  task automatic test_reset_clk();
    int group = 0;
    logic [31:0] data;
    bit error;
    bit abandoned;
    realtime asserted_at;
    realtime ended_at;
    bit ended_before;

    // rst_n alone in mid-traffic
    plan_reset_group(group);
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 1200);
    assert_rst_n();
    wait_cycles(20);
    release_rst_n(group, 1'b1);
    check_reset_values(group);

    // rst_n alone in mid-access, with traffic again
    plan_reset_group(group);
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 1200);
    ended_before = 1'b0;
    fork
      begin
        apb_access(1'b0, address_pace_state(32 * group + 2), '0, data, error, abandoned);
        ended_at = $realtime;
      end
      begin
        while (!(apb_psel && apb_penable)) @(posedge pclk);
        #(random_range(1, 4000) * 1ps);
        ended_before = !apb_psel;
        asserted_at = $realtime;
        assert_rst_n();
      end
    join
    if (ended_before) begin
      fail("the access ended before rst_n was asserted, so the case was not reached");
    end else begin
      if (!error || data != 0) fail($sformatf("access cut by rst_n returns %h with pslverr %0d", data, error));
      if (ended_at - asserted_at > 80ns) begin
        fail($sformatf("access cut by rst_n ends %0t after the reset", ended_at - asserted_at));
      end
      note($sformatf("access cut by rst_n ended %0.1f ns after the reset", (ended_at - asserted_at) / 1ns));
    end

    // an access that starts in reset
    apb_access(1'b1, address_group(group, OFFSET_GROUP_NUMBER), 32'h12345, data, error, abandoned);
    if (!error || data != 0) fail($sformatf("access during rst_n returns %h with pslverr %0d", data, error));
    wait_cycles(20);
    release_rst_n(group, 1'b1);
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'h0, "GROUP_NUMBER written during reset");

    // traffic restarts after reconfiguration
    plan_reset_group(group);
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 2500);
    finish_traffic();
  endtask

  // register map on a disabled group
  task automatic check_register_map(input int group);
    logic [31:0] data;
    bit error;
    bit abandoned;
    logic [15:0] unmapped[5];
    reg_check(ADDRESS_ID, ID_VALUE, "ID");
    unmapped[0] = 16'h0004;
    unmapped[1] = 16'h1800;
    unmapped[2] = address_group(group, 'h160);
    unmapped[3] = address_group(group, 'h280);
    unmapped[4] = 16'h8000;
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], '0, data, error, abandoned);
      if (!error) fail($sformatf("read of unmapped %h returns %h without pslverr", unmapped[index], data));
      apb_access(1'b1, unmapped[index], 32'hffff_ffff, data, error, abandoned);
      if (!error) fail($sformatf("write to unmapped %h completes without pslverr", unmapped[index]));
    end
    apb_access(1'b0, address_group(group, OFFSET_GROUP_NUMBER) + 16'h2, '0, data, error, abandoned);
    if (!error) fail("read of an address with bits 1:0 set completes without pslverr");
    apb_access(1'b1, ADDRESS_ID, 32'h0, data, error, abandoned);
    if (error) fail("write to the read-only ID returns pslverr");
    reg_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_check(address_resize_ctrl(group), 32'h0, "RESIZE_CTRL");
    reg_write(address_group(group, OFFSET_GROUP_NUMBER), 32'hfff1_2345);
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'h0001_2345, "GROUP_NUMBER");
    reg_write(address_group(group, OFFSET_OH_INTERVAL), 32'hffff_fc05);
    reg_check(address_group(group, OFFSET_OH_INTERVAL), 32'h0000_0005, "OH_INTERVAL");
    reg_write(address_group(group, OFFSET_PHY_MAP), 32'hffff_ff5a);
    reg_check(address_group(group, OFFSET_PHY_MAP), 32'h0000_005a, "PHY_MAP");
    reg_write(address_phy_number(group, 1), 32'hffff_ff77);
    reg_check(address_phy_number(group, 1), 32'h0000_0077, "PHY_NUMBER");
    reg_write(address_group(group, OFFSET_GROUP_CTRL), 32'hffff_fffe);
    reg_check(address_group(group, OFFSET_GROUP_CTRL), 32'h0000_0002, "GROUP_CTRL");
    reg_write(address_group(group, OFFSET_GROUP_CTRL), 32'h0);
    reg_write(address_client_region(group, 9), 32'hffff_c0c5);
    reg_check(address_client_region(group, 9), 32'h8000_4005, "CLIENT_REGION");
    reg_write(address_client_region(group, 9), 32'h0);
    reg_write(address_client_marks(group, 9), 32'hfd5a_fca5);
    reg_check(address_client_marks(group, 9), 32'h015a_00a5, "CLIENT_MARKS");
    reg_write(address_resize_client(group), 32'hffff_ffff);
    reg_check(address_resize_client(group), 32'hff7f_ff1f, "RESIZE_CLIENT");
    reg_write(address_resize_timeout(group), 32'hfff0_1234);
    reg_check(address_resize_timeout(group), 32'h0000_1234, "RESIZE_TIMEOUT");
    reg_write(address_resize_timeout(group), 32'h0000_ffff);
    reg_write(address_target(group, 17), 32'hffff_ffe5);
    reg_check(address_target(group, 17), 32'h0000_0025, "TARGET");
    reg_write(address_target(group, 17), 32'h0);
    reg_check(address_group(group, OFFSET_GROUP_STATUS), 32'h0, "GROUP_STATUS");
    reg_check(address_occupancy(group, 9), 32'h0, "OCCUPANCY");
  endtask

  task automatic pulse_presetn(input int group, input logic [15:0] address, input bit write,
                               input logic [31:0] value, input int delay_ps, inout int cut);
    logic [31:0] data;
    bit error;
    bit abandoned;
    fork
      apb_access(write, address, value, data, error, abandoned);
      begin
        while (!apb_psel) @(posedge pclk);
        #(delay_ps * 1ps);
        presetn = 1'b0;
      end
    join
    if (abandoned) cut++;
    repeat (5) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    apb_access(1'b0, address_group(group, OFFSET_GROUP_NUMBER), '0, data, error, abandoned, 1'b1);
    if (error || data != 32'(group_number[group])) begin
      fail($sformatf("first access after presetn reads %h with pslverr %0d, GROUP_NUMBER is %h", data, error,
                     group_number[group]));
    end
  endtask

  task automatic test_reset_apb();
    int group = 1;
    int cut = 0;
    int delays[6] = '{1500, 12000, 26000, 41000, 73000, 125000};
    logic [31:0] data;
    check_register_map(3);
    plan_reset_group(group);
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 1200);
    foreach (delays[index]) begin
      pulse_presetn(group, address_pace_state(32 * group + index), 1'b0, '0, delays[index], cut);
      wait_cycles(random_range(50, 300));
    end
    pulse_presetn(group, address_client_marks(group, 31), 1'b1, marks_value(17, 300), 20000, cut);
    reg_read(address_client_marks(group, 31), data);
    if (data != marks_value(0, 1023) && data != marks_value(17, 300)) begin
      fail($sformatf("CLIENT_MARKS written in an abandoned access reads %h", data));
    end
    pulse_presetn(group, address_pace_rate(32 * group + 1), 1'b0, '0, 3000, cut);
    if (cut < 4) fail($sformatf("only %0d of the accesses were cut by presetn", cut));
    note($sformatf("%0d accesses cut by presetn", cut));
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'(group_number[group]), "GROUP_NUMBER");
    reg_check(address_group(group, OFFSET_PHY_MAP), 32'(phy_map[group]), "PHY_MAP");
    reg_check(address_group(group, OFFSET_GROUP_CTRL), 32'h1, "GROUP_CTRL");
    wait_cycles(1500);
    finish_traffic();
  endtask

  // 32 clients with slot s on client s mod 32 and writes aligned on one bank
  task automatic test_bank_conflict();
    int group = 0;
    int empty = 32 * group + 31;
    longint stop;
    plan_clear();
    identify(group);
    for (int slot = 0; slot < SLOTS; slot++) plan_slots[group][slot] = slot % GROUP_CLIENTS;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) plan_rows[32 * group + local_client] = 2;
    plan_pace[empty] = 1'b0;
    configure(group, group);
    packets(1'b1);
    bank_align = 1'b1;
    empty_client = empty;
    wait_until(pace_done_cycle + 768);
    stop = cycle + 5000;
    while (cycle < stop) begin
      wait_cycles(random_range(60, 200));
      empty_request = 1'b1;
    end
    empty_request = 1'b0;
    bank_align = 1'b0;
    finish_traffic();
    note($sformatf("%0d cycles with four writes on one bank, %0d writes of the empty client among them",
                   aligned_cycles, empty_events));
    if (aligned_cycles < 200) fail($sformatf("only %0d cycles with four writes on one bank", aligned_cycles));
    if (empty_events < 20) fail($sformatf("only %0d writes of the empty client met three others", empty_events));
  endtask

  // alignment-marker gaps on one instance of a group
  task automatic test_marker_gap();
    int group = 2;
    int stream = 4 * group + 1;
    int weights[GROUP_CLIENTS];
    int counts[GROUP_CLIENTS];
    plan_clear();
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) weights[local_client] = local_client < 16 ? 3 : 2;
    weighted_counts(weights, counts);
    plan_spread(group, counts);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) plan_rows[32 * group + local_client] = 2;
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 768);
    gap_length[stream] = 20;
    gap_period[stream] = 317;
    gap_phase[stream] = int'(cycle + 10);
    wait_cycles(5000);
    gap_period[stream] = 0;
    finish_traffic();
  endtask

  // calendar switch requests swept over the boundary
  int offset_first;
  int offset_last;
  bit offset_near[$];
  int offset_value[$];

  task automatic sweep_offsets(input int group);
    logic [5:0] target[MAX_SLOTS];
    int step = 0;
    for (int offset = offset_first + group; offset <= offset_last; offset += GROUPS) begin
      longint boundary;
      fill_target(group, calendar_in_use[group], target);
      if (step % 2 == 0) begin
        int added = 0;
        for (int slot = 0; slot < SLOTS && added < 2 * SLOTS / 20; slot++) begin
          if (!target[slot][5]) begin
            target[slot] = {1'b1, 5'd0};
            added++;
          end
        end
      end else begin
        int kept = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (target[slot] == {1'b1, 5'd0}) begin
            if (kept >= SLOTS / 20) target[slot] = 6'd0;
            kept++;
          end
        end
      end
      resize_begin(group, 0, target, 16, 1'b0);
      acknowledge_before(group, offset, 48, boundary);
      resize_finish(group, -1);
      if (switch_cycle[group] != boundary && switch_cycle[group] != boundary + multiframe_cycles(1)) begin
        fail($sformatf("group %0d acknowledged %0d cycles before the boundary at %0d switched at %0d", group,
                       offset, boundary, switch_cycle[group]));
      end
      offset_value.push_back(offset);
      offset_near.push_back(switch_cycle[group] == boundary);
      step++;
    end
  endtask

  task automatic test_switch_offsets();
    int counts[GROUP_CLIENTS];
    int threshold = -1;
    string line = "";
    if (!$value$plusargs("offset_first=%d", offset_first)) offset_first = 24;
    if (!$value$plusargs("offset_last=%d", offset_last)) offset_last = 79;
    plan_clear();
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    counts[0] = SLOTS / 20;
    for (int local_client = 1; local_client <= 3; local_client++) counts[local_client] = 3 * SLOTS / 20;
    for (int group = 0; group < GROUPS; group++) begin
      identify(group);
      plan_spread(group, counts);
      for (int local_client = 0; local_client <= 3; local_client++) begin
        int client = 32 * group + local_client;
        plan_rows[client] = 16;
        plan_setpoint[client] = 32;
        plan_proportional[client] = 2;
      end
    end
    configure(0, GROUPS - 1);
    packets(1'b1);
    wait_until(pace_done_cycle + 1500);
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int group_index = group;
        begin
          sweep_offsets(group_index);
          threads_done++;
        end
      join_none
    end
    join_groups();
    for (int offset = offset_first; offset <= offset_last; offset++) begin
      foreach (offset_value[index]) begin
        if (offset_value[index] == offset) begin
          line = {line, offset_near[index] ? "N" : "F"};
          if (offset_near[index] && threshold < 0) threshold = offset;
          if (!offset_near[index] && threshold >= 0) begin
            fail($sformatf("request %0d cycles before a boundary missed it, a later one at %0d did not", offset,
                           threshold));
          end
        end
      end
    end
    note($sformatf("boundary taken by offset %0d to %0d (N this one, F the next): %s", offset_first, offset_last, line));
    if (threshold < 0) note("no request in the sweep took the boundary it preceded");
    finish_traffic();
  endtask

  // loss of lock between CA and the boundary, and before CA
  task automatic test_lock_loss();
    int counts[GROUP_CLIENTS];
    plan_clear();
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    counts[0] = SLOTS / 20;
    for (int local_client = 1; local_client <= 3; local_client++) counts[local_client] = 3 * SLOTS / 20;
    for (int group = 0; group < 3; group++) begin
      identify(group);
      plan_spread(group, counts);
      for (int local_client = 0; local_client <= 3; local_client++) begin
        int client = 32 * group + local_client;
        plan_rows[client] = 16;
        plan_setpoint[client] = 32;
        plan_proportional[client] = 2;
      end
    end
    configure(0, 2);
    packets(1'b1);
    wait_until(pace_done_cycle + 1500);
    fork
      begin
        logic [5:0] target[MAX_SLOTS];
        logic [31:0] value;
        longint boundary;
        fill_target(0, calendar_in_use[0], target);
        for (int slot = 0; slot < SLOTS; slot++) if (!target[slot][5]) target[slot] = {1'b1, 5'd0};
        resize_begin(0, 0, target, 16, 1'b0);
        acknowledge_before(0, 1500, 200, boundary);
        wait_cycles(200);
        far_lock[0] = 1'b0;
        far_cr[0] = 1'b1;
        reg_read(address_resize_status(0), value);
        if (value[STATUS_RX_LOCK]) fail($sformatf("group 0 RESIZE_STATUS %h shows lock while rx_lock is low", value));
        resize_finish(0, boundary);
        wait_cycles(300);
        far_lock[0] = 1'b1;
        wait_cycles(600);
      end
      begin
        logic [5:0] target[MAX_SLOTS];
        fill_target(1, calendar_in_use[1], target);
        for (int slot = 0; slot < SLOTS; slot++) if (!target[slot][5]) target[slot] = {1'b1, 5'd0};
        resize_begin(1, 0, target, 16, 1'b0);
        wait_cycles(300);
        far_lock[1] = 1'b0;
        wait_status(1, STATUS_ABORT_LOCK, 3000, "an abort by lock");
        resize_abort_cleanup(1);
        wait_cycles(random_range(100, 700));
        far_lock[1] = 1'b1;
        wait_cycles(300);
        resize(1, 0, target, 16);
      end
      begin
        logic [5:0] target[MAX_SLOTS];
        logic [31:0] value;
        far_ccc[2] = 1'b1;
        reg_write(address_resize_timeout(2), 32'd4);
        fill_target(2, calendar_in_use[2], target);
        for (int slot = 0; slot < SLOTS; slot++) if (!target[slot][5]) target[slot] = {1'b1, 5'd0};
        resize_begin(2, 0, target, 16, 1'b0);
        wait_status(2, STATUS_ABORT_TIMEOUT, 5000, "an abort by time-out");
        reg_read(address_resize_status(2), value);
        if (!value[STATUS_RX_CCC] || !value[STATUS_RX_LOCK]) begin
          fail($sformatf("group 2 RESIZE_STATUS %h does not show rx_ccc and rx_lock high", value));
        end
        resize_abort_cleanup(2);
        reg_write(address_resize_timeout(2), 32'h0000_ffff);
      end
    join
    finish_traffic();
  endtask

  // idles repeated and deleted at the marks
  task automatic test_idle_repeat();
    int group = 3;
    int counts[GROUP_CLIENTS];
    longint repeated_sent = 0;
    longint deleted_before;
    logic [31:0] value;
    plan_clear();
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    for (int local_client = 0; local_client < 8; local_client++) begin
      int client = 32 * group + local_client;
      counts[local_client] = local_client < 4 ? SLOTS / 40 : local_client == 4 ? 3 * SLOTS / 20 : SLOTS / 4;
      plan_rows[client] = 8;
      plan_setpoint[client] = 16;
      if (local_client < 4) plan_low[client] = 1023;
      if (local_client == 4) begin
        plan_high[client] = 4;
        plan_setpoint[client] = 40;
      end
    end
    plan_spread(group, counts);
    configure(group, group);
    packets(1'b1);
    for (int local_client = 0; local_client < 4; local_client++) begin
      packets_on[32 * group + local_client] = 1'b0;
      idle_align_clients.push_back(32 * group + local_client);
    end
    wait_cycles(3000);
    idle_align_clients.delete();
    packets(1'b1);
    deleted_before = idles_sent[32 * group + 4];
    wait_cycles(2000);
    finish_traffic();

    // stop the marked clients and let their FIFOs run out
    for (int local_client = 0; local_client < 5; local_client++) credit_ignored[32 * group + local_client] = 1'b1;
    wait_cycles(2000);
    for (int local_client = 0; local_client < 4; local_client++) begin
      int client = 32 * group + local_client;
      repeated_sent += idles_sent[client];
      if (idles_received[client] < 2 * idles_sent[client]) begin
        fail($sformatf("client %0d received %0d idles for %0d sent below its low mark", client,
                       idles_received[client], idles_sent[client]));
      end
    end
    reg_read(address_counter(group, 5), value);
    if (value != 32'(repeated_sent)) fail($sformatf("IDLE_REPEATED is %0d, %0d idles arrived below the low mark", value, repeated_sent));
    reg_read(address_counter(group, 4), value);
    if (value > 32'(idles_sent[32 * group + 4]) || value < 32'(idles_sent[32 * group + 4] - deleted_before)) begin
      fail($sformatf("IDLE_DELETED is %0d for %0d idles sent, %0d of them well above the high mark", value,
                     idles_sent[32 * group + 4], idles_sent[32 * group + 4] - deleted_before));
    end
    note($sformatf("%0d cycles with four repeated idles, %0d idles repeated", idle_align_events, repeated_sent));
    if (idle_align_events < 10) fail($sformatf("only %0d cycles carried four idles of the marked clients", idle_align_events));
  endtask

  // 48 + 32 slots of small clients with the spreading rule at its limits
  task automatic test_small_clients();
    int group = 1;
    int weights[GROUP_CLIENTS];
    int counts[GROUP_CLIENTS];
    plan_clear();
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) weights[local_client] = local_client < 16 ? 3 : 2;
    weighted_counts(weights, counts);
    plan_spread(group, counts);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      plan_rows[32 * group + local_client] = 2;
      spread[32 * group + local_client] = SPREAD_MIXED;
    end
    configure(group, group);
    packets(1'b1);
    wait_until(pace_done_cycle + 768);
    wait_cycles(5000);
    finish_traffic();
  endtask

  // resizes whose switch falls at many phases of the pacing rotation
  task automatic test_pacing_phase();
    int counts[GROUP_CLIENTS];
    int resized[3];
    int zero = 30;
    int phase_bins[16];
    int distinct = 0;
    plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      identify(group);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
      resized = '{group + 1, group + 14, group + 27};
      foreach (resized[index]) counts[resized[index]] = SLOTS / 20;
      counts[0] = SLOTS / 5;
      counts[31] = SLOTS / 5;
      plan_spread(group, counts);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        if (counts[local_client] > 0) begin
          plan_rows[client] = 12;
          plan_setpoint[client] = 32;
          plan_proportional[client] = 2;
        end
        if (group == 3) plan_pace[client] = 1'b0;
      end
    end
    configure(0, GROUPS - 1);
    packets(1'b1);
    wait_cycles(1500);

    // contexts of group 3 late, and one context at zero rate and setpoint
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 96 + local_client;
      if (client_active[client]) begin
        pace_writes.push_back('{WRITE_PACE_SETPOINT, address_pace_setpoint(client),
                                setpoint_value(32, 2, 8), 3, client});
        pace_writes.push_back('{WRITE_PACE_RATE, address_pace_rate(client),
                                32'(slot_rate(slots_of(3, local_client), 1)), 3, client});
      end
    end
    credit_ignored[zero] = 1'b1;
    pace_writes.push_back('{WRITE_PACE_SETPOINT, address_pace_setpoint(zero), setpoint_value(0, 3, 3), 0, zero});
    pace_writes.push_back('{WRITE_PACE_RATE, address_pace_rate(zero), 32'h0, 0, zero});
    run_writes();
    packets(1'b1);
    wait_until(pace_done_cycle + 1000);

    // ready dropped now and then on whole groups moves their boundaries against the rotation
    for (int group = 0; group < GROUPS; group++) group_ready_percent[group] = 1;

    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int group_index = group;
        begin
          int local_ids[3];
          local_ids = '{group_index + 1, group_index + 14, group_index + 27};
          for (int step = 0; step < 3; step++) begin
            logic [5:0] target[MAX_SLOTS];
            int added = 0;
            fill_target(group_index, calendar_in_use[group_index], target);
            for (int slot = 0; slot < SLOTS && added < 3 * SLOTS / 20; slot++) begin
              if (!target[slot][5]) begin
                target[slot] = {1'b1, 5'(local_ids[step])};
                added++;
              end
            end
            resize(group_index, local_ids[step], target, 24);
            wait_cycles(200);
          end
          threads_done++;
        end
      join_none
    end
    join_groups();

    // the zero context gets credits once it has a rate
    credit_log_cycle[zero].delete();
    pace_writes.push_back('{WRITE_PACE_RATE, address_pace_rate(zero), 32'h100, 0, zero});
    run_writes();
    wait_cycles(600);
    if (credit_log_cycle[zero].size() == 0) fail($sformatf("client %0d gets no credit after its rate was written", zero));

    foreach (phase_bins[index]) phase_bins[index] = 0;
    foreach (phase_seen[index]) phase_bins[phase_seen[index] / 16]++;
    foreach (phase_bins[index]) distinct += phase_bins[index] > 0;
    note($sformatf("switches fell in %0d of 16 ranges of the pacing rotation", distinct));
    if (distinct < 6) fail($sformatf("switches fell in only %0d of 16 ranges of the pacing rotation", distinct));
    finish_traffic();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resize": test_resize();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "bank_conflict": test_bank_conflict();
      "marker_gap": test_marker_gap();
      "switch_offsets": test_switch_offsets();
      "lock_loss": test_lock_loss();
      "idle_repeat": test_idle_repeat();
      "small_clients": test_small_clients();
      "pacing_phase": test_pacing_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clear_all();
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    watchdog_cycles = 400000;
    apb_busy = 1'b0;
    apb_end_time = -1.0;
    threads_done = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    plain_cycles = 64;
    visit_known = 1'b0;
    visit_base = 0;
    pace_done_cycle = 0;
    for (int group = 0; group < GROUPS; group++) group_ready[group] = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("test %s, clk period %0.3f ns, %0d instances per group", test_name, period_ns, INSTANCES);
    reset_both();
    reg_check(ADDRESS_ID, ID_VALUE, "ID");
    run_test();
    end_run();
  end

endmodule
