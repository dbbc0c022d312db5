module fxs_overhead
  import fxs_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,

  // control
  input  logic                          running,
  input  logic                          primed,
  input  logic                          ready,
  input  logic                          in_use,

  // overhead fields
  input  logic [INTERVAL_BITS-1:0]      oh_interval,
  input  logic [19:0]                   group_number,
  input  logic [7:0]                    phy_number,
  input  logic [7:0]                    phy_map,
  input  logic                          cal_cr,
  input  logic                          cal_ca,
  output logic [4:0]                    cal_position,
  input  logic [CLIENT_BITS:0]          cal_a,
  input  logic [CLIENT_BITS:0]          cal_b,

  // head of the instance's queue
  output logic                          pop,
  input  logic                          head_ready,
  input  logic [BLOCK_BITS-1:0]         head_block,
  input  logic                          head_marker,
  input  logic                          head_underrun,

  // stream
  output logic                          load,
  output logic [BLOCK_BITS-1:0]         block,
  output logic                          ev_underrun
);

  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1e}}, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [3:0] O_CODE = 4'h5;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h8005;
  localparam int FIELD_BITS = 26;

  // block 0 bits 65:2, then block 1 bits 27:2, first bit in bit 0
  function automatic logic [15:0] crc16(input logic [63+FIELD_BITS:0] message);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int n = 0; n < 64 + FIELD_BITS; n++) begin
      feedback = crc[15] ^ message[n];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 16'h0000);
    end
    return crc;
  endfunction

  // the CRC starts at zero without a final inversion, so each remainder bit is the parity
  // of a fixed set of message bits
  function automatic logic [63+FIELD_BITS:0] parity_set(input int remainder_bit);
    logic [63+FIELD_BITS:0] set;
    logic [15:0]            crc;
    for (int n = 0; n < 64 + FIELD_BITS; n++) begin
      crc = crc16((64 + FIELD_BITS)'(1) << n);
      set[n] = crc[remainder_bit];
    end
    return set;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] first_payload(input logic calendar, input logic [4:0] frame,
                                                            input logic request, input logic acknowledge,
                                                            input logic [19:0] group, input logic [7:0] phy);
    return {11'd0, 3'd0, frame, phy, group, acknowledge, request, 1'b0, !frame[4], calendar, O_CODE,
            TYPE_ORDERED_SET};
  endfunction

  // position in the stream
  logic                     started;
  logic                     overhead;
  logic [7:0]               block_index;
  logic [4:0]               position;
  logic [INTERVAL_BITS-1:0] round;
  logic                     calendar;
  logic                     advance;
  logic [4:0]               frame;

  assign advance = started && ready;
  assign pop = advance && !overhead && head_ready;
  assign load = advance;
  assign frame = block_index[7:3];

  always_ff @(posedge clk) begin
    if (!running) begin
      started <= 1'b0;
      overhead <= 1'b1;
      block_index <= '0;
      position <= '0;
      round <= '0;
    end else begin
      if (primed) begin
        started <= 1'b1;
      end
      if (advance && overhead) begin
        overhead <= 1'b0;
        block_index <= block_index + 8'd1;
      end
      if (pop) begin
        if (position == 5'(ROUND_CYCLES - 1)) begin
          position <= '0;
          if (round == oh_interval - INTERVAL_BITS'(1)) begin
            round <= '0;
            overhead <= 1'b1;
          end else begin
            round <= round + INTERVAL_BITS'(1);
          end
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // C turns after the marked slot, the last before the boundary
  always_ff @(posedge clk) begin
    if (!started) begin
      calendar <= in_use;
    end else if (pop && head_marker) begin
      calendar <= !calendar;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      ev_underrun <= 1'b0;
    end else begin
      ev_underrun <= advance && !overhead && (!head_ready || head_underrun);
    end
  end

  // fields of block 0 as sent, kept for the CRC in block 1
  logic        capture;
  logic        capture_clk;
  logic        sent_calendar;
  logic        sent_request;
  logic        sent_acknowledge;
  logic [19:0] sent_group;
  logic [7:0]  sent_phy;

  assign capture = advance && overhead && block_index[2:0] == 3'd0;

  fxs_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sent_calendar <= calendar;
    sent_request <= cal_cr;
    sent_acknowledge <= cal_ca;
    sent_group <= group_number;
    sent_phy <= phy_number;
  end

  // block 1 fields are sampled and the CRC follows them a cycle later. the fields sent
  // are the ones the CRC was taken over, even when a calendar write falls in between.
  // the parts of the two blocks are registered apart and joined at the output.
  logic [4:0]              slot;
  logic [FIELD_BITS-1:0]   fields;
  logic [FIELD_BITS-1:0]   fields_sent;
  logic [15:0]             crc_first;
  logic [15:0]             crc_fields;
  logic [15:0]             crc;
  logic [PAYLOAD_BITS-1:0] sent_first;

  assign slot = frame >= 5'(ROUND_CYCLES) ? frame - 5'(ROUND_CYCLES) : frame;
  assign cal_position = slot;
  assign sent_first = first_payload(sent_calendar, frame, sent_request, sent_acknowledge, sent_group, sent_phy);

  always_ff @(posedge clk) begin
    fields <= {phy_map, cal_b, cal_a, 1'b0, slot};
    fields_sent <= fields;
  end

  for (genvar k = 0; k < 16; k++) begin : g_crc
    localparam logic [63+FIELD_BITS:0] SET = parity_set(k);

    always_ff @(posedge clk) begin
      crc_first[k] <= ^(sent_first & SET[63:0]);
      crc_fields[k] <= ^(fields & SET[63+FIELD_BITS:64]);
    end
  end

  assign crc = crc_first ^ crc_fields;

  // stream block
  always_comb begin
    if (!overhead) begin
      block = head_ready ? head_block : ERROR_BLOCK;
    end else begin
      case (block_index[2:0])
        3'd0: block = {first_payload(calendar, frame, cal_cr, cal_ca, group_number, phy_number), SYNC_CONTROL};
        3'd1: block = {22'd0, crc, fields_sent, SYNC_DATA};
        default: block = {64'd0, SYNC_DATA};
      endcase
    end
  end

endmodule
