# Slice clock tree

source $::env(WSB_ROOT)/flow/scripts/open.tcl

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wsb_slice
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform assumes 51 ohm/um for clock wires, but the tree is routed on M4 and M5 (19 ohm/um).
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl

# Give each register file a clock buffer of its own
# A register file's two clock pins take 50 fF. Hung on a leaf of the finished tree they slowed it by
# about 100 ps, and hung two levels above a leaf they slowed the four branches below that net by 10
# to 15 ps against the other twelve, which spread the flops. Each buffer is therefore placed beside
# its register file before the tree is built, so that the tree builder balances it with the clock
# gates as a sink of the clock net.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macros {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
}
if {[dict size $macros] != 4} {
  utl::error FLW 30 "expected four register files on clk, found [dict size $macros]"
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name pins} $macros {
  set px 0
  set py 0
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    incr px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pins]}]
    incr py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pins]}]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_regfile_[llength [$block getInsts]]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  # Place the buffer 3 um out from the pin edge, past the halo
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set step [expr {-$step}]
  }
  $buffer setLocation [expr {$px + $step}] $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s" $name [$buffer getName]]
}
detailed_placement

# Build the tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Time with the propagated tree
# The SDC measures the port budgets from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_constraints wsb_slice
estimate_parasitics -placement

# Report the tree
set file $::env(WSB_BUILD)/reports/cts.clock.rpt
file delete -force $file
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file
}
puts [exec cat $file]
report_stage_timing cts_tree

# Repair setup and hold
# The HB delay cells, which the platform bars with every other xp67 cell, are freed for hold repair,
# because each of them replaces about two BUFx2. Hold is repaired to 10 ps above the requirement
# here, and to more at the routing stage.
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -max_buffer_percent 20 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_stage_timing cts
report_design_area
write_db $::env(WSB_BUILD)/cts.odb
