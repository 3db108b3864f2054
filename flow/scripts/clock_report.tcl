# ============================================================================
# clock_report.tcl : clock arrivals at registers, gates and SRAMs
# ============================================================================
# One corner per session (CORNERS). STAGE_IN is a database from the tree on;
# with SPEF set the extraction is read, otherwise wires are estimated.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  read_constraints
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -placement
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set reference [lindex [at_mean_arrival clk] end]
puts [format "mean register arrival  clk      %7.1f ps" [mean_clock_arrival clk]]
puts [format "mean register arrival  lite_clk %7.1f ps" [mean_clock_arrival lite_clk]]
puts [format "port reference         %-40s %7.1f ps" [get_full_name $reference] [rise_arrival [get_full_name $reference]]]

# ----------------------------------------------------------------------------
# Clock gates and SRAMs
# ----------------------------------------------------------------------------
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    puts [format "gate  %-48s %7.1f ps" [$inst getName] [rise_arrival [$inst getName]/CLK]]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "sram  %-48s %7.1f ps, slew %5.1f ps" [$inst getName] [rise_arrival [$inst getName]/clk] \
      [get_property $pin slew_max_rise]]
  }
}

# ----------------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------------
foreach port {m_axis_tready s_axis_tvalid s_axis_tlast} {
  report_checks -from [get_ports $port] -path_delay max -format end
}
report_checks -from [get_ports m_axis_tready] -path_delay max -fields {slew capacitance}
report_worst_slack -max
report_worst_slack -min
