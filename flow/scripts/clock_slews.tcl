# ============================================================================
# clock_slews.tcl : register clock slews of a routed block at TT
# ============================================================================
# CORNERS=TT, STAGE_IN a routed database and SPEF its extraction. Lists the
# register clock pins over 50 ps and stops with an error if one is over
# 60 ps, sign-off's clock slew limit at TT. Clock gates, the tree's buffers
# and the SRAMs are not registers (sign-off counts 6,508 register clock
# pins in release 1.4). Run on release 1.4's 10_routed.odb with its
# extraction, it stops on two pins (run signoff-r, section 2.4 of the run
# record).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

proc pin_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_slews: no timing pin $name"
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set rows {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|BUF|INV)} [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  incr count
  set slew [pin_slew [$inst getName]/CLK]
  lappend rows [list $slew [$inst getName] [[$iterm getNet] getName]]
}
if {$count == 0} {
  error "clock_slews: no register clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  lassign $row slew name net
  if {$slew <= 50.0} break
  puts [format "  %6.1f ps  %s/CLK on %s" $slew $name $net]
  if {$slew > 60.0} {
    incr over
  }
}
puts [format "clock slews at TT: %d register clock pins, worst %.1f ps (%s), %d over 60 ps" \
  $count [lindex $rows 0 0] [lindex $rows 0 1] $over]
if {$over > 0} {
  error "clock_slews: $over register clock pins over 60 ps at TT"
}
