include = "signoff/gauge_drt.limits.toml"
design = "design.json"

[files]
synth = "build/gauge_drt/1_synth.v"
odb = "build/gauge_drt/final.odb"
gds = "build/gauge_drt/final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/gauge_drt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gauge_drt.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement by the project's own scripts"
