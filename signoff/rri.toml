include = "signoff/rri.limits.toml"
design = "design.json"

[files]
synth = "build/rri/synth.v"
def = "build/rri/final.def"
gds = "build/rri/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rri_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rri_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "rri_bank"
lef = "build/rri_bank/rri_bank.lef"
gds = "build/rri_bank/final.gds"
lib = { slow = "build/rri_bank/rri_bank_slow.lib", fast = "build/rri_bank/rri_bank_fast.lib", typical = "build/rri_bank/rri_bank_typical.lib" }

[[macro]]
name = "rri_repack"
lef = "build/rri_repack/rri_repack.lef"
gds = "build/rri_repack/final.gds"
lib = { slow = "build/rri_repack/rri_repack_slow.lib", fast = "build/rri_repack/rri_repack_fast.lib", typical = "build/rri_repack/rri_repack_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# port budgets that the locked limits leave out: drivers and loads, the fab reset, scan, the shift
# mode, and the requester ports, whose locked entry names them with a pattern that matches no port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.250]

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

# clock-domain crossings, all inside the register path between fab_clk and ctrl_clk
[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "the channel reset is asynchronous at the pin and enters the ctrl domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the bus reset deasserts in step with fab_clk and reaches the ctrl domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "four-phase request from the fab side, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.acknowledge", "u_reg_crossing.ready"]
reason = "four-phase acknowledge, and the ctrl side's ready flag that is the fab side's copy of the ctrl reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_address", "u_ahb_slave.held_write", "u_ahb_slave.held_write_data"]
reason = "held from the address and data phases until the acknowledge, and taken by the ctrl side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.held_read_data"]
reason = "held from the access until the next request, and taken by the fab side on the synchronized acknowledge"
