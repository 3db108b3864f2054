# ============================================================================
# clock_eco_rounds.tcl : ECO rounds after the clock slew ECO, and fill
# ============================================================================
# The leaf buffers of clock_eco.tcl move the clock of their registers: in
# run signoff-r, on the extraction of 10_routed_clock.odb, the registers
# behind them took their clock 20 to 24 ps later at SS and FF, setup fell
# from +9.96 to +1.55 ps at SS (u_image_acc.old_q[2] into total_q[24]) and
# hold from +9.41 to -9.73 ps at FF on three endpoints in u_image_acc
# (cross_q[39], low_q[46], low_q[47]). The ECO rounds of eco.tcl, the same
# as after the first route, repair them here on the block without its fill:
# threshold step, slew, hold, and setup repair by sizing and buffering only
# where setup is still under +5 ps; the changed nets are routed again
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
