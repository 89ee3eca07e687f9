# Katabatic-CIR sign-off configuration, following the implementation
include = "signoff/katabatic_cir.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/katabatic_cir.v"
odb = "build/final/katabatic_cir.odb"
gds = "build/final/katabatic_cir.gds"

# The kit's own SRAM views: the platform's copies of the 1P views give A_DOUT a
# max_capacitance of 6.4e-14 pF, which no driver meets. The fast view is the
# kit's only one, characterized at -55 C.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_ack", "u_config_sync.status_req", "u_ring_node.config_req", "u_ring_node.status_ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_commit", "u_ring_node.config_clear", "u_ring_node.g_register[*].g_byte.value"]
reason = "held by the ring node from request to acknowledge; the clk side loads its hold and shadow registers through clock gates enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_*"]
reason = "status snapshot held by the clk side from request to acknowledge; the ring node loads it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync_clk.u_release.meta", "u_reset_sync_clk.u_release.q"]
reason = "compute reset asserted asynchronously, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.u_release.meta", "u_reset_sync_ring.u_release.q"]
reason = "ring reset asserted asynchronously, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_sync_clk.u_release.q", "u_reset_sync_ring.u_release.q"]
reason = "each domain watches the other's reset through a two-flop synchronizer, to ignore the handshake and to discard a capture cut by a ring reset"

# Hand-off views
# The committed abstract and timing models are those that make views builds
# from the final database, before the sign-off run.
[[rebuilt]]
committed = "views/katabatic_cir.lef"
built = "build/views/katabatic_cir.lef"

[[rebuilt]]
committed = "views/katabatic_cir_*.lib"
built = "build/views/katabatic_cir_*.lib"
