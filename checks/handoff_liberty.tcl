# Top timing view

set corner $::env(WSB_CORNER)
set out $::env(WSB_OUT)
puts "handoff: Liberty of wagga_sb at the $corner corner"

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read one corner only, because with several loaded every view takes the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1212
set variable [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libraries $::env($variable)
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
lappend libraries $::env(WSB_SLICE_LIB)
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty file $library is missing"
  }
  read_liberty $library
}

# Read the final database and the sign-off parasitics of the corner
foreach file [list $::env(WSB_TOP_DB) $::env(WSB_SPEF)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $::env(WSB_TOP_DB)
read_spef $::env(WSB_SPEF)
puts "handoff: read [file tail $::env(WSB_TOP_DB)] and $::env(WSB_SPEF)"

# Leave the clock port undriven
# write_timing_model adds the driving cell of the clock port to every arc, so the view is written
# from a copy of the SDC whose driving cell covers the data inputs alone.
set handle [open $::env(WSB_ROOT)/constraints/wagga_sb.sdc]
set text [read $handle]
close $handle
set pattern {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}
set count [expr {[llength [split [string map [list $pattern \x00] $text] \x00]] - 1}]
if {$count != 1} {
  fail "wagga_sb.sdc: found the input driving cell $count times, expected once"
}
set text [string map [list $pattern [string map {inputs\] {inputs -no_clocks]}} $pattern]] $text]
set sdc $out/wagga_sb_view.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# Read the functional constraints on the built tree, as the sign-off timing reads them
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Write the view
set file $::env(WSB_LIB)
write_timing_model -library_name wagga_sb_$corner -cell_name wagga_sb $file
if {![file exists $file] || [file size $file] == 0} {
  fail "write_timing_model wrote nothing to $file"
}
puts "handoff: wrote $file"
