module rlic_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  // With SYNC_ASSERT the reset also asserts at a clock edge, so no register that it clears changes between edges.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      first_n <= rst_n;
      second_n <= first_n;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_n <= 1'b0;
        second_n <= 1'b0;
      end else begin
        first_n <= 1'b1;
        second_n <= first_n;
      end
    end
  end

  // scan controls the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : second_n;

endmodule
