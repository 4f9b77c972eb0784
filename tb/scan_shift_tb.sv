`timescale 1ns/10ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fe_n = 1'b1;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        cmd_last;
  logic        sts_valid;
  logic        sts_ready;
  logic [63:0] sts_data;
  logic        sts_last;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;
  logic        sym_last;
  logic        dm_req_valid;
  logic        dm_req_ready;
  logic [13:0] dm_req_addr;
  logic        dm_rsp_valid;
  logic [63:0] dm_rsp_data;
  logic        fe_valid;
  logic [31:0] fe_data;
  logic        fe_slot_start;
  logic        fe_subframe_start;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_fe_in;
  logic        scan_fe_out;

  krabi_rlic dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .sts_last(sts_last),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .dm_req_valid(dm_req_valid),
    .dm_req_ready(dm_req_ready),
    .dm_req_addr(dm_req_addr),
    .dm_rsp_valid(dm_rsp_valid),
    .dm_rsp_data(dm_rsp_data),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .fe_slot_start(fe_slot_start),
    .fe_subframe_start(fe_subframe_start),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_fe_in(scan_fe_in),
    .scan_fe_out(scan_fe_out)
  );

  always #(SHIFT_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(SHIFT_PERIOD_NS / 2) clk_fe = ~clk_fe;

  // Shift mode with the resets released: in test mode they bypass their
  // synchronizers, so no register is cleared while the pattern moves.
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
  end

  // every input changes on the falling edge; each cycle's inputs and the
  // outputs just ahead of its rising edge are printed
  int cycles;
  int cycle = 0;

  always @(negedge clk_core) begin
    {cmd_valid, cmd_last, sts_ready, sym_valid, sym_last, dm_req_valid} <= 6'($urandom);
    {fe_valid, fe_slot_start, fe_subframe_start} <= 3'($urandom);
    cmd_data <= {$urandom, $urandom};
    sym_data <= $urandom;
    dm_req_addr <= 14'($urandom);
    fe_data <= $urandom;
    scan_in <= 8'($urandom);
    scan_fe_in <= 1'($urandom);
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR no +cycles given");
      $finish;
    end
    @(negedge clk_core);
    repeat (cycles) begin
      #(SHIFT_PERIOD_NS / 2 - 1.0);
      $display("CYCLE %0d in=%b fe_in=%b out=%b fe_out=%b", cycle, scan_in, scan_fe_in, scan_out, scan_fe_out);
      cycle++;
      @(negedge clk_core);
    end
    $display("SUMMARY cycles=%0d", cycle);
    $finish;
  end

endmodule
