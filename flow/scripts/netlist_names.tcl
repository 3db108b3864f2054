# ============================================================================
# netlist_names.tcl : instance names that the Verilog netlist can hold
# ============================================================================
# A name that is both an instance and a net cannot stand in the Verilog
# netlist. The clock tree's far-leaf buffers (split_far_leaves) were made
# with their output net's name, and yosys then refused the routed netlist
# of run route-g; such an instance takes the suffix _buf. Renaming changes
# no wire.
proc unique_instance_names {} {
  set renamed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$::block findNet $name] ne "NULL"} {
      if {![$inst rename ${name}_buf]} {
        error "unique_instance_names: cannot rename instance $name"
      }
      incr renamed
    }
  }
  puts "instances renamed off a net's name: $renamed"
}
