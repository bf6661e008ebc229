include = "signoff/rri_bank.limits.toml"
design = "designs/rri_bank_w1.json"

[vars]
w1 = "build/w1"

[files]
synth = "$w1/rri_bank/synth.v"
def = "$w1/rri_bank/final.def"
gds = "$w1/rri_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rri_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rri_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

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
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "stg_free*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "bk_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "rel_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ev_*"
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
