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
# Far and late register leaves
# ----------------------------------------------------------------------------
# The tree of the ungated registers has few leaves, so its last branches run
# up to 145 um to them. In run signoff-c one such leaf, 130 um from its
# branch, clocked its 12 registers 77 ps after the mean, among them the
# register file's reset register at a port (port skew 77.4 ps against 50)
# and the sequencer's issue registers that launched the worst setup path.
# Estimated wires put that leaf only about 20 ps late, so a leaf is judged by
# distance as well as by arrival: one more than 60 um from its branch, or
# more than 20 ps after the mean, moves to whichever tree net of the same
# clock within 40 um brings its registers closest to the mean, and a far
# leaf only to one that leaves it within 25 ps.
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  return $pins
}

proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set target   [mean_arrival clk]
set clk_nets [tree_nets clk]
set far_limit [dbu 60.0]
set reach     [dbu 40.0]
set moved 0
set stuck {}
foreach entry $clk_nets {
  lassign $entry net x y
  set pins [leaf_registers $net]
  if {[llength $pins] == 0} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set branch 1
    }
  }
  if {$branch} continue

  set leaf_buffer [[driver_of $net] getInst]
  set input [$leaf_buffer findITerm A]
  set home  [$input getNet]
  if {[driver_of $home] eq "NULL"} continue
  lassign [pin_centre [driver_of $home]] home_x home_y
  set distance [expr {abs($home_x - $x) + abs($home_y - $y)}]
  set late [expr {[leaf_arrival $pins] - $target}]
  if {$distance <= $far_limit && $late <= 20.0} continue

  # Arrivals at the candidates' drivers stand for the new input of the leaf
  # buffer, which is within 40 um of each, so the session's parasitics are
  # estimated again only after each move.
  set wanted [expr {[get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise] - $late}]
  set best     $home
  set best_gap 25.0
  if {$distance <= $far_limit} {
    set best_gap [expr {abs($late)}]
  }
  foreach other $clk_nets {
    lassign $other candidate candidate_x candidate_y
    if {$candidate eq $net || $candidate eq $home} continue
    if {abs($candidate_x - $x) + abs($candidate_y - $y) > $reach} continue
    set source [driver_of $candidate]
    set pin    [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    set gap    [expr {abs([get_property $pin arrival_max_rise] - $wanted)}]
    if {$gap < $best_gap} {
      set best     $candidate
      set best_gap $gap
    }
  }
  if {$best ne $home} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    incr moved
  } elseif {$late > 20.0} {
    dict lappend stuck $home $leaf_buffer
  }
  puts [format "leaf %-28s %2d registers, %5.1f um from its branch, %+6.1f ps from the mean, now %+6.1f ps on %s" \
    [$net getName] [llength $pins] [microns $distance] $late [expr {[leaf_arrival $pins] - $target}] [$best getName]]
}
puts [format "far or late leaves moved: %d, mean scan flop clock arrival %.1f ps" $moved [mean_arrival clk]]

# Late leaves with no tree net near them share a branch that drives up to
# ten leaves over 100 um or more. They are grouped, each group within 50 um
# of the leaf farthest from the branch that starts it, and each group gets a
# repeater at its centre, which takes its wires off the branch. A repeater
# stays only if the group's registers then arrive closer to the mean.
proc group_lateness {leaf_buffers} {
  set total 0.0
  set count 0
  foreach leaf_buffer $leaf_buffers {
    foreach pin [leaf_registers [[$leaf_buffer findITerm Y] getNet]] {
      set total [expr {$total + abs([get_property $pin arrival_max_rise] - $::target)}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set group_reach [dbu 50.0]
set repeaters 0
dict for {home leaf_buffers} $stuck {
  lassign [pin_centre [driver_of $home]] home_x home_y
  set left {}
  foreach leaf_buffer $leaf_buffers {
    lassign [pin_centre [$leaf_buffer findITerm A]] x y
    lappend left [list [expr {abs($x - $home_x) + abs($y - $home_y)}] $x $y $leaf_buffer]
  }
  set left [lsort -real -decreasing -index 0 $left]
  while {[llength $left] > 0} {
    lassign [lindex $left 0] distance seed_x seed_y
    set group {}
    set rest  {}
    set sum_x 0
    set sum_y 0
    foreach entry $left {
      lassign $entry distance x y leaf_buffer
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lappend group $leaf_buffer
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $entry
      }
    }
    set left $rest

    set before_gap [group_lateness $group]
    set name     "[$home getName]_repeater$repeaters"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output   [odb::dbNet_create $block "[$home getName]_repeated$repeaters"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $home
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $repeater setPlacementStatus PLACED
    foreach leaf_buffer $group {
      [$leaf_buffer findITerm A] disconnect
      [$leaf_buffer findITerm A] connect $output
    }
    estimate_parasitics -placement
    set after_gap [group_lateness $group]
    set kept [expr {$after_gap < $before_gap}]
    if {$kept} {
      incr repeaters
    } else {
      foreach leaf_buffer $group {
        [$leaf_buffer findITerm A] disconnect
        [$leaf_buffer findITerm A] connect $home
      }
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
      estimate_parasitics -placement
    }
    puts [format "repeater for %d late leaves of %s: %.1f ps from the mean on average, %.1f with it, %s" \
      [llength $group] [$home getName] $before_gap $after_gap [expr {$kept ? "kept" : "removed"}]]
  }
}
puts [format "branch repeaters kept: %d, mean scan flop clock arrival %.1f ps" $repeaters [mean_arrival clk]]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The tree builder balances the subtrees behind clock gates coarsely. In
# probe cts-j the flip-flops of the 32 register-file entry gates arrived at
# 400 to 503 ps against a mean of 420 ps, and those of the lanes' gates at
# 394 to 416 ps, so the lanes' writes into the register file lost up to
# 50 ps. A gate of clk whose flip-flops arrive more than 20 ps from the mean
# moves to the tree net of clk within 40 um whose arrival brings them
# closest to the mean.
proc gate_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[gate_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

set clk_nets [tree_nets clk]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm CLK]
  set home  [$input getNet]
  if {$home eq "NULL" || [subtree_root $home] ne "clk"} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set pins [gate_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] == 0} continue
  set offset [expr {[leaf_arrival $pins] - $target}]
  if {abs($offset) <= 20.0} continue

  lassign [pin_centre $input] x y
  set wanted   [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $offset}]
  set best     $home
  set best_gap [expr {abs($offset)}]
  foreach other $clk_nets {
    lassign $other candidate candidate_x candidate_y
    if {$candidate eq $home} continue
    if {abs($candidate_x - $x) + abs($candidate_y - $y) > $reach} continue
    set source [driver_of $candidate]
    set pin    [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    set gap    [expr {abs([get_property $pin arrival_max_rise] - $wanted)}]
    if {$gap < $best_gap} {
      set best     $candidate
      set best_gap $gap
    }
  }
  if {$best ne $home} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    incr gates_moved
  }
  puts [format "gate %-40s %4d registers %+6.1f ps from the mean, now %+6.1f ps on %s" \
    [$inst getName] [llength $pins] $offset [expr {[leaf_arrival $pins] - $target}] [$best getName]]
}
puts [format "clock gates moved: %d, mean scan flop clock arrival %.1f ps" $gates_moved [mean_arrival clk]]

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
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
fence_adopt_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage
