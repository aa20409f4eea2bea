# Top routing settings, sourced by the routing stage before global route

# Layers of the clock nets
# The global router gives one layer range to every net that the timer counts as a clock net, the
# local trees among them. With M5 to M7 for all 7,350 nets of the local trees and their delay
# chains, global route started from 76,552 overflowing gcell edges, against 14,610 with M2 to M7,
# so the clock nets are routed on M2 to M7. The H-tree is then held to M6 and M7, as the floorplan
# asks, by guides of its own (below).
set_routing_layers -clock M2-M7
set guide_nets {htree_trunk htree_branch htree_west_leaf htree_east_leaf}

# Route the local trees without non-default rules
# The tree builder gives the root nets of the 356 local trees double spacing. Where global route
# keeps an overflow it drops one such rule (GRT-0273) and starts its 30 iterations again, and a
# trial on the third pass's floorplan was in its third round after 77 iterations. The H-tree keeps
# its rule and its own guides.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $guide_nets} {
    $net setNonDefaultRule NULL
  }
}

# Open M6 and M7 fully
# Over the slices M6 is the only horizontal layer left, and with the platform's 25% reserve the wires
# from the west half to S3, the channel ports and the north edges of S2 and S3 overflowed there
# (2,000 to 3,400 gcell edges, mostly over the west half of S2, not converging in 20 iterations).
# M6 and M7 hold no cell pins, so the reserve for pin access is not needed on them.
set_global_routing_layer_adjustment M6-M7 0.0

# Give the lower layers more room
# With the matched clock tree and 6,688 hold buffers, global route ended 30 iterations with one
# overflowing gcell edge over S2 (from 350 at iteration 5), and the router suggested a layer
# adjustment of 14% in place of the platform's 25%. With 25% and resistance-aware layers on the gate
# tap tree, 50 iterations took 53 minutes and left 4 edges.
set_global_routing_layer_adjustment M2-M5 0.20

# Scale the layers' wire capacitance to the routed top's extraction
# On the release build's top (run r1) the global-route estimate after repair read -100.1 ps at SS, and
# the extraction of the routed top -193.7 ps. Net by net, the extraction's capacitance of the nets
# over 10 fF was 14 to 18% above the estimate, and their resistance within 3% (a fit by layer puts
# most of the difference on M4, M6 and M7). With every layer's capacitance times 1.16,
# the estimate of the same database read -177.1 ps at SS and -56.9 ps of hold at FF (extraction:
# -193.7 and -52.5 ps), so the repair at global route works on that.
set ::wire_cap_scale 1.16
rename set_layer_rc set_layer_rc_stock
proc set_layer_rc {args} {
  set index [lsearch -exact $args -capacitance]
  if {$index >= 0 && "-layer" in $args} {
    set value [lindex $args [expr {$index + 1}]]
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] [expr {$value * $::wire_cap_scale}]]
  }
  set_layer_rc_stock {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_layer_rc_stock set_layer_rc

# Repair setup as well as hold at the top, in bounded passes, and repair slew and capacitance with a
# margin
# The first passes repaired hold only here, since setup repair ran for hours on the long crossings of
# the L. On the fifth pass's floorplan global route before repair read -22.3 ps at SS (run s9), and
# after the hold-only repair and its incremental route -221.8 ps, with a BUFx5 left on 67.2 fF on the
# crossing from channel port 3's issue queue to plane buffer 1's SRAM address (-299.2 ps once
# extracted). Repair on the routed database of s9 took setup from -133.9 to +0.8 ps in about
# 10 minutes. The routed wires are longer than global route's: s9 left 797 pins over the slew limit
# after a repair at global route that had cleared 448 on its estimate, so slew and capacitance are
# repaired to 10% inside their limits.
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-setup" in $args && "-max_passes" ni $args} {
    lappend args -max_passes 50
  }
  repair_timing_stock {*}$args
}
rename repair_design repair_design_stock
proc repair_design {args} {
  if {"-slew_margin" ni $args} {
    lappend args -slew_margin 10
  }
  if {"-cap_margin" ni $args} {
    lappend args -cap_margin 10
  }
  repair_design_stock {*}$args
}

# Global route: resistance-aware layers, at most 30 iterations, and a few overflowing edges allowed
# Without resistance-aware layer assignment the router put long nets on M2 and M3 (46 and 36
# ohm/um, against 12 on M6 and M7): on the gate tap tree one 300 um net of channel port 3's issue
# queue took 384 ps at SS and a local clock net 170 ps, and setup at SS fell from -106 ps at the tree
# to -543 ps at global route. With it, for the fifth of the nets with the least slack, a development
# run read -385 ps and the top's registers 417 to 608 ps (473 to 676 without). Overflow left over
# the west half of S2 after 30 iterations is left to detailed routing.
rename global_route global_route_stock
# global_route sets every switch and the iteration count afresh at each call, -start_incremental
# included: without flags that call turned the resistance-aware switch and -allow_congestion off and
# set 50 congestion iterations. The repair then reroutes the nets it touches at each parasitics update,
# and with a few overflowing edges left each update ran the congestion iterations again: repair_design
# on the third pass's trial t8 (8 edges left) printed no row in 1 h 50 min. Both incremental calls
# therefore keep the switches. The updates during repair run no congestion iterations: with two,
# repair_design at global route on the hub trial of the ninth pass (20 overflowing edges left at the
# north-west corner of S2) printed no progress row in 44 minutes, and with none it cleared all 1,015
# slew violations in 172 s and took setup at SS from -356.4 to -104.6 ps (trial inc0). The route's
# end (-end_incremental) still runs its congestion iterations.
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return [global_route_stock {*}$args -congestion_iterations 0 -allow_congestion \
      -resistance_aware -critical_nets_percentage 20]
  }
  if {"-end_incremental" in $args} {
    global_route_stock {*}$args -congestion_iterations 30 -allow_congestion -resistance_aware \
      -critical_nets_percentage 20
    ensure_routes
    repair_rerouted_nets
    return
  }
  set index [lsearch -exact $args -congestion_iterations]
  if {$index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 30]
  }
  estimate_parasitics -placement
  global_route_stock {*}$args -allow_congestion -resistance_aware -critical_nets_percentage 20
}

# Repair slew and capacitance once more on the routes that the congestion iterations moved
# The repair at global route sees each net's route before the final incremental route, whose
# congestion iterations move some of them. On release build r6's top a net of S3's arrival header
# (from a repair buffer at the hub's east edge to u_slice3/arr_hdr[17] and [34]) was rerouted north
# through the hub to the band above S2, and read 134.7 fF and 1,626 ps of slew at the slice pin
# (-80.4 ps at SS). One more repair_design on the new routes, and an incremental route of what it
# changed, run once after that route.
set ::rerouted_repair_done 0
proc repair_rerouted_nets {} {
  if {$::rerouted_repair_done} return
  set ::rerouted_repair_done 1
  estimate_parasitics -global_routing
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "route: after the incremental route, $slew slew and $cap capacitance violations"
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: after the second repair, [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# Legalize with the placement stage's reach
# repair_design at global route buffers long nets along their routes, which cross the slices on M6
# and M7, so some wire buffers land over a slice. On release build r2's top at 1f79beb the legalizer
# found no site within its default reach of 500 sites and 100 rows for 13 of them (DPL-0036) and the
# stage stopped. The placement stage's reach of 1,500 sites and 300 rows (81 um either way) covers
# the middle of a slice.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1500 300}
  }
  detailed_placement_stock {*}$args
}

