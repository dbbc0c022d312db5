module fxs_tb_far_end
  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] rx_cr,
  output logic [3:0] rx_ca,
  output logic [3:0] rx_ccc,
  output logic [3:0] rx_lock
);

  timeunit 1ns;
  timeprecision 1ps;

  bit echo_last[GROUPS];

  initial begin
    rx_cr = '0;
    rx_ca = '0;
    rx_ccc = '0;
    rx_lock = '0;
    for (int group = 0; group < GROUPS; group++) echo_last[group] = 1'b0;
  end

  always @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin

      // the far end returns each CR it sees on its CA after a fixed delay
      if (cr_seen[group] != echo_last[group]) begin
        echo_last[group] = cr_seen[group];
        echo_cycle[group].push_back(cycle + echo_delay[group]);
        echo_value[group].push_back(cr_seen[group]);
        if (echo_cycle[group].size() > ECHO_LIMIT) begin
          void'(echo_cycle[group].pop_front());
          void'(echo_value[group].pop_front());
        end
      end
      while (echo_cycle[group].size() > 0 && echo_cycle[group][0] <= cycle) begin
        if (auto_ack[group]) far_ca[group] = echo_value[group][0];
        void'(echo_cycle[group].pop_front());
        void'(echo_value[group].pop_front());
      end

      // a request acknowledged with lock may be switched at a boundary
      if (rst_n && resize_active[group] && far_lock[group] && far_ca[group] == cr_seen[group]
          && cr_seen[group] != calendar_in_use[group]) begin
        switch_allowed[group] = 1'b1;
      end

      // acknowledge that the overhead must carry from the next cycle
      if (far_lock[group] && far_cr[group] != ca_expected[group]) begin
        ca_expected[group] = far_cr[group];
        ca_change_cycle[group].push_back(cycle + 1);
        ca_change_value[group].push_back(far_cr[group]);
        if (ca_change_cycle[group].size() > 16) begin
          void'(ca_change_cycle[group].pop_front());
          void'(ca_change_value[group].pop_front());
        end
      end

      rx_cr[group] <= far_cr[group];
      rx_ca[group] <= far_ca[group];
      rx_ccc[group] <= far_ccc[group];
      rx_lock[group] <= far_lock[group];
    end
  end

endmodule
