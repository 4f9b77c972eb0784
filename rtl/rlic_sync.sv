module rlic_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++)
        stage[index] <= '0;
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++)
        stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
