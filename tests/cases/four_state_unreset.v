// written by tests/cases/netlists.py
module krabi_rlic(clk_core, clk_fe, rst_core_n, rst_fe_n, cmd_valid, cmd_ready, cmd_data, cmd_last, sts_valid,
  sts_ready, sts_data, sts_last, sym_valid, sym_ready, sym_data, sym_last, dm_req_valid, dm_req_ready, dm_req_addr,
  dm_rsp_valid, dm_rsp_data, fe_valid, fe_data, fe_slot_start, fe_subframe_start, scan_en, test_mode, scan_in,
  scan_out, scan_fe_in, scan_fe_out);
  input clk_core;
  input clk_fe;
  input rst_core_n;
  input rst_fe_n;
  input cmd_valid;
  output cmd_ready;
  input [63:0] cmd_data;
  input cmd_last;
  output sts_valid;
  input sts_ready;
  output [63:0] sts_data;
  output sts_last;
  input sym_valid;
  output sym_ready;
  input [31:0] sym_data;
  input sym_last;
  input dm_req_valid;
  output dm_req_ready;
  input [13:0] dm_req_addr;
  output dm_rsp_valid;
  output [63:0] dm_rsp_data;
  input fe_valid;
  input [31:0] fe_data;
  input fe_slot_start;
  input fe_subframe_start;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input scan_fe_in;
  output scan_fe_out;

  wire tie_low;
  wire tie_high;
  wire ready_n;

  sg13g2_tielo low (.L_LO(tie_low));
  sg13g2_tiehi high (.L_HI(tie_high));
  sg13g2_dfrbpq_1 ready (.CLK(clk_core), .D(ready_n), .RESET_B(tie_high), .Q(cmd_ready));
  sg13g2_inv_1 toggle (.A(cmd_ready), .Y(ready_n));
  assign sts_valid = tie_low;
  assign sts_last = tie_low;
  assign sym_ready = tie_low;
  assign dm_req_ready = tie_low;
  assign dm_rsp_valid = tie_low;
  assign scan_fe_out = tie_low;
  assign sts_data = {64{tie_low}};
  assign dm_rsp_data = {64{tie_low}};
  assign scan_out = {8{tie_low}};
endmodule
