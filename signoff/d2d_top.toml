include = "signoff/d2d_top.limits.toml"
design = "designs/d2d_top.json"
# The timing audit takes the top's 17,000 ports one at a time: 62 to 64
# minutes a mode at SS on the routed top, past the default hour.
patience = 4

# The top is signed off after its ECO stage on sign-off's own parasitics;
# the timing run that feeds the ECO reads the final stage (-D stage=6_final).
[vars]
stage = "7_eco"
build = "build"

[files]
synth = "$build/d2d_top/1_synth/d2d_top.v"
def = "$build/d2d_top/$stage/d2d_top.def"
gds = "$build/d2d_top/$stage/d2d_top.gds"

# scan_en holds the register clock gate open in shift, so clk_axi runs at the clk rate there;
# in capture the gate follows clk_axi_en as in functional use
[[timing.clock]]
name = "clk_axi"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_axi"
modes = ["capture"]
period_ns = 1.777776
uncertainty_ns = [0.008, 0.027]

# drivers and loads beside the locked budgets, and the budgets of the test modes and the other ports

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = "txl*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "txl*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rdret*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rdret*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fab*"
load_ff = 4

[[timing.port]]
name = "fab*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]

[[timing.port]]
name = "s_axi_*"
modes = ["capture"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.960]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
modes = ["capture"]
input_ns = [0.0, 0.960]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_axi_en"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mbist_mode"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/d2d_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/d2d_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/d2d_top/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "d2d_link"
lef = "$build/d2d_link/6_final/d2d_link.lef"
gds = "$build/d2d_link/6_final/d2d_link.gds"
lib = { slow = "$build/d2d_link/6_final/d2d_link_ss.lib", typical = "$build/d2d_link/6_final/d2d_link_tt.lib", fast = "$build/d2d_link/6_final/d2d_link_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan, so the RTL holds the scan ports with its outputs tied low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every register access completes with an OKAY response, as the specification's register interface states; unmapped addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = ["scan_out[71]"]
reason = "the top's eight scan port pairs serve as many chains as the balance rule needs, which is seven (ports 64 to 70); the eighth pair stays in the ports for a later chain, its output tied low"

[[allow]]
what = "unread_input"
names = ["scan_in[71]"]
reason = "the top's eight scan port pairs serve as many chains as the balance rule needs, which is seven (ports 64 to 70); the eighth scan input is not stitched"

# power of the die and area of the top's own cells, with the designed clock trunk
[[goal]]
figure = "power_mw"
max = 530

[[goal]]
figure = "cell_area_um2"
max = 5650
