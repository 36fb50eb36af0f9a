# Release 1.1: the functional ECO of release 1.0 on its final database
include = "signoff/hte_slice.limits.toml"
name = "hte_slice-1.1"
design = "eco/hte_slice.json"

# The whole run takes about an hour at this size, so every tool gets three times its usual time.
patience = 3

# the 1.0 flow's build folder, and the ECO's
[vars]
flow = "build/flow"
eco = "build/eco"

# files.synth is the patched RTL's synthesis, against which the ECO's netlist is proved
[files]
synth = "$eco/synth/hte_slice.v"
def = "$eco/hte_slice.def"
gds = "$eco/final/hte_slice.gds"

# The ECO starts from the 1.0 final layout. Only its own cells (prefix eco_) and the gates that it
# removed may differ in placement; the outline, pins and clock tree stay.
[frozen]
start = "$flow/hte_slice.eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_140161_", "_140209_", "_140210_", "_140211_", "_140212_", "_140213_", "_140215_", "_140216_",
          "_140223_", "_140224_", "_140225_", "_140226_", "_140227_", "_140228_", "_140229_", "_140230_",
          "_140231_", "_140232_", "_140233_", "_140582_", "_140583_", "_140584_", "_140585_", "_140586_",
          "_140587_", "_140588_", "_140589_", "_140590_", "_140591_", "_140730_", "_140750_", "_140754_",
          "_141183_", "_141184_", "_162047_", "_162161_", "_162162_", "_162163_", "_162164_", "_162165_",
          "_162166_", "_162943_", "_182937_", "_200324_", "_200327_", "_215643_", "_215644_", "_215645_",
          "_215646_", "_215647_", "_215648_", "_215649_", "_215650_", "_215651_", "rebuffer18643",
          "rebuffer18644", "rebuffer4329", "rebuffer4330", "remap27706", "remap28340"]
reason = "These gates made the old next state of u_rate.walk_best (the comparator walk_bytes and walk_fits, with its inverters and repair buffers) and were removed once they drove nothing. The ECO's own cells (prefix eco_) are new and sit in free sites near their loads, so no start cell moves for them"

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

# goals of the release 1.1 change
# The bench run 'estimate' holds bands that 1.0 sends empty; none may go out empty on 1.1.
[[goal]]
figure = "bench_estimate_bands_empty"
max = 0

# The ECO copies one 4-bit register's fan-in cone (387 gates) and adds its repair buffers; 600 cells
# leaves room for the repair's spread and no more. Only the old comparator's gates may go, and only
# the nets of the new and removed cells are routed again.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
