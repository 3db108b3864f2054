# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH swap with SE on scan_en
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set tie_cell [$db findMaster TIELOx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SI is tied low by a cell of its own until the chains are stitched after
# placement, which keeps the tie nets short and local.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $flop
  }

  set tie_net [odb::dbNet_create $block scan_si_tie_$swapped]
  set tie     [odb::dbInst_create $block $tie_cell scan_si_tie_$swapped]
  [$tie findITerm L] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts "scan flip-flops swapped: $swapped"
foreach name [lsort [dict keys $masters]] {
  if {[string match SDFH* $name] || [string match ICG* $name] || [string match DFF* $name]} {
    puts [format "  %-24s %6d" $name [dict get $masters $name]]
  }
}

save_stage
