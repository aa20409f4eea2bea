# Top detailed routing, as a stage of its own
#
# The top's routing runs in two stages, so that detailed routing starts again from the saved global
# route when it is stopped: global route and the repair at global route (the shared routing script,
# which stops once it has written global_route.odb), then this stage. On release build r6 the top
# took 2 h 33 min from placement to the start of detailed routing, and its detailed route took over
# 2 h 16 min for 14 iterations.
#
# This stage reads the global route and the level's routing settings, and then runs the shared
# routing script from its "# Detailed route" section to its end, so that the slice and the top keep
# one text of detailed routing, fill and extraction.

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level wagga_sb

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $level
set_dont_use $::env(DONT_USE_CELLS)

set guide_nets {}
set setup_margin 0
set hold_margin 10
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
source $::env(WSB_ROOT)/flow/$level/route_setup.tcl

set file [open $::env(WSB_ROOT)/flow/scripts/route.tcl]
set text [read $file]
close $file
set start [string first "\n# Detailed route\n" $text]
if {$start < 0} {
  utl::error FLW 90 "route.tcl has no \"# Detailed route\" section"
}
eval [string range $text $start end]
