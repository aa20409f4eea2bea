# Top clock tree

source $::env(WSB_ROOT)/flow/scripts/open.tcl
source $::env(WSB_ROOT)/flow/scripts/scan.tcl

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wagga_sb
set_dont_use $::env(DONT_USE_CELLS)

# Estimate local clock wires on M5, scaled to the routed top
# On the release build's top (run r1) the routed clock nets of over 20 fF carried 1.41 times the
# capacitance of the M5 estimate and 0.85 times its resistance, and the tree built on the estimate
# clocked its far leaves up to 170 ps later once routed.
set_wire_rc -clock -resistance [expr {0.85 * 1.93005e-02}] -capacitance [expr {1.41 * 1.71593e-01}]
source $::env(PLATFORM_DIR)/fastroute.tcl

# Split clock gates whose registers lie far apart
# A gate's local tree spans all its registers. The placer puts some gates' registers on both sides
# of a slice: channel port 3's store slots lay in the band above S3 and in the hub west of S2, and
# their trees, run over S2 on M6 and M7, clocked those registers last of all the top's (682 to 705 ps
# at global route, trials base to ccal of the eighth pass). Such a gate gets a copy on the same
# clock, enable and test enable for each group of its registers, split at the widest gap between
# them until each group spans at most 50 um.
proc pin_groups {pins span} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $cut end] {lindex $point 2}]
  return [concat [pin_groups $first $span] [pin_groups $second $span]]
}

set copies 0
set split_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [pin_groups $loads 50000]
  if {[llength $groups] < 2} continue
  incr split_gates
  foreach group [lrange $groups 1 end] {
    incr copies
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_clk_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found px py
      incr x [expr {$px / [llength $group]}]
      incr y [expr {$py / [llength $group]}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "cts: $split_gates clock gates split, $copies copies"
detailed_placement

# Build the H-tree and hang the top sinks on its taps
source $::env(WSB_ROOT)/flow/wagga_sb/htree.tcl

# Build the local trees
# The tree builder gets the top tap nets and every gated clock net below them, so that it neither
# buffers the H-tree again nor leaves a clock gate's registers without a tree.
set clock_nets {}
foreach tap $top_taps {
  lappend clock_nets [[lindex $tap 2] getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
    lappend clock_nets [$net getName]
  }
}
puts "cts: building local trees on [llength $clock_nets] nets"
# The clock gate wrapper's ICGx1 in RVT drives a gate's whole tree and took up to 115 ps at SS on
# the first builds; the LVT ICGx2 is the same gate, faster and with twice the drive.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to ICGx2_ASAP7_75t_L"
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Return true when a clock net is reached from a top tap through buffers only
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[string match top_clk_* [$net getName]] || [string match channel_clk_* [$net getName]]} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the ungated leaf buffers of the local trees
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops && [ungated $net]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 41 "no ungated leaf of the local trees was found"
}

# Give each plane buffer a clock buffer of its own
# The tree builder would put the macros on a tree of their own that arrives well before the flops.
# Each plane buffer is fed two levels above its nearest leaf instead, so that it is clocked a little
# before the flops around it, which leaves room for its 50 ps of hold.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $buffer_pins {
  lassign [pin_center $iterm] px py
  set nearest {}
  set distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  # Plain names: the instance name's escaped brackets would leave backslashes, on which the SPEF
  # reader stops.
  set name [string map {\\ {} . _ [ _ ] _} [[$iterm getInst] getName]]
  set net [add_clock_net "clk_$name"]
  lassign [$nearest getLocation] x y
  set buffer [add_clock_buffer "clkbuf_$name" BUFx12_ASAP7_75t_L $x $y $feed $net]
  $iterm connect $net
  puts [format "cts: %s clocked from %s" [[$iterm getInst] getName] [$feed getName]]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Time with the propagated tree
set ::clock_tree_built 1
read_constraints wagga_sb
estimate_parasitics -placement

# Return the driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Return true for a register of the top whose clock the local trees balance: a scan flop with a
# clock arrival
proc top_register {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && [info exists ::arrival([$inst getName])]}]
}

