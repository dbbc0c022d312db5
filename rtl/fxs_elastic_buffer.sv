module fxs_elastic_buffer
  import fxs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // writes from the ingress
  input  logic [LANES-1:0]                  write_valid,
  input  logic [LANES*CLIENT_BITS-1:0]      write_client,
  input  logic [LANES*3-1:0]                write_bank,
  input  logic [LANES*ROW_BITS-1:0]         write_row,
  input  logic [LANES*PAYLOAD_BITS-1:0]     write_data,
  input  logic [LANES*2-1:0]                write_header,
  input  logic [LANES-1:0]                  write_repeat,
  input  logic [LANES-1:0]                  write_packet,

  // place state
  output logic [PLACES-1:0]                 occupied,
  output logic [PLACES-1:0]                 written,
  output logic [PLACES-1:0]                 place_repeat,
  output logic [PLACES-1:0]                 place_packet,
  output logic [CLIENTS*OCC_BITS-1:0]       occupancy,

  // scheduler
  input  logic [INSTANCES-1:0]              take_valid,
  input  logic [INSTANCES*CLIENT_BITS-1:0]  take_client,
  input  logic [BANKS-1:0]                  read_valid,
  input  logic [BANKS*ROW_BITS-1:0]         read_row,
  output logic [BANKS*PAYLOAD_BITS-1:0]     read_data,
  output logic [BANKS*2-1:0]                read_header,

  input  logic [CLIENTS-1:0]                client_reset,
  output logic [LANES-1:0]                  ev_queue_overflow
);

  localparam int BANK_BITS = 3;
  localparam int DEPTH_BITS = $clog2(WRITE_DEPTH);
  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic [ROW_BITS-1:0]     row;
    logic [PAYLOAD_BITS-1:0] data;
    logic [1:0]              header;
    logic                    idle_repeat;
    logic                    packet;
  } entry_t;

  entry_t lane_entry [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_entry
    assign lane_entry[lane].row = write_row[lane*ROW_BITS +: ROW_BITS];
    assign lane_entry[lane].data = write_data[lane*PAYLOAD_BITS +: PAYLOAD_BITS];
    assign lane_entry[lane].header = write_header[lane*2 +: 2];
    assign lane_entry[lane].idle_repeat = write_repeat[lane];
    assign lane_entry[lane].packet = write_packet[lane];
  end

  // write queues, one per bank and lane so that a lane writes its own queue without a mux
  logic [BANKS-1:0] lane_full [LANES];
  logic [BANKS-1:0] bank_write_valid;
  entry_t           bank_write_entry [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [DEPTH_BITS:0]   push_pointer [LANES];
    logic [DEPTH_BITS:0]   pop_pointer [LANES];
    logic [LANES-1:0]      push;
    logic [LANES-1:0]      ready;
    logic [LANES-1:0]      grant;
    logic [LANE_BITS-1:0]  priority_lane;
    logic [LANE_BITS-1:0]  granted_lane;
    logic                  pop_valid;
    logic [WRITE_DEPTH-1:0] pop_select [LANES];
    entry_t                queue [LANES][WRITE_DEPTH];
    entry_t                head;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
      assign lane_full[lane][bank] = (push_pointer[lane] ^ pop_pointer[lane]) == {1'b1, {DEPTH_BITS{1'b0}}};
      assign ready[lane] = push_pointer[lane] != pop_pointer[lane];
      assign push[lane] = write_valid[lane] && write_bank[lane*BANK_BITS +: BANK_BITS] == bank && !lane_full[lane][bank];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          push_pointer[lane] <= '0;
          pop_pointer[lane] <= '0;
        end else begin
          push_pointer[lane] <= push_pointer[lane] + (DEPTH_BITS+1)'(push[lane]);
          pop_pointer[lane] <= pop_pointer[lane] + (DEPTH_BITS+1)'(grant[lane]);
        end
      end
    end

    // queue entries
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (push[lane]) begin
          queue[lane][push_pointer[lane][DEPTH_BITS-1:0]] <= lane_entry[lane];
        end
      end
    end

    // rotating priority between the lanes
    always_comb begin
      grant = '0;
      granted_lane = priority_lane;
      for (int step = LANES - 1; step >= 0; step--) begin
        if (ready[LANE_BITS'(priority_lane + LANE_BITS'(step))]) begin
          granted_lane = LANE_BITS'(priority_lane + LANE_BITS'(step));
        end
      end
      if (ready != '0) begin
        grant[granted_lane] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_lane <= '0;
      end else if (ready != '0) begin
        priority_lane <= granted_lane + LANE_BITS'(1);
      end
    end

    // the choice is registered and the entry is read in the next cycle; the slot can be
    // refilled in that cycle because the refill lands at its end
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_valid <= 1'b0;
        bank_write_valid[bank] <= 1'b0;
      end else begin
        pop_valid <= ready != '0;
        bank_write_valid[bank] <= pop_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pop_select[lane] <= grant[lane] ? WRITE_DEPTH'(1) << pop_pointer[lane][DEPTH_BITS-1:0] : '0;
      end
    end

    always_comb begin
      head = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
          if (pop_select[lane][slot]) begin
            head = head | queue[lane][slot];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_write_entry[bank] <= head;
    end

    // payload bank
    fxs_ram_2p64x64 u_bank (
      .clk(clk),
      .write_enable(bank_write_valid[bank]),
      .write_addr(bank_write_entry[bank].row),
      .write_data(bank_write_entry[bank].data),
      .read_enable(read_valid[bank]),
      .read_addr(read_row[bank*ROW_BITS +: ROW_BITS]),
      .read_data(read_data[bank*PAYLOAD_BITS +: PAYLOAD_BITS])
    );

    // place flags of the bank as row masks
    logic [ROWS-1:0] write_mask;
    logic [ROWS-1:0] read_mask;
    logic [ROWS-1:0] accept_mask;

    assign write_mask = bank_write_valid[bank] ? ROWS'(1) << bank_write_entry[bank].row : '0;
    assign read_mask = read_valid[bank] ? ROWS'(1) << read_row[bank*ROW_BITS +: ROW_BITS] : '0;

    always_comb begin
      accept_mask = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && write_bank[lane*BANK_BITS +: BANK_BITS] == bank) begin
          accept_mask = accept_mask | ROWS'(1) << write_row[lane*ROW_BITS +: ROW_BITS];
        end
      end
    end

    logic [ROWS-1:0] written_flags;
    logic [ROWS-1:0] occupied_flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_flags <= '0;
        occupied_flags <= '0;
      end else begin
        written_flags <= (written_flags & ~read_mask) | write_mask;
        occupied_flags <= (occupied_flags & ~read_mask) | accept_mask;
      end
    end

    // header, repeat and packet flops beside the bank
    logic [1:0]      header [ROWS];
    logic [ROWS-1:0] repeat_flags;
    logic [ROWS-1:0] packet_flags;

    always_ff @(posedge clk) begin
      if (bank_write_valid[bank]) begin
        header[bank_write_entry[bank].row] <= bank_write_entry[bank].header;
        repeat_flags[bank_write_entry[bank].row] <= bank_write_entry[bank].idle_repeat;
        packet_flags[bank_write_entry[bank].row] <= bank_write_entry[bank].packet;
      end
    end

    always_ff @(posedge clk) begin
      read_header[bank*2 +: 2] <= header[read_row[bank*ROW_BITS +: ROW_BITS]];
    end

    assign written[bank*ROWS +: ROWS] = written_flags;
    assign occupied[bank*ROWS +: ROWS] = occupied_flags;
    assign place_repeat[bank*ROWS +: ROWS] = repeat_flags;
    assign place_packet[bank*ROWS +: ROWS] = packet_flags;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ev_queue_overflow[lane] <= 1'b0;
      end else begin
        ev_queue_overflow[lane] <= write_valid[lane] && lane_full[lane][write_bank[lane*BANK_BITS +: BANK_BITS]];
      end
    end
  end

  // occupancy, accepted minus taken
  for (genvar client = 0; client < CLIENTS; client++) begin : g_occupancy
    logic [BANK_BITS-1:0] added;
    logic [BANK_BITS-1:0] removed;
    logic [BANK_BITS:0]   change;

    always_comb begin
      added = '0;
      removed = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && write_client[lane*CLIENT_BITS +: CLIENT_BITS] == CLIENT_BITS'(client)) begin
          added = added + BANK_BITS'(1);
        end
      end
      for (int instance_index = 0; instance_index < INSTANCES; instance_index++) begin
        if (take_valid[instance_index] && take_client[instance_index*CLIENT_BITS +: CLIENT_BITS] == CLIENT_BITS'(client)) begin
          removed = removed + BANK_BITS'(1);
        end
      end
      change = {1'b0, added} - {1'b0, removed};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[client*OCC_BITS +: OCC_BITS] <= '0;
      end else if (client_reset[client]) begin
        occupancy[client*OCC_BITS +: OCC_BITS] <= '0;
      end else begin
        occupancy[client*OCC_BITS +: OCC_BITS] <= occupancy[client*OCC_BITS +: OCC_BITS] + OCC_BITS'(signed'(change));
      end
    end
  end

endmodule
