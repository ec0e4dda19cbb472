include = "signoff/ranging_modem.limits.toml"
# Release 1.2: spare-cell islands added to the routed database of release 1.1.
# The function, the design and its synthesized netlist are those of release 1.1
# (make release11-src); the limits are those of release 1.0.
design = "$base/design.json"

[vars]
base = "build/release-1.1"
release = "build/release-1.2"

[files]
synth = "$base/synth/ranging_modem.v"
def = "$release/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def"
gds = "$release/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, the eight chains are stitched after global placement, and each scan output is an AND of its chain's last flip-flop with scan_en, so it is low in functional mode"

# CROSSINGS
# The resets are named for the functional mode alone. Shift mode holds both resets
# inactive and only shifts the chains, so no crossing is searched there and a test
# mode entry of its own would match nothing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n", "u_core_reset_sync.stage2", "u_link.u_fabric_reset_sync.stage2", "u_link.u_inbound.read_acknowledge", "u_link.u_inbound.write_acknowledge", "u_link.u_outbound.read_acknowledge", "u_link.u_outbound.write_acknowledge"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in the receiving domain; a FIFO half's acknowledge is a flip-flop released by its own reset and read through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_inbound.read_pointer", "u_link.u_inbound.write_pointer", "u_link.u_outbound.read_pointer", "u_link.u_outbound.write_pointer"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_inbound.storage", "u_link.u_outbound.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the synchronized read pointer frees them"

# POWER
[power]
workload = "test=workload"

# DECKS
# The kit's extra rules run on one core and take over an hour on a die of this size.
[decks]
extra_rules = false

# MEMORY MODELS
# The kit's behavioural model clocks its array through a continuous assignment,
# which the bench's simulator can order after the flops that drive it; these
# models are clocked straight from the macro's clock pin.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# FROZEN LAYOUT
# Compared with the routed database of release 1.1.
[frozen]
start = "$base/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "Release 1.2 adds spare-cell islands and changes nothing else. Every spare cell and every tie net is named spare_<island>_<role>; the spares connect only to their own island's tie cells, their outputs are open and their flip-flops' clocks are tied low, so they add no clock tree sink and change no connection of release 1.1."

# ECO TARGETS
# Set from the counts of scripts/spare_islands.py on the release 1.1 layout
# (338 islands of 18 cells, 1,690 tie nets) before the whole run. The insertion
# touches only the tie nets, and in release 1.1 the router rebuilt about one
# neighbour net for each new cell beyond the touched nets (201 rerouted for 139
# touched and 62 cells), so the bound takes the factor of 1.5 of release 1.1 over
# both: 1.5 x (1,690 + 6,084).
[[goal]]
figure = "cells_added"
min = 6084
max = 6084

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11661
