# Wagga-SB top level with four hardened slices
include = ["signoff/wagga_sb.limits.toml", "signoff/wagga_sb.bumps.toml"]
design = "designs/wagga_sb.json"
patience = 4

[files]
synth = "build/flow/wagga_sb/synth.v"
odb = "build/flow/wagga_sb/final.odb"
gds = "build/flow/wagga_sb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wagga_sb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wagga_sb.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "wsb_slice"
lef = "build/flow/wsb_slice/routed/views/wsb_slice.lef"
gds = "build/flow/wsb_slice/final.gds"
lib = { slow = "build/flow/wsb_slice/routed/views/wsb_slice_slow.lib", typical = "build/flow/wsb_slice/routed/views/wsb_slice_typical.lib", fast = "build/flow/wsb_slice/routed/views/wsb_slice_fast.lib" }

# the reset pin is sampled by the two-flop synchronizer alone
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the reset synchronizer"

# Reserved and unused bits of the interface (the interface document, request and header fields, and
# the top's register block)
[[allow]]
what = "constant_output"
names = ["ch0_req[51]", "ch1_req[51]", "ch2_req[51]", "ch3_req[51]"]
reason = "bit 51 of a channel request is the reserved bit of its opcode field, always 0"

[[allow]]
what = "unread_input"
names = ["pl0_hdr[39]", "pl1_hdr[39]", "pl2_hdr[39]", "pl3_hdr[39]"]
reason = "bit 39 of a plane header is the reserved bit of its opcode field, which the block ignores"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register block takes an address phase on ahb_htrans[1] alone: NONSEQ and SEQ are alike for single transfers, and IDLE and BUSY carry none"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports: a tester drives them from outside the die, so they get the widest port budget.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# test_mode comes from the tester with the scan ports and is held at 0 by case analysis in operation
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.40]

# In scan shift the functional ports keep the budgets that they have in operation.
[[timing.port]]
name = "pl*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
