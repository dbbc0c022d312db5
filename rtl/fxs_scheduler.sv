module fxs_scheduler
  import fxs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // group configuration
  input  logic                                  group_enable,
  input  logic                                  group_calendar,
  input  logic [INTERVAL_BITS-1:0]              oh_interval,
  input  logic [CLIENTS*ROW_BITS-1:0]           client_base,
  input  logic [CLIENTS*7-1:0]                  client_rows,
  input  logic [CLIENTS-1:0]                    client_reset,

  // calendar
  output logic                                  cal_select,
  output logic [ROUND_CYCLES-1:0]               cal_position,
  input  logic [INSTANCES*(CLIENT_BITS+1)-1:0]  cal_current,
  input  logic [INSTANCES*(CLIENT_BITS+1)-1:0]  cal_next,
  input  logic [INSTANCES*(CLIENT_BITS+1)-1:0]  cal_other_first,
  output logic [1:0]                            cal_locked,
  output logic                                  cal_switching,
  input  logic                                  switch_request,
  input  logic                                  switch_allowed,
  output logic                                  walk_boundary,
  output logic                                  in_use,
  output logic                                  switch_pending,
  output logic                                  switch_now,

  // elastic buffer
  input  logic [PLACES-1:0]                     written,
  input  logic [PLACES-1:0]                     place_repeat,
  input  logic [PLACES-1:0]                     place_packet,
  output logic [INSTANCES-1:0]                  take_valid,
  output logic [INSTANCES*CLIENT_BITS-1:0]      take_client,
  output logic [BANKS-1:0]                      read_valid,
  output logic [BANKS*ROW_BITS-1:0]             read_row,
  input  logic [BANKS*PAYLOAD_BITS-1:0]         read_data,
  input  logic [BANKS*2-1:0]                    read_header,

  // overhead inserters
  output logic                                  running,
  output logic                                  primed,
  input  logic [INSTANCES-1:0]                  pop,
  output logic [INSTANCES-1:0]                  head_ready,
  output logic [INSTANCES*BLOCK_BITS-1:0]       head_block,
  output logic [INSTANCES-1:0]                  head_marker,
  output logic [INSTANCES-1:0]                  head_underrun
);

  localparam int ENTRY_BITS = CLIENT_BITS + 1;
  localparam int POSITION_BITS = 5;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SLOT_INDEX_BITS = $clog2(DATA_DEPTH);
  localparam int DISTANCE_BITS = $clog2(DATA_DEPTH);
  localparam int FILL_BITS = $clog2(DATA_DEPTH + 1);
  localparam int FAR = PREFETCH - DATA_DEPTH;
  localparam int FAR_BITS = $clog2(FAR);
  localparam int FAR_COUNT_BITS = $clog2(FAR + 1);
  localparam int TOTAL_BITS = $clog2(PREFETCH + 1);
  localparam int TAKE_BITS = $clog2(INSTANCES + 1);
  localparam int RANK_BITS = $clog2(INSTANCES);
  localparam int EVENT_BITS = $clog2(2 * INSTANCES + 1);

  // a take pointer seen by the walk can lag by three decisions of up to INSTANCES takes.
  // the flags are looked up over the rows holding the next 4 x INSTANCES positions.
  localparam int WINDOW = 2 * INSTANCES;
  localparam int LOOK_ROWS = (6 + 4 * INSTANCES) / 8 + 1;
  localparam int ROW_SPAN = (7 + 4 * INSTANCES) / 8 + 3;
  localparam int OFFSET_BITS = 5;
  localparam int SPAN_BITS = $clog2(ROW_SPAN);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_UNDERRUN = 2'd3;

  localparam logic [BLOCK_BITS-1:0] IDLE_BLOCK = {56'd0, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1e}}, TYPE_IDLE, SYNC_CONTROL};

  typedef struct packed {
    logic [1:0]           kind;
    logic                 marker;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
  } descriptor_t;

  function automatic logic [ROW_BITS-1:0] row_after(input logic [ROW_BITS-1:0] row,
                                                    input logic [ROW_BITS-1:0] last,
                                                    input logic [ROW_BITS-1:0] base);
    return row == last ? base : row + ROW_BITS'(1);
  endfunction

  // run control
  // only running, stopping and resetting take the reset pin and the rest is cleared from
  // them. the pin arrives late from the spine and cannot also reach the whole state in one
  // cycle.
  logic clear;
  logic resetting;
  logic stopping;
  logic drained;
  logic settled;

  // a disable pops the queued descriptors through their reads, so that the places of the
  // taken blocks are freed, before the walk is cleared. a restart waits for two cycles of
  // clear, since the calendar entry of the first position is read a clock ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
    end else begin
      running <= group_enable && (running || settled);
      stopping <= running ? !group_enable : stopping && !drained;
    end
  end

  always_ff @(posedge clk) begin
    resetting <= !rst_n;
    settled <= clear;
  end

  assign clear = !running && !stopping;

  // client configuration
  logic [ROW_BITS-1:0] base_of [CLIENTS];
  logic [6:0]          rows_of [CLIENTS];

  for (genvar client = 0; client < CLIENTS; client++) begin : g_config
    assign base_of[client] = client_base[client*ROW_BITS +: ROW_BITS];
    assign rows_of[client] = client_rows[client*7 +: 7];
  end

  // take state of each client
  logic [ROW_BITS-1:0] take_row [CLIENTS];
  logic [ROW_BITS-1:0] take_next_row [CLIENTS];
  logic [ROW_BITS-1:0] take_third_row [CLIENTS];
  logic [2:0]          take_low [CLIENTS];
  logic [CLIENTS-1:0]  take_repeat;
  logic [CLIENTS-1:0]  take_packet;

  // queue occupancy seen by the walk
  logic [FILL_BITS-1:0]      fill [INSTANCES];
  logic [FAR_COUNT_BITS-1:0] far_count [INSTANCES];

  // walk position
  logic [POSITION_BITS-1:0] walk_position;
  logic [INTERVAL_BITS-1:0] walk_round;
  logic [7:0]               walk_block;
  logic [INTERVAL_BITS-1:0] last_round;
  logic                     last_position;
  logic                     boundary;
  logic [ROUND_CYCLES-1:0]  walk_onehot;
  logic                     issue;
  logic                     mark;
  logic                     pending;
  logic                     room;

  logic                     pointer_valid;
  logic                     window_valid;
  logic                     decision_valid;

  assign last_round = oh_interval - INTERVAL_BITS'(1);
  assign last_position = walk_position == POSITION_BITS'(ROUND_CYCLES - 1);
  assign boundary = last_position && walk_round == last_round && walk_block == 8'hff;

  // queue space
  // descriptors in the queue or in flight in the walk, counted per instance. the full flag
  // is registered, so the walk issues from a flop rather than from a sum.
  logic [TOTAL_BITS-1:0] queued [INSTANCES];
  logic [INSTANCES-1:0]  space;
  logic [INSTANCES-1:0]  popping;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        queued[i] <= '0;
        space[i] <= 1'b1;
      end else begin
        queued[i] <= queued[i] + TOTAL_BITS'(issue) - TOTAL_BITS'(popping[i]);
        case ({issue, popping[i]})
          2'b10: space[i] <= queued[i] < TOTAL_BITS'(PREFETCH - 1);
          2'b01: space[i] <= queued[i] <= TOTAL_BITS'(PREFETCH);
          default: space[i] <= queued[i] < TOTAL_BITS'(PREFETCH);
        endcase
      end
    end
  end

  always_comb begin
    drained = 1'b1;
    for (int i = 0; i < INSTANCES; i++) begin
      if (queued[i] != '0) begin
        drained = 1'b0;
      end
    end
  end

  assign room = &space;
  assign issue = running && room;
  // a boundary is taken only once the idle calendar has been sent for a whole multiframe
  assign mark = issue && pending && boundary && switch_allowed;
  assign walk_boundary = issue && boundary;

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_onehot <= ROUND_CYCLES'(1);
    end else if (issue) begin
      walk_onehot <= {walk_onehot[ROUND_CYCLES-2:0], walk_onehot[ROUND_CYCLES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_position <= '0;
      walk_round <= '0;
      walk_block <= '0;
    end else if (issue) begin
      if (last_position) begin
        walk_position <= '0;
        if (walk_round == last_round) begin
          walk_round <= '0;
          walk_block <= walk_block + 8'd1;
        end else begin
          walk_round <= walk_round + INTERVAL_BITS'(1);
        end
      end else begin
        walk_position <= walk_position + POSITION_BITS'(1);
      end
    end
  end

  // calendar in use and switch
  always_ff @(posedge clk) begin
    if (resetting) begin
      in_use <= 1'b0;
      pending <= 1'b0;
    end else if (!running) begin
      in_use <= group_calendar;
      pending <= 1'b0;
    end else if (mark) begin
      in_use <= !in_use;
      pending <= 1'b0;
    end else if (switch_request) begin
      pending <= 1'b1;
    end
  end

  // the entries of the next walk cycle are read a clock ahead. the calendar returns the
  // current and the following position and the first of the other calendar, and the issue
  // only picks one, so that it does not steer the read. the marked cycle thus reads the
  // first cycle after the boundary from the new calendar.
  assign cal_select = running ? in_use : group_calendar;
  assign cal_position = walk_onehot;
  assign cal_locked[0] = running ? !in_use : !group_calendar;
  assign cal_locked[1] = running ? in_use : group_calendar;
  assign cal_switching = mark;
  assign switch_pending = pending;
  assign switch_now = mark;

  logic [INSTANCES*ENTRY_BITS-1:0] cal_entry;
  logic [INSTANCES-1:0]            next_entry_valid;
  logic [CLIENT_BITS-1:0]          next_client [INSTANCES];

  assign cal_entry = !issue ? cal_current : mark ? cal_other_first : cal_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      next_entry_valid[i] <= cal_entry[i*ENTRY_BITS + CLIENT_BITS];
      next_client[i] <= cal_entry[i*ENTRY_BITS +: CLIENT_BITS];
    end
  end

  // decisions forwarded to stages 1 and 2
  logic [INSTANCES-1:0]   decision_entry_valid;
  logic [CLIENT_BITS-1:0] decision_client [INSTANCES];
  logic [INSTANCES-1:0]   decision_last;
  logic [TAKE_BITS-1:0]   decision_takes [INSTANCES];
  logic [INSTANCES-1:0]   decision_repeat_after;

  // stage 1, take pointer rows
  // the calendar's client is decoded as it is registered, and the per-client state is
  // read through that one-hot select
  logic [CLIENTS-1:0]   next_onehot [INSTANCES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      next_onehot[i] <= CLIENTS'(1) << cal_entry[i*ENTRY_BITS +: CLIENT_BITS];
    end
  end

  logic [ROW_BITS-1:0]  stage1_row [INSTANCES][3];
  logic [ROW_BITS-1:0]  stage1_base [INSTANCES];
  logic [ROW_BITS-1:0]  stage1_rows [INSTANCES];
  logic [2:0]           stage1_low [INSTANCES];
  logic [TAKE_BITS-1:0] stage1_ahead [INSTANCES];
  logic [3:0]           stage1_start [INSTANCES];
  logic [1:0]           stage1_limit [INSTANCES];
  logic [INSTANCES-1:0] stage1_same [INSTANCES];
  logic [ROWS-1:0]      stage1_row_onehot [INSTANCES][LOOK_ROWS];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int k = 0; k < 3; k++) begin
        stage1_row[i][k] = '0;
      end
      stage1_base[i] = '0;
      stage1_rows[i] = '0;
      stage1_low[i] = '0;
      stage1_limit[i] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        if (next_onehot[i][client]) begin
          stage1_row[i][0] |= take_row[client];
          stage1_row[i][1] |= take_next_row[client];
          stage1_row[i][2] |= take_third_row[client];
          stage1_base[i] |= base_of[client];
          stage1_rows[i] |= rows_of[client][ROW_BITS-1:0];
          stage1_low[i] |= take_low[client];
          // positions past the eighth of a one-row region alias taken blocks
          stage1_limit[i] |= rows_of[client] == 7'd0 ? 2'd0 : rows_of[client] == 7'd1 ? 2'd1 : 2'd2;
        end
      end

      stage1_ahead[i] = '0;
      for (int j = 0; j < INSTANCES; j++) begin
        if (decision_valid && decision_entry_valid[j] && decision_last[j] && decision_client[j] == next_client[i]) begin
          stage1_ahead[i] = decision_takes[j];
        end
      end
      stage1_start[i] = {1'b0, stage1_low[i]} + 4'(stage1_ahead[i]);

      for (int j = 0; j < INSTANCES; j++) begin
        stage1_same[i][j] = j != i && next_entry_valid[i] && next_entry_valid[j] && next_client[i] == next_client[j];
      end

      for (int k = 0; k < LOOK_ROWS; k++) begin
        stage1_row_onehot[i][k] = ROWS'(1) << stage1_row[i][k];
      end
    end
  end

  logic [INSTANCES-1:0]   pointer_entry_valid;
  logic [CLIENT_BITS-1:0] pointer_client [INSTANCES];
  logic [ROW_BITS-1:0]    pointer_row [INSTANCES][3];
  logic [ROWS-1:0]        pointer_row_onehot [INSTANCES][LOOK_ROWS];
  logic [ROW_BITS-1:0]    pointer_base [INSTANCES];
  logic [ROW_BITS-1:0]    pointer_rows [INSTANCES];
  logic [3:0]             pointer_start [INSTANCES];
  logic [TAKE_BITS-1:0]   pointer_ahead [INSTANCES];
  logic [1:0]             pointer_limit [INSTANCES];
  logic [INSTANCES-1:0]   pointer_same [INSTANCES];
  logic                   pointer_marker;

  always_ff @(posedge clk) begin
    if (clear) begin
      pointer_valid <= 1'b0;
    end else begin
      pointer_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pointer_entry_valid <= next_entry_valid;
    pointer_marker <= mark;
    for (int i = 0; i < INSTANCES; i++) begin
      pointer_client[i] <= next_client[i];
      pointer_row[i] <= stage1_row[i];
      pointer_row_onehot[i] <= stage1_row_onehot[i];
      pointer_base[i] <= stage1_base[i];
      pointer_rows[i] <= stage1_rows[i];
      pointer_start[i] <= stage1_start[i];
      pointer_ahead[i] <= stage1_ahead[i];
      pointer_limit[i] <= stage1_limit[i];
      pointer_same[i] <= stage1_same[i];
    end
  end

  // stage 2, flags ahead of each take pointer
  logic [INSTANCES-1:0]   window_entry_valid;
  logic [CLIENT_BITS-1:0] window_client [INSTANCES];
  logic [INSTANCES-1:0]   window_last;
  logic [TAKE_BITS-1:0]   stage3_takes [INSTANCES];
  logic [INSTANCES-1:0]   stage3_repeat_after;

  logic [ROW_BITS-1:0]                 stage2_last [INSTANCES];
  logic [TAKE_BITS-1:0]                stage2_behind [INSTANCES];
  logic [INSTANCES-1:0]                stage2_repeat;
  logic [OFFSET_BITS-1:0]              stage2_offset [INSTANCES];
  logic [3:0]                          stage2_ahead [INSTANCES];
  logic [ROW_BITS-1:0]                 stage2_row [INSTANCES][ROW_SPAN];
  logic [LOOK_ROWS*BANKS-1:0]          stage2_word_written [INSTANCES];
  logic [LOOK_ROWS*BANKS-1:0]          stage2_word_repeat [INSTANCES];
  logic [LOOK_ROWS*BANKS-1:0]          stage2_word_packet [INSTANCES];
  logic [LOOK_ROWS*BANKS-1:0]          stage2_place [INSTANCES][WINDOW+INSTANCES];
  logic [OFFSET_BITS-1:0]              stage2_position [INSTANCES][WINDOW+INSTANCES];
  logic [BANK_BITS-1:0]                stage2_bank [INSTANCES][WINDOW+INSTANCES];
  logic [WINDOW+INSTANCES-1:0]         stage2_ahead_written [INSTANCES];
  logic [WINDOW+INSTANCES-1:0]         stage2_ahead_repeat [INSTANCES];
  logic [WINDOW+INSTANCES-1:0]         stage2_ahead_packet [INSTANCES];
  logic [WINDOW-1:0]                   stage2_written [INSTANCES];
  logic [WINDOW-1:0]                   stage2_repeat_flag [INSTANCES];
  logic [WINDOW-1:0]                   stage2_packet_flag [INSTANCES];
  logic [TAKE_BITS-1:0]                stage2_first [INSTANCES];
  logic [INSTANCES-1:0]                stage2_pending_repeat;
  logic [RANK_BITS-1:0]                stage2_rank [INSTANCES];
  logic [INSTANCES-1:0]                stage2_last_lane;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      stage2_last[i] = pointer_base[i] + pointer_rows[i] - ROW_BITS'(1);

      // takes of the previous decision
      stage2_behind[i] = '0;
      stage2_repeat[i] = take_repeat[pointer_client[i]];
      for (int j = 0; j < INSTANCES; j++) begin
        if (decision_valid && decision_entry_valid[j] && decision_last[j] && decision_client[j] == pointer_client[i]) begin
          stage2_behind[i] = decision_takes[j];
          stage2_repeat[i] = decision_repeat_after[j];
        end
      end
      stage2_offset[i] = OFFSET_BITS'(pointer_start[i]) + OFFSET_BITS'(stage2_behind[i]);
      stage2_ahead[i] = 4'(pointer_ahead[i]) + 4'(stage2_behind[i]);

      for (int k = 0; k < ROW_SPAN; k++) begin
        if (k < 3) begin
          stage2_row[i][k] = pointer_row[i][k];
        end else begin
          stage2_row[i][k] = row_after(stage2_row[i][k-1], stage2_last[i], pointer_base[i]);
        end
      end

      // bank words of each row, read through the row's one-hot select
      for (int k = 0; k < LOOK_ROWS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          stage2_word_written[i][k*BANKS + b] = |(pointer_row_onehot[i][k] & written[b*ROWS +: ROWS]);
          stage2_word_repeat[i][k*BANKS + b] = |(pointer_row_onehot[i][k] & place_repeat[b*ROWS +: ROWS]);
          stage2_word_packet[i][k*BANKS + b] = |(pointer_row_onehot[i][k] & place_packet[b*ROWS +: ROWS]);
        end
      end

      // the place of each position from the start: row by the position, bank by the
      // position and the client, in one select
      for (int m = 0; m < WINDOW + INSTANCES; m++) begin
        stage2_position[i][m] = OFFSET_BITS'(pointer_start[i]) + OFFSET_BITS'(m);
        stage2_bank[i][m] = BANK_BITS'(stage2_position[i][m]) + BANK_BITS'(pointer_client[i]);
        for (int k = 0; k < LOOK_ROWS; k++) begin
          for (int b = 0; b < BANKS; b++) begin
            stage2_place[i][m][k*BANKS + b] = stage2_position[i][m][OFFSET_BITS-1:3] == 2'(k) && stage2_bank[i][m] == BANK_BITS'(b);
          end
        end
        stage2_ahead_written[i][m] = |(stage2_place[i][m] & stage2_word_written[i]);
        stage2_ahead_repeat[i][m] = |(stage2_place[i][m] & stage2_word_repeat[i]);
        stage2_ahead_packet[i][m] = |(stage2_place[i][m] & stage2_word_packet[i]);
      end

      for (int m = 0; m < WINDOW; m++) begin
        stage2_written[i][m] = 1'b0;
        stage2_repeat_flag[i][m] = 1'b0;
        stage2_packet_flag[i][m] = 1'b0;
        for (int behind = 0; behind <= INSTANCES; behind++) begin
          if (stage2_behind[i] == TAKE_BITS'(behind)) begin
            stage2_written[i][m] = stage2_ahead_written[i][behind + m];
            stage2_repeat_flag[i][m] = stage2_ahead_repeat[i][behind + m];
            stage2_packet_flag[i][m] = stage2_ahead_packet[i][behind + m];
          end
        end
        if (pointer_limit[i] == 2'd0 || (pointer_limit[i] == 2'd1 && 5'(stage2_ahead[i]) + 5'(m) >= 5'd8)) begin
          stage2_written[i][m] = 1'b0;
        end
      end

      // takes and repeat of the decision now in stage 3
      stage2_first[i] = '0;
      stage2_pending_repeat[i] = stage2_repeat[i];
      for (int j = 0; j < INSTANCES; j++) begin
        if (window_valid && window_entry_valid[j] && window_last[j] && window_client[j] == pointer_client[i]) begin
          stage2_first[i] = stage3_takes[j];
          stage2_pending_repeat[i] = stage3_repeat_after[j];
        end
      end

      stage2_rank[i] = '0;
      stage2_last_lane[i] = 1'b1;
      for (int j = 0; j < INSTANCES; j++) begin
        if (j < i && pointer_same[i][j]) begin
          stage2_rank[i] = stage2_rank[i] + RANK_BITS'(1);
        end
        if (j > i && pointer_same[i][j]) begin
          stage2_last_lane[i] = 1'b0;
        end
      end
    end
  end

  logic [ROW_BITS-1:0]    window_row [INSTANCES][ROW_SPAN];
  logic [OFFSET_BITS-1:0] window_offset [INSTANCES];
  logic [WINDOW-1:0]      window_written [INSTANCES];
  logic [WINDOW-1:0]      window_repeat_flag [INSTANCES];
  logic [WINDOW-1:0]      window_packet_flag [INSTANCES];
  logic [TAKE_BITS-1:0]   window_first [INSTANCES];
  logic [INSTANCES-1:0]   window_pending_repeat;
  logic [RANK_BITS-1:0]   window_rank [INSTANCES];
  logic [INSTANCES-1:0]   window_same [INSTANCES];
  logic                   window_marker;

  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= pointer_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_entry_valid <= pointer_entry_valid;
    window_last <= stage2_last_lane;
    window_pending_repeat <= stage2_pending_repeat;
    window_marker <= pointer_marker;
    for (int i = 0; i < INSTANCES; i++) begin
      window_client[i] <= pointer_client[i];
      window_row[i] <= stage2_row[i];
      window_offset[i] <= stage2_offset[i];
      window_written[i] <= stage2_written[i];
      window_repeat_flag[i] <= stage2_repeat_flag[i];
      window_packet_flag[i] <= stage2_packet_flag[i];
      window_first[i] <= stage2_first[i];
      window_rank[i] <= stage2_rank[i];
      window_same[i] <= pointer_same[i];
    end
  end

  // stage 3, take decisions
  // the slots of one client consume a stream of events. it starts with a second idle if
  // a repeat is owed, then takes each position while it is written, each followed by a
  // second idle when marked for repeat. a lane gets the event of its rank among the lanes
  // of its client and never waits for another lane.
  logic [INSTANCES-1:0]   stage3_written [INSTANCES];
  logic [INSTANCES-1:0]   stage3_repeat_flag [INSTANCES];
  logic [INSTANCES-1:0]   stage3_packet_flag [INSTANCES];
  logic [INSTANCES-1:0]   stage3_ready [INSTANCES];
  logic [EVENT_BITS-1:0]  stage3_event [INSTANCES][INSTANCES];
  logic [INSTANCES-1:0]   stage3_take [INSTANCES];
  logic [INSTANCES:0]     stage3_run [INSTANCES];
  logic [INSTANCES-1:0]   stage3_took;
  logic [INSTANCES-1:0]   stage3_second;
  logic [OFFSET_BITS-1:0] stage3_base [INSTANCES];
  logic [OFFSET_BITS-1:0] stage3_position [INSTANCES][INSTANCES];
  logic [OFFSET_BITS-1:0] stage3_end [INSTANCES];
  logic [BANK_BITS-1:0]   stage3_bank [INSTANCES];
  logic [ROW_BITS-1:0]    stage3_row [INSTANCES];
  logic [INSTANCES-1:0]   stage3_packet;
  logic [INSTANCES-1:0]   stage3_packet_before;
  logic [1:0]             stage3_kind [INSTANCES];
  logic [CLIENTS-1:0]     stage3_hit [INSTANCES];
  logic [CLIENTS-1:0]     take_packet_next;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int j = 0; j < INSTANCES; j++) begin
        stage3_written[i][j] = 1'b0;
        stage3_repeat_flag[i][j] = 1'b0;
        stage3_packet_flag[i][j] = 1'b0;
        for (int first = 0; first <= INSTANCES; first++) begin
          if (window_first[i] == TAKE_BITS'(first)) begin
            stage3_written[i][j] = window_written[i][first + j];
            stage3_repeat_flag[i][j] = window_repeat_flag[i][first + j];
            stage3_packet_flag[i][j] = window_packet_flag[i][first + j];
          end
        end
      end

      for (int j = 0; j < INSTANCES; j++) begin
        if (j == 0) begin
          stage3_ready[i][j] = stage3_written[i][j];
          stage3_event[i][j] = EVENT_BITS'(window_pending_repeat[i]);
        end else begin
          stage3_ready[i][j] = stage3_ready[i][j-1] && stage3_written[i][j];
          stage3_event[i][j] = stage3_event[i][j-1] + EVENT_BITS'(1) + EVENT_BITS'(stage3_repeat_flag[i][j-1]);
        end
        stage3_take[i][j] = stage3_ready[i][j] && stage3_event[i][j] == EVENT_BITS'(window_rank[i]);
      end

      stage3_took[i] = window_entry_valid[i] && |stage3_take[i];
      stage3_second[i] = window_entry_valid[i] && window_pending_repeat[i] && window_rank[i] == '0;
      stage3_base[i] = window_offset[i] + OFFSET_BITS'(window_first[i]);
      stage3_bank[i] = '0;
      stage3_row[i] = '0;
      stage3_packet[i] = 1'b0;
      stage3_repeat_after[i] = 1'b0;
      for (int j = 0; j < INSTANCES; j++) begin
        if (stage3_ready[i][j] && stage3_repeat_flag[i][j] && stage3_event[i][j] + EVENT_BITS'(1) == EVENT_BITS'(window_rank[i])) begin
          stage3_second[i] = window_entry_valid[i];
        end
        stage3_position[i][j] = stage3_base[i] + OFFSET_BITS'(j);
        if (stage3_take[i][j]) begin
          stage3_bank[i] = BANK_BITS'(stage3_position[i][j]) + BANK_BITS'(window_client[i]);
          stage3_row[i] = window_row[i][SPAN_BITS'(stage3_position[i][j][OFFSET_BITS-1:3])];
          stage3_packet[i] = stage3_packet_flag[i][j];
          stage3_repeat_after[i] = stage3_repeat_flag[i][j];
        end
      end

      // the takes are a run from the first position, so the end of the run is picked
      // from the sums prepared for each length
      stage3_run[i][0] = 1'b1;
      for (int j = 0; j < INSTANCES; j++) begin
        stage3_run[i][j+1] = stage3_run[i][j] && stage3_ready[i][j] && stage3_event[i][j] <= EVENT_BITS'(window_rank[i]);
      end
      stage3_takes[i] = '0;
      stage3_end[i] = '0;
      for (int j = 0; j <= INSTANCES; j++) begin
        if (stage3_run[i][j] && (j == INSTANCES || !stage3_run[i][j == INSTANCES ? 0 : j+1])) begin
          stage3_takes[i] |= TAKE_BITS'(j);
          stage3_end[i] |= stage3_base[i] + OFFSET_BITS'(j);
        end
      end

      for (int client = 0; client < CLIENTS; client++) begin
        stage3_hit[i][client] = window_entry_valid[i] && window_last[i] && window_client[i] == CLIENT_BITS'(client);
      end
    end

    // packet state before each lane, as it will stand when the decision reaches stage 4
    for (int i = 0; i < INSTANCES; i++) begin
      stage3_packet_before[i] = take_packet_next[window_client[i]];
      for (int j = 0; j < INSTANCES; j++) begin
        if (j < i && window_same[i][j] && stage3_took[j]) begin
          stage3_packet_before[i] = stage3_packet[j];
        end
      end
      if (!window_entry_valid[i]) begin
        stage3_kind[i] = KIND_ERROR;
      end else if (stage3_took[i]) begin
        stage3_kind[i] = KIND_DATA;
      end else if (stage3_second[i] || !stage3_packet_before[i]) begin
        stage3_kind[i] = KIND_IDLE;
      end else begin
        stage3_kind[i] = KIND_UNDERRUN;
      end
    end
  end

  logic [INSTANCES-1:0]   decision_took;
  logic [BANK_BITS-1:0]   decision_bank [INSTANCES];
  logic [ROW_BITS-1:0]    decision_take_row [INSTANCES];
  logic [INSTANCES-1:0]   decision_packet;
  logic [INSTANCES-1:0]   decision_packet_before;
  logic [1:0]             decision_kind [INSTANCES];
  logic [ROW_BITS-1:0]    decision_row [INSTANCES][ROW_SPAN];
  logic [OFFSET_BITS-1:0] decision_end [INSTANCES];
  logic [CLIENTS-1:0]     decision_hit [INSTANCES];
  logic                   decision_marker;

  always_ff @(posedge clk) begin
    if (clear) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_entry_valid <= window_entry_valid;
    decision_last <= window_last;
    decision_took <= stage3_took;
    decision_packet <= stage3_packet;
    decision_packet_before <= stage3_packet_before;
    decision_repeat_after <= stage3_repeat_after;
    decision_marker <= window_marker;
    for (int i = 0; i < INSTANCES; i++) begin
      decision_client[i] <= window_client[i];
      decision_takes[i] <= stage3_takes[i];
      decision_bank[i] <= stage3_bank[i];
      decision_take_row[i] <= stage3_row[i];
      decision_kind[i] <= stage3_kind[i];
      decision_row[i] <= window_row[i];
      decision_end[i] <= stage3_end[i];
      decision_hit[i] <= stage3_hit[i];
    end
  end

  // stage 4, descriptors and take state
  logic [INSTANCES-1:0]   stage4_packet_after;
  logic [SPAN_BITS-1:0]   stage4_span [INSTANCES];
  descriptor_t            stage4_descriptor [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      stage4_span[i] = SPAN_BITS'(decision_end[i][OFFSET_BITS-1:3]);
      stage4_packet_after[i] = decision_took[i] ? decision_packet[i] : decision_packet_before[i];
      stage4_descriptor[i].kind = decision_kind[i];
      stage4_descriptor[i].marker = decision_marker;
      stage4_descriptor[i].row = decision_take_row[i];
      stage4_descriptor[i].bank = decision_bank[i];
    end
  end

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      take_packet_next[client] = take_packet[client];
      for (int i = 0; i < INSTANCES; i++) begin
        if (decision_valid && decision_hit[i][client]) begin
          take_packet_next[client] = stage4_packet_after[i];
        end
      end
      if (resetting || client_reset[client]) begin
        take_packet_next[client] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    take_packet <= take_packet_next;
    for (int client = 0; client < CLIENTS; client++) begin
      if (resetting) begin
        take_row[client] <= '0;
        take_next_row[client] <= '0;
        take_third_row[client] <= '0;
        take_low[client] <= '0;
        take_repeat[client] <= 1'b0;
      end else if (client_reset[client]) begin
        take_row[client] <= base_of[client];
        take_next_row[client] <= rows_of[client] <= 7'd1 ? base_of[client] : base_of[client] + ROW_BITS'(1);
        take_third_row[client] <= rows_of[client] <= 7'd2 ? base_of[client] : base_of[client] + ROW_BITS'(2);
        take_low[client] <= '0;
        take_repeat[client] <= 1'b0;
      end else begin
        for (int i = 0; i < INSTANCES; i++) begin
          if (decision_valid && decision_hit[i][client]) begin
            take_row[client] <= decision_row[i][stage4_span[i]];
            take_next_row[client] <= decision_row[i][stage4_span[i] + SPAN_BITS'(1)];
            take_third_row[client] <= decision_row[i][stage4_span[i] + SPAN_BITS'(2)];
            take_low[client] <= decision_end[i][2:0];
            take_repeat[client] <= decision_repeat_after[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resetting) begin
      take_valid <= '0;
    end else begin
      take_valid <= {INSTANCES{decision_valid}} & decision_took;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      take_client[i*CLIENT_BITS +: CLIENT_BITS] <= decision_client[i];
    end
  end

  // descriptor queues
  // only the DATA_DEPTH slots nearest the output hold a block, the far part holds
  // descriptors alone
  logic [DATA_DEPTH-1:0]      head_select [INSTANCES];
  logic [DISTANCE_BITS-1:0]   head_sequence [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] free_slot [INSTANCES];
  logic [FAR_BITS-1:0]        far_head [INSTANCES];
  logic [FAR_BITS-1:0]        far_tail [INSTANCES];
  descriptor_t                far_store [INSTANCES][FAR];
  descriptor_t                far_front [INSTANCES];
  logic [FAR_BITS-1:0]        far_second [INSTANCES];
  descriptor_t                slot_descriptor [INSTANCES][DATA_DEPTH];
  logic [DATA_DEPTH-1:0]      present [INSTANCES];
  logic [BLOCK_BITS-1:0]      slot_data [INSTANCES][DATA_DEPTH];

  logic [INSTANCES-1:0]       move;
  logic [INSTANCES-1:0]       direct;
  logic [INSTANCES-1:0]       to_far;
  logic [INSTANCES-1:0]       enter;
  logic [INSTANCES-1:0]       enter_data;
  descriptor_t                enter_descriptor [INSTANCES];
  logic [INSTANCES-1:0]       enter_is_data;
  logic [SLOT_INDEX_BITS-1:0] free_after [INSTANCES];
  logic [DISTANCE_BITS-1:0]   enter_sequence [INSTANCES];
  logic [DISTANCE_BITS-1:0]   head_sequence_next [INSTANCES];
  logic [FILL_BITS-1:0]       fill_next [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      popping[i] = (pop[i] || stopping) && head_ready[i];
      move[i] = far_count[i] != '0 && (fill[i] != FILL_BITS'(DATA_DEPTH) || popping[i]);
      direct[i] = far_count[i] == '0 && (fill[i] != FILL_BITS'(DATA_DEPTH) || popping[i]) && decision_valid;
      to_far[i] = decision_valid && !direct[i];
      enter[i] = move[i] || direct[i];
      // the entering descriptor is chosen by the far part alone, before the pop is known
      enter_descriptor[i] = far_count[i] != '0 ? far_front[i] : stage4_descriptor[i];
      enter_is_data[i] = enter_descriptor[i].kind == KIND_DATA;
      enter_data[i] = enter[i] && enter_is_data[i];
      free_after[i] = free_slot[i] == SLOT_INDEX_BITS'(DATA_DEPTH - 1) ? '0 : free_slot[i] + SLOT_INDEX_BITS'(1);
      enter_sequence[i] = head_sequence[i] + DISTANCE_BITS'(fill[i]);
      head_sequence_next[i] = head_sequence[i] + DISTANCE_BITS'(popping[i]);
      fill_next[i] = fill[i] - FILL_BITS'(popping[i]) + FILL_BITS'(enter[i]);
    end
  end

  // bank reads
  // each bank serves the waiting read nearest its instance's head, the lower instance on a
  // tie, and an instance takes as many reads in a cycle as banks serve it. the waiting reads
  // of one bank and instance are chained oldest first, and the oldest is kept in flops with
  // its row and its distance from the head. each link carries the row and the sequence
  // number of the read it leads to, so that the next read is found in one lookup. the
  // sequence number less the head's is the distance.
  logic [BANKS-1:0]           first_valid [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] first_slot [INSTANCES][BANKS];
  logic [ROW_BITS-1:0]        first_row [INSTANCES][BANKS];
  logic [DISTANCE_BITS-1:0]   first_distance [INSTANCES][BANKS];
  logic [SLOT_INDEX_BITS-1:0] last_slot [INSTANCES][BANKS];
  logic [DATA_DEPTH-1:0]      next_valid [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] next_slot [INSTANCES][DATA_DEPTH];
  logic [ROW_BITS-1:0]        next_row [INSTANCES][DATA_DEPTH];
  logic [DISTANCE_BITS-1:0]   next_sequence [INSTANCES][DATA_DEPTH];

  logic [BANKS-1:0]           grant [INSTANCES];
  logic [BANKS-1:0]           follow_valid [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] follow_slot [INSTANCES][BANKS];
  logic [ROW_BITS-1:0]        follow_row [INSTANCES][BANKS];
  logic [DISTANCE_BITS-1:0]   follow_sequence [INSTANCES][BANKS];
  logic [BANKS-1:0]           joining [INSTANCES];
  logic [BANKS-1:0]           kept [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        grant[i][b] = first_valid[i][b];
        for (int j = 0; j < INSTANCES; j++) begin
          if (j < i && first_valid[j][b] && first_distance[j][b] <= first_distance[i][b]) begin
            grant[i][b] = 1'b0;
          end
          if (j > i && first_valid[j][b] && first_distance[j][b] < first_distance[i][b]) begin
            grant[i][b] = 1'b0;
          end
        end
      end
    end
  end

  // chain upkeep
  // a served read hands its place to the next read of its bank, and an entering read joins
  // behind the last one, or takes the place itself where no other read of the bank is left
  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        follow_valid[i][b] = 1'b0;
        follow_slot[i][b] = '0;
        follow_row[i][b] = '0;
        follow_sequence[i][b] = '0;
        for (int s = 0; s < DATA_DEPTH; s++) begin
          if (first_slot[i][b] == SLOT_INDEX_BITS'(s)) begin
            follow_valid[i][b] = next_valid[i][s];
            follow_slot[i][b] = next_slot[i][s];
            follow_row[i][b] = next_row[i][s];
            follow_sequence[i][b] = next_sequence[i][s];
          end
        end
        joining[i][b] = enter_data[i] && enter_descriptor[i].bank == BANK_BITS'(b);
        kept[i][b] = first_valid[i][b] && !(grant[i][b] && !follow_valid[i][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        first_valid[i] <= '0;
      end else begin
        first_valid[i] <= kept[i] | joining[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (grant[i][b] && follow_valid[i][b]) begin
          first_slot[i][b] <= follow_slot[i][b];
          first_row[i][b] <= follow_row[i][b];
          first_distance[i][b] <= follow_sequence[i][b] - head_sequence_next[i];
        end else if (joining[i][b] && !kept[i][b]) begin
          first_slot[i][b] <= free_slot[i];
          first_row[i][b] <= enter_descriptor[i].row;
          first_distance[i][b] <= DISTANCE_BITS'(fill_next[i] - FILL_BITS'(1));
        end else begin
          first_distance[i][b] <= first_distance[i][b] - DISTANCE_BITS'(popping[i]);
        end
        if (joining[i][b]) begin
          last_slot[i][b] <= free_slot[i];
        end
      end
    end
  end

  // the last read of a bank is always a waiting one, so it is never the free slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        next_valid[i] <= '0;
      end else begin
        if (enter[i]) begin
          next_valid[i][free_slot[i]] <= 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          for (int s = 0; s < DATA_DEPTH; s++) begin
            if (joining[i][b] && kept[i][b] && last_slot[i][b] == SLOT_INDEX_BITS'(s)) begin
              next_valid[i][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < DATA_DEPTH; s++) begin
          if (joining[i][b] && kept[i][b] && last_slot[i][b] == SLOT_INDEX_BITS'(s)) begin
            next_slot[i][s] <= free_slot[i];
            next_row[i][s] <= enter_descriptor[i].row;
            next_sequence[i][s] <= enter_sequence[i];
          end
        end
      end
    end
  end

  // bank reads and arrivals
  logic [BANKS-1:0]           match_valid;
  logic [ROW_BITS-1:0]        match_row [BANKS];
  logic [SLOT_INDEX_BITS-1:0] match_slot [BANKS];
  logic [INSTANCES-1:0]       read_owner [BANKS];
  logic [SLOT_INDEX_BITS-1:0] read_slot [BANKS];
  logic [DATA_DEPTH-1:0]      arrive [INSTANCES];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      match_valid[b] = 1'b0;
      match_row[b] = '0;
      match_slot[b] = '0;
      for (int i = 0; i < INSTANCES; i++) begin
        if (grant[i][b]) begin
          match_valid[b] = 1'b1;
          match_row[b] = match_row[b] | first_row[i][b];
          match_slot[b] = match_slot[b] | first_slot[i][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= '0;
      for (int i = 0; i < INSTANCES; i++) begin
        arrive[i] <= '0;
      end
    end else begin
      read_valid <= match_valid;
      for (int i = 0; i < INSTANCES; i++) begin
        for (int s = 0; s < DATA_DEPTH; s++) begin
          arrive[i][s] <= 1'b0;
          for (int b = 0; b < BANKS; b++) begin
            if (read_valid[b] && read_owner[b][i] && read_slot[b] == SLOT_INDEX_BITS'(s)) begin
              arrive[i][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b*ROW_BITS +: ROW_BITS] <= match_row[b];
      read_slot[b] <= match_slot[b];
      for (int i = 0; i < INSTANCES; i++) begin
        read_owner[b][i] <= grant[i][b];
      end
    end
  end

  // queue state
  // the head's ready flag is kept in a flop beside the state it follows from, so that
  // the pop of an inserter does not start from a search of the window
  logic [DATA_DEPTH-1:0] head_select_next [INSTANCES];
  logic [DATA_DEPTH-1:0] present_next [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      head_select_next[i] = popping[i] ? {head_select[i][DATA_DEPTH-2:0], head_select[i][DATA_DEPTH-1]} : head_select[i];
      for (int s = 0; s < DATA_DEPTH; s++) begin
        if (enter[i] && free_slot[i] == SLOT_INDEX_BITS'(s)) begin
          present_next[i][s] = !enter_data[i];
        end else if (arrive[i][s]) begin
          present_next[i][s] = 1'b1;
        end else begin
          present_next[i][s] = present[i][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        fill[i] <= '0;
        head_select[i] <= DATA_DEPTH'(1);
        head_sequence[i] <= '0;
        head_ready[i] <= 1'b0;
        free_slot[i] <= '0;
        far_head[i] <= '0;
        far_tail[i] <= '0;
        far_count[i] <= '0;
        present[i] <= '0;
      end else begin
        fill[i] <= fill_next[i];
        head_select[i] <= head_select_next[i];
        head_sequence[i] <= head_sequence_next[i];
        head_ready[i] <= fill_next[i] != '0 && (present_next[i] & head_select_next[i]) != '0;
        if (enter[i]) begin
          free_slot[i] <= free_after[i];
        end
        if (move[i]) begin
          far_head[i] <= far_second[i];
        end
        if (to_far[i]) begin
          far_tail[i] <= far_tail[i] == FAR_BITS'(FAR - 1) ? '0 : far_tail[i] + FAR_BITS'(1);
        end
        far_count[i] <= far_count[i] + FAR_COUNT_BITS'(to_far[i]) - FAR_COUNT_BITS'(move[i]);
        present[i] <= present_next[i];
      end
    end
  end

  // oldest far descriptor
  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      far_second[i] = far_head[i] == FAR_BITS'(FAR - 1) ? '0 : far_head[i] + FAR_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (to_far[i] && (far_count[i] == '0 || (move[i] && far_count[i] == FAR_COUNT_BITS'(1)))) begin
        far_front[i] <= stage4_descriptor[i];
      end else if (move[i]) begin
        far_front[i] <= far_second[i] < FAR_BITS'(FAR) ? far_store[i][far_second[i]] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (to_far[i]) begin
        far_store[i][far_tail[i]] <= stage4_descriptor[i];
      end
      if (enter[i]) begin
        slot_descriptor[i][free_slot[i]] <= enter_descriptor[i];
      end
    end
  end

  // prefetch buffers
  // a slot takes its block from the bank of its own descriptor, which is set before the read
  for (genvar i = 0; i < INSTANCES; i++) begin : g_prefetch
    for (genvar s = 0; s < DATA_DEPTH; s++) begin : g_slot
      logic                  slot_clk;
      logic [BLOCK_BITS-1:0] arriving;
      logic [BLOCK_BITS-1:0] block;

      always_comb begin
        arriving = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (slot_descriptor[i][s].bank == BANK_BITS'(b)) begin
            arriving = {read_data[b*PAYLOAD_BITS +: PAYLOAD_BITS], read_header[b*2 +: 2]};
          end
        end
      end

      fxs_clock_gate u_gate (
        .clk(clk),
        .enable(arrive[i][s]),
        .test_enable(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        block <= arriving;
      end

      assign slot_data[i][s] = block;
    end
  end

  // head of each queue
  descriptor_t           head_descriptor [INSTANCES];
  logic [BLOCK_BITS-1:0] head_data [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      head_descriptor[i] = '0;
      head_data[i] = '0;
      for (int s = 0; s < DATA_DEPTH; s++) begin
        if (head_select[i][s]) begin
          head_descriptor[i] = head_descriptor[i] | slot_descriptor[i][s];
          head_data[i] = head_data[i] | slot_data[i][s];
        end
      end
      head_marker[i] = head_descriptor[i].marker;
      head_underrun[i] = head_descriptor[i].kind == KIND_UNDERRUN;
      case (head_descriptor[i].kind)
        KIND_DATA: head_block[i*BLOCK_BITS +: BLOCK_BITS] = head_data[i];
        KIND_IDLE: head_block[i*BLOCK_BITS +: BLOCK_BITS] = IDLE_BLOCK;
        default: head_block[i*BLOCK_BITS +: BLOCK_BITS] = ERROR_BLOCK;
      endcase
    end
  end

  // the inserters start together once every queue is full and every window is read.
  // each instance then starts with the whole margin for a gap.
  logic primed_next;

  always_comb begin
    primed_next = running && !room;
    for (int i = 0; i < INSTANCES; i++) begin
      if (fill[i] != FILL_BITS'(DATA_DEPTH) || present[i] != '1) begin
        primed_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      primed <= 1'b0;
    end else begin
      primed <= primed_next;
    end
  end

endmodule
