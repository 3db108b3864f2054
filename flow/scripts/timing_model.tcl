# ============================================================================
# timing_model.tcl : block timing model with derates in its arcs
# ============================================================================
# Sourced by views.tcl once the parasitics and the functional SDC are read.
set model_dir [file join [file dirname $views] views_model]
file mkdir $model_dir
set model_script [file normalize [file join [file dirname [info script]] .. .. scripts timing_model.py]]

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------
# The top brings its own drivers. The driving cell is cleared through the
# timer's own command, since set_drive leaves it in force, and every input
# keeps the slew that the driving cell gave it.
set port_slews {}
foreach port [all_inputs] {
  foreach delay {min max} {
    foreach edge {rise fall} {
      lappend port_slews [list $port $delay $edge [get_property $port slew_${delay}_$edge]]
    }
  }
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
foreach entry $port_slews {
  lassign $entry port delay edge slew
  set_input_transition -$delay -$edge $slew $port
}

# ----------------------------------------------------------------------------
# Arrivals at the outputs
# ----------------------------------------------------------------------------
# The model's clock-to-output arcs carry the latest arrival only, which would
# pass a hold miss at the top, and their load axis follows the output driver
# alone, without the wire to the port. The latest and earliest arrivals at
# each output are measured here, at its load in the SDC and with the derates,
# and the model's arcs are set to them below.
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

set channel [open $model_dir/arrivals_$corner.tsv w]
foreach clock [all_clocks] {
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set times {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} break
        lappend times [get_property [lindex [get_property $path points] end] arrival]
      }
      if {[llength $times] == 2} {
        set name [get_full_name $port]
        puts $channel "$name $clock_port $edge [dict get $output_loads $name] [join $times { }]"
      }
    }
  }
}
close $channel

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

# The timer's SDF writer gives conditions that its reader does not match
# (warning 191, some 85,000 of them). The plain delay of the same pins is
# annotated instead, and every arc must come out annotated.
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
# Clock-to-output arcs at the measured arrivals
# ----------------------------------------------------------------------------
exec python3 $model_script lib $model_dir/caliper_img_${corner}_late.lib $model_dir/arrivals_$corner.tsv \
  $views/caliper_img_$corner.lib >@ stdout
