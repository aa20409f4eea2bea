# Top routing layers
# The H-tree runs on M6 and M7. The global router assigns layers by net type, so the H-tree nets
# keep the clock type and the local trees below the taps are routed with the signal nets.
set_routing_layers -clock M6-M7
set htree_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[regexp {^(clk|htree_\w+)$} [$net getName]]} {
    incr htree_nets
  } else {
    $net setSigType SIGNAL
  }
}
if {$htree_nets != 5} {
  utl::error FLW 50 "expected the clock port net and four H-tree nets, found $htree_nets"
}
