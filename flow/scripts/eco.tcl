# Timing ECO on the routed database
#
# Hold repair before routing puts HB delay cells on some short paths that the routed clock tree
# no longer needs, and on input ports these cost the setup side. This stage times the routed and
# extracted database, takes out each hold cell that sits on a setup miss and whose removal leaves
# at least the hold margin, repairs what is left, and routes the touched nets again.

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level $::env(WSB_LEVEL)
set hold_margin 10.0

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $level
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer sees the extraction only once it is read back
write_spef $::env(WSB_BUILD)/reports/extracted.spef
read_spef $::env(WSB_BUILD)/reports/extracted.spef
report_stage_timing eco_start

set block [ord::get_db_block]

remove_fillers

# Return a pin's worst slack on one side, in ps, or an empty string where no path is timed
proc pin_slack {pin side} {
  set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
  if {$slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Take out hold cells on setup misses, the worst first, while the path keeps its hold margin.
# Removing a buffer joins its two nets, and the joined net is routed again.
set touched {}
set removed 0
for {set pass 0} {$pass < 200} {incr pass} {
  set worst {}
  set worst_setup 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match HB*xp67* [[$inst getMaster] getName]] || [info exists kept($name)]} continue
    set setup [pin_slack [get_pins $name/Y] max]
    if {$setup ne "" && $setup < $worst_setup} {
      set worst $name
      set worst_setup $setup
    }
  }
  if {$worst eq ""} break
  set hold [pin_slack [get_pins $worst/Y] min]
  set delay [expr {[get_property [get_pins $worst/Y] arrival_min_rise] - [get_property [get_pins $worst/A] arrival_min_rise]}]
  if {$hold eq "" || $hold - $delay < $hold_margin} {
    set kept($worst) 1
    continue
  }
  # The two nets lose their wires first: the incremental router stops (GRT-0703) on a joined net
  # whose old wire no longer reaches its pins.
  foreach term {A Y} {
    set net [[[$block findInst $worst] findITerm $term] getNet]
    lappend touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_buffers $worst
  if {[$block findInst $worst] ne "NULL"} {
    set kept($worst) 1
    continue
  }
  incr removed
  puts [format "eco: removed %s, setup %.1f ps, hold %.1f ps less %.1f ps of delay" $worst $worst_setup $hold $delay]
}
puts "eco: $removed hold cells removed, [array size kept] kept for hold"

# Open an incremental global route, so that the router follows every net that repair changes. It is
# opened after the removals, because on a routed database it stops (GRT-0703) once a removed buffer
# has joined two routed nets, so each joined net is then reconnected once to put it on the router's list.
source $::env(PLATFORM_DIR)/fastroute.tcl
set guide_nets {}
set level_setup $::env(WSB_ROOT)/flow/$level/route_setup.tcl
if {[file exists $level_setup]} {
  source $level_setup
}
global_route -start_incremental
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# Repair what is left on the extracted parasitics
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Hold is repaired in the flow's mode, which has the shift paths too, and setup then in the functional
# mode, because the flow's mode also times the scan enable at the functional clock, a path that
# sign-off holds constant in every mode. A second read of the SDC keeps the first one's case
# analysis, so the functional mode is read last and the stage reports in it.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
read_constraints $level func
repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -verbose

# Find new and resized cells, and legalize only those
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized by repair"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(WSB_BUILD)/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
set drc [open $::env(WSB_BUILD)/reports/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "eco: $violations detailed route violations"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies
report_design_area
write_db $::env(WSB_BUILD)/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer sees the extraction only once it is read back
write_spef $::env(WSB_BUILD)/reports/extracted.spef
read_spef $::env(WSB_BUILD)/reports/extracted.spef
report_stage_timing eco_func
