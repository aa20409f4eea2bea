# Wagga-SB scoreboard slice: the specification's limits for one hardened slice

kind = "block"
kit = "asap7"

# planned 24,000 cells; synthesis settings alone move the count by half
cells = 48000

# the 2% static drop of each rail is shared with the top, which takes 1.5%
[limits]
ir_drop_pct = 0.5

# slices use M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# estimated SRAM power
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0
