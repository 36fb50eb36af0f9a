# Release 2.2: the functional ECO of release 2.1 on its final database
include = "signoff/hte_slice_2.limits.toml"
name = "hte_slice-2.2"
design = "eco/2.2/hte_slice.json"

# The whole run takes about an hour at this size, so every tool gets three times its usual time.
patience = 3

# the 2.1 ECO's build folder, where this ECO starts, and this ECO's
[vars]
start = "build/eco"
eco = "build/eco-2.2"

# files.synth is the 2.2 RTL's synthesis, against which the ECO's netlist is proved
[files]
synth = "$eco/synth/hte_slice.v"
def = "$eco/hte_slice.def"
gds = "$eco/final/hte_slice.gds"

# The ECO starts from the 2.1 final layout. Only its own cells (prefix eco2_) and the gates that it
# removed may differ in placement; the outline, pins and their order, and the clock tree stay.
[frozen]
start = "$start/hte_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_109022_", "_122751_", "_122752_"]
reason = "These gates made the old next state of u_ring.config_acknowledge (the acknowledge of the configuration handshake on the clk side, from the synchronized request and the settle count) and were removed once they drove nothing. The ECO's own cells (prefix eco2_) are new and sit in free sites near their loads, so no start cell moves for them"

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


# goals of the release 2.2 ECO
# The ECO copies one register's fan-in cone (9 gates); 20 cells leaves room for repair buffers and
# no more. Only the old cone's gates may go, no cell of the start may move or change size, and only
# the nets of the new and removed cells are routed again.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
