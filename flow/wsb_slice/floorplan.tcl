# Slice floorplan

source $::env(WSB_ROOT)/flow/scripts/open.tcl
source $::env(WSB_ROOT)/flow/scripts/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_corner_libraries {slow fast}
read_verilog $::env(WSB_BUILD)/synth.v
link_design wsb_slice
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wsb_slice
check_constraints

# Outline
# The core is 1600 sites by 360 rows. The die edge keeps 1.08 um clear of rows for the pins.
set width 88.56
set height 99.36
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Register files
# The table pair faces across a 14 um channel, which holds the tag compare and the decision register,
# so the single-cycle bucket loop stays short. The hold buffer stands on the east edge, near the issue pins.
set block [ord::get_db_block]
set tables {}
set holds {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend tables [$inst getName] }
    fakeregfile_64x64 { lappend holds [$inst getName] }
  }
}
set tables [lsort $tables]
set holds [lsort $holds]
if {[llength $tables] != 2 || [llength $holds] != 2} {
  utl::error FLW 20 "expected two fakeregfile_128x64 and two fakeregfile_64x64, found $tables and $holds"
}
set top [expr {$height - $margin}]
set table_y [expr {floor(($top - 33.6) / 0.048) * 0.048}]
place_macro -macro_name [lindex $tables 0] -location [list 24.624 $table_y] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list 46.98 $table_y] -orientation R0
set hold_x 79.11
set hold_y [expr {floor(($top - 28.0) / 0.048) * 0.048}]
place_macro -macro_name [lindex $holds 0] -location [list $hold_x $hold_y] -orientation R0
place_macro -macro_name [lindex $holds 1] -location [list $hold_x [expr {$hold_y - 32.064}]] -orientation R0
foreach name [concat $tables $holds] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pins
# Arrivals enter on the west edge. Issue and responses leave from the east half of the south edge,
# which faces the channel strip in every slice orientation. The clock sits at the middle of the south edge.
set_io_pin_constraint -region left:* -pin_names [get_ports {arr_valid[*] arr_hdr[*] arr_credit[*]}]
set_io_pin_constraint -region bottom:2-36 -pin_names [get_ports {cfg_* rst_n scan_*}]
set_io_pin_constraint -region bottom:52-86 -pin_names [get_ports {iss_valid iss_req[*] iss_plane[*] iss_row[*] rsp_valid rsp_plane[*] rsp_data[*] rsp_write rsp_row[*]}]
set_io_pin_constraint -region right:2-26 -pin_names [get_ports {cmt_valid cmt_tag[*] cmt_outstanding iss_credit rsp_credit}]
# The clock pin lies inside the outline and is 0.072 um wide. Centred on the edge and 0.048 um wide, it
# reached 0.144 um outside the slice, and the sign-off deck flagged it at the top (M5.W.3: an M5 width
# may not be an even multiple of the 0.024 um minimum), where the top's wiring lands on it.
place_pin -pin_name clk -layer M5 -location [list 44.268 0.144] -pin_size {0.072 0.288}
# Pins stand four tracks apart. At two tracks the top's detailed router met most of its violations at the
# slices' pin rows, where it reaches each M5 pin from M6 (1,297 M6, 616 M7 and 332 V6 markers in its first
# iteration along 60 um of S2's issue edge).
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# Power grid
# M1 and M2 follow the rows. The M5 straps are the supply pins of the slice and cross the register
# files' M4 supply bars. A VDD and a VSS strap, 0.216 um wide, stand every 2.7 um, so that no row
# end beside a register file halo lies more than about 1.4 um of rail from its strap. With a pitch of
# 5.4 um the static drop peaked at 0.50% on VSS, on the M1 and M2 rails of a clock buffer at such a
# row end. The straps and their vias take room that the global router does not count, which the
# routing stage reserves for them (route_setup.tcl).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name slice -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
# Join each register file bar with one VIA45 (M4 pad 0.046 x 0.024 um). pdngen stretches any via
# array to the whole 0.216 x 0.096 um crossing, and the top's deck, which does not draw the register
# files inside a slice, flagged both ends of each such pad as an even multiple of the M4 minimum
# width (M4.W.3, run r1).
add_pdn_connect -grid register_files -layers {M4 M5} -fixed_vias VIA45 -max_columns 1
pdngen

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

set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [$master getWidth] * [$master getHeight] / 1.0e6}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set file [open $::env(WSB_BUILD)/reports/floorplan.area.rpt w]
puts $file [format "cells            %d" $cells]
puts $file [format "cell area        %.1f um2 without scan, %.1f um2 with scan" $plain $scanned]
puts $file [format "macro area       %.1f um2" $macros]
puts $file [format "core             %.1f um2 (%.3f x %.3f die)" $core $width $height]
puts $file [format "utilization      %.1f %%" [expr {100.0 * ($scanned + $macros) / $core}]]
puts $file [format "core for 61 %%    %.1f um2" [expr {($scanned + $macros) / 0.61}]]
close $file
puts [exec cat $::env(WSB_BUILD)/reports/floorplan.area.rpt]

report_stage_timing floorplan
write_db $::env(WSB_BUILD)/floorplan.odb
