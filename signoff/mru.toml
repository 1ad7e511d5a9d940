# mru at the mission grade, core_clk 1.0625 GHz, on release 2.0's layout
include = "signoff/mru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mru.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

# Scan ports carry a delay in every mode. In func they only shift when scan_en
# rises, so they get a budget there too; in shift every port is timed against
# scan_clk at 10 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Release 2.0 targets at the mission grade: the workload's power at TT at
# most 95.4 mW and the cell area at most 11,440 um2, 3% and 6% over release
# 1.5, and at most 52,500 cells after synthesis
[[goal]]
figure = "power_mw"
max = 95.4

[[goal]]
figure = "cell_area_um2"
max = 11440

[[goal]]
figure = "synth_cells"
max = 52500
