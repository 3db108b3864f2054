# ============================================================================
# floorplan.tcl : L-shaped outline, macros, taps, fence and pins
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]

# Scan swaps every DFFHQN for the SDFH of the same drive, so the floorplan
# is sized with the scan flip-flop already in place.
proc scan_master {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return $master
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [scan_master $master]]}]
    incr cell_count
  }
}
puts [format "cells          %8d" $cell_count]
puts [format "cell area      %10.1f um2 (scan flip-flops counted)" $cell_area]
puts [format "macro area     %10.1f um2" $macro_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The bounding box is 1.6 W by 1 H and the northeast quarter is cut away, so
# the core is 0.75 W H. The outline was sized for 50% utilisation at RTL
# freeze and is read from its frozen file. A design that has moved far from
# that utilisation stops here rather than being placed in a stale outline.
set utilisation_min 0.48
set utilisation_max 0.52
set outline_file [file join [file dirname [info script]] .. outline.tcl]
if {![file exists $outline_file]} {
  error "no frozen outline at [file normalize $outline_file]"
}
source $outline_file
puts "outline        frozen in [file normalize $outline_file]"
set width  $outline_width
set height $outline_height
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set core_area [expr {0.75 * $width * $height}]
puts [format "outline        W %.2f um, H %.2f um, south arm %.2f um" $width $height $half_y]
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core area      %10.1f um2, utilisation %.3f" $core_area $utilisation]
if {$utilisation < $utilisation_min || $utilisation > $utilisation_max} {
  error [format "starting utilisation %.3f is outside %.2f to %.2f" $utilisation $utilisation_min $utilisation_max]
}

# Core inside the outline
# A rail on the outline has no via to the straps, or no rail at all. Run
# signoff-a found the bottom row's VSS rail and its 1,002 cells cut off from
# the grid, and the row under the notch had no VSS rail east of the notch
# corner. The core is therefore the L inset by one row along the die's bottom
# and top edges and along the notch's lower edge, so that no row lies on the
# outline. The core and its rows then agree, which the detailed placer's
# checks need, since they count rows from the core's lower edge.
set row_height 0.27
set outline [list 0 0  $width 0  $width $half_y  $half_x $half_y  $half_x $height  0 $height]
set core [list 0 $row_height  $width $row_height  $width [expr {$half_y - $row_height}] \
  $half_x [expr {$half_y - $row_height}]  $half_x [expr {$height - $row_height}] \
  0 [expr {$height - $row_height}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_area [expr {0.75 * $width * $height - 2 * $row_height * $width}]
set row_low  {}
set row_high {}
foreach row [$block getRows] {
  lappend row_low  [[$row getBBox] yMin]
  lappend row_high [[$row getBBox] yMax]
}
set core_box [$block getCoreArea]
puts [format "rows           %d from %.2f to %.2f um, core %.2f to %.2f um, %.1f um2" \
  [llength $row_low] [microns [tcl::mathfunc::min {*}$row_low]] [microns [tcl::mathfunc::max {*}$row_high]] \
  [microns [$core_box yMin]] [microns [$core_box yMax]] $core_area]
if {[tcl::mathfunc::min {*}$row_low] != [$core_box yMin] || [tcl::mathfunc::max {*}$row_high] != [$core_box yMax]} {
  error "rows and core disagree"
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
set notch [list $half_x $half_y $width $height]
odb::dbBlockage_create $block {*}[lmap value $notch {dbu $value}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}[lmap value $notch {dbu $value}]
}

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro lies on the row grid and the M4 track grid (2.16 um in y) and
# on the site grid in x. Pins face east in MY and west in R0.
set grid        2.16
set site_width  0.054
set ram_width   16.72
set ram_height  84.0
set table_width  8.36
set table_height 42.0
set halo        2.0

proc find_macro {name} {
  foreach inst [$::block getInsts] {
    if {[$inst getName] eq "$name.u_ram" && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "macro $name not found"
}

proc place_ram {name x y orient} {
  set x [expr {$::site_width * floor($x / $::site_width + 1e-6)}]
  set y [expr {$::grid * floor($y / $::grid + 1e-6)}]
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "  %-10s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# North row in the northwest quarter: the table at the west edge, then two
# facing pairs of grids with a pin channel each. The pairs meet back to back
# and the last grid ends at the notch.
# The rows end one row inside the die's top and bottom edges, so each row of
# macros stands on the first grid line inside the core.
set core_top    [expr {$height - $row_height}]
set north_y     [expr {$core_top - $ram_height}]
set south_y     [expr {$grid * ceil($row_height / $grid)}]
set table_space 18.0
set back_gap    1.08
set free_x [expr {$half_x - $table_width - $table_space - 4 * $ram_width - $back_gap}]
set grid_channel [expr {$site_width * floor($free_x / 2 / $site_width)}]
if {$grid_channel < 18.0} {
  error "grid pin channels of $grid_channel um are too narrow"
}
puts "north row, grid pin channels $grid_channel um"
set x [expr {$table_width + $table_space}]
place_ram u_table 0 [expr {$core_top - $table_height}] MY
place_ram u_grid0 $x $north_y MY
set x [expr {$x + $ram_width + $grid_channel}]
place_ram u_grid1 $x $north_y R0
set x [expr {$x + $ram_width + $back_gap}]
place_ram u_grid2 $x $north_y MY
set x [expr {$half_x - $ram_width}]
place_ram u_grid3 $x $north_y R0

# South row: five upright macros with their pins to the west, the last one
# at the east edge. A south arm under 88 um cannot hold them, and a 7 nm SRAM
# cannot be turned, so the row then moves into the west half.
set south_names {u_screen1 u_screen2 u_screen3 u_sum u_image}
if {$half_y >= 88.0} {
  puts "south row in the southeast arm"
  set row_end $width
  set row_start $half_x
} else {
  puts "south row in the west half (south arm of $half_y um)"
  set row_end $half_x
  set row_start 0.0
}
set south_channel [expr {$site_width * floor(($row_end - $row_start - 5 * $ram_width) / 5 / $site_width)}]
puts "south row, pin channels $south_channel um"
set x [expr {$row_end - $ram_width}]
foreach name [lreverse $south_names] {
  place_ram $name $x $south_y R0
  set x [expr {$x - $ram_width - $south_channel}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Row pieces under 14 um beside a macro would be left without a tap, so
# they are removed.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# ----------------------------------------------------------------------------
# Register-file fence
# ----------------------------------------------------------------------------
# The fence is sized for 30% density of its members. At 65% of the
# flip-flops alone (a 25.92 um box) the read and write logic, kept outside
# the exclusive fence, piled up along its edges at 0.9 to 0.97 local density,
# which the router could not clear. The members are the flip-flops and the
# single-load logic ahead of their D pins (the write multiplexers, two
# levels), so that this logic stands inside the fence beside its flip-flop
# rather than along the fence edges (run route-e; probe place-i). At 45% of
# the members (38.88 um) the placer drew them against the fence edges, 12
# bins of 5.4 um there were over 0.85 cell density, and detailed routing
# counted 27,480 violations after its second iteration, most along the
# edges (run route-f). At 30% (47.52 um, probe place-k) no bin over the
# fence and 10 um round it is over 0.70.
set fence_density 0.30
set fence_flops {}
set fence_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_regfile* [$inst getName]] && [string match DFF* [$master getName]]} {
    lappend fence_flops $inst
    set fence_area [expr {$fence_area + [master_area [scan_master $master]]}]
  }
}
set fence_flop_count [llength $fence_flops]
set fence_flop_area  $fence_area

# A cell joins when it is a plain logic cell and every load of each of its
# outputs is already a member.
proc fence_cone_driver {iterm members} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} break
    set driver NULL
  }
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $members $inst]} {
    return NULL
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {$load eq $out} continue
      if {![dict exists $members [$load getInst]]} { return NULL }
    }
    if {[llength [[$out getNet] getBTerms]] > 0} { return NULL }
  }
  return $inst
}

