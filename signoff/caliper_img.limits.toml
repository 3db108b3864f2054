# Caliper-IMG imaging engine: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# Clocks by mode
[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Port budgets, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

# Sustained throughput, from the workload's FIGURE cycles_per_sample line
[[goal]]
figure = "bench_cycles_per_sample"
max    = 19500

# Outline frozen at RTL freeze: 324.00 x 203.04 um bounding box of the L,
# from 50% starting utilisation over the L core
[[goal]]
figure = "die_area_um2"
min    = 65784
max    = 65785

[[goal]]
figure = "die_width_um"
min    = 323.99
max    = 324.01

[[goal]]
figure = "die_height_um"
min    = 203.03
max    = 203.05
