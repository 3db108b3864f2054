# ============================================================================
# read_views_timing.tcl : hand-off netlist, SDC and Liberty in OpenSTA
# ============================================================================
set views    $::env(VIEWS)
set corner   $::env(CORNER)
set out      $::env(OUT)
set view     $::env(VIEW)
set mode     func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out

# ----------------------------------------------------------------------------
# Cell Liberty
# ----------------------------------------------------------------------------
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Worst path of a check at a set of ports, with the time at the port (the
# arrival at an input, the required time at an output) and its clock.
proc port_path {ports option delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay $option $ports -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set slack  [get_property $worst slack]
  set points [get_property $worst points]
  if {$option eq "-from"} {
    set port  [get_full_name [get_property $worst startpoint]]
    set clock [get_name [get_property $worst startpoint_clock]]
    set time  [get_property [lindex $points 0] arrival]
  } else {
    set port    [get_full_name [get_property $worst endpoint]]
    set clock   [get_name [get_property $worst endpoint_clock]]
    set arrival [get_property [lindex $points end] arrival]
    set time    [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  return [list $port $slack $time $clock]
}

set interfaces {
  stream  {s_axis_*}
  image   {m_axis_*}
  lite    {s_axil_*}
  control {rst_n scan_en test_mode}
  scan    {scan_in* scan_out*}
}

if {$view eq "netlist"} {
  # --------------------------------------------------------------------------
  # Netlist, SDC and SPEF
  # --------------------------------------------------------------------------
  read_verilog $views/caliper_img.v
  link_design caliper_img
  read_sdc $views/caliper_img_$mode.sdc
  read_spef $views/caliper_img_$corner.spef
  report_parasitic_annotation -report_unannotated

  puts "instances [llength [get_cells *]], ports [llength [get_ports *]], clocks [lmap clock [all_clocks] {get_name $clock}]"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

  # --------------------------------------------------------------------------
  # Port timing
  # --------------------------------------------------------------------------
  # The worst port of each interface and check, with its slack and the
  # time at the port that the model is given in place of the budgets.
  set entries {}
  foreach {interface patterns} $interfaces {
    foreach {direction option} {input -from output -to} {
      set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
      set selected {}
      foreach port $ports {
        foreach pattern $patterns {
          if {[string match $pattern [get_full_name $port]]} {
            lappend selected $port
            break
          }
        }
      }
      if {[llength $selected] == 0} continue
      foreach delay {max min} {
        set found [port_path $selected $option $delay]
        if {[llength $found] == 0} continue
        lappend entries [list $interface $direction $delay {*}$found]
      }
    }
  }
  set channel [open $out/ports_${mode}_$corner.tcl w]
  puts $channel "set entries [list $entries]"
  close $channel
  puts [format "%-8s %-7s %-4s %-20s %-9s %9s %9s" interface dir check port clock slack_ps port_ps]
  foreach entry $entries {
    lassign $entry interface direction delay port slack time clock
    puts [format "%-8s %-7s %-4s %-20s %-9s %9.1f %9.1f" $interface $direction $delay $port $clock $slack $time]
  }
  exit
}

# ----------------------------------------------------------------------------
# Timing model in a wrapper
# ----------------------------------------------------------------------------
# The model stands alone in a wrapper with the netlist's ports. Each port
# that the netlist reading found worst is given the time that the netlist
# saw at the port, so that the two slacks can be compared directly.
read_liberty $views/caliper_img_$corner.lib

set names {}
set declarations {}
set header [open $views/caliper_img.v]
while {[gets $header line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\] )?\s*(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $names] > 0} {
    break
  }
}
close $header
set connections [lmap name $names {string cat . $name ( $name )}]
set channel [open $out/caliper_img_wrapper.v w]
puts $channel "module caliper_img_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  caliper_img u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $out/caliper_img_wrapper.v
link_design caliper_img_wrapper

# The hand-off SDC without its port budgets, which name the block's own clock
# pins. The clocks stay propagated, because OpenSTA takes an ideal clock at a
# model's pin as the clock at its registers and takes the model's own tree
# delay off (macro clock tree delay).
set kept {}
set sdc [open $views/caliper_img_func.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_driving_cell|set_load|set_case_analysis|set_timing_derate) } $line]} {
    lappend kept $line
  }
}
close $sdc
eval [join $kept \n]
puts "model: [llength $kept] lines of the hand-off SDC applied"

source $out/ports_func_$corner.tcl
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "output"} {
    set_output_delay 0 -$delay -add_delay -clock $clock [get_ports $port]
  }
}
set offsets {}
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "input"} {
    set_input_delay $time -$delay -add_delay -clock $clock [get_ports $port]
  } else {
    lassign [port_path [get_ports $port] -to $delay] found model_slack required
    dict set offsets $port,$delay [expr {$required - $time}]
  }
}
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "output"} {
    set_output_delay [dict get $offsets $port,$delay] -$delay -clock $clock [get_ports $port]
  }
}

puts [format "%-8s %-7s %-4s %-20s %11s %9s %9s" interface dir check port netlist_ps model_ps diff_ps]
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set found [port_path [get_ports $port] $option $delay]
  if {[llength $found] == 0} {
    puts [format "%-8s %-7s %-4s %-20s %11.1f %9s %9s" $interface $direction $delay $port $slack none -]
    continue
  }
  set model_slack [lindex $found 1]
  puts [format "%-8s %-7s %-4s %-20s %11.1f %9.1f %9.1f" $interface $direction $delay $port \
    $slack $model_slack [expr {$model_slack - $slack}]]
}
