module fxs_ingress
  import fxs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        group_index,

  // switch lanes
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES*7-1:0]                lane_client,
  input  logic [LANES*BLOCK_BITS-1:0]       lane_block,

  // configuration
  input  logic [CLIENTS-1:0]                client_active,
  input  logic [CLIENTS*ROW_BITS-1:0]       client_base,
  input  logic [CLIENTS*7-1:0]              client_rows,
  input  logic [CLIENTS*OCC_BITS-1:0]       client_low,
  input  logic [CLIENTS*OCC_BITS-1:0]       client_high,
  input  logic [CLIENTS-1:0]                client_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              group_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  // buffer state
  input  logic [CLIENTS*OCC_BITS-1:0]       occupancy,
  input  logic [PLACES-1:0]                 occupied,

  // writes to the buffer
  output logic [LANES-1:0]                  write_valid,
  output logic [LANES*CLIENT_BITS-1:0]      write_client,
  output logic [LANES*3-1:0]                write_bank,
  output logic [LANES*ROW_BITS-1:0]         write_row,
  output logic [LANES*PAYLOAD_BITS-1:0]     write_data,
  output logic [LANES*2-1:0]                write_header,
  output logic [LANES-1:0]                  write_repeat,
  output logic [LANES-1:0]                  write_packet,

  // events
  output logic [LANES-1:0]                  ev_drop_group,
  output logic [LANES-1:0]                  ev_drop_inactive,
  output logic [LANES-1:0]                  ev_overflow,
  output logic [LANES-1:0]                  ev_idle_deleted,
  output logic [LANES-1:0]                  ev_idle_repeated
);

  localparam int BANK_BITS = 3;
  localparam int RANK_BITS = 2;

  function automatic logic is_terminate(input logic [7:0] block_type);
    return block_type inside {8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff};
  endfunction

  // a position is {row within the region, position mod 8} and wraps after the last row
  function automatic logic [PLACE_BITS-1:0] advance(
    input logic [PLACE_BITS-1:0] position,
    input logic [BANK_BITS-1:0]  amount,
    input logic                  last_row
  );
    logic [BANK_BITS:0] column;
    column = {1'b0, position[BANK_BITS-1:0]} + {1'b0, amount};
    advance = {position[PLACE_BITS-1:BANK_BITS], column[BANK_BITS-1:0]};
    if (column[BANK_BITS]) begin
      if (last_row) begin
        advance[PLACE_BITS-1:BANK_BITS] = '0;
      end else begin
        advance[PLACE_BITS-1:BANK_BITS] = position[PLACE_BITS-1:BANK_BITS] + ROW_BITS'(1);
      end
    end
  endfunction

  // pin registers
  logic [LANES-1:0]      arrival_valid;
  logic [6:0]            arrival_client [LANES];
  logic [BLOCK_BITS-1:0] arrival_block [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_client[lane] <= lane_client[lane*7 +: 7];
      arrival_block[lane] <= lane_block[lane*BLOCK_BITS +: BLOCK_BITS];
    end
  end

  // marks, compared per client before the lane selects
  logic [CLIENTS-1:0] above_high;
  logic [CLIENTS-1:0] below_low;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_marks
    assign above_high[client] = occupancy[client*OCC_BITS +: OCC_BITS] > client_high[client*OCC_BITS +: OCC_BITS];
    assign below_low[client] = occupancy[client*OCC_BITS +: OCC_BITS] < client_low[client*OCC_BITS +: OCC_BITS];
  end

  // classify
  logic [LANES-1:0]       sorted_eligible;
  logic [CLIENT_BITS-1:0] sorted_client [LANES];
  logic [LANES-1:0]       sorted_start;
  logic [LANES-1:0]       sorted_terminate;
  logic [LANES-1:0]       sorted_idle;
  logic [LANES-1:0]       sorted_above;
  logic [LANES-1:0]       sorted_below;
  logic [ROW_BITS-1:0]    sorted_base [LANES];
  logic [BLOCK_BITS-1:0]  sorted_block [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_classify
    logic [CLIENT_BITS-1:0] local_client;
    logic                   in_group;
    logic                   active;
    logic                   control;
    logic [7:0]             block_type;
    logic                   empty_payload;

    assign local_client = arrival_client[lane][CLIENT_BITS-1:0];
    assign in_group = arrival_client[lane][6:5] == group_index;
    assign active = client_active[local_client];
    assign control = arrival_block[lane][1:0] == SYNC_CONTROL;
    assign block_type = arrival_block[lane][9:2];
    assign empty_payload = arrival_block[lane][BLOCK_BITS-1:10] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sorted_eligible[lane] <= 1'b0;
        ev_drop_group[lane] <= 1'b0;
        ev_drop_inactive[lane] <= 1'b0;
      end else begin
        sorted_eligible[lane] <= arrival_valid[lane] && in_group && active;
        ev_drop_group[lane] <= arrival_valid[lane] && !in_group;
        ev_drop_inactive[lane] <= arrival_valid[lane] && in_group && !active;
      end
    end

    always_ff @(posedge clk) begin
      sorted_client[lane] <= local_client;
      sorted_start[lane] <= control && block_type == TYPE_START;
      sorted_terminate[lane] <= control && is_terminate(block_type);
      sorted_idle[lane] <= control && block_type == TYPE_IDLE && empty_payload;
      sorted_above[lane] <= above_high[local_client];
      sorted_below[lane] <= below_low[local_client];
      sorted_base[lane] <= client_base[local_client*ROW_BITS +: ROW_BITS];
      sorted_block[lane] <= arrival_block[lane];
    end
  end

  // packet state and idle marks, lanes of one client taken in lane order
  logic [CLIENTS-1:0]   packet_state;
  logic [CLIENTS-1:0]   packet_next;
  logic [LANES-1:0]     state_before;
  logic [LANES-1:0]     state_after;
  logic [LANES-1:0]     delete;
  logic [LANES-1:0]     repeat_mark;
  logic [LANES-1:0]     kept;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      state_before[lane] = packet_state[sorted_client[lane]];
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (sorted_eligible[earlier] && sorted_client[earlier] == sorted_client[lane] && (sorted_start[earlier] || sorted_terminate[earlier])) begin
          state_before[lane] = sorted_start[earlier];
        end
      end
      state_after[lane] = sorted_start[lane] || (state_before[lane] && !sorted_terminate[lane]);
      delete[lane] = sorted_eligible[lane] && sorted_idle[lane] && !state_before[lane] && sorted_above[lane];
      repeat_mark[lane] = sorted_eligible[lane] && sorted_idle[lane] && !state_before[lane] && !sorted_above[lane] && sorted_below[lane];
      kept[lane] = sorted_eligible[lane] && !delete[lane];
    end
  end

  always_comb begin
    packet_next = packet_state;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sorted_eligible[lane]) begin
        packet_next[sorted_client[lane]] = state_after[lane];
      end
    end
    packet_next = packet_next & ~client_reset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= '0;
    end else begin
      packet_state <= packet_next;
    end
  end

  logic [LANES-1:0]       marked_kept;
  logic [CLIENT_BITS-1:0] marked_client [LANES];
  logic [CLIENTS-1:0]     marked_select [LANES];
  logic [ROW_BITS-1:0]    marked_base [LANES];
  logic [LANES-1:0]       marked_repeat;
  logic [LANES-1:0]       marked_packet;
  logic [BLOCK_BITS-1:0]  marked_block [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_kept <= '0;
      ev_idle_deleted <= '0;
    end else begin
      marked_kept <= kept;
      ev_idle_deleted <= delete;
    end
  end

  always_ff @(posedge clk) begin
    marked_repeat <= repeat_mark;
    marked_packet <= state_after;
    for (int lane = 0; lane < LANES; lane++) begin
      marked_client[lane] <= sorted_client[lane];
      marked_select[lane] <= CLIENTS'(1) << sorted_client[lane];
      marked_base[lane] <= sorted_base[lane];
      marked_block[lane] <= sorted_block[lane];
    end
  end

  // overflow check, declared here because it rolls back the stages before it
  logic [LANES-1:0]       probed_valid;
  logic [LANES-1:0]       probed_cancelled;
  logic [CLIENT_BITS-1:0] probed_client [LANES];
  logic [PLACE_BITS-1:0]  probed_position [LANES];
  logic [BANK_BITS-1:0]   probed_bank [LANES];
  logic [ROW_BITS-1:0]    probed_row [LANES];
  logic [LANES-1:0]       probed_occupied;
  logic [LANES-1:0]       probed_ahead [LANES];
  logic [LANES-1:0]       probed_behind [LANES];
  logic [LANES-1:0]       probed_repeat;
  logic [LANES-1:0]       probed_packet;
  logic [BLOCK_BITS-1:0]  probed_block [LANES];
  logic [LANES-1:0]       first_overflow;

  // write pointers, advanced by the kept blocks and moved back to the first overflow
  logic [PLACE_BITS-1:0] pointer [CLIENTS];
  logic [PLACE_BITS-1:0] pointer_next [CLIENTS];
  logic [BANK_BITS-1:0]  added [CLIENTS];
  logic [CLIENTS-1:0]    last_row;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_last_row
    assign last_row[client] = {1'b0, pointer[client][PLACE_BITS-1:BANK_BITS]} + 7'd1 == client_rows[client*7 +: 7];
  end

  logic [CLIENTS-1:0] kept_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      kept_select[lane] = marked_kept[lane] ? marked_select[lane] : '0;
    end
    for (int client = 0; client < CLIENTS; client++) begin
      added[client] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        added[client] = added[client] + BANK_BITS'(kept_select[lane][client]);
      end
      pointer_next[client] = advance(pointer[client], added[client], last_row[client]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_overflow[lane]) begin
        pointer_next[probed_client[lane]] = probed_position[lane];
      end
    end
    for (int client = 0; client < CLIENTS; client++) begin
      if (client_reset[client]) begin
        pointer_next[client] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int client = 0; client < CLIENTS; client++) begin
        pointer[client] <= '0;
      end
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        pointer[client] <= pointer_next[client];
      end
    end
  end

  // positions; both row sums are formed beside the carry to keep the base add off the
  // path, and blocks behind an overflow of their client are cancelled
  logic [RANK_BITS-1:0]  rank [LANES];
  logic [PLACE_BITS-1:0] start [LANES];
  logic [LANES-1:0]      start_last;
  logic [BANK_BITS:0]    column [LANES];
  logic [PLACE_BITS-1:0] position [LANES];
  logic [ROW_BITS-1:0]   row [LANES];
  logic [LANES-1:0]      marked_cancel;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (marked_kept[earlier] && marked_client[earlier] == marked_client[lane]) begin
          rank[lane] = rank[lane] + RANK_BITS'(1);
        end
      end
      start[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        if (marked_select[lane][client]) begin
          start[lane] = start[lane] | pointer[client];
        end
      end
      start_last[lane] = (marked_select[lane] & last_row) != '0;
      position[lane] = advance(start[lane], BANK_BITS'(rank[lane]), start_last[lane]);
      column[lane] = {1'b0, start[lane][BANK_BITS-1:0]} + (BANK_BITS+1)'(rank[lane]);
      if (!column[lane][BANK_BITS]) begin
        row[lane] = marked_base[lane] + start[lane][PLACE_BITS-1:BANK_BITS];
      end else if (start_last[lane]) begin
        row[lane] = marked_base[lane];
      end else begin
        row[lane] = marked_base[lane] + start[lane][PLACE_BITS-1:BANK_BITS] + ROW_BITS'(1);
      end
      marked_cancel[lane] = 1'b0;
      for (int check = 0; check < LANES; check++) begin
        if (first_overflow[check] && probed_client[check] == marked_client[lane]) begin
          marked_cancel[lane] = 1'b1;
        end
      end
    end
  end

  logic [LANES-1:0]       placed_valid;
  logic [LANES-1:0]       placed_cancelled;
  logic [CLIENT_BITS-1:0] placed_client [LANES];
  logic [PLACE_BITS-1:0]  placed_position [LANES];
  logic [BANK_BITS-1:0]   placed_bank [LANES];
  logic [ROW_BITS-1:0]    placed_row [LANES];
  logic [LANES-1:0]       placed_repeat;
  logic [LANES-1:0]       placed_packet;
  logic [BLOCK_BITS-1:0]  placed_block [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_valid <= '0;
      placed_cancelled <= '0;
    end else begin
      placed_valid <= marked_kept & ~marked_cancel;
      placed_cancelled <= marked_kept & marked_cancel;
    end
  end

  always_ff @(posedge clk) begin
    placed_repeat <= marked_repeat;
    placed_packet <= marked_packet;
    for (int lane = 0; lane < LANES; lane++) begin
      placed_client[lane] <= marked_client[lane];
      placed_position[lane] <= position[lane];
      placed_bank[lane] <= position[lane][BANK_BITS-1:0] + marked_client[lane][BANK_BITS-1:0];
      placed_row[lane] <= row[lane];
      placed_block[lane] <= marked_block[lane];
    end
  end

  // place lookup, and the place compared with the two decisions that the lookup misses
  logic [LANES-1:0]     place_occupied;
  logic [LANES-1:0]     same_as_probed [LANES];
  logic [LANES-1:0]     same_as_written [LANES];
  logic [LANES-1:0]     placed_cancel;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      place_occupied[lane] = occupied[{placed_bank[lane], placed_row[lane]}];
      for (int other = 0; other < LANES; other++) begin
        same_as_probed[lane][other] = probed_bank[other] == placed_bank[lane] && probed_row[other] == placed_row[lane];
        same_as_written[lane][other] = write_bank[other*BANK_BITS +: BANK_BITS] == placed_bank[lane] && write_row[other*ROW_BITS +: ROW_BITS] == placed_row[lane];
      end
      placed_cancel[lane] = 1'b0;
      for (int check = 0; check < LANES; check++) begin
        if (first_overflow[check] && probed_client[check] == placed_client[lane]) begin
          placed_cancel[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probed_valid <= '0;
      probed_cancelled <= '0;
    end else begin
      probed_valid <= placed_valid & ~placed_cancel;
      probed_cancelled <= placed_cancelled | (placed_valid & placed_cancel);
    end
  end

  always_ff @(posedge clk) begin
    probed_repeat <= placed_repeat;
    probed_packet <= placed_packet;
    probed_occupied <= place_occupied;
    for (int lane = 0; lane < LANES; lane++) begin
      probed_client[lane] <= placed_client[lane];
      probed_position[lane] <= placed_position[lane];
      probed_bank[lane] <= placed_bank[lane];
      probed_row[lane] <= placed_row[lane];
      probed_ahead[lane] <= same_as_probed[lane];
      probed_behind[lane] <= same_as_written[lane];
      probed_block[lane] <= placed_block[lane];
    end
  end

  // the buffer shows an accepted place two cycles after the decision, so the last two
  // decisions are forwarded
  logic [LANES-1:0] recent_valid;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] behind_overflow;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] accept;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = probed_occupied[lane] || (probed_ahead[lane] & write_valid) != '0 || (probed_behind[lane] & recent_valid) != '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      behind_overflow[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (probed_valid[earlier] && taken[earlier] && probed_client[earlier] == probed_client[lane]) begin
          behind_overflow[lane] = 1'b1;
        end
      end
      overflow[lane] = probed_valid[lane] && (taken[lane] || behind_overflow[lane]);
      first_overflow[lane] = probed_valid[lane] && taken[lane] && !behind_overflow[lane];
      accept[lane] = probed_valid[lane] && !overflow[lane];
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      recent_valid <= '0;
      ev_overflow <= '0;
      ev_idle_repeated <= '0;
    end else begin
      write_valid <= accept;
      recent_valid <= write_valid;
      ev_overflow <= overflow | probed_cancelled;
      ev_idle_repeated <= accept & probed_repeat;
    end
  end

  always_ff @(posedge clk) begin
    write_repeat <= probed_repeat;
    write_packet <= probed_packet;
    for (int lane = 0; lane < LANES; lane++) begin
      write_client[lane*CLIENT_BITS +: CLIENT_BITS] <= probed_client[lane];
      write_bank[lane*BANK_BITS +: BANK_BITS] <= probed_bank[lane];
      write_row[lane*ROW_BITS +: ROW_BITS] <= probed_row[lane];
      write_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS] <= probed_block[lane][BLOCK_BITS-1:2];
      write_header[lane*2 +: 2] <= probed_block[lane][1:0];
    end
  end

endmodule
