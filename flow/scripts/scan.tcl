# Scan flops and chains

# Swap every DFFHQN flop for the scan flop of the same drive and threshold.
# scan_replace crashes on this platform, and swapMaster refuses masters with more pins, so each flop
# is rebuilt under its own name with its clock, data and output nets.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive threshold]} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan eq "NULL"} {
      utl::error FLW 10 "no scan twin for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "not scannable: [$inst getName] ([$master getName])"
      incr left
    }
  }
  if {$left} {
    utl::error FLW 11 "$left flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# Return the instance that drives a net, looking through buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Remove a tie net and its tie cell once nothing reads it
proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flops into chains by location: chain k takes the k-th column of flops,
# runs up its west half and back down its east half, so both of its ends lie on the south side.
# Flops whose data comes from one of the asynchronous ports are synchronizer first stages.
proc stitch_scan_chains {chains asynchronous} {
  set block [ord::get_db_block]
  set band 2.16

  # Collect flops with their centres in microns
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  if {$total < 2 * $chains} {
    utl::error FLW 12 "only $total scan flops for $chains chains"
  }

  # Find synchronizer first stages, whose data comes straight from an input port
  set first_stages {}
  foreach entry $flops {
    set inst [lindex $entry 0]
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [string match *dbBTerm* $source] && [$source getName] in $asynchronous} {
      lappend first_stages [$inst getName]
    }
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set up {}
    foreach entry [lrange $column 0 [expr {$half - 1}]] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set down {}
    foreach entry [lrange $column $half end] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      lappend down [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
    set order {}
    foreach entry [lsort -integer -increasing -index 2 [lsort -real -index 1 $up]] { lappend order [lindex $entry 0] }
    foreach entry [lsort -integer -decreasing -index 2 [lsort -real -index 1 $down]] { lappend order [lindex $entry 0] }

    # Keep a synchronizer's first stage off the end of the chain
    if {[[lindex $order end] getName] in $first_stages} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive scan_out from the last flop through an AND gate with scan_en, so that scan_out stays 0 in
    # operation as the interface specifies, and through the port buffer where synthesis left one
    set last [lindex $order end]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    set previous $gated
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set pin [[$driver getInst] findITerm A]
    } else {
      set pin $port
    }
    set tied [$pin getNet]
    $pin disconnect
    $pin connect $previous
    remove_tie $tied
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  puts "scan: $total flops in $chains chains, [llength $first_stages] synchronizer first stages kept off chain ends"
}

# Return the scan flop's SI, or the scan_out gate's or port buffer's input, that a net reaches
# through buffers, or NULL
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return $iterm }
      if {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} { return $iterm }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
        foreach bterm [$next getBTerms] {
          if {[string match scan_out* [$bterm getName]]} { return $iterm }
        }
        lappend queue $next
      }
    }
  }
  return NULL
}

# Order each chain by clock branch once the tree is built
# The chains are stitched by location before the tree exists, so neighbours in a chain often hang
# on different branches, and a shift path between two branches must hold against their unshared clock
# paths. Each chain keeps its flops and its ends, but is walked again so that the flops on one clock
# net follow each other.
proc order_chains_by_clock {chains} {
  set block [ord::get_db_block]
  set restitched 0
  set steps 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$head eq "NULL" || [[$head getMTerm] getName] ne "SI"} {
      utl::error FLW 42 "scan chain $chain: no scan flop behind scan_in\[$chain\]"
    }
    set head_net [$head getNet]
    set order {}
    set iterm $head
    while {[[$iterm getMTerm] getName] eq "SI"} {
      lappend order [$iterm getInst]
      set iterm [chain_next [[[$iterm getInst] findITerm QN] getNet]]
      if {$iterm eq "NULL"} {
        utl::error FLW 43 "scan chain $chain ends at [[lindex $order end] getName] before its scan_out gate"
      }
    }
    set tail $iterm
    # Group by clock net. The chain starts at its old first flop and goes on to the nearest flop of
    # the nearest group not yet taken, through each group flop by flop, nearest first.
    array unset group_flops
    foreach inst $order {
      lassign [$inst getLocation] x y
      lappend group_flops([[[$inst findITerm CLK] getNet] getName]) [list $inst $x $y]
    }
    lassign [[lindex $order 0] getLocation] px py
    set new_order {}
    set remaining [array names group_flops]
    while {[llength $remaining]} {
      set best_distance 1e18
      set best_index 0
      set index 0
      foreach key $remaining {
        foreach entry $group_flops($key) {
          set d [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
          if {$d < $best_distance} {
            set best_distance $d
            set best_index $index
          }
        }
        incr index
      }
      set key [lindex $remaining $best_index]
      set remaining [lreplace $remaining $best_index $best_index]
      set members $group_flops($key)
      while {[llength $members]} {
        set best_distance 1e18
        set best_member 0
        set index 0
        foreach entry $members {
          set d [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
          if {$d < $best_distance} {
            set best_distance $d
            set best_member $index
          }
          incr index
        }
        lassign [lindex $members $best_member] inst px py
        set members [lreplace $members $best_member $best_member]
        lappend new_order $inst
      }
    }
    set group_count [array size group_flops]
    # The synchronizer's first stage stays off the chain's end
    if {[regexp {u_reset_sync\.sync\W*0\W} [[lindex $new_order end] getName]]} {
      set new_order [linsert [lrange $new_order 0 end-1] end-1 [lindex $new_order end]]
    }
    # A step longer than 10 um gets a buffer beside the flop that drives it, so that the long scan wire
    # does not load that flop's functional paths
    set previous $head_net
    set previous_inst {}
    foreach inst $new_order {
      set si [$inst findITerm SI]
      $si disconnect
      if {$previous_inst ne ""} {
        lassign [$previous_inst getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > 10000} {
          set number [llength [$block getInsts]]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_step_$number]
          set wire [odb::dbNet_create $block scan_step_net_$number]
          [$buffer findITerm A] connect $previous
          [$buffer findITerm Y] connect $wire
          $buffer setLocation $x0 $y0
          $buffer setPlacementStatus PLACED
          set previous $wire
          incr steps
        }
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }
    $tail disconnect
    $tail connect $previous
    # The scan_out gate moves beside the new last flop
    if {[string match scan_out_gate_* [[$tail getInst] getName]]} {
      [$tail getInst] setLocation {*}[[lindex $new_order end] getLocation]
    }
    puts "cts: scan chain $chain of [llength $order] flops ordered by clock net, $group_count clock nets"
    incr restitched [llength $order]
  }
  puts "cts: $restitched scan flops in $chains chains ordered by clock branch, $steps long steps buffered"
}
