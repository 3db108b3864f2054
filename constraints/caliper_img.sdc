# ============================================================================
# caliper_img.sdc : timing constraints, functional and scan shift modes
# ============================================================================
# Units are ps and fF, from the standard-cell Liberty. The mode is func unless
# SIGNOFF_MODE or CALIPER_MODE names another.

set mode func
foreach name {SIGNOFF_MODE CALIPER_MODE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set mode $::env($name)
  }
}
if {$mode ni {func shift}} {
  error "caliper_img.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set clk_period  1000
  set lite_period 2000
} else {
  set clk_period  10000
  set lite_period 10000
}

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports s_axil_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The integration allows 25 ps of skew between the clk and s_axil_aclk pins,
# so every path between the two clocks carries it on top of the 30/8 ps.
set_clock_uncertainty -setup 55 -from clk      -to lite_clk
set_clock_uncertainty -setup 55 -from lite_clk -to clk
set_clock_uncertainty -hold  33 -from clk      -to lite_clk
set_clock_uncertainty -hold  33 -from lite_clk -to clk

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode: scan flip-flops take D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: scan flip-flops take SI.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: every clock gate is held open.
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports m_axis_*]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM models have only a typical view, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival clk]
set lite_ref [at_mean_arrival lite_clk]

set stream_in  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set image_in   [get_ports m_axis_tready]
set image_out  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set lite_in    [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                           s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
                           scan_in[7]}]
set lite_out   [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                           s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out[7]}]
set core_in    [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6]}]
set core_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                           scan_out[6]}]

if {$mode eq "func"} {
  # Input stream
  set_input_delay  {*}$core_ref -max 400 $stream_in
  set_input_delay  {*}$core_ref -min 0   $stream_in
  set_output_delay {*}$core_ref -max 400 $stream_out
  set_output_delay {*}$core_ref -min 0   $stream_out

  # Output stream
  set_input_delay  {*}$core_ref -max 550 $image_in
  set_input_delay  {*}$core_ref -min 0   $image_in
  set_output_delay {*}$core_ref -max 550 $image_out
  set_output_delay {*}$core_ref -min 0   $image_out

  # AXI4-Lite and the lite_clk scan chain
  set_input_delay  {*}$lite_ref -max 1000 $lite_in
  set_input_delay  {*}$lite_ref -min 0    $lite_in
  set_output_delay {*}$lite_ref -max 1000 $lite_out
  set_output_delay {*}$lite_ref -min 0    $lite_out

  # Reset, mode pins and the clk scan chains
  set_input_delay  {*}$core_ref -max 500 $core_in
  set_input_delay  {*}$core_ref -min 0   $core_in
  set_output_delay {*}$core_ref -max 500 $core_out
  set_output_delay {*}$core_ref -min 0   $core_out
} else {
  # Every port in shift
  set clk_in  [concat $stream_in $image_in $core_in]
  set clk_out [concat $stream_out $image_out $core_out]
  set_input_delay  {*}$core_ref -max 4000 $clk_in
  set_input_delay  {*}$core_ref -min 0    $clk_in
  set_output_delay {*}$core_ref -max 4000 $clk_out
  set_output_delay {*}$core_ref -min 0    $clk_out
  set_input_delay  {*}$lite_ref -max 4000 $lite_in
  set_input_delay  {*}$lite_ref -min 0    $lite_in
  set_output_delay {*}$lite_ref -max 4000 $lite_out
  set_output_delay {*}$lite_ref -min 0    $lite_out
}
