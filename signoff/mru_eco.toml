# mru release 1.5: the plane disable register as a metal-only change on
# release 1.4's routed layout (make eco)
include = "signoff/mru.limits.toml"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/mru.v"
def = "build/eco/final/mru.def"
gds = "build/eco/final/mru.gds"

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

# Only the wiring of the changed nets may differ from release 1.4's routed
# layout: spare cells are reconnected in place, and the changed nets are
# routed on M1 to M6 and the vias V1 to V5 alone, since every wire across the
# east memory column must run on M6. The layers listed are those that must
# stay as they were.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change on spare cells; cells, fill, clock tree, pins and everything above M6 stay as release 1.4 signed them off"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.3's targets hold for the change too
[[goal]]
figure = "synth_cells"
max = 52500

[[goal]]
figure = "power_mw"
max = 93.0

[[goal]]
figure = "cell_area_um2"
max = 11300
