# ============================================================================
# finish.tcl : final database, DEF and netlist
# ============================================================================
# The routed database after its ECO round is saved again under the final
# name, with the DEF that the stream step reads and the netlist, in a session
# that extracts nothing.
source [file join [file dirname [info script]] common.tcl]

set out [file dirname $::env(STAGE_OUT)]

source [file join [file dirname [info script]] netlist_names.tcl]
unique_instance_names

save_stage
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out final.v]
