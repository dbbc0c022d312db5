module fxs_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  logic stage1;
  logic stage2;

  // the pin clears the first stage alone, so the output asserts and releases only on an
  // edge of clk. a pulse shorter than a cycle still gives one cycle of reset. without
  // ASSERT_AT_EDGE both stages clear at once, for an output that is registered before use
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  if (ASSERT_AT_EDGE) begin : g_edge
    always_ff @(posedge clk) begin
      stage2 <= stage1;
    end
  end else begin : g_clear
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage2 <= 1'b0;
      end else begin
        stage2 <= stage1;
      end
    end
  end

  assign synced_reset_n = test_mode ? reset_n : stage2;

endmodule
