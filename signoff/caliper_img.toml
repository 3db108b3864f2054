include = "signoff/caliper_img.limits.toml"
design  = "design.json"
patience = 4

# s_axil_aclk is clk divided by two outside the block, rising with every
# second clk edge, and every path between the two is timed.
related_clocks = [["clk", "lite_clk"]]

# The flow's build folder; a probe on another copy of the flow passes
# -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc  = ["constraints/caliper_img.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caliper_img.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched after placement; functional mode holds the scan enable and test mode low"

# The bench takes twelve runs. The second random start of both_reset runs
# here, where it counts for coverage and mutants but not for the bench or
# gate-level checks.
[[extra_bench]]
top      = "caliper_img_tb"
files    = ["tb/caliper_img_tb.sv"]
plusargs = ["+test=both_reset +seed=2"]

[power]
mode     = "func"
workload = "test=workload"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every AXI4-Lite location is a 32-bit word, so bits [1:0] of an address are ignored, as the interface description states"
