# Wagga-SB top constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set ::wsb_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ::wsb_mode $::env(SIGNOFF_MODE)
} else {
  set ::wsb_mode func
}

# Clock
set ::wsb_period [dict get {func 1111 flow 1111 shift 10000} $::wsb_mode]
create_clock -name clk -period $::wsb_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test mode
if {$::wsb_mode eq "shift"} {
  # scan_en selects the scan inputs of every flop and opens every clock gate for the whole shift
  set_case_analysis 1 [get_ports scan_en]
} elseif {$::wsb_mode eq "func"} {
  # Functional operation keeps scan deselected and the reset synchronizer in the reset path
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# The flow's own mode leaves both free, so that the shift paths get hold repair and scan_en a buffer tree.

# Fanout limit for the flow
# Global placement already repairs wide nets, so the limit must hold from there on, or scan_en
# becomes a chain of buffers that later repair can't turn into a tree.
if {$::wsb_mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The plane buffers have a typical view only, so they take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Plane links, west edge
set plane_inputs [get_ports {pl*_hdr_valid pl*_hdr[*] pl*_dat_valid pl*_dat[*]}]
set plane_outputs [get_ports {pl*_hdr_credit pl*_dat_credit pl*_rsp_valid pl*_rsp[*]}]
set_input_delay {*}$outside -max 500 $plane_inputs
set_input_delay {*}$outside -min 0 $plane_inputs
set_output_delay {*}$outside -max 500 $plane_outputs
set_output_delay {*}$outside -min 0 $plane_outputs

# Channel ports, notch edges
set channel_inputs [get_ports {ch*_req_credit ch*_ack_valid ch*_ack_tag[*]}]
set channel_outputs [get_ports {ch*_req_valid ch*_req[*] ch*_dat_valid ch*_dat[*]}]
set_input_delay {*}$outside -max 390 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 390 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# AHB-Lite register port, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 610 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 610 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Reset
# rst_n is asynchronous and only the two-flop synchronizer samples it (in test, the reset register
# behind the bypass), so it has no hold check. The bound keeps the pin-to-synchronizer wire under half a cycle.
# Its input delay counts from the clock edge at the port, not from the registers' mean arrival, because
# set_max_delay -ignore_clock_latency would otherwise lose that arrival (465 ps once the tree is built)
# from its 555 ps.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 555 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan and test ports, south edge
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en and test_mode settle before a shift or capture begins. The flow's own mode gives them no
# delay, so that repair sizes their trees for slew rather than for a one-cycle path that never occurs.
set_input_delay {*}$outside -max [dict get {func 400 flow 0 shift 400} $::wsb_mode] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$::wsb_mode ne "func"} {
  set_input_delay {*}$outside -max [dict get {flow 0 shift 400} $::wsb_mode] [get_ports test_mode]
  set_input_delay {*}$outside -min 0 [get_ports test_mode]
}
# The flow's mode alone: a delay of 0 still leaves a one-cycle setup path from the registers' mean
# arrival (500 ps after the tree), which repair chased for over 500 passes at the slice's scan_en pin.
# Neither port has a one-cycle path in any mode that sign-off times (each holds them by case
# analysis, and shift runs at 10 ns), so the flow times their hold alone.
if {$::wsb_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
