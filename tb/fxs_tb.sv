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

  // pclk runs at its own 10 ns only in the APB reset run. A short period elsewhere keeps the register
  // set-up from taking most of each run.
  localparam real PCLK_FAST_NS = 0.73;

  real period_ns;
  real pclk_ns;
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
    string name;
    pclk = 1'b0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = name == "reset_apb" ? 10.0 : PCLK_FAST_NS;
    #3.217ns;
    forever #(pclk_ns * 0.5ns) pclk = ~pclk;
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
  longint apb_begin_cycle;
  longint apb_end_cycle;
  realtime apb_end_time;
  int apb_wait_limit;
  int plain_cycles;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned,
                            input bit start_now = 1'b0);
    int waited;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    // back-to-back transfers start in the cycle that ended the previous one
    if (!start_now && $realtime != apb_end_time) @(posedge pclk);
    apb_begin_cycle = cycle;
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
        if (waited > apb_wait_limit) begin
          fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_cycle = cycle;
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

  // a read with the cycles in which its access began and ended
  task automatic reg_read_timed(input logic [15:0] address, output logic [31:0] data, output longint begin_cycle,
                                output longint end_cycle);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    begin_cycle = apb_begin_cycle;
    end_cycle = apb_end_cycle;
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

  task automatic wait_until(input longint until_cycle);
    while (cycle < until_cycle) @(posedge clk);
  endtask

  // configuration plan
  int plan_slots[GROUPS][MAX_SLOTS];
  int plan_field[GROUPS][MAX_SLOTS];
  int plan_rows[ALL_CLIENTS];
  int plan_setpoint[ALL_CLIENTS];
  int plan_proportional[ALL_CLIENTS];
  int plan_integral[ALL_CLIENTS];
  int plan_low[ALL_CLIENTS];
  int plan_high[ALL_CLIENTS];
  bit plan_pace[ALL_CLIENTS];
  bit plan_phy_numbers;
  int plan_calendar[GROUPS];
  int plan_interval[GROUPS];
  logic [5:0] target_register[GROUPS][MAX_SLOTS];
  longint enable_cycle[GROUPS];
  longint enable_lead;

  typedef enum int {
    WRITE_PLAIN,
    WRITE_LOAD,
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
  int visit_margin;
  int visit_misses;

  function automatic void plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      plan_calendar[group] = group % 2;
      plan_interval[group] = 1;
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        plan_slots[group][slot] = -1;
        plan_field[group][slot] = -1;
      end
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
    int spare = SLOTS;
    for (int index = 0; index < GROUP_CLIENTS; index++) begin
      weight_total += weights[index];
      if (weights[index] > 0) spare--;
    end

    // every client with a weight gets a slot, the rest go by weight
    for (int index = 0; index < GROUP_CLIENTS; index++) begin
      counts[index] = weights[index] > 0 ? 1 + weights[index] * spare / weight_total : 0;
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

  // plain writes of a group, ending with a load of TARGET into the calendar that GROUP_CTRL leaves idle
  function automatic void queue_group(int group);
    int base = 0;
    int select = plan_calendar[group];
    plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_OH_INTERVAL), 32'(plan_interval[group]),
                             group, -1});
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

    // TARGET resets to unassigned client 0, so only the other entries are written
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (plan_slots[group][slot] >= 0) begin
        plain_writes.push_back('{WRITE_PLAIN, address_target(group, slot), target_value(1'b1, plan_slots[group][slot]),
                                 group, -1});
      end else if (plan_field[group][slot] > 0) begin
        plain_writes.push_back('{WRITE_PLAIN, address_target(group, slot), target_value(1'b0, plan_field[group][slot]),
                                 group, -1});
      end
    end
    if (select == 0) begin
      plain_writes.push_back('{WRITE_PLAIN, address_group(group, OFFSET_GROUP_CTRL), group_ctrl_value(1'b0, 1'b1),
                               group, -1});
    end
    plain_writes.push_back('{WRITE_LOAD, address_resize_ctrl(group), RESIZE_LOAD, group, -1});
  endfunction

  // rate_first writes the nominal rate ahead of the setpoint, so that a client's credits already match
  // its slots while the setpoint write waits for its visit
  function automatic void queue_pace(int group, bit rate_first = 1'b0);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (plan_rows[client] > 0 && plan_pace[client]) begin
        write_t setpoint = '{WRITE_PACE_SETPOINT, address_pace_setpoint(client),
                             setpoint_value(plan_setpoint[client], plan_proportional[client],
                                            plan_integral[client]), group, client};
        write_t rate = '{WRITE_PACE_RATE, address_pace_rate(client),
                         32'(slot_rate(slots_of(group, local_client), oh_interval[group])), group, client};
        if (rate_first) begin
          pace_writes.push_back(rate);
          pace_writes.push_back(setpoint);
        end else begin
          pace_writes.push_back(setpoint);
          pace_writes.push_back(rate);
        end
      end
    end
  endfunction

  // the bench's view of a group once its plan is written
  function automatic void model_group(int group);
    int select = plan_calendar[group];
    oh_interval[group] = plan_interval[group];
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      client_active[client] = plan_rows[client] > 0;
      client_rows[client] = plan_rows[client];
      accepted[client] = 0;
      idles_sent[client] = 0;
      idles_received[client] = 0;
      idle_double[client] = 1'b0;
      gap_doubled[client] = 0;
      gap_doubled_log[client].delete();
      gap_received[client] = 0;
      expected[client].delete();
      expected_pushed[client] = 0;
      discard_end[client] = 0;
      received_inside[client] = 1'b0;
      source_inside[client] = 1'b0;
      source_gap[client] = 0;
    end
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      bit valid = slot < SLOTS && plan_slots[group][slot] >= 0;
      bit named = slot < SLOTS && plan_field[group][slot] > 0;
      logic [5:0] entry = valid ? {1'b1, 5'(plan_slots[group][slot])} : named ? {1'b0, 5'(plan_field[group][slot])} : 6'd0;
      calendar[group][select][slot] = entry;
      calendar_previous[group][select][slot] = entry;
      calendar[group][1 - select][slot] = '0;
      calendar_previous[group][1 - select][slot] = '0;
      target_register[group][slot] = entry;
    end
    calendar_unsettled[group][0] = 1'b0;
    calendar_unsettled[group][1] = 1'b0;
    calendar_in_use[group] = select;
    calendar_at_enable[group] = select;
    cr_seen[group] = select;
  endfunction

  function automatic longint visit_wait(int client, longint lead);
    return modulo(visit_base + 2 * client - (cycle + lead), VISIT_PERIOD);
  endfunction

  task automatic do_write(write_t item);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    int client = item.client;
    if (item.kind == WRITE_PACE_SETPOINT || item.kind == WRITE_PACE_RATE) begin
      if (!pace_started[client]) begin
        pace_started[client] = 1'b1;
        pace_started_cycle[client] = cycle;
      end
      if (item.data != 0 && pace_zero_cycle[client] >= 0) begin
        pace_zero_cycle[client] = -1;
        regular_cycle[client] = -1;
      end
    end
    apb_access(1'b1, item.address, item.data, read_data, error, abandoned);
    if (error) fail($sformatf("APB write of %h to %h returned pslverr", item.data, item.address));
    case (item.kind)
      WRITE_PLAIN: plain_cycles = int'(apb_end_cycle - apb_begin_cycle);
      WRITE_LOAD: ;
      default: begin
        int took = int'(apb_end_cycle - apb_begin_cycle);
        if (item.kind == WRITE_PACE_SETPOINT) begin
          pace_setpoint[client] = int'(item.data[9:0]);
          pace_proportional[client] = int'(item.data[19:16]);
          pace_integral[client] = int'(item.data[23:20]);
        end else begin
          pace_rate[client] = int'(item.data[14:0]);
        end
        if (pace_rate[client] == 0 && pace_setpoint[client] == 0) pace_zero_cycle[client] = cycle;
        if (client == trace_client) note($sformatf("pacing write %h began at %0d", item.data, apb_begin_cycle));
        if (visit_known && took > VISIT_PERIOD / 2) begin
          visit_margin += 4;
          visit_misses++;
        end
        visit_base = modulo(apb_end_cycle - plain_cycles / 2 - 2 * client, VISIT_PERIOD);
        visit_known = 1'b1;
      end
    endcase
  endtask

  // a pacing write completes at its client's next visit, so the one whose visit comes first goes next,
  // and plain writes fill the time until then
  task automatic run_writes();
    longint begin_cycle = cycle;
    int plain_count = plain_writes.size();
    int pace_count = pace_writes.size();
    while (plain_writes.size() > 0 || pace_writes.size() > 0) begin
      int pick = -1;
      longint best = 2 * VISIT_PERIOD;
      longint lead = plain_cycles / 2 + visit_margin;
      for (int index = 0; index < pace_writes.size(); index++) begin
        bit first = 1'b1;
        for (int earlier = 0; earlier < index; earlier++) begin
          if (pace_writes[earlier].client == pace_writes[index].client) first = 1'b0;
        end
        if (first) begin
          longint wait_for = visit_known ? visit_wait(pace_writes[index].client, lead) : 0;
          if (wait_for < best) begin
            best = wait_for;
            pick = index;
          end
        end
      end
      if (pick >= 0 && (plain_writes.size() == 0 || best <= plain_cycles / 2)) begin
        write_t item = pace_writes[pick];
        pace_writes.delete(pick);
        wait_cycles(best);
        do_write(item);
      end else begin
        do_write(plain_writes.pop_front());
      end
    end
    note($sformatf("%0d register and %0d pacing writes took %0d cycles, a plain write %0d cycles, %0d visits missed",
                   plain_count, pace_count, cycle - begin_cycle, plain_cycles, visit_misses));
  endtask

  task automatic wait_load(input int group);
    logic [31:0] value;
    longint limit = cycle + 2000;
    forever begin
      reg_read(address_resize_status(group), value);
      if (value[3:0] == 4'(STATE_IDLE)) break;
      if (value[3:0] != 4'(STATE_LOAD)) fail($sformatf("group %0d RESIZE_STATUS %h during a load", group, value));
      if (cycle > limit) begin
        fail($sformatf("group %0d load never ends, RESIZE_STATUS %h", group, value));
        break;
      end
    end
  endtask

  // pace_later leaves the pacing writes to pace_groups, after the groups are enabled
  task automatic configure(input bit selected[GROUPS], input bit pace_later = 1'b0);
    for (int group = 0; group < GROUPS; group++) begin
      if (selected[group]) begin
        model_group(group);
        queue_group(group);
        if (!pace_later) queue_pace(group);
      end
    end
    run_writes();
    for (int group = 0; group < GROUPS; group++) begin
      if (selected[group]) begin
        wait_load(group);
        reg_write(address_group(group, OFFSET_GROUP_CTRL), group_ctrl_value(1'b0, plan_calendar[group][0]));
      end
    end
  endtask

  task automatic enable_group(input int group);
    group_state[group] = GROUP_ENABLED;
    reg_write(address_group(group, OFFSET_GROUP_CTRL), group_ctrl_value(1'b1, plan_calendar[group][0]));
    enable_cycle[group] = cycle;
    traffic_on[group] = 1'b1;
  endtask

  task automatic enable_groups(input bit selected[GROUPS]);
    for (int group = 0; group < GROUPS; group++) if (selected[group]) enable_group(group);
  endtask

  // the pacing contexts written once their groups carry traffic, as a user brings clients up. A context
  // written during a long set-up integrates its whole setpoint at every visit while no block arrives,
  // and the wound-up integrator overfills the region once traffic starts (interface specification,
  // section Pacing loop): with pclk at 10 ns the set-up takes about 74,000 cycles. The rate goes first,
  // since a setpoint alone winds the integrator up while the slots drain the region faster than it fills
  task automatic pace_groups(input bit selected[GROUPS]);
    for (int group = 0; group < GROUPS; group++) if (selected[group]) queue_pace(group, 1'b1);
    run_writes();
  endtask

  function automatic void packets(bit enable);
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      packets_on[client] = enable && client_active[client] && pace_started[client];
    end
  endfunction

  // resets
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_clk_domain();
    repeat (8) @(posedge pclk);
    #(pclk_ns * 0.13ns);
    presetn = 1'b1;
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    visit_known = 1'b0;
    repeat (RELEASE_EDGES) @(posedge pclk);
    wait_cycles(RELEASE_EDGES);
  endtask

  // drain the sources and compare every client's stream to the end
  task automatic finish_traffic();
    longint limit;
    packets(1'b0);
    limit = cycle + 6000;
    forever begin
      bit busy = 1'b0;
      for (int client = 0; client < ALL_CLIENTS; client++) begin
        if (client_active[client] && (source_inside[client] || expected_pushed[client] > discard_end[client]
                                      && expected[client].size() > 0)) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle > limit) begin
        for (int client = 0; client < ALL_CLIENTS; client++) begin
          if (client_active[client] && expected[client].size() > 0 && expected_pushed[client] > discard_end[client]) begin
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

  // the silent client of the reset runs has one slot and no pacing context
  localparam int SILENT_CLIENT = 6;

  // blocks that the switch model never makes
  function automatic block_t own_control(int client, int number, logic [7:0] block_type);
    return {7'(client), 24'(24'h0b_0000 + number), 25'd0, block_type, SYNC_CONTROL};
  endfunction

  function automatic block_t own_data(int client, int number);
    return {7'(client), 32'(32'h0bad_0000 + number), 25'd0, SYNC_DATA};
  endfunction

  // group identity carried in the overhead
  function automatic void identify(int group);
    group_number[group] = 20'h5a000 + 20'(group * 'h111);
    phy_map[group] = 8'(8'hc3 ^ (group << 2));
  endfunction

  // a stream holds ready low before a chosen element, by default for the largest skew
  function automatic bit stall_before(int stream, longint element, int length = STALL_LIMIT);
    if (!stream_locked[stream] || stream_lag(stream) > 0 || stall_element[stream] >= 0) return 1'b0;
    stall_element[stream] = element;
    stall_length[stream] = length;
    return 1'b1;
  endfunction

  function automatic longint next_overhead_element(int stream, int ahead);
    longint per_interval = interval_blocks(oh_interval[stream / 4]);
    longint element = stream_elements[stream] + ahead;
    return element + modulo(per_interval - element, per_interval);
  endfunction

  function automatic longint next_boundary_element(int stream, int ahead);
    longint per_multiframe = multiframe_cycles(oh_interval[stream / 4]);
    longint element = stream_elements[stream] + ahead;
    return element + modulo(per_multiframe - element, per_multiframe);
  endfunction

  // each instance in turn stalls for the largest skew, instance 1 always just before an overhead block
  bit gaps_on;
  int gaps_stalled;

  task automatic rotate_gaps(input int group, input int period);
    int turn = 0;
    while (gaps_on) begin
      int stream = 4 * group + turn % INSTANCES;
      bit placed;
      wait_cycles(random_range(period / 2, period));
      if (turn % INSTANCES == 1) placed = stall_before(stream, next_overhead_element(stream, 8));
      else placed = stall_before(stream, stream_elements[stream] + 8);
      if (placed) begin
        gaps_stalled++;
        turn++;
      end
    end
  endtask

  // group 2 calendar: four clients fill both slots of a round cycle, and four unassigned slots name the
  // client of the other slot of their round cycle
  function automatic void plan_pairs(int group);
    int next_client = 0;
    int paired[4] = '{0, 9, 18, 27};
    bit placed[GROUP_CLIENTS];
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) placed[local_client] = 1'b0;
    for (int position = 0; position < ROUND_SLOTS; position++) begin
      for (int index = 0; index < INSTANCES; index++) begin
        int slot = slot_of(position, index, INSTANCES);
        if (position < 4) begin
          plan_slots[group][slot] = paired[position];
          placed[paired[position]] = 1'b1;
        end else if (position < 8 && index == (position < 6 ? 0 : INSTANCES - 1)) begin
          plan_slots[group][slot] = -1;
        end else begin
          while (next_client < GROUP_CLIENTS && placed[next_client]) next_client++;
          if (next_client < GROUP_CLIENTS) begin
            plan_slots[group][slot] = next_client;
            placed[next_client] = 1'b1;
          end
        end
      end
      if (position >= 4 && position < 8) begin
        int empty_slot = slot_of(position, position < 6 ? 0 : INSTANCES - 1, INSTANCES);
        int other_slot = slot_of(position, position < 6 ? INSTANCES - 1 : 0, INSTANCES);
        if (plan_slots[group][other_slot] > 0) plan_field[group][empty_slot] = plan_slots[group][other_slot];
      end
    end
  endfunction

  // group 1 calendar: client 0 holds the first half of the round on the last instance and clients 4
  // and 8 take turns beside it, so that the instances read the banks in step; clients 12 to 28 share
  // the rest
  function automatic void plan_bursts(int group);
    int others = 0;
    for (int position = 0; position < ROUND_SLOTS; position++) begin
      for (int index = 0; index < INSTANCES; index++) begin
        int slot = slot_of(position, index, INSTANCES);
        if (position < ROUND_SLOTS / 2) plan_slots[group][slot] = index == INSTANCES - 1 ? 0 : 4 + 4 * (position % 2);
        else begin
          plan_slots[group][slot] = 12 + 4 * (others % 5);
          others++;
        end
      end
    end
    plan_setpoint[32 * group] = 16;
  endfunction

  localparam int FIGURE_CYCLES = 3 * (ROUND_SLOTS * 1023 + 1);
  localparam int POWER_CYCLES = 4000;

  // workload on every group
  // Group 0 has its writes aligned on one bank, a client kept empty and regions of one to three rows,
  // group 1 has alignment-marker gaps, group 2 has small clients at the limits of the spreading rule and
  // paired and named unassigned slots, and group 3 mixed rates, gaps and clients whose idles are all
  // repeated. The groups of 32 clients are 0 and 2, so their pacing writes fall in separate quarters
  // of the rotation. Groups 0 and 3 assign every slot and run at the reset interval of 1023, and
  // give the figure. Groups 1 and 2 run at an interval of 1, so that the gaps fall before many
  // overhead blocks and the overhead names every slot.
  task automatic test_workload();
    bit selected[GROUPS];
    int weights[GROUP_CLIENTS];
    int counts[GROUP_CLIENTS];
    int rows_of[4] = '{2, 3, 1, 2};
    int empty = 31;
    int marked[$];
    longint sent_before[$];
    longint sent_after[$];
    longint repeated_least;
    longint repeated_most;
    longint window;
    int stalls_before;
    logic [31:0] value;
    plan_clear();
    plan_phy_numbers = 1'b1;
    plan_interval[0] = 1023;
    plan_interval[3] = 1023;
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      figure_group[group] = plan_interval[group] == 1023;
      identify(group);
      for (int index = 0; index < 4; index++) phy_number[group][index] = 8'(8'h40 + 4 * group + index);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        case (group)
          // client 6 holds two slots, more than one row holds, and takes a row from client 29
          0: plan_rows[client] = local_client == 6 || local_client == 29 ? 2 : rows_of[local_client % 4];
          1: plan_rows[client] = local_client % 4 == 0 ? 8 : 0;
          2: plan_rows[client] = 2;
          default: plan_rows[client] = local_client % 2 == 0 ? 4 : 0;
        endcase
        if (plan_rows[client] == 1) plan_setpoint[client] = 4;
      end
    end

    // the second slots of clients 0 to 7 lie on the other instance, and client 1 takes a third from
    // client 2, so that its row changes fall on both instances
    for (int slot = 0; slot < SLOTS; slot++) plan_slots[0][slot] = slot < GROUP_CLIENTS ? slot : (slot % GROUP_CLIENTS) ^ 1;
    plan_slots[0][GROUP_CLIENTS + 3] = 1;
    plan_pace[empty] = 1'b0;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) spread[64 + local_client] = SPREAD_MIXED;
    plan_pairs(2);
    plan_bursts(1);
    // client 0 of group 3 holds the first round cycles of instance 0, so that gaps stop the walk on it
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      weights[local_client] = local_client % 2 == 0 && local_client > 0 ? 1 + local_client % 3 : 0;
      if (local_client % 8 == 2) marked.push_back(96 + local_client);
    end
    weighted_counts(weights, counts);
    for (int position = 0; position < 6; position++) plan_slots[3][slot_of(position, 0, INSTANCES)] = 0;
    for (int cut = 0; cut < 6; ) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS && cut < 6; local_client++) begin
        if (counts[local_client] > 1) begin
          counts[local_client]--;
          cut++;
        end
      end
    end
    plan_spread(3, counts);

    // the plan's setpoint where the chosen one lies below it, since a client's slots stand
    // together in groups 1 and 3
    for (int group = 1; group < GROUPS; group += 2) begin
      int held[GROUP_CLIENTS] = '{default: 0};
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (plan_slots[group][slot] >= 0) held[plan_slots[group][slot]]++;
      end
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        if (held[local_client] > 0 && plan_setpoint[client] < sized_setpoint(held[local_client])) begin
          plan_setpoint[client] = sized_setpoint(held[local_client]);
        end
      end
    end

    configure(selected, 1'b1);
    enable_groups(selected);
    pace_groups(selected);
    packets(1'b1);
    bank_align[0] = 1'b1;
    wait_cycles(3 * VISIT_PERIOD + 300);

    // from here the idles of the marked clients of group 3 are repeated, each filling two slots
    foreach (marked[index]) begin
      sent_before.push_back(idles_sent[marked[index]]);
      reg_write(address_client_marks(3, client_local(marked[index])), marks_value(1023, 1023));
      sent_after.push_back(idles_sent[marked[index]]);
      idle_double[marked[index]] = 1'b1;
    end

    bank_align[0] = 1'b1;
    empty_client = empty;
    gaps_on = 1'b1;
    gaps_stalled = 0;
    fork
      rotate_gaps(1, 240);
      rotate_gaps(3, 300);
      begin
        while (gaps_on) begin
          wait_cycles(random_range(60, 200));
          empty_request = 1'b1;
        end
      end
    join_none

    // the figure is taken over three overhead periods of groups 0 and 3, and the power window's
    // times bound the activity that sign-off's power takes from the first 4,000 cycles of them
    window = cycle;
    figure_window = 1'b1;
    $display("FIGURE window_start_ns %0.3f", $realtime);
    wait_cycles(POWER_CYCLES);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    wait_until(window + FIGURE_CYCLES);
    figure_window = 1'b0;
    gaps_on = 1'b0;
    empty_request = 1'b0;
    bank_align[0] = 1'b0;

    // idles sent between the two marks writes were all repeated, those sent during a write may be
    repeated_least = 0;
    repeated_most = 0;
    foreach (marked[index]) begin
      int client = marked[index];
      repeated_most -= sent_before[index];
      repeated_least -= sent_after[index];
      idle_double[client] = 1'b0;
      sent_before[index] = idles_sent[client];
      reg_write(address_client_marks(3, client_local(client)), marks_value(0, 1023));
      repeated_least += sent_before[index];
      repeated_most += idles_sent[client];
      sent_after[index] = sent_before[index] - sent_after[index];
    end
    wait_cycles(250);
    finish_traffic();
    foreach (marked[index]) credit_ignored[marked[index]] = 1'b1;
    for (longint limit = cycle + 1000; cycle < limit; ) begin
      bit drained = 1'b1;
      foreach (marked[index]) drained &= idles_received[marked[index]] >= idles_sent[marked[index]] + sent_after[index];
      if (drained) break;
      wait_cycles(50);
    end
    foreach (marked[index]) begin
      int client = marked[index];
      if (idles_received[client] < idles_sent[client] + sent_after[index]) begin
        fail($sformatf("client %0d received %0d idles for %0d sent, %0d of them below its low mark", client,
                       idles_received[client], idles_sent[client], sent_after[index]));
      end
    end
    reg_read(address_counter(3, 5), value);
    if (value < 32'(repeated_least) || value > 32'(repeated_most)) begin
      fail($sformatf("IDLE_REPEATED of group 3 is %0d, %0d to %0d idles arrived below the low mark", value, repeated_least,
                     repeated_most));
    end
    if (repeated_least < 10) fail($sformatf("only %0d idles arrived below the low mark", repeated_least));
    if (gaps_checked < 10) fail($sformatf("only %0d gaps between packets carried repeated idles", gaps_checked));

    if (figure_ready == 0) fail("no block was counted for the figure");
    else $display("FIGURE blocks_per_instance_cycle %0.4f", real'(figure_blocks) / real'(figure_ready));
    $display("measured over %0d cycles from cycle %0d", FIGURE_CYCLES, window);
    note($sformatf("%0d cycles with four writes on one bank, %0d writes of the empty client among them, %0d stalls",
                   aligned_cycles, empty_events, gaps_stalled));
    if (aligned_cycles < 20) fail($sformatf("only %0d cycles with four writes on one bank", aligned_cycles));
    if (empty_events < 15) fail($sformatf("only %0d writes of the empty client met others", empty_events));
    if (stalls_done[5] < 4) fail($sformatf("stream 5 stalled before its overhead block only %0d times", stalls_done[5]));
  endtask

  int threads_done;

  task automatic join_groups();
    while (threads_done < GROUPS) @(posedge clk);
    threads_done = 0;
  endtask

  // resize bookkeeping of each group
  int resize_client_id[GROUPS];
  int resize_idle[GROUPS];
  int resize_old_rate[GROUPS];
  int resize_new_rate[GROUPS];
  int resize_bias[GROUPS];
  int resize_frozen[GROUPS];
  bit resize_frozen_read[GROUPS];
  int resize_switches[GROUPS];
  int resize_out_of_turn[GROUPS];
  longint resize_start_cycle[GROUPS];
  longint resize_request_cycle[GROUPS];
  longint resize_request_boundary[GROUPS];
  logic [5:0] resize_target[GROUPS][MAX_SLOTS];
  int resize_reserve_blocks[GROUPS];
  int base_slots;
  int grow_slots;
  int offset_value[$];
  bit offset_near[$];
  string phase_lines[$];
  int collisions;
  int merged_visits;

  function automatic void fill_target(int group, int select, output logic [5:0] target[MAX_SLOTS]);
    for (int slot = 0; slot < MAX_SLOTS; slot++) target[slot] = calendar[group][select][slot];
  endfunction

  function automatic int target_slots(logic [5:0] target[MAX_SLOTS], int local_client);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += (target[slot] == {1'b1, 5'(local_client)});
    return count;
  endfunction

  function automatic int calendar_slots(int group, int local_client);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += (calendar[group][calendar_in_use[group]][slot] == {1'b1, 5'(local_client)});
    return count;
  endfunction

  // resized clients sit in two runs of four adjacent IDs, far enough apart in the pacing rotation
  // that their pacing writes do not wait for each other
  function automatic bit candidate(int local_client);
    return local_client % 16 < 4;
  endfunction

  // the candidate whose regular credit lies nearest the wanted distance before the boundary
  function automatic int choose_client(int group, bit grow, int wanted);
    int best = -1;
    int best_distance = VISIT_PERIOD;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      int slots = calendar_slots(group, local_client);
      bit eligible = candidate(local_client) && (grow ? slots == base_slots : slots >= base_slots);
      if (eligible && regular_cycle[client] >= 0) begin
        int phase = int'(modulo(next_boundary_cycle[group] - regular_cycle[client], VISIT_PERIOD));
        int distance = phase > wanted ? phase - wanted : wanted - phase;
        if (distance > VISIT_PERIOD / 2) distance = VISIT_PERIOD - distance;
        if (distance < best_distance) begin
          best_distance = distance;
          best = local_client;
        end
      end
    end
    if (best < 0) fail($sformatf("group %0d has no client to %s", group, grow ? "grow" : "shrink"));
    return best < 0 ? 0 : best;
  endfunction

  function automatic void grow_target(int group, int local_client, output logic [5:0] target[MAX_SLOTS]);
    int added = 0;
    fill_target(group, calendar_in_use[group], target);
    for (int step = 0; step < SLOTS && added < grow_slots; step++) begin
      int slot = (step * 7) % SLOTS;
      if (!target[slot][5]) begin
        target[slot] = {1'b1, 5'(local_client)};
        added++;
      end
    end
  endfunction

  function automatic void shrink_target(int group, int local_client, output logic [5:0] target[MAX_SLOTS]);
    int slots = calendar_slots(group, local_client);
    int keep = slots > base_slots ? base_slots : 1;
    int kept = 0;
    fill_target(group, calendar_in_use[group], target);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (target[slot] == {1'b1, 5'(local_client)}) begin
        if (kept >= keep) target[slot] = 6'd0;
        kept++;
      end
    end
  endfunction

  task automatic resize_status(input int group, output logic [31:0] value);
    reg_read(address_resize_status(group), value);
  endtask

  // target map, client and start
  task automatic resize_start(input int group, input int local_client, input logic [5:0] target[MAX_SLOTS],
                              input logic [31:0] control, input bit expect_running, input int rate = -1,
                              input int reserve = -1, input longint start_at = -1);
    int client = 32 * group + local_client;
    int idle = 1 - calendar_in_use[group];
    int old_slots = calendar_slots(group, local_client);
    int new_slots = target_slots(target, local_client);
    logic [31:0] value;
    resize_client_id[group] = client;
    resize_idle[group] = idle;
    resize_old_rate[group] = pace_rate[client];
    resize_new_rate[group] = rate >= 0 ? rate : slot_rate(new_slots, oh_interval[group]);
    resize_reserve_blocks[group] = reserve >= 0 ? reserve : resize_reserve(new_slots - old_slots);
    resize_frozen_read[group] = 1'b0;
    resize_switches[group] = switches[group];
    resize_out_of_turn[group] = out_of_turn[client];
    for (int slot = 0; slot < MAX_SLOTS; slot++) resize_target[group][slot] = target[slot];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (target[slot] != target_register[group][slot]) begin
        reg_write(address_target(group, slot), {26'd0, target[slot]});
        target_register[group][slot] = target[slot];
      end
    end
    reg_write(address_resize_client(group), resize_client_value(local_client, resize_new_rate[group],
                                                                  resize_reserve_blocks[group]));
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      calendar_previous[group][idle][slot] = calendar[group][idle][slot];
      calendar[group][idle][slot] = target[slot];
    end
    calendar_unsettled[group][idle] = 1'b1;
    resize_active[group] = 1'b1;
    cr_free[group] = 1'b1;
    resize_window[client] = 1'b1;
    if (start_at >= 0) wait_until(start_at);
    resize_start_cycle[group] = cycle;
    reg_write(address_resize_ctrl(group), control);
    resize_status(group, value);
    if (expect_running && (value[3:0] < 4'(STATE_READ_RATE) || value[3:0] > 4'(STATE_WAIT_CA)
                           || value[6:4] != 3'b000)) begin
      fail($sformatf("group %0d RESIZE_STATUS %h right after a start", group, value));
    end
    note($sformatf("group %0d resizes client %0d from %0d to %0d slots", group, client, old_slots, new_slots));
  endtask

  // CR for the idle calendar at the pins
  task automatic wait_request_sent(input int group, input bit check_context);
    int client = resize_client_id[group];
    longint limit = cycle + 3000;
    logic [31:0] value;
    while (cr_seen[group] != resize_idle[group]) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d never sends CR %0d after a resize start", group, resize_idle[group]));
        break;
      end
      @(posedge clk);
    end
    resize_request_cycle[group] = cycle;
    resize_request_boundary[group] = next_boundary_cycle[group];
    if (check_context) begin
      int integrator;
      reg_read(address_pace_state(client), value);
      if (value[16]) fail($sformatf("PACE_STATE of client %0d reads %h, frozen before its switch", client, value));
      if (!value[17]) fail($sformatf("PACE_STATE of client %0d reads %h, not configured", client, value));
      integrator = int'(signed'(value[15:0]));
      resize_bias[group] = integrator >>> pace_integral[client];
      resize_frozen[group] = integrator;
      resize_frozen_read[group] = 1'b1;
    end
  endtask

  // first boundary a request can take
  // The fill ended before CR left, so this is the second boundary at or after CR.
  function automatic longint due_boundary(int group);
    longint boundary = resize_request_boundary[group];
    if (boundary < resize_request_cycle[group]) boundary += multiframe_cycles(oh_interval[group]);
    return boundary + multiframe_cycles(oh_interval[group]);
  endfunction

  // CR close to a boundary leaves open which boundary the copy is a whole multiframe before
  function automatic bit request_clear(int group);
    longint distance = resize_request_boundary[group] - resize_request_cycle[group];
    longint period = multiframe_cycles(oh_interval[group]);
    return distance > 2 * SWITCH_REQUEST_LEAD && distance < period - 2 * SWITCH_REQUEST_LEAD;
  endfunction

  // rx_ca returns CR a chosen number of cycles before a boundary at the pins
  task automatic acknowledge_at(input int group, input longint boundary, input int offset);
    auto_ack[group] = 1'b0;
    wait_until(boundary - offset - 2);
    @(negedge clk);
    far_ca[group] = resize_idle[group][0];
  endtask

  // the client's regular credit at a cycle, or -1
  function automatic longint regular_cycle_near(int client, longint at);
    return modulo(regular_cycle[client] - at, VISIT_PERIOD) == 0 ? at : -1;
  endfunction

  // the integrator that the switch leaves, moved by the overhead share of the change in rate
  function automatic int switched_integrator(int group);
    return resize_integrator(resize_frozen[group], resize_old_rate[group], resize_new_rate[group], oh_interval[group],
                             pace_integral[resize_client_id[group]]);
  endfunction

  // the credits of a resized client around and after its switch
  function automatic void check_new_rate(int group, longint flip_cycle);
    int client = resize_client_id[group];
    int new_bias = resize_frozen_read[group] ? switched_integrator(group) >>> pace_integral[client] : resize_bias[group];
    real new_count = real'(resize_new_rate[group]) / 16.0 + real'(new_bias);
    real old_count = real'(resize_old_rate[group]) / 16.0 + real'(resize_bias[group]);
    longint earliest = flip_cycle - READ_LEAD - OUTPUT_TO_PINS - 3;
    longint latest = flip_cycle - OUTPUT_TO_PINS + CREDIT_LATENCY;
    bit found = 1'b0;
    longint found_at = 0;
    for (int index = 0; index < credit_log_cycle[client].size(); index++) begin
      longint at = credit_log_cycle[client][index];
      real count = real'(credit_log_count[client][index]);
      bit nearer_new = (count - new_count) ** 2 < (count - old_count) ** 2;
      if (!found && at >= earliest && at <= latest && nearer_new) begin
        found = 1'b1;
        found_at = at;
      end
      if (at > latest && !nearer_new) begin
        fail($sformatf("credit %0d of client %0d at cycle %0d after its switch is nearer the old rate %0.1f than %0.1f",
                       credit_log_count[client][index], client, at, old_count, new_count));
      end
    end
    if (!found) begin
      fail($sformatf("no credit near the new rate %0.1f for client %0d from %0d to %0d around its switch at %0d",
                     new_count, client, earliest, latest, flip_cycle));
    end
    // a switch reported at the client's regular visit gets the new rate from that visit alone
    if (out_of_turn[client] == resize_out_of_turn[group] && found && found_at == regular_cycle_near(client, found_at)) begin
      merged_visits++;
      phase_lines.push_back($sformatf("client %0d: boundary %0d cycles after its regular credit, which carried the new rate",
                                      client, modulo(flip_cycle - found_at, VISIT_PERIOD)));
    end else if (out_of_turn[client] != resize_out_of_turn[group] + 1) begin
      fail($sformatf("client %0d got %0d credits out of turn in its resize, expected one", client,
                     out_of_turn[client] - resize_out_of_turn[group]));
    end else begin
      int phase = int'(modulo(flip_cycle - regular_cycle[client], VISIT_PERIOD));
      int after = int'(modulo(out_of_turn_cycle[client] - regular_cycle[client] + VISIT_PERIOD / 2, VISIT_PERIOD))
                - VISIT_PERIOD / 2;
      if (out_of_turn_gap[client] >= 1 && out_of_turn_gap[client] <= OUT_OF_TURN_SPACING) collisions++;
      phase_lines.push_back($sformatf("client %0d: boundary %0d cycles after its regular credit, out-of-turn credit %0d at %0d from the boundary, %0d from its regular credit, %0d after the port's previous credit",
                                      client, phase, out_of_turn_count[client], out_of_turn_cycle[client] - flip_cycle,
                                      after, out_of_turn_gap[client]));
    end
  endfunction

  task automatic wait_switch(input int group, input longint limit);
    while (switches[group] == resize_switches[group]) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d never switches to calendar %0d", group, resize_idle[group]));
        break;
      end
      @(posedge clk);
    end
  endtask

  // the switch, the hold and the status after it
  task automatic resize_finish(input int group, input longint expected_boundary);
    int client = resize_client_id[group];
    int idle = resize_idle[group];
    longint flip_cycle;
    longint earliest;
    longint begin_cycle;
    longint end_cycle;
    bit request_seen = 1'b0;
    logic [31:0] value;
    wait_switch(group, expected_boundary >= 0 ? expected_boundary + VISIT_PERIOD
                                              : cycle + 3 * multiframe_cycles(oh_interval[group]));
    flip_cycle = switch_cycle[group];
    calendar_unsettled[group][idle] = 1'b0;

    // the boundary follows a whole multiframe after the copy, and a frame 0 with the new CR
    earliest = boundary_after(group, resize_start_cycle[group] - READ_LEAD - 8, 2);
    if (earliest < 0 || flip_cycle < earliest) begin
      fail($sformatf("group %0d switched at cycle %0d, less than a whole multiframe after its copy began at %0d",
                     group, flip_cycle, resize_start_cycle[group]));
    end
    foreach (cr_log_cycle[group][index]) begin
      if (cr_log_cycle[group][index] > resize_start_cycle[group] && cr_log_cycle[group][index] < flip_cycle
          && cr_log_value[group][index] == idle[0]) request_seen = 1'b1;
    end
    if (!request_seen) fail($sformatf("group %0d switched at cycle %0d with no frame 0 carrying CR %0d before", group,
                                      flip_cycle, idle));
    if (switch_far_lock[group] && switch_far_ca[group] != idle[0]) begin
      fail($sformatf("group %0d switched to calendar %0d while the far end acknowledged %0d", group, idle,
                     switch_far_ca[group]));
    end
    if (expected_boundary >= 0 && flip_cycle != expected_boundary) begin
      fail($sformatf("group %0d switched at cycle %0d, the boundary at %0d was due", group, flip_cycle,
                     expected_boundary));
    end

    // the integrator is frozen from the switch through the hold
    // It runs until the switch, so the move by the overhead share is checked on the credits.
    if (resize_frozen_read[group]) begin
      wait_until(flip_cycle + VISIT_PERIOD);
      reg_read(address_pace_state(client), value);
      if (!value[16]) fail($sformatf("PACE_STATE of client %0d reads %h after its switch, not frozen", client, value));
    end

    // the hold ends 4 visits after the report, which comes at most a calendar read before the pins
    pace_rate[client] = resize_new_rate[group];
    wait_until(flip_cycle + HOLD_VISITS * VISIT_PERIOD - 120);
    reg_read_timed(address_resize_status(group), value, begin_cycle, end_cycle);
    if (end_cycle < flip_cycle + HOLD_VISITS * VISIT_PERIOD - READ_LEAD - OUTPUT_TO_PINS
        && (value[STATUS_DONE] || value[3:0] != 4'(STATE_HOLD))) begin
      fail($sformatf("group %0d RESIZE_STATUS %h at cycle %0d, before its hold could end", group, value, end_cycle));
    end
    wait_until(flip_cycle + HOLD_VISITS * VISIT_PERIOD + 40);
    resize_status(group, value);
    if (!value[STATUS_DONE] || value[3:0] != 4'(STATE_IDLE) || value[STATUS_ABORT_LOCK] || value[STATUS_ABORT_TIMEOUT]
        || value[STATUS_CALENDAR] != idle[0] || value[STATUS_PENDING]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h after the hold, done with calendar %0d was due", group, value, idle));
    end
    reg_read(address_group(group, OFFSET_GROUP_STATUS), value);
    if (value[1:0] != {1'b0, idle[0]}) fail($sformatf("group %0d GROUP_STATUS %h after the switch", group, value));
    check_new_rate(group, flip_cycle);
    reg_read(address_pace_state(client), value);
    if (value[16]) fail($sformatf("PACE_STATE of client %0d reads %h, still frozen after the resize", client, value));
    resize_active[group] = 1'b0;
    cr_free[group] = 1'b0;
    resize_window[client] = 1'b0;
    auto_ack[group] = 1'b1;
  endtask

  task automatic resize_abort(input int group, input int status_bit, input string cause);
    int client = resize_client_id[group];
    longint limit = cycle + 3000;
    logic [31:0] value;
    forever begin
      resize_status(group, value);
      if (value[status_bit]) break;
      if (value[STATUS_DONE] || cycle > limit) begin
        fail($sformatf("group %0d RESIZE_STATUS %h, an abort by %s was due", group, value, cause));
        break;
      end
      wait_cycles(16);
    end
    if (value[3:0] != 4'(STATE_IDLE) || value[STATUS_CALENDAR] != calendar_in_use[group][0] || value[STATUS_PENDING]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h after an abort by %s", group, value, cause));
    end
    limit = cycle + 2000;
    while (cr_seen[group] != calendar_in_use[group]) begin
      if (cycle > limit) begin
        fail($sformatf("group %0d keeps CR %0d after the abort", group, cr_seen[group]));
        break;
      end
      @(posedge clk);
    end
    if (switches[group] != resize_switches[group]) fail($sformatf("group %0d switched after an abort", group));
    if (out_of_turn[client] != resize_out_of_turn[group]) begin
      fail($sformatf("client %0d got a credit out of turn in an aborted resize", client));
    end
    reg_read(address_pace_state(client), value);
    if (value[16]) fail($sformatf("PACE_STATE of client %0d reads %h, still frozen after an abort", client, value));
    resize_active[group] = 1'b0;
    cr_free[group] = 1'b0;
    switch_allowed[group] = 1'b0;
    resize_window[client] = 1'b0;
    note($sformatf("group %0d aborted by %s", group, cause));
  endtask

  // a retry fills the same idle calendar again
  function automatic void retry_model(int group);
    calendar_unsettled[group][resize_idle[group]] = 1'b1;
    resize_active[group] = 1'b1;
    cr_free[group] = 1'b1;
    resize_window[resize_client_id[group]] = 1'b1;
    resize_switches[group] = switches[group];
    resize_out_of_turn[group] = out_of_turn[resize_client_id[group]];
  endfunction

  task automatic resize_retry(input int group, input logic [31:0] control);
    logic [31:0] value;
    retry_model(group);
    resize_start_cycle[group] = cycle;
    reg_write(address_resize_ctrl(group), control);
    resize_status(group, value);
    if (value[3:0] < 4'(STATE_READ_RATE) || value[3:0] > 4'(STATE_WAIT_CA) || value[6:4] != 3'b000) begin
      fail($sformatf("group %0d RESIZE_STATUS %h right after the retry, cleared flags and a running start were due",
                     group, value));
    end
  endtask

  function automatic void record_offset(int group, int offset, longint boundary);
    bit near = switch_cycle[group] == boundary;
    if (!near && switch_cycle[group] != boundary + multiframe_cycles(1)) begin
      fail($sformatf("group %0d acknowledged %0d cycles before the boundary at %0d switched at %0d", group, offset,
                     boundary, switch_cycle[group]));
    end
    offset_value.push_back(offset);
    offset_near.push_back(near);
  endfunction

  // at the switch, with one instance stalled just before its last slot of the old calendar, the switch
  // stays pending and a load of the old calendar is ignored
  task automatic load_while_lagging(input int group, input longint boundary);
    int stream = 4 * group + 1;
    int old_calendar = calendar_in_use[group];
    longint begin_cycle;
    longint end_cycle;
    logic [31:0] value;
    wait_until(boundary - 300);
    if (!stall_before(stream, next_boundary_element(stream, 16) - 1)) begin
      fail($sformatf("stream %0d could not be stalled before its boundary", stream));
    end

    // targets of the lagging instance's last slots differ from both calendars
    for (int position = ROUND_SLOTS - 4; position < ROUND_SLOTS; position++) begin
      int slot = slot_of(position, 1, INSTANCES);
      reg_write(address_target(group, slot), target_value(1'b1, 30));
      target_register[group][slot] = {1'b1, 5'd30};
    end
    wait_until(boundary - plain_cycles - 2);
    reg_read_timed(address_group(group, OFFSET_GROUP_STATUS), value, begin_cycle, end_cycle);
    reg_write(address_resize_ctrl(group), RESIZE_LOAD);
    note($sformatf("group %0d GROUP_STATUS %h at cycle %0d, a load at cycle %0d", group, value, end_cycle, apb_end_cycle));
    wait_until(boundary + STALL_LIMIT + 40);
    if (switch_cycle[group] == boundary && value[1:0] == {1'b0, resize_idle[group][0]}) begin
      for (int index = 0; index < INSTANCES; index++) begin
        if (last_slot_before_boundary[group][index] > end_cycle + OUTPUT_TO_PINS + 1) begin
          fail($sformatf("group %0d reports no pending switch by cycle %0d, instance %0d sent its last slot before the boundary at %0d",
                         group, end_cycle, index, last_slot_before_boundary[group][index]));
        end
      end
    end
    resize_status(group, value);
    if (value[3:0] != 4'(STATE_HOLD)) fail($sformatf("group %0d RESIZE_STATUS %h after a load in its hold", group, value));
    if (calendar_in_use[group] == old_calendar) fail($sformatf("group %0d did not switch at cycle %0d", group, boundary));
    if (stalls_done[stream] == 0) fail($sformatf("stream %0d never stalled before its boundary", stream));
  endtask

  localparam int RESIZE_ROWS = 8;
  localparam int RESIZE_SETPOINT = 22;

  // rows that a client of the resize test needs at its larger size
  function automatic int resize_rows(int slots, int reserve);
    int taken = (fxs_pkg::PREFETCH * slots + ROUND_SLOTS - 1) / ROUND_SLOTS + INSTANCES;
    return (RESIZE_SETPOINT + 2 + taken + reserve + 7) / 8;
  endfunction

  // resize with a grow and a shrink on every group and the largest packets
  // Each switch falls at a chosen distance from the resized client's regular credit.
  task automatic test_resize();
    bit selected[GROUPS];
    int counts[GROUP_CLIENTS];
    int aim[GROUPS] = '{24, 30, 14, 134};
    int wanted[GROUPS][2] = '{'{18, 22}, '{26, 30}, '{10, 14}, '{130, 100}};
    int third_offset[GROUPS] = '{24, 32, 40, 48};
    string line = "";
    int threshold = -1;
    plan_clear();
    largest_only = 1'b1;
    // These sizes keep the plan's region and setpoint rules for 2 to 4 instances. A grown client fits its
    // region with the reserve, and a grown client shrunk again keeps its setpoint above the reserve.
    base_slots = 3 * SLOTS / 40;
    grow_slots = SLOTS / 8 < 8 ? SLOTS / 8 : 8;
    while (resize_rows(base_slots + grow_slots, resize_reserve(grow_slots)) > RESIZE_ROWS) grow_slots--;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      counts[local_client] = candidate(local_client) ? base_slots : 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      identify(group);
      plan_spread(group, counts);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        if (candidate(local_client)) begin
          plan_rows[client] = RESIZE_ROWS;
          plan_setpoint[client] = RESIZE_SETPOINT;
          plan_proportional[client] = 2;
        end
      end
    end
    configure(selected);

    // enable each group when its boundaries fall near the wanted distance from its clients' credits
    enable_lead = 35;
    for (int group = 0; group < GROUPS; group++) begin
      while (regular_cycle[32 * group] < 0) @(posedge clk);
    end
    for (int group = 0; group < GROUPS; group++) begin
      longint credit = regular_cycle[32 * group];
      longint land = credit + aim[group] - enable_lead - plain_cycles;
      wait_cycles(modulo(land - cycle, VISIT_PERIOD));
      enable_group(group);
      while (first_overhead_cycle[group] < 0) @(posedge clk);
      enable_lead = first_overhead_cycle[group] - enable_cycle[group];
      note($sformatf("group %0d sends its first overhead block %0d cycles after its enable", group, enable_lead));
    end
    packets(1'b1);
    collisions = 0;
    merged_visits = 0;

    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int group_index = group;
        begin
          resize_group(group_index, wanted[group_index][0], wanted[group_index][1], third_offset[group_index]);
          threads_done++;
        end
      join_none
    end
    join_groups();

    foreach (phase_lines[index]) note(phase_lines[index]);
    for (int offset = 0; offset <= 1200; offset++) begin
      foreach (offset_value[index]) begin
        if (offset_value[index] == offset) begin
          line = {line, $sformatf(" %0d:%s", offset, offset_near[index] ? "N" : "F")};
          if (offset_near[index] && threshold < 0) threshold = offset;
          if (!offset_near[index] && threshold >= 0) begin
            fail($sformatf("rx_ca %0d cycles before a boundary missed it, an earlier one at %0d did not", offset,
                           threshold));
          end
          if (offset_near[index] && offset < SWITCH_REQUEST_LEAD / 2) begin
            fail($sformatf("rx_ca only %0d cycles before a boundary still took it", offset));
          end
          if (!offset_near[index] && offset > 3 * SWITCH_REQUEST_LEAD) begin
            fail($sformatf("rx_ca %0d cycles before a boundary did not take it", offset));
          end
        end
      end
    end
    note($sformatf("rx_ca before the boundary (N this one, F the next):%s", line));
    note($sformatf("%0d out-of-turn credits came 1 to %0d cycles after another credit on their port, %0d switches met a regular visit",
                   collisions, OUT_OF_TURN_SPACING, merged_visits));
    finish_traffic();
  endtask

  // credit of the silent client in round three by the phase of its resize
  function automatic void check_silent_credit(int group, longint at, int count, int bias, longint flip_cycle);
    int old_rate = resize_old_rate[group] / 16 + bias;
    int new_rate = resize_new_rate[group] / 16 + (switched_integrator(group) >>> pace_integral[resize_client_id[group]]);
    int reserve = resize_reserve_blocks[group];
    longint report_earliest = flip_cycle - READ_LEAD - OUTPUT_TO_PINS - 3;
    int expected_count = -1;
    string phase;
    if (at < resize_start_cycle[group]) begin
      expected_count = old_rate;
      phase = "before its resize";
    end else if (at > resize_start_cycle[group] + 2 * VISIT_PERIOD + CREDIT_LATENCY && at < report_earliest) begin
      expected_count = old_rate + reserve;
      phase = "held before its switch";
    end else if (at > flip_cycle + CREDIT_LATENCY && at < report_earliest + HOLD_VISITS * VISIT_PERIOD - 20) begin
      expected_count = new_rate + reserve;
      phase = "held after its switch";
    end else if (at > flip_cycle + (HOLD_VISITS + 1) * VISIT_PERIOD) begin
      expected_count = new_rate;
      phase = "released";
    end
    if (expected_count >= 0 && count != expected_count) begin
      fail($sformatf("credit %0d of client %0d at cycle %0d, %s, where %0d was due (rates %0d and %0d, reserve %0d, switch at %0d)",
                     count, resize_client_id[group], at, phase, expected_count, resize_old_rate[group],
                     resize_new_rate[group], reserve, flip_cycle));
    end
  endfunction

  // round three: a client without traffic grows, with its credits followed exactly through the hold
  // Its occupancy stays zero and S = 0 keeps its integrator still, so each credit is R / 16, the
  // integrator term and, while held, the reserve. The switch moves the integrator by the overhead
  // share of the change in rate. CA returns a chosen number of cycles before the boundary.
  task automatic silent_resize(input int group, input int offset);
    logic [5:0] target[MAX_SLOTS];
    logic [31:0] value;
    longint boundary;
    longint limit;
    longint quiet_cycle;
    int local_client = -1;
    int client;
    int bias;
    int checked = 0;
    bit clear;
    for (int index = 0; index < GROUP_CLIENTS; index++) begin
      if (candidate(index) && calendar_slots(group, index) == base_slots) local_client = index;
    end
    if (local_client < 0) begin
      fail($sformatf("group %0d has no client for a silent resize", group));
      return;
    end
    client = 32 * group + local_client;

    // the client's last packet leaves, then the switch sends it nothing
    packets_on[client] = 1'b0;
    limit = cycle + 6000;
    while ((source_inside[client] || expected[client].size() > 0) && cycle < limit) @(posedge clk);
    credit_ignored[client] = 1'b1;
    wait_cycles(4 * interval_blocks(1));
    do_write('{WRITE_PACE_RATE, address_pace_rate(client), 32'(16 * 20), group, client});
    do_write('{WRITE_PACE_SETPOINT, address_pace_setpoint(client), setpoint_value(0, 0, 15), group, client});
    quiet_cycle = cycle;
    reg_read(address_pace_state(client), value);
    bias = int'(signed'(value[15:0])) >>> 15;

    // CR leaves well before a boundary
    boundary = next_boundary_cycle[group];
    while (boundary - cycle < 700) boundary += multiframe_cycles(1);
    wait_until(boundary - 600);
    grow_target(group, local_client, target);
    auto_ack[group] = 1'b0;
    resize_start(group, local_client, target, RESIZE_START, 1'b1, 16 * 36, 9);
    wait_request_sent(group, 1'b1);
    boundary = due_boundary(group);
    clear = request_clear(group);
    acknowledge_at(group, boundary, offset);
    resize_finish(group, -1);
    if (clear) record_offset(group, offset, boundary);
    else note($sformatf("group %0d sent CR too near a boundary to time its acknowledge", group));
    wait_until(switch_cycle[group] + (HOLD_VISITS + 2) * VISIT_PERIOD);

    foreach (credit_log_cycle[client][index]) begin
      if (credit_log_cycle[client][index] > quiet_cycle + VISIT_PERIOD + CREDIT_LATENCY) begin
        check_silent_credit(group, credit_log_cycle[client][index], credit_log_count[client][index], bias,
                            switch_cycle[group]);
        checked++;
      end
    end
    if (checked < 8) fail($sformatf("only %0d credits of client %0d were checked in its silent resize", checked, client));

    // the sequencer's client now runs from the shadow, so a step of its setpoint settles there
    check_integrator(client, 10);
  endtask

  // three resizes of one group
  // In round one groups 0 and 1 grow with a far end that answers at once and groups 2 and 3 shrink.
  // Round two reverses them, with a loss of lock or a time-out on the way. In round three a client
  // without traffic grows.
  task automatic resize_group(input int group, input int first_wanted, input int second_wanted, input int third_offset);
    logic [5:0] target[MAX_SLOTS];
    logic [31:0] value;
    longint boundary;
    bit grow = group < 2;
    int local_client;

    // round one starts so that CR leaves well before a boundary
    boundary = next_boundary_cycle[group];
    if (boundary - cycle < 700) boundary += multiframe_cycles(1);
    wait_until(boundary - 600);
    echo_delay[group] = group < 2 ? 2 : 96;
    local_client = choose_client(group, grow, first_wanted);
    if (grow) grow_target(group, local_client, target);
    else shrink_target(group, local_client, target);
    resize_start(group, local_client, target, RESIZE_START, 1'b1);
    wait_request_sent(group, 1'b1);
    boundary = due_boundary(group);
    if (group == 0) load_while_lagging(group, boundary);
    resize_finish(group, request_clear(group) ? boundary : -1);

    // round two
    grow = !grow;
    local_client = choose_client(group, grow, second_wanted);
    if (grow) grow_target(group, local_client, target);
    else shrink_target(group, local_client, target);
    echo_delay[group] = 96;
    auto_ack[group] = group == 2;
    case (group)
      0: begin
        resize_start(group, local_client, target, RESIZE_START, 1'b1);
        wait_request_sent(group, 1'b1);
        boundary = due_boundary(group);
        acknowledge_at(group, boundary, 1200);
        forever begin
          resize_status(group, value);
          if (value[3:0] == 4'(STATE_REQUESTED)) break;
          if (cycle > boundary - 60) begin
            fail($sformatf("group %0d RESIZE_STATUS %h, no request after CA", group, value));
            break;
          end
        end
        far_lock[group] = 1'b0;
        far_cr[group] = 1'b1;
        resize_status(group, value);
        if (value[STATUS_RX_LOCK]) fail($sformatf("group %0d RESIZE_STATUS %h shows lock while rx_lock is low", group, value));
        resize_finish(group, boundary);
        record_offset(group, 1200, boundary);
        far_lock[group] = 1'b1;
      end
      1: begin
        resize_start(group, local_client, target, RESIZE_START, 1'b1);
        wait_request_sent(group, 1'b0);
        @(negedge clk);
        far_lock[group] = 1'b0;
        @(negedge clk);
        far_lock[group] = 1'b1;
        resize_abort(group, STATUS_ABORT_LOCK, "a lock loss of one cycle");
        resize_retry(group, RESIZE_START | RESIZE_LOAD);
        wait_request_sent(group, 1'b1);
        boundary = due_boundary(group);
        acknowledge_at(group, boundary, 60);
        resize_finish(group, -1);
        record_offset(group, 60, boundary);
      end
      2: begin
        far_ccc[group] = 1'b1;
        reg_write(address_resize_timeout(group), 32'd0);
        resize_start(group, local_client, target, RESIZE_START, 1'b0);
        resize_abort(group, STATUS_ABORT_TIMEOUT, "a time-out of 0");
        reg_write(address_resize_timeout(group), 32'd2);
        echo_delay[group] = 700;
        resize_retry(group, RESIZE_START);
        resize_abort(group, STATUS_ABORT_TIMEOUT, "a time-out shorter than the far end's answer");
        resize_status(group, value);
        if (!value[STATUS_RX_CCC] || !value[STATUS_RX_LOCK]) begin
          fail($sformatf("group %0d RESIZE_STATUS %h does not show rx_ccc and rx_lock high", group, value));
        end
        reg_write(address_resize_timeout(group), 32'h0000_ffff);
        resize_retry(group, RESIZE_START);
        wait_request_sent(group, 1'b1);
        resize_finish(group, -1);
      end
      default: begin
        resize_start(group, local_client, target, RESIZE_START, 1'b1);
        far_lock[group] = 1'b0;
        wait_cycles(100);
        resize_status(group, value);
        if (value[STATUS_RX_LOCK]) fail($sformatf("group %0d RESIZE_STATUS %h shows lock while rx_lock is low", group, value));
        far_lock[group] = 1'b1;
        resize_abort(group, STATUS_ABORT_LOCK, "a lock loss during the copy");
        resize_retry(group, RESIZE_START);
        wait_request_sent(group, 1'b1);
        boundary = due_boundary(group);
        acknowledge_at(group, boundary, 16);
        resize_finish(group, -1);
        record_offset(group, 16, boundary);
      end
    endcase

    silent_resize(group, third_offset);
  endtask

  // clk-domain reset: lanes before the third edge after release are ignored, lanes at it are taken,
  // and an access starts in the first pclk cycle after it
  task automatic release_rst_n(input int group);
    logic [31:0] data;
    bit error;
    bit abandoned;
    int other = 32 * ((group + 1) % GROUPS) + 3;
    @(negedge clk);
    for (int edge_index = 1; edge_index <= RELEASE_EDGES; edge_index++) begin
      for (int lane = 0; lane < 3; lane++) begin
        injections.push_back('{cycle + edge_index, 4 * group + lane, 32 * group + 7, IDLE_BLOCK, 1'b0});
      end
      injections.push_back('{cycle + edge_index, 4 * group + 3, other, IDLE_BLOCK, 1'b0});
    end
    @(posedge clk);
    #(period_ns * 0.1ns);
    rst_n = 1'b1;
    expected_drop_inactive[group] = 3;
    expected_drop_group[group] = 1;
    repeat (RELEASE_EDGES) @(posedge clk);
    apb_access(1'b0, ADDRESS_ID, '0, data, error, abandoned, 1'b1);
    if (error || data != ID_VALUE) begin
      fail($sformatf("first access after rst_n reads %h with pslverr %0d", data, error));
    end

    // the same drops well after the reset
    wait_cycles(50);
    @(negedge clk);
    injections.push_back('{cycle + 1, 4 * group + 1, 32 * group + 7, IDLE_BLOCK, 1'b0});
    injections.push_back('{cycle + 1, 4 * group + 2, other, IDLE_BLOCK, 1'b0});
    expected_drop_inactive[group]++;
    expected_drop_group[group]++;
    wait_cycles(20);
  endtask

  task automatic assert_rst_n();
    #(random_range(1, 600) * 1ps);
    rst_n = 1'b0;
    clear_clk_domain();
    visit_known = 1'b0;
  endtask

  task automatic pulse_rst_n();
    assert_rst_n();
    wait_cycles(8);
    @(posedge clk);
    #(period_ns * 0.1ns);
    rst_n = 1'b1;
    repeat (RELEASE_EDGES + 1) @(posedge pclk);
  endtask

  task automatic plan_reset_group(input int group);
    plan_clear();
    plan_reset_clients(group);
  endtask

  task automatic plan_reset_clients(input int group);
    int counts[GROUP_CLIENTS];
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    for (int index = 0; index < 4; index++) begin
      int client = 32 * group + 10 * index;
      counts[client_local(client)] = SLOTS / 20;
      plan_rows[client] = 4;
      plan_setpoint[client] = 12;
    end
    counts[SILENT_CLIENT] = 1;
    plan_rows[32 * group + SILENT_CLIENT] = 1;
    plan_pace[32 * group + SILENT_CLIENT] = 1'b0;
    plan_spread(group, counts);
  endtask

  task automatic check_reset_values(input int group);
    reg_check(address_group(group, OFFSET_GROUP_CTRL), 32'h0, "GROUP_CTRL");
    reg_check(address_group(group, OFFSET_OH_INTERVAL), 32'd1023, "OH_INTERVAL");
    for (int index = 0; index < INSTANCES; index++) begin
      reg_check(address_phy_number(group, index), 32'(index + 1), "PHY_NUMBER");
    end
    reg_check(address_client_marks(group, 0), marks_value(0, 1023), "CLIENT_MARKS");
    reg_check(address_client_region(group, 0), 32'h0, "CLIENT_REGION");
    reg_check(address_target(group, slot_of(0, 0, INSTANCES)), 32'h0, "TARGET");
    reg_check(address_resize_timeout(group), 32'h0000_ffff, "RESIZE_TIMEOUT");
    reg_check(address_resize_status(group), 32'h0000_0800, "RESIZE_STATUS");
    reg_check(address_pace_state(32 * group), 32'h0, "PACE_STATE");
    reg_check(address_pace_rate(32 * group), 32'h0, "PACE_RATE");
    for (int index = 0; index < COUNTERS; index++) begin
      int expected_value = index == 0 ? expected_drop_group[group] : index == 1 ? expected_drop_inactive[group] : 0;
      reg_check(address_counter(group, index), 32'(expected_value), counter_name(index));
    end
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
      if (!error || data != 0) fail($sformatf("read of unmapped %h returns %h with pslverr %0d", unmapped[index], data, error));
      apb_access(1'b1, unmapped[index], 32'hffff_ffff, data, error, abandoned);
      if (!error) fail($sformatf("write to unmapped %h completes without pslverr", unmapped[index]));
    end
    apb_access(1'b0, address_group(group, OFFSET_GROUP_NUMBER) + 16'h2, '0, data, error, abandoned);
    if (!error) fail("read of an address with bits 1:0 set completes without pslverr");
    apb_access(1'b1, address_group(group, OFFSET_GROUP_NUMBER) + 16'h1, 32'h1, data, error, abandoned);
    if (!error) fail("write to an address with bits 1:0 set completes without pslverr");
    apb_access(1'b1, ADDRESS_ID, 32'h0, data, error, abandoned);
    if (error) fail("write to the read-only ID returns pslverr");
    reg_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_access(1'b1, address_group(group, OFFSET_GROUP_STATUS), 32'h3, data, error, abandoned);
    if (error) fail("write to the read-only GROUP_STATUS returns pslverr");
    reg_check(address_group(group, OFFSET_GROUP_STATUS), 32'h0, "GROUP_STATUS after a write");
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
    reg_check(address_occupancy(group, 9), 32'h0, "OCCUPANCY");
    reg_write(address_counter(group, 0), 32'h1);
    reg_check(address_counter(group, 0), 32'h0, "DROP_GROUP after a write");
  endtask

  // every region and target entry of a disabled group from reset, read back and returned to zero
  // Bases c and then 2c keep the regions apart, give every client a base with bit 5 low and rows that
  // differ between clients c and c ^ 2.
  function automatic logic [31:0] table_region(int pattern, int local_client);
    if (pattern == 0) return region_value(1'b0, 1, local_client);
    return region_value(1'b0, 1 + (local_client >> 1) % 2, 2 * local_client);
  endfunction

  task automatic check_tables(input int group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      reg_check(address_client_region(group, local_client), 32'h0, "CLIENT_REGION after reset");
    end
    for (int slot = 0; slot < SLOTS; slot++) reg_check(address_target(group, slot), 32'h0, "TARGET after reset");

    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        reg_write(address_client_region(group, local_client), table_region(pattern, local_client));
      end
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        reg_check(address_client_region(group, local_client), table_region(pattern, local_client), "CLIENT_REGION");
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      reg_write(address_target(group, slot), target_value(slot % 3 != 0, (7 * slot + group) % GROUP_CLIENTS));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      reg_check(address_target(group, slot), target_value(slot % 3 != 0, (7 * slot + group) % GROUP_CLIENTS), "TARGET");
    end

    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      reg_write(address_client_region(group, local_client), 32'h0);
    end
    for (int slot = 0; slot < SLOTS; slot++) reg_write(address_target(group, slot), 32'h0);
  endtask

  // every counter that traffic can reach is made to count, then each is read, cleared and read again
  // The silent client gets a packet that underruns, an idle below its low mark, more idles than its
  // one-row region holds and, while those wait, an idle above its high mark.
  task automatic check_counter_clear(input int group);
    logic [31:0] value[COUNTERS];
    int other = 32 * ((group + 1) % GROUPS) + 3;
    int silent = 32 * group + SILENT_CLIENT;
    @(negedge clk);
    for (int index = 0; index < 3; index++) begin
      injections.push_back('{cycle + 1 + 4 * index, 4 * group + 1, 32 * group + 7, IDLE_BLOCK, 1'b0});
      injections.push_back('{cycle + 1 + 4 * index, 4 * group + 2, other, IDLE_BLOCK, 1'b0});
    end
    expected_drop_inactive[group] += 3;
    expected_drop_group[group] += 3;

    underrun_allowed[silent] = 1'b1;
    injections.push_back('{cycle + 20, 4 * group + 3, silent, own_control(silent, 0, TYPE_START), 1'b1});
    wait_cycles(5 * interval_blocks(oh_interval[group]));
    @(negedge clk);
    injections.push_back('{cycle + 1, 4 * group + 3, silent, own_control(silent, 1, terminate_type(0)), 1'b1});
    wait_cycles(2);
    for (longint limit = cycle + 400; expected[silent].size() > 0 && cycle < limit; ) @(posedge clk);
    underrun_allowed[silent] = 1'b0;
    reg_write(address_client_marks(group, SILENT_CLIENT), marks_value(1023, 1023));
    @(negedge clk);
    injections.push_back('{cycle + 1, 4 * group + 3, silent, IDLE_BLOCK, 1'b0});
    wait_cycles(8);
    reg_write(address_client_marks(group, SILENT_CLIENT), marks_value(0, 1023));
    @(negedge clk);
    for (int index = 0; index < 12; index++) begin
      injections.push_back('{cycle + 1 + index / 2, 4 * group + 2 + index % 2, silent, IDLE_BLOCK, 1'b0});
    end
    reg_write(address_client_marks(group, SILENT_CLIENT), marks_value(0, 0));
    @(negedge clk);
    injections.push_back('{cycle + 1, 4 * group + 3, silent, IDLE_BLOCK, 1'b0});
    wait_cycles(8);
    reg_write(address_client_marks(group, SILENT_CLIENT), marks_value(0, 1023));
    wait_cycles(10 * interval_blocks(oh_interval[group]));

    for (int index = 0; index < COUNTERS; index++) reg_read(address_counter(group, index), value[index]);
    if (value[0] != 32'(expected_drop_group[group]) || value[1] != 32'(expected_drop_inactive[group])
        || value[3] != 32'(underruns_seen[group]) || value[2] == 0 || value[4] == 0 || value[5] == 0
        || value[6] != 0 || value[7] != 0 || underruns_seen[group] == 0) begin
      fail($sformatf("group %0d counters read %0d %0d %0d %0d %0d %0d %0d %0d, with %0d and %0d drops and %0d underruns seen",
                     group, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                     expected_drop_group[group], expected_drop_inactive[group], underruns_seen[group]));
    end

    // a write clears its own counter alone
    for (int index = 0; index < COUNTERS; index++) begin
      reg_check(address_counter(group, index), value[index], $sformatf("%s before its own clear", counter_name(index)));
      reg_write(address_counter(group, index), 32'h0);
      reg_check(address_counter(group, index), 32'h0, $sformatf("%s after a write", counter_name(index)));
    end
    expected_drop_inactive[group] = 0;
    expected_drop_group[group] = 0;
    underruns_seen[group] = 0;
  endtask

  // a context whose client never holds a block sees e = S at every visit, so its integrator grows by S
  // per visit. The largest shifts keep its credits at zero, so the switch sends the inactive client nothing.
  task automatic check_integrator(input int client, input int setpoint);
    logic [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    longint last_end;
    int last_integral;
    do_write('{WRITE_PACE_SETPOINT, address_pace_setpoint(client), setpoint_value(setpoint, 15, 15), client / 32, client});
    for (int index = 0; index < 4; index++) begin
      reg_read_timed(address_pace_state(client), value, begin_cycle, end_cycle);
      if (index > 0) begin
        int visits = int'((end_cycle - last_end + VISIT_PERIOD / 2) / VISIT_PERIOD);
        if (int'(signed'(value[15:0])) != last_integral + visits * setpoint) begin
          fail($sformatf("PACE_STATE of client %0d reads integrator %0d after %0d visits from %0d with setpoint %0d",
                         client, signed'(value[15:0]), visits, last_integral, setpoint));
        end
      end
      last_integral = int'(signed'(value[15:0]));
      last_end = end_cycle;
    end
  endtask

  // clients of the high mark test, at the bits of the mark that differ between them
  localparam int HIGH_MARK = 5;
  int high_marked[2] = '{15, 30};

  // a packet that ends at the high mark, then idles on either side of it and a start block whose payload
  // is all zero, sent to the disabled group and read back as occupancy and deletions
  // Steps are 10 cycles apart, because the occupancy that an idle meets may lack the client's blocks of
  // the previous 5 cycles.
  task automatic high_mark_edge(input int group);
    longint at;
    reg_write(address_counter(group, 4), 32'h0);
    @(negedge clk);
    at = cycle + 1;
    foreach (high_marked[index]) begin
      int client = 32 * group + high_marked[index];
      longint first = at + 2 * index;
      for (int number = 0; number < 4; number++) begin
        injections.push_back('{first, 4 * group + number, client,
                               number == 0 ? own_control(client, number, TYPE_START) : own_data(client, number), 1'b1});
      end
      injections.push_back('{first + 1, 4 * group, client, own_control(client, 4, terminate_type(2)), 1'b1});

      // at the mark an idle stays, above it the next one goes
      injections.push_back('{first + 10, 4 * group + 2 * index, client, IDLE_BLOCK, 1'b1});
      injections.push_back('{first + 20, 4 * group + 2 * index, client, IDLE_BLOCK, 1'b0});

      // a start block with an empty payload is no idle, above the mark too
      injections.push_back('{first + 30, 4 * group + 1, client, {56'd0, TYPE_START, SYNC_CONTROL}, 1'b1});
      injections.push_back('{first + 31, 4 * group + 2, client, own_data(client, 6), 1'b1});
      injections.push_back('{first + 31, 4 * group + 3, client, own_control(client, 7, terminate_type(5)), 1'b1});
      injections.push_back('{first + 40, 4 * group + 2 * index, client, IDLE_BLOCK, 1'b0});
    end
    wait_until(at + 60);

    reg_check(address_counter(group, 4), 32'(2 * $size(high_marked)), "IDLE_DELETED at the high mark");
    foreach (high_marked[index]) begin
      reg_check(address_occupancy(group, high_marked[index]), 32'd9, $sformatf("OCCUPANCY of client %0d at the high mark",
                                                                                32 * group + high_marked[index]));
    end
  endtask

  // idles repeated below the low mark and deleted above the high mark, and a context at zero rate
  // and setpoint that gets credits once it has a rate
  task automatic idle_marks(input int group);
    bit selected[GROUPS];
    int counts[GROUP_CLIENTS];
    int marked[4] = '{0, 9, 18, 27};
    int deleter = 32 * group + 13;
    int zero = 32 * group + 22;
    longint repeated_sent = 0;
    longint deleter_sent;
    logic [31:0] value;
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    foreach (marked[index]) begin
      int client = 32 * group + marked[index];
      marked[index] = client;
      counts[client_local(client)] = SLOTS / 40;
      plan_rows[client] = 8;
      plan_setpoint[client] = 16;
      plan_low[client] = 1023;
    end
    counts[client_local(deleter)] = 3 * SLOTS / 20;
    plan_rows[deleter] = 8;
    plan_setpoint[deleter] = 40;
    plan_high[deleter] = 12;
    counts[client_local(zero)] = SLOTS / 20;
    plan_rows[zero] = 8;
    plan_pace[zero] = 1'b0;
    plan_spread(group, counts);
    foreach (high_marked[index]) begin
      int client = 32 * group + high_marked[index];
      int slot = 0;
      while (plan_slots[group][slot] >= 0) slot++;
      plan_slots[group][slot] = high_marked[index];
      plan_rows[client] = 2;
      plan_high[client] = HIGH_MARK;
      plan_pace[client] = 1'b0;
    end
    configure(selected);
    pace_writes.push_back('{WRITE_PACE_SETPOINT, address_pace_setpoint(zero), setpoint_value(0, 3, 3), group, zero});
    run_writes();
    credit_ignored[zero] = 1'b1;
    high_mark_edge(group);
    enable_groups(selected);

    // idles alone from the marked clients, four of them in one cycle now and then
    packets(1'b1);
    packets_on[zero] = 1'b0;
    foreach (marked[index]) begin
      packets_on[marked[index]] = 1'b0;
      idle_align_clients.push_back(marked[index]);
    end
    wait_cycles(1500);
    idle_align_clients.delete();

    // every idle between the packets of a client far above its high mark is deleted
    packets(1'b1);
    packets_on[zero] = 1'b0;
    reg_write(address_counter(group, 4), 32'h0);
    deleter_sent = idles_sent[deleter];
    wait_cycles(1000);
    reg_read(address_counter(group, 4), value);
    deleter_sent = idles_sent[deleter] - deleter_sent;
    if (value + 4 < 32'(deleter_sent) || value > 32'(deleter_sent + 4)) begin
      fail($sformatf("IDLE_DELETED counts %0d while client %0d sent %0d idles far above its high mark", value,
                     deleter, deleter_sent));
    end
    finish_traffic();

    // stop the marked clients and let their FIFOs run out
    foreach (marked[index]) credit_ignored[marked[index]] = 1'b1;
    credit_ignored[deleter] = 1'b1;
    for (longint limit = cycle + 2000; cycle < limit; ) begin
      bit drained = 1'b1;
      foreach (marked[index]) drained &= idles_received[marked[index]] >= 2 * idles_sent[marked[index]];
      if (drained) break;
      wait_cycles(50);
    end
    foreach (marked[index]) begin
      int client = marked[index];
      repeated_sent += idles_sent[client];
      if (idles_received[client] < 2 * idles_sent[client]) begin
        fail($sformatf("client %0d received %0d idles for %0d sent below its low mark", client,
                       idles_received[client], idles_sent[client]));
      end
    end
    reg_read(address_counter(group, 5), value);
    if (value != 32'(repeated_sent)) fail($sformatf("IDLE_REPEATED is %0d, %0d idles arrived below the low mark", value, repeated_sent));
    note($sformatf("%0d cycles with four repeated idles, %0d idles repeated, %0d deleted", idle_align_events,
                   repeated_sent, deleter_sent));
    if (idle_align_events < 10) fail($sformatf("only %0d cycles carried four idles of the marked clients", idle_align_events));

    // the zero context
    reg_read(address_pace_state(zero), value);
    if (!value[17]) fail($sformatf("PACE_STATE of client %0d reads %h, not configured", zero, value));
    reg_check(address_pace_credit(zero), 32'h0, "PACE_CREDIT of a context at zero");
    credit_log_cycle[zero].delete();
    pace_writes.push_back('{WRITE_PACE_RATE, address_pace_rate(zero), 32'h100, group, zero});
    run_writes();
    wait_cycles(VISIT_PERIOD + CREDIT_LATENCY + 8);
    if (credit_log_cycle[zero].size() == 0) fail($sformatf("client %0d gets no credit after its rate was written", zero));
    reg_read(address_pace_credit(zero), value);
    if (value[11:0] == 0) fail($sformatf("PACE_CREDIT of client %0d reads %h after credits began", zero, value));
  endtask

  // a packet, three idles below the low mark and a second packet of every client in one burst
  // The one-row region holds the whole burst, so no idle of an empty FIFO comes between the packets and
  // each marked idle must arrive exactly twice. The idle on the first lane of the burst's second cycle
  // takes the packet state that the cycle before left. Clients go in four passes by (local client / 2)
  // mod 4, so that the slots just before a client's slot on its instance carry silent clients and a
  // second idle can only come from the client's own marked one.
  task automatic repeat_burst();
    longint gaps_before = gaps_checked;
    longint limit;
    bit busy;
    logic [31:0] value;
    for (int group = 0; group < GROUPS; group++) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        reg_write(address_client_marks(group, local_client), marks_value(1023, 1023));
        idle_double[client] = 1'b1;
        gap_exact[client] = 1'b1;
        gap_doubled[client] = 0;
        gap_doubled_log[client].delete();
      end
    end

    for (int pass = 0; pass < 4; pass++) begin
      int order = 0;
      @(negedge clk);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        if ((local_client / 2) % 4 == pass) begin
          for (int group = 0; group < GROUPS; group++) begin
            int client = 32 * group + local_client;
            longint first = cycle + 1 + 2 * order;
            block_t burst[8];
            burst[0] = own_control(client, 0, TYPE_START);
            burst[1] = own_control(client, 1, terminate_type(0));
            burst[2] = IDLE_BLOCK;
            burst[3] = IDLE_BLOCK;
            burst[4] = IDLE_BLOCK;
            burst[5] = own_control(client, 2, TYPE_START);
            burst[6] = own_data(client, 3);
            burst[7] = own_control(client, 4, terminate_type(5));
            foreach (burst[index]) begin
              injections.push_back('{first + index / 4, 4 * group + index % 4, client, burst[index], 1'b1});
            end
          end
          order++;
        end
      end

      limit = cycle + 2000;
      do begin
        wait_cycles(16);
        busy = 1'b0;
        for (int client = 0; client < ALL_CLIENTS; client++) busy |= expected[client].size() > 0;
      end while (busy && cycle < limit);
      if (busy) fail($sformatf("the blocks of repeat burst pass %0d did not all arrive", pass));
    end

    if (gaps_checked - gaps_before != ALL_CLIENTS) begin
      fail($sformatf("%0d of %0d bursts were checked for repeated idles", gaps_checked - gaps_before, ALL_CLIENTS));
    end
    for (int group = 0; group < GROUPS; group++) begin
      reg_read(address_counter(group, 5), value);
      if (value != 32'(3 * GROUP_CLIENTS)) begin
        fail($sformatf("IDLE_REPEATED of group %0d is %0d after %0d marked idles", group, value, 3 * GROUP_CLIENTS));
      end
    end
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      idle_double[client] = 1'b0;
      gap_exact[client] = 1'b0;
    end
  endtask

  // five slots of one instance in a row and three of the other beside them read one bank in every round
  // Each client has two slots per round, so its block position grows by two a round. Clients 0, 8, 16
  // and 24 take their first block of the round there and clients 7, 15, 23 and 31 their second, so
  // these eight blocks of round r lie in bank 2r mod 8. The run lies in the second half of the round,
  // clear of the overhead block. The FIFOs are filled while the group is disabled, so that every round
  // from the first is aligned, and five clients on the next slots of the crowded instance read while the
  // bank is busy. A stall of two cycles on the other instance's stream, once it has locked, leaves the
  // two queues two slots apart for the rest of the run while their reads still meet on one bank; a
  // longer stall would move the meeting reads into different rounds. A shift is added to every client,
  // so an odd one puts the run on the odd banks. With rounds the packets go on for that many rounds.
  task automatic read_pileup(input int group, input int crowded = 1, input bit stall = 1'b0, input int shift = 0,
                             input int rounds = 0);
    bit selected[GROUPS];
    int fills[GROUP_CLIENTS];
    int other = 1 - crowded;
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) fills[local_client] = 0;
    for (int index = 0; index < 4; index++) begin
      int first = (8 * index + shift) % GROUP_CLIENTS;
      int second = (8 * index + 7 + shift) % GROUP_CLIENTS;
      plan_slots[group][slot_of(10 + index, crowded, INSTANCES)] = first;
      plan_slots[group][slot_of(15 + index, other, INSTANCES)] = first;
      plan_slots[group][slot_of(index, other, INSTANCES)] = second;
      plan_slots[group][index == 0 ? slot_of(14, crowded, INSTANCES) : slot_of(9 + index, other, INSTANCES)] = second;
      fills[first] = 46;
      fills[second] = 46;
    end
    for (int index = 0; index < 5; index++) begin
      plan_slots[group][slot_of(15 + index, crowded, INSTANCES)] = 1 + index + shift;
      fills[1 + index + shift] = 14;
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      plan_rows[client] = fills[local_client] > 0 ? fills[local_client] / 8 + 1 : 0;
      plan_pace[client] = 1'b0;
    end
    configure(selected);
    pileup_traffic(group, fills, stall ? 4 * group + other : -1, rounds);
  endtask

  // a read of instance 0 waits behind a backlog of both instances while three more entries arrive
  // The clients are those of read_pileup, with two slots per round each. Clients 0, 8 and 16 on
  // instance 0 and the second blocks of 7, 15 and 23 on instance 1 read bank 2r mod 8 in round
  // cycles 10 to 12, client 24 reads it on instance 0 in cycle 13 and the second block of 31 in
  // cycle 16. The bank serves the oldest read first and instance 0 on a tie, so the read of cycle
  // 13 still waits when the read of cycle 16 joins its list, three places on. A round moves the
  // bank by two and the list place by 20 mod 23, so 92 rounds meet every list place of each even
  // bank, or of each odd one with shift 1.
  task automatic read_backlog(input int group, input int shift, input int rounds);
    bit selected[GROUPS];
    int fills[GROUP_CLIENTS];
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) fills[local_client] = 0;
    for (int index = 0; index < 4; index++) begin
      int first = (8 * index + shift) % GROUP_CLIENTS;
      int second = (8 * index + 7 + shift) % GROUP_CLIENTS;
      plan_slots[group][slot_of(10 + index, 0, INSTANCES)] = first;
      plan_slots[group][slot_of(15 + index, 1, INSTANCES)] = first;
      plan_slots[group][slot_of(index, 1, INSTANCES)] = second;
      plan_slots[group][index == 3 ? slot_of(16, 0, INSTANCES) : slot_of(10 + index, 1, INSTANCES)] = second;
      fills[first] = 46;
      fills[second] = 46;
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      plan_rows[client] = fills[local_client] > 0 ? fills[local_client] / 8 + 1 : 0;
      plan_pace[client] = 1'b0;
    end
    configure(selected);
    pileup_traffic(group, fills, -1, rounds);
  endtask

  // packets of a pileup, written before the enable so that every round is aligned
  task automatic pileup_traffic(input int group, input int fills[GROUP_CLIENTS], input int stall_stream,
                                input int rounds);
    longint at;
    longint limit;
    bit busy;

    // one packet per client, four blocks a cycle
    @(negedge clk);
    at = cycle + 1;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      for (int index = 0; index < fills[local_client]; index++) begin
        block_t block = own_data(client, index);
        if (index == 0) block = own_control(client, index, TYPE_START);
        if (index == fills[local_client] - 1 && rounds == 0) block = own_control(client, index, terminate_type(3));
        injections.push_back('{at + index / 4, 4 * group + index % 4, client, block, 1'b1});
      end
      at += (fills[local_client] + 3) / 4;
    end
    wait_until(at + 20);

    enable_group(group);
    if (stall_stream >= 0) begin
      for (longint locked_limit = cycle + 200; !stream_locked[stall_stream] && cycle < locked_limit; ) @(posedge clk);
      if (!stall_before(stall_stream, stream_elements[stall_stream] + 8, 2)) begin
        fail($sformatf("stream %0d could not be stalled", stall_stream));
      end
    end
    if (rounds > 0) top_up(group, fills, rounds);
    limit = cycle + 3000;
    do begin
      wait_cycles(16);
      busy = 1'b0;
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        busy |= expected[32 * group + local_client].size() > 0;
      end
    end while (busy && cycle < limit);
    if (busy) fail($sformatf("group %0d did not send the blocks filled before its enable", group));
  endtask

  // the pileup's packets go on, with each region kept near full
  task automatic top_up(input int group, input int fills[GROUP_CLIENTS], input int rounds);
    int sent[GROUP_CLIENTS] = fills;
    int lane;
    longint stop = cycle + rounds * (ROUND_SLOTS + 1);
    while (cycle < stop) begin
      lane = 0;
      @(negedge clk);
      while (injections.size() > 0 && injections[0].at_cycle < cycle) void'(injections.pop_front());
      for (int local_client = 0; local_client < GROUP_CLIENTS && lane < 4; local_client++) begin
        int client = 32 * group + local_client;
        if (fills[local_client] > 0 && expected[client].size() < 8 * plan_rows[client] - 12) begin
          injections.push_back('{cycle + 1, 4 * group + lane, client, own_data(client, sent[local_client]), 1'b1});
          sent[local_client]++;
          lane++;
        end
      end
    end

    // one terminate each, after the last data on the lanes
    @(negedge clk);
    lane = 0;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (fills[local_client] > 0) begin
        if (lane == 4) begin
          @(negedge clk);
          lane = 0;
        end
        injections.push_back('{cycle + 1, 4 * group + lane, client,
                               own_control(client, sent[local_client], terminate_type(3)), 1'b1});
        lane++;
      end
    end
  endtask

  // takes of one-row regions from the first round after an enable
  // Client 3 has both slots of round cycles 0 to 2 and the slot of instance 1 in cycle 3, so that the
  // decision of cycle 3 reads the seventh place of its row while six takes ahead of it are still in
  // flight; its packet of eight blocks is written before the enable. Client 17 has the slots of
  // instance 0 in round cycles 3 to 19 and a stream of short packets, so that its take pointer goes
  // round its row again and again.
  task automatic one_row_takes(input int group);
    bit selected[GROUPS];
    int paired = 32 * group + 3;
    int single = 32 * group + 17;
    longint at;
    longint limit;
    bit busy;
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int position = 0; position < 3; position++) begin
      for (int index = 0; index < INSTANCES; index++) plan_slots[group][slot_of(position, index, INSTANCES)] = 3;
    end
    plan_slots[group][slot_of(3, 1, INSTANCES)] = 3;
    for (int position = 3; position < ROUND_SLOTS; position++) plan_slots[group][slot_of(position, 0, INSTANCES)] = 17;
    plan_rows[paired] = 1;
    plan_rows[single] = 1;
    plan_pace[paired] = 1'b0;
    plan_pace[single] = 1'b0;
    configure(selected);

    @(negedge clk);
    at = cycle + 1;
    for (int number = 0; number < 8; number++) begin
      block_t block = own_data(paired, number);
      if (number == 0) block = own_control(paired, number, TYPE_START);
      if (number == 7) block = own_control(paired, number, terminate_type(1));
      injections.push_back('{at + number / 4, 4 * group + number % 4, paired, block, 1'b1});
    end
    wait_until(at + 10);
    enable_group(group);

    // A place is free again only once its block has been read, some 30 cycles after its take and longer
    // before the streams start, so the short packets begin late and leave 14 cycles between them.
    wait_cycles(200);
    for (int number = 0; number < 80; number += 2) begin
      @(negedge clk);
      injections.push_back('{cycle + 1, 4 * group, single, own_control(single, number, TYPE_START), 1'b1});
      injections.push_back('{cycle + 1, 4 * group + 1, single, own_control(single, number + 1, terminate_type(4)), 1'b1});
      wait_cycles(13);
    end

    limit = cycle + 600;
    do begin
      wait_cycles(16);
      busy = expected[paired].size() > 0 || expected[single].size() > 0;
    end while (busy && cycle < limit);
    if (busy) fail($sformatf("group %0d did not send the blocks of its one-row clients", group));
  endtask

  // blocks accepted just before rst_n never leave after it
  // Every client of every group gets a one-row region and blocks at positions 0 and 1, both on lane
  // client / 8, so that each lane of a group writes each bank twice. After the reset the same regions
  // are written again and every slot of the still empty clients must carry an idle block.
  task automatic queued_at_reset();
    bit selected[GROUPS];
    logic [31:0] value;
    longint checked;
    plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      identify(group);
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        plan_rows[32 * group + local_client] = 1;
        plan_pace[32 * group + local_client] = 1'b0;
        if (local_client < SLOTS) plan_slots[group][local_client] = local_client;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        reg_write(address_client_region(group, local_client), region_value(1'b1, 1, local_client));
      end
    end
    @(negedge clk);
    for (int group = 0; group < GROUPS; group++) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        int client = 32 * group + local_client;
        for (int position = 0; position < 2; position++) begin
          injections.push_back('{cycle + 1 + 2 * (local_client % 8) + position, 4 * group + local_client / 8, client,
                                 own_data(client, position), 1'b0});
        end
      end
    end
    wait_cycles(24);
    pulse_rst_n();

    configure(selected);
    enable_groups(selected);
    checked = slots_checked;
    wait_cycles(8 * interval_blocks(1));
    for (int group = 0; group < GROUPS; group++) begin
      reg_check(address_occupancy(group, 5), 32'h0, "OCCUPANCY after a reset");
    end
    if (slots_checked - checked < 4 * SLOTS) fail($sformatf("only %0d slots checked after the reset", slots_checked - checked));
    repeat_burst();
    pulse_rst_n();
  endtask

  // a pileup's bank comes back every four rounds with the list place moved by 80 mod 23, so 92 rounds
  // meet every place of its four banks
  localparam int PILEUP_ROUNDS = 96;

  task automatic test_reset_clk();
    bit selected[GROUPS];
    int group = 0;
    logic [31:0] data;
    bit error;
    bit abandoned;
    realtime asserted_at;
    realtime ended_at;
    bit ended_before;
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;

    // rst_n alone in mid-traffic
    plan_reset_group(group);
    configure(selected);
    enable_groups(selected);
    packets(1'b1);
    wait_cycles(1200);
    assert_rst_n();
    wait_cycles(20);
    release_rst_n(group);
    check_reset_values(group);
    queued_at_reset();
    read_pileup(1);

    // rst_n alone in mid-access, with traffic again
    plan_reset_group(group);
    configure(selected);
    enable_groups(selected);
    packets(1'b1);
    wait_cycles(1000);
    ended_before = 1'b0;
    fork
      begin
        apb_access(1'b0, address_pace_state(32 * group + 20), '0, data, error, abandoned);
        ended_at = $realtime;
      end
      begin
        while (!(apb_psel && apb_penable)) @(posedge pclk);
        #(random_range(1, 40) * pclk_ns * 0.1ns);
        ended_before = !apb_psel;
        asserted_at = $realtime;
        assert_rst_n();
      end
    join
    if (ended_before) begin
      fail("the access ended before rst_n was asserted, so the case was not reached");
    end else begin
      if (!error || data != 0) fail($sformatf("access cut by rst_n returns %h with pslverr %0d", data, error));
      if (ended_at - asserted_at > 6 * pclk_ns * 1ns + 6 * period_ns * 1ns) begin
        fail($sformatf("access cut by rst_n ends %0t after the reset", ended_at - asserted_at));
      end
      note($sformatf("access cut by rst_n ended %0.1f ns after the reset", (ended_at - asserted_at) / 1ns));
    end

    // an access that starts in reset
    apb_access(1'b1, address_group(group, OFFSET_GROUP_NUMBER), 32'h12345, data, error, abandoned);
    if (!error || data != 0) fail($sformatf("access during rst_n returns %h with pslverr %0d", data, error));
    wait_cycles(20);
    release_rst_n(group);
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'h0, "GROUP_NUMBER written during reset");
    check_register_map(3);
    for (int index = 0; index < GROUPS; index++) check_tables(index);

    // traffic restarts after reconfiguration
    idle_marks(group);

    // take corners of the scheduler, each from a reset
    pulse_rst_n();
    one_row_takes(group);
    pulse_rst_n();
    read_pileup(group, 0, 1'b1);

    // Group 1's instance 0 builds few read lists elsewhere, since the lower instance wins ties at
    // a bank. These pileups keep going for PILEUP_ROUNDS rounds, in which each list place meets
    // every even bank and then every odd one.
    pulse_rst_n();
    read_pileup(1, 0, 1'b1, 0, PILEUP_ROUNDS);
    pulse_rst_n();
    read_pileup(1, 0, 1'b1, 1, PILEUP_ROUNDS);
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
    #(pclk_ns * 0.1ns);
    presetn = 1'b1;

    // the first access is sampled at the third edge after the release
    repeat (RELEASE_EDGES - 1) @(posedge pclk);
    apb_access(1'b0, address_group(group, OFFSET_GROUP_NUMBER), '0, data, error, abandoned, 1'b1);
    if (error || data != 32'(group_number[group])) begin
      fail($sformatf("first access after presetn reads %h with pslverr %0d, GROUP_NUMBER is %h", data, error,
                     group_number[group]));
    end
  endtask

  // the shortest overhead interval above 8 rounds, for the switch in the APB reset run
  localparam int LONG_INTERVAL = 9;

  // a grow with a long overhead interval, switched at the second boundary after its copy
  task automatic long_interval_switch(input int group);
    logic [5:0] target[MAX_SLOTS];
    longint boundary;
    int added = 0;
    fill_target(group, calendar_in_use[group], target);
    for (int slot = 0; slot < SLOTS && added < 2; slot++) begin
      if (!target[slot][5]) begin
        target[slot] = {1'b1, 5'd0};
        added++;
      end
    end
    boundary = next_boundary_cycle[group];
    while (boundary - cycle < 2500) boundary += multiframe_cycles(oh_interval[group]);
    wait_until(boundary - 2000);
    resize_start(group, 0, target, RESIZE_START, 1'b1);
    wait_request_sent(group, 1'b1);
    boundary = due_boundary(group);
    resize_finish(group, request_clear(group) ? boundary : -1);
  endtask

  // an access set up while rst_n is low ends with pslverr and writes nothing, although rst_n rises before
  // its access phase
  task automatic access_across_release(input int group);
    logic [31:0] data;
    bit error;
    bit abandoned;
    assert_rst_n();
    wait_cycles(8);
    @(posedge pclk);
    #(pclk_ns * 0.2ns);
    fork
      apb_access(1'b1, address_group(group, OFFSET_GROUP_NUMBER), 32'h5a5a5, data, error, abandoned, 1'b1);
      begin
        @(posedge pclk);
        @(posedge clk);
        #(period_ns * 0.1ns);
        rst_n = 1'b1;
      end
    join
    if (!error || data != 0) fail($sformatf("access set up during rst_n returns %h with pslverr %0d", data, error));
    repeat (RELEASE_EDGES) @(posedge pclk);
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'h0, "GROUP_NUMBER after an access set up during rst_n");
  endtask

  task automatic test_reset_apb();
    bit selected[GROUPS];
    int group = 1;
    int long_group = 0;
    int cut = 0;
    int delays[6] = '{1500, 12000, 26000, 41000, 73000, 125000};
    logic [31:0] data;
    watchdog_cycles = 200000;
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group || index == long_group;
    plan_reset_group(group);
    plan_reset_clients(long_group);
    plan_interval[long_group] = LONG_INTERVAL;
    configure(selected);
    enable_groups(selected);
    packets(1'b1);
    wait_cycles(1000);
    foreach (delays[index]) begin
      pulse_presetn(group, address_pace_state(32 * group + 10 * (index % 4)), 1'b0, '0, delays[index], cut);
      wait_cycles(random_range(50, 300));
    end
    pulse_presetn(group, address_client_marks(group, 31), 1'b1, marks_value(17, 300), 20000, cut);
    reg_read(address_client_marks(group, 31), data);
    if (data != marks_value(0, 1023) && data != marks_value(17, 300)) begin
      fail($sformatf("CLIENT_MARKS written in an abandoned access reads %h", data));
    end
    pulse_presetn(group, address_pace_rate(32 * group + 10), 1'b0, '0, 3000, cut);
    if (cut < 4) fail($sformatf("only %0d of the accesses were cut by presetn", cut));
    note($sformatf("%0d accesses cut by presetn", cut));
    reg_check(address_group(group, OFFSET_GROUP_NUMBER), 32'(group_number[group]), "GROUP_NUMBER");
    reg_check(address_group(group, OFFSET_PHY_MAP), 32'(phy_map[group]), "PHY_MAP");
    reg_check(address_group(group, OFFSET_GROUP_CTRL), group_ctrl_value(1'b1, plan_calendar[group][0]), "GROUP_CTRL");
    check_counter_clear(group);
    check_integrator(32 * group + 5, 12);
    wait_cycles(600);
    finish_traffic();

    long_interval_switch(long_group);
    for (int index = 0; index < GROUPS; index++) begin
      if (group_state[index] == GROUP_ENABLED) begin
        check_occupancy(index);
        check_counters(index);
      end
    end
    access_across_release(long_group);
  endtask

  // a counter driven past its top by four drops in one cycle
  // Four lanes dropping every cycle bring DROP_INACTIVE from 65,532 to 65,536 in a single step, which
  // must still read 0xFFFF.
  localparam logic [31:0] COUNTER_TOP = 32'h0000_ffff;

  task automatic counter_saturation(input int group);
    int inactive = 32 * group + 7;
    for (int step = 0; step < int'(COUNTER_TOP) / 4 + 2; step++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        injections.push_back('{cycle + 1, 4 * group + lane, inactive, IDLE_BLOCK, 1'b0});
      end
    end
    wait_cycles(10);
    reg_check(address_counter(group, 1), COUNTER_TOP, "DROP_INACTIVE after 65,540 drops");
    reg_check(address_counter(group, 0), 32'h0, "DROP_GROUP after drops of inactive clients");
    reg_write(address_counter(group, 1), 32'h0);
    reg_check(address_counter(group, 1), 32'h0, "DROP_INACTIVE cleared from its top");
  endtask

  // reads of both instances meet on one bank, then each instance reads a second bank twice
  // Clients 0 and 8 take block r in round cycle 10 of instances 0 and 1, so both ask bank r in one
  // cycle and one waits. The next two cycles read bank r + 1 on instance 0 (clients 1 and 9) and
  // bank r + 2 on instance 1 (clients 2 and 10), so the instance that waited still holds its second
  // read when the first is served, and its third must be chained behind the second. The round has
  // 21 cycles, so the instances take turns at waiting.
  task automatic chained_reads(input int group);
    bit selected[GROUPS];
    int order[2][3] = '{'{0, 1, 9}, '{8, 2, 10}};
    int fill = 12;
    longint at;
    longint limit;
    bit busy;
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int index = 0; index < 2; index++) begin
      for (int step = 0; step < 3; step++) begin
        int client = 32 * group + order[index][step];
        plan_slots[group][slot_of(10 + step, index, INSTANCES)] = order[index][step];
        plan_rows[client] = fill / 8 + 1;
        plan_pace[client] = 1'b0;
      end
    end
    configure(selected);

    // one packet per client, written before the enable so that every round is aligned
    @(negedge clk);
    at = cycle + 1;
    for (int index = 0; index < 2; index++) begin
      for (int step = 0; step < 3; step++) begin
        int client = 32 * group + order[index][step];
        for (int number = 0; number < fill; number++) begin
          block_t block = own_data(client, number);
          if (number == 0) block = own_control(client, number, TYPE_START);
          if (number == fill - 1) block = own_control(client, number, terminate_type(6));
          injections.push_back('{at + number / 4, 4 * group + number % 4, client, block, 1'b1});
        end
        at += fill / 4;
      end
    end
    wait_until(at + 20);
    enable_group(group);

    limit = cycle + 40 * ROUND_SLOTS;
    do begin
      wait_cycles(16);
      busy = 1'b0;
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        busy |= expected[32 * group + local_client].size() > 0;
      end
    end while (busy && cycle < limit);
    if (busy) fail($sformatf("group %0d did not send the blocks of its chained reads", group));
  endtask

  localparam int BACKLOG_ROUNDS = 92;

  task automatic test_corners();
    counter_saturation(0);
    pulse_rst_n();
    chained_reads(0);
    pulse_rst_n();
    read_backlog(0, 0, BACKLOG_ROUNDS);
    pulse_rst_n();
    read_backlog(0, 1, BACKLOG_ROUNDS);
  endtask

  // pcs_ready low for 1 to 4 cycles once every 16,384 blocks of a stream, at a phase of its own
  localparam int GAP_SPACING = 16384;
  bit spaced_gaps_on;

  task automatic spaced_gaps(input int stream);
    longint element = random_range(100, GAP_SPACING);
    while (spaced_gaps_on) begin
      wait_cycles(32);
      if (stream_locked[stream] && stall_element[stream] < 0) begin
        while (element < stream_elements[stream] + 64) element += GAP_SPACING;
        stall_element[stream] = element;
        stall_length[stream] = random_range(1, 4);
        element += GAP_SPACING;
      end
    end
  endtask

  // each process takes its stream from a queue, since the sign-off's simulator can give
  // every process forked in a loop the loop's last value
  int gap_streams[$];

  task automatic start_spaced_gaps(input bit selected[GROUPS]);
    spaced_gaps_on = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      for (int index = 0; index < INSTANCES; index++) begin
        if (selected[group]) gap_streams.push_back(4 * group + index);
      end
    end
    repeat (gap_streams.size()) begin
      fork
        begin
          int stream;
          stream = gap_streams.pop_front();
          spaced_gaps(stream);
        end
      join_none
    end
  endtask

  // every slot assigned, spread over as many clients as the 64 rows allow
  function automatic void full_counts(output int counts[GROUP_CLIENTS]);
    for (int used = GROUP_CLIENTS; used > 0; used--) begin
      int base = SLOTS / used;
      int extra = SLOTS % used;
      if (extra * sized_rows(base + 1, 0) + (used - extra) * sized_rows(base, 0) <= REGION_ROWS) begin
        for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
        for (int index = 0; index < used; index++) begin
          int local_client = 16 * (index / 16) + (index % 16) / 2 + 8 * (index % 2);
          counts[local_client] = base + (index < extra);
        end
        return;
      end
    end
  endfunction

  function automatic void plan_full(int group, int counts[GROUP_CLIENTS]);
    plan_interval[group] = 1023;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (counts[local_client] > 0) begin
        plan_rows[client] = sized_rows(counts[local_client], 0);
        plan_setpoint[client] = sized_setpoint(counts[local_client]);
        plan_low[client] = plan_setpoint[client] - 2;
        plan_high[client] = plan_setpoint[client] + 4;
        plan_proportional[client] = 1;
        plan_integral[client] = 5;
      end
    end
  endfunction

  // aligned group: the clients of the fewest slots take their k-th slots in runs of 8 side by side,
  // and every run reads one bank of its own in each round once the clients' take positions are offset
  // by their IDs. A data window of 8 blocks can read such a run ahead. The other clients fill the
  // calendar between the runs, with no offset.
  localparam int ALIGNED_GROUP = 3;
  localparam int ALIGNED_RUN = 8;
  localparam int ALIGNED_FILL = 8;

  int aligned_offset[GROUP_CLIENTS];

  function automatic void plan_aligned(int group, int counts[GROUP_CLIENTS]);
    int fewest = SLOTS;
    int aligned[$];
    int others[$];
    int slot = 0;
    int run = 0;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      if (counts[local_client] > 0 && counts[local_client] < fewest) fewest = counts[local_client];
    end
    for (int index = 0; index < SLOTS; index++) begin
      for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
        if (index < counts[local_client]) begin
          if (counts[local_client] == fewest) aligned.push_back(local_client);
          else others.push_back(local_client);
        end
      end
    end

    // bank (p + c) mod 8 of a run's k-th slots is round x slots + k + 3 x run
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) aligned_offset[local_client] = -1;
    while (aligned.size() > 0 || others.size() > 0) begin
      for (int index = 0; index < ALIGNED_RUN && aligned.size() > 0; index++) begin
        int local_client = aligned.pop_front();
        if (aligned_offset[local_client] < 0) aligned_offset[local_client] = int'(modulo(local_client - 3 * run, BANKS));
        plan_slots[group][slot] = local_client;
        slot++;
      end
      run++;
      for (int index = 0; index < ALIGNED_RUN && others.size() > 0; index++) begin
        plan_slots[group][slot] = others.pop_front();
        slot++;
      end
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      if (aligned_offset[local_client] < 0) aligned_offset[local_client] = 0;
    end
  endfunction

  // every slot of every group assigned at the reset interval of 1023, under the plan's sizes
  // Groups 0 to 2 spread their clients' slots. Group 3 fills each region before its enable with the
  // client's offset in idles below a low mark of 1023, each of which fills two slots, then a packet,
  // and is enabled just before its first credits. Its clients thus take from the first round on, and
  // their take positions stay in step while no FIFO runs empty. Its low marks are 0 from then on, so
  // that no later repeat moves a take position. Its contexts are written before the enable with the
  // setpoint at the fill, which holds the integrators at zero until the plan's setpoints follow.
  // The other groups' loops settle for 16 visits before the packets start, since their contexts are
  // written rate first to empty FIFOs.
  task automatic test_full_load();
    bit selected[GROUPS];
    bit spread_groups[GROUPS];
    int counts[GROUP_CLIENTS];
    int load_cycles;
    int settle_cycles;
    longint at;
    longint credit;
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = 40000;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 4096;
    plan_clear();
    full_counts(counts);
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      spread_groups[group] = group != ALIGNED_GROUP;
      identify(group);
      plan_full(group, counts);
      if (group == ALIGNED_GROUP) plan_aligned(group, counts);
      else plan_spread(group, counts);
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * ALIGNED_GROUP + local_client;
      if (counts[local_client] > 0) begin
        plan_low[client] = 1023;
        plan_setpoint[client] = aligned_offset[local_client] + ALIGNED_FILL;
      end
    end
    configure(selected, 1'b1);

    // the aligned group's fill, its low marks and its contexts
    @(negedge clk);
    at = cycle + 1;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * ALIGNED_GROUP + local_client;
      int offset = aligned_offset[local_client];
      if (counts[local_client] > 0) begin
        for (int number = 0; number < offset + ALIGNED_FILL; number++) begin
          block_t block = IDLE_BLOCK;
          if (number >= offset) block = own_data(client, number);
          if (number == offset) block = own_control(client, number, TYPE_START);
          if (number == offset + ALIGNED_FILL - 1) block = own_control(client, number, terminate_type(2));
          injections.push_back('{at + number / 4, 4 * ALIGNED_GROUP + number % 4, client, block, 1'b1});
        end
        at += (offset + ALIGNED_FILL + 3) / 4;
      end
    end
    wait_until(at + 20);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * ALIGNED_GROUP + local_client;
      if (counts[local_client] > 0) begin
        reg_write(address_client_marks(ALIGNED_GROUP, local_client), marks_value(0, plan_high[client]));
      end
    end
    queue_pace(ALIGNED_GROUP);
    run_writes();

    enable_groups(spread_groups);
    start_spaced_gaps(selected);
    credit = regular_cycle[32 * ALIGNED_GROUP];
    wait_cycles(modulo(credit - plain_cycles - 8 - cycle, VISIT_PERIOD));
    enable_group(ALIGNED_GROUP);

    // the other groups' contexts, and the aligned group's own setpoints
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * ALIGNED_GROUP + local_client;
      if (counts[local_client] > 0) begin
        plan_setpoint[client] = sized_setpoint(counts[local_client]);
        pace_writes.push_back('{WRITE_PACE_SETPOINT, address_pace_setpoint(client),
                                setpoint_value(plan_setpoint[client], 1, 5), ALIGNED_GROUP, client});
      end
    end
    pace_groups(spread_groups);
    wait_cycles(settle_cycles);
    packets(1'b1);
    wait_until(enable_cycle[ALIGNED_GROUP] + load_cycles);

    spaced_gaps_on = 1'b0;
    finish_traffic();
  endtask

  // one client on every slot of groups 0 and 1 at an overhead interval of 1, beside groups 2 and 3
  // with 12 clients on three quarters of their slots. Packets are 2 to 12 blocks long. The whole
  // clients take their setpoint, marks and region from the plan's rule and seeded gains, and the
  // switch spreads their credits early, late or evenly.
  task automatic test_whole_client();
    bit selected[GROUPS];
    int counts[GROUP_CLIENTS] = '{default: 0};
    int load_cycles;
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = 40000;
    plan_clear();
    for (int index = 0; index < 12; index++) counts[2 * index + 1] = SLOTS / 16;
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      identify(group);
      if (group < 2) begin
        int whole[GROUP_CLIENTS] = '{default: 0};
        int client = 32 * group + 3 * group;
        whole[client_local(client)] = SLOTS;
        sized_client(client, SLOTS, sized_rows(SLOTS, 0));
        plan_proportional[client] = random_range(0, 2);
        plan_integral[client] = random_range(3, 6);
        spread[client] = SPREAD_MIXED;
        plan_spread(group, whole);
        note($sformatf("client %0d on %0d slots in %0d rows, setpoint %0d, gains %0d and %0d", client, SLOTS,
                       plan_rows[client], plan_setpoint[client], plan_proportional[client], plan_integral[client]));
      end else begin
        plan_full(group, counts);
        plan_spread(group, counts);
      end
    end
    packet_blocks_low = 2;
    packet_blocks_high = 12;
    gap_low = 1;
    gap_high = 4;
    configure(selected, 1'b1);
    enable_groups(selected);
    pace_groups(selected);
    wait_cycles(8 * VISIT_PERIOD);
    packets(1'b1);
    wait_cycles(load_cycles);
    finish_traffic();
  endtask

  // GROUP_CTRL.enable written 0 in traffic, with the calendar bit unchanged
  // The streams are left unchecked until the disable has reached the pins.
  task automatic disable_group(input int group);
    group_settling[group] = 1'b1;
    reg_write(address_group(group, OFFSET_GROUP_CTRL), group_ctrl_value(1'b0, plan_calendar[group][0]));
    wait_cycles(12);
    group_state[group] = GROUP_DISABLED;
    group_settling[group] = 1'b0;
  endtask

  // a group of 6 clients disabled in traffic and enabled again, without a region write
  // The blocks buffered at the disable, and those that arrive while the group is disabled, may be
  // dropped. Every other block must leave in its client's order, once, and a block sent from 8
  // cycles after the enable's write on must leave the pins.
  localparam int ENABLE_MARGIN = 8;

  task automatic test_disable_enable();
    bit selected[GROUPS];
    int counts[GROUP_CLIENTS];
    int group = 1;
    int clients[6] = '{2, 7, 12, 17, 23, 30};
    int lengths[3];
    plan_clear();
    identify(group);
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    foreach (clients[index]) begin
      int client = 32 * group + clients[index];
      counts[clients[index]] = INSTANCES;
      plan_rows[client] = 8;
      plan_setpoint[client] = 8;
      plan_proportional[client] = 0;
    end
    plan_interval[group] = 1023;
    plan_spread(group, counts);
    configure(selected, 1'b1);
    enable_groups(selected);
    pace_groups(selected);
    wait_cycles(4 * VISIT_PERIOD);
    packets(1'b1);

    // a short disable, a middling one and a long one, in a seeded order
    lengths[0] = random_range(50, 100);
    lengths[1] = random_range(300, 1000);
    lengths[2] = random_range(1500, 3000);
    for (int index = 2; index > 0; index--) begin
      int other = random_range(0, index);
      int length = lengths[index];
      lengths[index] = lengths[other];
      lengths[other] = length;
    end
    foreach (lengths[index]) begin
      wait_cycles(index == 0 ? random_range(3000, 8000) : random_range(2000, 4000));
      disable_group(group);
      note($sformatf("group %0d disabled for %0d cycles", group, lengths[index]));
      wait_cycles(lengths[index]);
      enable_group(group);
      wait_cycles(ENABLE_MARGIN);
      foreach (clients[client_index]) begin
        int client = 32 * group + clients[client_index];
        discard_end[client] = expected_pushed[client];
      end
    end
    wait_cycles(3000);
    finish_traffic();
    note($sformatf("%0d blocks dropped at the disables", discarded));
  endtask

  // resizes with regions sized for them
  // setpoints, marks and regions by the plan's rules, a resized client's region for the
  // larger of its two sizes with the reserve
  localparam int SIZED_KP = 1;
  localparam int SIZED_KI = 5;

  // gains of each group, the defaults unless a test sets them
  int sized_kp[GROUPS] = '{default: SIZED_KP};
  int sized_ki[GROUPS] = '{default: SIZED_KI};

  int sized_others[2] = '{5, 10};
  int sized_other_slots[2] = '{2, 1};
  bit sized_gross[GROUPS];
  longint occupancy_cycle[GROUPS][$];
  int occupancy_value[GROUPS][$];

  // the slots' share of the cycles alone, which leaves the overhead blocks' share to the integrator
  function automatic int gross_rate(int slots);
    return (slots * VISIT_PERIOD * 16 + ROUND_SLOTS / 2) / ROUND_SLOTS;
  endfunction

  function automatic int sized_setpoint(int slots);
    int period = (ROUND_SLOTS + 1) * INSTANCES;
    int burst = (slots * (period - slots) + period - 1) / period;
    int least = (8 * slots + ROUND_SLOTS - 1) / ROUND_SLOTS + 3 + burst;
    int deleted = slots < 6 * INSTANCES ? slots : 6 * INSTANCES;
    return deleted > 5 ? least + deleted - 5 : least;
  endfunction

  // blocks taken for slots but not yet read, which still hold places in the region
  function automatic int taken_blocks(int slots);
    return (fxs_pkg::PREFETCH * slots + ROUND_SLOTS - 1) / ROUND_SLOTS + INSTANCES;
  endfunction

  function automatic int sized_rows(int slots, int reserve);
    return (sized_setpoint(slots) + 2 + taken_blocks(slots) + reserve + 7) / 8;
  endfunction

  function automatic void sized_client(int client, int slots, int rows);
    plan_rows[client] = rows;
    plan_setpoint[client] = sized_setpoint(slots);
    plan_proportional[client] = sized_kp[client_group(client)];
    plan_integral[client] = sized_ki[client_group(client)];
    plan_low[client] = plan_setpoint[client] - 2;
    plan_high[client] = plan_setpoint[client] + 4;
  endfunction

  // client 0 with room for its resize, and two small clients beside it
  function automatic void sized_group(int group, int slots, int resized_slots);
    int counts[GROUP_CLIENTS];
    int larger = slots > resized_slots ? slots : resized_slots;
    identify(group);
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) counts[local_client] = 0;
    counts[0] = slots;
    sized_client(32 * group, slots, sized_rows(larger, resize_reserve(resized_slots - slots)));
    foreach (sized_others[index]) begin
      counts[sized_others[index]] = sized_other_slots[index];
      sized_client(32 * group + sized_others[index], sized_other_slots[index], sized_rows(sized_other_slots[index], 0));
    end
    plan_spread(group, counts);
  endfunction

  // the calendar in use with a client's slots cut from the end or added from the free ones
  function automatic void sized_target(int group, int local_client, int slots, output logic [5:0] target[MAX_SLOTS]);
    int have;
    fill_target(group, calendar_in_use[group], target);
    have = target_slots(target, local_client);
    for (int slot = SLOTS - 1; slot >= 0 && have > slots; slot--) begin
      if (target[slot] == {1'b1, 5'(local_client)}) begin
        target[slot] = 6'd0;
        have--;
      end
    end
    for (int step = 0; step < SLOTS && have < slots; step++) begin
      int slot = (step * 7) % SLOTS;
      if (!target[slot][5]) begin
        target[slot] = {1'b1, 5'(local_client)};
        have++;
      end
    end
  endfunction

  task automatic sized_setpoint_write(input int client, input int setpoint);
    int group = client_group(client);
    do_write('{WRITE_PACE_SETPOINT, address_pace_setpoint(client), setpoint_value(setpoint, sized_kp[group], sized_ki[group]),
               group, client});
  endtask

  // software's part of a grow before its start: the new size's setpoint, and a high mark above the reserve
  task automatic grow_prepare(input int client, input int slots, input int reserve);
    int setpoint = sized_setpoint(slots);
    sized_setpoint_write(client, setpoint);
    reg_write(address_client_marks(client_group(client), client_local(client)),
              marks_value(setpoint - 2, setpoint + reserve + 4));
  endtask

  // software's part once done: the new size's setpoint and marks
  task automatic resize_settle(input int client, input int slots);
    int setpoint = sized_setpoint(slots);
    if (pace_setpoint[client] != setpoint) sized_setpoint_write(client, setpoint);
    reg_write(address_client_marks(client_group(client), client_local(client)), marks_value(setpoint - 2, setpoint + 4));
  endtask

  // occupancy of the resized client until its switch
  task automatic watch_occupancy(input int group, input int local_client);
    logic [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    occupancy_cycle[group].delete();
    occupancy_value[group].delete();
    while (resize_active[group] && switches[group] == resize_switches[group]) begin
      reg_read_timed(address_occupancy(group, local_client), value, begin_cycle, end_cycle);
      occupancy_cycle[group].push_back((begin_cycle + end_cycle) / 2);
      occupancy_value[group].push_back(int'(value[9:0]));
      wait_cycles(40);
    end
  endtask

  // over the last visits before the drain changes, the occupancy stands at the raised setpoint within the
  // spreading error
  function automatic void check_reserve_built(int group, int aim);
    longint last = switch_cycle[group] - READ_LEAD - OUTPUT_TO_PINS - 16;
    longint first = last - 3 * VISIT_PERIOD;
    int count = 0;
    int total = 0;
    int low = 1023;
    int high = 0;
    foreach (occupancy_cycle[group][index]) begin
      if (occupancy_cycle[group][index] >= first && occupancy_cycle[group][index] <= last) begin
        int value = occupancy_value[group][index];
        count++;
        total += value;
        if (value < low) low = value;
        if (value > high) high = value;
      end
    end
    if (count < 4) begin
      fail($sformatf("group %0d: only %0d occupancy reads in the last visits before its switch", group, count));
      return;
    end
    note($sformatf("group %0d: occupancy %0d to %0d, mean %0.1f over %0d reads before the switch, %0d aimed at", group,
                   low, high, real'(total) / count, count, aim));
    if (2 * total < (2 * aim - 5) * count || 2 * total > (2 * aim + 5) * count || low < aim - 4) begin
      fail($sformatf("group %0d: occupancy %0d to %0d, mean %0.1f before its switch, where the raised setpoint %0d was due",
                     group, low, high, real'(total) / count, aim));
    end
  endfunction

  // occupancy after the release, no lower than the bounds before a switch allow
  task automatic watch_settled(input int group, input int local_client, input int aim, input longint end_at);
    logic [31:0] value;
    int low = 1023;
    int total = 0;
    int count = 0;
    while (cycle < end_at) begin
      reg_read(address_occupancy(group, local_client), value);
      if (int'(value[9:0]) < low) low = int'(value[9:0]);
      total += int'(value[9:0]);
      count++;
      wait_cycles(40);
    end
    note($sformatf("group %0d: occupancy %0d lowest, mean %0.1f over %0d reads after the release, %0d aimed at", group,
                   low, real'(total) / count, count, aim));
    if (count == 0 || 2 * total < (2 * aim - 5) * count || low < aim - 4) begin
      fail($sformatf("group %0d: occupancy %0d lowest, mean %0.1f after the release, where the setpoint %0d was due",
                     group, low, count > 0 ? real'(total) / count : 0.0, aim));
    end
  endtask

  // one resize by the documented steps, switched well after its request
  task automatic sized_resize(input int group, input int local_client, input int slots);
    int client = 32 * group + local_client;
    int reserve = resize_reserve(slots - calendar_slots(group, local_client));
    bit grow = slots > calendar_slots(group, local_client);
    logic [5:0] target[MAX_SLOTS];
    longint boundary;
    sized_target(group, local_client, slots, target);
    if (grow) grow_prepare(client, slots, reserve);

    // CR leaves well before a boundary
    boundary = next_boundary_cycle[group];
    while (boundary - cycle < 700) boundary += multiframe_cycles(oh_interval[group]);
    wait_until(boundary - 600);
    resize_start(group, local_client, target, RESIZE_START, 1'b1, sized_gross[group] ? gross_rate(slots) : -1, reserve);
    if (grow) begin
      fork
        watch_occupancy(group, local_client);
      join_none
    end
    wait_request_sent(group, 1'b1);
    boundary = due_boundary(group);
    resize_finish(group, request_clear(group) ? boundary : -1);
    if (grow) check_reserve_built(group, sized_setpoint(slots) + reserve);
    resize_settle(client, slots);
    if (sized_gross[group]) watch_settled(group, local_client, sized_setpoint(slots), cycle + 12 * VISIT_PERIOD);
  endtask

  task automatic sized_traffic(input bit selected[GROUPS], input int shortest = 8, input int traffic_cycles = 10000);
    packet_blocks_low = shortest;
    packet_blocks_high = 40;
    gap_low = 1;
    gap_high = 3;
    configure(selected, 1'b1);
    enable_groups(selected);
    for (int group = 0; group < GROUPS; group++) if (selected[group]) queue_pace(group, 1'b1);
    foreach (pace_writes[index]) begin
      if (pace_writes[index].kind == WRITE_PACE_RATE && sized_gross[pace_writes[index].group]) begin
        pace_writes[index].data = 32'(gross_rate(slots_of(pace_writes[index].group,
                                                           client_local(pace_writes[index].client))));
      end
    end
    run_writes();

    // idles alone until the loop has brought each FIFO to its setpoint
    wait_cycles(8 * VISIT_PERIOD);
    packets(1'b1);
    wait_cycles(traffic_cycles);
  endtask

  // one branch for each group with the group written out, since the sign-off's simulator
  // gave every resize forked in a loop the last group
  task automatic spawn_sized_resizes(int slots);
    fork
      begin sized_resize(0, 0, slots); threads_done++; end
      begin sized_resize(1, 0, slots); threads_done++; end
      begin sized_resize(2, 0, slots); threads_done++; end
      begin sized_resize(3, 0, slots); threads_done++; end
    join_none
  endtask

  // client 0 shrinks from 12 slots to 3 on every group
  // Groups 0 and 1 pace at the slots' gross rates, so that their integrators carry the overhead blocks'
  // share (one block in 21) into the hold, and their clients are watched for 12 visits after the release.
  task automatic test_resize_shrink();
    bit selected[GROUPS];
    plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      sized_gross[group] = group < 2;
      sized_group(group, 12, 3);
    end
    sized_traffic(selected);
    spawn_sized_resizes(3);
    join_groups();
    wait_cycles(2 * VISIT_PERIOD);
    finish_traffic();
  endtask

  // client 0 grows from 4 slots to 20 on every group, at the gross rates on groups 0 and 1
  task automatic test_resize_grow();
    bit selected[GROUPS];
    plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      sized_gross[group] = group < 2;
      sized_group(group, 4, 20);
    end
    sized_traffic(selected);
    spawn_sized_resizes(20);
    join_groups();
    wait_cycles(2 * VISIT_PERIOD);
    finish_traffic();
  endtask

  // resizes by a large factor
  // grow's step 1, visits ahead
  localparam int FACTOR_LEAD = 6;
  localparam int FACTOR_PHASES = 3;
  localparam int FACTOR_CONTEXT = 8;

  // watch phase of each group, -1 once the watch is to end, and the highest occupancy that the phase allows
  int factor_phase[GROUPS];
  int factor_bound[GROUPS];
  bit factor_watching[GROUPS];
  int factor_trace;
  bit factor_watch_all;

  // occupancy within 1 to the region less the blocks taken for slots, the first read outside printed
  // with the reads around it
  task automatic watch_bounds(input int group, input int local_client, input bit steady);
    int client = 32 * group + local_client;
    string names[FACTOR_PHASES] = '{"before the start", "through the hold", "after the release"};
    int low[FACTOR_PHASES] = '{default: 1023};
    int high[FACTOR_PHASES] = '{default: 0};
    int count[FACTOR_PHASES] = '{default: 0};
    int bound[FACTOR_PHASES] = '{default: 0};
    int outside = 0;
    int context_left = 0;
    string first = "";
    string recent[$];
    logic [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    if (steady) names[0] = "in steady traffic";
    while (factor_phase[group] >= 0) begin
      int phase = factor_phase[group];
      int occupancy;
      string line;
      bound[phase] = factor_bound[group];
      reg_read_timed(address_occupancy(group, local_client), value, begin_cycle, end_cycle);
      occupancy = int'(value[9:0]);
      count[phase]++;
      if (occupancy < low[phase]) low[phase] = occupancy;
      if (occupancy > high[phase]) high[phase] = occupancy;
      line = $sformatf("group %0d: occupancy %0d at cycle %0d %s", group, occupancy, end_cycle, names[phase]);
      if (occupancy == 0 || occupancy > bound[phase]) begin
        if (outside == 0) begin
          first = $sformatf("%0d at cycle %0d %s", occupancy, end_cycle, names[phase]);
          foreach (recent[index]) note(recent[index]);
          context_left = FACTOR_CONTEXT + 1;
        end
        outside++;
      end
      if (context_left > 0 || factor_trace == group) begin
        note(line);
        context_left--;
      end
      recent.push_back(line);
      if (recent.size() > FACTOR_CONTEXT) void'(recent.pop_front());
      wait_cycles(40);
    end

    for (int phase = 0; phase < FACTOR_PHASES; phase++) begin
      if (count[phase] > 0) begin
        note($sformatf("group %0d: occupancy %0d lowest, %0d highest over %0d reads %s, %0d allowed", group,
                       low[phase], high[phase], count[phase], names[phase], bound[phase]));
      end
    end
    if (!steady && count[2] == 0) fail($sformatf("group %0d: no occupancy read after the release", group));
    if (outside > 0) begin
      fail($sformatf("group %0d: occupancy of client %0d outside its bounds at %0d reads, first %s", group, client,
                     outside, first));
    end
    factor_watching[group] = 1'b0;
  endtask

  // the watch begins at the release, or at the start with +factor_watch_all
  task automatic factor_watch(input int group, input int phase, input int slots, input bit steady = 1'b0);
    factor_bound[group] = 8 * client_rows[32 * group] - taken_blocks(slots);
    factor_phase[group] = phase;
    if (!factor_watching[group] && (factor_watch_all || steady || phase == FACTOR_PHASES - 1)) begin
      factor_watching[group] = 1'b1;
      fork
        watch_bounds(group, 0, steady);
      join_none
    end
  endtask

  task automatic factor_watch_end(input int group);
    factor_phase[group] = -1;
    while (factor_watching[group]) @(posedge clk);
  endtask

  // no drop or underrun
  task automatic check_factor_counters(input int group, input string when);
    int counters[3] = '{2, 3, 7};
    logic [31:0] value;
    foreach (counters[index]) begin
      reg_read(address_counter(group, counters[index]), value);
      if (value != 0) fail($sformatf("group %0d %s is %0d %s", group, counter_name(counters[index]), value, when));
    end
  endtask

  // steps 1 to 7, watched from the start to 16 visits after the release
  task automatic factor_resize(input int group, input int slots, input longint start_from, input int lead_visits);
    int client = 32 * group;
    int old_slots = calendar_slots(group, 0);
    int reserve = resize_reserve(slots - old_slots);
    bit grow = slots > old_slots;
    int lead = grow ? lead_visits * VISIT_PERIOD : 0;
    logic [5:0] target[MAX_SLOTS];
    longint boundary;
    wait_until(start_from);
    factor_watch(group, 0, old_slots);
    sized_target(group, 0, slots, target);

    // CR leaves well before a boundary
    boundary = next_boundary_cycle[group];
    while (boundary - cycle < 700 + lead) boundary += multiframe_cycles(oh_interval[group]);
    wait_until(boundary - 600 - lead);
    if (grow) grow_prepare(client, slots, reserve);
    wait_until(boundary - 600);

    // the old calendar's taken blocks are read after the switch, so the larger size counts until the release
    factor_watch(group, 1, grow ? slots : old_slots);
    echo_delay[group] = random_range(2, 40);
    resize_start(group, 0, target, RESIZE_START, 1'b1, gross_rate(slots), reserve);
    wait_request_sent(group, 1'b1);
    note($sformatf("group %0d: integrator %0d at the request, %0d moved to the new rate", group, resize_frozen[group],
                   switched_integrator(group)));
    boundary = due_boundary(group);
    resize_finish(group, request_clear(group) ? boundary : -1);

    factor_watch(group, 2, slots);
    resize_settle(client, slots);
    wait_cycles(16 * VISIT_PERIOD);
    factor_watch_end(group);
    check_factor_counters(group, "after its resize");
  endtask

  // a case without a change of size, watched as long as a resize takes at most
  task automatic factor_steady(input int group, input longint start_from);
    wait_until(start_from);
    factor_watch(group, 0, calendar_slots(group, 0), 1'b1);
    wait_cycles(2 * multiframe_cycles(oh_interval[group]) + 20 * VISIT_PERIOD);
    factor_watch_end(group);
    check_factor_counters(group, "in steady traffic");
  endtask

  task automatic factor_case(input int group, input int from_slots, input int to_slots, input longint start_from);
    if (to_slots == from_slots) factor_steady(group, start_from);
    else factor_resize(group, to_slots, start_from, FACTOR_LEAD);
  endtask

  // one large-factor resize per group
  // +factor_gN=FROM,TO,OH_INTERVAL,KP,KI replaces group N's case, and a case of equal sizes runs steady
  // traffic alone
  task automatic test_resize_factor();
    bit selected[GROUPS];
    int from_slots[GROUPS] = '{14, 1, 24, 2};
    int to_slots[GROUPS] = '{1, 14, 2, 24};
    int interval[GROUPS] = '{3, 4, 1, 2};
    int proportional[GROUPS] = '{0, 2, 1, 0};
    int integral[GROUPS] = '{3, 5, 4, 6};
    int settle[GROUPS];
    int longest = 1;
    longint traffic;
    if (!$value$plusargs("factor_trace=%d", factor_trace)) factor_trace = -1;
    factor_watch_all = $test$plusargs("factor_watch_all");
    plan_clear();
    for (int group = 0; group < GROUPS; group++) begin
      string text;
      if ($value$plusargs($sformatf("factor_g%0d=%%s", group), text)) begin
        if ($sscanf(text, "%d,%d,%d,%d,%d", from_slots[group], to_slots[group], interval[group], proportional[group],
                    integral[group]) != 5) begin
          fail($sformatf("factor_g%0d=%s does not give FROM,TO,OH_INTERVAL,KP,KI", group, text));
          return;
        end
      end

      // the two small clients take 3 slots
      if (from_slots[group] < 1 || to_slots[group] < 1 || from_slots[group] > SLOTS - 3 || to_slots[group] > SLOTS - 3
          || interval[group] < 1 || interval[group] > 1023 || proportional[group] < 0 || proportional[group] > 15
          || integral[group] < 0 || integral[group] > 15) begin
        fail($sformatf("group %0d: case %0d to %0d slots, OH_INTERVAL %0d, KP %0d, KI %0d is out of range", group,
                       from_slots[group], to_slots[group], interval[group], proportional[group], integral[group]));
        return;
      end
      note($sformatf("group %0d: client 0 from %0d to %0d slots, OH_INTERVAL %0d, KP %0d, KI %0d", group,
                     from_slots[group], to_slots[group], interval[group], proportional[group], integral[group]));
      settle[group] = to_slots[group] > from_slots[group] ? 25000 : 10000;
      if (interval[group] > longest) longest = interval[group];
    end
    if (40000 + 4 * multiframe_cycles(longest) > watchdog_cycles) watchdog_cycles = 40000 + 4 * multiframe_cycles(longest);

    for (int group = 0; group < GROUPS; group++) begin
      selected[group] = 1'b1;
      sized_gross[group] = 1'b1;
      sized_kp[group] = proportional[group];
      sized_ki[group] = integral[group];
      plan_interval[group] = interval[group];
      sized_group(group, from_slots[group], to_slots[group]);
      // spreading edge against each case
      spread[32 * group] = to_slots[group] > from_slots[group] ? SPREAD_EARLY : SPREAD_LATE;
    end
    sized_traffic(selected, 4, 0);
    traffic = cycle;
    fork
      begin factor_case(0, from_slots[0], to_slots[0], traffic + settle[0]); threads_done++; end
      begin factor_case(1, from_slots[1], to_slots[1], traffic + settle[1]); threads_done++; end
      begin factor_case(2, from_slots[2], to_slots[2], traffic + settle[2]); threads_done++; end
      begin factor_case(3, from_slots[3], to_slots[3], traffic + settle[3]); threads_done++; end
    join_none
    join_groups();
    wait_cycles(2 * VISIT_PERIOD);
    finish_traffic();
  endtask

  // an abort before the copy leaves the idle calendar as it was
  function automatic void abort_before_copy(int group);
    int idle = resize_idle[group];
    for (int slot = 0; slot < MAX_SLOTS; slot++) calendar[group][idle][slot] = calendar_previous[group][idle][slot];
    resize_active[group] = 1'b0;
    cr_free[group] = 1'b0;
    switch_allowed[group] = 1'b0;
    resize_window[resize_client_id[group]] = 1'b0;
  endfunction

  // the next regular credit of a client at least some cycles ahead
  function automatic longint credit_ahead(int client, longint ahead);
    longint at = regular_cycle[client];
    while (at < cycle + ahead) at += VISIT_PERIOD;
    return at;
  endfunction

  task automatic check_released_context(input int client);
    logic [31:0] value;
    reg_read(address_pace_state(client), value);
    if (value[16] || !value[17]) fail($sformatf("PACE_STATE of client %0d reads %h after an abort", client, value));
    reg_check(address_pace_rate(client), 32'(pace_rate[client]), $sformatf("PACE_RATE of client %0d after an abort", client));
    reg_check(address_pace_setpoint(client), setpoint_value(pace_setpoint[client], pace_proportional[client],
                                                            pace_integral[client]),
              $sformatf("PACE_SETPOINT of client %0d after an abort", client));
  endtask

  // aborts while the old rate is read
  // The start is written just after the client's regular credit, so the read waits for most of a visit.
  // rx_lock falls for a few cycles about 120 cycles before that visit, and a second resize, of another
  // client whose new rate lies below the first client's rate, starts before the visit comes: a stale
  // read of the first client would turn the second grow into a shrink. Both grows take the same two
  // free slots, so that the second start needs only two target writes. Ahead of these, a time-out of 0
  // must abort at once.
  task automatic test_resize_abort();
    bit selected[GROUPS];
    int group = 1;
    int first = 32 * group;
    int second = 32 * group + sized_others[0];
    int first_slots = 14;
    int second_slots = sized_other_slots[0] + 2;
    int first_reserve = resize_reserve(2);
    int second_reserve = resize_reserve(2);
    logic [5:0] first_target[MAX_SLOTS];
    logic [5:0] second_target[MAX_SLOTS];
    logic [5:0] timeout_target[MAX_SLOTS];
    logic [31:0] value;
    longint credit;
    longint visit;
    longint begin_cycle;
    longint end_cycle;
    plan_clear();
    for (int index = 0; index < GROUPS; index++) selected[index] = index == group;
    sized_group(group, 12, first_slots);
    plan_rows[second] = sized_rows(second_slots, second_reserve);
    sized_traffic(selected);

    sized_target(group, 0, first_slots, first_target);
    fill_target(group, calendar_in_use[group], second_target);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first_target[slot] != second_target[slot]) second_target[slot] = {1'b1, 5'(client_local(second))};
    end
    grow_prepare(first, first_slots, first_reserve);
    grow_prepare(second, second_slots, second_reserve);

    // a time-out of 0 aborts at once, without waiting for the old rate
    reg_write(address_resize_timeout(group), 32'd0);
    sized_target(group, 0, 11, timeout_target);
    credit = credit_ahead(first, 300);
    resize_start(group, 0, timeout_target, RESIZE_START, 1'b0, -1, resize_reserve(1), credit + 2 - plain_cycles / 2);
    reg_read_timed(address_resize_status(group), value, begin_cycle, end_cycle);
    if (value[3:0] != 4'(STATE_IDLE) || !value[STATUS_ABORT_TIMEOUT] || value[STATUS_ABORT_LOCK] || value[STATUS_DONE]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h %0d cycles after a start with a time-out of 0, an abort at once was due",
                     group, value, end_cycle - resize_start_cycle[group]));
    end
    abort_before_copy(group);
    check_released_context(first);
    reg_write(address_resize_timeout(group), 32'h0000_ffff);

    // lock lost in state 1
    far_ca[group] = far_cr[group];
    echo_delay[group] = 2;
    credit = credit_ahead(first, 300);
    visit = credit + VISIT_PERIOD;
    resize_start(group, 0, first_target, RESIZE_START, 1'b1, -1, first_reserve, credit + 2 - plain_cycles / 2);
    resize_status(group, value);
    if (value[3:0] != 4'(STATE_READ_RATE)) begin
      fail($sformatf("group %0d RESIZE_STATUS %h before the lock loss, so state 1 was not reached", group, value));
    end
    if (cycle > visit - 130) fail($sformatf("cycle %0d is too late for a lock loss before the visit at %0d", cycle, visit));
    wait_until(visit - 128);
    @(negedge clk);
    far_lock[group] = 1'b0;
    wait_cycles(random_range(2, 8));
    @(negedge clk);
    far_lock[group] = 1'b1;
    reg_read_timed(address_resize_status(group), value, begin_cycle, end_cycle);
    note($sformatf("group %0d: start at %0d, lock lost at %0d, RESIZE_STATUS %h at %0d, visit due at %0d", group,
                   resize_start_cycle[group], visit - 128, value, end_cycle, visit));
    if (value[3:0] != 4'(STATE_IDLE) || !value[STATUS_ABORT_LOCK] || value[STATUS_DONE] || value[STATUS_PENDING]
        || value[STATUS_CALENDAR] != calendar_in_use[group][0]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h after rx_lock fell in state 1, an abort by lock was due", group, value));
    end
    abort_before_copy(group);

    // the second resize starts while the first one's read still waits for its visit
    resize_start(group, client_local(second), second_target, RESIZE_START, 1'b1, -1, second_reserve);
    if (resize_start_cycle[group] + plain_cycles > visit - CREDIT_LATENCY) begin
      fail($sformatf("the second start at %0d came after the visit at %0d, so the case was not reached",
                     resize_start_cycle[group], visit));
    end
    fork
      watch_occupancy(group, client_local(second));
    join_none
    check_released_context(first);
    wait_request_sent(group, 1'b1);
    resize_finish(group, -1);
    if (switches[group] != 1) fail($sformatf("group %0d switched %0d times for one resize that was done", group, switches[group]));
    check_reserve_built(group, sized_setpoint(second_slots) + second_reserve);
    resize_settle(second, second_slots);
    resize_settle(first, 12);

    // neither abort switches
    wait_cycles(2 * multiframe_cycles(oh_interval[group]));
    if (switches[group] != 1) fail($sformatf("group %0d switched %0d times, once was due", group, switches[group]));
    if (out_of_turn[first] != 0) fail($sformatf("client %0d got %0d credits out of turn in aborted resizes", first, out_of_turn[first]));
    finish_traffic();
  endtask

  // one process for each test, so that the simulator builds each test's code on its own
  // rather than one process that holds every test
  bit setup_done;
  bit test_done;

  function automatic bit known_test(string name);
    return name inside {"workload", "resize", "reset_clk", "reset_apb", "corners", "full_load",
                        "disable_enable", "resize_shrink", "resize_grow", "resize_factor", "resize_abort",
                        "whole_client"};
  endfunction

  initial begin
    wait (setup_done);
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  initial begin wait (setup_done); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "resize") begin test_resize(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "reset_clk") begin test_reset_clk(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "reset_apb") begin test_reset_apb(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "corners") begin test_corners(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "full_load") begin test_full_load(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "disable_enable") begin test_disable_enable(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "resize_shrink") begin test_resize_shrink(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "resize_grow") begin test_resize_grow(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "resize_factor") begin test_resize_factor(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "resize_abort") begin test_resize_abort(); test_done = 1'b1; end end
  initial begin wait (setup_done); if (test_name == "whole_client") begin test_whole_client(); test_done = 1'b1; end end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clear_all();
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    watchdog_cycles = test_name == "workload" ? 250000 : 120000;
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
    plain_cycles = 16;
    visit_known = 1'b0;
    visit_base = 0;
    visit_margin = 12;
    visit_misses = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1ps;
    apb_wait_limit = int'(4.0 * VISIT_PERIOD * period_ns / pclk_ns) + 50;
    $display("test %s, clk period %0.3f ns, pclk period %0.3f ns, %0d instances per group", test_name, period_ns,
             pclk_ns, INSTANCES);
    reset_both();
    reg_check(ADDRESS_ID, ID_VALUE, "ID");
    setup_done = 1'b1;
    wait (test_done);
    end_run();
  end

endmodule
