# ============================================================================
# clock_eco.tcl : clock slew ECO on the routed block
# ============================================================================
# One corner, TT (CORNERS=TT), at which sign-off holds every register clock
# pin to 60 ps of slew. The tree stage times clock wires with the RC of M5,
# while a leaf's sinks can lie 20 to 30 um from their buffer behind several
# kOhm of routed wire, so a few register clock pins can read over the limit
# only once the block is routed and extracted.
#
# Each register clock pin over clock_eco_limit on the extraction of the
# routed block gets a leaf buffer of its own: the slow sinks of a net are
# grouped within clock_eco_reach of the slowest left, and each group hangs
# on a BUFx8 at its centre, driven by the old net. Only the new buffers
# move in legalisation; only the old and new nets lose their wires, and are
# routed again incrementally. The block is then extracted again, and the
# stage stops if a register clock pin still breaks the limit.
#
# The limit lies 10 ps under sign-off's, so that the reroute of a touched
# net does not bring one of its remaining sinks over. A leaf buffer delays
# the clock of its registers by about the buffer's own delay (some 20 to
# 25 ps), which moves their setup and hold; the next stage,
# clock_eco_rounds.tcl, repairs the timing that this moves.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set ::clock_tree_built 1
read_constraints

set out     [file dirname $::env(STAGE_OUT)]
set reports [file join $out reports]
file mkdir $reports

set clock_eco_limit 50.0
set clock_eco_signoff 60.0
set clock_eco_reach 20.0
set clock_eco_master BUFx8_ASAP7_75t_L

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Parasitics and slews
# ----------------------------------------------------------------------------
# Extraction runs in a session of its own (see spef.tcl).
set scripts [file dirname [info script]]
proc clock_eco_parasitics {odb spef} {
  exec env STAGE_IN=$odb SPEF=$spef THREADS=$::env(THREADS) \
    openroad -no_init -threads $::env(THREADS) -exit [file join $::scripts spef.tcl] \
    >@ stdout 2>@ stderr
  read_spef $spef
}

# Register clock pins: the CLK pin of every flip-flop. Clock gates, the tree's
# buffers and the SRAMs are not registers, and sign-off's count of 6,508
# register clock pins leaves them out as well.
proc register_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(ICG|BUF|INV)} [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
  }
  return $pins
}

proc iterm_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock ECO: no timing pin $name"
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Register clock pins over a limit, as {slew iterm} from the slowest down.
proc slow_clock_pins {limit} {
  set slow {}
  set count 0
  foreach iterm [register_clock_pins] {
    incr count
    set slew [iterm_slew $iterm]
    if {$slew > $limit} {
      lappend slow [list $slew $iterm]
    }
  }
  set slow [lsort -real -decreasing -index 0 $slow]
  puts [format "clock ECO: %d of %d register clock pins over %.1f ps" [llength $slow] $count $limit]
  foreach entry $slow {
    lassign $entry slew iterm
    puts [format "  %6.1f ps  %s/CLK on %s" $slew [[$iterm getInst] getName] [[$iterm getNet] getName]]
  }
  return $slow
}

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------
clock_eco_parasitics $::env(STAGE_IN) [file join $out 10_routed_clock_before.spef]
set slow [slow_clock_pins $clock_eco_limit]
slow_clock_pins $clock_eco_signoff

# Slow sinks by net
set by_net {}
foreach entry $slow {
  lassign $entry slew iterm
  dict lappend by_net [[$iterm getNet] getName] $iterm
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] 1
}

remove_fillers
global_route -start_incremental

set master [[ord::get_db] findMaster $clock_eco_master]
set reach  [dbu $clock_eco_reach]
set touched {}
set added {}
dict for {name sinks} $by_net {
  set net [$block findNet $name]
  dict set touched $name $net
  # Groups grow from the slowest sink left (the list is in that order).
  set group 0
  while {[llength $sinks] > 0} {
    lassign [[lindex $sinks 0] getAvgXY] found seed_x seed_y
    set members {}
    set rest {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sinks $rest
    set base "${name}_slew$group"
    while {[$block findNet $base] ne "NULL" || [$block findInst ${base}_buffer] ne "NULL"} {
      incr group
      set base "${name}_slew$group"
    }
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set output [odb::dbNet_create $block $base]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set x [expr {$sum_x / $count - [$master getWidth] / 2}]
    set y [expr {$sum_y / $count - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched $base $output
    lappend added $buffer
    puts [format "clock ECO: %s drives %d sinks of %s from (%.1f, %.1f) um" \
      [$buffer getName] $count $name [microns $x] [microns $y]]
    incr group
  }
}
puts [format "clock ECO: %d leaf buffers on %d nets" [llength $added] [dict size $by_net]]
global_connect

# Only the new buffers move: every other placed cell is locked for the
# legalisation and set PLACED again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_legalise
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $added {
  lassign [$buffer getLocation] x y
  puts [format "clock ECO: %s legalised at (%.1f, %.1f) um" [$buffer getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "clock ECO: %d nets rerouted" [dict size $touched]]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/clock_eco_congestion.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc [file join $reports clock_eco_drc.rpt] -verbose 1
  check_antennas -report_file $reports/clock_eco_antenna.rpt
}

# ----------------------------------------------------------------------------
# Fill, as in eco_route.tcl
# ----------------------------------------------------------------------------
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

save_stage

# ----------------------------------------------------------------------------
# Check on the saved block
# ----------------------------------------------------------------------------
clock_eco_parasitics $::env(STAGE_OUT) [file join $out 10_routed_clock.spef]
slow_clock_pins $clock_eco_limit
set over [slow_clock_pins $clock_eco_signoff]
if {[llength $over] > 0} {
  file delete $::env(STAGE_OUT)
  error [format "clock ECO: %d register clock pins still over %.1f ps at TT; %s removed" \
    [llength $over] $clock_eco_signoff $::env(STAGE_OUT)]
}
