# Placement

source $::env(WSB_ROOT)/flow/scripts/open.tcl
source $::env(WSB_ROOT)/flow/scripts/scan.tcl
set level $::env(WSB_LEVEL)

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/floorplan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $level
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
# The top's own cells fill about 45% of its free rows, so a lower target density spreads them over
# the regions that the floorplan gives them instead of packing the rows next to their pins.
set density [dict get {wsb_slice 0.68 wagga_sb 0.55} $level]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# One tie cell for each constant input, placed at its load
# Synthesis shares one tie cell among all constant inputs. On the fourth pass's slice one load of a
# shared tie net read 326.3 ps of input slew after routing, over the 320 ps limit, and the ECO stage's
# new tie cell then cost a detailed route of every net (2 h at 6 threads).
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_name [get_property $lib_cell library]]/$cell/$port
}

# Stitch scan chains by location
# rst_n of the slice comes from a register at the top, so only the top has a synchronizer.
stitch_scan_chains 4 [dict get {wsb_slice {} wagga_sb {rst_n}} $level]

# Repair slew, capacitance and fanout
# A fanout limit makes repair build trees for the scan enable and other wide nets, where slew
# repair alone strings buffers along the wire into chains of 30 or more.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout 32 [current_design]
repair_design

# Repair setup with ideal clocks
# Most moves are threshold swaps, at no area. The deepest paths are left for the RTL to cut.
repair_timing -setup -setup_margin 0 -max_passes 50

# Legalize
# Repair can put a buffer on a macro: with the slices' transition limit, repair_design placed a
# BUFx16f over a plane buffer, 9 um from its edge, and the legalizer found no site within its default
# reach of 500 sites and 100 rows (DPL-0036).
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies
# The top's issue queues store bit 51 of iss_req, which is a constant inside the slice, so the slice's
# timing view has no arc to it and those four flops have no timed path.
set constant_endpoints [dict get {wsb_slice {} wagga_sb {channel_unit*.u_port.u_issue_queue.entry_data?51?$_DFF_P_/D}} $level]
check_constraints $constant_endpoints
estimate_parasitics -placement
report_stage_timing place
report_design_area

# Count cells by threshold voltage
set mix {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr mix $flavor
    incr total
  }
}
puts [format "threshold mix: LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% of %d cells" \
  [expr {100.0 * [dict get $mix L] / $total}] [expr {100.0 * [dict get $mix R] / $total}] \
  [expr {100.0 * [dict get $mix SL] / $total}] $total]
write_db $::env(WSB_BUILD)/place.odb
