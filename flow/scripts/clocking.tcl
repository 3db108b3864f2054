# ============================================================================
# clocking.tcl : constraints and clock queries after placement
# ============================================================================
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um,
# in every session from the tree on, so that each stage sees the same tree.
set_wire_rc -clock -layer M5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk from the CLK pin back through clock gates and buffers to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input  [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set next   [[$driver getInst] findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# From the clock tree on, the flow times scan shift together with the
# functional paths, so that hold on the SI paths is repaired as well.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]

  # Both enables are constant in each sign-off mode, so only their hold and
  # their slew and load matter here. Shift paths are timed at 10 ns in
  # sign-off, so at this 1 ns period only their hold is repaired.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_false_path -setup -to [get_pins */SI]
  set_false_path -setup -to [get_ports scan_out*]
  flow_design_rules
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_stage {} {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -fields {slew capacitance fanout}
  report_checks -path_delay min -corner FF -fields {slew capacitance fanout}
}

# Clock leaf nets with far sinks
# Sinks more than the given distance from their leaf buffer get a buffer for
# each group of them within a quarter of that distance, at the group's
# centre. In run signoff-a one leaf of u_image_acc's old word clock reached
# flops 134 um away, whose clock edge took 108 ps at TT against the 60 ps
# limit. One buffer at the centre of all far sinks, as in run signoff-c, still
# left 19 of them up to 108 um from it (106.7 ps), since they lay on both
# sides of the leaf. The tree builder also leaves a few registers directly on
# branch nets, beside the next level's buffers: in run signoff-f
# u_gridder.s3_read_sel[3] hung on a second-level branch 91 um from its
# driver (188.85 ps at TT). Register sinks of branch nets are therefore
# split off in the same way; buffer loads stay where they are.
# An SRAM's clock gate is placed at its macro and tapped where the macro's
# clock meets the registers' (cts.tcl), so it is no far sink. A buffer put in
# front of u_image's gate added 68 ps there.
proc sram_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc split_far_leaves {limit_um} {
  set limit  [dbu $limit_um]
  set reach  [expr {$limit / 4}]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set split  0
  set added  0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      if {[sram_gate [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    if {[llength $far] == 0} continue
    incr split

    # Groups grow from the farthest sink left.
    set far   [lsort -real -decreasing -index 0 $far]
    set group 0
    while {[llength $far] > 0} {
      lassign [lindex $far 0] distance seed_x seed_y
      set members {}
      set rest    {}
      foreach entry $far {
        lassign $entry distance x y iterm
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set base   "[$net getName]_far$group"
      set buffer [odb::dbInst_create $::block $master ${base}_buffer]
      set output [odb::dbNet_create $::block $base]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        lassign $entry distance x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr group
      incr added
    }
  }
  puts "clock leaves split: $split, far-sink buffers added: $added"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that a data port reaches through logic alone, or that reach an
# output so: those whose clock arrivals sign-off holds within 50 ps of the
# port reference at every corner. The clock ports, the scan ports and the
# two test enables, which sign-off holds constant, are left out.
proc port_registers {} {
  set found   {}
  set visited {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk s_axil_aclk scan_en test_mode} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set key "$forward [$net getName]"
      if {[dict exists $visited $key]} continue
      dict set visited $key 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match ICG* [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}
