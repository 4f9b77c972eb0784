import json
from pathlib import Path

PORTS = """module krabi_rlic(clk_core, clk_fe, rst_core_n, rst_fe_n, cmd_valid, cmd_ready, cmd_data, cmd_last, sts_valid,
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
"""

HEADER = "// written by tests/cases/netlists.py"
CHAIN_FLOPS = 3
GATED_FLOPS = 30


# The unreset netlist's only fault: the register behind cmd_ready has its
# reset tied off, so cmd_ready stays unknown.
def four_state_netlist(reset):
    register_reset = "rst_core_n" if reset else "tie_high"
    body = ["  wire tie_low;", "  wire tie_high;", "  wire ready_n;", "",
            "  sg13g2_tielo low (.L_LO(tie_low));",
            "  sg13g2_tiehi high (.L_HI(tie_high));",
            f"  sg13g2_dfrbpq_1 ready (.CLK(clk_core), .D(ready_n), .RESET_B({register_reset}), .Q(cmd_ready));",
            "  sg13g2_inv_1 toggle (.A(cmd_ready), .Y(ready_n));"]
    for port in ["sts_valid", "sts_last", "sym_ready", "dm_req_ready", "dm_rsp_valid", "scan_fe_out"]:
        body.append(f"  assign {port} = tie_low;")
    body += ["  assign sts_data = {64{tie_low}};", "  assign dm_rsp_data = {64{tie_low}};",
             "  assign scan_out = {8{tie_low}};"]
    return "\n".join([HEADER, PORTS] + body + ["endmodule", ""])


def scan_netlist(broken):
    lines = [HEADER, PORTS]
    lines += ["  wire tie_low;", "  wire tie_high;", "  wire clock_buffered;", "  wire clock_gated;",
              "  wire clock_leaf;", "  wire clock_fe_leaf;"]
    body = ["  sg13g2_tielo low (.L_LO(tie_low));",
            "  sg13g2_tiehi high (.L_HI(tie_high));",
            "  sg13g2_buf_8 clock_root (.A(clk_core), .X(clock_buffered));",
            "  sg13g2_slgcp_1 clock_gate (.CLK(clk_core), .GATE(cmd_valid), .SCE(scan_en), .GCLK(clock_gated));",
            "  sg13g2_buf_4 clock_gate_buffer (.A(clock_gated), .X(clock_leaf));",
            "  sg13g2_buf_4 clock_fe_buffer (.A(clk_fe), .X(clock_fe_leaf));"]
    for chain in range(8):
        clock = "clock_buffered" if chain < 4 else "clock_leaf"
        previous = f"scan_in[{chain}]"
        for flop in range(CHAIN_FLOPS):
            name = f"chain{chain}_flop{flop}"
            lines.append(f"  wire {name}_q;")
            # The broken netlist's only fault: chain 5's middle flop has its scan
            # enable tied low, so it captures its functional input in shift.
            enable = "tie_low" if broken and chain == 5 and flop == 1 else "scan_en"
            data = f"cmd_data[{8 * chain + flop}]"
            body.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B(rst_core_n), "
                        f".SCD({previous}), .SCE({enable}), .Q({name}_q));")
            previous = f"{name}_q"
        if chain == 7:
            lines.append("  wire chain7_lockup_q;")
            body.append(f"  sg13g2_dllrq_1 chain7_lockup (.D({previous}), .GATE_N({clock}), .RESET_B(tie_high), "
                        ".Q(chain7_lockup_q));")
            previous = "chain7_lockup_q"
        body.append(f"  sg13g2_buf_1 chain{chain}_out (.A({previous}), .X(scan_out[{chain}]));")
    previous = "scan_fe_in"
    for flop in range(2):
        name = f"chain_fe_flop{flop}"
        lines.append(f"  wire {name}_q;")
        body.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK(clock_fe_leaf), .D(fe_data[{flop}]), .RESET_B(rst_fe_n), "
                    f".SCD({previous}), .SCE(scan_en), .Q({name}_q));")
        previous = f"{name}_q"
    body.append(f"  sg13g2_buf_1 chain_fe_out (.A({previous}), .X(scan_fe_out));")
    for port in ["cmd_ready", "sts_valid", "sts_last", "sym_ready", "dm_req_ready", "dm_rsp_valid"]:
        body.append(f"  assign {port} = tie_low;")
    body += ["  assign sts_data = {64{tie_low}};", "  assign dm_rsp_data = {64{tie_low}};"]
    return "\n".join(lines + [""] + body + ["endmodule", ""])


