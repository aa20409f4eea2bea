# Slice abstract and timing view

source $::env(WSB_ROOT)/flow/scripts/open.tcl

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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_constraints wsb_slice
}

write_timing_model -library_name wsb_slice_$corner -cell_name wsb_slice $::env(WSB_BUILD)/views/wsb_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(WSB_BUILD)/views/wsb_slice.lef
}
