module offset_sweep_tb;

  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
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
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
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

  // the swept group, its overhead interval and its clients
  localparam int GROUP = 0;
  localparam int INTERVAL = 1;
  localparam int CLIENT_COUNT = 4;
  localparam int ROWS = 16;
  localparam int SETPOINT = 32;
  localparam int RESIZED = 32 * GROUP;

  // pclk runs far faster than its 10 ns, so that the register writes of a trial stay short
  localparam real PERIOD_NS = 0.64;
  localparam real PCLK_NS = 0.73;

  // a trial starts this far into a multiframe, after the previous hold has ended, so that CR
  // leaves far from any boundary
  localparam int START_PHASE = 1400;

  int offset_first;
  int offset_last;
  string fault;
  int fault_offset;
  int seed;
  longint multiframe;
  longint watchdog_cycles;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS * 0.5ns) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217ns;
    forever #(PCLK_NS * 0.5ns) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: sweep still running after %0d cycles", cycle));
        $display("OFFSET-SWEEP FAIL watchdog");
        $finish;
      end
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;

      // a pacing write waits for its client's visit, at most 256 clk cycles
      if (waited > int'(2.0 * VISIT_PERIOD * PERIOD_NS / PCLK_NS) + 50) begin
        fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
        error = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("APB write of %h to %h returned pslverr", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h returned pslverr", address));
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint until_cycle);
    while (cycle < until_cycle) @(posedge clk);
  endtask

  // calendar plan
  // Client 0 holds the second position of the round on instance 0 and the second last on the last
  // instance. A grow adds the first and last positions on every instance, so that the slots on both
  // sides of a boundary change owner, and a shrink gives them back. Clients 1 to 3 share the rest.
  logic [5:0] base_calendar[MAX_SLOTS];
  logic [5:0] target_register[MAX_SLOTS];

  function automatic bit edge_slot(int slot);
    int position = slot_position(slot, INSTANCES);
    return position == 0 || position == ROUND_SLOTS - 1;
  endfunction

  function automatic void plan_calendar();
    int order = 0;
    int middle[$];
    for (int slot = 0; slot < MAX_SLOTS; slot++) base_calendar[slot] = '0;
    base_calendar[slot_of(1, 0, INSTANCES)] = {1'b1, 5'd0};
    base_calendar[slot_of(ROUND_SLOTS - 2, INSTANCES - 1, INSTANCES)] = {1'b1, 5'd0};
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!edge_slot(slot) && !base_calendar[slot][5]) middle.push_back(slot);
    end
    for (int local_client = 1; local_client < CLIENT_COUNT; local_client++) begin
      for (int index = 0; index < 3 * SLOTS / ROUND_SLOTS; index++) begin
        int pick = (order * 7) % middle.size();
        while (base_calendar[middle[pick]][5]) pick = (pick + 1) % middle.size();
        base_calendar[middle[pick]] = {1'b1, 5'(local_client)};
        order++;
      end
    end
  endfunction

  function automatic int entry_slots(logic [5:0] entries[MAX_SLOTS], int local_client);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) count += (entries[slot] == {1'b1, 5'(local_client)});
    return count;
  endfunction

  // bench view of the group before its enable
  function automatic void model_group();
    identify_group();
    oh_interval[GROUP] = INTERVAL;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * GROUP + local_client;
      client_active[client] = local_client < CLIENT_COUNT;
      client_rows[client] = local_client < CLIENT_COUNT ? ROWS : 0;
      expected[client].delete();
    end
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      calendar[GROUP][0][slot] = base_calendar[slot];
      calendar_previous[GROUP][0][slot] = base_calendar[slot];
      calendar[GROUP][1][slot] = '0;
      calendar_previous[GROUP][1][slot] = '0;
      target_register[slot] = slot < SLOTS ? base_calendar[slot] : '0;
    end
    calendar_in_use[GROUP] = 0;
    calendar_at_enable[GROUP] = 0;
    cr_seen[GROUP] = 0;
    auto_ack[GROUP] = 1'b0;
  endfunction

  function automatic void identify_group();
    group_number[GROUP] = 20'h5a000 + 20'(GROUP * 'h111);
    phy_map[GROUP] = 8'(8'hc3 ^ (GROUP << 2));
  endfunction

  task automatic pace_write(input int client, input bit rate, input logic [31:0] value);
    if (!pace_started[client]) begin
      pace_started[client] = 1'b1;
      pace_started_cycle[client] = cycle;
    end
    reg_write(rate ? address_pace_rate(client) : address_pace_setpoint(client), value);
    if (rate) begin
      pace_rate[client] = int'(value[14:0]);
    end else begin
      pace_setpoint[client] = int'(value[9:0]);
      pace_proportional[client] = int'(value[19:16]);
      pace_integral[client] = int'(value[23:20]);
    end
  endtask

  // load the calendar through TARGET while disabled, then enable and write the pacing contexts
  task automatic bring_up();
    logic [31:0] value;
    longint limit;
    plan_calendar();
    model_group();
    reg_write(address_group(GROUP, OFFSET_OH_INTERVAL), 32'(INTERVAL));
    reg_write(address_group(GROUP, OFFSET_GROUP_NUMBER), 32'(group_number[GROUP]));
    reg_write(address_group(GROUP, OFFSET_PHY_MAP), 32'(phy_map[GROUP]));
    for (int local_client = 0; local_client < CLIENT_COUNT; local_client++) begin
      reg_write(address_client_region(GROUP, local_client), region_value(1'b1, ROWS, ROWS * local_client));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (base_calendar[slot][5]) reg_write(address_target(GROUP, slot), {26'd0, base_calendar[slot]});
    end

    // with calendar B selected, the load fills calendar A
    reg_write(address_group(GROUP, OFFSET_GROUP_CTRL), group_ctrl_value(1'b0, 1'b1));
    reg_write(address_resize_ctrl(GROUP), RESIZE_LOAD);
    limit = cycle + 2000;
    do begin
      reg_read(address_resize_status(GROUP), value);
      if (cycle > limit) begin
        fail($sformatf("group %0d load never ends, RESIZE_STATUS %h", GROUP, value));
        break;
      end
    end while (value[3:0] != 4'(STATE_IDLE));
    reg_write(address_group(GROUP, OFFSET_GROUP_CTRL), group_ctrl_value(1'b0, 1'b0));

    group_state[GROUP] = GROUP_ENABLED;
    reg_write(address_group(GROUP, OFFSET_GROUP_CTRL), group_ctrl_value(1'b1, 1'b0));
    traffic_on[GROUP] = 1'b1;
    for (int local_client = 0; local_client < CLIENT_COUNT; local_client++) begin
      int client = 32 * GROUP + local_client;
      pace_write(client, 1'b1, 32'(slot_rate(entry_slots(base_calendar, local_client), INTERVAL)));
      pace_write(client, 1'b0, setpoint_value(SETPOINT, 2, 8));
    end
    for (int local_client = 0; local_client < CLIENT_COUNT; local_client++) begin
      packets_on[32 * GROUP + local_client] = 1'b1;
    end
    wait_cycles(3 * VISIT_PERIOD + 300);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_clk_domain();
    repeat (8) @(posedge pclk);
    #(PCLK_NS * 0.13ns);
    presetn = 1'b1;
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge pclk);
    wait_cycles(RELEASE_EDGES);
  endtask

  // test-only faults in what the scoreboard is given: one block of the resized client is taken out of
  // its expected stream, or entered twice
  task automatic inject_fault();
    int size = expected[RESIZED].size();
    if (size < 2) begin
      fail($sformatf("no block of client %0d in flight for the %s fault", RESIZED, fault));
      return;
    end
    if (fault == "drop") expected[RESIZED].delete(size / 2);
    else if (fault == "duplicate") expected[RESIZED].insert(size / 2, expected[RESIZED][size / 2]);
    else fail($sformatf("unknown fault %s", fault));
    $display("cycle %0d: fault %s injected in block %0d of %0d expected of client %0d", cycle, fault, size / 2, size,
             RESIZED);
  endtask

  // one trial
  // The resize copies the target into the idle calendar and sends CR. rx_ca then returns CR exactly
  // offset cycles before the second boundary after CR, the first that the copy allows, so that the
  // switch request meets that boundary at the chosen distance.
  task automatic trial(input int offset, input bit grow, output bit near, output int failed, output int in_flight);
    logic [5:0] target[MAX_SLOTS];
    logic [31:0] value;
    longint start;
    longint boundary;
    longint limit;
    longint switched;
    int earlier = failures;
    int switches_before = switches[GROUP];
    int idle = 1 - calendar_in_use[GROUP];
    int new_slots;
    int old_slots;
    int rate;
    near = 1'b0;
    in_flight = 0;

    start = next_boundary_cycle[GROUP] - multiframe + START_PHASE;
    while (start < cycle) start += multiframe;
    wait_until(start);

    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      target[slot] = calendar[GROUP][calendar_in_use[GROUP]][slot];
      if (slot < SLOTS && edge_slot(slot)) target[slot] = grow ? {1'b1, 5'd0} : 6'd0;
    end
    old_slots = entry_slots(calendar[GROUP][calendar_in_use[GROUP]], 0);
    new_slots = entry_slots(target, 0);
    rate = slot_rate(new_slots, INTERVAL);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (target[slot] != target_register[slot]) begin
        reg_write(address_target(GROUP, slot), {26'd0, target[slot]});
        target_register[slot] = target[slot];
      end
    end
    reg_write(address_resize_client(GROUP), resize_client_value(0, rate, resize_reserve(new_slots - old_slots)));

    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      calendar_previous[GROUP][idle][slot] = calendar[GROUP][idle][slot];
      calendar[GROUP][idle][slot] = target[slot];
    end
    calendar_unsettled[GROUP][idle] = 1'b1;
    resize_active[GROUP] = 1'b1;
    cr_free[GROUP] = 1'b1;
    resize_window[RESIZED] = 1'b1;
    reg_write(address_resize_ctrl(GROUP), RESIZE_START);

    // CR at the pins, then the acknowledge
    limit = cycle + 3000;
    while (cr_seen[GROUP] != idle && cycle < limit) @(posedge clk);
    if (cr_seen[GROUP] != idle) fail($sformatf("group %0d never sends CR %0d after a resize start", GROUP, idle));
    boundary = next_boundary_cycle[GROUP];
    if (boundary - cycle < 2 * SWITCH_REQUEST_LEAD || multiframe - (boundary - cycle) < 2 * SWITCH_REQUEST_LEAD) begin
      fail($sformatf("group %0d sent CR %0d cycles before a boundary, too near to time the trial", GROUP,
                     boundary - cycle));
    end
    boundary += multiframe;
    wait_until(boundary - offset - 2);
    @(negedge clk);
    far_ca[GROUP] = idle[0];
    in_flight = expected[RESIZED].size();
    if (fault != "" && grow && offset == fault_offset) inject_fault();

    // the switch at this boundary or the next
    limit = boundary + multiframe + VISIT_PERIOD;
    while (switches[GROUP] == switches_before && cycle <= limit) @(posedge clk);
    switched = switch_cycle[GROUP];
    if (switches[GROUP] == switches_before) begin
      fail($sformatf("group %0d never switches to calendar %0d", GROUP, idle));
    end else if (switched == boundary) begin
      near = 1'b1;
    end else if (switched != boundary + multiframe) begin
      fail($sformatf("group %0d acknowledged %0d cycles before the boundary at %0d switched at %0d", GROUP, offset,
                     boundary, switched));
    end
    calendar_unsettled[GROUP][idle] = 1'b0;
    pace_rate[RESIZED] = rate;

    // the hold ends 4 visits after the switch
    wait_until(switched + HOLD_VISITS * VISIT_PERIOD + 40);
    limit = cycle + VISIT_PERIOD;
    forever begin
      reg_read(address_resize_status(GROUP), value);
      if (value[STATUS_DONE] || cycle > limit) break;
    end
    if (!value[STATUS_DONE] || value[3:0] != 4'(STATE_IDLE) || value[STATUS_ABORT_LOCK]
        || value[STATUS_ABORT_TIMEOUT] || value[STATUS_CALENDAR] != idle[0] || value[STATUS_PENDING]) begin
      fail($sformatf("group %0d RESIZE_STATUS %h after the hold, done with calendar %0d was due", GROUP, value, idle));
    end
    reg_read(address_group(GROUP, OFFSET_GROUP_STATUS), value);
    if (value[1:0] != {1'b0, idle[0]}) fail($sformatf("group %0d GROUP_STATUS %h after the switch", GROUP, value));

    // a counter that counted is cleared, so that the next trial sees only its own
    check_buffers();

    resize_active[GROUP] = 1'b0;
    cr_free[GROUP] = 1'b0;
    resize_window[RESIZED] = 1'b0;

    failed = failures - earlier;
  endtask

  // a grow and a shrink at each offset
  int sweep_offset[$];
  bit sweep_near[$];
  int sweep_failures[$];

  task automatic sweep(input int offset);
    bit near[2];
    int failed[2];
    int in_flight[2];
    for (int index = 0; index < 2; index++) trial(offset, index == 0, near[index], failed[index], in_flight[index]);
    foreach (near[index]) begin
      sweep_offset.push_back(offset);
      sweep_near.push_back(near[index]);
      sweep_failures.push_back(failed[index]);
    end
    $display("offset %0d: grow took the %s boundary with %0d blocks of client %0d queued, shrink the %s with %0d, %0d failures, %s",
             offset, near[0] ? "requested" : "next", in_flight[0], RESIZED, near[1] ? "requested" : "next",
             in_flight[1], failed[0] + failed[1], failed[0] + failed[1] == 0 ? "PASS" : "FAIL");
  endtask

  // OVERFLOW, UNDERRUN, CAL_REFUSED and QUEUE_OVERFLOW, and each region's fill
  task automatic check_buffers();
    int indices[4] = '{2, 3, 6, 7};
    logic [31:0] value;
    foreach (indices[index]) begin
      reg_read(address_counter(GROUP, indices[index]), value);
      if (value != 0) begin
        fail($sformatf("group %0d %s is %0d", GROUP, counter_name(indices[index]), value));
        reg_write(address_counter(GROUP, indices[index]), 32'h0);
      end
    end
    for (int local_client = 0; local_client < CLIENT_COUNT; local_client++) begin
      reg_read(address_occupancy(GROUP, local_client), value);
      if (value > 32'(8 * ROWS)) begin
        fail($sformatf("OCCUPANCY of client %0d is %0d in a region of %0d blocks", 32 * GROUP + local_client, value,
                       8 * ROWS));
      end
    end
  endtask

  // drain the sources and compare every client's stream to its end
  task automatic drain();
    longint limit;
    for (int client = 0; client < ALL_CLIENTS; client++) packets_on[client] = 1'b0;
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

  initial begin
    string failing = "";
    string line = "";
    int threshold = -1;
    int listed = -1;
    int earlier;
    if (!$value$plusargs("offset_first=%d", offset_first)) offset_first = 0;
    if (!$value$plusargs("offset_last=%d", offset_last)) offset_last = 2 * SWITCH_REQUEST_LEAD;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("fault_offset=%d", fault_offset)) fault_offset = (offset_first + offset_last) / 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clear_all();
    failure_limit = 1000;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    multiframe = multiframe_cycles(INTERVAL);
    watchdog_cycles = longint'(offset_last - offset_first + 1) * 6 * multiframe + 40000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1ps;
    $display("offset sweep of group %0d, offsets %0d to %0d, overhead interval %0d, multiframe %0d cycles, %0d instances",
             GROUP, offset_first, offset_last, INTERVAL, multiframe, INSTANCES);
    reset_both();
    bring_up();
    if (failures != 0) failing = " bring-up";

    for (int offset = offset_first; offset <= offset_last; offset++) sweep(offset);

    earlier = failures;
    drain();
    if (failures != earlier) failing = {failing, " drain"};

    // a request taken at its boundary must not be followed by a later one that missed it
    foreach (sweep_offset[index]) begin
      line = {line, sweep_near[index] ? "N" : "F"};
      if (sweep_near[index] && threshold < 0) threshold = sweep_offset[index];
      if (!sweep_near[index] && threshold >= 0) begin
        fail($sformatf("rx_ca %0d cycles before a boundary missed it, an earlier one at %0d did not",
                       sweep_offset[index], threshold));
        sweep_failures[index]++;
      end
      if (sweep_near[index] && sweep_offset[index] < SWITCH_REQUEST_LEAD / 2) begin
        fail($sformatf("rx_ca only %0d cycles before a boundary still took it", sweep_offset[index]));
        sweep_failures[index]++;
      end
    end
    $display("checked %0d slots and %0d overhead blocks, %0d credits", slots_checked, overhead_checked, credits_seen);
    if (slots_checked == 0) begin
      fail("no slot was checked");
      failing = {failing, " none-checked"};
    end
    $display("boundary taken from offset %0d to %0d, grow then shrink (N the requested one, F the next): %s",
             offset_first, offset_last, line);
    if (threshold >= 0) $display("the first offset that takes its boundary is %0d", threshold);
    else $display("no offset took its boundary");
    foreach (sweep_offset[index]) begin
      if (sweep_failures[index] > 0 && sweep_offset[index] != listed) begin
        failing = {failing, $sformatf(" %0d", sweep_offset[index])};
        listed = sweep_offset[index];
      end
    end
    if (failing == "" && failures == 0) $display("OFFSET-SWEEP PASS");
    else $display("OFFSET-SWEEP FAIL offsets%s", failing == "" ? " none, failures outside the trials" : failing);
    $finish;
  end

endmodule
