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
# POINT=sSLEW_lLOAD reads the ports at another input slew and output load.
# sSLEW puts every data input at SLEW ps in place of the SDC's driving cell
# (s0 keeps the driving cell), and sxFACTOR at FACTOR times the slew that its
# SDC driver gives it. lSCALE puts every output at SCALE times its SDC load,
# lVALUEfF at VALUE fF, and lmax at the max_capacitance that the corner's
# model states for it, less the pin's own capacitance.
set point sdc
if {[info exists ::env(POINT)] && $::env(POINT) ne ""} {
  set point $::env(POINT)
}
set tag [expr {$point eq "sdc" ? "${mode}_$corner" : "${mode}_${point}_$corner"}]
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

# Largest external load of each output that the model allows
proc model_load_limits {library} {
  set limits {}
  set channel [open $library]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)\s*\{} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
      set capacitance ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value]} {
      set capacitance $value
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance : ([-0-9.eE+]+);} $line -> value]} {
      if {$capacitance eq ""} {
        error "$library: max_capacitance of $pin ahead of its capacitance"
      }
      dict set limits $pin [expr {$value - $capacitance}]
    }
  }
  close $channel
  return $limits
}

proc apply_point {point views corner} {
  if {$point eq "sdc"} {
    return
  }
  if {![regexp {^s(x?)([0-9.]+)_l(max|[0-9.]+fF|[0-9.]+)$} $point -> relative slew load]} {
    error "unknown point $point"
  }
  set loads {}
  set sdc [open $views/caliper_img_func.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value name]} {
      dict set loads $name $value
    } elseif {[string match set_load* $line]} {
      error "load not understood: $line"
    }
  }
  close $sdc
  if {$relative eq "x"} {
    set slews {}
    foreach port [all_inputs -no_clocks] {
      foreach delay {min max} {
        foreach edge {rise fall} {
          lappend slews [list $port $delay $edge [get_property $port slew_${delay}_$edge]]
        }
      }
    }
    foreach port [all_inputs -no_clocks] {
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    }
    foreach entry $slews {
      lassign $entry port delay edge value
      set_input_transition -$delay -$edge [expr {$slew * $value}] $port
    }
  } elseif {$slew > 0} {
    foreach port [all_inputs -no_clocks] {
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
      set_input_transition $slew $port
    }
  }

  # Output loads
  if {$load eq "max"} {
    set limits [model_load_limits $views/caliper_img_$corner.lib]
    if {[dict size $limits] == 0} {
      error "no max_capacitance in $views/caliper_img_$corner.lib"
    }
  }
  set limited 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $loads $name]} {
      error "no SDC load at $name"
    }
    set value [dict get $loads $name]
    if {$load eq "max"} {
      if {[dict exists $limits $name]} {
        set value [dict get $limits $name]
        incr limited
      }
    } elseif {[string match *fF $load]} {
      set value [string range $load 0 end-2]
    } else {
      set value [expr {$load * $value}]
    }
    set_load -pin_load $value $port
  }
  if {$load eq "max" && $limited != [dict size $limits]} {
    error "[dict size $limits] output limits in the model, $limited of them on the netlist's outputs"
  }

  set inputs [expr {$relative eq "x" ? "$slew times the SDC driver's slew" : ($slew > 0 ? "$slew ps" : "the SDC driver's slew")}]
  if {$load eq "max"} {
    set outputs "their limit in the model ($limited outputs, the rest at their SDC load)"
  } elseif {[string match *fF $load]} {
    set outputs [string map {fF { fF}} $load]
  } else {
    set outputs "$load times their SDC load"
  }
  puts "point      $point: data inputs at $inputs, outputs at $outputs"
}

proc interface_of {name} {
  foreach {interface patterns} {
    stream  {s_axis_*}
    image   {m_axis_*}
    lite    {s_axil_*}
    scan    {scan_in* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  return control
}

if {$view eq "netlist"} {
  # --------------------------------------------------------------------------
  # Netlist, SDC and SPEF
  # --------------------------------------------------------------------------
  read_verilog $views/caliper_img.v
  link_design caliper_img
  read_sdc $views/caliper_img_$mode.sdc
  read_spef $views/caliper_img_$corner.spef

  # The reduced parasitics of a net keep the load that was in force when they
  # were made, so the SPEF is read again after the point's loads are set.
  if {$point ne "sdc"} {
    apply_point $point $views $corner
    read_spef $views/caliper_img_$corner.spef
  }
  report_parasitic_annotation -report_unannotated

  puts "instances [llength [get_cells *]], ports [llength [get_ports *]], clocks [lmap clock [all_clocks] {get_name $clock}]"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

  # --------------------------------------------------------------------------
  # Port timing
  # --------------------------------------------------------------------------
  # Every port and check, with its worst slack and the time at the port
  # (the arrival at an input, the required time at an output) that the
  # model is given in place of the budgets.
  set entries {}
  set untimed {}
  foreach {direction option} {input -from output -to} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
      set name [get_full_name $port]
      foreach delay {max min} {
        set found [port_path $port $option $delay]
        if {[llength $found] == 0} {
          lappend untimed "$name/$delay"
          continue
        }
        lappend entries [list [interface_of $name] $direction $delay {*}$found]
      }
    }
  }
  set channel [open $out/ports_$tag.tcl w]
  puts $channel "set entries [list $entries]"
  puts $channel "set untimed [list $untimed]"
  close $channel
  puts "ports      [llength $entries] checks timed, [llength $untimed] without a path (listed in ports_$tag.tcl)"
  exit
}

