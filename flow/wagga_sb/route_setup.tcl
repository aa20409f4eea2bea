# Top routing settings, sourced by the routing stage before global route

# Keep the clock on M5 to M7 and the trunk on M7
# The global router gives one layer range to every net of the clock network (it finds them through
# the timer, so a net's signal type does not change it), so the H-tree's branches take M6, the only
# horizontal layer of the range, and the local trees M5 to M7 as well. M5 is closed along the trunk,
# which then runs on M7.
set_routing_layers -clock M5-M7
set trunk_x [lindex [[[ord::get_db_block] findInst htree_root] getLocation] 0]
set_global_routing_region_adjustment [list [expr {$trunk_x / 1000.0 - 1}] 4 [expr {$trunk_x / 1000.0 + 2}] 112] \
  -layer M5 -adjustment 1.0

# Open M6 and M7 fully
# Over the slices M6 is the only horizontal layer left, and with the platform's 25% reserve the wires
# from the west half to S3, the channel ports and the north edges of S2 and S3 overflowed there
# (2,000 to 4,000 gcell edges, mostly over the west half of S2, without converging in 25 iterations).
# M6 and M7 hold no cell pins, so the reserve for pin access is not needed on them.
set_global_routing_layer_adjustment M6-M7 0.0
set guide_nets {clk htree_trunk htree_branch htree_west_leaf htree_east_leaf}
