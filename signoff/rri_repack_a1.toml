include = "signoff/rri_repack.limits.toml"
design = "designs/rri_repack_a1.json"

[vars]
a1 = "build/a1"

[files]
synth = "$a1/rri_repack/synth.v"
def = "$a1/rri_repack/final.def"
gds = "$a1/rri_repack/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rri_repack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rri_repack_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# port budgets of the partition, derived in the plan (Sizes and margins)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bank*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# stepping A1 starts from the signed-off A0 layout and may change only the wires and vias up to
# M6, where the level routes its signals
[frozen]
start = "$a1/rri_repack/start.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the four-credit start is built from spare cells and wiring on the A0 layout"

# no instance is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
