# Reset path timing of the final top

set release $::env(WSB_RELEASE)
set out $::env(WSB_OUT)
set lib $::env(PLATFORM_DIR)/lib/NLDM

# read the slow corner of every threshold, the macros and the slice view
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib/$macro.lib
}
read_liberty $release/flow/wsb_slice/routed/views/wsb_slice_slow.lib
puts "reset paths: libraries read"

# load the routed top with its extracted parasitics
read_db $release/flow/wagga_sb/final.odb
set ::SIGNOFF_MODE func
read_sdc constraints/wagga_sb.sdc
read_spef $release/signoff/wagga_sb/parasitics/SS.spef
puts "reset paths: final.odb and SS.spef read"

# clock arrival at every reset flop
report_worst_slack -max
set names {}
foreach flop [concat [get_cells {u_reset_sync.sync*}] [get_cells {reset_stage*}] [get_cells {u_*_reset.rst_out_n*}]] {
  lappend names [get_full_name $flop]
}
foreach name [lsort $names] {
  set rise [get_property [get_pins $name/CLK] arrival_max_rise]
  puts [format "reset paths: clock arrival %-52s %8.1f ps" $name $rise]
}

# worst setup and hold through each stage
report_checks -path_delay max -from [get_cells {u_reset_sync.sync[0]*}] -to [get_cells {u_reset_sync.sync[1]*}] -format end
report_checks -path_delay min -from [get_cells {u_reset_sync.sync[0]*}] -to [get_cells {u_reset_sync.sync[1]*}] -format end
report_checks -path_delay min -from [get_cells {u_reset_sync.sync[1]*}] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [get_cells {u_reset_sync.sync[1]*}] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -from [get_cells {reset_stage* u_*_reset.rst_out_n*}] -format end
report_checks -path_delay max -from [get_cells {reset_stage* u_*_reset.rst_out_n*}] -format end
report_checks -path_delay min -from [get_cells {reset_stage*}] -to [get_ports {pl*_credit}] -format end

# write the delays of this corner for a timed simulation
write_sdf -corner default -divider . $out/final_SS.sdf
puts "reset paths: wrote $out/final_SS.sdf"
