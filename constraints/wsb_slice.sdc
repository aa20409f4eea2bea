# Scoreboard slice constraints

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
# scan_en selects the scan inputs of every flop and opens every clock gate, so each mode holds it at its value.
# The flow's own mode leaves it free, so that the shift paths get hold repair and the enable gets a buffer tree.
if {$::wsb_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$::wsb_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# Leave the clock port undriven when writing the abstract, because write_timing_model adds the driver to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!([info exists ::env(WSB_VIEW)] && $::env(WSB_VIEW))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they take twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Arrivals from the ingress
set_input_delay {*}$outside -max 700 [get_ports {arr_valid[*] arr_hdr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {arr_valid[*] arr_hdr[*]}]
set_output_delay {*}$outside -max 700 [get_ports {arr_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {arr_credit[*]}]

# Issue toward the channel port and plane buffer
set_output_delay {*}$outside -max 700 [get_ports {iss_valid iss_req[*] iss_plane[*] iss_row[*]}]
set_output_delay {*}$outside -min 0 [get_ports {iss_valid iss_req[*] iss_plane[*] iss_row[*]}]
set_input_delay {*}$outside -max 700 [get_ports iss_credit]
set_input_delay {*}$outside -min 0 [get_ports iss_credit]

# Channel acknowledgements
set_input_delay {*}$outside -max 700 [get_ports {cmt_valid cmt_tag[*] cmt_outstanding}]
set_input_delay {*}$outside -min 0 [get_ports {cmt_valid cmt_tag[*] cmt_outstanding}]

# Responses toward the planes
set_output_delay {*}$outside -max 700 [get_ports {rsp_valid rsp_plane[*] rsp_data[*] rsp_write rsp_row[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_plane[*] rsp_data[*] rsp_write rsp_row[*]}]
set_input_delay {*}$outside -max 700 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# Register bus
set_input_delay {*}$outside -max 700 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 700 [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# Reset
# The top registers rst_n next to each slice, so its side needs 300 ps and the slice keeps the rest
# for its own reset fan-out.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# scan_en settles before a shift or capture begins. The flow's own mode gives it no delay, so that
# repair sizes its tree for slew rather than for a one-cycle path that never occurs.
set_input_delay {*}$outside -max [dict get {func 700 flow 0 shift 700} $::wsb_mode] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
