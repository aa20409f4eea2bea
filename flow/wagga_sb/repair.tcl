# Top repair on the routed database
#
# The routing stage repairs on global-route parasitics, and the routed wires are longer: run s9 of the
# fifth pass left 797 pins over the slew limit at SS, 6 drivers over their capacitance limit, and hold
# misses of -36.0 ps at SS and -51.8 ps at FF after its ECO stage. This stage reads the ECO stage's
# database and extraction, repairs slew, capacitance, hold and setup on those parasitics, and routes
# only what it changed:
#   - new and resized cells are legalized with every other cell locked in place;
#   - the wires of every net that touches a new or resized cell are removed, and those nets get an
#     incremental global route and a detailed route that keeps every other wire.
# Where nothing is to mend, the database is written as it is.
# On run s9's database (trials e1 and e2 of the sixth pass, 4 threads) the repair took setup from
# -133.9 to +0.8 ps and hold to +18.3 / +5.0 ps (SS / FF) with 1,119 new or resized cells, whose 1,424
# nets lost their wires. The detailed route that followed read 19,778 violations halfway through its
# first iteration, about what a route of every net reads, and needed 32 GB: the fewer misses the
# routing stage leaves, the shorter this stage is.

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
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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

  # Remove the wires of every net that touches them
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "repair: wires of $destroyed of [dict size $nets] touched nets removed"
  global_route -end_incremental -congestion_report_file $::env(WSB_BUILD)/reports/repair.congestion.rpt

  write_db $::env(WSB_BUILD)/repair_global_route.odb

  # Detailed route of the nets without wires, every other wire kept
  # On run s9's database the router stopped 12 minutes into its first iteration (DRT-1231) at a scan
  # enable pin of a register that the repair had not touched, whose net kept its wire. Each time it
  # stops so, the wire of that pin's net is removed as well and the route starts again.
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
