include = "signoff/ranging_modem_fast.limits.toml"
# Release 3.2: release 3.1 with the core halves of the link FIFOs waiting after a
# core reset until the fabric half has seen it, built again from synthesis on the
# release 3.1 outline and pins, with the core clock's leaves balanced on the routed
# design, and signed off with release 3.0's limits. The design is the patched copy
# of the sources (make release32-src).
design = "$release/design.json"

[vars]
base = "build/release-3.1"
release = "build/release-3.2"

[files]
synth = "$release/synth/ranging_modem.v"
def = "$release/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def"
gds = "$release/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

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
from = ["rst_core_n", "rst_fabric_n", "u_core_reset_sync.stage2", "u_link.u_fabric_reset_sync.stage2"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain; the other domain takes it only through a two-stage synchronizer on its own clock (the core reset first clears a fabric-clock stage that holds it for that synchronizer), so no register of a running domain sees either edge of the other's reset between its clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_link.u_inbound.read_acknowledge", "u_link.u_inbound.write_acknowledge", "u_link.u_outbound.read_acknowledge", "u_link.u_outbound.write_acknowledge"]
reason = "a FIFO half's acknowledge is a flip-flop set on its own clock after the half leaves reset and cleared by its own reset, by the other domain's reset as its own synchronizer gives it, and on the core side until the fabric half has seen the core reset; the other half reads it through a two-stage synchronizer, so both its fall and its rise reach the other domain on that domain's clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_core_up_seen_sync.q"]
reason = "the fabric half's view of a core reset, taken back to the core clock through a two-stage synchronizer that the core reset clears; after each core reset the core halves of both FIFOs wait until it shows the reset seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_inbound.read_pointer", "u_link.u_inbound.write_pointer", "u_link.u_outbound.read_pointer", "u_link.u_outbound.write_pointer"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_inbound.storage", "u_link.u_outbound.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the synchronized read pointer frees them"

# POWER
# The payload runs the block at 133 MHz, and the bench's runs keep the design's
# 7.52 ns core period, for which its plan of the link words' take edges is
# written. The workload alone runs at the signed-off 6.667 ns.
[power]
workload = "test=workload +period_ns=6.667"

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

# FROZEN OUTLINE
# The chip floorplan takes the block unchanged, so its outline, ports, pins and pin
# order are those of the routed release 3.1 database.
[frozen]
start = "$base/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 3.2 mends the link's restart after a short core reset and is built again from synthesis, so its cells, wiring and clock tree are new; it must drop into the release 3.1 footprint, so the outline, ports, pins and pin order are not."
