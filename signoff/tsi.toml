include = "signoff/tsi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/tsi/base/1_synth.v"
odb = "build/flow/results/sky130hd/tsi/base/6_final.odb"
gds = "build/flow/results/sky130hd/tsi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsi_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the flow after synthesis"
