module fxs_tb_switch
  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic [15:0]   sw_valid,
  output logic [111:0]  sw_client,
  output logic [1055:0] sw_block,
  input  logic [15:0]   sw_credit_valid,
  input  logic [111:0]  sw_credit_client,
  input  logic [191:0]  sw_credit_count
);

  timeunit 1ns;
  timeprecision 1ps;

  int reset_cycles;
  logic [15:0] valid_next;
  logic [111:0] client_next;
  logic [1055:0] block_next;

  initial begin
    sw_valid = '0;
    sw_client = '0;
    sw_block = '0;
    reset_cycles = 0;
  end

  // packet sizes in bytes
  function automatic int packet_bytes();
    int pick;
    if (largest_only) return largest_bytes;
    pick = random_range(0, 15);
    case (pick)
      0, 1, 2: return 64;
      3: return 65;
      4: return 128;
      5: return 256;
      6: return 512;
      7: return 1024;
      8: return largest_bytes;
      9: return 1500;
      default: return random_range(64, largest_bytes);
    endcase
  endfunction

  function automatic logic [24:0] block_hash(int client, longint number);
    logic [31:0] mixed = 32'(number) * 32'h9e37_79b1 ^ (32'(client) << 20);
    return mixed[31:7];
  endfunction

  function automatic block_t make_data(int client, longint number);
    return {7'(client), 32'(number), block_hash(client, number), SYNC_DATA};
  endfunction

  function automatic block_t make_control(int client, longint number, logic [7:0] block_type);
    return {7'(client), 24'(number), block_hash(client, number), block_type, SYNC_CONTROL};
  endfunction

  // next block of a client's packet source
  function automatic block_t next_block(int client);
    block_t block;
    if (source_inside[client]) begin
      if (source_left[client] == 1) begin
        block = make_control(client, source_sequence[client], terminate_type(source_tail[client]));
        source_inside[client] = 1'b0;
        source_gap[client] = random_range(gap_low, gap_high);
      end else begin
        block = make_data(client, source_sequence[client]);
      end
      source_left[client]--;
      source_sequence[client]++;
      return block;
    end
    if (source_gap[client] > 0 || !packets_on[client] || credit_windows[client] < 3) begin
      if (source_gap[client] > 0) source_gap[client]--;
      return IDLE_BLOCK;
    end
    begin
      int bytes = packet_bytes();
      int payload = bytes - 7;
      source_left[client] = 1 + payload / 8;
      source_tail[client] = payload % 8;

      // packets counted in blocks, start and terminate included
      if (packet_blocks_high > 0) begin
        source_left[client] = random_range(packet_blocks_low, packet_blocks_high) - 1;
        source_tail[client] = random_range(0, 7);
      end
      source_inside[client] = 1'b1;
      block = make_control(client, source_sequence[client], TYPE_START);
      source_sequence[client]++;
      return block;
    end
  endfunction

  function automatic void put_lane(int lane, int client, block_t block, bit accept);
    if (client == trace_client) note($sformatf("lane %0d carries %s, accepted %0d", lane, block_text(block), accept));
    valid_next[lane] = 1'b1;
    client_next[7 * lane +: 7] = 7'(client);
    block_next[66 * lane +: 66] = block;
    if (accept) begin
      accepted[client]++;
      if (classify(block) != KIND_IDLE) begin
        expected[client].push_back(block);
        expected_pushed[client]++;
      end
      if (classify(block) == KIND_IDLE && idle_double[client]) gap_doubled[client]++;
      if (classify(block) == KIND_START) begin
        gap_doubled_log[client].push_back(gap_doubled[client]);
        gap_doubled[client] = 0;
      end
    end
    if (classify(block) == KIND_IDLE) idles_sent[client]++;
  endfunction

  // credits at the pins
  function automatic void take_credits();
    for (int port = 0; port < CREDIT_PORTS; port++) begin
      if (sw_credit_valid[port]) begin
        int client = int'(sw_credit_client[7 * port +: 7]);
        int count = int'(sw_credit_count[12 * port +: 12]);
        int group = client_group(client);
        credits_seen++;
        if (client == trace_client) note($sformatf("credit %0d on port %0d", count, port));
        if (credit_port(client) != port) begin
          fail($sformatf("credit for client %0d on port %0d", client, port));
        end
        if (!pace_started[client] || pace_started_cycle[client] >= cycle) begin
          fail($sformatf("credit %0d for client %0d before its pacing context was written", count, client));
        end else if (pace_zero_cycle[client] >= 0 && cycle > pace_zero_cycle[client]) begin
          fail($sformatf("credit %0d for client %0d whose rate and setpoint are zero", count, client));
        end

        // regular credits keep their period through a resize
        if (regular_cycle[client] < 0 || cycle - regular_cycle[client] == VISIT_PERIOD) begin
          regular_cycle[client] = cycle;
        end else if (resize_window[client]) begin
          out_of_turn[client]++;
          out_of_turn_cycle[client] = cycle;
          out_of_turn_count[client] = count;
          out_of_turn_gap[client] = int'(cycle - port_credit_cycle[port]);
        end else begin
          fail($sformatf("credit for client %0d %0d cycles after the previous regular one",
                         client, cycle - regular_cycle[client]));
          regular_cycle[client] = cycle;
        end
        port_credit_cycle[port] = cycle;

        credit_log_cycle[client].push_back(cycle);
        credit_log_count[client].push_back(count);
        if (credit_log_cycle[client].size() > 64) begin
          void'(credit_log_cycle[client].pop_front());
          void'(credit_log_count[client].pop_front());
        end

        // a group that is not yet carrying traffic leaves its credits unused
        credit_open[client] = traffic_on[group];
        credit_count[client] = count;
        credit_cycle[client] = cycle;
        credit_used[client] = 0;
        if (traffic_on[group]) credit_windows[client]++;
        window_spread[client] = spread[client];
        if (spread[client] == SPREAD_MIXED) window_spread[client] = spread_t'(random_range(0, 2));
      end
    end
  endfunction

  // missing regular credits
  function automatic void watch_credits();
    for (int client = 0; client < ALL_CLIENTS; client++) begin
      if (regular_cycle[client] >= 0 && pace_zero_cycle[client] < 0
          && cycle - regular_cycle[client] > VISIT_PERIOD) begin
        fail($sformatf("no credit for client %0d for %0d cycles", client, cycle - regular_cycle[client]));
        regular_cycle[client] = cycle;
      end
    end
  endfunction

  // limits of the spreading rule after n cycles of a window
  function automatic int rule_low(int count, int elapsed);
    int low = (count * elapsed + VISIT_PERIOD - 1) / VISIT_PERIOD - 1;
    if (elapsed >= VISIT_PERIOD) return count;
    return low < 0 ? 0 : low;
  endfunction

  function automatic int rule_high(int count, int elapsed);
    int high = (count * elapsed) / VISIT_PERIOD + 1;
    return high > count ? count : high;
  endfunction

  function automatic int spread_target(int client, int elapsed);
    int count = credit_count[client];
    case (window_spread[client])
      SPREAD_EARLY: return rule_high(count, elapsed);
      SPREAD_LATE: return rule_low(count, elapsed);
      default: return (count * elapsed + VISIT_PERIOD / 2) / VISIT_PERIOD;
    endcase
  endfunction

  function automatic int next_bank(int client);
    return int'((accepted[client] + longint'(client_local(client))) % BANKS);
  endfunction

  function automatic void plan_group(int group);
    int must[GROUP_CLIENTS];
    int want[GROUP_CLIENTS];
    int can[GROUP_CLIENTS];
    int take[GROUP_CLIENTS];
    int lanes_free;
    int must_total;
    int start;
    int lane;
    bit used[4];

    for (int index = 0; index < 4; index++) used[index] = 1'b0;
    lanes_free = 4;

    // injections
    for (int index = 0; index < injections.size(); index++) begin
      if (injections[index].at_cycle == cycle + 1 && injections[index].lane / 4 == group) begin
        put_lane(injections[index].lane, injections[index].client, injections[index].block,
                 injections[index].accept);
        used[injections[index].lane % 4] = 1'b1;
        lanes_free--;
      end
    end

    if (!traffic_on[group]) return;

    must_total = 0;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      must[local_client] = 0;
      want[local_client] = 0;
      can[local_client] = 0;
      take[local_client] = 0;
      if (credit_open[client] && !credit_ignored[client]) begin
        longint elapsed = cycle + 1 - credit_cycle[client];
        if (elapsed > VISIT_PERIOD) begin
          credit_open[client] = 1'b0;
        end else begin
          int count = credit_count[client];
          int used_now = credit_used[client];
          int low = rule_low(count, int'(elapsed));
          int high = rule_high(count, int'(elapsed));
          int target = spread_target(client, int'(elapsed));
          must[local_client] = low > used_now ? low - used_now : 0;
          want[local_client] = target > used_now ? target - used_now : 0;
          can[local_client] = high > used_now ? high - used_now : 0;
          must_total += must[local_client];
        end
      end
    end

    if (must_total > lanes_free) begin
      fail($sformatf("switch model of group %0d needs %0d lanes to keep the spreading rule", group, must_total));
    end

    start = random_range(0, GROUP_CLIENTS - 1);

    // blocks the rule demands now
    for (int step = 0; step < GROUP_CLIENTS; step++) begin
      int local_client = (start + step) % GROUP_CLIENTS;
      while (take[local_client] < must[local_client] && lanes_free > 0) begin
        take[local_client]++;
        lanes_free--;
      end
    end

    // four idles of marked clients in one cycle
    if (idle_align_clients.size() > 0 && lanes_free == 4) begin
      bit ready_all = 1'b1;
      foreach (idle_align_clients[index]) begin
        int client = idle_align_clients[index];
        if (client_group(client) != group || can[client_local(client)] == 0 || source_inside[client]
            || packets_on[client]) ready_all = 1'b0;
      end
      if (ready_all && idle_align_clients.size() == 4) begin
        foreach (idle_align_clients[index]) take[client_local(idle_align_clients[index])] = 1;
        lanes_free = 0;
        idle_align_events++;
      end
    end

    // several writes on one bank
    if (bank_align[group] && lanes_free > 1) begin
      int best_bank = -1;
      int best_count = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int count = 0;
        for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
          int client = 32 * group + local_client;
          if (take[local_client] == 0 && can[local_client] > 0 && next_bank(client) == bank) count++;
        end
        if (count > best_count) begin
          best_count = count;
          best_bank = bank;
        end
      end
      if (best_count >= 2) begin
        for (int step = 0; step < GROUP_CLIENTS && lanes_free > 0; step++) begin
          int local_client = (start + step) % GROUP_CLIENTS;
          int client = 32 * group + local_client;
          if (take[local_client] == 0 && can[local_client] > 0 && next_bank(client) == best_bank) begin
            take[local_client] = 1;
            lanes_free--;
          end
        end
        if (best_count >= 4) aligned_cycles++;
      end
    end

    // blocks the spreading mode asks for
    for (int step = 0; step < GROUP_CLIENTS; step++) begin
      int local_client = (start + step) % GROUP_CLIENTS;
      if (idle_align_clients.size() > 0) begin
        bit marked = 1'b0;
        foreach (idle_align_clients[index]) marked |= (idle_align_clients[index] == 32 * group + local_client);
        if (marked && take[local_client] >= must[local_client]) continue;
      end
      while (take[local_client] < want[local_client] && lanes_free > 0) begin
        take[local_client]++;
        lanes_free--;
      end
    end

    // free lanes go to the clients that the rule will press soonest
    while (lanes_free > 0) begin
      int best = -1;
      int best_urgency = 0;
      for (int step = 0; step < GROUP_CLIENTS; step++) begin
        int local_client = (start + step) % GROUP_CLIENTS;
        int client = 32 * group + local_client;
        if (can[local_client] > take[local_client]) begin
          int ahead = int'(cycle + 1 - credit_cycle[client]) + 6;
          int urgency = rule_low(credit_count[client], ahead > VISIT_PERIOD ? VISIT_PERIOD : ahead)
                      - credit_used[client] - take[local_client];
          if (urgency > best_urgency) begin
            best_urgency = urgency;
            best = local_client;
          end
        end
      end
      if (best < 0) break;
      take[best]++;
      lanes_free--;
    end

    // lanes in client order from a random start, each client's blocks on increasing lanes
    lane = 0;
    for (int step = 0; step < GROUP_CLIENTS; step++) begin
      int local_client = (start + step) % GROUP_CLIENTS;
      int client = 32 * group + local_client;
      for (int block_index = 0; block_index < take[local_client]; block_index++) begin
        while (lane < 4 && used[lane]) lane++;
        if (lane < 4) begin
          put_lane(4 * group + lane, client, next_block(client), client_active[client]);
          used[lane] = 1'b1;
          credit_used[client]++;
        end
      end
    end

    // own check of the spreading rule
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int client = 32 * group + local_client;
      if (credit_open[client] && !credit_ignored[client]) begin
        int elapsed = int'(cycle + 1 - credit_cycle[client]);
        int count = credit_count[client];
        if (credit_used[client] < rule_low(count, elapsed) || credit_used[client] > rule_high(count, elapsed)) begin
          fail($sformatf("switch model sent %0d blocks of client %0d in %0d cycles of a credit of %0d",
                         credit_used[client], client, elapsed, count));
        end
      end
    end
  endfunction

  function automatic int must_now(int client);
    longint elapsed = cycle + 1 - credit_cycle[client];
    int low;
    if (!credit_open[client] || elapsed > VISIT_PERIOD) return 0;
    low = rule_low(credit_count[client], int'(elapsed));
    return low > credit_used[client] ? low - credit_used[client] : 0;
  endfunction

  // an empty client's block among three other writes to its bank
  function automatic void plan_empty_client();
    int client = empty_client;
    int group = client_group(client);
    int bank = next_bank(client);
    int partners[$];
    bit pair = (random32() % 2) == 1;
    if (!empty_request || !traffic_on[group]) return;
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      if (must_now(32 * group + local_client) > 0) return;
    end
    for (int local_client = 0; local_client < GROUP_CLIENTS; local_client++) begin
      int other = 32 * group + local_client;
      if (other != client && credit_open[other]) begin
        int elapsed = int'(cycle + 1 - credit_cycle[other]);
        if (elapsed <= VISIT_PERIOD && credit_used[other] < rule_high(credit_count[other], elapsed)
            && next_bank(other) == bank) partners.push_back(other);
      end
    end
    if (partners.size() < (pair ? 2 : 3)) return;
    for (int index = 0; index < (pair ? 2 : 3); index++) begin
      int other = partners[index];
      injections.push_back('{cycle + 1, 4 * group + index, other, next_block(other), 1'b1});
      credit_used[other]++;
    end
    if (pair) begin
      injections.push_back('{cycle + 1, 4 * group + 2, client,
                             make_control(client, source_sequence[client], TYPE_START), 1'b1});
      injections.push_back('{cycle + 1, 4 * group + 3, client,
                             make_control(client, source_sequence[client] + 1, terminate_type(3)), 1'b1});
      source_sequence[client] += 2;
    end else begin
      injections.push_back('{cycle + 1, 4 * group + 3, client, IDLE_BLOCK, 1'b1});
    end
    empty_request = 1'b0;
    empty_events++;
  endfunction

  always @(posedge clk) begin
    valid_next = '0;
    client_next = '0;
    block_next = '0;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 4 && sw_credit_valid != '0) fail("credit valid while rst_n is low");
      for (int group = 0; group < GROUPS; group++) plan_group(group);
    end else begin
      reset_cycles = 0;
      take_credits();
      watch_credits();
      if (empty_client >= 0) plan_empty_client();
      for (int group = 0; group < GROUPS; group++) plan_group(group);
    end
    for (int index = injections.size() - 1; index >= 0; index--) begin
      if (injections[index].at_cycle <= cycle + 1) injections.delete(index);
    end
    sw_valid <= valid_next;
    sw_client <= client_next;
    sw_block <= block_next;
  end

endmodule
