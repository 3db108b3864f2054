# ============================================================================
# eco.tcl : timing ECO on the routed block, on extracted parasitics
# ============================================================================
# One round: the routed database, its SPEF written by spef.tcl (read for
# each corner), setup and hold repair, legalisation of the new and resized cells
# only, new wires for every net whose pins changed, detailed routing, fill.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints

set out     [file dirname $::env(STAGE_OUT)]
set reports [file join $out reports]
file mkdir $reports

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------
remove_fillers
dpl_anchor_add
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The pins of each signal net, to find nets that gained or lost a pin
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The router reroutes only the nets that the repair touches, and on this
# loaded database its congestion report counts only their demand. With the
# global routing stage's capacity adjustments it stayed in its maze passes
# for 35 minutes (run eco-a); without them, 2,497 nets took 7 seconds.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental -allow_congestion
split_far_leaves 45
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalisation; the rest stay LOCKED.
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
fence_adopt_buffers
detailed_placement
dpl_anchor_remove
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, resized or moved cell, and every net that gained or
# lost a pin (a removed buffer), loses its wires and is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO: %d new or changed cells, %d nets rerouted" [llength $changed] [dict size $nets]]
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

set fill {}
foreach vt {L R} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
# The anchor row stands in for the check only (see common.tcl).
dpl_anchor_add
check_placement -verbose
dpl_anchor_remove

source [file join [file dirname [info script]] netlist_names.tcl]
unique_instance_names
save_stage
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out final.v]
