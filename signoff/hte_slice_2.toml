# Version 2.0, the area-recovered slice
include = "signoff/hte_slice_2.limits.toml"
name = "hte_slice-2.0"
design = "design.json"

# The whole run takes about an hour at this size, so every tool gets three times its usual time.
patience = 3

# the flow's build folder; a trial layout elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hte_slice.v"
def = "$flow/hte_slice.eco.def"
gds = "$flow/hte_slice.gds"

# The block is over 10,000 cells, so the decks leave out the extra rules, as a release does.
[decks]
extra_rules = false

# unused inputs
[[allow]]
what = "unread_input"
names = ["smp_data[10]", "smp_data[11]", "smp_data[12]", "smp_data[13]", "smp_data[14]", "smp_data[15]",
         "smp_data[26]", "smp_data[27]", "smp_data[28]", "smp_data[29]", "smp_data[30]"]
reason = "the sample word carries two samples in bits 9:0 and 25:16 and the tile start in bit 31, so bits 15:10 and 30:26 are unused"

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hte_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_slice.shift.sdc"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_acknowledge", "u_ring.config_fetch", "u_ring.status_request", "u_ring.status_acknowledge"]
reason = "request, acknowledge and fetch flags of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold_*", "u_ring.status_hold_*"]
reason = "holding registers that change only while no request is out, read under the synchronized request"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
