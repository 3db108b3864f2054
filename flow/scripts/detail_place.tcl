# ============================================================================
# detail_place.tcl : repair, legalisation and placement reports
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_sdc $::env(SDC)
flow_design_rules
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs under case analysis, so the two mode pins
# get their buffers one at a time.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Estimated wires read light. On the extracted block of run signoff-a, 1,676
# pins broke the 320 ps slew limit at SS, so repair leaves a fifth in hand.
repair_design -slew_margin 20 -cap_margin 10
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
fence_adopt_buffers

# ----------------------------------------------------------------------------
# Legalisation and setup repair
# ----------------------------------------------------------------------------
fence_legalise
estimate_parasitics -placement
# Repair every failing endpoint with 20 ps to spare, because wires and the
# clock tree still take slack after this stage.
repair_timing -setup -setup_margin 20 -repair_tns 100
fence_adopt_buffers
fence_legalise
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}

# Register-file read paths end in the lanes' operand registers, and write
# paths start at the lanes' output registers.
set regfile_clocks [get_pins u_regfile.*/CLK]
set regfile_inputs [get_pins u_regfile.*/D]
puts "register file read paths"
report_checks -path_delay max -format end -group_path_count 3 \
  -from $regfile_clocks -to [get_pins g_lane*/D]
puts "register file write paths"
report_checks -path_delay max -format end -group_path_count 3 \
  -from [get_pins g_lane*/CLK] -to $regfile_inputs

set counts {L 0 R 0 SL 0 SDFH 0 ICG 0 TAPCELL 0 TIE 0}
set areas  {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach kind {SDFH ICG TAPCELL TIE} {
    if {[string match $kind* $name]} {
      dict incr counts $kind
    }
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set cell_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
foreach vt {L R SL} {
  puts [format "Vt %-2s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / $cell_area}]]
}
foreach kind {SDFH ICG TAPCELL TIE} {
  puts [format "%-8s %7d" $kind [dict get $counts $kind]]
}
