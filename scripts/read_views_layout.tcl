# ============================================================================
# read_views_layout.tcl : hand-off abstract and netlist in OpenROAD
# ============================================================================
set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set db       [ord::get_db]

# ----------------------------------------------------------------------------
# Kit LEF and the netlist with supply pins
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

read_verilog $views/caliper_img_pg.v
link_design caliper_img
set block [ord::get_db_block]

set supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr supply
    }
  }
}
puts [format "netlist    %d instances, %d ports, %d supply pins connected" \
  [llength [$block getInsts]] [llength [$block getBTerms]] $supply]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Read after the netlist is linked, so that its macro of the same name as the
# netlist's top is not taken for it.
read_lef $views/caliper_img.lef
set master [$db findMaster caliper_img]
if {$master eq "NULL"} {
  error "the abstract holds no macro caliper_img"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "abstract   %s, class %s, %.2f x %.2f um" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName] ([llength $layers] shapes on [lsort -unique $layers])"
  } else {
    lappend pins [$mterm getName]
  }
}
set names   [lmap mterm [$master getMTerms] {$mterm getName}]
set ports   [lmap bterm [$block getBTerms] {$bterm getName}]
set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
set extra   [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
puts "abstract   [llength $pins] signal pins, supplies [join $supplies {, }]"
puts "abstract   netlist ports without a pin: [llength $missing] $missing"
puts "abstract   pins without a netlist port: [llength $extra] $extra"

set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts "abstract   obstructions by layer: $obstructions"
