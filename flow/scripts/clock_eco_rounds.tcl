# ============================================================================
# clock_eco_rounds.tcl : ECO rounds after the clock slew ECO, and fill
# ============================================================================
# The leaf buffers of clock_eco.tcl delay the clock of the registers behind
# them by about a buffer's delay, which moves the setup and hold of the
# paths into and out of those registers. The ECO rounds of eco.tcl, the
# same as after the first route, repair them here on the block without its
# fill: threshold step, slew, hold, and setup repair by sizing and buffering
# only where setup is still under +5 ps; the changed nets are routed again
# incrementally.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints

# eco.tcl keeps its extraction (10_routed.spef) and reports under $out; this
# stage's go to a folder of their own, beside those of the first rounds.
set out     [file join [file dirname $::env(STAGE_OUT)] clock_rounds]
set reports [file join $out reports]
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# The fill goes, so that repair buffers find room, and is placed again after
# the rounds, as in eco_route.tcl.
remove_fillers
source [file join [file dirname [info script]] eco.tcl]

set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

save_stage
