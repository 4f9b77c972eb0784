include = ["signoff/krabi_rlic.limits.toml", "signoff/krabi_rlic.power.toml"]
design = "design.json"
patience = 3

[vars]
flow_build = "build/krabi_rlic"
eco_build = "build/krabi_rlic_eco"

[files]
synth = "$flow_build/1_synth.v"
odb = "$eco_build/6_final.odb"
gds = "$eco_build/6_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["eco/krabi_rlic_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/krabi_rlic_eco_shift.sdc"]

# Second stepping. The locked entry for every clock binds first, so the 60 ps
# of hold uncertainty is set on the clocks by name, which can only tighten it.
[[timing.clock]]
name = ["clk_core", "clk_fe"]
uncertainty_ns = [0.06, 0.35]

[frozen]
start = "$flow_build/6_final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_fe_in", "scan_fe_out"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it; the scan ports stand in the RTL with their outputs tied low"

# functional ports keep their budgets in the shift mode, where both clocks run at 40 ns
[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["dm_*", "sym_*"]
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["sts_data[63]", "sts_data[42]"]
reason = "bit 63 is the top bit of the status type, whose values are 1 to 6, and bit 42 lies in the header's subpacket field, which no status word carries"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_pointer_gray", "u_ingress.read_pointer_gray", "u_ingress.read_pointer[3]"]
reason = "Gray FIFO pointers, each through its own rlic_sync; the top bit of the binary read pointer is merged with the equal Gray bit by synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_ingress.u_fe_reset_sync.first_n", "u_ingress.u_fe_reset_sync.second_n"]
modes = ["func"]
reason = "asynchronous front-end reset, released through the front half's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_ingress.u_core_reset_sync.first_n", "u_port_reset_sync.first_n", "u_port_reset_sync.second_n", "u_ingress.u_fe_reset_sync.first_n", "u_ingress.u_fe_reset_sync.second_n"]
modes = ["func"]
reason = "the core reset enters the core through its synchronizer, which synthesis merges with the ingress core half's, and the port handshakes through a second one that clears them at once; it also clears the front half of the ingress through that half's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ingress.fe_alive"]
modes = ["func"]
reason = "front half's reset state, brought into clk_core through rlic_sync as the synchronous clear of the core half"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.fifo_storage"]
to = ["u_ingress.sample_data", "u_ingress.sample_lost_seen", "u_ingress.sample_slot", "u_ingress.sample_subframe"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

# Standard cells: the kit's Liberty (revision 0.1.4), which the flow, the own
# checks and the hand-off views read, in place of the older copy (0.1.3) that
# sign-off takes by default. On r12 the older copy read setup 38 ps and hold
# 50 ps better than the kit's.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
