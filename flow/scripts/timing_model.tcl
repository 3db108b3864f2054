# ============================================================================
# timing_model.tcl : derated block timing model over slew and load
# ============================================================================
# Sourced by views.tcl once the parasitics and the functional SDC are read.
set model_dir [file join [file dirname $views] views_model]
file mkdir $model_dir
set model_script [file normalize [file join [file dirname [info script]] .. .. scripts timing_model.py]]

proc port_net {port} {
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    error "no net on port [get_full_name $port]"
  }
  return [get_nets [$net getName]]
}

# Electrical limits of a net's driver and loads, as the timer reports them
proc net_limits {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -verbose -digits 4 -net $net
  set report [sta::redirect_string_end]
  set limits {}
  foreach {key pattern} {slew {max slew\s+([0-9.]+)} capacitance {max capacitance\s+([0-9.]+)}} {
    if {[regexp $pattern $report -> value]} {
      dict set limits $key $value
    }
  }
  return $limits
}

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------
# The top brings its own drivers. The driving cell is cleared through the
# timer's own command, since set_drive leaves it in force, and every data
# input keeps the slew that the driving cell gave it.
#
# The clock ports keep the SDC's driving cell, so that the tree is timed as
# the netlist times it, with the port's net inside the driver's delay. From a
# bare slew the timer adds the net's wire delay and slows the edge into the
# tree, which put the arcs of clk late by the delay of its long port net.
# The driver's delay then sits in every clock arc, and it is taken out when
# the arcs are written, since the top's timer adds it again at the pin.
set data_inputs [all_inputs -no_clocks]
set port_slews {}
foreach port $data_inputs {
  foreach delay {min max} {
    foreach edge {rise fall} {
      lappend port_slews [list $port $delay $edge [get_property $port slew_${delay}_$edge]]
    }
  }
}
foreach port $data_inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
foreach entry $port_slews {
  lassign $entry port delay edge slew
  set_input_transition -$delay -$edge $slew $port
}

# ----------------------------------------------------------------------------
# Setup and hold over the input slew
# ----------------------------------------------------------------------------
# Each data input is timed at the slew of the SDC's driving cell and at the
# standard cells' slew index up to the max_transition of the cells that it
# drives. The worst setup and hold slack from each port and edge is noted at
# every slew, and the model's setup and hold arcs are later moved by the
# change in slack from the driving cell's slew.
set limit_channel [open $model_dir/limits_$corner.tsv w]
set slew_limit ""
foreach port $data_inputs {
  set limits [net_limits [port_net $port]]
  if {![dict exists $limits slew]} {
    continue
  }
  set limit [format %g [dict get $limits slew]]
  puts $limit_channel "[get_full_name $port] input $limit -"
  if {$slew_limit eq "" || $limit < $slew_limit} {
    set slew_limit $limit
  }
}
if {$slew_limit eq ""} {
  error "no max_transition on the loads of any data input"
}
set slew_points {}
foreach slew {5 10 20 40 80 160} {
  if {$slew < $slew_limit} {
    lappend slew_points $slew
  }
}
lappend slew_points $slew_limit

# A pin's slack and slew are brought up to date only as far as its own level,
# so the timing is updated in full before they are read.
proc input_slacks {channel checks point} {
  sta::find_timing
  foreach check $checks {
    lassign $check port delay edge
    puts $channel [format "%s %s %s %s %.4f %.4f" [get_full_name $port] $delay $edge $point \
      [get_property $port slew_${delay}_$edge] [get_property $port slack_${delay}_$edge]]
  }
}

# Unused inputs and inputs held by case analysis start no path, but their
# slack reads as a number, so the checks with a path are found first.
set input_checks {}
foreach port $data_inputs {
  foreach delay {max min} {
    foreach edge {rise fall} {
      if {[llength [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]] > 0} {
        lappend input_checks [list $port $delay $edge]
      }
    }
  }
}

set channel [open $model_dir/inputs_$corner.tsv w]
input_slacks $channel $input_checks sdc
foreach slew $slew_points {
  set_input_transition $slew $data_inputs
  input_slacks $channel $input_checks table
}
close $channel
foreach entry $port_slews {
  lassign $entry port delay edge slew
  set_input_transition -$delay -$edge $slew $port
}
puts "inputs    [llength $input_checks] checks from [llength $data_inputs] data inputs timed at the driving cell's slew and at $slew_points ps"

