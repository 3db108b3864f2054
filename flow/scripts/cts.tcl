# ============================================================================
# cts.tcl : clock trees, SRAM clock gates and timing repair
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set db [ord::get_db]

read_constraints

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own that arrives well ahead
# of the flops, and it balances a clock gate as one more sink beside the
# registers. Each SRAM's gate therefore leaves the clock net here, and joins
# the nearest register leaf after the tree is built, so that the registers'
# tree is the one built without SRAM gates.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set input [$gate findITerm CLK]
    dict set sram_gates $inst [list $gate [[$input getNet] getName]]
    $input disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clusters of 16 sinks within 40 um cut the spread of flop arrivals at SS
# from 80 to 58 ps (5th to 95th percentile) against the default clusters.
# The builder's balancing loads (431 cells in run signoff-j) toggle with the
# clock and carry no sink. Leaving them out took 0.16 mW off the tree stage's
# estimate on the workload (probe cts-q3), but in run signoff-l the first
# detailed route then missed setup by 64.5 ps on the register-file read paths
# into the lanes, against 33.6 ps with them (signoff-j), and two ECO rounds
# left 58.7 ps open. They are kept.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Net at the top of a buffered subtree: the port, or a clock gate's output
proc subtree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late arrivals are the slow corner's, early ones the fast corner's
proc arrival {pin {edge arrival_max_rise}} {
  return [get_property [get_pins $pin] $edge]
}

# Scan flop clock pins of each clock
set clock_pins {clk {} s_axil_aclk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend clock_pins [clock_port [[$inst findITerm CLK] getNet]] [get_pins [$inst getName]/CLK]
  }
}

proc mean_arrival {port {edge arrival_max_rise}} {
  set total 0.0
  set pins  [dict get $::clock_pins $port]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $edge]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Tree nets below a root, each with the place of its buffer
proc tree_nets {root} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[subtree_root $net] eq $root} {
      lappend nets [list $net {*}[pin_centre $driver]]
    }
  }
  return $nets
}

# Each SRAM's gate moves beside the SRAM's clock pin, on the side that the
# pins face. Its clock input goes to whichever of the 16 nearest tree nets,
# below the net that the gate was on, brings the SRAM closest, at both
# corners, to the mean clock arrival of the registers that drive its
# inputs. Against the mean of all scan flops, the gate's 100 ps delay and the
# few taps near the south row left u_image's clock 120 ps after its
# write-data registers' at FF, and hold repair stopped 48 ps short
# (RSZ-0064). The south row has few tree nets nearby, so 16 are tried.
puts [format "mean scan flop clock arrival %.1f ps late, %.1f ps early" \
  [mean_arrival clk] [mean_arrival clk arrival_min_rise]]

# Clock pins of the registers whose outputs reach an SRAM's inputs through
# logic alone
proc input_registers {inst} {
  set found   {}
  set visited {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending $iterm
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set clock [$cell findITerm CLK]
    if {$clock ne "NULL"} {
      dict set found [$cell getName] 1
      continue
    }
    foreach next [$cell getITerms] {
      if {[$next isInputSignal]} {
        lappend pending $next
      }
    }
  }
  return [dict keys $found]
}

proc input_register_arrivals {inst} {
  set late  {}
  set early {}
  foreach name [input_registers $inst] {
    set pin [get_pins $name/CLK]
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "cts: no register drives the inputs of [$inst getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
               [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]]
}

set candidates {}
foreach entry [dict values $sram_gates] {
  set root [lindex $entry 1]
  if {![dict exists $candidates $root]} {
    dict set candidates $root [tree_nets $root]
  }
}

# The pin channels keep no row, so the gates are legalised before their taps
# are chosen, and each tap is judged with the gate where it will stand. The
# wrapper's ICGx1 drives the macro's 25 fF clock pin through the channel
# with a slew of 291 ps at SS (probe cand-c), so each gate becomes an ICGx4,
# LVT like the tree's buffers.
set sram_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
dict for {inst entry} $sram_gates {
  set gate [lindex $entry 0]
  $gate swapMaster $sram_gate_master
  lassign [pin_centre [$inst findITerm clk]] x y
  set box [$inst getBBox]
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set x [expr {[$box xMax] + [dbu 3.0]}]
  } else {
    set x [expr {[$box xMin] - [dbu 3.0] - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
fence_legalise

dict for {inst entry} $sram_gates {
  lassign $entry gate root
  set name  [$inst getName]
  set input [$gate findITerm CLK]
  lassign [pin_centre $input] x y
  lassign [input_register_arrivals $inst] target target_early registers

  # Arrivals below come from incremental estimates on top of this one.
  estimate_parasitics -placement
  set nearest {}
  foreach candidate [dict get $candidates $root] {
    lassign $candidate net net_x net_y
    lappend nearest [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
  }
  set best     ""
  set best_gap inf
  foreach candidate [lrange [lsort -real -index 0 $nearest] 0 15] {
    lassign $candidate distance net
    $input connect $net
    set gap [expr {max(abs([arrival $name/clk] - $target),
                       abs([arrival $name/clk arrival_min_rise] - $target_early))}]
    if {$gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
    $input disconnect
  }
  if {$best eq ""} {
    error "cts: no tree net of $root near $name"
  }
  $input connect $best
  lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
  set reach [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  puts [format "SRAM %-16s from %-32s arrival %6.1f / %6.1f ps against %6.1f / %6.1f ps at %d registers, gate %5.1f um from the pin" \
    $name [$best getName] [arrival $name/clk] [arrival $name/clk arrival_min_rise] $target $target_early \
    $registers $reach]
}

# ----------------------------------------------------------------------------
# lite_clk latency
# ----------------------------------------------------------------------------
# Paths between the two clocks are timed, so the smaller lite_clk tree is
# delayed at its root until its mean arrival meets that of clk.
set lite_port   [$block findBTerm s_axil_aclk]
set delay_cell  [$db findMaster BUFx4_ASAP7_75t_L]
lassign [pin_centre [lindex [[$lite_port getNet] getITerms] 0]] delay_x delay_y
set delays 0
while {[mean_arrival clk] - [mean_arrival s_axil_aclk] > 10.0 && $delays < 40} {
  set root   [$lite_port getNet]
  set loads  [$root getITerms]
  set buffer [odb::dbInst_create $block $delay_cell lite_clk_delay_$delays]
  set output [odb::dbNet_create $block lite_clk_delayed_$delays]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  $buffer setLocation $delay_x $delay_y
  $buffer setPlacementStatus PLACED
  incr delays
}
puts [format "lite_clk root delayed by %d buffers: mean arrival %.1f ps, clk %.1f ps" \
  $delays [mean_arrival s_axil_aclk] [mean_arrival clk]]

# Sinks far from their leaf buffer get one of their own.
split_far_leaves 45

write_db [file rootname $::env(STAGE_OUT)]_tree.odb

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
fence_legalise
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
fence_adopt_buffers
fence_legalise
check_placement -verbose
estimate_parasitics -placement

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage
