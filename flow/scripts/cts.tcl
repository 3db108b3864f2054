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

# Nets that a connection changed lose their estimated parasitics, and the
# timer then reads them without their wires until they are estimated again:
# in run signoff-n each SRAM gate's tap was chosen so, on arrivals that
# left out the wire to the gate (u_axis_out.m_axis_tvalid, moved to a leaf
# 100 um off, read 294 ps without a new estimate and 406 ps with one).
proc refresh_nets {args} {
  foreach net $args {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
}

puts [format "mean scan flop clock arrival %.1f ps late, %.1f ps early" \
  [mean_arrival clk] [mean_arrival clk arrival_min_rise]]

# Sinks far from their leaf buffer get one of their own. The SRAM gates are
# not yet on the tree, and the split's buffers are tap candidates.
split_far_leaves 45
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated register tree
# ----------------------------------------------------------------------------
# The builder delays the tree of the ungated registers (clk_regs) with a
# chain of buffers to meet the gated branches, and in run signoff-n it
# overshot: at the tree stage of probe c14-p1 those 490 registers stood
# 28 ps after the 5,892 behind clock gates at SS, and at sign-off the stream
# units' control registers stood 82 ps after the port reference while the
# sequencer's read addresses launched 89 ps after the lanes' operand
# registers that they feed. The chain's buffers go, one at a time from its
# end, while the ungated registers' mean stands more than 4 ps after the
# mean of all registers at SS (each buffer takes about 9 ps).
proc ungated_registers {} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[subtree_root [[$inst findITerm CLK] getNet]] eq "clk"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc mean_of {pins {edge arrival_max_rise}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $edge]}]
  }
  return [expr {$total / [llength $pins]}]
}

set ungated_insts [ungated_registers]
set ungated [lmap inst $ungated_insts {get_pins [$inst getName]/CLK}]
set chain {}
set net [[[lindex $ungated_insts 0] findITerm CLK] getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  if {[string match delaybuf_* [[$driver getInst] getName]] && [llength [$net getITerms]] == 2} {
    lappend chain [$driver getInst]
  } elseif {[llength $chain]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set removed 0
foreach buffer $chain {
  set gap [expr {[mean_of $ungated] - [mean_arrival clk]}]
  if {$gap <= 4.0} break
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  refresh_nets $input
  incr removed
}
puts [format "ungated tree: %d registers, %d of %d delay buffers removed, mean %.1f ps against %.1f ps at SS" \
  [llength $ungated] $removed [llength $chain] [mean_of $ungated] [mean_arrival clk]]

# Each SRAM's gate moves beside the SRAM's clock pin, on the side that the
# pins face. Its clock input goes to whichever of the 16 nearest tree nets,
# below the net that the gate was on, brings the SRAM closest, at both
# corners, to the mean clock arrival of the registers that drive its
# inputs. Against the mean of all scan flops, the gate's 100 ps delay and the
# few taps near the south row left u_image's clock 120 ps after its
# write-data registers' at FF, and hold repair stopped 48 ps short
# (RSZ-0064). The south row has few tree nets nearby, so the 16 nearest
# are ranked and five of them timed.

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

# Each gate hangs on its tree net through a tap buffer placed at the net's
# pin nearest to the gate, so that the net carries one buffer input rather
# than the wire to the macro. Tapped directly, as in run signoff-n, three
# gates hung on clknet_1_1_0_clk_regs, one on clknet_2_1_0 and one on
# clknet_0, each with the wire to its macro: the subtrees below those nets
# came late, and lane 0's reset copy and the axis_out control registers
# stood 82 ps after the port reference at sign-off, against the 50 ps
# allowed (runs/release_1_3.rst, section 2).
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]

# The pin of a net nearest to a point, the driver or a load: its distance,
# place and timer name
proc nearest_pin {net x y} {
  set best      ""
  set best_dist inf
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] px py
    set dist [expr {abs($px - $x) + abs($py - $y)}]
    if {$dist < $best_dist} {
      set best      [list $dist $px $py "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set best_dist $dist
    }
  }
  return $best
}

# Candidates in two steps: every full timing after a change takes about 7 s
# at this size, so the nearest candidate is timed first, the others are
# ranked by the arrival at their nearest pin plus the offset that the first
# one showed, and the best ranked of them are timed. Each candidate is
# {name late early}; the command times one and returns its late and early
# arrivals. Returns the best {name gap} against the target.
proc choose_candidate {candidates command target target_early timed} {
  lassign [lindex $candidates 0] first first_late first_early
  lassign [{*}$command $first] late early
  set offset       [expr {$late - $first_late}]
  set offset_early [expr {$early - $first_early}]
  set best     $first
  set best_gap [expr {max(abs($late - $target), abs($early - $target_early))}]
  set ranked {}
  foreach candidate [lrange $candidates 1 end] {
    lassign $candidate name pin_late pin_early
    lappend ranked [list [expr {max(abs($pin_late + $offset - $target),
                                    abs($pin_early + $offset_early - $target_early))}] $name]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$timed - 1}]] {
    set name [lindex $entry 1]
    lassign [{*}$command $name] late early
    set gap [expr {max(abs($late - $target), abs($early - $target_early))}]
    if {$gap < $best_gap} {
      set best     $name
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}


# One tap candidate timed, for choose_candidate
proc time_tap {net} {
  upvar #0 tap tap tap_input tap_input tap_net tap_net x x y y name name
  lassign [nearest_pin $net $x $y] distance tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  $tap_input connect $net
  refresh_nets $net $tap_net
  set result [list [arrival $name/clk] [arrival $name/clk arrival_min_rise]]
  $tap_input disconnect
  refresh_nets $net
  return $result
}

set tap_index 0
dict for {inst entry} $sram_gates {
  lassign $entry gate root
  set name  [$inst getName]
  set input [$gate findITerm CLK]
  lassign [pin_centre $input] x y
  lassign [input_register_arrivals $inst] target target_early registers

  set tap     [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_index]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$tap_index]
  incr tap_index
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $input connect $tap_net
  set tap_input [$tap findITerm A]

  # Arrivals below come from incremental estimates on top of this one.
  estimate_parasitics -placement
  set nearest {}
  foreach candidate [dict get $candidates $root] {
    set net [lindex $candidate 0]
    lassign [nearest_pin $net $x $y] distance px py pin
    lappend nearest [list $distance $net [arrival $pin] [arrival $pin arrival_min_rise]]
  }
  set ranked {}
  foreach candidate [lrange [lsort -real -index 0 $nearest] 0 15] {
    lappend ranked [lrange $candidate 1 end]
  }
  if {![llength $ranked]} {
    error "cts: no tree net of $root near $name"
  }
  lassign [choose_candidate $ranked time_tap $target $target_early 4] best best_gap
  lassign [nearest_pin $best $x $y] distance tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  $tap_input connect $best
  refresh_nets $best $tap_net
  lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
  set reach [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  set span  [microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
  puts [format "SRAM %-16s from %-32s arrival %6.1f / %6.1f ps against %6.1f / %6.1f ps at %d registers, gate %5.1f um from the pin, tap %5.1f um from the gate" \
    $name [$best getName] [arrival $name/clk] [arrival $name/clk arrival_min_rise] $target $target_early \
    $registers $reach $span]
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


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the port registers' clocks within 50 ps of the port
# reference, the register nearest the mean arrival, at every corner. Each
# port register more than 25 ps from its clock's mean at SS (late) or FF
# (early) is moved, with the others of its leaf that are off, to the tree
# net that brings the group closest: directly onto a leaf net, or through
# a buffer of its own at the group's centre from any tree net of its root.
set port_regs [port_registers]

proc port_deviation {inst} {
  set pin  [get_pins [$inst getName]/CLK]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $::port_means $port]} {
    error "cts: port register [$inst getName] has no clock from clk or s_axil_aclk"
  }
  return [expr {max(abs([get_property $pin arrival_max_rise] - [dict get $::port_means $port late]),
                    abs([get_property $pin arrival_min_rise] - [dict get $::port_means $port early]))}]
}

proc group_deviation {insts} {
  set worst 0.0
  foreach inst $insts {
    set worst [expr {max($worst, [port_deviation $inst])}]
  }
  return $worst
}

proc group_slew {insts} {
  set worst 0.0
  foreach inst $insts {
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max_rise])}]
  }
  return $worst
}

