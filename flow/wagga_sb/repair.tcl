# Top repair on the routed database
#
# The routing stage repairs on global-route parasitics, and the routed wires are longer: run s9 of the
# fifth pass left 797 pins over the slew limit at SS, 6 drivers over their capacitance limit, and hold
# misses of -36.0 ps at SS and -51.8 ps at FF after its ECO stage. This stage reads the ECO stage's
# database and extraction, repairs slew, capacitance, hold and setup on those parasitics, and routes
# again:
#   - new and resized cells are legalized with every other cell locked in place;
#   - the nets that touch a new or resized cell get an incremental global route, and every signal net
#     is then routed in detail again from its guides, as in the routing stage.
# Where nothing is to mend, the database is written as it is.
# On run s9's database (trials e1 and e2 of the sixth pass, 4 threads) the repair took setup from
# -133.9 to +0.8 ps and hold to +18.3 / +5.0 ps (SS / FF) with 1,119 new or resized cells. Its detailed
# route costs about what the routing stage's does (below).
# The stage is run only as `make top-repair`. On the release build's top (run r1) the repair reached
# -49.6 ps before routing, and the new route of every net read -257.1 ps on its extraction, against
# -154.1 ps for the ECO stage's database, because the repair had been made on the old wires.

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level $::env(WSB_LEVEL)
# Margins of the repairs (percent of the limit for slew and capacitance, ps for timing)
set slew_margin 10
set cap_margin 10
set setup_margin 0
set hold_margin 5

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $level
set_dont_use $::env(DONT_USE_CELLS)
# The resizer times the nets that it changes without wires (EST-0027), since placement estimates
# beside the extraction stop the incremental global route (EST-0104, inconsistent parasitics state).
# The extraction after the detailed route below times them with their wires.
read_spef $::env(WSB_BUILD)/reports/eco.spef
report_stage_timing repair_start

set block [ord::get_db_block]

# The level's routing settings: layer ranges and adjustments of global route, its wrapper
source $::env(PLATFORM_DIR)/fastroute.tcl
set guide_nets {}
set level_setup $::env(WSB_ROOT)/flow/$level/route_setup.tcl
if {[file exists $level_setup]} {
  source $level_setup
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage_timing repair_design
# Free the HB delay cells for timing repair only, since repair_design took them as wire buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 5
report_stage_timing repair_timing

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "repair: [llength $changed] new or resized cells"

if {[llength $changed]} {
  # Legalize them with every other cell locked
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

  # Global route of the nets that touch them
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  puts "repair: [dict size $nets] nets touch them"
  global_route -end_incremental -congestion_report_file $::env(WSB_BUILD)/reports/repair.congestion.rpt

  # Guide the new nets that the incremental route left without guides
  foreach name [guide_unguided_nets [dict keys $nets]] {
    puts "repair: $name guided on M1 to M3 over its pins' gcells"
  }

  # Remove every signal wire, so that every net is routed again from its guides
  # With the other nets' wires kept (trials e1 and e2 on run s9's database), the router read 22,892
  # violations after its first iteration and 12,952 halfway through its second, at 32 GB, against
  # 42,431 and 9,398 for a route of every net, so keeping them saved little; and it stopped twice at a
  # pin without access point (DRT-1231) of a register that the repair had not touched. From the guides
  # alone the route is the routing stage's, which converged on s9 in 17 iterations.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "repair: wires of $destroyed nets removed"
  # The H-tree keeps its own guides on M6 and M7 (the level's routing settings)
  if {[info commands htree_guides] ne ""} {
    htree_guides $guide_nets
  }

  write_db $::env(WSB_BUILD)/repair_global_route.odb

  # Detailed route
  # Each time the router stops at a pin without access point (DRT-1231), the wire of that pin's net
  # is removed as well, if it has one, and the route starts again.
  set router [expr {[info commands detailed_route_stock] ne "" ? "detailed_route_stock" : "detailed_route"}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {$router -output_drc $::env(WSB_BUILD)/reports/repair.drc.rpt -droute_end_iter 20 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 6 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
      utl::error FLW 80 "detailed route of the repair failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 81 "detailed route of the repair failed at $inst_name/$pin_name, which has no net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "repair: no access point at $inst_name/$pin_name, so the wire of [$net getName] is removed and the route starts again"
  }
  set drc [open $::env(WSB_BUILD)/reports/repair.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  puts "repair: $violations detailed route violations"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies
report_design_area
write_db $::env(WSB_BUILD)/repair.odb

# Time with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(WSB_BUILD)/reports/repair.spef
read_spef $::env(WSB_BUILD)/reports/repair.spef
report_stage_timing repair
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [utl::teeStringEnd]
puts "repair: [regexp -all {VIOLATED} $text] electrical violations left"
