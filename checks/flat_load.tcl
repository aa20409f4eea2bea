# Flat session of both levels

set corner $::env(WSB_CORNER)
set mode $::env(WSB_MODE)
set out $::env(WSB_OUT)
file mkdir $out/liberty
puts "flat: $corner corner, $mode mode"

# Stop the session with a message and a failing exit code
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the standard cells of the corner and the typical-only macro views
# The ICG arcs are mended in a copy, because a combinational_fall arc whose condition holds with
# scan_en at 1 disables the clock gate's rising arc as well, and every gated flop loses its clock in shift.
set variable [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libraries $::env($variable)
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty file $library is missing"
  }
  if {[string match *SEQ*.lib $library]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended} {
      set library $out/liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  read_liberty $library
}

# Link the top with the slice netlist under every slice instance
foreach netlist [list $::env(WSB_SLICE_NETLIST) $::env(WSB_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes wagga_sb} message] || [catch {get_cells u_slice*} message]} {
  fail "link: $message"
}
set slices {}
foreach instance [get_cells u_slice*] {
  if {[get_property $instance ref_name] eq "wsb_slice"} {
    lappend slices [get_full_name $instance]
  }
}
if {[lsort $slices] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail "slice instances found: $slices"
}
foreach instance $slices {
  if {[llength [get_cells $instance/*]] < 1000} {
    fail "$instance holds only [llength [get_cells $instance/*]] cells"
  }
}
puts "flat: linked wagga_sb with [llength [get_cells -hierarchical *]] instances"

# Read the stitched parasitics
# WSB_NO_SPEF is a development switch for netlists that have no layout yet. make never sets it.
set parasitics 1
if {[info exists ::env(WSB_NO_SPEF)] && $::env(WSB_NO_SPEF) eq "1"} {
  set parasitics 0
  puts "flat: WARNING development run without parasitics, no figure of it is a sign-off figure"
} else {
  if {![file readable $::env(WSB_FLAT_SPEF)]} {
    fail "parasitics $::env(WSB_FLAT_SPEF) are missing"
  }
  read_spef $::env(WSB_FLAT_SPEF)
  puts "flat: read $::env(WSB_FLAT_SPEF)"
}

# Read the constraints of the mode on the propagated tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(WSB_ROOT)/constraints/wagga_sb.sdc} message]} {
  fail "reading wagga_sb.sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Derate the register files as the slice's SDC does. The top's SDC names only the plane buffers,
# because the top on its own sees the slices' views and no register file.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files] != 2} {
  fail "register file views found: [llength $register_files] of 2"
}
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
puts "flat: constraints of $mode read, register files and plane buffers derated by 10%"

# Check that every driver with loads has parasitics
if {$parasitics} {
  report_parasitic_annotation -report_unannotated > $out/unannotated.txt
  set handle [open $out/unannotated.txt]
  set lines [split [read $handle] \n]
  close $handle
  set missing {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name is not in the netlist"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 9]"
  }
  puts "flat: every driver with loads has parasitics"
}

# Check that every register has a clock
check_setup -verbose -no_clock > $out/unclocked.txt
set handle [open $out/unclocked.txt]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  fail "registers without a clock, see $out/unclocked.txt"
}
puts "flat: every register is clocked"
