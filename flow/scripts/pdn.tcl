# ============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 mesh
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block's supply pins are the M9 straps, where the package feeds it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm; the
# V8 arrays need the wider pitch too.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the whole macro. M5 straps cross
# them and join the core grid on M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage
