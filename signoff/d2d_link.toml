include = "signoff/d2d_link.limits.toml"
design = "designs/d2d_link.json"

# the build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/d2d_link/1_synth/d2d_link.v"
def = "$build/d2d_link/6_final/d2d_link.def"
gds = "$build/d2d_link/6_final/d2d_link.gds"

# port budgets, derived from the top's in doc/budgets.rst
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "txl_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dlv_grant"
input_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dlv_*"
output_ns = [0.0, 0.400]
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mbist_cmd_*"
input_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 0.170]
load_ff = 4

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.170]
load_ff = 4

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.170]
load_ff = 4

[[timing.port]]
name = "rdret_*"
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mbist_mode"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.270]
output_ns = [0.0, 4.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/d2d_link/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/d2d_link/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_link/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/d2d_link/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan, so the RTL holds the scan ports with its outputs tied low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the partition reads test_mode, because its scan flops switch on scan_en alone. The port stays so that both levels carry the same mode pins"

# power and area after the hold repair was derived per interface
[[goal]]
figure = "power_mw"
max = 62.0

[[goal]]
figure = "cell_area_um2"
max = 5400
