# ============================================================================
# spef.tcl : parasitics of a routed database, for the ECO round
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves every corner.
# Extraction rewrites the session's wires: on the routed database of run
# route-g, a DEF written after it held 253 of the router's 183,205 patch
# rectangles (probe extract-a). It therefore runs in a session of its own
# that saves nothing else.
source [file join [file dirname [info script]] common.tcl]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
