# Final database and netlist

source $::env(WSB_ROOT)/flow/scripts/open.tcl

read_corner_libraries {slow fast}
# The stage that the final database comes from (the ECO stage in the flow)
set from [expr {[info exists ::env(WSB_FROM)] ? $::env(WSB_FROM) : "route"}]
read_db $::env(WSB_BUILD)/$from.odb
global_connect
write_db $::env(WSB_BUILD)/final.odb

# Write the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(WSB_BUILD)/final.v

# Write the DEF for the GDS merge
write_def $::env(WSB_BUILD)/final.def
puts "final: wrote final.odb, final.v and final.def"
