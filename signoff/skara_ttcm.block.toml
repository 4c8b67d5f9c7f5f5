# The block's settings, shared by the block's sign-off (skara_ttcm.toml) and by the run of the kit's
# density rules and extra rule decks on the same GDS (skara_ttcm_density.toml). Deck settings are in those files.
include = "signoff/skara_ttcm.limits.toml"
design = "$design"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# resets and the ring handshakes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_q"]
modes = ["func"]
reason = "outside pin; asserted asynchronously and released through the core's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_q", "u_count_reset.sync_q"]
modes = ["func"]
reason = "outside pin; asserted asynchronously and released through the ring's two-stage reset synchronizer, and through a second one on clk for the core's half of the count handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_config.config_acknowledge", "u_config.config_ask", "u_ring.config_pending", "u_config.count_request", "u_ring.count_acknowledge"]
reason = "four-phase request and acknowledge levels of the configuration and count transfers, and the level that shows an update waiting behind a configuration transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_transfer"]
to = ["u_config.config_data"]
reason = "the transfer register holds while the request is up; the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.count_hold"]
to = ["u_ring.count_q"]
reason = "the held count stays still while its request is up, and a core reset alone does not reset the count handshake; the ring loads it only after the synchronized request"

[vars]
design = "design.json"
flow = "build/flow/results/ihp-sg13g2/skara_ttcm"
variant = "fill"
layout = "6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$variant/$layout.odb"
gds = "$flow/$variant/$layout.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after placement"
