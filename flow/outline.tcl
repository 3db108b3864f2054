# ============================================================================
# outline.tcl : outline frozen at RTL freeze
# ============================================================================
# Bounding box of the L in um. The floorplan stage and the floorplan check
# both read these two lines.
set outline_width  324.00
set outline_height 203.04
