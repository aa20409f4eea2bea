# Hold ECO on the routed database: threshold swaps on paths that miss hold at the fast corner
#
# The routing stage repairs hold on global route parasitics, and the routed wires then leave a few
# endpoints short at the fast corner: release build r2's top read -12.6 ps on its own extraction and
# -5.6 ps at sign-off, at 15 endpoints. A delay cell there would need a new route. The three
# threshold voltages of the library share one layout for each cell, so a cell on such a path that is
# swapped to its slower twin (SLVT to LVT, LVT to RVT) adds delay without moving a pin or a wire.
# A cell is swapped only where every path through its output keeps the setup guard at both corners.
# The stage times the flow's mode, which holds neither scan_en nor test_mode and so times the
# functional and the shift paths together (shift at the functional clock), and it reads the ECO
# stage's extraction, which a swap does not change.

source $::env(WSB_ROOT)/flow/scripts/open.tcl
set level $::env(WSB_LEVEL)
# Hold slack to reach at the fast corner (ps), setup slack that a swapped cell keeps (ps), passes
set hold_target 5.0
set setup_guard 20.0
set max_passes 30

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# The slower twin of a cell, or "" where there is none
proc slower_twin {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
  } elseif {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
  } else {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Worst setup slack of a pin in ps, over both corners
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# Read the extraction again
# After replace_cell the session's timing of the swapped cells' nets is not what a new session
# reads. In a test of this stage on release build r4's slice with a target of 15 ps, after 60 swaps
# the session read a setup WNS of -1,158.5 ps at SS where its worst path read +8.2 ps, and a new
# session on the written database read +8.2 ps and a hold WNS at FF of 12.3 ps where the session
# read 15.0 ps. With the extraction read again after each pass, the session read what the new
# session did.
proc read_extraction {} {
  read_spef $::env(WSB_BUILD)/reports/eco.spef
}

# True for a cell that drives a clock net, such as a tree buffer or a clock gate
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isClocked]} {
      return 1
    }
  }
  return 0
}

set swapped 0
proc hold_swaps {} {
  global hold_target setup_guard max_passes swapped db
  for {set pass 0} {$pass < $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
    if {[llength $paths] == 0} break

    # Take every path's output pins, from the endpoint back, before any swap: a swap updates the
    # timing, and the paths found before it are then no longer valid, while the pins stay
    set walks {}
    foreach path $paths {
      set names {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend names $pin
      }
      lappend walks $names
    }
    set count [llength $paths]
    unset paths
    set changed 0
    foreach names $walks {
      # Swap the first two cells from the endpoint back that can take it
      set taken 0
      foreach pin $names {
        set sta_inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $sta_inst]
        if {[info exists ::seen($inst_name,$pass)]} continue
        set ::seen($inst_name,$pass) 1
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] isBlock] || [clock_cell $inst]} continue
        set twin [slower_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
        if {[setup_slack $pin] < $setup_guard} continue
        replace_cell $sta_inst [lindex [get_lib_cells */$twin] 0]
        incr swapped
        incr changed
        incr taken
        if {$taken >= 2} break
      }
    }
    puts "hold: pass $pass, $count endpoints under $hold_target ps, $changed cells swapped"
    if {$changed == 0} break
    read_extraction
  }
}

read_constraints $level
read_extraction
report_stage_timing hold_start
hold_swaps
report_stage_timing hold
puts "hold: $swapped cells swapped to a slower threshold voltage"
write_db $::env(WSB_BUILD)/hold.odb
