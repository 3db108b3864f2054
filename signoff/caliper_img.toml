include = "signoff/caliper_img.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb   = "build/flow/final/final.odb"
gds   = "build/flow/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched after placement; functional mode holds the scan enable and test mode low"

[power]
mode     = "func"
workload = "test=workload"
