module four_state_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic [71:0]   scan_out;
  logic [15:0]   sw_credit_valid;
  logic [111:0]  sw_credit_client;
  logic [191:0]  sw_credit_count;
  logic [1055:0] pcs_block;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          skip_reset;
  int            failures;

  fxs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .sw_valid('0),
    .sw_client('0),
    .sw_block('0),
    .sw_credit_valid(sw_credit_valid),
    .sw_credit_client(sw_credit_client),
    .sw_credit_count(sw_credit_count),
    .pcs_block(pcs_block),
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
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.32 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #5 pclk = ~pclk;
  end

  // control outputs, checked at every clk edge once a reset has acted
  task automatic check(input string when);
    if ($isunknown(sw_credit_valid)) begin
      $display("FAIL %s: sw_credit_valid is %b", when, sw_credit_valid);
      failures++;
    end
    if ($isunknown(pcs_block)) begin
      $display("FAIL %s: pcs_block has unknown bits", when);
      failures++;
    end
    if ($isunknown({apb_pready, apb_pslverr})) begin
      $display("FAIL %s: apb_pready %b apb_pslverr %b", when, apb_pready, apb_pslverr);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    presetn = skip_reset;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      check("after both resets");
    end

    // each reset alone
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      check("after rst_n alone");
    end
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      check("after presetn alone");
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
