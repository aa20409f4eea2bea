# Floorplan and scan check

set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets for each level
set targets {
  wsb_slice {
    max_layer M5 supply_layer M5 max_utilization 66 chains 4 keepout 2.0
    pins {
      west {arr_*}
      east {cmt_* iss_credit rsp_credit}
      south {clk rst_n cfg_* scan_* iss_valid iss_req* iss_plane* iss_row* rsp_valid rsp_plane* rsp_data* rsp_write rsp_row*}
    }
  }
  wagga_sb {
    max_layer M7 supply_layer M9 max_utilization 58 chains 4 keepout 2.0 slice_channel 12.0 buffer_channel 12.0
    pins {
      west {pl*}
      notch_west {ch0_* ch1_*}
      notch_south {ch2_* ch3_*}
      south {clk rst_n ahb_* scan_* test_mode}
    }
  }
}

# Return the instances that a net reaches through buffers, as pins of the given name
proc reached_pins {net pin} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Return the nets that a net reaches through buffers, itself included
# The AND gate with scan_en ahead of each scan_out passes a chain in shift, so it counts as a buffer.
proc buffered_nets {net} {
  set all {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend all $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {$gate || [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $all
}

if {[catch {
  set level $::env(WSB_LEVEL)
  set path $::env(WSB_DB)
  puts "checking $level in $path"
  if {![dict exists $targets $level]} { error "no targets for level $level" }
  set target [dict get $targets $level]
  if {![file exists $path]} { error "database $path does not exist" }
  read_db $path
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Outline
  set points {}
  set polygon [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    lappend points [microns [$point getX]] [microns [$point getY]]
  }
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
    set points [lrange $points 0 end-2]
  }
  set xs {}
  set ys {}
  foreach {x y} $points { lappend xs $x; lappend ys $y }
  set xmin [tcl::mathfunc::min {*}$xs]
  set xmax [tcl::mathfunc::max {*}$xs]
  set ymin [tcl::mathfunc::min {*}$ys]
  set ymax [tcl::mathfunc::max {*}$ys]
  set notch {}
  foreach {x y} $points {
    if {$x != $xmin && $x != $xmax && $y != $ymin && $y != $ymax} { set notch [list $x $y] }
  }
  if {$level eq "wagga_sb"} {
    verdict outline [expr {[llength $points] == 12 && [llength $notch] == 2}] \
      "L of [expr {$xmax - $xmin}] x [expr {$ymax - $ymin}] um, notch corner at ([join $notch {, }])"
  } else {
    verdict outline [expr {[llength $points] == 8}] "rectangle of [expr {$xmax - $xmin}] x [expr {$ymax - $ymin}] um"
  }

  # Utilization
  set core 0.0
  set core_polygon [[$block getCoreAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$core_polygon size]} {incr i} {
    set point [$core_polygon get $i]
    lappend corners [microns [$point getX]] [microns [$point getY]]
  }
  set count [expr {[llength $corners] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set core [expr {$core + [lindex $corners [expr {2 * $i}]] * [lindex $corners [expr {2 * $j + 1}]] \
      - [lindex $corners [expr {2 * $j}]] * [lindex $corners [expr {2 * $i + 1}]]}]
  }
  set core [expr {abs($core) / 2}]
  set slice_area 0.0
  foreach library $::env(SLOW_LIB_FILES) {
    if {[string match *wsb_slice_slow.lib $library]} {
      set file [open $library]
      regexp {area\s*:\s*([0-9.]+)} [read $file] -> slice_area
      close $file
    }
  }
  set cells 0.0
  set macros 0.0
  set inner 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      if {[$master getName] eq "wsb_slice"} { set inner [expr {$inner + $slice_area}] } \
      else { set inner [expr {$inner + $area}] }
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set placed [expr {100 * ($cells + $macros) / $core}]
  set limit [dict get $target max_utilization]
  if {$level eq "wagga_sb"} {
    set levels [expr {100 * ($cells + $inner) / $core}]
    verdict utilization [expr {$levels <= $limit}] [format "%.1f %% of all levels (limit %d), %.1f %% with slices as blocks" $levels $limit $placed]
  } else {
    verdict utilization [expr {$placed <= $limit}] [format "%.1f %% of the core (limit %d)" $placed $limit]
  }

  # Macros: inside the die, clear of each other, orientation, keep-outs
  set keepout [dict get $target keepout]
  set macro_list {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
  }
  foreach inst $macro_list {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set inside [expr {$x0 >= $xmin && $y0 >= $ymin && $x1 <= $xmax && $y1 <= $ymax}]
    if {[llength $notch] == 2} {
      lassign $notch nx ny
      if {$x1 > $nx && $y1 > $ny} { set inside 0 }
    }
    verdict "macro inside" $inside "$name at ($x0, $y0)"
    set orient [$inst getOrient]
    verdict "macro orientation" [expr {$orient in {R0 MX MY R180}}] "$name $orient"
    verdict "macro status" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  }
  for {set i 0} {$i < [llength $macro_list]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
      set a [[lindex $macro_list $i] getBBox]
      set b [[lindex $macro_list $j] getBBox]
      set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
      if {$overlap} {
        verdict "macro overlap" 0 "[[lindex $macro_list $i] getName] and [[lindex $macro_list $j] getName]"
      }
    }
  }
  set intruders 0
  set margin [expr {round(($keepout - 0.01) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macro_list {
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $margin && [$box xMin] < [$m xMax] + $margin && \
          [$box yMax] > [$m yMin] - $margin && [$box yMin] < [$m yMax] + $margin} {
        incr intruders
        if {$intruders <= 5} { puts "     [$inst getName] within $keepout um of [$macro getName]" }
      }
    }
  }
  verdict "macro keep-out" [expr {$intruders == 0}] "$intruders cells within $keepout um of a macro"

  # Channels between slices and between facing plane buffers
  proc facing_gaps {insts} {
    set gaps {}
    for {set i 0} {$i < [llength $insts]} {incr i} {
      for {set j 0} {$j < [llength $insts]} {incr j} {
        if {$i == $j} continue
        set a [[lindex $insts $i] getBBox]
        set b [[lindex $insts $j] getBBox]
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$b xMin] >= [$a xMax]} {
          lappend gaps [list [lindex $insts $i] [lindex $insts $j] [microns [expr {[$b xMin] - [$a xMax]}]]]
        }
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$b yMin] >= [$a yMax]} {
          lappend gaps [list [lindex $insts $i] [lindex $insts $j] [microns [expr {[$b yMin] - [$a yMax]}]]]
        }
      }
    }
    return $gaps
  }
  if {[dict exists $target slice_channel]} {
    set slices {}
    set buffers {}
    foreach inst $macro_list {
      switch [[$inst getMaster] getName] {
        wsb_slice { lappend slices $inst }
        fakeram7_256x256 { lappend buffers $inst }
      }
    }
    verdict "slice count" [expr {[llength $slices] == 4}] "[llength $slices] slices"
    foreach gap [facing_gaps $slices] {
      lassign $gap a b width
      if {$width < 50} {
        verdict "slice channel" [expr {$width <= [dict get $target slice_channel]}] \
          "[$a getName] to [$b getName]: $width um (at most [dict get $target slice_channel])"
      }
    }
    set pairs 0
    foreach gap [facing_gaps $buffers] {
      lassign $gap a b width
      if {[$a getOrient] eq "MY" && [$b getOrient] eq "R0" && $width < 20} {
        incr pairs
        verdict "buffer channel" [expr {abs($width - [dict get $target buffer_channel]) < 0.1}] \
          "[$a getName] to [$b getName]: $width um"
      }
    }
    verdict "buffer pairs" [expr {$pairs == 2}] "$pairs facing pairs, MY then R0"
  }

  # Pins: side and layer
  set edges [dict get $target pins]
  set misplaced 0
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set side $edge }
      }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      incr misplaced
      puts "     $name has no pin shape"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    # A pin stands on an edge when its shape reaches that edge (the slice's clock pin lies inside the
    # outline, 0.288 um long, with its south side on the edge)
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set found ""
    if {$x0 - $xmin < 0.1} { set found west }
    if {$xmax - $x1 < 0.1} { set found east }
    if {$y0 - $ymin < 0.1} { set found south }
    if {$ymax - $y1 < 0.1} { set found north }
    if {[llength $notch] == 2} {
      lassign $notch nx ny
      if {abs($x1 - $nx) < 0.1 && $y0 > $ny} { set found notch_west }
      if {abs($y1 - $ny) < 0.1 && $x0 > $nx} { set found notch_south }
    }
    set expected_layer [expr {$found in {west east notch_west} ? "M4" : "M5"}]
    incr checked
    if {$found ne $side || $layer ne $expected_layer} {
      incr misplaced
      if {$misplaced <= 5} { puts "     $name on $found edge, $layer (expected $side, $expected_layer)" }
    }
  }
  verdict "pin sides" [expr {$misplaced == 0}] "$misplaced of $checked pins off their edge or layer"

  # Routing layers
  set max_layer [dict get $target max_layer]
  verdict "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] \
    "flow routes signals up to $::env(MAX_ROUTING_LAYER) (target $max_layer)"
  set ceiling [[$tech findLayer $max_layer] getRoutingLevel]
  set high 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        set level_number [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel] : $ceiling}]
        if {$level_number > $limit} { incr high }
      }
    }
  }
  set supply_ceiling [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > $supply_ceiling} { incr high }
      }
    }
  }
  verdict "layer ceiling" [expr {$high == 0}] "$high pins or supply shapes above $max_layer (supply [dict get $target supply_layer])"

  # Scan chains
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
  }
  set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
  set unenabled 0
  dict for {name seen} $flops {
    set net [[[$block findInst $name] findITerm SE] getNet]
    if {$net eq "NULL" || $net ni $enable_nets} { incr unenabled }
  }
  verdict "scan enable" [expr {$unenabled == 0}] "$unenabled of [dict size $flops] scan flops off scan_en"
  set reset_source [$block findBTerm rst_n]
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      verdict "scan chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] missing"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set problem ""
    while {1} {
      set next [reached_pins $net SI]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} { set problem "fans out to [llength $next] scan inputs"; break }
      set inst [lindex $next 0]
      set name [$inst getName]
      if {![dict exists $flops $name]} { set problem "reaches $name, not a scan flop"; break }
      if {[dict get $flops $name]} { set problem "loops at $name"; break }
      dict set flops $name 1
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    set ends [expr {$net ne "NULL" && [$output getNet] in [buffered_nets $net]}]
    if {$problem eq "" && !$ends} { set problem "does not reach scan_out\[$chain\]" }
    if {$problem eq "" && $last ne "" && $reset_source ne "NULL" && $level eq "wagga_sb"} {
      set data [[$last findITerm D] getNet]
      if {$data in [buffered_nets [$reset_source getNet]]} {
        set problem "ends on a synchronizer first stage ([$last getName])"
      }
    }
    verdict "scan chain $chain" [expr {$problem eq "" && $length > 0}] \
      [expr {$problem eq "" ? "$length flops" : $problem}]
  }
  set loose 0
  dict for {name seen} $flops {
    if {!$seen} { incr loose }
  }
  verdict "scan coverage" [expr {$loose == 0}] "$loose of [dict size $flops] scan flops in no chain"
} message]} {
  puts "FAIL check could not run: $message"
  exit 2
}

if {$failures} {
  puts "floorplan check FAILED: $failures misses"
  exit 1
}
puts "floorplan check passed"
exit 0