# Route all nets again where the global routes were lost
# On trial g1 the incremental route after repair ended with overflow, and the parasitics estimate that
# follows antenna repair then stopped (EST-0005, no global routes) after two hours of repair.
proc ensure_routes {} {
  if {![grt::have_routes]} {
    puts "route: no global routes left, so all nets are routed again"
    estimate_parasitics -placement
    global_route_stock -congestion_iterations 30 -allow_congestion -resistance_aware -critical_nets_percentage 20
  }
}
# Antenna repair is left out at the top
# Neither the technology LEF nor the cell LEFs of the platform carry antenna rules or areas, so the
# repair has nothing to check. On trial g6 of the fourth pass it still dropped every global route,
# which cost a second global route of all nets (about 21 minutes) before detailed routing.
# The repair runs as before if a layer of the technology has an antenna rule.
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      repair_antennas_stock {*}$args
      ensure_routes
      return
    }
  }
  puts "route: antenna repair left out, since no layer of the technology has an antenna rule"
}

# Detailed route: the H-tree's guides, at most 20 iterations, and a database before fill
# On the first pass's floorplan the router's first five iterations took 29, 42, 31, 28 and about 16
# minutes with 14 threads and left 52,259, 16,201, 14,047, 6,593 and about 5,700 violations. The
# second pass's first iteration left most of its 56,378 at the slices' pin rows and in the packed
# strips. The limit keeps a route that does not converge within a working session.
rename detailed_route detailed_route_stock
# The top's global route is a stage of its own (WSB_GLOBAL_ONLY), which ends here, once the shared
# routing script has written global_route.odb; detail_route.tcl runs detailed routing from that.
proc detailed_route {args} {
  if {[info exists ::env(WSB_GLOBAL_ONLY)]} {
    puts "route: global route written, detailed routing runs as a stage of its own"
    exit
  }
  htree_guides $::guide_nets
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 20]
  }
  detailed_route_stock {*}$args
  write_db $::env(WSB_BUILD)/detailed_route.odb
}

# Guides of the H-tree on M6 and M7
# Each H-tree net gets a comb in place of its global route: a spine on M6 along its driver's gcell
# row, a branch on M7 along each pin's gcell column, and a stack from M1 to M7 over each pin, so
# that detailed routing keeps the H-tree on the two top layers between its buffers. The parasitics
# of global route still see the router's layers, which lie lower; the stage prints the new guides.
proc htree_guides {names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 60 "H-tree net $name not found"
    }
    # Gcells of the pins and of the driver
    set cells {}
    set driver {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set cell [list [gcell_index $xs $x] [gcell_index $ys $y]]
      lappend cells $cell
      if {[$iterm isOutputSignal]} {
        set driver $cell
      }
    }
    if {$driver eq "" || [llength $cells] < 2} {
      utl::error FLW 61 "H-tree net $name has no driver or no load"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set row [lindex $driver 1]
    set columns [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set m6 [lindex $layers 5]
    set m7 [lindex $layers 6]
    # Spine on M6
    odb::dbGuide_create $net $m6 $m7 [gcell_box $xs $ys [lindex $columns 0] $row [lindex $columns end] $row] 0
    foreach cell $cells {
      lassign $cell column pin_row
      # Branch on M7 from the spine to the pin's row
      if {$pin_row != $row} {
        odb::dbGuide_create $net $m7 $m6 [gcell_box $xs $ys $column [expr {min($row, $pin_row)}] $column [expr {max($row, $pin_row)}]] 0
      }
      # Stack over the pin
      set box [gcell_box $xs $ys $column $pin_row $column $pin_row]
      for {set k 0} {$k < 7} {incr k} {
        set via [lindex $layers [expr {$k < 6 ? $k + 1 : 5}]]
        set guide [odb::dbGuide_create $net [lindex $layers $k] $via $box 0]
        if {$k == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
    set counts {}
    foreach guide [$net getGuides] {
      dict incr counts [[$guide getLayer] getName]
    }
    puts "route: $name guides replaced, now on [lsort [dict keys $counts]]"
  }
}

proc gcell_index {grid value} {
  set index 0
  while {$index + 1 < [llength $grid] && [lindex $grid [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc gcell_box {xs ys column0 row0 column1 row1} {
  return [odb::new_Rect [lindex $xs $column0] [lindex $ys $row0] [lindex $xs [expr {$column1 + 1}]] [lindex $ys [expr {$row1 + 1}]]]
}
