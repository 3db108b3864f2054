# ============================================================================
# place.tcl : global placement and pin assignment
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Target density
# ----------------------------------------------------------------------------
# The target density binds inside the register-file fence too, where the
# flip-flops fill about 41% of the box, so it stays above that. At 0.70,
# with placement stopped at 0.25 overflow, 144 bins of 5.4 um were above
# 0.7 and 33 above 0.9 after global routing (cells over row area), while the
# rows as a whole were 43% full; detailed routing then kept 14,000
# violations, most of them on M2. 0.55 spreads the logic over the free rows.
set die         [$block getDieArea]
set width       [microns [$die dx]]
set height      [microns [$die dy]]
set core_area   [expr {0.75 * $width * $height}]
set macro_area  0.0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_share [expr {$cell_area / ($core_area - $macro_area)}]
set density    0.55
puts [format "cells fill %.1f%% of the free core, target density %.2f" [expr {100 * $free_share}] $density]

# ----------------------------------------------------------------------------
# Notch blockages
# ----------------------------------------------------------------------------
# The global placer adds every placement blockage of the core to the fixed
# area of each fence, which leaves the register-file fence with a negative
# capacity (GPL-0302) and diverges. The notch blockages are therefore let go
# to 100% density while the placer runs. The notch has no rows, so the placer
# still keeps every cell out of it, and the blockages are hard again after.
set notch_blockages [$block getBlockages]
foreach blockage $notch_blockages {
  $blockage setMaxDensity 100
}

# ----------------------------------------------------------------------------
# Placement without pins
# ----------------------------------------------------------------------------
# The top level diverged once the overflow fell under about 0.2 (GPL-0307,
# with the HPWL rising twentyfold), and coarser bins break the small fence.
# Placement therefore stops at 0.25 overflow and legalisation takes the rest.
set overflow 0.25
global_placement -skip_io -density $density -overflow $overflow

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West edge below the table: streams in, AXI4-Lite, clocks, resets and scan.
# South edge under the southwest quarter: the image stream.
set table [$block findInst u_table.u_ram]
set west_top   [expr {[microns [[$table getBBox] yMin]] - 4.0}]
set south_end  [expr {$width / 2 - 4.0}]
set west_pins  {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match m_axis_* [$bterm getName]]} {
    lappend south_pins [$bterm getName]
  } else {
    lappend west_pins [$bterm getName]
  }
}

# M5 strap spans of the core grid at the south edge, widened by a track so
# that no pin lands on or beside a strap.
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "M5" || [$sbox yMin] > [dbu 1.0]} continue
      lappend strap_spans [list [expr {[microns [$sbox xMin]] - 0.048}] [expr {[microns [$sbox xMax]] + 0.048}]]
    }
  }
}
puts "[llength $strap_spans] M5 straps reach the south edge"

proc on_strap {along half_width} {
  foreach span $::strap_spans {
    lassign $span low high
    if {$along + $half_width > $low && $along - $half_width < $high} {
      return 1
    }
  }
  return 0
}

# The pin placer stops with a vector range error on this outline, so pins go
# on evenly spaced tracks in name order (M4 on the west edge, M5 on the
# south, stepped along the edge off the M5 straps).
proc spread_pins {names layer pitch offset edge start end} {
  set names [lsort -dictionary $names]
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      while {[on_strap $along 0.016]} {
        set along [expr {$along + $pitch}]
      }
      place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.032 0.192} -force_to_die_boundary
    }
    incr index
  }
}

# The image stream's pins stand in one span centred on the cells that the
# placement without pins put on their nets. Spread over the whole quarter,
# as in run signoff-c, m_axis_tdata[3] lay 142 um west of its output
# register's inverter, and its buffer input slewed 0.368 ns at SS.
set sum_x 0.0
set count 0
foreach name $south_pins {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set sum_x [expr {$sum_x + [microns [lindex [$iterm getAvgXY] 1]]}]
    incr count
  }
}
set south_span  [expr {0.6 * [llength $south_pins]}]
set south_start [expr {$sum_x / $count - $south_span / 2}]
set south_start [expr {max(4.0, min($south_start, $south_end - $south_span))}]
puts [format "image stream pins from %.1f to %.1f um" $south_start [expr {$south_start + $south_span}]]

spread_pins $west_pins  M4 0.048 0.012 west 4.0 $west_top
spread_pins $south_pins M5 0.048 0.012 south $south_start [expr {$south_start + $south_span}]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $density -overflow $overflow

foreach blockage $notch_blockages {
  $blockage setMaxDensity 0
}

save_stage
