# Slice abstract and timing view

source $::env(WSB_ROOT)/flow/scripts/open.tcl

# Set the abstract's obstructions to the slice outline
# write_abstract_lef -bloat_occupied_layers covers the bounding box of all shapes, not the outline.
# The clock pin reaches 0.144 um below the south edge, so the M1 to M5 obstructions did too, and the
# top could reach the south pins on M5 only by a via from M6: on trial g4 of the fourth pass, 950 of
# the 1,033 violations left after ten detailed-route iterations were M6 shorts, end-of-line keep-outs
# and V6 cut spacing on the M6 tracks next to the south edges of the four slices (y = 105.3 and 122.6
# um). Clipped to the outline (fifth pass, run s9), the top routed to the end, but the obstructions
# then ended 0.337 um short of the north edge, where the slice's shapes end, and the top routed M4
# wires in that strip inside S2's outline (296 markers of M4.W.3 at sign-off). Each obstruction
# rectangle therefore becomes the outline itself, as a register file's does: the M5 pins are reached
# along M5 from outside, and nothing of the top enters the slice below M6. No shape of the slice but
# the clock pin lies outside its outline, and that pin stays a pin shape.
proc outline_obstructions {path block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set in_obs 0
  set clipped 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head a b c d tail]} {
      set box [list [format %g $x0] [format %g $y0] [format %g $x1] [format %g $y1]]
      if {$box ne [list $a $b $c $d]} {
        incr clipped
      }
      set line "$head[join $box { }]$tail"
    }
    lappend out $line
  }
  if {$in_obs} {
    utl::error FLW 70 "$path: OBS section without END"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: $clipped obstruction rectangles set to the outline $x0 $y0 $x1 $y1"
}

# Load one corner only, because with several loaded every view takes the slow clock-to-output
set corner $::env(WSB_CORNER)
read_corner_libraries [list $corner]
set stage $::env(WSB_VIEW_STAGE)
read_db $::env(WSB_BUILD)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the SDC without the clock port driver, which write_timing_model would add to every arc
set ::env(WSB_VIEW) 1
if {$stage eq "place"} {
  read_constraints wsb_slice
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  read_constraints wsb_slice
  estimate_parasitics -placement
} else {
  # extract_parasitics fills the database's RC network but does not annotate the timer, so the
  # parasitics go through a SPEF file, as in the routing and ECO stages. Without it the routed views
  # were timed with pin capacitance alone: on release build r8's slice the arc from clk to rsp_valid
  # read 290.6 ps at SS, against 404.8 ps on the tree stage's placement estimate.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(WSB_BUILD)/views/wsb_slice_$corner.spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints wsb_slice
}

set view $::env(WSB_BUILD)/views/wsb_slice_$corner.lib
write_timing_model -library_name wsb_slice_$corner -cell_name wsb_slice $view

# Give every input pin the standard cells' transition limit (320 ps)
# write_timing_model writes no limit, and its setup times are scalars taken at the slice's own input
# drive. On the release build (run r1) the top's repair and sign-off therefore left a 563 um net into
# S3's arr_hdr[84] unbuffered: 1.6 ns of slew at the pin, and -564.0 ps of setup in flat timing
# where the top's own view met it.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set out {}
set limited 0
set in_pin 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\(} $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out "${indent}max_transition : 320;"
    incr limited
    set in_pin 0
  } elseif {[regexp {^\s*direction :} $line]} {
    set in_pin 0
  }
}
set file [open $view w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: transition limit on $limited input pins of $view"
if {$corner eq "slow"} {
  set lef $::env(WSB_BUILD)/views/wsb_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef
  outline_obstructions $lef [ord::get_db_block]
}
