# ============================================================================
# views.tcl : hand-off views and register-file slack for one corner
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set corner [lindex $corners 0]
set views  $::env(VIEWS)
file mkdir $views

# ----------------------------------------------------------------------------
# Functional constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction does not annotate the timer, so the SPEF is read back. Without
# that, the register-file report of run signoff-a saw no wire load and read
# +329 ps on the write paths where sign-off read -99 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/caliper_img_$corner.spef
read_spef $views/caliper_img_$corner.spef

# ----------------------------------------------------------------------------
# Register-file paths
# ----------------------------------------------------------------------------
# Reads end in the lanes' operand registers and writes start at the lanes'
# output registers. No exception covers either group.
set regfile_clocks [get_pins u_regfile.*/CLK]
set regfile_inputs [get_pins u_regfile.*/D]
set lane_clocks    [get_pins g_lane*/CLK]
set lane_inputs    [get_pins g_lane*/D]

set report [open $views/regfile_$corner.rpt w]
foreach {kind from to} [list read $regfile_clocks $lane_inputs write $lane_clocks $regfile_inputs] {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "$kind: no path found"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-5s worst setup slack %8.1f ps at %s" $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [read [open $views/regfile_$corner.rpt]]
report_checks -path_delay max -from $regfile_clocks -to $lane_inputs
report_checks -path_delay max -from $lane_clocks -to $regfile_inputs

# ----------------------------------------------------------------------------
# Liberty, LEF, netlist and SDC
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef $views/caliper_img.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/caliper_img.v
  write_sdc $views/caliper_img.sdc
}

# The timing model would count the SDC's driving cell into every arc from
# the clock port, so the inputs are driven ideally for the model alone,
# after the SDC above has been written.
set_drive 0 [all_inputs]
write_timing_model -library_name caliper_img_$corner $views/caliper_img_$corner.lib
