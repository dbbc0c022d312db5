module reset_reach_fault_top (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [71:0]    scan_in,
  output logic [71:0]    scan_out,
  input  logic [15:0]    sw_valid,
  input  logic [111:0]   sw_client,
  input  logic [1055:0]  sw_block,
  output logic [15:0]    sw_credit_valid,
  output logic [111:0]   sw_credit_client,
  output logic [191:0]   sw_credit_count,
  output logic [1055:0]  pcs_block,
  input  logic [15:0]    pcs_ready,
  input  logic [3:0]     rx_cr,
  input  logic [3:0]     rx_ca,
  input  logic [3:0]     rx_ccc,
  input  logic [3:0]     rx_lock,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [15:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  output logic [7:0]     fault_count
);

  fxs_top dut (.*);

  // rst_n itself as a synchronous reset, which the reset reach check must find
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else begin
      fault_count <= fault_count + 8'd1;
    end
  end

endmodule
