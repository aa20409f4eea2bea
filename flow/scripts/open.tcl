# Common session setup

# Read the libraries of both corners
proc read_corner_libraries {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set variable "[string toupper $corner]_LIB_FILES"
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }
}

# Read the level's SDC for a mode and stop on a constraint that matches nothing.
# OpenSTA only warns when an object query comes back empty. The flow's mode times both functional
# and shift paths at the functional clock.
proc read_constraints {level {mode flow}} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(WSB_ROOT)/constraints/$level.sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $level.sdc failed: $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|matches nothing|no .* matched).*$} $text]
  if {[llength $misses]} {
    utl::error FLW 2 "$level.sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Stop on any endpoint or port that the SDC leaves untimed, except the listed pins
proc check_constraints {{known {}}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  set problems {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} continue
    set listed 0
    foreach pattern $known {
      if {[string match $pattern $line]} { set listed 1 }
    }
    if {!$listed} { lappend problems $line }
  }
  if {[llength $problems] || ($text ne "" && ![llength $known])} {
    utl::error FLW 3 "check_setup found problems:\n[join $problems \n]"
  }
  puts "check_setup: clean[expr {[llength $known] ? " but for $known" : ""}]"
}

# Stop on a supply net that does not reach every instance
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    utl::error FLW 4 "$floating supply pins are not connected"
  }
  puts "supplies: VDD and VSS reach every instance"
}

# Write setup and hold reports for both corners
proc report_stage_timing {name} {
  set file $::env(WSB_BUILD)/reports/$name.timing.rpt
  file delete -force $file
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 >> $file
  }
  foreach corner {slow fast} {
    set setup [sta::worst_slack_scene $corner max]
    set hold [sta::worst_slack_scene $corner min]
    set tns [sta::total_negative_slack_scene_cmd $corner max]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
}

# Guide each listed net that global route left without guides, and return their names
# A net that lies within one gcell gets no guide, and the detailed router leaves it open without a
# violation (the slice's first ECO). Such a net gets guides on M1 to M3 over the gcells of its pins.
proc guide_unguided_nets {names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set guided {}
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]]} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set gx0 [lindex $xs [expr {max(0, [lsearch -bisect -integer $xs $x0])}]]
    set gy0 [lindex $ys [expr {max(0, [lsearch -bisect -integer $ys $y0])}]]
    set gx1 [lindex $xs [expr {[lsearch -bisect -integer $xs $x1] + 1}]]
    set gy1 [lindex $ys [expr {[lsearch -bisect -integer $ys $y1] + 1}]]
    if {$gx1 eq ""} { set gx1 [[$block getDieArea] xMax] }
    if {$gy1 eq ""} { set gy1 [[$block getDieArea] yMax] }
    set box [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
    foreach layer {M1 M2 M3} via {M2 M3 M2} {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
      if {$layer eq "M1"} {
        $guide setIsConnectedToTerm 1
      }
    }
    lappend guided $name
  }
  return $guided
}
