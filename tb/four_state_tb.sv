`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 11.764;
  localparam real FE_PERIOD_NS = 50.862;
  localparam real RESET_NS = 211.8;
  localparam int CHECKED_CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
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

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(FE_PERIOD_NS / 2) clk_fe = ~clk_fe;

  // functional mode, no transfer offered, data and scan inputs random
  initial begin
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    sts_ready = 1'b1;
    sym_valid = 1'b0;
    sym_last = 1'b0;
    dm_req_valid = 1'b0;
    fe_valid = 1'b0;
    fe_slot_start = 1'b0;
    fe_subframe_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cmd_data = {$urandom, $urandom};
    sym_data = $urandom;
    dm_req_addr = 14'($urandom);
    fe_data = $urandom;
    scan_in = 8'($urandom);
    scan_fe_in = 1'($urandom);
  end

  always @(negedge clk_core) begin
    cmd_data <= {$urandom, $urandom};
    sym_data <= $urandom;
    dm_req_addr <= 14'($urandom);
    scan_in <= 8'($urandom);
  end

  always @(negedge clk_fe) begin
    fe_data <= $urandom;
    scan_fe_in <= 1'($urandom);
  end

  // both resets at their minimum length, from the first instant
  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  end

  // control outputs, sampled ahead of each rising core edge from the second
  // core cycle of reset until CHECKED_CYCLES after its release
  int unknown_samples = 0;
  int samples = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20)
        $display("UNKNOWN %s=%b at %0.3f ns", name, value, $realtime);
    end
  endtask

  initial begin
    #(2 * CORE_PERIOD_NS);
    repeat (CHECKED_CYCLES + int'(RESET_NS / CORE_PERIOD_NS)) begin
      @(posedge clk_core);
      #(CORE_PERIOD_NS - 0.5);
      samples++;
      report_unknown("cmd_ready", cmd_ready);
      report_unknown("sts_valid", sts_valid);
      report_unknown("sts_last", sts_last);
      report_unknown("sym_ready", sym_ready);
      report_unknown("dm_req_ready", dm_req_ready);
      report_unknown("dm_rsp_valid", dm_rsp_valid);
      report_unknown("scan_fe_out", scan_fe_out);
      for (int chain = 0; chain < 8; chain++)
        report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    $display("SUMMARY samples=%0d unknown=%0d reset_ns=%0.1f end_ns=%0.1f", samples, unknown_samples, RESET_NS,
             $realtime);
    $finish;
  end

endmodule
