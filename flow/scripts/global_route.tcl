# ============================================================================
# global_route.tcl : global routing, repair on routed parasitics
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
# the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Over the south row of SRAMs only M6 runs east and west, and the read and
# write data of four macros cross there to the logic. The platform's 0.25 on
# M5 to M7 left 103 gcells over by one and did not converge; with 0.10 there
# global routing ends with no overflow.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Buffer removal is left out of setup repair: with it, the router's
# incremental update stopped on an edge whose usage had wrapped below zero
# (GRT-0229, usage=65535, run grt-e).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
fence_adopt_buffers
fence_legalise

# The rerouted nets of the repair can leave a gcell or two over by one track
# (one in the register-file fence after the fanout limit came in), which
# detailed routing absorbs, so that is reported rather than fatal.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage
