# Electrical and setup ECO on the routed database
#
# The routing stage leaves a few misses that its repairs on global route parasitics do not see or
# cannot reach. This stage reads the routed database with the routing stage's extracted parasitics
# and mends two kinds in place:
#   - standard-cell loads of a tie cell whose input slew is within the margin of the libraries' limit
#     get a tie cell of their own beside them (synthesis shares one tie cell among all constant inputs, and
#     the flow has no tie fanout repair before placement);
#   - cells on the paths that miss setup in the functional mode, or come within the margin, are
#     swapped to their SLVT twin. The three threshold voltages of the library share one layout
#     for each cell, so a swap moves no pin and needs no new wire.
# Where a tie cell is added, every signal net is routed again from its guides, the new nets from an
# incremental global route. Where nothing is to mend, the routed database is written as it is.

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level $::env(WSB_LEVEL)
# Setup margin of the swaps (ps) and slew margin of the tie loads (ps)
set setup_margin 5.0
set slew_margin 20.0
set slew_limit 320.0

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $level func
set_dont_use $::env(DONT_USE_CELLS)
# The routing stage's extraction of this database
read_spef $::env(WSB_BUILD)/reports/route.spef
report_stage_timing eco_start

set block [ord::get_db_block]
set db [ord::get_db]

# Worst input slew of a pin at any corner, in ps, or 0 where none is known
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    if {![catch {get_property $pin $property} slew] && $slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Tie loads
set new_ties {}
set touched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    # The register files' constant inputs have no slew limit in their views
    if {[[$load getMaster] isBlock]} continue
    set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    set slew [pin_slew $pin]
    if {$slew < $slew_limit - $slew_margin} continue
    # A tie cell of its own, placed at the load and legalized below
    set name "eco_tie_[llength $new_ties]"
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    set location [$load getLocation]
    $tie setLocation [lindex $location 0] [lindex $location 1]
    $tie setPlacementStatus PLACED
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lappend new_ties $tie
    lappend touched [$tie_net getName]
    incr moved
    puts [format "eco: %s/%s (%.1f ps) now on tie cell %s" [$load getName] [[$iterm getMTerm] getName] $slew $name]
  }
  if {$moved} {
    lappend touched [$net getName]
  }
}
puts "eco: [llength $new_ties] tie cells added"

# SLVT swaps on setup paths
# The twin of a cell has the same name with the suffix _SL in place of _R or _L.
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if {[llength $cells] == 0} {
    return ""
  }
  return $twin
}
# Count the standard cells and the SLVT ones, fill, tap and decap cells aside
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} continue
  incr cell_count
  if {$flavor eq "SL"} {
    incr slvt_count
  }
}
# The specification allows 32% SLVT cells, and the swaps stop at 30% to leave room for hold repair
set slvt_limit [expr {int(0.30 * $cell_count)}]
puts "eco: $slvt_count of $cell_count cells are SLVT before the swaps"

set swapped 0
for {set pass 0} {$pass < 100 && $slvt_count < $slvt_limit} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {[llength $paths] == 0} break
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set sta_inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $sta_inst]
      if {[info exists done($inst_name)]} continue
      set done($inst_name) 1
      set inst [sta::sta_to_db_inst $sta_inst]
      # Clock tree cells keep their threshold voltage, so that the tree's balance stays as built
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isClocked]} {
          set clock_cell 1
        }
      }
      if {$clock_cell} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      set master [$db findMaster $twin]
      if {$master eq "NULL" || $slvt_count >= $slvt_limit} continue
      puts "eco: $inst_name [[$inst getMaster] getName] to $twin"
      replace_cell $sta_inst [lindex [get_lib_cells */$twin] 0]
      incr swapped
      incr changed
      incr slvt_count
    }
  }
  if {$changed == 0} break
}
puts "eco: $swapped cells swapped to SLVT, now $slvt_count of $cell_count"
report_stage_timing eco_swapped

# Legalize and route the new tie cells
if {[llength $new_ties]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_ties} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route every signal net again from its guides
  # A detailed route that kept the other nets' wires stalled: on the slice it read 781, 775 and 775
  # violations in its first three iterations, since the routed database, read in a new session, has
  # about 300 markers of the router's own checks (end-of-line keep-outs on M2 and M3) that sign-off's
  # DRC does not flag. From the guides alone it converges as the routing stage does.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed"
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set level_setup $::env(WSB_ROOT)/flow/$level/route_setup.tcl
  set guide_nets {}
  if {[file exists $level_setup]} {
    source $level_setup
  }
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    # Reconnecting a load puts the net on the incremental router's list
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental

  # Guide the new nets that the incremental route left without guides
  foreach name [guide_unguided_nets [lsort -unique $touched]] {
    puts "eco: $name guided on M1 to M3 over its pins' gcells"
  }

  detailed_route -output_drc $::env(WSB_BUILD)/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
  set drc [open $::env(WSB_BUILD)/reports/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  puts "eco: $violations detailed route violations"
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
check_supplies
report_design_area
write_db $::env(WSB_BUILD)/eco.odb

# Time with extracted parasitics
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(WSB_BUILD)/reports/eco.spef
read_spef $::env(WSB_BUILD)/reports/eco.spef
report_stage_timing eco
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [utl::teeStringEnd]
puts "eco: [regexp -all {VIOLATED} $text] electrical violations left"
