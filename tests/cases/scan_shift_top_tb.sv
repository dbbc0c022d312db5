module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int length [CHAINS];
  logic sent [CHAINS][MAX_LENGTH * 2];
  int failures;
  int longest;

  logic [63:0] other_out;

  // chains 0 to 6 run on clk and chain 7 on pclk; in shift both clocks run at 10 ns
  fxs_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in({64'b0, scan_in}),
    .scan_out({other_out, scan_out}),
    .sw_valid('0),
    .sw_client('0),
    .sw_block('0),
    .sw_credit_valid(),
    .sw_credit_client(),
    .sw_credit_count(),
    .pcs_block(),
    .pcs_ready('0),
    .rx_cr('0),
    .rx_ca('0),
    .rx_ccc('0),
    .rx_lock('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // shift a random pattern through every chain; once a chain is full, each bit out is
    // the one fed in its length earlier, inverted once per flop, since the scan flops
    // have only an inverted output
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain][cycle] = scan_in[chain];
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ 1'(length[chain] % 2))) begin
            if (failures < 16) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
            end
            failures++;
          end
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of %0d flops at most", CHAINS, longest);
    end else begin
      $error("SCAN FAIL: %0d bits wrong", failures);
    end
    $finish;
  end

endmodule
