include = "signoff/krabi_rlic.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/krabi_rlic/1_synth.v"
odb = "build/krabi_rlic/6_final.odb"
gds = "build/krabi_rlic/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/krabi_rlic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/krabi_rlic_shift.sdc"]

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