# Read the late arrival, the slow corner's, at every register's clock pin
# A clock pin that no clock reaches reads -inf. One run from a clean checkout stopped on such a
# register, which the other builds did not have; it is left out of the balancing and named here, so
# that the timing checks downstream judge it.
proc refresh_arrivals {} {
  array unset ::arrival
  set missing {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set time [get_property $pin arrival_max_rise]
    if {abs($time) < 1e9} {
      set ::arrival($name) $time
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    utl::warn FLW 41 "[llength $missing] register clock pins without a clock arrival, left out of the\
      balancing: [lrange $missing 0 9]"
  }
}

proc clock_arrival {inst} {
  return $::arrival([$inst getName])
}

# Return the late arrivals at every top register below a clock net, through buffers and clock gates
proc subtree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[top_register $inst]} {
      lappend found $inst
      continue
    }
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[subtree_registers $next]
      }
    }
  }
  return $found
}

proc subtree_arrivals {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[top_register $inst]} {
      lappend times [clock_arrival $inst]
      continue
    }
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend times {*}[subtree_arrivals $next]
      }
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the late arrivals at all top registers
proc top_arrivals {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_register $inst]} {
      lappend times [clock_arrival $inst]
    }
  }
  return $times
}

# Insert a chain of buffers between a clock net and some of its loads, placed at the loads' centre
proc delay_loads {net iterms count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x [expr {$ix / [llength $iterms]}]
    incr y [expr {$iy / [llength $iterms]}]
  }
  set feed $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set number [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master clkdelay_$number]
    set output [odb::dbNet_create $block clkdelay_net_$number]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 270 * ($stage % 4)}]
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
}

# Match the top's local trees and the slices
# A slice's own tree adds its insertion delay behind its clock pin. In the routed third slice build
# its flops arrive 294.0 to 326.5 ps behind the pin at SS on extracted parasitics (mean 310.2 ps), so
# its registers see the clock in a window centred 310 ps after the slice pin. The
# slice taps and the top taps sit on the same H-tree leaves, so the target for the top's registers is
# that centre. Delay is added where many registers share it: ahead of a clock gate, at the root of a
# tap's ungated tree, or at a leaf, and a late clock gate is fed from higher in its tree. Delay on a
# shared branch adds no skew between the registers behind it, and keeps the unshared clock path
# between neighbouring registers short, which hold across them depends on.
set slice_centre 310.0
set stage_delay 26.0
proc slice_pin_arrival {} {
  set times {}
  for {set index 0} {$index < 4} {incr index} {
    lappend times [get_property [get_pins u_slice$index/clk] arrival_max_rise]
  }
  return [mean $times]
}
proc report_windows {label} {
  set times [top_arrivals]
  puts [format "cts: %s, top registers from %.1f to %.1f ps, mean %.1f ps, slice registers centred at %.1f ps" \
    $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [expr {[slice_pin_arrival] + $::slice_centre}]]
}
proc retime {} {
  detailed_placement
  estimate_parasitics -placement
  refresh_arrivals
}
refresh_arrivals
report_windows "local trees built"
set target [expr {[slice_pin_arrival] + $slice_centre}]
puts [format "cts: target for the top's registers %.1f ps" $target]

