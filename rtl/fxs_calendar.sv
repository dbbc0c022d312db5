module fxs_calendar
  import fxs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // writes from the pins
  input  logic                                  write,
  input  logic                                  write_select,
  input  logic [SLOT_BITS-1:0]                  write_slot,
  input  logic [CLIENT_BITS:0]                  write_entry,
  input  logic                                  group_enable,
  input  logic [1:0]                            locked,
  input  logic                                  switching,
  output logic                                  ev_cal_refused,

  // walk, a round position of the calendar it reads, the one after it, and the first
  // position of the other calendar
  input  logic                                  walk_select,
  input  logic [ROUND_CYCLES-1:0]               walk_position,
  output logic [INSTANCES*(CLIENT_BITS+1)-1:0]  walk_current,
  output logic [INSTANCES*(CLIENT_BITS+1)-1:0]  walk_next,
  output logic [INSTANCES*(CLIENT_BITS+1)-1:0]  walk_other_first,

  // overhead, the slot each instance names in its frame
  input  logic [INSTANCES*5-1:0]                overhead_position,
  output logic [INSTANCES*(CLIENT_BITS+1)-1:0]  overhead_a,
  output logic [INSTANCES*(CLIENT_BITS+1)-1:0]  overhead_b
);

  localparam int ENTRY_BITS = CLIENT_BITS + 1;

  logic in_range;
  logic refused;
  logic resetting;

  // only this flop takes the reset pin, and the entries clear from it
  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  assign in_range = 32'(write_slot) < SLOTS;
  // both calendars are locked in the cycle of a switch
  assign refused = write && in_range && group_enable && (locked[write_select] || switching);

  always_ff @(posedge clk) begin
    if (resetting) begin
      ev_cal_refused <= 1'b0;
    end else begin
      ev_cal_refused <= refused;
    end
  end

  // storage
  logic [ENTRY_BITS-1:0] entry [2][SLOTS];

  for (genvar calendar = 0; calendar < 2; calendar++) begin : g_calendar
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                   load;
      logic                   entry_clk;
      logic                   valid;
      logic [CLIENT_BITS-1:0] client;

      assign load = write && !refused && write_select == calendar[0] && 32'(write_slot) == slot;

      // the gate also opens in reset to clear the valid bit
      fxs_clock_gate u_gate (
        .clk(clk),
        .enable(load || resetting),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (resetting) begin
          valid <= 1'b0;
        end else begin
          valid <= write_entry[CLIENT_BITS];
        end
      end

      always_ff @(posedge entry_clk) begin
        client <= write_entry[CLIENT_BITS-1:0];
      end

      assign entry[calendar][slot] = {valid, client};
    end
  end

  // read ports
  logic [ENTRY_BITS-1:0] walk_entry [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      walk_entry[slot] = entry[walk_select][slot];
    end
  end

  always_comb begin
    for (int i = 0; i < INSTANCES; i++) begin
      walk_current[i*ENTRY_BITS +: ENTRY_BITS] = '0;
      walk_next[i*ENTRY_BITS +: ENTRY_BITS] = '0;
      walk_other_first[i*ENTRY_BITS +: ENTRY_BITS] = entry[!walk_select][i];
      overhead_a[i*ENTRY_BITS +: ENTRY_BITS] = '0;
      overhead_b[i*ENTRY_BITS +: ENTRY_BITS] = '0;
      for (int position = 0; position < ROUND_CYCLES; position++) begin
        if (walk_position[position]) begin
          walk_current[i*ENTRY_BITS +: ENTRY_BITS] |= walk_entry[position*INSTANCES + i];
          walk_next[i*ENTRY_BITS +: ENTRY_BITS] |= walk_entry[((position + 1) % ROUND_CYCLES)*INSTANCES + i];
        end
        if (overhead_position[i*5 +: 5] == 5'(position)) begin
          overhead_a[i*ENTRY_BITS +: ENTRY_BITS] = entry[0][position*INSTANCES + i];
          overhead_b[i*ENTRY_BITS +: ENTRY_BITS] = entry[1][position*INSTANCES + i];
        end
      end
    end
  end

endmodule
