# Scoreboard slice, hardened four times at the top
include = "signoff/wsb_slice.limits.toml"
design = "designs/wsb_slice.json"

[files]
synth = "build/flow/wsb_slice/synth.v"
odb = "build/flow/wsb_slice/final.odb"
gds = "build/flow/wsb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsb_slice.sdc"]

# own behavioural models with the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement"

# Slice budgets, from the mean clock arrival. The reset fans out to every flop inside the
# slice, so the top registers it beside the slice pin and gives it the smaller budget.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.30]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
