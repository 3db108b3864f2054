# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocking.tcl]

set db          [ord::get_db]
set buffer_cell [$db findMaster BUFx2_ASAP7_75t_L]

# Clock chains 0 to 6 share the clk flops; chain 7 takes every lite_clk flop.
set clk_chains 7
set lite_chain 7

# Serpentine bands of 16 rows give neighbours about 2 um apart at this flop
# density.
set band [dbu 4.32]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
set clocks {clk clk s_axil_aclk lite_clk}
set flops  {clk {} lite_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $clocks $port]} {
    error "scan_stitch: [$inst getName] has no clock from a port"
  }
  dict lappend flops [dict get $clocks $port] $inst
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend order $item
  }
  set order [lsort -integer -index 0 $order]
  return [lmap item $order {lindex $item 2}]
}

# Flops that share a clock net stay together, so that neighbours in a chain
# see almost the same clock arrival and SI needs few hold buffers. The groups
# follow each other in the serpentine order of their centres.
set groups {}
foreach inst [dict get $flops clk] {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set centres {}
dict for {net members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set row   [expr {$sum_y / $count / $band}]
  set x     [expr {$sum_x / $count}]
  lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $net]
}
set clk_order {}
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  lappend clk_order {*}[serpentine [dict get $groups [lindex $centre 2]]]
}
set clk_count [llength $clk_order]
set chains    {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last  [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  dict set chains $chain [lrange $clk_order $first $last]
}
dict set chains $lite_chain [serpentine [dict get $flops lite_clk]]

# Chain heads on the ungated clock
# The first flop of a chain takes SI from a scan_in port, so its clock
# arrival counts in the port skew. In run signoff-a a register-file entry,
# behind its clock gate, headed a chain at 54.5 ps from the mean of the port
# registers, so each clk chain starts at its first flop on the ungated clock.
dict for {chain members} $chains {
  if {$chain == $lite_chain} continue
  foreach flop $members {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set index [lsearch -exact $members $flop]
      dict set chains $chain [list $flop {*}[lreplace $members $index $index]]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
proc place_near_port {inst bterm} {
  set box  [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$box xMin], [$core xMin]) + [dbu 1.0]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Net that feeds the first SI: the output of the scan_in port buffer
proc scan_in_net {chain} {
  set bterm [$::block findBTerm "scan_in\[$chain\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in_port_$chain"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL" &&
        [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $::block $::buffer_cell "scan_in_buffer_$chain"]
  set output [odb::dbNet_create $::block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near_port $buffer $bterm
  return $output
}

# The last flop reaches scan_out through an AND with scan_en, so that the
# port stays low in functional mode, as the RTL drives it, and no functional
# path ends there.
set and_cell [$db findMaster AND2x2_ASAP7_75t_L]
set enable   [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
if {![string match BUF* [[[$enable getInst] getMaster] getName]]} {
  error "scan_stitch: scan_en has no port buffer"
}
set enable   [[[$enable getInst] findITerm Y] getNet]

proc scan_out_pin {chain} {
  set bterm  [$::block findBTerm "scan_out\[$chain\]"]
  set net    [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $::block $::buffer_cell "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $net
    place_near_port $buffer $bterm
    set input [$buffer findITerm A]
  }
  set gate  [odb::dbInst_create $::block $::and_cell "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $::block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  [$gate findITerm B] connect $::enable
  $input connect $gated
  place_near_port $gate $bterm
  return [$gate findITerm A]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop passes its neighbour the inverted bit.
proc output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
  }
  return [$qn getNet]
}

set table   [open [file join [file dirname $::env(STAGE_OUT)] scan_chains.tsv] w]
puts $table "chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
  set source [scan_in_net $chain]
  set clock  [expr {$chain == $lite_chain ? "lite_clk" : "clk"}]
  set position 0
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $flop]
    puts $table "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t$clock"
    incr position
  }
  [scan_out_pin $chain] connect $source
  puts [format "chain %d  %-8s %5d flops" $chain $clock [llength $members]]
}
close $table

# ----------------------------------------------------------------------------
# Unused ties
# ----------------------------------------------------------------------------
# Placement gave each SI its own tie cell, which now drives nothing.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "unused ties removed: $removed"

# Every scan flop must now take SI from a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [driver_of [[$inst findITerm SI] getNet]]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "scan_stitch: [$inst getName] is in no chain"
    }
  }
}

# ----------------------------------------------------------------------------
# Legalise and save
# ----------------------------------------------------------------------------
global_connect
fence_legalise
check_placement -verbose

save_stage
