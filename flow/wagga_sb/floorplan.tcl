# Top floorplan

source $::env(WSB_ROOT)/flow/scripts/open.tcl
source $::env(WSB_ROOT)/flow/scripts/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_corner_libraries {slow fast}
read_verilog $::env(WSB_BUILD)/synth.v
link_design wagga_sb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wagga_sb
# Bit 51 of a slice's iss_req is the reserved opcode bit, a constant inside the slice, so the slice's
# timing view has no arc to it and the issue queue bit that stores it has no timed path.
set ::constant_endpoints {channel_unit*.u_port.u_issue_queue.entry_data?51?$_DFF_P_/D}
check_constraints $::constant_endpoints

# Outline
# The L is the 429.8 x 224.91 um box without its north-east quarter, which the memory
# controller's command queues take. The notch corner is at (223.56, 118.8).
set width 429.8
set height 224.91
set notch_x 223.56
set notch_y 118.8
set margin 1.08
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] $inner_y \
  $inner_x $inner_y $inner_x [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices
# S0 and S1 stand in the north-west arm, S2 and S3 mirrored in the band under the notch, so that
# all four clock pins face the boundary between arm and band. Slices are 12 um apart.
# S0 and S1 sit 10 um from the west edge, which leaves 24 um between S1 and the notch for channel
# ports 0 and 1. No plane link pin faces S0, so the strip west of it carries only S0's arrivals.
set block [ord::get_db_block]
# Each origin is on the 48 nm track grid of M4 and M5, so the slice pins land on top-level tracks.
place_macro -macro_name u_slice0 -location {10.176 122.592} -orientation R0
place_macro -macro_name u_slice1 -location {110.736 122.592} -orientation R0
# S2 and S3 stand on the south edge of the core, so the band above them holds all the room that
# the east slices leave. S3's 460 arrival nets and the hub's nets to the band and to channel ports 2
# and 3 pass there or over S2, where M6 alone runs east and west. With the east slices 4.9 um higher
# and a strip under them, global route overflowed over S2's west half and the band (release build
# r5); on the flush slices, trial t8 ended with 11 overflowing edges against 21 on the same views.
place_macro -macro_name u_slice2 -location {237.6 1.08} -orientation MX
place_macro -macro_name u_slice3 -location {338.16 1.08} -orientation MX

# Plane buffers
# Two facing pairs, MY then R0, each pair sharing a 12 um access channel. They stand on the south
# edge and 40 um from the west edge, so that the plane ingress units have a region of their own by
# the plane link pins and the band under S0 and S1 is 35 um high. The second pass had them 16 um from
# both edges, with the ingress units packed into a 14 um strip and its first detailed-route iteration
# at about 1,200 violations in every 20 um of the band.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 4} {
  utl::error FLW 30 "expected four fakeram7_256x256, found $buffers"
}
set buffer_y 3.264
foreach name $buffers x {40.392 85.644 122.904 168.156} orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $buffer_y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# Place a group of ports evenly along one edge segment, each on a track of its layer
proc place_edge_pins {ports layer edge fixed from to} {
  set count [llength $ports]
  set pitch [expr {double($to - $from) / $count}]
  set position [expr {$from + $pitch / 2}]
  foreach port $ports {
    set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west { place_pin -pin_name $port -layer $layer -location [list [expr {$fixed + 0.042}] $track] -pin_size {0.084 0.024} }
      east { place_pin -pin_name $port -layer $layer -location [list [expr {$fixed - 0.042}] $track] -pin_size {0.084 0.024} }
      south { place_pin -pin_name $port -layer $layer -location [list $track [expr {$fixed + 0.042}]] -pin_size {0.024 0.084} }
      north { place_pin -pin_name $port -layer $layer -location [list $track [expr {$fixed - 0.042}]] -pin_size {0.024 0.084} }
    }
    set position [expr {$position + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Plane links: a quarter each of the west edge below the notch line, plane 0 at the north.
# The arm's part of the edge is left free, because the ingress units of the second pass packed the
# 14 um strip beside S0 solid. Planes 2 and 3, whose buffers stand furthest east, take the southern quarters.
set quarter [expr {$notch_y / 4}]
foreach plane {3 2 1 0} slot {0 1 2 3} {
  set ports [port_names [list pl${plane}_hdr_valid pl${plane}_hdr\[*\] pl${plane}_hdr_credit \
    pl${plane}_dat_valid pl${plane}_dat\[*\] pl${plane}_dat_credit pl${plane}_rsp_valid pl${plane}_rsp\[*\]]]
  place_edge_pins $ports M4 west 0 [expr {$slot * $quarter + 1}] [expr {($slot + 1) * $quarter - 1}]
}

# Channel ports 0 and 1 on the west-facing notch edge, 2 and 3 on the south-facing one
# Each port takes half of its edge. In a placement trial with both pairs packed into the 60 um and
# 110 um nearest the notch corner, worst setup at global route fell from -132.5 to -188.9 ps and its
# total from -52.7 to -116.6 ns, and the static drop peaked among the output drivers at the corner.
set span [expr {$height - $notch_y}]
foreach port {0 1} from [list [expr {$notch_y + 1}] [expr {$notch_y + $span / 2}]] {
  set ports [port_names [list ch${port}_req_valid ch${port}_req\[*\] ch${port}_req_credit \
    ch${port}_dat_valid ch${port}_dat\[*\] ch${port}_ack_valid ch${port}_ack_tag\[*\]]]
  place_edge_pins $ports M4 east $notch_x $from [expr {$from + $span / 2 - 1}]
}
set span [expr {$width - $notch_x}]
foreach port {2 3} from [list [expr {$notch_x + 1}] [expr {$notch_x + $span / 2}]] {
  set ports [port_names [list ch${port}_req_valid ch${port}_req\[*\] ch${port}_req_credit \
    ch${port}_dat_valid ch${port}_dat\[*\] ch${port}_ack_valid ch${port}_ack_tag\[*\]]]
  place_edge_pins $ports M5 north $notch_y $from [expr {$from + $span / 2 - 1}]
}

# South edge: test, reset and the AHB-Lite inputs between the plane buffers and the clock, the AHB-Lite
# outputs between the clock and S2
# S2 stands on the south edge, so no pin can lie under it.
place_edge_pins [port_names {scan_en test_mode scan_in[*] scan_out[*] rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] M5 south 0 202.5 222.5
place_pin -pin_name clk -layer M5 -location [list 223.548 0.042] -pin_size {0.024 0.084}
place_edge_pins [port_names {ahb_hreadyout ahb_hresp ahb_hrdata[*]}] M5 south 0 224.5 236.5

# Keep-outs
# Rows stop 2 um short of every macro, and no cell is placed within 2 um of one.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
    [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
}
cut_rows -halo_width_x 2 -halo_width_y 2

# Keep global placement out of the channel between S2 and S3
# Over S2 the top has M6 alone for wires that run east and west, about four tracks a gcell. On trial
# t4 (the steering buffer's RTL) global placement put 258 um2 of cells in that channel: channel port
# 2's data registers fed from the hub, and store slots of channel port 3's issue queue read by the
# queue's multiplexers in the hub. With S3's 460 arrival nets, 684 nets then had pins on both sides
# of S2 within its height, and global route ended 30 iterations with 371 overflowing gcell edges,
# 358 of them over the hub and S2's west half. A soft blockage keeps global placement out of the
# channel and lets the legalizer put repair buffers there: on trial t6, 493 nets and 16 edges.
set east_pair [lmap name {u_slice2 u_slice3} {[$block findInst $name] getBBox}]
set channel_x0 [expr {[[lindex $east_pair 0] xMax] + 2000}]
set channel_x1 [expr {[[lindex $east_pair 1] xMin] - 2000}]
set channel_y0 [expr {max([[lindex $east_pair 0] yMin], [[lindex $east_pair 1] yMin])}]
set channel_y1 [expr {min([[lindex $east_pair 0] yMax], [[lindex $east_pair 1] yMax])}]
if {$channel_x1 <= $channel_x0 || $channel_y1 <= $channel_y0} {
  utl::error FLW 36 "no channel between S2 and S3"
}
set channel_blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1]
$channel_blockage setSoft
puts [format "floorplan: soft blockage from (%.3f, %.3f) to (%.3f, %.3f) between S2 and S3" \
  [expr {$channel_x0 / 1000.0}] [expr {$channel_y0 / 1000.0}] [expr {$channel_x1 / 1000.0}] [expr {$channel_y1 / 1000.0}]]

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# Power grid
# M1 and M2 rails and M5 straps over the top's rows and the plane buffers, M6 and M7 straps, and an
# M8 and M9 mesh at a 5.4 um pitch that carries power only. M7 straps every 21.6 um, two pairs of 0.544 um,
# stand 2 um or more from the trunk (x 220.9) and from the leaves' M7 drops of the first pass's route
# (x 35.2, 59.9, 200.2, 234.3, 281.4 and 382.0).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Find the middle of the slices' supply pins
# The sign-off solver feeds a block's current into each supply pin at its middle, and a slice's M5
# pins run its full height at 2.14 ohm/um. An M6 pair must therefore cross every slice there, or up
# to 3 mA a pin runs along the pin to the next crossing (29 mV at S1 with M6 every 10.8 um).
set slices {}
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} continue
  lappend slices $inst
  set box [[$inst findITerm VDD] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle ni $middles} {
    lappend middles $middle
  }
}
set middles [lsort -integer $middles]
if {![llength $slices] || [llength $middles] > 2} {
  utl::error FLW 31 "expected the slices in one or two rows, found supply pin middles at $middles"
}

# Pitch and offset of the M6 pairs
# Take the pitch nearest 10.8 um that puts a whole number of pitches between the two slice rows, so
# that one uniform grid crosses both rows at their middle (10.601 um for the rows 116.616 um apart).
# The straps are 0.416 um wide. Over the slices M6 is the top's only horizontal layer, and with 0.544 um
# straps a trial's global route after the clock tree still had 111 overflowing edges over S2 after 15
# iterations, against 21 with 0.416 um. The own drop probe read 1.45% (VDD) and 1.35% (VSS) on that
# trial's placement with 0.416 um, and 1.21% and 1.23% with 0.544 um.
set m6_width 0.416
set m6_spacing 0.096
set m6_pitch 10.8
if {[llength $middles] == 2} {
  set rows_apart [expr {([lindex $middles 1] - [lindex $middles 0]) / 1000.0}]
  set m6_pitch [expr {round(1000 * $rows_apart / max(1, round($rows_apart / 10.8))) / 1000.0}]
}
set core_y [expr {[[$block getCoreArea] yMin] / 1000.0}]
set m6_first [expr {[lindex $middles 0] / 1000.0 - ($m6_width + $m6_spacing) / 2 - $core_y}]
set m6_offset [expr {$m6_first - floor($m6_first / $m6_pitch) * $m6_pitch}]
puts [format "floorplan: M6 pairs every %.3f um from %.3f um, slice pin middles at %s" $m6_pitch \
  [expr {$core_y + $m6_offset}] [lmap middle $middles {format %.3f [expr {$middle / 1000.0}]}]]

# Build the grid
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# Each M7 pair of the first passes, 1.088 um wide, is two pairs of 0.544 um: the sign-off deck allows M7
# at most 0.64 um wide (M7.W.2), and flagged every strap of the fifth pass that its windows reached (95).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 7.56
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 8.84
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6 to M7 cuts stand closer than the V6 spacing rule allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Give the slices their own M7 straps
# Each slice draws about 47 mA a rail. Over the slices two M7 pairs stand every 7.2 um instead of
# 21.6 um, which takes the slices' drop from 17 to 9 mV, and they end within 1.2 um of the slice, clear of
# the tree's leaves and taps between the rows.
# The halos are 1 um, inside the rows' 2 um keep-out: with 2 um, pdngen left out the stacks to the
# first rail outside a macro and cut the M5 straps back, so that rail reached its nearest strap only
# 98 um away (15.2% on VSS above S3).
define_pdn_grid -name slices -macro -cells wsb_slice -halo {1 1 1 1}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 7.2 -offset 2.7
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 7.2 -offset 3.98
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
define_pdn_grid -name plane_buffers -macro -cells fakeram7_256x256 -halo {1 1 1 1}
add_pdn_connect -grid plane_buffers -layers {M4 M5}
pdngen

# Check the M6 pairs at the slices and at the H-tree's branch
# The branch runs midway between the slice rows' clock pins, and the M6 straps keep 2 um from its
# wires, which lie within 0.45 um of that line.
set clock_pins {}
foreach inst $slices {
  set box [[$inst findITerm clk] getBBox]
  lappend clock_pins [expr {([$box yMin] + [$box yMax]) / 2}]
}
set branch_y [expr {([tcl::mathfunc::min {*}$clock_pins] + [tcl::mathfunc::max {*}$clock_pins]) / 2}]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps $wire
      }
    }
  }
  foreach inst $slices {
    set box [[$inst findITerm $name] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set crossed 0
    foreach wire $straps {
      if {[$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax] && abs(([$wire yMin] + [$wire yMax]) / 2 - $middle) < 500} {
        set crossed 1
      }
    }
    if {!$crossed} {
      utl::error FLW 32 "no $name M6 strap crosses [$inst getName] within 0.5 um of its pins' middle"
    }
  }
  if {[llength $clock_pins] > 1} {
    foreach wire $straps {
      if {[$wire yMax] > $branch_y - 2450 && [$wire yMin] < $branch_y + 2450} {
        utl::error FLW 33 "$name M6 strap at y [expr {[$wire yMin] / 1000.0}] lies within 2 um of the H-tree's branch"
      }
    }
  }
}

# Area before and after scan
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}
set plain [cell_area]
swap_scan_flops
set scanned [cell_area]
global_connect

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set buffer_area [expr {4 * 33.25 * 84.0}]
set slice_area [expr {4 * [get_property [lindex [get_lib_cells */wsb_slice] 0] area]}]
set core_area [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
set file [open $::env(WSB_BUILD)/reports/floorplan.area.rpt w]
puts $file [format "top cells        %d" $cells]
puts $file [format "top cell area    %.1f um2 without scan, %.1f um2 with scan" $plain $scanned]
puts $file [format "plane buffers    %.1f um2" $buffer_area]
puts $file [format "slices           %.1f um2 as synthesized and placed" $slice_area]
puts $file [format "core (L)         %.1f um2" $core_area]
puts $file [format "utilization      %.1f %% of all levels" [expr {100.0 * ($scanned + $buffer_area + $slice_area) / $core_area}]]
close $file
puts [exec cat $::env(WSB_BUILD)/reports/floorplan.area.rpt]

# Fix the channel ports' queue control in the hub
# Each channel port's queue head asks the plane buffers' arbiters for a write's line and pops on the
# grant in the same cycle. The placer put the arbiters in the hub west of S2, between the plane
# buffers and the ports, and channel port 3's pointers and counts beside S3, so the loop crossed
# about 300 um twice (-273 ps at global route, trial ccal of the eighth pass). The pointers, counts and
# credit counts of all four ports are fixed in two columns at the hub's west side before placement,
# so the loop closes there, and the slice's issue register reaches the queue's input register over
# a registered crossing. Trial reg0123 read -249.7 ps and -16.1 ns at global route, against -273.1 ps
# and -42.7 ns.
set controls {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^channel_unit\[[0-3]\]\.u_port\.(u_issue_queue\.(entry_valid|store_count|read_select|write_ptr)|credit_count|after_write)} $name]} {
    lappend controls $inst
  }
}
if {[llength $controls] != 116} {
  utl::error FLW 34 "expected 116 queue control registers of the channel ports, found [llength $controls]"
}
set column_x [expr {int(206.0 * 1000 / 54) * 54}]
set first_y [expr {int(45.9 * 1000 / 270) * 270}]
set y $first_y
foreach inst $controls {
  set row_orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $column_x && [$box xMax] > $column_x} {
      set row_orient [$row getOrient]
    }
  }
  if {$row_orient eq ""} {
    utl::error FLW 35 "no row at ([expr {$column_x / 1000.0}], [expr {$y / 1000.0}]) for the queue control registers"
  }
  $inst setLocation $column_x $y
  $inst setOrient $row_orient
  $inst setPlacementStatus FIRM
  incr y 540
  if {$y > 99000} {
    set y $first_y
    incr column_x 2160
  }
}
puts "floorplan: [llength $controls] queue control registers of the channel ports fixed in the hub"

report_stage_timing floorplan
write_db $::env(WSB_BUILD)/floorplan.odb
