# ============================================================================
# eco.tcl : timing ECO on the routed block, on extracted parasitics
# ============================================================================
# Sourced by detail_route.tcl after the first detailed routing, with $out
# and $reports set there.

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed block is extracted from the database just written, in a
# session of its own (spef.tcl), since extraction here would rewrite the
# wires that the router holds.
set spef [file join $out 10_routed.spef]
exec env STAGE_IN=[file rootname $::env(STAGE_OUT)]_first.odb SPEF=$spef THREADS=$::env(THREADS) \
  openroad -no_init -threads $::env(THREADS) -exit [file join [file dirname [info script]] spef.tcl] \
  >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells before the change, so that only new and resized cells move in
# legalisation.
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The pins of each signal net, to find nets that gained or lost a pin
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]

# Nets that repair rebuilds are estimated from their new global routes. The
# margins cover the extraction of those nets, which this round does not
# repeat.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 8 -skip_buffer_removal

# Unchanged movable cells are locked for the legalisation and set PLACED
# again after it. Only the cells locked here are released: the taps are
# LOCKED from the floorplan on, and releasing every LOCKED cell left all
# 4,396 of them PLACED in run signoff-f, which the floorplan check read as
# non-members standing in the fence.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
fence_adopt_buffers
fence_legalise
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_report "after repair"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# The router keeps the wires of every net that still has them and routes
# only the rest in its first passes. Every net on a new, resized or moved
# cell, and every net that gained or lost a pin (a removed buffer), loses
# its wires, since the incremental global router passes over a net whose
# pins stay in their gcells, and the old wires would miss the new pin.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO: %d new or changed cells, %d nets rerouted" [llength $changed] [dict size $nets]]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the round did not touch, since its old wires block the pin's
# access. The router's messages go to a file as well; on that error, every
# net of the named instance loses its wires and the route runs again, up to
# three times.
proc eco_detailed_route {reports} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log [file join $reports eco_route_$attempt.log]
    set command [list detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text]
    if {[llength $pins] == 0} {
      error "eco_detailed_route: the detailed router stopped ($message) without a pin to free"
    }
    foreach {match name} $pins {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco_detailed_route: no instance $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts "ECO: wires of [$net getName] destroyed for the access of $name"
      }
    }
  }
  error "eco_detailed_route: the detailed router still stopped after three attempts"
}
eco_detailed_route $reports
check_antennas -report_file $reports/eco_antenna.rpt
