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
  output logic [4:0]                            cal_position,
  input  logic [INSTANCES*(CLIENT_BITS+1)-1:0]  cal_entry,
  output logic [1:0]                            cal_locked,
  input  logic                                  switch_request,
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
  localparam int FILL_BITS = $clog2(DATA_DEPTH + 1);
  localparam int FAR = PREFETCH - DATA_DEPTH;
  localparam int FAR_BITS = $clog2(FAR);
  localparam int FAR_COUNT_BITS = $clog2(FAR + 1);
  localparam int TOTAL_BITS = $clog2(PREFETCH + 1);
  localparam int LIST = DATA_DEPTH < BANKS ? DATA_DEPTH : BANKS;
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
  // only these two flops take the reset pin and the rest is cleared from them. the pin
  // arrives late from the spine and cannot also reach the whole state in one cycle.
  logic clear;
  logic resetting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= group_enable;
    end
  end

  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  assign clear = !running;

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
  logic                     issue;
  logic                     mark;
  logic                     pending;
  logic [1:0]               inflight;
  logic                     room;

  logic                     pointer_valid;
  logic                     window_valid;
  logic                     decision_valid;

  assign last_round = oh_interval - INTERVAL_BITS'(1);
  assign last_position = walk_position == POSITION_BITS'(ROUND_CYCLES - 1);
  assign boundary = last_position && walk_round == last_round && walk_block == 8'hff;
  assign inflight = 2'(pointer_valid) + 2'(window_valid) + 2'(decision_valid);

  always_comb begin
    room = 1'b1;
    for (int i = 0; i < INSTANCES; i++) begin
      if (TOTAL_BITS'(fill[i]) + TOTAL_BITS'(far_count[i]) + TOTAL_BITS'(inflight) >= TOTAL_BITS'(PREFETCH)) begin
        room = 1'b0;
      end
    end
  end

  assign issue = running && room;
  assign mark = issue && pending && boundary;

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

  // the entries of the next walk cycle are read a clock ahead. the marked cycle thus
  // reads the first cycle after the boundary from the new calendar.
  assign cal_select = running ? in_use ^ mark : group_calendar;
  assign cal_position = !issue ? walk_position : last_position ? '0 : walk_position + POSITION_BITS'(1);
  assign cal_locked[0] = !cal_select || (running && !in_use);
  assign cal_locked[1] = cal_select || (running && in_use);
  assign switch_pending = pending;
  assign switch_now = mark;

  logic [INSTANCES-1:0]   next_entry_valid;
  logic [CLIENT_BITS-1:0] next_client [INSTANCES];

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
  logic [ROW_BITS-1:0]  stage1_row [INSTANCES][3];
  logic [ROW_BITS-1:0]  stage1_last [INSTANCES];
  logic [TAKE_BITS-1:0] stage1_ahead [INSTANCES];
  logic [3:0]           stage1_start [INSTANCES];
  logic [1:0]           stage1_limit [INSTANCES];
  logic [INSTANCES-1:0] stage1_same [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      stage1_last[i] = base_of[next_client[i]] + rows_of[next_client[i]][ROW_BITS-1:0] - ROW_BITS'(1);
      stage1_row[i][0] = take_row[next_client[i]];
      stage1_row[i][1] = take_next_row[next_client[i]];
      stage1_row[i][2] = take_third_row[next_client[i]];

      stage1_ahead[i] = '0;
      for (int j = 0; j < INSTANCES; j++) begin
        if (decision_valid && decision_entry_valid[j] && decision_last[j] && decision_client[j] == next_client[i]) begin
          stage1_ahead[i] = decision_takes[j];
        end
      end
      stage1_start[i] = {1'b0, take_low[next_client[i]]} + 4'(stage1_ahead[i]);

      // positions past the eighth of a one-row region alias taken blocks
      if (rows_of[next_client[i]] == 7'd0) begin
        stage1_limit[i] = 2'd0;
      end else if (rows_of[next_client[i]] == 7'd1) begin
        stage1_limit[i] = 2'd1;
      end else begin
        stage1_limit[i] = 2'd2;
      end

      for (int j = 0; j < INSTANCES; j++) begin
        stage1_same[i][j] = j != i && next_entry_valid[i] && next_entry_valid[j] && next_client[i] == next_client[j];
      end
    end
  end

  logic [INSTANCES-1:0]   pointer_entry_valid;
  logic [CLIENT_BITS-1:0] pointer_client [INSTANCES];
  logic [ROW_BITS-1:0]    pointer_row [INSTANCES][3];
  logic [ROW_BITS-1:0]    pointer_last [INSTANCES];
  logic [ROW_BITS-1:0]    pointer_base [INSTANCES];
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
      pointer_last[i] <= stage1_last[i];
      pointer_base[i] <= base_of[next_client[i]];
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

  logic [TAKE_BITS-1:0]         stage2_behind [INSTANCES];
  logic [INSTANCES-1:0]         stage2_repeat;
  logic [OFFSET_BITS-1:0]       stage2_offset [INSTANCES];
  logic [3:0]                   stage2_ahead [INSTANCES];
  logic [ROW_BITS-1:0]          stage2_row [INSTANCES][ROW_SPAN];
  logic [BANKS-1:0]             stage2_word_written [INSTANCES][LOOK_ROWS];
  logic [BANKS-1:0]             stage2_word_repeat [INSTANCES][LOOK_ROWS];
  logic [BANKS-1:0]             stage2_word_packet [INSTANCES][LOOK_ROWS];
  logic [LOOK_ROWS*BANKS-1:0]   stage2_line_written [INSTANCES];
  logic [LOOK_ROWS*BANKS-1:0]   stage2_line_repeat [INSTANCES];
  logic [LOOK_ROWS*BANKS-1:0]   stage2_line_packet [INSTANCES];
  logic [WINDOW+INSTANCES-1:0]  stage2_ahead_written [INSTANCES];
  logic [WINDOW+INSTANCES-1:0]  stage2_ahead_repeat [INSTANCES];
  logic [WINDOW+INSTANCES-1:0]  stage2_ahead_packet [INSTANCES];
  logic [WINDOW-1:0]            stage2_written [INSTANCES];
  logic [WINDOW-1:0]            stage2_repeat_flag [INSTANCES];
  logic [WINDOW-1:0]            stage2_packet_flag [INSTANCES];
  logic [TAKE_BITS-1:0]         stage2_first [INSTANCES];
  logic [INSTANCES-1:0]         stage2_pending_repeat;
  logic [RANK_BITS-1:0]         stage2_rank [INSTANCES];
  logic [INSTANCES-1:0]         stage2_last;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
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
          stage2_row[i][k] = row_after(stage2_row[i][k-1], pointer_last[i], pointer_base[i]);
        end
      end

      // bank words of each row, then positions in take order
      for (int k = 0; k < LOOK_ROWS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          stage2_word_written[i][k][b] = written[b*ROWS + int'(stage2_row[i][k])];
          stage2_word_repeat[i][k][b] = place_repeat[b*ROWS + int'(stage2_row[i][k])];
          stage2_word_packet[i][k][b] = place_packet[b*ROWS + int'(stage2_row[i][k])];
        end
        for (int j = 0; j < BANKS; j++) begin
          stage2_line_written[i][k*BANKS + j] = stage2_word_written[i][k][BANK_BITS'(j + int'(pointer_client[i]))];
          stage2_line_repeat[i][k*BANKS + j] = stage2_word_repeat[i][k][BANK_BITS'(j + int'(pointer_client[i]))];
          stage2_line_packet[i][k*BANKS + j] = stage2_word_packet[i][k][BANK_BITS'(j + int'(pointer_client[i]))];
        end
      end

      for (int m = 0; m < WINDOW + INSTANCES; m++) begin
        stage2_ahead_written[i][m] = stage2_line_written[i][int'(pointer_start[i]) + m];
        stage2_ahead_repeat[i][m] = stage2_line_repeat[i][int'(pointer_start[i]) + m];
        stage2_ahead_packet[i][m] = stage2_line_packet[i][int'(pointer_start[i]) + m];
      end

      for (int m = 0; m < WINDOW; m++) begin
        stage2_written[i][m] = stage2_ahead_written[i][int'(stage2_behind[i]) + m];
        stage2_repeat_flag[i][m] = stage2_ahead_repeat[i][int'(stage2_behind[i]) + m];
        stage2_packet_flag[i][m] = stage2_ahead_packet[i][int'(stage2_behind[i]) + m];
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
      stage2_last[i] = 1'b1;
      for (int j = 0; j < INSTANCES; j++) begin
        if (j < i && pointer_same[i][j]) begin
          stage2_rank[i] = stage2_rank[i] + RANK_BITS'(1);
        end
        if (j > i && pointer_same[i][j]) begin
          stage2_last[i] = 1'b0;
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
    window_last <= stage2_last;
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
  logic [INSTANCES-1:0]   stage3_took;
  logic [INSTANCES-1:0]   stage3_second;
  logic [OFFSET_BITS-1:0] stage3_position [INSTANCES][INSTANCES];
  logic [BANK_BITS-1:0]   stage3_bank [INSTANCES];
  logic [ROW_BITS-1:0]    stage3_row [INSTANCES];
  logic [INSTANCES-1:0]   stage3_packet;

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int j = 0; j < INSTANCES; j++) begin
        stage3_written[i][j] = window_written[i][int'(window_first[i]) + j];
        stage3_repeat_flag[i][j] = window_repeat_flag[i][int'(window_first[i]) + j];
        stage3_packet_flag[i][j] = window_packet_flag[i][int'(window_first[i]) + j];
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
      stage3_bank[i] = '0;
      stage3_row[i] = '0;
      stage3_packet[i] = 1'b0;
      stage3_repeat_after[i] = 1'b0;
      stage3_takes[i] = '0;
      for (int j = 0; j < INSTANCES; j++) begin
        if (stage3_ready[i][j] && stage3_repeat_flag[i][j] && stage3_event[i][j] + EVENT_BITS'(1) == EVENT_BITS'(window_rank[i])) begin
          stage3_second[i] = window_entry_valid[i];
        end
        stage3_position[i][j] = window_offset[i] + OFFSET_BITS'(window_first[i]) + OFFSET_BITS'(j);
        if (stage3_take[i][j]) begin
          stage3_bank[i] = BANK_BITS'(stage3_position[i][j]) + BANK_BITS'(window_client[i]);
          stage3_row[i] = window_row[i][SPAN_BITS'(stage3_position[i][j][OFFSET_BITS-1:3])];
          stage3_packet[i] = stage3_packet_flag[i][j];
          stage3_repeat_after[i] = stage3_repeat_flag[i][j];
        end
        if (stage3_ready[i][j] && stage3_event[i][j] <= EVENT_BITS'(window_rank[i])) begin
          stage3_takes[i] = stage3_takes[i] + TAKE_BITS'(1);
        end
      end
    end
  end

  logic [INSTANCES-1:0]   decision_took;
  logic [INSTANCES-1:0]   decision_second;
  logic [BANK_BITS-1:0]   decision_bank [INSTANCES];
  logic [ROW_BITS-1:0]    decision_take_row [INSTANCES];
  logic [INSTANCES-1:0]   decision_packet;
  logic [ROW_BITS-1:0]    decision_row [INSTANCES][ROW_SPAN];
  logic [OFFSET_BITS-1:0] decision_offset [INSTANCES];
  logic [INSTANCES-1:0]   decision_same [INSTANCES];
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
    decision_second <= stage3_second;
    decision_packet <= stage3_packet;
    decision_repeat_after <= stage3_repeat_after;
    decision_marker <= window_marker;
    for (int i = 0; i < INSTANCES; i++) begin
      decision_client[i] <= window_client[i];
      decision_takes[i] <= stage3_takes[i];
      decision_bank[i] <= stage3_bank[i];
      decision_take_row[i] <= stage3_row[i];
      decision_row[i] <= window_row[i];
      decision_offset[i] <= window_offset[i] + OFFSET_BITS'(window_first[i]);
      decision_same[i] <= window_same[i];
    end
  end

  // stage 4, descriptors and take state
  logic [OFFSET_BITS-1:0] stage4_end [INSTANCES];
  logic [INSTANCES-1:0]   stage4_packet_before;
  logic [INSTANCES-1:0]   stage4_packet_after;
  descriptor_t            stage4_descriptor [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      stage4_end[i] = decision_offset[i] + OFFSET_BITS'(decision_takes[i]);

      stage4_packet_before[i] = take_packet[decision_client[i]];
      for (int j = 0; j < INSTANCES; j++) begin
        if (j < i && decision_same[i][j] && decision_took[j]) begin
          stage4_packet_before[i] = decision_packet[j];
        end
      end
      stage4_packet_after[i] = decision_took[i] ? decision_packet[i] : stage4_packet_before[i];

      stage4_descriptor[i].marker = decision_marker;
      stage4_descriptor[i].row = decision_take_row[i];
      stage4_descriptor[i].bank = decision_bank[i];
      if (!decision_entry_valid[i]) begin
        stage4_descriptor[i].kind = KIND_ERROR;
      end else if (decision_took[i]) begin
        stage4_descriptor[i].kind = KIND_DATA;
      end else if (decision_second[i] || !stage4_packet_before[i]) begin
        stage4_descriptor[i].kind = KIND_IDLE;
      end else begin
        stage4_descriptor[i].kind = KIND_UNDERRUN;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      if (resetting) begin
        take_row[client] <= '0;
        take_next_row[client] <= '0;
        take_third_row[client] <= '0;
        take_low[client] <= '0;
        take_repeat[client] <= 1'b0;
        take_packet[client] <= 1'b0;
      end else if (client_reset[client]) begin
        take_row[client] <= base_of[client];
        take_next_row[client] <= rows_of[client] <= 7'd1 ? base_of[client] : base_of[client] + ROW_BITS'(1);
        take_third_row[client] <= rows_of[client] <= 7'd2 ? base_of[client] : base_of[client] + ROW_BITS'(2);
        take_low[client] <= '0;
        take_repeat[client] <= 1'b0;
        take_packet[client] <= 1'b0;
      end else begin
        for (int i = 0; i < INSTANCES; i++) begin
          if (decision_valid && decision_entry_valid[i] && decision_last[i] && decision_client[i] == CLIENT_BITS'(client)) begin
            take_row[client] <= decision_row[i][SPAN_BITS'(stage4_end[i][OFFSET_BITS-1:3])];
            take_next_row[client] <= decision_row[i][SPAN_BITS'(stage4_end[i][OFFSET_BITS-1:3]) + SPAN_BITS'(1)];
            take_third_row[client] <= decision_row[i][SPAN_BITS'(stage4_end[i][OFFSET_BITS-1:3]) + SPAN_BITS'(2)];
            take_low[client] <= stage4_end[i][2:0];
            take_repeat[client] <= decision_repeat_after[i];
            take_packet[client] <= stage4_packet_after[i];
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
  logic [SLOT_INDEX_BITS-1:0] free_slot [INSTANCES];
  logic [FAR_BITS-1:0]        far_head [INSTANCES];
  logic [FAR_BITS-1:0]        far_tail [INSTANCES];
  descriptor_t                far_store [INSTANCES][FAR];
  descriptor_t                far_front [INSTANCES];
  logic [FAR_BITS-1:0]        far_second [INSTANCES];
  descriptor_t                slot_descriptor [INSTANCES][DATA_DEPTH];
  logic [DATA_DEPTH-1:0]      present [INSTANCES];
  logic [BLOCK_BITS-1:0]      slot_data [INSTANCES][DATA_DEPTH];

  logic [INSTANCES-1:0]       popping;
  logic [INSTANCES-1:0]       move;
  logic [INSTANCES-1:0]       direct;
  logic [INSTANCES-1:0]       to_far;
  logic [INSTANCES-1:0]       enter;
  logic [INSTANCES-1:0]       enter_data;
  descriptor_t                enter_descriptor [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      head_ready[i] = fill[i] != '0 && (present[i] & head_select[i]) != '0;
    end
  end

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      popping[i] = pop[i] && head_ready[i];
      move[i] = far_count[i] != '0 && (fill[i] != FILL_BITS'(DATA_DEPTH) || popping[i]);
      direct[i] = far_count[i] == '0 && (fill[i] != FILL_BITS'(DATA_DEPTH) || popping[i]) && decision_valid;
      to_far[i] = decision_valid && !direct[i];
      enter[i] = move[i] || direct[i];
      enter_descriptor[i] = move[i] ? far_front[i] : stage4_descriptor[i];
      enter_data[i] = enter[i] && enter_descriptor[i].kind == KIND_DATA;
    end
  end

  // read matching
  // each instance keeps the oldest waiting read of every bank it needs, in age order.
  // in rotating order each instance takes the first of these whose bank is still free.
  // only the first INSTANCES entries can be chosen, because each earlier instance blocks
  // at most one bank.
  logic [LIST-1:0]            list_valid [INSTANCES];
  logic [BANK_BITS-1:0]       list_bank [INSTANCES][LIST];
  logic [SLOT_INDEX_BITS-1:0] list_slot [INSTANCES][LIST];
  logic [INSTANCES-1:0]       rotation;

  logic                       clash [INSTANCES][INSTANCES][INSTANCES][INSTANCES];
  logic                       blocked [INSTANCES][INSTANCES][INSTANCES];
  logic [INSTANCES-1:0]       pick [INSTANCES][INSTANCES];
  logic [INSTANCES-1:0]       choice [INSTANCES];
  logic [ROW_BITS-1:0]        list_row [INSTANCES][INSTANCES];

  always_comb begin
    for (int a = 0; a < INSTANCES; a++) begin
      for (int x = 0; x < INSTANCES; x++) begin
        list_row[a][x] = slot_descriptor[a][list_slot[a][x]].row;
        for (int b = 0; b < INSTANCES; b++) begin
          for (int y = 0; y < INSTANCES; y++) begin
            clash[a][x][b][y] = a != b && list_valid[a][x] && list_valid[b][y] && list_bank[a][x] == list_bank[b][y];
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < INSTANCES; r++) begin
      for (int k = 0; k < INSTANCES; k++) begin
        pick[r][k] = '0;
        for (int x = 0; x < INSTANCES; x++) begin
          blocked[r][k][x] = 1'b0;
        end
      end
    end

    for (int r = 0; r < INSTANCES; r++) begin
      for (int k = 0; k < INSTANCES; k++) begin
        for (int x = 0; x <= k; x++) begin
          for (int j = 0; j < k; j++) begin
            for (int y = 0; y <= j; y++) begin
              if (pick[r][j][y] && clash[(r + j) % INSTANCES][y][(r + k) % INSTANCES][x]) begin
                blocked[r][k][x] = 1'b1;
              end
            end
          end
          pick[r][k][x] = list_valid[(r + k) % INSTANCES][x] && !blocked[r][k][x] && pick[r][k] == '0;
        end
      end
    end

    for (int i = 0; i < INSTANCES; i++) begin
      choice[i] = '0;
      for (int r = 0; r < INSTANCES; r++) begin
        if (rotation[r]) begin
          choice[i] = choice[i] | pick[r][(i - r + INSTANCES) % INSTANCES];
        end
      end
    end
  end

  logic [BANKS-1:0]           match_valid;
  logic [ROW_BITS-1:0]        match_row [BANKS];
  logic [BANKS-1:0]           match_bank [INSTANCES];
  logic [DATA_DEPTH-1:0]      match_slot [INSTANCES];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      match_valid[b] = 1'b0;
      match_row[b] = '0;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      match_bank[i] = '0;
      match_slot[i] = '0;
      for (int x = 0; x < INSTANCES; x++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (choice[i][x] && list_bank[i][x] == BANK_BITS'(b)) begin
            match_valid[b] = 1'b1;
            match_row[b] = match_row[b] | list_row[i][x];
            match_bank[i][b] = 1'b1;
          end
        end
        for (int s = 0; s < DATA_DEPTH; s++) begin
          if (choice[i][x] && list_slot[i][x] == SLOT_INDEX_BITS'(s)) begin
            match_slot[i][s] = 1'b1;
          end
        end
      end
    end
  end

  // list upkeep
  // the waiting reads of one bank are chained oldest first and an entering slot is
  // always the youngest. age order and the next read of a bank are therefore kept in
  // flops rather than searched for. each removal the matching can make is prepared in
  // full and the match picks one.
  logic [DATA_DEPTH-1:0]      older [INSTANCES][DATA_DEPTH];
  logic [DATA_DEPTH-1:0]      next_valid [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] next_slot [INSTANCES][DATA_DEPTH];
  logic [BANKS-1:0]           tail_valid [INSTANCES];
  logic [SLOT_INDEX_BITS-1:0] tail_slot [INSTANCES][BANKS];

  // variant INSTANCES is the one without a removal
  logic                       follow_found [INSTANCES][INSTANCES+1];
  logic [SLOT_INDEX_BITS-1:0] follow_slot [INSTANCES][INSTANCES+1];
  logic [LIST-1:0]            follow_after [INSTANCES][INSTANCES+1];
  logic [LIST-1:0]            shift_valid [INSTANCES][INSTANCES+1];
  logic [BANK_BITS-1:0]       shift_bank [INSTANCES][INSTANCES+1][LIST];
  logic [SLOT_INDEX_BITS-1:0] shift_slot [INSTANCES][INSTANCES+1][LIST];
  logic [LIST-1:0]            variant_valid [INSTANCES][INSTANCES+1];
  logic [BANK_BITS-1:0]       variant_bank [INSTANCES][INSTANCES+1][LIST];
  logic [SLOT_INDEX_BITS-1:0] variant_slot [INSTANCES][INSTANCES+1][LIST];
  logic                       variant_append [INSTANCES][INSTANCES+1];
  logic [LIST-1:0]            next_list_valid [INSTANCES];
  logic [BANK_BITS-1:0]       next_list_bank [INSTANCES][LIST];
  logic [SLOT_INDEX_BITS-1:0] next_list_slot [INSTANCES][LIST];
  logic [INSTANCES:0]         variant_select [INSTANCES];
  logic [BANKS-1:0]           tail_removed [INSTANCES];

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      for (int v = 0; v <= INSTANCES; v++) begin
        // next read of the matched bank
        if (v < INSTANCES) begin
          follow_found[i][v] = next_valid[i][list_slot[i][v]];
          follow_slot[i][v] = next_slot[i][list_slot[i][v]];
        end else begin
          follow_found[i][v] = 1'b0;
          follow_slot[i][v] = '0;
        end

        // remove the matched entry
        for (int p = 0; p < LIST; p++) begin
          if (v < INSTANCES && p >= v) begin
            if (p + 1 < LIST) begin
              shift_valid[i][v][p] = list_valid[i][p+1];
              shift_bank[i][v][p] = list_bank[i][p+1];
              shift_slot[i][v][p] = list_slot[i][p+1];
            end else begin
              shift_valid[i][v][p] = 1'b0;
              shift_bank[i][v][p] = '0;
              shift_slot[i][v][p] = '0;
            end
          end else begin
            shift_valid[i][v][p] = list_valid[i][p];
            shift_bank[i][v][p] = list_bank[i][p];
            shift_slot[i][v][p] = list_slot[i][p];
          end
          follow_after[i][v][p] = shift_valid[i][v][p] && older[i][shift_slot[i][v][p]][follow_slot[i][v]];
        end

        // insert the next read of that bank in age order
        for (int p = 0; p < LIST; p++) begin
          variant_valid[i][v][p] = shift_valid[i][v][p];
          variant_bank[i][v][p] = shift_bank[i][v][p];
          variant_slot[i][v][p] = shift_slot[i][v][p];
          if (follow_found[i][v] && !follow_after[i][v][p]) begin
            if (p == 0 || follow_after[i][v][p == 0 ? 0 : p-1]) begin
              variant_valid[i][v][p] = 1'b1;
              variant_bank[i][v][p] = list_bank[i][v == INSTANCES ? 0 : v];
              variant_slot[i][v][p] = follow_slot[i][v];
            end else begin
              variant_valid[i][v][p] = shift_valid[i][v][p-1];
              variant_bank[i][v][p] = shift_bank[i][v][p-1];
              variant_slot[i][v][p] = shift_slot[i][v][p-1];
            end
          end
        end

        // an entering read joins only a bank without waiting reads
        variant_append[i][v] = enter_data[i] && !tail_valid[i][enter_descriptor[i].bank];
        if (v < INSTANCES && enter_data[i] && list_bank[i][v] == enter_descriptor[i].bank && !follow_found[i][v]) begin
          variant_append[i][v] = 1'b1;
        end
        if (variant_append[i][v]) begin
          for (int p = LIST - 1; p >= 0; p--) begin
            if (!variant_valid[i][v][p] && (p == 0 || variant_valid[i][v][p == 0 ? 0 : p-1])) begin
              variant_valid[i][v][p] = 1'b1;
              variant_bank[i][v][p] = enter_descriptor[i].bank;
              variant_slot[i][v][p] = free_slot[i];
            end
          end
        end
      end

      variant_select[i] = {choice[i] == '0, choice[i]};
      next_list_valid[i] = '0;
      for (int p = 0; p < LIST; p++) begin
        next_list_bank[i][p] = '0;
        next_list_slot[i][p] = '0;
      end
      for (int v = 0; v <= INSTANCES; v++) begin
        if (variant_select[i][v]) begin
          next_list_valid[i] = next_list_valid[i] | variant_valid[i][v];
          for (int p = 0; p < LIST; p++) begin
            next_list_bank[i][p] = next_list_bank[i][p] | variant_bank[i][v][p];
            next_list_slot[i][p] = next_list_slot[i][p] | variant_slot[i][v][p];
          end
        end
      end

      // a matched read that was the last of its bank leaves the bank without a tail
      tail_removed[i] = '0;
      for (int x = 0; x < INSTANCES; x++) begin
        if (choice[i][x] && !next_valid[i][list_slot[i][x]]) begin
          tail_removed[i][list_bank[i][x]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rotation <= INSTANCES'(1);
      for (int i = 0; i < INSTANCES; i++) begin
        list_valid[i] <= '0;
        tail_valid[i] <= '0;
      end
    end else begin
      rotation <= {rotation[INSTANCES-2:0], rotation[INSTANCES-1]};
      for (int i = 0; i < INSTANCES; i++) begin
        list_valid[i] <= next_list_valid[i];
        tail_valid[i] <= tail_valid[i] & ~tail_removed[i];
        if (enter_data[i]) begin
          tail_valid[i][enter_descriptor[i].bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      list_bank[i] <= next_list_bank[i];
      list_slot[i] <= next_list_slot[i];
      if (enter_data[i]) begin
        tail_slot[i][enter_descriptor[i].bank] <= free_slot[i];
      end
      if (enter[i]) begin
        for (int e = 0; e < DATA_DEPTH; e++) begin
          older[i][e][free_slot[i]] <= SLOT_INDEX_BITS'(e) != free_slot[i];
        end
        older[i][free_slot[i]] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        next_valid[i] <= '0;
      end else begin
        if (enter[i]) begin
          next_valid[i][free_slot[i]] <= 1'b0;
        end
        if (enter_data[i] && tail_valid[i][enter_descriptor[i].bank] && !tail_removed[i][enter_descriptor[i].bank]) begin
          next_valid[i][tail_slot[i][enter_descriptor[i].bank]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (enter_data[i]) begin
        next_slot[i][tail_slot[i][enter_descriptor[i].bank]] <= free_slot[i];
      end
    end
  end

  // bank reads and crossbar selects
  logic [INSTANCES-1:0]  read_instance;
  logic [BANKS-1:0]      read_bank [INSTANCES];
  logic [DATA_DEPTH-1:0] read_slot [INSTANCES];
  logic [INSTANCES-1:0]  arrive_valid;
  logic [BANKS-1:0]      arrive_bank [INSTANCES];
  logic [DATA_DEPTH-1:0] arrive_slot [INSTANCES];

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= '0;
      read_instance <= '0;
      arrive_valid <= '0;
    end else begin
      read_valid <= match_valid;
      for (int i = 0; i < INSTANCES; i++) begin
        read_instance[i] <= choice[i] != '0;
      end
      arrive_valid <= read_instance;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b*ROW_BITS +: ROW_BITS] <= match_row[b];
    end
    for (int i = 0; i < INSTANCES; i++) begin
      read_bank[i] <= match_bank[i];
      read_slot[i] <= match_slot[i];
      arrive_bank[i] <= read_bank[i];
      arrive_slot[i] <= read_slot[i];
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTANCES; i++) begin
      if (clear) begin
        fill[i] <= '0;
        head_select[i] <= DATA_DEPTH'(1);
        free_slot[i] <= '0;
        far_head[i] <= '0;
        far_tail[i] <= '0;
        far_count[i] <= '0;
        present[i] <= '0;
      end else begin
        fill[i] <= fill[i] - FILL_BITS'(popping[i]) + FILL_BITS'(enter[i]);
        if (popping[i]) begin
          head_select[i] <= {head_select[i][DATA_DEPTH-2:0], head_select[i][DATA_DEPTH-1]};
        end
        free_slot[i] <= free_slot[i] + SLOT_INDEX_BITS'(enter[i]);
        if (move[i]) begin
          far_head[i] <= far_second[i];
        end
        if (to_far[i]) begin
          far_tail[i] <= far_tail[i] == FAR_BITS'(FAR - 1) ? '0 : far_tail[i] + FAR_BITS'(1);
        end
        far_count[i] <= far_count[i] + FAR_COUNT_BITS'(to_far[i]) - FAR_COUNT_BITS'(move[i]);
        for (int s = 0; s < DATA_DEPTH; s++) begin
          if (enter[i] && free_slot[i] == SLOT_INDEX_BITS'(s)) begin
            present[i][s] <= !enter_data[i];
          end else if (arrive_valid[i] && arrive_slot[i][s]) begin
            present[i][s] <= 1'b1;
          end
        end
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
        far_front[i] <= far_store[i][far_second[i]];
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
  for (genvar i = 0; i < INSTANCES; i++) begin : g_prefetch
    logic [BLOCK_BITS-1:0] arriving;

    always_comb begin
      arriving = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (arrive_bank[i][b]) begin
          arriving = arriving | {read_data[b*PAYLOAD_BITS +: PAYLOAD_BITS], read_header[b*2 +: 2]};
        end
      end
    end

    for (genvar s = 0; s < DATA_DEPTH; s++) begin : g_slot
      logic                  slot_clk;
      logic [BLOCK_BITS-1:0] block;

      fxs_clock_gate u_gate (
        .clk(clk),
        .enable(arrive_valid[i] && arrive_slot[i][s]),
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