# ----------------------------------------------------------------------------
# Arrivals at the outputs over the load
# ----------------------------------------------------------------------------
# The model's clock-to-output arcs carry the latest arrival only, which would
# pass a hold miss at the top, and their load axis follows the output driver
# alone, without the wire to the port. The latest and earliest arrivals and
# the slew at each output are measured here with the derates, from 1 fF up
# to the output's limit, and the model's arcs are set to them below. The
# limit is the driver's max_capacitance less the wire of the port's net, or
# the load at which the slew at the port reaches max_transition, whichever
# is smaller.
set output_loads {}
set sdc_channel [open $views/caliper_img_func.sdc]
foreach line [split [read $sdc_channel] \n] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load name]} {
    dict set output_loads $name $load
  } elseif {[string match set_load* $line]} {
    error "load not understood: $line"
  }
}
close $sdc_channel

# The reduced parasitics of a net keep the load that was in force when they
# were made, so the output nets are read again after every change of load,
# from a SPEF that holds them alone. The whole SPEF takes 23 s to read.
set output_spef $model_dir/outputs_$corner.spef
exec python3 $model_script spef $spef $output_spef >@ stdout

proc set_output_loads {loads spef} {
  foreach port [all_outputs] {
    set_load -pin_load [dict get $loads [get_full_name $port]] $port
  }
  read_spef $spef
  sta::find_timing
}

proc output_slews {} {
  set slews {}
  foreach port [all_outputs] {
    dict set slews [get_full_name $port] \
      [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  }
  return $slews
}

proc output_arrivals {channel loads point} {
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set times {}
        foreach delay {max min} {
          set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
          if {$path eq ""} break
          lappend times [get_property [lindex [get_property $path points] end] arrival]
        }
        if {[llength $times] == 2} {
          puts $channel [format "%s %s %s %s %.4f %.4f %.4f %.4f %.4f" $name $clock_port $edge $point \
            [dict get $loads $name] {*}$times [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]]
        }
      }
    }
  }
}

# Limits of each output's driver. Untimed outputs, the scan outputs held low
# in the functional mode, keep their SDC load.
set cap_limits {}
set slew_limits {}
set wires {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[llength [find_timing_paths -to $port -group_path_count 1]] == 0} {
    continue
  }
  set net [port_net $port]
  set limits [net_limits $net]
  if {![dict exists $limits slew] || ![dict exists $limits capacitance]} {
    error "no max_transition or max_capacitance on the driver of $name"
  }
  set wire [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e15}]
  dict set wires $name $wire
  dict set cap_limits $name [expr {[dict get $limits capacitance] - $wire}]
  dict set slew_limits $name [dict get $limits slew]
}