# Registers on port paths
# Port delays count from the registers' mean arrival and their hold bounds are 0, so a register that
# captures from an input port holds best a little before the mean, and one that launches to an output
# port a little after it. Sign-off allows them 30 ps either side of the mean.
set data_inputs [get_ports -quiet {pl* ch* ahb_*}]
set data_outputs [get_ports -quiet {pl* ch* ahb_*}]
set data_inputs [lsearch -all -inline -not -exact [lmap port $data_inputs {
  expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
set data_outputs [lsearch -all -inline -not -exact [lmap port $data_outputs {
  expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
array unset ::bias
# Ports among the endpoints and startpoints have no cell and are skipped.
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  set ::bias($name) -20.0
}
set launching 0
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  set ::bias($name) [expr {[info exists ::bias($name)] ? 0.0 : 20.0}]
  incr launching
}
# A register that captures from a slice output holds best a little early too: the slice's output
# arcs carry its own tree, whose late and early edges lie far apart.
set slice_outputs {}
foreach pin [get_pins u_slice*/*] {
  if {[get_property $pin direction] eq "output"} { lappend slice_outputs $pin }
}
set capturing 0
foreach pin [get_fanout -from $slice_outputs -endpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![info exists ::bias($name)]} {
    set ::bias($name) -20.0
    incr capturing
  }
}
puts "cts: [llength [array names ::bias]] registers on port paths, $launching launching to outputs, $capturing more capturing from slices"

# Return the mean target of a group of registers
proc group_target {insts} {
  set sum 0.0
  foreach inst $insts {
    set name [$inst getName]
    set sum [expr {$sum + $::target + ([info exists ::bias($name)] ? $::bias($name) : 0.0)}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Return the clock gates of the top
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# First, a clock gate whose registers arrive more than 30 ps after the target is fed one level
# higher in the tree, up to five times: the tree builder gives each gate a tree of its own below the
# tree that feeds it, so a gate far from its tap with many registers ends well after the rest.
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  foreach inst [clock_gates] {
    set registers [subtree_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set times [lmap register $registers {clock_arrival $register}]
    if {[mean $times] <= [group_target $registers] + 30.0} continue
    set clock_pin [$inst findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  }
  puts "cts: round $round, $moved late clock gates fed one level higher"
  if {!$moved} break
  estimate_parasitics -placement
  refresh_arrivals
}
report_windows "late clock gates raised"

# Feed the gates that are still late from gate taps
# The largest gated trees (95 to 128 registers) take 130 to 150 ps below their gate, so raising the
# gate to its top tap is not enough. Each top tap's region gets a gate tap on its H-tree leaf, placed
# among that region's late gates, and each late gate then gets a chain from it to its target.
set late {}
foreach inst [clock_gates] {
  set registers [subtree_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set times [lmap register $registers {clock_arrival $register}]
  if {[mean $times] - [group_target $registers] <= 30.0} continue
  lassign [$inst getLocation] x y
  set region 0
  set distance 1e18
  set index 0
  foreach tap $top_taps {
    set d [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
    if {$d < $distance} {
      set distance $d
      set region $index
    }
    incr index
  }
  lappend late [list $inst $region $x $y]
}
set late_gates 0
for {set region 0} {$region < [llength $top_taps]} {incr region} {
  set members [lsearch -all -inline -index 1 -integer $late $region]
  if {![llength $members]} continue

  # Place the gate tap at the centre of the region's late gates
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
  set leaf [lindex $top_taps $region 3]
  set net [add_clock_net gate_clk_$region]
  add_clock_buffer gate_tap_$region BUFx16f_ASAP7_75t_L $x $y $leaf $net
  foreach member $members {
    set clock_pin [[lindex $member 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  detailed_placement
  estimate_parasitics -placement
  refresh_arrivals

  # Delay each gate to its target
  foreach member $members {
    set inst [lindex $member 0]
    set registers [subtree_registers [[$inst findITerm GCLK] getNet]]
    set times [lmap register $registers {clock_arrival $register}]
    set count [expr {int(round(([group_target $registers] - [mean $times]) / $stage_delay))}]
    if {$count > 0} {
      delay_loads $net [list [$inst findITerm CLK]] $count
    }
    incr late_gates
  }
}
puts "cts: $late_gates late clock gates fed from gate taps"
retime
report_windows "late clock gates fed from gate taps"

# Then a clock gate whose registers arrive more than half a stage before the target gets a chain
# ahead of its clock pin.
set stages 0
set gates 0
foreach inst [clock_gates] {
  set registers [subtree_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set times [lmap register $registers {clock_arrival $register}]
  set count [expr {int(round(([group_target $registers] - [mean $times]) / $stage_delay))}]
  if {$count <= 0} continue
  set clock_pin [$inst findITerm CLK]
  delay_loads [$clock_pin getNet] [list $clock_pin] $count
  incr stages $count
  incr gates
}
puts "cts: $stages delay stages ahead of $gates early clock gates"
retime
report_windows "early clock gates delayed"

# Return the ungated top registers below a clock net, through buffers only
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[top_register $inst]} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[ungated_registers $next]
      }
    }
  }
  return $found
}

# Then each top tap's tree of ungated registers gets one chain at its root. The tree builder splits
# each tap net into a tree for the registers and one for the clock gates, whose roots it feeds.
foreach tap $top_taps {
  set net [lindex $tap 2]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set registers [ungated_registers [[$inst findITerm Y] getNet]]
    if {[llength $registers] < 8} continue
    set times [lmap register $registers {clock_arrival $register}]
    set count [expr {int(round(([group_target $registers] - [mean $times]) / $stage_delay))}]
    puts [format "cts: %s feeds %d ungated registers at %.1f ps, %d delay stages" [$inst getName] \
      [llength $registers] [mean $times] [expr {max($count, 0)}]]
    if {$count > 0} {
      delay_loads $net [list $iterm] $count
    }
  }
}
retime
report_windows "ungated trees delayed"

# Last, any clock net whose registers still arrive more than a stage before the target gets a chain
# of its own between the net and its registers.
set groups 0
set stages 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [top_register [$iterm getInst]]} {
      lappend registers $iterm
      lappend times [clock_arrival [$iterm getInst]]
    }
  }
  if {![llength $registers]} continue
  set count [expr {int(round(([group_target [lmap iterm $registers {$iterm getInst}]] - [mean $times]) / $stage_delay))}]
  if {$count < 2} continue
  delay_loads $net $registers $count
  incr groups
  incr stages $count
}
puts "cts: $stages delay stages for $groups early register groups"
retime
report_windows "early registers delayed"

# The plane buffers follow the top's registers less 30 ps, by chains ahead of their clock buffers.
# Fed two levels above a leaf they arrive about 250 ps before registers that were delayed to the
# target, which the paths into them would lose; 30 ps early keeps room for their 50 ps of hold.
set buffer_target [expr {[mean [top_arrivals]] - 30.0}]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set count [expr {int(round(($buffer_target - [get_property $pin arrival_max_rise]) / $stage_delay))}]
  set clock_pin [$inst findITerm [get_property $pin lib_pin_name]]
  set buffer_input [[[net_driver [$clock_pin getNet]] getInst] findITerm A]
  if {$count > 0} {
    delay_loads [$buffer_input getNet] [list $buffer_input] $count
  }
  puts [format "cts: %s at %.1f ps, %d delay stages toward %.1f ps" [$inst getName] \
    [get_property $pin arrival_max_rise] $count $buffer_target]
}
detailed_placement
estimate_parasitics -placement
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    puts [format "cts: %s clocked at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}

# Order each scan chain by clock branch
order_chains_by_clock 4

# Read the constraints again, so that the port delays count from the mean arrival of the final tree
read_constraints wagga_sb
estimate_parasitics -placement

# Report the tree
set file $::env(WSB_BUILD)/reports/cts.clock.rpt
file delete -force $file
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file
}
puts [exec cat $file]
report_stage_timing cts_tree
# The tree before repair, from which a repair can be tried again
write_db $::env(WSB_BUILD)/cts_tree.odb
# WSB_CTS_TREE_ONLY is a development switch that stops here. make never sets it.
if {[info exists ::env(WSB_CTS_TREE_ONLY)]} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  exit
}

# Repair setup, then hold
# The HB delay cells, which the platform bars with every other xp67 cell, are freed for hold repair.
# Setup: the first passes repaired hold only here, because setup repair ran over 570 iterations at -85
# to -100 ps without gain on the long crossings of the L of their floorplans. On the fifth pass's
# floorplan the misses after the tree are local: a placement at 4 threads (trial x1 of the sixth pass)
# left channel port 3's issue queue count loop at -170.8 ps, with a BUFx3 on 38.2 fF and the counter's
# bits 85 ps apart in clock arrival, where run s9 at 10 threads had -14.3 ps. Setup repair took that
# to +5.7 ps in 109 s, and hold repair after it kept +5.9 ps (trial x3).
# Slew and capacitance: on release build r2's top, global route (with the routing stage's 1.16 on
# every layer's capacitance) put 1.33 to 1.39 times the placement estimate's wire capacitance on the
# nets of over 5 fF (median 1.25, a tenth of them over 1.5), so the tree stage's repair left slews of
# up to 700 ps to the routing stage, whose repair_design at global route then ran for 40 minutes
# without a progress row (trial top8b of the eighth pass). The repair here therefore works on 1.4
# times the platform's signal wire capacitance, with the routing stage's margins, and the rest of
# the stage keeps that estimate.
set_wire_rc -signal -resistance 3.23151e-02 -capacitance [expr {1.4 * 1.73323e-01}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0 -max_passes 50 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose

# Legalize with the placement stage's reach
# The slew repair above buffers long nets along their wires, so a buffer can land over a slice. On
# a trial of the top at ffe12c9 the legalizer found no site within its default reach of 500 sites
# and 100 rows for one of them (load_slew18586, DPL-0036), as the routing stage did on release
# build r2.
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies
set constant_endpoints {channel_unit*.u_port.u_issue_queue.entry_data?51?$_DFF_P_/D}
check_constraints $constant_endpoints
estimate_parasitics -placement
report_stage_timing cts
report_design_area
write_db $::env(WSB_BUILD)/cts.odb
