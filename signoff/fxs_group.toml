include = "signoff/fxs_group.limits.toml"
design = "designs/fxs_group.json"

# the gate-level activity build of a level at full size outlasts the default time-outs when
# the machine is shared
patience = 3

[files]
synth = "build/fxs_group/synth.v"
def = "build/fxs_group/final.def"
gds = "build/fxs_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxs_group.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fxs_group.sdc"]
vars = { SDC_MODE = "shift" }

# the same budgets serve all four placements
[[timing.port]]
name = "*"
input_ns = [0.040, 0.280]
output_ns = [-0.050, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, the chains are stitched after global placement, and the clock gates that synthesis infers get test_mode as their test enable"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "the partition registers of the interface specification (section Registers) hold at most 26 data bits and an active flag in bit 31, so bits 26 to 30 of the write data are read nowhere"
