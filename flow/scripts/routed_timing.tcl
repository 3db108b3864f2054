# ============================================================================
# routed_timing.tcl : setup, hold, slew and capacitance of a routed block
# ============================================================================
# Report only. CORNERS="SS FF" loads both sign-off corners; SPEF is the
# block's extraction (spef.tcl), read for each.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $::env(SPEF)
  } else {
    read_spef $::env(SPEF)
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -fields {slew capacitance fanout} -digits 2
report_checks -path_delay min -fields {slew capacitance fanout} -digits 2
