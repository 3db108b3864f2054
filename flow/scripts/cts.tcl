# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set db [ord::get_db]

read_constraints

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own that arrives well ahead
# of the flops. The SRAM clock pins leave the net here and join the nearest
# register leaf after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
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
# SRAM clock pins on the register tree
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

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Scan flop clock pins of each clock
set clock_pins {clk {} s_axil_aclk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend clock_pins [clock_port [[$inst findITerm CLK] getNet]] [get_pins [$inst getName]/CLK]
  }
}

proc mean_arrival {port} {
  set total 0.0
  set pins  [dict get $::clock_pins $port]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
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

# Each SRAM gets a buffer beside its clock pin. Its input goes to whichever
# of the nearest tree nets, below the net that the SRAM was on, brings the
# SRAM closest to the mean arrival at the scan flops.
set target [mean_arrival clk]
puts [format "mean scan flop clock arrival %.1f ps" $target]

set candidates {}
foreach root [lsort -unique [dict values $sram_pins]] {
  dict set candidates $root [tree_nets $root]
}

set sram_buffer [$db findMaster BUFx4_ASAP7_75t_L]
dict for {pin root} $sram_pins {
  set name   [[$pin getInst] getName]
  lassign [pin_centre $pin] x y
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {$x - [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED

  # Arrivals below come from incremental estimates on top of this one.
  estimate_parasitics -placement
  set nearest {}
  foreach entry [dict get $candidates $root] {
    lassign $entry net net_x net_y
    lappend nearest [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
  }
  set best     ""
  set best_gap inf
  foreach entry [lrange [lsort -real -index 0 $nearest] 0 7] {
    lassign $entry distance net
    [$buffer findITerm A] connect $net
    set gap [expr {abs([arrival $name/clk] - $target)}]
    if {$gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "cts: no tree net of $root near $name"
  }
  [$buffer findITerm A] connect $best
  puts [format "SRAM %-16s from %-32s arrival %6.1f ps" $name [$best getName] [arrival $name/clk]]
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
