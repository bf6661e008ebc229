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
lib = { slow = "build/rri_bank/rri_bank_SS.lib", typical = "build/rri_bank/rri_bank_TT.lib", fast = "build/rri_bank/rri_bank_FF.lib" }

[[macro]]
name = "rri_repack"
lef = "build/rri_repack/rri_repack.lef"
gds = "build/rri_repack/final.gds"
lib = { slow = "build/rri_repack/rri_repack_SS.lib", typical = "build/rri_repack/rri_repack_TT.lib", fast = "build/rri_repack/rri_repack_FF.lib" }

# the chip grid meets each of the top's M9 straps at vias 40 um apart, on rows of its own for
# VDD and VSS 20 um apart, since one chip layer above M9 runs along a row and reaches one net
# there, so the drop is taken from those points and not from the whole strap; the VSS rows start
# at the south edge, under the south strip, as in W
[power]
# written by scripts/ir_sources.py from build/rri/final.def: every vertical M9 strap,
# a point every 40 um, VDD from y = 22.45 and VSS from y = 2.45
sources.VDD = [
  ["M9", 10.76, 22.45], ["M9", 10.76, 62.45], ["M9", 10.76, 102.45], ["M9", 10.76, 142.45], ["M9", 10.76, 182.45], ["M9", 10.76, 222.45], ["M9", 10.76, 262.45], ["M9", 10.76, 302.45], ["M9", 10.76, 342.45], ["M9", 10.76, 382.45], ["M9", 10.76, 422.45], ["M9", 10.76, 462.45], ["M9", 10.76, 502.45],
  ["M9", 21.56, 22.45], ["M9", 21.56, 62.45], ["M9", 21.56, 102.45], ["M9", 21.56, 142.45], ["M9", 21.56, 182.45], ["M9", 21.56, 222.45], ["M9", 21.56, 262.45], ["M9", 21.56, 302.45], ["M9", 21.56, 342.45], ["M9", 21.56, 382.45], ["M9", 21.56, 422.45], ["M9", 21.56, 462.45], ["M9", 21.56, 502.45],
  ["M9", 32.36, 22.45], ["M9", 32.36, 62.45], ["M9", 32.36, 102.45], ["M9", 32.36, 142.45], ["M9", 32.36, 182.45], ["M9", 32.36, 222.45], ["M9", 32.36, 262.45], ["M9", 32.36, 302.45], ["M9", 32.36, 342.45], ["M9", 32.36, 382.45], ["M9", 32.36, 422.45], ["M9", 32.36, 462.45], ["M9", 32.36, 502.45],
  ["M9", 43.16, 22.45], ["M9", 43.16, 62.45], ["M9", 43.16, 102.45], ["M9", 43.16, 142.45], ["M9", 43.16, 182.45], ["M9", 43.16, 222.45], ["M9", 43.16, 262.45], ["M9", 43.16, 302.45], ["M9", 43.16, 342.45], ["M9", 43.16, 382.45], ["M9", 43.16, 422.45], ["M9", 43.16, 462.45], ["M9", 43.16, 502.45],
  ["M9", 53.96, 22.45], ["M9", 53.96, 62.45], ["M9", 53.96, 102.45], ["M9", 53.96, 142.45], ["M9", 53.96, 182.45], ["M9", 53.96, 222.45], ["M9", 53.96, 262.45], ["M9", 53.96, 302.45], ["M9", 53.96, 342.45], ["M9", 53.96, 382.45], ["M9", 53.96, 422.45], ["M9", 53.96, 462.45], ["M9", 53.96, 502.45],
  ["M9", 64.76, 22.45], ["M9", 64.76, 62.45], ["M9", 64.76, 102.45], ["M9", 64.76, 142.45], ["M9", 64.76, 182.45], ["M9", 64.76, 222.45], ["M9", 64.76, 262.45], ["M9", 64.76, 302.45], ["M9", 64.76, 342.45], ["M9", 64.76, 382.45], ["M9", 64.76, 422.45], ["M9", 64.76, 462.45], ["M9", 64.76, 502.45],
  ["M9", 75.56, 22.45], ["M9", 75.56, 62.45], ["M9", 75.56, 102.45], ["M9", 75.56, 142.45], ["M9", 75.56, 182.45], ["M9", 75.56, 222.45], ["M9", 75.56, 262.45], ["M9", 75.56, 302.45], ["M9", 75.56, 342.45], ["M9", 75.56, 382.45], ["M9", 75.56, 422.45], ["M9", 75.56, 462.45], ["M9", 75.56, 502.45],
  ["M9", 86.36, 22.45], ["M9", 86.36, 62.45], ["M9", 86.36, 102.45], ["M9", 86.36, 142.45], ["M9", 86.36, 182.45], ["M9", 86.36, 222.45], ["M9", 86.36, 262.45], ["M9", 86.36, 302.45], ["M9", 86.36, 342.45], ["M9", 86.36, 382.45], ["M9", 86.36, 422.45], ["M9", 86.36, 462.45], ["M9", 86.36, 502.45],
  ["M9", 97.16, 22.45], ["M9", 97.16, 62.45], ["M9", 97.16, 102.45], ["M9", 97.16, 142.45], ["M9", 97.16, 182.45], ["M9", 97.16, 222.45], ["M9", 97.16, 262.45], ["M9", 97.16, 302.45], ["M9", 97.16, 342.45], ["M9", 97.16, 382.45], ["M9", 97.16, 422.45], ["M9", 97.16, 462.45], ["M9", 97.16, 502.45],
  ["M9", 107.96, 22.45], ["M9", 107.96, 62.45], ["M9", 107.96, 102.45], ["M9", 107.96, 142.45], ["M9", 107.96, 182.45], ["M9", 107.96, 222.45], ["M9", 107.96, 262.45], ["M9", 107.96, 302.45], ["M9", 107.96, 342.45], ["M9", 107.96, 382.45], ["M9", 107.96, 422.45], ["M9", 107.96, 462.45], ["M9", 107.96, 502.45],
]
sources.VSS = [
  ["M9", 7.56, 2.45], ["M9", 7.56, 42.45], ["M9", 7.56, 82.45], ["M9", 7.56, 122.45], ["M9", 7.56, 162.45], ["M9", 7.56, 202.45], ["M9", 7.56, 242.45], ["M9", 7.56, 282.45], ["M9", 7.56, 322.45], ["M9", 7.56, 362.45], ["M9", 7.56, 402.45], ["M9", 7.56, 442.45], ["M9", 7.56, 482.45],
  ["M9", 18.36, 2.45], ["M9", 18.36, 42.45], ["M9", 18.36, 82.45], ["M9", 18.36, 122.45], ["M9", 18.36, 162.45], ["M9", 18.36, 202.45], ["M9", 18.36, 242.45], ["M9", 18.36, 282.45], ["M9", 18.36, 322.45], ["M9", 18.36, 362.45], ["M9", 18.36, 402.45], ["M9", 18.36, 442.45], ["M9", 18.36, 482.45],
  ["M9", 29.16, 2.45], ["M9", 29.16, 42.45], ["M9", 29.16, 82.45], ["M9", 29.16, 122.45], ["M9", 29.16, 162.45], ["M9", 29.16, 202.45], ["M9", 29.16, 242.45], ["M9", 29.16, 282.45], ["M9", 29.16, 322.45], ["M9", 29.16, 362.45], ["M9", 29.16, 402.45], ["M9", 29.16, 442.45], ["M9", 29.16, 482.45],
  ["M9", 39.96, 2.45], ["M9", 39.96, 42.45], ["M9", 39.96, 82.45], ["M9", 39.96, 122.45], ["M9", 39.96, 162.45], ["M9", 39.96, 202.45], ["M9", 39.96, 242.45], ["M9", 39.96, 282.45], ["M9", 39.96, 322.45], ["M9", 39.96, 362.45], ["M9", 39.96, 402.45], ["M9", 39.96, 442.45], ["M9", 39.96, 482.45],
  ["M9", 50.76, 2.45], ["M9", 50.76, 42.45], ["M9", 50.76, 82.45], ["M9", 50.76, 122.45], ["M9", 50.76, 162.45], ["M9", 50.76, 202.45], ["M9", 50.76, 242.45], ["M9", 50.76, 282.45], ["M9", 50.76, 322.45], ["M9", 50.76, 362.45], ["M9", 50.76, 402.45], ["M9", 50.76, 442.45], ["M9", 50.76, 482.45],
  ["M9", 61.56, 2.45], ["M9", 61.56, 42.45], ["M9", 61.56, 82.45], ["M9", 61.56, 122.45], ["M9", 61.56, 162.45], ["M9", 61.56, 202.45], ["M9", 61.56, 242.45], ["M9", 61.56, 282.45], ["M9", 61.56, 322.45], ["M9", 61.56, 362.45], ["M9", 61.56, 402.45], ["M9", 61.56, 442.45], ["M9", 61.56, 482.45],
  ["M9", 72.36, 2.45], ["M9", 72.36, 42.45], ["M9", 72.36, 82.45], ["M9", 72.36, 122.45], ["M9", 72.36, 162.45], ["M9", 72.36, 202.45], ["M9", 72.36, 242.45], ["M9", 72.36, 282.45], ["M9", 72.36, 322.45], ["M9", 72.36, 362.45], ["M9", 72.36, 402.45], ["M9", 72.36, 442.45], ["M9", 72.36, 482.45],
  ["M9", 83.16, 2.45], ["M9", 83.16, 42.45], ["M9", 83.16, 82.45], ["M9", 83.16, 122.45], ["M9", 83.16, 162.45], ["M9", 83.16, 202.45], ["M9", 83.16, 242.45], ["M9", 83.16, 282.45], ["M9", 83.16, 322.45], ["M9", 83.16, 362.45], ["M9", 83.16, 402.45], ["M9", 83.16, 442.45], ["M9", 83.16, 482.45],
  ["M9", 93.96, 2.45], ["M9", 93.96, 42.45], ["M9", 93.96, 82.45], ["M9", 93.96, 122.45], ["M9", 93.96, 162.45], ["M9", 93.96, 202.45], ["M9", 93.96, 242.45], ["M9", 93.96, 282.45], ["M9", 93.96, 322.45], ["M9", 93.96, 362.45], ["M9", 93.96, 402.45], ["M9", 93.96, 442.45], ["M9", 93.96, 482.45],
  ["M9", 104.76, 2.45], ["M9", 104.76, 42.45], ["M9", 104.76, 82.45], ["M9", 104.76, 122.45], ["M9", 104.76, 162.45], ["M9", 104.76, 202.45], ["M9", 104.76, 242.45], ["M9", 104.76, 282.45], ["M9", 104.76, 322.45], ["M9", 104.76, 362.45], ["M9", 104.76, 402.45], ["M9", 104.76, 442.45], ["M9", 104.76, 482.45],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# port budgets that the locked limits leave out: drivers and loads, the fab reset, scan and the shift mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
to = ["u_reset.u_fab_sync.*"]
modes = ["func"]
reason = "the bus reset deasserts in step with fab_clk, which it resets directly, and reaches the ctrl domain only through a two-stage synchronizer"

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

# bus inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register takes write data above bit 15, and the slave treats sequential and non-sequential transfers alike, as the interface manual states"
