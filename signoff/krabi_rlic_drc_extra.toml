# the kit's extra drc rules, as at a release; run with --only drc
include = "signoff/krabi_rlic.limits.toml"
design = "design.json"
patience = 3

[vars]
flow_build = "build/krabi_rlic"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
