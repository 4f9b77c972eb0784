module rlic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : second_n;

endmodule
