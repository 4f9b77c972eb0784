module rlic_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [63:0] dout,
  output logic [63:0] rdata
);

  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= read;
  end

  rlic_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // A_DOUT arrives late in the cycle, so nothing may stand in front of this register
  always_ff @(posedge capture_clk)
    rdata <= dout;

endmodule
