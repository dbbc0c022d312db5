package fxs_tb_pkg;

  import fxs_ref_pkg::*;

  localparam int INSTANCES = fxs_pkg::INSTANCES;
  localparam int SLOTS = ROUND_SLOTS * INSTANCES;
  localparam int ECHO_LIMIT = 64;

  // The walk reads the calendar further ahead with the deeper queues of 3 and 4 instances, and at 4 by
  // one more overhead block at an interval of 1.
  localparam int READ_LEAD = CALENDAR_READ_LEAD + (INSTANCES == 2 ? 0 : INSTANCES == 3 ? 8 : 15);

  // run
  longint cycle;
  int failures;
  int failure_limit;
  int trace_client;
  longint unsigned random_state;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == failure_limit) begin
      $display("stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint modulo(longint value, longint period);
    longint result = value % period;
    return result < 0 ? result + period : result;
  endfunction

  // group view
  typedef enum int {
    GROUP_DISABLED,
    GROUP_ENABLED
  } group_state_t;

  group_state_t group_state[GROUPS];
  int oh_interval[GROUPS];
  logic [19:0] group_number[GROUPS];
  logic [7:0] phy_map[GROUPS];
  logic [7:0] phy_number[GROUPS][4];

  // calendars: entry {valid, client}
  logic [5:0] calendar[GROUPS][2][MAX_SLOTS];
  logic [5:0] calendar_previous[GROUPS][2][MAX_SLOTS];
  bit calendar_unsettled[GROUPS][2];
  int calendar_in_use[GROUPS];
  int calendar_at_enable[GROUPS];

  // switch and request as seen in the overhead
  int cr_seen[GROUPS];
  bit cr_free[GROUPS];
  bit resize_active[GROUPS];
  bit switch_allowed[GROUPS];
  longint flip_multiframe[GROUPS];
  int switches[GROUPS];
  longint switch_cycle[GROUPS];
  bit switch_far_ca[GROUPS];
  bit switch_far_lock[GROUPS];
  longint boundary_log[GROUPS][$];
  longint cr_log_cycle[GROUPS][$];
  bit cr_log_value[GROUPS][$];
  longint next_boundary_cycle[GROUPS];
  longint first_overhead_cycle[GROUPS];
  longint last_slot_before_boundary[GROUPS][4];

  // far end
  bit far_lock[GROUPS];
  bit far_cr[GROUPS];
  bit far_ca[GROUPS];
  bit far_ccc[GROUPS];
  bit auto_ack[GROUPS];
  int echo_delay[GROUPS];
  longint echo_cycle[GROUPS][$];
  bit echo_value[GROUPS][$];
  bit ca_expected[GROUPS];
  longint ca_change_cycle[GROUPS][$];
  bit ca_change_value[GROUPS][$];

  // clients
  bit client_active[ALL_CLIENTS];
  int client_rows[ALL_CLIENTS];
  longint accepted[ALL_CLIENTS];
  block_t expected[ALL_CLIENTS][$];
  bit received_inside[ALL_CLIENTS];

  // blocks ever accepted for a client's stream, and how many of the first of them a disable may drop
  longint expected_pushed[ALL_CLIENTS];
  longint discard_end[ALL_CLIENTS];
  longint discarded;
  longint idles_sent[ALL_CLIENTS];
  longint idles_received[ALL_CLIENTS];

  // idles sent while the client's low mark surely applied, counted per gap between packets
  bit idle_double[ALL_CLIENTS];
  bit gap_exact[ALL_CLIENTS];
  int gap_doubled[ALL_CLIENTS];
  int gap_doubled_log[ALL_CLIENTS][$];
  int gap_received[ALL_CLIENTS];
  longint gaps_checked;

  // packet source of each client
  bit packets_on[ALL_CLIENTS];
  bit source_inside[ALL_CLIENTS];
  int source_left[ALL_CLIENTS];
  int source_gap[ALL_CLIENTS];
  int source_tail[ALL_CLIENTS];
  longint source_sequence[ALL_CLIENTS];
  int largest_bytes;
  bit largest_only;
  int packet_blocks_low;
  int packet_blocks_high;
  int gap_low;
  int gap_high;

  // pacing contexts as written
  bit pace_started[ALL_CLIENTS];
  longint pace_started_cycle[ALL_CLIENTS];
  int pace_rate[ALL_CLIENTS];
  int pace_setpoint[ALL_CLIENTS];
  int pace_proportional[ALL_CLIENTS];
  int pace_integral[ALL_CLIENTS];
  longint pace_zero_cycle[ALL_CLIENTS];

  // credits
  typedef enum int {
    SPREAD_NOMINAL,
    SPREAD_EARLY,
    SPREAD_LATE,
    SPREAD_MIXED
  } spread_t;

  bit traffic_on[GROUPS];
  bit group_settling[GROUPS];
  spread_t spread[ALL_CLIENTS];
  spread_t window_spread[ALL_CLIENTS];
  bit credit_open[ALL_CLIENTS];
  int credit_count[ALL_CLIENTS];
  longint credit_cycle[ALL_CLIENTS];
  int credit_used[ALL_CLIENTS];
  int credit_windows[ALL_CLIENTS];
  longint regular_cycle[ALL_CLIENTS];
  bit resize_window[ALL_CLIENTS];
  bit credit_ignored[ALL_CLIENTS];
  int out_of_turn[ALL_CLIENTS];
  longint out_of_turn_cycle[ALL_CLIENTS];
  int out_of_turn_count[ALL_CLIENTS];
  int out_of_turn_gap[ALL_CLIENTS];
  longint port_credit_cycle[CREDIT_PORTS];
  longint credit_log_cycle[ALL_CLIENTS][$];
  int credit_log_count[ALL_CLIENTS][$];
  longint credits_seen;

  // lane injections for the next cycles
  typedef struct {
    longint at_cycle;
    int lane;
    int client;
    block_t block;
    bit accept;
  } injection_t;

  injection_t injections[$];

  // bank alignment and the client kept empty
  bit bank_align[GROUPS];
  int empty_client;
  bit empty_request;
  int empty_events;
  int aligned_cycles;
  int idle_align_clients[$];
  int idle_align_events;

  // pcs side
  bit stream_locked[STREAMS];
  longint ready_count[STREAMS];
  longint stream_elements[STREAMS];
  longint stall_element[STREAMS];
  int stall_length[STREAMS];
  int stalls_done[STREAMS];
  longint ready_low_until[STREAMS];
  bit figure_window;
  bit figure_group[GROUPS];
  longint figure_blocks;
  longint figure_ready;
  longint slots_checked;
  longint overhead_checked;

  // expected counter values
  int expected_drop_group[GROUPS];
  int expected_drop_inactive[GROUPS];
  bit underrun_allowed[ALL_CLIENTS];
  int underruns_seen[GROUPS];

  function automatic string block_text(block_t block);
    block_kind_t kind = classify(block);
    if (kind == KIND_DATA) begin
      return $sformatf("data(client %0d seq %0d)", block[65:59], block[58:27]);
    end
    if (kind == KIND_START || kind == KIND_TERMINATE) begin
      return $sformatf("%s(client %0d seq %0d)", kind_name(kind), block[65:59], block[58:35]);
    end
    return $sformatf("%s(%h)", kind_name(kind), block);
  endfunction

  // the client's oldest outstanding block is one that a disable may have dropped
  function automatic bit discard_pending(int client);
    return expected[client].size() > 0 && expected_pushed[client] - expected[client].size() < discard_end[client];
  endfunction

  function automatic int entry_client(int group, logic [5:0] entry);
    return 32 * group + int'(entry[4:0]);
  endfunction

  // boundary at the pins that is the n-th at or after a cycle, counting from 1
  function automatic longint boundary_after(int group, longint from_cycle, int count);
    int seen = 0;
    foreach (boundary_log[group][index]) begin
      if (boundary_log[group][index] >= from_cycle) begin
        seen++;
        if (seen == count) return boundary_log[group][index];
      end
    end
    return -1;
  endfunction

  // cycles that a stream's block lags the most advanced instance of its group
  function automatic longint stream_lag(int stream);
    int group = stream / 4;
    longint most = 0;
    for (int index = 0; index < INSTANCES; index++) begin
      if (ready_count[4 * group + index] > most) most = ready_count[4 * group + index];
    end
    return most - ready_count[stream];
  endfunction

  // state that a reset of the clk domain clears
  function automatic void clear_clk_domain();
    for (int group = 0; group < GROUPS; group++) begin
      group_state[group] = GROUP_DISABLED;
      oh_interval[group] = 1023;
      group_number[group] = '0;
      phy_map[group] = '0;
      for (int index = 0; index < 4; index++) phy_number[group][index] = 8'(index + 1);
      for (int select = 0; select < 2; select++) begin
        calendar_unsettled[group][select] = 1'b0;
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          calendar[group][select][slot] = '0;
          calendar_previous[group][select][slot] = '0;
        end
      end
      calendar_in_use[group] = 0;
      calendar_at_enable[group] = 0;
      cr_seen[group] = 0;
      cr_free[group] = 1'b0;
      resize_active[group] = 1'b0;
      switch_allowed[group] = 1'b0;
      flip_multiframe[group] = -1;
      boundary_log[group].delete();
      cr_log_cycle[group].delete();
      cr_log_value[group].delete();
      next_boundary_cycle[group] = -1;
      first_overhead_cycle[group] = -1;
      for (int index = 0; index < 4; index++) begin
        last_slot_before_boundary[group][index] = -1;
      end
      traffic_on[group] = 1'b0;
      group_settling[group] = 1'b0;
      bank_align[group] = 1'b0;
      ca_expected[group] = 1'b0;
      ca_change_cycle[group].delete();
      ca_change_value[group].delete();
      ca_change_cycle[group].push_back(cycle);
      ca_change_value[group].push_back(1'b0);
      echo_cycle[group].delete();
      echo_value[group].delete();
      expected_drop_group[group] = 0;
      expected_drop_inactive[group] = 0;
      underruns_seen[group] = 0;
    end
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      client_active[client] = 1'b0;
      client_rows[client] = 0;
      accepted[client] = 0;
      expected[client].delete();
      expected_pushed[client] = 0;
      discard_end[client] = 0;
      received_inside[client] = 1'b0;
      source_inside[client] = 1'b0;
      source_left[client] = 0;
      source_gap[client] = 0;
      packets_on[client] = 1'b0;
      pace_started[client] = 1'b0;
      pace_started_cycle[client] = -1;
      pace_rate[client] = 0;
      pace_setpoint[client] = 0;
      pace_proportional[client] = 0;
      pace_integral[client] = 0;
      pace_zero_cycle[client] = -1;
      credit_open[client] = 1'b0;
      credit_windows[client] = 0;
      regular_cycle[client] = -1;
      resize_window[client] = 1'b0;
      credit_ignored[client] = 1'b0;
      underrun_allowed[client] = 1'b0;
      gap_exact[client] = 1'b0;
    end
    for (int port = 0; port < CREDIT_PORTS; port++) port_credit_cycle[port] = -1000;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_locked[stream] = 1'b0;
      ready_count[stream] = 0;
      stream_elements[stream] = 0;
      stall_element[stream] = -1;
    end
    injections.delete();
  endfunction

  function automatic void clear_all();
    cycle = 0;
    failures = 0;
    if (!$value$plusargs("max_failures=%d", failure_limit)) failure_limit = 12;
    if (!$value$plusargs("trace_client=%d", trace_client)) trace_client = -1;
    largest_bytes = 1518;
    largest_only = 1'b0;
    packet_blocks_low = 0;
    packet_blocks_high = 0;
    gap_low = 1;
    gap_high = 4;
    empty_client = -1;
    empty_request = 1'b0;
    empty_events = 0;
    aligned_cycles = 0;
    idle_align_clients.delete();
    idle_align_events = 0;
    figure_window = 1'b0;
    for (int group = 0; group < GROUPS; group++) figure_group[group] = 1'b1;
    figure_blocks = 0;
    figure_ready = 0;
    slots_checked = 0;
    overhead_checked = 0;
    gaps_checked = 0;
    credits_seen = 0;
    discarded = 0;
    for (int group = 0; group < GROUPS; group++) begin
      far_lock[group] = 1'b1;
      far_cr[group] = 1'b0;
      far_ca[group] = 1'b0;
      far_ccc[group] = 1'b0;
      auto_ack[group] = 1'b1;
      echo_delay[group] = 96;
      switches[group] = 0;
      switch_cycle[group] = -1;
      switch_far_ca[group] = 1'b0;
      switch_far_lock[group] = 1'b0;
    end
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      source_sequence[client] = 0;
      spread[client] = SPREAD_NOMINAL;
      window_spread[client] = SPREAD_NOMINAL;
      out_of_turn[client] = 0;
      out_of_turn_cycle[client] = -1;
      out_of_turn_count[client] = -1;
      out_of_turn_gap[client] = -1;
      idles_sent[client] = 0;
      idles_received[client] = 0;
      idle_double[client] = 1'b0;
      gap_doubled[client] = 0;
      gap_doubled_log[client].delete();
      gap_received[client] = 0;
      credit_log_cycle[client].delete();
      credit_log_count[client].delete();
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stall_length[stream] = 0;
      stalls_done[stream] = 0;
      ready_low_until[stream] = 0;
    end
    clear_clk_domain();
  endfunction

endpackage
