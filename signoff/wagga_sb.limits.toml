# Wagga-SB top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 15,000 cells at the top, slices aside; synthesis settings alone move the count by half
cells = 30000

# the 2% static drop of each rail is shared with the slices, which take 0.5%
[limits]
ir_drop_pct = 1.5

# signals and the clock tree on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# fabric clock, 900 MHz, closed at SS 0.63 V 100 C and FF with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# plane links, west edge
[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# memory-channel ports, notch edges, next to the controller
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# AHB-Lite register port, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# estimated SRAM power
[power]
macro_mw.fakeram7_256x256 = 3.0

# two headers per cycle with evenly hashed addresses, from the workload run
[[goal]]
figure = "bench_headers_per_kcycle"
min = 1980

# the L outline fixed at RTL freeze: a bounding box of 429.8 x 224.91 um with its north-east quarter
# (206.24 x 106.11 um) notched out, sized for 53% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 96667