def clock_netlist(variant):
    wires = ["tie_low", "tie_high", "clock_trunk", "clock_gated", "clock_gated_leaf", "clock_fe_leaf",
             "command_seen", "status_seen", "sample_seen"]
    body = ["  sg13g2_tielo low (.L_LO(tie_low));",
            "  sg13g2_tiehi high (.L_HI(tie_high));",
            "  sg13g2_buf_16 clock_root (.A(clk_core), .X(clock_trunk));"]
    for ring in range(8):
        tap = f"clock_tap_{ring}"
        delayed = f"clock_delayed_{ring}"
        leaf = f"clock_leaf_{ring}"
        data = f"ring_data_{ring}"
        wires += [tap, delayed, leaf, f"[63:0] {data}"]
        body.append(f"  sg13g2_buf_8 clock_tap_buffer_{ring} (.A(clock_trunk), .X({tap}));")
        body.append(f"  sg13g2_dlygate4sd3_1 clock_delay_{ring} (.A({tap}), .X({delayed}));")
        body.append(f"  sg13g2_buf_4 clock_leaf_buffer_{ring} (.A({delayed}), .X({leaf}));")
        # The late variant's only fault: every memory is clocked from the leaf
        # of its port slice, so it has no lead over the slice.
        memory_clock = leaf if variant == "memory_late" else tap
        body.append(f"  RM_IHPSG13_1P_2048x64_c2_bm_bist \\g_ring[{ring}].u_ring.u_macro  (.A_CLK({memory_clock}), "
                    f".A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high), .A_DLY(tie_high), .A_DOUT({data}));")
        body.append(f"  sg13g2_dfrbpq_1 \\g_ring[{ring}].u_ring_port.rdata[0]$_DFF_P_  (.CLK({leaf}), .D({data}[0]), "
                    f".RESET_B(rst_core_n), .Q(\\g_ring[{ring}].u_ring_port.rdata[0] ));")
        wires.append(f"\\g_ring[{ring}].u_ring_port.rdata[0] ")

    # port registers on the leaves of both end memories
    body.append("  sg13g2_dfrbpq_1 command_register (.CLK(clock_leaf_0), .D(cmd_valid), .RESET_B(rst_core_n), "
                ".Q(command_seen));")
    body.append("  sg13g2_dfrbpq_1 ready_register (.CLK(clock_leaf_0), .D(command_seen), .RESET_B(rst_core_n), "
                ".Q(cmd_ready));")
    body.append("  sg13g2_dfrbpq_1 status_register (.CLK(clock_leaf_7), .D(sts_ready), .RESET_B(rst_core_n), "
                ".Q(status_seen));")
    body.append("  sg13g2_dfrbpq_1 valid_register (.CLK(clock_leaf_7), .D(status_seen), .RESET_B(rst_core_n), "
                ".Q(sts_valid));")

    # a clock gate and its registers; the unbuffered variant's only fault is
    # that the gate drives its registers without a buffer
    body.append("  sg13g2_slgcp_1 clock_gate (.CLK(clock_delayed_3), .GATE(cmd_last), .SCE(scan_en), "
                ".GCLK(clock_gated));")
    gated = "clock_gated" if variant == "gate_unbuffered" else "clock_gated_leaf"
    if variant != "gate_unbuffered":
        body.append("  sg13g2_buf_8 clock_gate_buffer (.A(clock_gated), .X(clock_gated_leaf));")
    for flop in range(GATED_FLOPS):
        wires.append(f"gated_{flop}")
        body.append(f"  sg13g2_dfrbpq_1 gated_register_{flop} (.CLK({gated}), .D(cmd_data[{flop}]), "
                    f".RESET_B(rst_core_n), .Q(gated_{flop}));")

    # front-end sample register
    body.append("  sg13g2_buf_4 clock_fe_buffer (.A(clk_fe), .X(clock_fe_leaf));")
    body.append("  sg13g2_dfrbpq_1 sample_register (.CLK(clock_fe_leaf), .D(fe_valid), .RESET_B(rst_fe_n), "
                ".Q(sample_seen));")

    for port in ["sts_last", "sym_ready", "dm_req_ready", "dm_rsp_valid", "scan_fe_out"]:
        body.append(f"  assign {port} = tie_low;")
    lines = [HEADER, PORTS] + [f"  wire {wire};" for wire in wires]
    return "\n".join(lines + [""] + body + ["endmodule", ""])


here = Path(__file__).resolve().parent
(here / "four_state_reset.v").write_text(four_state_netlist(True))
(here / "four_state_unreset.v").write_text(four_state_netlist(False))
(here / "scan_chains.v").write_text(scan_netlist(False))
(here / "scan_chains_broken.v").write_text(scan_netlist(True))
chains = [{"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "clock": "clk_core", "length": CHAIN_FLOPS,
           "flops": [f"chain{chain}_flop{flop}" for flop in range(CHAIN_FLOPS)]} for chain in range(8)]
chains.append({"scan_in": "scan_fe_in", "scan_out": "scan_fe_out", "clock": "clk_fe", "length": 2,
               "flops": ["chain_fe_flop0", "chain_fe_flop1"]})
(here / "scan_chains.json").write_text(json.dumps({"written_by": "tests/cases/netlists.py", "chains": chains}, indent=1) + "\n")
for variant, name in [("good", "clock_tree.v"), ("gate_unbuffered", "clock_tree_gate_unbuffered.v"),
                      ("memory_late", "clock_tree_memory_late.v")]:
    (here / name).write_text(clock_netlist(variant))
