# mru at the fast grade, core_clk 1.25 GHz, on the same layout as signoff/mru.toml
include = "signoff/mru_fast.limits.toml"
design = "design_fast.json"
patience = 3

[files]
synth = "build/synth/mru.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_fast_shift.sdc"]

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

# The power at this grade is recorded, not bounded: a layout within the
# mission grade's 95.4 mW stays below release 1.5's figure scaled to
# 1.25 GHz. Area and cell count are those of the same layout.
[[goal]]
figure = "cell_area_um2"
max = 11440

[[goal]]
figure = "synth_cells"
max = 52500
