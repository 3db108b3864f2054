# ============================================================================
# views.tcl : hand-off views for one corner and mode
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set corner [lindex $corners 0]
set views  $::env(VIEWS)
file mkdir $views

set mode func
if {[info exists ::env(CALIPER_MODE)] && $::env(CALIPER_MODE) ne ""} {
  set mode $::env(CALIPER_MODE)
}
set layout_session [expr {$corner eq "SS" && $mode eq "func"}]

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the session's database, so the
# layout views are written first. The abstract still carries the obstructions
# over the notch (the floorplan's and the tool's own for the L die, which
# cannot be deleted), and these are cut out of it afterwards.
if {$layout_session} {
  write_abstract_lef $views/caliper_img_abstract.lef

  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/caliper_img.v
  write_verilog -include_pwr_gnd $views/caliper_img_pg.v
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the slow corner's SPEF serves
# the typical and fast corners too and is copied under their names.
set spef $views/caliper_img_$corner.spef
if {$layout_session} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {$corner ne "SS" && $mode eq "func"} {
  file copy -force $views/caliper_img_SS.spef $spef
}

# The port budgets take the mean clock arrival when the SDC is read, so the
# parasitics are read ahead of it. They are read again after it, because a
# load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(CALIPER_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/caliper_img_$mode.sdc
}

if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Register-file paths
# ----------------------------------------------------------------------------
# Read paths pass through the read multiplexers, whose outputs are the lanes'
# rd_a and rd_b nets, from the entries and from the address and select
# registers. Write paths end at an entry's D pin or at its clock gate's
# enable. No exception may cover these paths, so the report counts the false
# and multicycle paths in the constraints as read.
proc worst_paths {args} {
  set worst ""
  set violating {}
  foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} {
      lappend violating [get_full_name [get_property $path endpoint]]
    }
  }
  foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [list $worst [llength [lsort -unique $violating]]]
}

set read_nets   [get_nets {g_lane*.u_lane.rd_a[*] g_lane*.u_lane.rd_b[*]}]
set entry_pins  [get_pins u_regfile.g_entry*.entry_q*/D]
set enable_pins [get_pins u_regfile.g_entry*.u_gate.u_icg/ENA]

set groups [list \
  read   $read_nets   -through \
  write  $entry_pins  -to \
  enable $enable_pins -to]

close [file tempfile constraints]
write_sdc $constraints
set channel [open $constraints]
set exceptions [regexp -all -line {^set_(false_path|multicycle_path)} [read $channel]]
close $channel
file delete $constraints

set lines [list [format "%-10s %8s %9s %10s  %s" group objects worst_ps violating endpoint]]
foreach {group objects option} $groups {
  lassign [worst_paths $option $objects] path violating
  if {$path eq ""} {
    lappend lines [format "%-10s %8d %9s %10d  %s" $group [llength $objects] none 0 -]
    continue
  }
  lappend lines [format "%-10s %8d %9.1f %10d  %s" $group [llength $objects] \
    [get_property $path slack] $violating [get_full_name [get_property $path endpoint]]]
}
lappend lines [format "%-10s %8d" exceptions $exceptions]
set report [open $views/regfile_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -through $read_nets
report_checks -path_delay max -to $entry_pins
report_checks -path_delay max -to $enable_pins

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# The worst setup and hold slack of each interface, against which the
# read-back of the views is compared.
proc filter_ports {ports patterns} {
  set selected {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $port]]} {
        lappend selected $port
        break
      }
    }
  }
  return $selected
}

proc port_slack {ports option delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay $option $ports -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  set pin [expr {$option eq "-from" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
  return [list [format %.1f [get_property $worst slack]] [get_full_name $pin]]
}

set lines [list [format "%-9s %-9s %9s %9s  %-24s %s" interface direction setup_ps hold_ps setup_port hold_port]]
foreach {interface patterns} {
  stream  {s_axis_*}
  image   {m_axis_*}
  lite    {s_axil_*}
  control {rst_n scan_en test_mode}
  scan    {scan_in* scan_out*}
} {
  foreach {direction ports option} [list \
    input  [all_inputs -no_clocks] -from \
    output [all_outputs]           -to] {
    set selected [filter_ports $ports $patterns]
    if {[llength $selected] == 0} continue
    lassign [port_slack $selected $option max] setup setup_port
    lassign [port_slack $selected $option min] hold hold_port
    lappend lines [format "%-9s %-9s %9s %9s  %-24s %s" $interface $direction $setup $hold $setup_port $hold_port]
  }
}
set report [open $views/ports_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_model.tcl]
