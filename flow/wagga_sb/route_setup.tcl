# Top routing settings, sourced by the routing stage before global route

# Clock layers
# The global router gives one layer range to every net of the clock network (it finds them through
# the timer, so a net's signal type does not change it). With M5 to M7 for the 7,350 clock nets that
# the local trees and their delay chains make, it started from 76,552 overflowing gcell edges against
# 14,610 with M2 to M7, so the clock nets take every signal layer, the H-tree among them. The stage
# prints the layers of the H-tree's guides.
set_routing_layers -clock M2-M7

# Open M6 and M7 fully
# Over the slices M6 is the only horizontal layer left, and with the platform's 25% reserve the wires
# from the west half to S3, the channel ports and the north edges of S2 and S3 overflowed there
# (2,000 to 3,400 gcell edges, mostly over the west half of S2, not converging in 20 iterations).
# M6 and M7 hold no cell pins, so the reserve for pin access is not needed on them.
set_global_routing_layer_adjustment M6-M7 0.0
set guide_nets {clk htree_trunk htree_branch htree_west_leaf htree_east_leaf}

# Repair hold alone at the top, as at its clock tree stage: setup repair cannot shorten the long
# crossings that miss, and ran for hours on them. The shared routing stage calls repair_timing with
# -setup and -hold, so the top drops -setup here.
rename repair_timing repair_timing_with_setup
proc repair_timing {args} {
  set setup [lsearch -exact $args -setup]
  if {$setup >= 0} {
    set args [lreplace $args $setup $setup]
  }
  puts "route: the top repairs hold only"
  repair_timing_with_setup {*}$args
}

# Give the lower layers more room and the router more iterations
# With the matched clock tree and 6,688 hold buffers, global route ended its 30 iterations with one
# overflowing gcell edge over S2 (from 350 at iteration 5), and the router suggested a layer
# adjustment of 14% in place of the platform's 25%.
set_global_routing_layer_adjustment M2-M5 0.20
rename global_route global_route_with_iterations
proc global_route {args} {
  set index [lsearch -exact $args -congestion_iterations]
  if {$index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] 50]
  }
  global_route_with_iterations {*}$args
}
