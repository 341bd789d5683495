# Sign-off configuration of the tag engine
include = "signoff/tag_engine.limits.toml"
design = "design.json"
patience = 3

# The build folder can be named on the command line (-D build=...) to judge another run's layout
[vars]
build = "build/tag_engine"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Our own models write without OR, as the macros do, and hold rd_out while ce_in is low
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The bump pads of the power grid: 16 um pads at a 50 um pitch, checkerboarded, each over one
# M9 strap of its net and fed at three points along it
sources.VDD = [
    ["M9", 21.0, 19.0], ["M9", 21.0, 25.0], ["M9", 21.0, 31.0],
    ["M9", 121.0, 19.0], ["M9", 121.0, 25.0], ["M9", 121.0, 31.0],
    ["M9", 221.0, 19.0], ["M9", 221.0, 25.0], ["M9", 221.0, 31.0],
    ["M9", 71.0, 69.0], ["M9", 71.0, 75.0], ["M9", 71.0, 81.0],
    ["M9", 171.0, 69.0], ["M9", 171.0, 75.0], ["M9", 171.0, 81.0],
    ["M9", 21.0, 119.0], ["M9", 21.0, 125.0], ["M9", 21.0, 131.0],
    ["M9", 121.0, 119.0], ["M9", 121.0, 125.0], ["M9", 121.0, 131.0],
    ["M9", 221.0, 119.0], ["M9", 221.0, 125.0], ["M9", 221.0, 131.0],
]
sources.VSS = [
    ["M9", 79.0, 19.0], ["M9", 79.0, 25.0], ["M9", 79.0, 31.0],
    ["M9", 179.0, 19.0], ["M9", 179.0, 25.0], ["M9", 179.0, 31.0],
    ["M9", 29.0, 69.0], ["M9", 29.0, 75.0], ["M9", 29.0, 81.0],
    ["M9", 129.0, 69.0], ["M9", 129.0, 75.0], ["M9", 129.0, 81.0],
    ["M9", 229.0, 69.0], ["M9", 229.0, 75.0], ["M9", 229.0, 81.0],
    ["M9", 79.0, 119.0], ["M9", 79.0, 125.0], ["M9", 79.0, 131.0],
    ["M9", 179.0, 119.0], ["M9", 179.0, 125.0], ["M9", 179.0, 131.0],
]

# Ports that the specification's table leaves out: the AHB reset is timed as an hclk input, and
# clocks and the asynchronous reset have a driver but no budget
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_mc"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_mc_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The functional ports keep their budgets while scan shifts, and the scan ports keep theirs in
# functional mode, so that every port is timed in both modes
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings: the settings word into clk_mc, the status word back into hclk, and the
# asynchronous reset. Both words cross as held data under a four-phase request and acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.settings_req", "u_settings_cdc.settings_ack", "u_settings_cdc.status_req",
        "u_settings_cdc.status_ack", "u_settings_cdc.reload_pending"]
reason = "request, acknowledge and reload levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held_enable", "u_settings_cdc.held_epoch", "u_settings_cdc.held_l1_base",
        "u_settings_cdc.held_axi_attr"]
reason = "the settings word is held in hclk registers while the request is raised, and clk_mc loads it only on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held_status"]
reason = "the status word is held in clk_mc registers while the request is raised, and hclk loads it only on its synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_reset_sync.u_sync.stage1_q"]
modes = ["func"]
reason = "rst_mc_n is asynchronous and is released through the two-stage reset synchroniser"
