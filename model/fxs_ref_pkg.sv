package fxs_ref_pkg;

  // sizes seen at the ports
  localparam int GROUPS = 4;
  localparam int STREAMS = 16;
  localparam int LANES = 16;
  localparam int CREDIT_PORTS = 16;
  localparam int GROUP_CLIENTS = 32;
  localparam int ALL_CLIENTS = 128;
  localparam int ROUND_SLOTS = 20;
  localparam int MAX_SLOTS = 80;
  localparam int BANKS = 8;
  localparam int REGION_ROWS = 64;
  localparam int FRAME_BLOCKS = 8;
  localparam int MULTIFRAME_FRAMES = 32;
  localparam int VISIT_PERIOD = 256;
  localparam int READY_LATENCY = 4;
  localparam int CREDIT_MAX = 4095;
  localparam int INTEGRATOR_LOW = -32768;
  localparam int INTEGRATOR_HIGH = 32767;

  // timing at the pins
  localparam int RELEASE_EDGES = 3;
  localparam int CREDIT_LATENCY = 11;
  localparam int OUT_OF_TURN_SPACING = 7;
  localparam int CALENDAR_READ_LEAD = 47;
  localparam int OUTPUT_TO_PINS = 3;
  localparam int SWITCH_REQUEST_LEAD = 55;
  localparam int HOLD_VISITS = 4;
  localparam int STALL_LIMIT = 20;

  typedef logic [65:0] block_t;

  // block codes
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE = 8'h1e;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_OVERHEAD = 8'h4b;
  localparam logic [3:0] OVERHEAD_CODE = 4'h5;
  localparam logic [6:0] CODE_ERROR = 7'h1e;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h8005;

  localparam block_t IDLE_BLOCK = {56'd0, TYPE_IDLE, SYNC_CONTROL};
  localparam block_t ERROR_BLOCK = {{8{CODE_ERROR}}, TYPE_IDLE, SYNC_CONTROL};

  typedef enum int {
    KIND_DATA,
    KIND_START,
    KIND_TERMINATE,
    KIND_IDLE,
    KIND_ERROR,
    KIND_OTHER
  } block_kind_t;

  // terminate type by the number of bytes it carries
  function automatic logic [7:0] terminate_type(int bytes);
    case (bytes)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'haa;
      3: return 8'hb4;
      4: return 8'hcc;
      5: return 8'hd2;
      6: return 8'he1;
      default: return 8'hff;
    endcase
  endfunction

  function automatic bit is_terminate_type(logic [7:0] block_type);
    for (int bytes = 0; bytes < 8; bytes++) begin
      if (block_type == terminate_type(bytes)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic block_kind_t classify(block_t block);
    if (block[1:0] == SYNC_DATA) return KIND_DATA;
    if (block[1:0] != SYNC_CONTROL) return KIND_OTHER;
    if (block[9:2] == TYPE_START) return KIND_START;
    if (is_terminate_type(block[9:2])) return KIND_TERMINATE;
    if (block[9:2] == TYPE_IDLE) begin
      if (block[65:10] == '0) return KIND_IDLE;
      if (block[65:10] == {8{CODE_ERROR}}) return KIND_ERROR;
    end
    return KIND_OTHER;
  endfunction

  function automatic string kind_name(block_kind_t kind);
    case (kind)
      KIND_DATA: return "data";
      KIND_START: return "start";
      KIND_TERMINATE: return "terminate";
      KIND_IDLE: return "idle";
      KIND_ERROR: return "error";
      default: return "other";
    endcase
  endfunction

  // packet state after a block, 1 inside a packet
  function automatic bit next_packet_state(bit in_packet, block_t block);
    block_kind_t kind = classify(block);
    if (kind == KIND_START) return 1'b1;
    if (kind == KIND_TERMINATE) return 1'b0;
    return in_packet;
  endfunction

  // client identifiers
  function automatic int client_group(int client);
    return (client >> 5) & 3;
  endfunction

  function automatic int client_local(int client);
    return client & 31;
  endfunction

  function automatic int credit_port(int client);
    return 4 * client_group(client) + (client & 3);
  endfunction

  // calendar geometry
  function automatic int slot_of(int position, int instance_index, int instances);
    return position * instances + instance_index;
  endfunction

  function automatic int slot_instance(int slot, int instances);
    return slot % instances;
  endfunction

  function automatic int slot_position(int slot, int instances);
    return slot / instances;
  endfunction

  // elastic buffer geometry
  function automatic int place_bank(int position, int local_client);
    return (position + local_client) % BANKS;
  endfunction

  function automatic int place_row(int position, int base_row);
    return base_row + position / BANKS;
  endfunction

  // stream geometry
  function automatic int interval_blocks(int interval);
    return ROUND_SLOTS * interval + 1;
  endfunction

  function automatic int multiframe_cycles(int interval);
    return MULTIFRAME_FRAMES * FRAME_BLOCKS * interval_blocks(interval);
  endfunction

  // nominal rate of n slots in blocks per 256 cycles, 4 fraction bits
  function automatic int slot_rate(int slots, int interval);
    longint numerator = longint'(slots) * VISIT_PERIOD * 16 * interval;
    longint denominator = longint'(interval_blocks(interval));
    return int'((numerator + denominator / 2) / denominator);
  endfunction

  // resize reserve for a change of ds slots
  function automatic int resize_reserve(int slot_change);
    int magnitude = slot_change < 0 ? -slot_change : slot_change;
    return (13 * magnitude + 9) / 10 + 2;
  endfunction

  // overhead
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic data);
    logic feedback = data ^ crc[15];
    logic [15:0] shifted = {crc[14:0], 1'b0};
    return feedback ? (shifted ^ CRC_POLYNOMIAL) : shifted;
  endfunction

  function automatic logic [15:0] overhead_crc(block_t first, block_t second);
    logic [15:0] crc = '0;
    for (int index = 2; index <= 65; index++) crc = crc_step(crc, first[index]);
    for (int index = 2; index <= 27; index++) crc = crc_step(crc, second[index]);
    return crc;
  endfunction

  function automatic block_t overhead_first(bit calendar, bit request, bit acknowledge,
                                            logic [19:0] group_number, logic [7:0] phy_number,
                                            int frame);
    block_t block = '0;
    block[1:0] = SYNC_CONTROL;
    block[9:2] = TYPE_OVERHEAD;
    block[13:10] = OVERHEAD_CODE;
    block[14] = calendar;
    block[15] = (frame < MULTIFRAME_FRAMES / 2);
    block[16] = 1'b0;
    block[17] = request;
    block[18] = acknowledge;
    block[38:19] = group_number;
    block[46:39] = phy_number;
    block[54:47] = 8'(frame);
    return block;
  endfunction

  function automatic block_t overhead_second(block_t first, int frame, logic [5:0] entry_a,
                                             logic [5:0] entry_b, logic [7:0] phy_map);
    block_t block = '0;
    block[1:0] = SYNC_DATA;
    block[7:2] = 6'(frame % ROUND_SLOTS);
    block[13:8] = entry_a;
    block[19:14] = entry_b;
    block[27:20] = phy_map;
    block[43:28] = overhead_crc(first, block);
    return block;
  endfunction

  function automatic block_t overhead_reserved();
    return {64'd0, SYNC_DATA};
  endfunction

  // pacing loop
  typedef struct {
    int rate;
    int setpoint;
    int proportional_shift;
    int integral_shift;
    int integrator;
    int residue;
    bit frozen;
    int setpoint_seen;
    bit settling;
    int last_error;
  } pace_context_t;

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // one visit with occupancy q, returning the credit count
  // a changed setpoint holds the integrator for as long as the error keeps its sign and shrinks
  function automatic int pace_visit(ref pace_context_t pace, input int occupancy);
    int error = pace.setpoint - occupancy;
    int total;
    bit closing = error != 0 && (error < 0) == (pace.last_error < 0)
                  && (error < 0 ? error > pace.last_error : error < pace.last_error);
    pace.settling = pace.setpoint != pace.setpoint_seen || (pace.settling && closing);
    if (!pace.frozen && !pace.settling) begin
      pace.integrator = saturate(pace.integrator + error, INTEGRATOR_LOW, INTEGRATOR_HIGH);
    end
    pace.setpoint_seen = pace.setpoint;
    pace.last_error = error;
    total = pace.rate + ((error >>> pace.proportional_shift) << 4)
          + ((pace.integrator >>> pace.integral_shift) << 4) + pace.residue;
    total = saturate(total, 0, CREDIT_MAX * 16 + 15);
    pace.residue = total & 15;
    return total >>> 4;
  endfunction

  // integrator at a resize's new rate, moved by the overhead blocks' share of the change,
  // (new - old) x 2^KI / (16 x (20 x interval + 1)) toward zero
  function automatic int resize_integrator(int integrator, int old_rate, int new_rate, int interval,
                                           int integral_shift);
    longint change = longint'(new_rate) - longint'(old_rate);
    longint magnitude = change < 0 ? -change : change;
    longint share = (magnitude << integral_shift) / (16 * (20 * longint'(interval) + 1));
    if (share > 65535) share = 65535;
    return saturate(change > 0 ? integrator - int'(share) : integrator + int'(share), INTEGRATOR_LOW, INTEGRATOR_HIGH);
  endfunction

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h4658_5301;

  function automatic logic [15:0] address_resize_ctrl(int group);
    return 16'(16'h0100 + 16'h40 * group);
  endfunction

  function automatic logic [15:0] address_resize_client(int group);
    return 16'(16'h0104 + 16'h40 * group);
  endfunction

  function automatic logic [15:0] address_resize_timeout(int group);
    return 16'(16'h0108 + 16'h40 * group);
  endfunction

  function automatic logic [15:0] address_resize_status(int group);
    return 16'(16'h010c + 16'h40 * group);
  endfunction

  function automatic logic [15:0] address_target(int group, int slot);
    return 16'(16'h0800 + 16'h200 * group + 4 * slot);
  endfunction

  function automatic logic [15:0] address_pace_rate(int client);
    return 16'(16'h1000 + 16'h10 * client);
  endfunction

  function automatic logic [15:0] address_pace_setpoint(int client);
    return 16'(16'h1004 + 16'h10 * client);
  endfunction

  function automatic logic [15:0] address_pace_state(int client);
    return 16'(16'h1008 + 16'h10 * client);
  endfunction

  function automatic logic [15:0] address_pace_credit(int client);
    return 16'(16'h100c + 16'h10 * client);
  endfunction

  function automatic logic [15:0] address_group(int group, int offset);
    return 16'(16'h4000 + 16'h1000 * group + offset);
  endfunction

  localparam int OFFSET_CLIENT_REGION = 'h000;
  localparam int OFFSET_CLIENT_MARKS = 'h004;
  localparam int OFFSET_GROUP_CTRL = 'h100;
  localparam int OFFSET_GROUP_NUMBER = 'h104;
  localparam int OFFSET_OH_INTERVAL = 'h108;
  localparam int OFFSET_PHY_MAP = 'h10c;
  localparam int OFFSET_PHY_NUMBER = 'h110;
  localparam int OFFSET_GROUP_STATUS = 'h120;
  localparam int OFFSET_DROP_GROUP = 'h140;
  localparam int OFFSET_DROP_INACTIVE = 'h144;
  localparam int OFFSET_OVERFLOW = 'h148;
  localparam int OFFSET_UNDERRUN = 'h14c;
  localparam int OFFSET_IDLE_DELETED = 'h150;
  localparam int OFFSET_IDLE_REPEATED = 'h154;
  localparam int OFFSET_CAL_REFUSED = 'h158;
  localparam int OFFSET_QUEUE_OVERFLOW = 'h15c;
  localparam int OFFSET_OCCUPANCY = 'h200;

  localparam int COUNTERS = 8;

  function automatic string counter_name(int index);
    case (index)
      0: return "DROP_GROUP";
      1: return "DROP_INACTIVE";
      2: return "OVERFLOW";
      3: return "UNDERRUN";
      4: return "IDLE_DELETED";
      5: return "IDLE_REPEATED";
      6: return "CAL_REFUSED";
      default: return "QUEUE_OVERFLOW";
    endcase
  endfunction

  function automatic logic [15:0] address_counter(int group, int index);
    return address_group(group, OFFSET_DROP_GROUP + 4 * index);
  endfunction

  function automatic logic [15:0] address_client_region(int group, int local_client);
    return address_group(group, OFFSET_CLIENT_REGION + 8 * local_client);
  endfunction

  function automatic logic [15:0] address_client_marks(int group, int local_client);
    return address_group(group, OFFSET_CLIENT_MARKS + 8 * local_client);
  endfunction

  function automatic logic [15:0] address_phy_number(int group, int instance_index);
    return address_group(group, OFFSET_PHY_NUMBER + 4 * instance_index);
  endfunction

  function automatic logic [15:0] address_occupancy(int group, int local_client);
    return address_group(group, OFFSET_OCCUPANCY + 4 * local_client);
  endfunction

  // register fields
  function automatic logic [31:0] region_value(bit active, int rows, int base_row);
    return {active, 16'd0, 7'(rows), 2'd0, 6'(base_row)};
  endfunction

  function automatic logic [31:0] marks_value(int low, int high);
    return {6'd0, 10'(high), 6'd0, 10'(low)};
  endfunction

  function automatic logic [31:0] setpoint_value(int setpoint, int proportional_shift, int integral_shift);
    return {8'd0, 4'(integral_shift), 4'(proportional_shift), 6'd0, 10'(setpoint)};
  endfunction

  function automatic logic [31:0] resize_client_value(int local_client, int rate, int reserve);
    return {8'(reserve), 1'b0, 15'(rate), 3'd0, 5'(local_client)};
  endfunction

  function automatic logic [31:0] target_value(bit valid, int local_client);
    return {26'd0, valid, 5'(local_client)};
  endfunction

  function automatic logic [31:0] group_ctrl_value(bit enable, bit calendar);
    return {30'd0, calendar, enable};
  endfunction

  localparam logic [31:0] RESIZE_START = 32'h1;
  localparam logic [31:0] RESIZE_LOAD = 32'h2;

  // resize status fields
  localparam int STATUS_DONE = 4;
  localparam int STATUS_ABORT_LOCK = 5;
  localparam int STATUS_ABORT_TIMEOUT = 6;
  localparam int STATUS_CALENDAR = 8;
  localparam int STATUS_PENDING = 9;
  localparam int STATUS_RX_CCC = 10;
  localparam int STATUS_RX_LOCK = 11;

  // resize states
  localparam int STATE_IDLE = 0;
  localparam int STATE_READ_RATE = 1;
  localparam int STATE_COPY = 2;
  localparam int STATE_WAIT_CA = 3;
  localparam int STATE_REQUESTED = 4;
  localparam int STATE_HOLD = 5;
  localparam int STATE_LOAD = 6;

endpackage
