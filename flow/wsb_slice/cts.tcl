# Slice clock tree

source $::env(WSB_ROOT)/flow/scripts/open.tcl
source $::env(WSB_ROOT)/flow/scripts/scan.tcl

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

# Balance the gated branches
# The tree builder balances the branches behind the 116 clock gates against the register tree only
# coarsely, by whole delay buffers above groups of up to four gates. On placement parasitics at SS
# the earliest flops behind gates then arrived 27 ps before the register tree's mean, and all flops
# spread from 279.5 to 323.8 ps. Each gate whose flops arrive on average more than 8 ps (half a
# buffer) before the register tree's mean gets a BUFx2 ahead of its clock pin, round by round.
# Gates that arrive late are left alone, since moving them up the tree overshot by a whole stage.

# Return the clock gate above a clock net, or "" for the register tree
proc clock_gate {net} {
  set name [$net getName]
  if {[info exists ::gate_of_net($name)]} {
    return $::gate_of_net($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      set gate [clock_gate [[$inst findITerm A] getNet]]
    }
  }
  set ::gate_of_net($name) $gate
  return $gate
}

# Return the flops' late arrivals in ps, grouped by clock gate
proc gate_arrivals {} {
  array unset ::gate_of_net
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      utl::error FLW 31 "no clock arrives at [get_full_name $pin]"
    }
    dict lappend groups [clock_gate [$iterm getNet]] [sta::time_sta_ui [$path arrival]]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set groups [gate_arrivals]
  set target [mean [dict get $groups ""]]
  set arrivals [concat {*}[dict values $groups]]
  puts [format "cts: balance round %d, register tree mean %.1f ps, flops %.1f to %.1f ps" $round $target \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set early 0
  dict for {name arrivals} $groups {
    if {$name eq "" || [mean $arrivals] > $target - 8.0} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_[incr delays]"]
    set delayed [odb::dbNet_create $block "[$buffer getName]_net"]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin connect $delayed
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr early
  }
  if {!$early} break
}
puts "cts: $delays delay buffers ahead of clock gates"
detailed_placement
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

# Order each scan chain by clock branch
# The chains are stitched by location at placement. In the release build (run r1), which did not
# order them, about three quarters of the slice's hold-buffer area lay on shift paths between branches.
order_chains_by_clock 4
detailed_placement
estimate_parasitics -placement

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
