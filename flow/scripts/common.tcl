# ============================================================================
# common.tcl : libraries, database and parasitics for each stage
# ============================================================================
set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Stages up to placement time the slow corner alone. From the clock tree on,
# CORNERS="SS FF" loads both, so that hold is repaired at the fast corner.
# Standard cells go first, so that the session's units are ps and fF.
set corners SS
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {L R SL} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $lib_dir/fakeram_256x128.lib
  read_liberty {*}$scope $lib_dir/fakeram7_256x32.lib
}

read_db $::env(STAGE_IN)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Shared helpers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
  puts "saved $::env(STAGE_OUT)"
}

# Repair limits of the flow alone
# The write-enable and write-data nets of the register file reach 100 or more
# mux inputs spread over the fence. Without a fanout limit, repair built a
# chain of four buffers of 37 to 119 loads on one of them (0.59 ns, the worst
# setup path of run signoff-a), so repair splits every net above 24 loads.
# A limit of 96 took 0.25 mW of buffers off the register file's read
# addresses and the lanes' operands at the tree stage (probe cts-q96), but
# after detailed routing the read paths from the sequencer's read address
# into the lanes missed setup by 74 ps, against 34 ps with 24 (run
# signoff-k).
proc flow_design_rules {} {
  set_max_fanout 24 [current_design]
}

# Register-file fence: repair buffers
# Repair buffers join no group, and the exclusive fence keeps them out, so
# the buffers that repair hangs on the fence's split write nets stood along
# its west and south edges (1,485 within 10 um in run route-e, where the
# router kept 2,683 violations). A buffer or inverter whose every load is a
# fence member, other than a clock pin, joins the fence group before each
# legalisation, so that it is placed inside the fence beside its loads.
#
# Each buffer that joins is first moved to the mean position of its loads,
# inside the fence. Repair leaves a new buffer beside its driver, often
# outside the fence (127 of 463 after the placement repair of run place-p).
# The detailed placer places a group's cells one by one near where they
# stand, and when one of them finds no site it unplaces the whole group and
# packs it toward the fence's edges. In runs place-n and place-p that moved
# 1,823 of 3,131 members by more than 5 um, to 0.81 cell density along the
# fence's west edge and under 0.2 in its middle (global placement had left
# 0.36 to 0.67 there), and detailed routing stalled at that edge (runs
# route-h, route-i, route-j). With the buffers moved first, no member moved
# more than 5 um (probe dpl-a). fence_legalise checks this at every
# legalisation.
proc fence_adopt_buffers {} {
  set group [$::block findGroup regfile_fence]
  if {$group eq "NULL"} {
    error "fence_adopt_buffers: no group regfile_fence"
  }
  set members {}
  foreach inst [$group getInsts] { dict set members $inst 1 }
  set adopted 0
  set area 0.0
  while 1 {
    set added 0
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} continue
      if {[$inst isFixed]} continue
      set outputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
          set inside 0
          break
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          if {[[$load getMTerm] getName] eq "CLK" || ![dict exists $members [$load getInst]]} {
            set inside 0
            break
          }
          incr outputs
        }
      }
      if {!$inside || $outputs == 0} continue
      $group addInst $inst
      dict set members $inst 1
      fence_move_to_loads $inst
      incr added
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr adopted $added
    if {$added == 0} break
  }
  puts [format "fence_adopt_buffers: %d buffers (%.1f um2) joined the fence group, now %d cells" \
    $adopted $area [llength [$group getInsts]]]
  fence_padding
}

# Moves a buffer to the mean position of its loads, inside the fence box,
# on the site and row grid.
proc fence_move_to_loads {inst} {
  set box [lindex [[$::block findRegion regfile_fence] getBoundaries] 0]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set bbox [[$load getInst] getBBox]
      incr sum_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      incr sum_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} return
  set master [$inst getMaster]
  set site   [[$master getSite] getWidth]
  set row    [$master getHeight]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - $row / 2}]
  set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
  set y [expr {max([$box yMin], min($y, [$box yMax] - $row))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set y [expr {[$box yMin] + (($y - [$box yMin]) / $row) * $row}]
  $inst setLocation $x $y
}

# Legalisation with a check on the fence. The members' positions are noted
# before detailed_placement; if more than 1% of them then stand more than
# 5 um from where they were, the placer has packed the group toward the
# fence's edges (see fence_adopt_buffers), and the stage stops.
proc fence_legalise {args} {
  set group [$::block findGroup regfile_fence]
  if {$group eq "NULL"} {
    error "fence_legalise: no group regfile_fence"
  }
  set before {}
  foreach inst [$group getInsts] {
    dict set before $inst [$inst getLocation]
  }
  # The pin channels between the south macros keep no row, and the global
  # placer still puts cells there. A cell deep in one can lie more than the
  # default 500 sites (27 um) from the nearest free site on a row (DPL-0036
  # on u_image_acc.old_q[38] at 201.5, 13.2 um in a build with the SRAM
  # gates), so the search reaches 60 um each way.
  detailed_placement -max_displacement {60 60} {*}$args
  set limit [dbu 5.0]
  set moved 0
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
      incr moved
    }
  }
  set members [dict size $before]
  puts [format "fence_legalise: %d of %d fence members moved more than 5 um" $moved $members]
  if {$moved > 0.01 * $members} {
    error "fence_legalise: the detailed placer packed the fence members toward the fence edges ($moved of $members moved more than 5 um)"
  }
}

# Register-file fence: padding
# In run place-n the placer drew the members against the fence's west edge
# and corners, where 14 bins of 5.4 um stood at 0.80 to 0.99 cell density
# while the fence as a whole held 30%, and detailed routing kept 46,581
# violations after three iterations, nearly all there (run route-h). Every
# member is legalised with two sites of padding on each side. One site left
# 3 bins over 0.85 (densest 0.92, probe place-o); two hold a bin of the
# multiplexer cells under about 0.67 and spread the members over the fence.
proc fence_padding {} {
  set group [$::block findGroup regfile_fence]
  if {$group eq "NULL"} return
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst 2 2
  }
}
fence_padding
