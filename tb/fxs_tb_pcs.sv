module fxs_tb_pcs
  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1055:0] pcs_block,
  output logic [15:0]   pcs_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    block_t block;
    longint round;
    int position;
    bit calendar;
    bit counted;
  } slot_entry_t;

  logic [7:0] ready_history[STREAMS];
  block_t last_block[STREAMS];
  bit in_overhead[STREAMS];
  int frame[STREAMS];
  int overhead_index[STREAMS];
  int round_in_interval[STREAMS];
  int position[STREAMS];
  longint multiframe[STREAMS];
  bit stream_calendar[STREAMS];
  block_t first_block[STREAMS];
  longint last_slot_cycle[STREAMS];
  slot_entry_t slot_queue[STREAMS][$];

  longint merge_round[GROUPS];
  int merge_position[GROUPS];
  int merge_instance[GROUPS];
  bit merge_calendar[GROUPS];
  bit merge_started[GROUPS];

  int reset_cycles;
  bit reset_reported;
  logic [15:0] ready_next;

  initial begin
    pcs_ready = '0;
    reset_cycles = 0;
    reset_reported = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_history[stream] = '0;
      last_block[stream] = ERROR_BLOCK;
    end
    for (int group = 0; group < GROUPS; group++) merge_started[group] = 1'b0;
  end

  function automatic void unlock(int stream);
    stream_locked[stream] = 1'b0;
    slot_queue[stream].delete();
  endfunction

  function automatic void unlock_group(int group);
    for (int index = 0; index < 4; index++) unlock(4 * group + index);
    merge_started[group] = 1'b0;
  endfunction

  // CA follows rx_cr within one overhead interval, a lagging instance later still
  function automatic bit ca_acceptable(int group, bit value);
    longint window = interval_blocks(oh_interval[group]) + READY_LATENCY + STALL_LIMIT + 8;
    for (int index = ca_change_cycle[group].size() - 1; index >= 0; index--) begin
      if (ca_change_value[group][index] == value) return 1'b1;
      if (ca_change_cycle[group][index] < cycle - window) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit entry_acceptable(int group, int select, int slot, logic [5:0] entry);
    if (calendar[group][select][slot] == entry) return 1'b1;
    return calendar_unsettled[group][select] && calendar_previous[group][select][slot] == entry;
  endfunction

  function automatic void lock_stream(int stream, block_t block);
    int group = stream / 4;
    int instance_index = stream % 4;
    stream_locked[stream] = 1'b1;
    frame[stream] = int'(block[54:47]);
    overhead_index[stream] = 0;
    multiframe[stream] = 0;
    stream_calendar[stream] = block[14];
    in_overhead[stream] = 1'b1;
    round_in_interval[stream] = 0;
    position[stream] = 0;
    stream_elements[stream] = 0;
    last_slot_cycle[stream] = -1;
    slot_queue[stream].delete();
    if (frame[stream] != 0) begin
      fail($sformatf("stream %0d of group %0d starts at frame %0d, not at frame 0 of a multiframe", stream, group,
                     frame[stream]));
    end
    if (block[14] != calendar_at_enable[group]) begin
      fail($sformatf("stream %0d starts with C %0d, calendar %0d was selected", stream, block[14],
                     calendar_at_enable[group]));
    end
    if (!merge_started[group]) begin
      merge_started[group] = 1'b1;
      merge_round[group] = longint'(frame[stream] * FRAME_BLOCKS) * oh_interval[group];
      merge_position[group] = 0;
      merge_instance[group] = 0;
    end
    if (instance_index == 0) begin
      next_boundary_cycle[group] = -1;
      first_overhead_cycle[group] = cycle;
    end
  endfunction

  function automatic bit check_overhead(int stream, block_t block);
    int group = stream / 4;
    int instance_index = stream % 4;
    int block_number = overhead_index[stream];
    int frame_number = frame[stream];
    block_t expected_block;
    if (block_number == 0) begin
      bit calendar_bit = block[14];
      bit request = block[17];
      bit acknowledge = block[18];
      expected_block = overhead_first(calendar_bit, request, acknowledge, group_number[group],
                                      phy_number[group][instance_index], frame_number);
      if (block !== expected_block) begin
        fail($sformatf("stream %0d frame %0d overhead block 0 is %h, expected %h", stream, frame_number,
                       block, expected_block));
        return 1'b0;
      end
      if (frame_number == 0) begin
        last_slot_before_boundary[group][instance_index] = last_slot_cycle[stream];
        if (instance_index == 0) begin
          boundary_log[group].push_back(cycle);
          cr_log_cycle[group].push_back(cycle);
          cr_log_value[group].push_back(request);
        end
        if (calendar_bit != stream_calendar[stream]) begin
          if (flip_multiframe[group] == multiframe[stream]) begin
          end else if (switch_allowed[group]) begin
            flip_multiframe[group] = multiframe[stream];
            switch_allowed[group] = 1'b0;
            switches[group]++;
            switch_cycle[group] = cycle;
            switch_far_ca[group] = far_ca[group];
            switch_far_lock[group] = far_lock[group];
            calendar_in_use[group] = calendar_bit;
            note($sformatf("group %0d switches to calendar %0d", group, calendar_bit));
          end else begin
            fail($sformatf("stream %0d switches C to %0d without an acknowledged request", stream,
                           calendar_bit));
          end
        end else if (flip_multiframe[group] == multiframe[stream]) begin
          fail($sformatf("stream %0d keeps C %0d at the multiframe where other instances switched", stream,
                         calendar_bit));
        end
        stream_calendar[stream] = calendar_bit;
      end else if (calendar_bit != stream_calendar[stream]) begin
        fail($sformatf("stream %0d changes C inside a multiframe at frame %0d", stream, frame_number));
      end
      if (!cr_free[group] && request != stream_calendar[stream]) begin
        fail($sformatf("stream %0d sends CR %0d with C %0d and no resize", stream, request,
                       stream_calendar[stream]));
      end
      if (instance_index == 0) cr_seen[group] = request;
      if (!ca_acceptable(group, acknowledge)) begin
        fail($sformatf("stream %0d sends CA %0d, rx_cr seen with lock was %0d", stream, acknowledge,
                       ca_expected[group]));
      end
      first_block[stream] = block;
      return 1'b1;
    end
    if (block_number == 1) begin
      int named = frame_number % ROUND_SLOTS;
      int slot = slot_of(named, instance_index, INSTANCES);
      logic [5:0] entry_a = block[13:8];
      logic [5:0] entry_b = block[19:14];
      expected_block = overhead_second(first_block[stream], frame_number, entry_a, entry_b, phy_map[group]);
      if (block !== expected_block) begin
        fail($sformatf("stream %0d frame %0d overhead block 1 is %h, expected %h", stream, frame_number,
                       block, expected_block));
        return 1'b0;
      end
      if (!entry_acceptable(group, 0, slot, entry_a) || !entry_acceptable(group, 1, slot, entry_b)) begin
        fail($sformatf("stream %0d names slot %0d as A %h B %h, calendars hold A %h B %h", stream, slot,
                       entry_a, entry_b, calendar[group][0][slot], calendar[group][1][slot]));
        return 1'b0;
      end
      return 1'b1;
    end
    if (block !== overhead_reserved()) begin
      fail($sformatf("stream %0d frame %0d overhead block %0d is %h", stream, frame_number, block_number, block));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void take_element(int stream, block_t block);
    int group = stream / 4;
    stream_elements[stream]++;
    if (in_overhead[stream]) begin
      bit passed = check_overhead(stream, block);
      overhead_checked++;
      if (passed && figure_window && figure_group[group]) figure_blocks++;
      in_overhead[stream] = 1'b0;
      round_in_interval[stream] = 0;
      position[stream] = 0;
      return;
    end
    begin
      slot_entry_t entry;
      entry.block = block;
      entry.round = (((multiframe[stream] * MULTIFRAME_FRAMES + frame[stream]) * FRAME_BLOCKS
                    + overhead_index[stream]) * oh_interval[group]) + round_in_interval[stream];
      entry.position = position[stream];
      entry.calendar = stream_calendar[stream];
      entry.counted = figure_window && figure_group[group];
      slot_queue[stream].push_back(entry);
      last_slot_cycle[stream] = cycle;
    end
    position[stream]++;
    if (position[stream] == ROUND_SLOTS) begin
      position[stream] = 0;
      round_in_interval[stream]++;
      if (round_in_interval[stream] == oh_interval[group]) begin
        round_in_interval[stream] = 0;
        in_overhead[stream] = 1'b1;
        overhead_index[stream]++;
        if (overhead_index[stream] == FRAME_BLOCKS) begin
          overhead_index[stream] = 0;
          frame[stream]++;
          if (frame[stream] == MULTIFRAME_FRAMES) begin
            frame[stream] = 0;
            multiframe[stream]++;
          end
        end
      end
    end
  endfunction

  int trace_stream;
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("trace_stream=%d", trace_stream)) trace_stream = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
  end

  function automatic void stream_step(int stream);
    int group = stream / 4;
    int instance_index = stream % 4;
    block_t block = pcs_block[66 * stream +: 66];
    bit delivered = ready_history[stream][4];
    if (stream == trace_stream && cycle >= trace_from && cycle <= trace_to) begin
      $display("trace cycle %0d stream %0d delivered %0d frame %0d block %0d round %0d position %0d overhead %0d: %s",
               cycle, stream, delivered, frame[stream], overhead_index[stream], round_in_interval[stream],
               position[stream], in_overhead[stream], block_text(block));
    end
    if (group_settling[group]) begin
      if (stream_locked[stream]) unlock_group(group);
      return;
    end
    if (instance_index >= INSTANCES || group_state[group] == GROUP_DISABLED) begin
      if (block !== ERROR_BLOCK) begin
        fail($sformatf("stream %0d of a disabled group or missing instance shows %s", stream, block_text(block)));
      end
      if (stream_locked[stream]) unlock(stream);
      return;
    end
    if (!stream_locked[stream]) begin
      if (!delivered || block === ERROR_BLOCK) return;
      if (block[1:0] != SYNC_CONTROL || block[9:2] != TYPE_OVERHEAD) begin
        fail($sformatf("stream %0d starts with %s instead of an overhead block", stream, block_text(block)));
        return;
      end
      lock_stream(stream, block);
    end else if (!delivered) begin
      if (block !== last_block[stream]) begin
        fail($sformatf("stream %0d changes its block after a cycle with ready low", stream));
      end
      return;
    end
    last_block[stream] = block;
    if (figure_window && figure_group[group]) figure_ready++;
    take_element(stream, block);
    if (instance_index == 0 && ready_low_until[stream] <= cycle) begin
      longint per_multiframe = longint'(multiframe_cycles(oh_interval[group]));
      longint index = modulo(stream_elements[stream], per_multiframe);
      next_boundary_cycle[group] = cycle + 1 + modulo(per_multiframe - index, per_multiframe);
    end
  endfunction

  // blocks that a disable may have dropped ahead of a block, which then leave the expected stream
  // and move its packet state as the ingress saw them
  function automatic void drop_discarded(int client, block_t block);
    longint first = expected_pushed[client] - expected[client].size();
    if (!discard_pending(client) || expected[client][0] === block) return;
    for (int index = 1; index < expected[client].size() && first + index <= discard_end[client]; index++) begin
      if (expected[client][index] === block) begin
        repeat (index) begin
          received_inside[client] = next_packet_state(received_inside[client], expected[client].pop_front());
          discarded++;
        end
        return;
      end
    end
  endfunction

  function automatic void check_slot(int group, int slot, slot_entry_t entry);
    logic [5:0] assignment = calendar[group][entry.calendar][slot];
    bit passed = 1'b1;
    slots_checked++;
    if (!assignment[5]) begin
      if (entry.block !== ERROR_BLOCK) begin
        fail($sformatf("unassigned slot %0d of group %0d (calendar %0d) carries %s", slot, group,
                       entry.calendar, block_text(entry.block)));
        passed = 1'b0;
      end
    end else begin
      int client = entry_client(group, assignment);
      block_kind_t kind = classify(entry.block);
      if (client == trace_client) note($sformatf("slot %0d carries %s", slot, block_text(entry.block)));
      if (kind != KIND_ERROR && kind != KIND_IDLE) drop_discarded(client, entry.block);
      if (kind == KIND_ERROR) begin
        if (underrun_allowed[client] || discard_pending(client)) begin
          underruns_seen[group]++;
        end else begin
          fail($sformatf("slot %0d of group %0d carries an error block %s of client %0d", slot, group,
                         received_inside[client] ? "inside a packet" : "between packets", client));
          passed = 1'b0;
        end
      end else if (kind == KIND_IDLE) begin
        if (received_inside[client] && !discard_pending(client)) begin
          fail($sformatf("slot %0d of group %0d carries an idle block inside a packet of client %0d",
                         slot, group, client));
          passed = 1'b0;
        end
        idles_received[client]++;
        gap_received[client]++;
      end else if (expected[client].size() == 0) begin
        fail($sformatf("slot %0d of group %0d carries %s for client %0d, which has no block outstanding",
                       slot, group, block_text(entry.block), client));
        passed = 1'b0;
      end else if (entry.block !== expected[client][0]) begin
        fail($sformatf("slot %0d of group %0d carries %s for client %0d, expected %s", slot, group,
                       block_text(entry.block), client, block_text(expected[client][0])));
        passed = 1'b0;
        for (int index = 1; index < expected[client].size() && index < 4096; index++) begin
          if (expected[client][index] === entry.block) begin
            repeat (index) void'(expected[client].pop_front());
            break;
          end
        end
        if (expected[client][0] === entry.block) begin
          void'(expected[client].pop_front());
          received_inside[client] = next_packet_state(received_inside[client], entry.block);
        end
      end else begin
        void'(expected[client].pop_front());
        received_inside[client] = next_packet_state(received_inside[client], entry.block);
        if (kind == KIND_START && gap_doubled_log[client].size() > 0) begin
          int doubled = gap_doubled_log[client].pop_front();
          if (gap_received[client] < 2 * doubled
              || (gap_exact[client] && doubled > 0 && gap_received[client] != 2 * doubled)) begin
            fail($sformatf("client %0d sent %0d idles below its low mark before a packet, %0d idles arrived",
                           client, doubled, gap_received[client]));
          end
          if (doubled > 0) gaps_checked++;
        end
        if (kind == KIND_START) gap_received[client] = 0;
      end
    end
    if (passed && entry.counted) figure_blocks++;
  endfunction

  function automatic void merge(int group);
    if (!merge_started[group]) return;
    forever begin
      int instance_index = merge_instance[group];
      int stream = 4 * group + instance_index;
      slot_entry_t entry;
      if (slot_queue[stream].size() == 0) break;
      entry = slot_queue[stream].pop_front();
      if (entry.round != merge_round[group] || entry.position != merge_position[group]) begin
        fail($sformatf("stream %0d delivers round %0d position %0d where round %0d position %0d was due",
                       stream, entry.round, entry.position, merge_round[group], merge_position[group]));
        merge_round[group] = entry.round;
        merge_position[group] = entry.position;
      end
      if (instance_index == 0) merge_calendar[group] = entry.calendar;
      else if (entry.calendar != merge_calendar[group]) begin
        fail($sformatf("instances of group %0d use different calendars in round %0d", group, entry.round));
      end
      check_slot(group, slot_of(entry.position, instance_index, INSTANCES), entry);
      merge_instance[group]++;
      if (merge_instance[group] == INSTANCES) begin
        merge_instance[group] = 0;
        merge_position[group]++;
        if (merge_position[group] == ROUND_SLOTS) begin
          merge_position[group] = 0;
          merge_round[group]++;
        end
      end
    end
    for (int index = 0; index < INSTANCES; index++) begin
      if (slot_queue[4 * group + index].size() > 400) begin
        fail($sformatf("stream %0d runs %0d slots ahead of the other instances of group %0d",
                       4 * group + index, slot_queue[4 * group + index].size(), group));
        unlock_group(group);
        break;
      end
    end
  endfunction

  // ready for the next cycle, held low for a requested stall before a chosen element
  function automatic bit ready_for(int stream, longint at_cycle);
    if (stream_locked[stream] && stall_element[stream] >= 0) begin
      longint next_element = stream_elements[stream] + $countones(ready_history[stream][3:0]);
      if (next_element == stall_element[stream]) begin
        ready_low_until[stream] = at_cycle + stall_length[stream];
        stall_element[stream] = -1;
        stalls_done[stream]++;
      end else if (next_element > stall_element[stream]) begin
        fail($sformatf("stream %0d passed element %0d before its stall", stream, stall_element[stream]));
        stall_element[stream] = -1;
      end
    end
    return at_cycle >= ready_low_until[stream];
  endfunction

  always @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_history[stream] = {ready_history[stream][6:0], pcs_ready[stream]};
    end
    if (!rst_n) begin
      reset_cycles++;
      for (int group = 0; group < GROUPS; group++) unlock_group(group);
      if (reset_cycles > 4 && pcs_block !== {STREAMS{ERROR_BLOCK}} && !reset_reported) begin
        fail("pcs_block is not the error control block on every stream while rst_n is low");
        reset_reported = 1'b1;
      end
    end else begin
      reset_cycles = 0;
      reset_reported = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) stream_step(stream);
      for (int group = 0; group < GROUPS; group++) merge(group);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_next[stream] = ready_for(stream, cycle + 1);
      if (ready_next[stream] && group_state[stream / 4] == GROUP_ENABLED) ready_count[stream]++;
    end
    pcs_ready <= ready_next;
  end

endmodule
