# ============================================================================
# power_estimate.tcl : workload power of a stage's database at TT
# ============================================================================
# STAGE_IN is any stage's database, ACTIVITY the workload's activity file
# from a sign-off run. With SPEF set, the extraction is read; otherwise wires
# are estimated from placement.
set_thread_count $::env(THREADS)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(STAGE_IN)
read_sdc $::env(SDC)

# Before the tree, clocks are ideal with a leaf slew of 20 ps, since the
# unbuffered clock nets' slew would swamp the registers' internal power.
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  set_clock_transition 20 [all_clocks]
} else {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Activity
# Pins that the workload file names get its rates; the rest, such as cells
# that a later stage renames or adds, are propagated from them.
namespace eval ::so {}
source $::env(ACTIVITY)

# Standard cells alone, by group
set cells {}
foreach inst [get_cells *] {
  if {![string match fakeram* [get_property $inst ref_name]]} {
    lappend cells $inst
  }
}
report_power
set totals [sta::design_power [sta::cmd_scene]]
puts [format "estimate: all instances %.3f mW" [expr {[lindex $totals 3] * 1e3}]]

set internal 0.0
set switching 0.0
set leakage 0.0
foreach inst $cells {
  lassign [sta::instance_power $inst [sta::cmd_scene]] i s l t
  set internal  [expr {$internal + $i}]
  set switching [expr {$switching + $s}]
  set leakage   [expr {$leakage + $l}]
}
puts [format "estimate: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