set fence_members {}
foreach inst $fence_flops { dict set fence_members $inst 1 }
set frontier {}
foreach inst $fence_flops { lappend frontier [$inst findITerm D] }
set fence_cone {}
for {set level 1} {$level <= 2} {incr level} {
  set next {}
  foreach iterm $frontier {
    set inst [fence_cone_driver $iterm $fence_members]
    if {$inst eq "NULL"} continue
    dict set fence_members $inst 1
    lappend fence_cone $inst
    set fence_area [expr {$fence_area + [master_area [$inst getMaster]]}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend next $input }
    }
  }
  set frontier $next
}
puts [format "fence cone     %d cells, %.1f um2, ahead of %d flip-flops (%.1f um2)" \
  [llength $fence_cone] [expr {$fence_area - $fence_flop_area}] $fence_flop_count $fence_flop_area]

set fence_side [expr {sqrt($fence_area / $fence_density)}]
set fence_side [expr {$grid * ceil($fence_side / $grid)}]
set fence_limit [expr {0.12 * $core_area}]
if {$fence_side * $fence_side > $fence_limit} {
  set fence_side [expr {$grid * floor(sqrt($fence_limit) / $grid)}]
}
set centre_x [expr {$grid * round($half_x / 2 / $grid)}]
set centre_y [expr {$grid * round($half_y / 2 / $grid)}]
set fence [list \
  [expr {$centre_x - $fence_side / 2}] [expr {$centre_y - $fence_side / 2}] \
  [expr {$centre_x + $fence_side / 2}] [expr {$centre_y + $fence_side / 2}]]
puts [format "fence          %d cells, %.1f um2, box %.2f um square, %.1f%% of the core, density %.2f" \
  [expr {[llength $fence_flops] + [llength $fence_cone]}] $fence_area $fence_side \
  [expr {100 * $fence_side * $fence_side / $core_area}] \
  [expr {$fence_area / $fence_side / $fence_side}]]

set region [odb::dbRegion_create $block regfile_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence {dbu $value}]
set group [odb::dbGroup_create $region regfile_fence]
foreach inst [concat $fence_flops $fence_cone] {
  $group addInst $inst
}

save_stage
