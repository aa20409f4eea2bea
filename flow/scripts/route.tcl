# Routing

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level $::env(WSB_LEVEL)

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $level
set_dont_use $::env(DONT_USE_CELLS)

# Global route
# It stops with an error on any overflow left after the congestion iterations.
source $::env(PLATFORM_DIR)/fastroute.tcl
# A level's own settings, such as the layers of its clock nets, the nets whose guide layers are
# printed and the margins of the repair below
set guide_nets {}
set setup_margin 0
set hold_margin 10
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set level_setup $::env(WSB_ROOT)/flow/$level/route_setup.tcl
if {[file exists $level_setup]} {
  source $level_setup
}
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(WSB_BUILD)/reports/route.congestion.rpt
foreach name $guide_nets {
  set layers {}
  foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "route: $name guides on [lsort [dict keys $layers]]"
}
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global route parasitics
global_route -start_incremental
repair_design
# Free the level's HB delay cells for timing repair only
# Freed ahead of repair_design, they also serve it as wire buffers. On the release build's top (run
# r1) the repair stage's repair_design put in HB1xp67 wire buffers, one of them on 30.2 fF at 701 ps
# of slew.
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement

# Route the repaired nets
# The incremental route can stop with GRT-0228 on an edge usage of 65535, an underflow inside the
# router: the slice of trial chain of the seventh pass did so after 3,680 hold buffers, at the same
# gcell in two runs. Every net is then routed globally again, which took 9 s there.
if {[catch {global_route -end_incremental -congestion_report_file $::env(WSB_BUILD)/reports/route.congestion_repair.rpt} message]} {
  if {$message ne "GRT-0228"} {
    error $message
  }
  puts "route: incremental global route stopped with GRT-0228, every net routed again"
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(WSB_BUILD)/reports/route.congestion_repair.rpt
}

# Repair antennas
# check_antennas is left out, because the ASAP7 technology LEF has no antenna rules and the check
# ran for minutes on the scan enable net alone.
repair_antennas -iterations 5
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing repaired_route
write_db $::env(WSB_BUILD)/global_route.odb

# Detailed route
# At most 30 iterations: release build r2's slice reached no violation at its 12th and its top at its
# 17th, and release build r4's slice held one violation from its 16th to its 46th.
detailed_route -output_drc $::env(WSB_BUILD)/reports/route.drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 30 -verbose 1
set drc [open $::env(WSB_BUILD)/reports/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "route: $violations detailed route violations"

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies
report_design_area
write_db $::env(WSB_BUILD)/route.odb

# Time with extracted parasitics
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer sees the extraction only once it is read back
write_spef $::env(WSB_BUILD)/reports/route.spef
read_spef $::env(WSB_BUILD)/reports/route.spef
report_stage_timing route
