include = "signoff/ranging_modem.limits.toml"
# Release 1.1: the loss-of-lock flag as a functional ECO on the routed database of
# release 1.0. The design is the patched copy that make writes (make release11-src);
# the limits are those of release 1.0.
design = "$release/design.json"

[vars]
release = "build/release-1.1"

[files]
synth = "$release/synth/ranging_modem.v"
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
# Compared with the routed database of release 1.0.
[frozen]
start = "build/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed: the header bit's old data logic and the changed FIFO word's old multiplexer
  "_37954_", "_37955_", "_37956_", "_37957_", "_37958_", "_37959_", "_37960_", "_37961_",
  "_38226_", "_44095_", "_44099_", "_44100_", "_51313_", "rebuffer11574", "rebuffer11719", "rebuffer11720",
  # added to the clock tree: the new registers and their leaf buffers
  "u_tagger.lock_history*", "u_tagger.entry_lock_lost*", "u_sequencer.u_outbound.tag_lost*", "eco_clock_leaf_*",
]
reason = "The functional patch of release 1.1 removes the sixteen gates of release 1.0 that computed the old data of outbound FIFO bit 18 (header bit 18 was a constant folded into the arbiter's data logic), and the old multiplexer of one FIFO word whose new one has another form; no other cell of release 1.0 moves or goes. The six new registers (loss history, four entry bits, lost-tag flag) are clock tree sinks, each site's on a new leaf buffer fed from a neighbouring leaf's input net, since the existing leaves are at the fanout limit of eight."

# ECO TARGETS
# Set from the patch that scripts/functional_patch.py works out: 62 cells added
# (six flip-flops, two clock leaves, 45 copied gates, four ties, five buffers on
# the wires between the sites) and 16 removed. The patch touches 139 nets, and the
# router also rips up and rebuilds neighbours in the windows it opens (1.35 times
# the touched nets on an earlier patch), so the bound is 1.5 times 139.
[[goal]]
figure = "cells_added"
max = 62

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 210
