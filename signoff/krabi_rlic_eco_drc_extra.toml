# the kit's extra drc rules on the second stepping's layout; run with --only drc
include = "signoff/krabi_rlic.limits.toml"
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
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