# ----------------------------------------------------------------------------
# Timing model in a wrapper
# ----------------------------------------------------------------------------
# The model stands alone in a wrapper with the netlist's ports. Each port is
# given the time that the netlist reading saw at it, so that the two slacks
# can be compared port by port.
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
# delay off (macro clock tree delay). The model's arcs hold the block's
# derates, so the model itself is not derated again.
set kept {}
set sdc [open $views/caliper_img_func.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_driving_cell|set_load|set_case_analysis|set_timing_derate) } $line]} {
    lappend kept $line
  }
}
close $sdc
eval [join $kept \n]
apply_point $point $views $corner
set_timing_derate -early 1.0 -cell_delay [get_lib_cells caliper_img_$corner/caliper_img]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells caliper_img_$corner/caliper_img]
puts "model: [llength $kept] lines of the hand-off SDC applied, model not derated"

source $out/ports_$tag.tcl
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "output"} {
    set_output_delay 0 -$delay -add_delay -clock $clock [get_ports $port]
  } else {
    set_input_delay $time -$delay -add_delay -clock $clock [get_ports $port]
  }
}
set offsets {}
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "output"} {
    lassign [port_path [get_ports $port] -to $delay] found model_slack required
    if {$found ne ""} {
      dict set offsets $port,$delay [expr {$required - $time}]
    }
  }
}

# A delay added for a clock that already has one keeps the larger (or, for
# min, the smaller) value, so each delay replaces the trial one, and only a
# second clock at the same port is added.
set clocks_set {}
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  if {$direction eq "output" && [dict exists $offsets $port,$delay]} {
    set add [expr {[dict exists $clocks_set $port] && $clock ni [dict get $clocks_set $port] ? "-add_delay" : ""}]
    set_output_delay [dict get $offsets $port,$delay] -$delay {*}$add -clock $clock [get_ports $port]
    dict lappend clocks_set $port $clock
  }
}

# ----------------------------------------------------------------------------
# Model against netlist
# ----------------------------------------------------------------------------
# The model may read at most 2 ps better and at most 25 ps worse than the
# netlist at any port and check.
set better_limit 2.0
set worse_limit  -25.0
set lines [list [format "%-8s %-7s %-4s %-22s %11s %9s %9s" interface dir check port netlist_ps model_ps diff_ps]]
set misses {}
set worst {}
foreach entry $entries {
  lassign $entry interface direction delay port slack time clock
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set found [port_path [get_ports $port] $option $delay]
  if {[llength $found] == 0} {
    lappend lines [format "%-8s %-7s %-4s %-22s %11.1f %9s %9s" $interface $direction $delay $port $slack none -]
    lappend misses "$port $delay: no path in the model"
    continue
  }
  set model_slack [lindex $found 1]
  set diff [expr {$model_slack - $slack}]
  lappend lines [format "%-8s %-7s %-4s %-22s %11.1f %9.1f %9.1f" $interface $direction $delay $port \
    $slack $model_slack $diff]
  if {$diff > $better_limit || $diff < $worse_limit} {
    lappend misses [format "%s %s: model %.1f ps against netlist %.1f ps (%+.1f)" $port $delay $model_slack $slack $diff]
  }
  set key "$interface $direction $delay"
  if {![dict exists $worst $key high] || $diff > [lindex [dict get $worst $key high] 0]} {
    dict set worst $key high [list $diff $port]
  }
  if {![dict exists $worst $key low] || $diff < [lindex [dict get $worst $key low] 0]} {
    dict set worst $key low [list $diff $port]
  }
}
set channel [open $out/model_ports_$tag.rpt w]
puts $channel [join $lines \n]
close $channel

puts [format "%-8s %-7s %-4s %9s %-22s %9s %-22s" interface dir check most_ps port least_ps port]
foreach key [lsort [dict keys $worst]] {
  lassign $key interface direction delay
  lassign [dict get $worst $key high] high high_port
  lassign [dict get $worst $key low] low low_port
  puts [format "%-8s %-7s %-4s %+9.1f %-22s %+9.1f %-22s" $interface $direction $delay $high $high_port $low $low_port]
}
puts "model      [llength $entries] checks compared, [llength $misses] outside +$better_limit / $worse_limit ps"
foreach miss $misses {
  puts "model bar  $miss"
}
if {[llength $entries] == 0 || [llength $misses] > 0} {
  puts "MODEL BAR FAIL ($corner)"
} else {
  puts "model bar  pass ($corner)"
}
