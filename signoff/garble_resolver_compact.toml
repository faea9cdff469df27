include = ["signoff/garble_resolver_compact.limits.toml", "signoff/power_sources_compact.toml"]
name = "garble_resolver_compact"
design = "build/compact/design.json"
patience = 4

# area recovered from release 2.0, whose cells took 2,462,603 um2 (sign-off's figure, run lane4_r2)
[[goal]]
figure = "cell_area_um2"
max = 2100000

[decks]
# The die is over 4 mm2; the extra rules are left out, as at a release of over 10,000 cells.
extra_rules = false

[files]
synth = "build/compact/synth/garble_resolver.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch between the clk chain section and the pclk flops at the end of chain 7"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are byte addresses of 32-bit registers, and no register is wider than 28 bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.counter_ack_q", "u_apb.counter_request_q", "u_apb.load_ack_q", "u_apb.load_request_q", "u_apb.core_ready_q"]
reason = "four-phase counter read and toggle shadow load handshakes, and the core-ready level read on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_threshold_q", "u_apb.transfer_match_q", "u_apb.transfer_overlap_q", "u_apb.transfer_aging_q", "u_apb.transfer_tolerance_q"]
to = ["u_apb.shadow_threshold_q", "u_apb.shadow_match_q", "u_apb.shadow_overlap_q", "u_apb.shadow_aging_q", "u_apb.shadow_tolerance_q"]
reason = "configuration held stable on pclk and loaded into the shadow when the synchronized load request toggles; the transfer registers have no reset, so presetn cannot change them while the clk side may capture them, and the first load after its release copies the reset values before it toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_select_q"]
to = ["u_apb.counter_snapshot_q"]
reason = "counter select held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_snapshot_q"]
to = ["u_apb.response_data_q"]
reason = "counter value held while the acknowledge is high, taken on pclk after the synchronized acknowledge"
