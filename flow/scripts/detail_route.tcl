# ============================================================================
# detail_route.tcl : detailed routing, ECO round and fill
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints

set out     [file dirname $::env(STAGE_OUT)]
set reports [file join $out reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7

# A report after every iteration shows the kinds and places of the
# violations left while the router still runs. DROUTE_END_ITER caps the
# iterations for a probe; the cap counts the last iteration run, from 0.
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iter $::env(DROUTE_END_ITER)
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $end_iter -verbose 1

check_antennas -report_file $reports/antenna.rpt

# The routed block before the ECO round
write_db [file rootname $::env(STAGE_OUT)]_first.odb

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------
# The round runs in this session because the router keeps its own copy of
# the routed block here, so that its second pass routes only the nets that
# the repair touched. Loaded into a new session (run eco-b), the routed block
# was routed again in full.
source [file join [file dirname [info script]] eco.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in after routing, and only cells without metal, since decap M1
# can break spacing to the wires. With decap and fill placed before routing,
# run route-a still had 14,363 violations after three iterations.
# SLVT cells need SLVT fillers: with L and R alone, the filler placement
# stopped with DPL-0050 (no fillers for SLVTN) on run signoff-e's routing.
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# finish.tcl writes the final database, its DEF and the netlist.
save_stage
