include = "signoff/ranging_modem.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ranging_modem.v"
def = "build/flow/results/ihp-sg13g2/ranging_modem/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ranging_modem/base/6_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
