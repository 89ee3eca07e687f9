# Katabatic-CIR sign-off configuration, following the implementation
include = "signoff/katabatic_cir.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/katabatic_cir.v"
odb = "build/final/katabatic_cir.odb"
gds = "build/final/katabatic_cir.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports and chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches eight chains after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