# Arrivals at 1 fF, at the SDC's loads and at the load index of the output
# driver's tables (BUFx2_ASAP7_75t_L) less the wire of the port's net, so
# that the model's tables bend where the driver's do. The arrivals still
# bend a little between two of the driver's points (0.7 ps at 20 fF at SS),
# so a point is added halfway between each pair on a log scale.
set load_index {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set load_points $load_index
foreach low [lrange $load_index 0 end-1] high [lrange $load_index 1 end] {
  lappend load_points [expr {sqrt($low * $high)}]
}
set load_lists {}
foreach name [dict keys $cap_limits] {
  set wire [dict get $wires $name]
  dict set load_lists $name [concat {1 5 10} [lmap load $load_points {expr {$load - $wire}}]]
}
set channel [open $model_dir/arrivals_$corner.tsv w]
set swept {}
for {set run 0} {$run < [llength $load_points] + 3} {incr run} {
  set loads $output_loads
  dict for {name list} $load_lists {
    dict set loads $name [expr {min([lindex $list $run], [dict get $cap_limits $name])}]
  }
  set_output_loads $loads $output_spef
  output_arrivals $channel $loads table
  set slews [output_slews]
  foreach name [dict keys $cap_limits] {
    dict lappend swept $name [list [dict get $loads $name] [dict get $slews $name]]
  }
}

# Load at which the slew reaches its limit, by secant steps kept inside the
# swept points around it
proc secant_load {first second bracket target} {
  lassign $first load_first slew_first
  lassign $second load_second slew_second
  lassign $bracket load_low load_high
  set load [expr {$load_first + ($target - $slew_first) * ($load_second - $load_first) / ($slew_second - $slew_first)}]
  if {$load <= $load_low || $load >= $load_high} {
    set load [expr {($load_low + $load_high) / 2.0}]
  }
  return $load
}

set load_limits $output_loads
set search {}
foreach name [dict keys $cap_limits] {
  set limit [dict get $slew_limits $name]
  set below [list 0 0]
  set above ""
  foreach point [lsort -real -index 0 [dict get $swept $name]] {
    if {[lindex $point 1] < $limit} {
      set below $point
    } elseif {$above eq ""} {
      set above $point
    }
  }
  if {$above eq ""} {
    dict set load_limits $name [dict get $cap_limits $name]
    continue
  }
  dict set search $name [list $below $above $below $above]
}
set slew_limited [dict size $search]
for {set step 0} {[dict size $search] > 0} {incr step} {
  if {$step == 10} {
    error "slew limit not found for [dict keys $search]"
  }
  set loads $load_limits
  dict for {name state} $search {
    lassign $state low high first second
    set target [expr {[dict get $slew_limits $name] - 0.25}]
    dict set loads $name [secant_load $first $second [list [lindex $low 0] [lindex $high 0]] $target]
  }
  set_output_loads $loads $output_spef
  set slews [output_slews]
  dict for {name state} $search {
    lassign $state low high first second
    set point [list [dict get $loads $name] [dict get $slews $name]]
    set limit [dict get $slew_limits $name]
    if {[lindex $point 1] <= $limit && [lindex $point 1] > $limit - 0.5} {
      dict set load_limits $name [lindex $point 0]
      set search [dict remove $search $name]
      continue
    }
    if {[lindex $point 1] > $limit} {
      set high $point
    } else {
      set low $point
    }
    dict set search $name [list $low $high $second $point]
  }
}
puts "outputs   $slew_limited outputs limited by max_transition (found in $step steps),\
  [expr {[dict size $cap_limits] - $slew_limited}] by max_capacitance"

# Arrivals at the limits
set_output_loads $load_limits $output_spef
output_arrivals $channel $load_limits limit
close $channel
foreach name [dict keys $cap_limits] {
  puts $limit_channel [format "%s output %s %.4f" $name [dict get $slew_limits $name] [dict get $load_limits $name]]
}
close $limit_channel

set_output_loads $output_loads $output_spef
set range [lsort -real [lmap name [dict keys $cap_limits] {dict get $load_limits $name}]]
puts [format "outputs   %d outputs timed at 1, 5 and 10 fF, at %d loads from %s to %s fF less their wire and at their limits of %.2f to %.2f fF" \
  [dict size $cap_limits] [llength $load_points] [lindex $load_index 0] [lindex $load_index end] [lindex $range 0] [lindex $range end]]

# ----------------------------------------------------------------------------
# Derated delays
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so the delays are written
# out at no external load, scaled by those derates and read back as
# annotations. The model's setup and hold arcs then hold late data against an
# early clock and early data against a late clock. The reduced parasitics
# keep the loads that were in force when the SPEF was read, so it is read
# again.
set_load 0 [concat [all_inputs] [all_outputs]]
read_spef $spef
write_sdf -digits 4 -no_timestamp $model_dir/caliper_img_$corner.sdf
exec python3 $model_script sdf $views/caliper_img_func.sdc $model_dir/caliper_img_$corner.sdf \
  $model_dir/caliper_img_${corner}_derated.sdf >@ stdout

# The timer's SDF writer gives compound conditions that its reader does not
# match (warning 191, some 85,000 of them). The plain delay of the same pins,
# widened above to their fastest and slowest condition, is annotated instead,
# and every arc must come out annotated.
suppress_msg 191
read_sdf $model_dir/caliper_img_${corner}_derated.sdf
unsuppress_msg 191
sta::redirect_string_begin
report_annotated_delay
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^\s+(\d+)\s+(\d+)\s+0\s*$} [lindex [split [string trim $annotation] \n] end]]} {
  error "derated delays not annotated on every arc"
}
write_timing_model -library_name caliper_img_$corner $model_dir/caliper_img_${corner}_late.lib

# ----------------------------------------------------------------------------
# Drivers of the clock ports
# ----------------------------------------------------------------------------
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set driver_channel [open $model_dir/drivers_$corner.tsv w]
set sdc_channel [open $views/caliper_img_func.sdc]
foreach line [split [read $sdc_channel] \n] {
  if {![string match set_driving_cell* $line]} {
    continue
  }
  if {![regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise ([0-9.]+) -input_transition_fall ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} \
          $line -> cell pin rise fall names]} {
    error "driving cell not understood: $line"
  }
  foreach name $names {
    if {$name ni $clock_ports} {
      continue
    }
    set lib_cells [get_lib_cells */$cell]
    if {[llength $lib_cells] != 1} {
      error "driving cell $cell of $name found [llength $lib_cells] times"
    }
    set library [get_property [get_property [lindex $lib_cells 0] library] filename]
    puts $driver_channel "$name $cell $pin $rise $fall $library"
  }
}
close $sdc_channel
close $driver_channel

# ----------------------------------------------------------------------------
# Arcs over slew and load
# ----------------------------------------------------------------------------
exec python3 $model_script lib $model_dir/caliper_img_${corner}_late.lib $model_dir/arrivals_$corner.tsv \
  $model_dir/inputs_$corner.tsv $model_dir/limits_$corner.tsv $model_dir/drivers_$corner.tsv \
  $views/caliper_img_func.sdc $views/caliper_img_$corner.lib >@ stdout
