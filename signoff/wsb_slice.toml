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

# The slice's one writable register, the epoch length, is 16 bits wide; the register bus is 32.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 31 to 16 of a register write are ignored: the epoch length register is 16 bits"

# Bit 51 of an issued request carries the reserved opcode bit, which the slice always issues as 0 and
# the channel port ignores.
[[allow]]
what = "constant_output"
names = ["iss_req[51]"]
reason = "the reserved opcode bit of an issued request is always 0"