proc report_port_registers {label} {
  foreach port {clk s_axil_aclk} {
    set worst 0.0
    set name  -
    set over  0
    set count 0
    foreach inst $::port_regs {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} continue
      incr count
      set deviation [port_deviation $inst]
      if {$deviation > 25.0} { incr over }
      if {$deviation > $worst} {
        set worst $deviation
        set name  [$inst getName]
      }
    }
    puts [format "port registers %-6s %-12s %3d, %3d over 25 ps, worst %5.1f ps at %s" \
      $label $port $count $over $worst $name]
  }
}

proc move_pins {insts net} {
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
}

estimate_parasitics -placement
set port_means {}
foreach port {clk s_axil_aclk} {
  dict set port_means $port late  [mean_arrival $port]
  dict set port_means $port early [mean_arrival $port arrival_min_rise]
}
report_port_registers before

set off_groups {}
foreach inst $port_regs {
  if {[port_deviation $inst] > 25.0} {
    dict lappend off_groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
# One candidate for a group timed, for choose_candidate: the group's mean
# late and early arrival and its worst member's deviation, or an arrival
# far off where the move breaks the group's clock slew limit
proc time_group {mode net} {
  upvar #0 insts insts home home own_net own_net buffer_input buffer_input slew_limit slew_limit
  if {$mode eq "direct"} {
    move_pins $insts $net
    refresh_nets $net $home
  } else {
    move_pins $insts $own_net
    $buffer_input connect $net
    refresh_nets $net $own_net $home
  }
  set late  0.0
  set early 0.0
  foreach inst $insts {
    set pin [get_pins [$inst getName]/CLK]
    set late  [expr {$late  + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set result [list [expr {$late / [llength $insts]}] [expr {$early / [llength $insts]}] [group_deviation $insts]]
  if {[group_slew $insts] > $slew_limit} {
    set result {1e9 1e9 1e9}
  }
  if {$mode eq "buffered"} {
    $buffer_input disconnect
  }
  move_pins $insts $home
  refresh_nets $net $own_net $home
  return $result
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_index 0
dict for {net_name insts} $off_groups {
  set home [$block findNet $net_name]
  set root [subtree_root $home]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [pin_centre [$inst findITerm CLK]] px py
    incr sum_x $px
    incr sum_y $py
  }
  set x [expr {$sum_x / [llength $insts]}]
  set y [expr {$sum_y / [llength $insts]}]
  set start       [group_deviation $insts]
  set slew_limit  [expr {max(65.0, [group_slew $insts])}]

  set port [clock_port $home]
  set leaves  {}
  set nearest {}
  foreach candidate [tree_nets $root] {
    set net [lindex $candidate 0]
    if {$net eq $home} continue
    lassign [nearest_pin $net $x $y] distance px py pin
    set entry [list $distance $net [arrival $pin] [arrival $pin arrival_min_rise]]
    lappend nearest $entry
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $entry
    }
  }
  set buffer  [odb::dbInst_create $block $leaf_master port_leaf_$group_index]
  set own_net [odb::dbNet_create $block port_leaf_net_$group_index]
  incr group_index
  $own_net setSigType CLOCK
  [$buffer findITerm Y] connect $own_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_input [$buffer findITerm A]

  set best      ""
  set best_mode ""
  set best_dev  $start
  foreach mode {direct buffered} list [list $leaves $nearest] {
    set ranked {}
    foreach entry [lrange [lsort -real -index 0 $list] 0 11] {
      lappend ranked [lrange $entry 1 end]
    }
    if {![llength $ranked]} continue
    lassign [choose_candidate $ranked [list time_group $mode] \
      [dict get $port_means $port late] [dict get $port_means $port early] 3] net deviation
    # The mean is judged in the choice; the group's worst member decides.
    lassign [time_group $mode $net] late early worst
    if {$worst < $best_dev} {
      set best      $net
      set best_mode $mode
      set best_dev  $worst
    }
  }
  if {$best_mode eq "buffered"} {
    move_pins $insts $own_net
    $buffer_input connect $best
    refresh_nets $best $own_net $home
  } else {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
    if {$best_mode eq "direct"} {
      move_pins $insts $best
      refresh_nets $best $home
    }
  }
  puts [format "port group of %-36s %3d registers: %5.1f ps to %5.1f ps, %s %s" \
    $net_name [llength $insts] $start $best_dev [expr {$best_mode eq "" ? "kept" : $best_mode}] \
    [expr {$best eq "" ? "" : [$best getName]}]]
}
report_port_registers after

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
