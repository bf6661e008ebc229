include = "signoff/rri.limits.toml"
design = "designs/rri_w.json"

[vars]
w = "build/w"

[files]
synth = "$w/rri/synth.v"
def = "$w/rri/final.def"
gds = "$w/rri/final.gds"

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
lef = "$w/rri_bank/rri_bank.lef"
gds = "$w/rri_bank/final.gds"
lib = { slow = "$w/rri_bank/rri_bank_SS.lib", typical = "$w/rri_bank/rri_bank_TT.lib", fast = "$w/rri_bank/rri_bank_FF.lib" }
report = "build/signoff/rri_bank_w/report.json"

[[macro]]
name = "rri_repack"
lef = "$w/rri_repack/rri_repack.lef"
gds = "$w/rri_repack/final.gds"
lib = { slow = "$w/rri_repack/rri_repack_SS.lib", typical = "$w/rri_repack/rri_repack_TT.lib", fast = "$w/rri_repack/rri_repack_FF.lib" }
report = "build/signoff/rri_repack_w/report.json"

# the chip grid meets each of the top's M9 straps at vias 40 um apart, on rows of its own for
# VDD and VSS, so the drop is taken from those points and not from the whole strap
[power]
# written by scripts/ir_sources.py from build/w/rri/final.def: every vertical M9 strap,
# a point every 40 um, VDD from y = 12.45 and VSS from y = 32.45
sources.VDD = [
  ["M9", 10.76, 12.45], ["M9", 10.76, 52.45], ["M9", 10.76, 92.45], ["M9", 10.76, 132.45], ["M9", 10.76, 172.45], ["M9", 10.76, 212.45], ["M9", 10.76, 252.45],
  ["M9", 21.56, 12.45], ["M9", 21.56, 52.45], ["M9", 21.56, 92.45], ["M9", 21.56, 132.45], ["M9", 21.56, 172.45], ["M9", 21.56, 212.45], ["M9", 21.56, 252.45],
  ["M9", 32.36, 12.45], ["M9", 32.36, 52.45], ["M9", 32.36, 92.45], ["M9", 32.36, 132.45], ["M9", 32.36, 172.45], ["M9", 32.36, 212.45], ["M9", 32.36, 252.45],
  ["M9", 43.16, 12.45], ["M9", 43.16, 52.45], ["M9", 43.16, 92.45], ["M9", 43.16, 132.45], ["M9", 43.16, 172.45], ["M9", 43.16, 212.45], ["M9", 43.16, 252.45],
  ["M9", 53.96, 12.45], ["M9", 53.96, 52.45], ["M9", 53.96, 92.45], ["M9", 53.96, 132.45], ["M9", 53.96, 172.45], ["M9", 53.96, 212.45], ["M9", 53.96, 252.45],
  ["M9", 64.76, 12.45], ["M9", 64.76, 52.45], ["M9", 64.76, 92.45], ["M9", 64.76, 132.45], ["M9", 64.76, 172.45], ["M9", 64.76, 212.45], ["M9", 64.76, 252.45],
  ["M9", 75.56, 12.45], ["M9", 75.56, 52.45], ["M9", 75.56, 92.45], ["M9", 75.56, 132.45], ["M9", 75.56, 172.45], ["M9", 75.56, 212.45], ["M9", 75.56, 252.45],
  ["M9", 86.36, 12.45], ["M9", 86.36, 52.45], ["M9", 86.36, 92.45], ["M9", 86.36, 132.45], ["M9", 86.36, 172.45], ["M9", 86.36, 212.45], ["M9", 86.36, 252.45],
  ["M9", 97.16, 12.45], ["M9", 97.16, 52.45], ["M9", 97.16, 92.45], ["M9", 97.16, 132.45], ["M9", 97.16, 172.45], ["M9", 97.16, 212.45], ["M9", 97.16, 252.45],
  ["M9", 107.96, 12.45], ["M9", 107.96, 52.45], ["M9", 107.96, 92.45], ["M9", 107.96, 132.45], ["M9", 107.96, 172.45], ["M9", 107.96, 212.45], ["M9", 107.96, 252.45],
  ["M9", 118.76, 12.45], ["M9", 118.76, 52.45], ["M9", 118.76, 92.45], ["M9", 118.76, 132.45], ["M9", 118.76, 172.45], ["M9", 118.76, 212.45], ["M9", 118.76, 252.45],
  ["M9", 129.56, 12.45], ["M9", 129.56, 52.45], ["M9", 129.56, 92.45], ["M9", 129.56, 132.45], ["M9", 129.56, 172.45], ["M9", 129.56, 212.45], ["M9", 129.56, 252.45],
  ["M9", 140.36, 12.45], ["M9", 140.36, 52.45], ["M9", 140.36, 92.45], ["M9", 140.36, 132.45], ["M9", 140.36, 172.45], ["M9", 140.36, 212.45], ["M9", 140.36, 252.45],
  ["M9", 151.16, 12.45], ["M9", 151.16, 52.45], ["M9", 151.16, 92.45], ["M9", 151.16, 132.45], ["M9", 151.16, 172.45], ["M9", 151.16, 212.45], ["M9", 151.16, 252.45],
  ["M9", 161.96, 12.45], ["M9", 161.96, 52.45], ["M9", 161.96, 92.45], ["M9", 161.96, 132.45], ["M9", 161.96, 172.45], ["M9", 161.96, 212.45], ["M9", 161.96, 252.45],
  ["M9", 172.76, 12.45], ["M9", 172.76, 52.45], ["M9", 172.76, 92.45], ["M9", 172.76, 132.45], ["M9", 172.76, 172.45], ["M9", 172.76, 212.45], ["M9", 172.76, 252.45],
]
sources.VSS = [
  ["M9", 7.56, 32.45], ["M9", 7.56, 72.45], ["M9", 7.56, 112.45], ["M9", 7.56, 152.45], ["M9", 7.56, 192.45], ["M9", 7.56, 232.45], ["M9", 7.56, 272.45],
  ["M9", 18.36, 32.45], ["M9", 18.36, 72.45], ["M9", 18.36, 112.45], ["M9", 18.36, 152.45], ["M9", 18.36, 192.45], ["M9", 18.36, 232.45], ["M9", 18.36, 272.45],
  ["M9", 29.16, 32.45], ["M9", 29.16, 72.45], ["M9", 29.16, 112.45], ["M9", 29.16, 152.45], ["M9", 29.16, 192.45], ["M9", 29.16, 232.45], ["M9", 29.16, 272.45],
  ["M9", 39.96, 32.45], ["M9", 39.96, 72.45], ["M9", 39.96, 112.45], ["M9", 39.96, 152.45], ["M9", 39.96, 192.45], ["M9", 39.96, 232.45], ["M9", 39.96, 272.45],
  ["M9", 50.76, 32.45], ["M9", 50.76, 72.45], ["M9", 50.76, 112.45], ["M9", 50.76, 152.45], ["M9", 50.76, 192.45], ["M9", 50.76, 232.45], ["M9", 50.76, 272.45],
  ["M9", 61.56, 32.45], ["M9", 61.56, 72.45], ["M9", 61.56, 112.45], ["M9", 61.56, 152.45], ["M9", 61.56, 192.45], ["M9", 61.56, 232.45], ["M9", 61.56, 272.45],
  ["M9", 72.36, 32.45], ["M9", 72.36, 72.45], ["M9", 72.36, 112.45], ["M9", 72.36, 152.45], ["M9", 72.36, 192.45], ["M9", 72.36, 232.45], ["M9", 72.36, 272.45],
  ["M9", 83.16, 32.45], ["M9", 83.16, 72.45], ["M9", 83.16, 112.45], ["M9", 83.16, 152.45], ["M9", 83.16, 192.45], ["M9", 83.16, 232.45], ["M9", 83.16, 272.45],
  ["M9", 93.96, 32.45], ["M9", 93.96, 72.45], ["M9", 93.96, 112.45], ["M9", 93.96, 152.45], ["M9", 93.96, 192.45], ["M9", 93.96, 232.45], ["M9", 93.96, 272.45],
  ["M9", 104.76, 32.45], ["M9", 104.76, 72.45], ["M9", 104.76, 112.45], ["M9", 104.76, 152.45], ["M9", 104.76, 192.45], ["M9", 104.76, 232.45], ["M9", 104.76, 272.45],
  ["M9", 115.56, 32.45], ["M9", 115.56, 72.45], ["M9", 115.56, 112.45], ["M9", 115.56, 152.45], ["M9", 115.56, 192.45], ["M9", 115.56, 232.45], ["M9", 115.56, 272.45],
  ["M9", 126.36, 32.45], ["M9", 126.36, 72.45], ["M9", 126.36, 112.45], ["M9", 126.36, 152.45], ["M9", 126.36, 192.45], ["M9", 126.36, 232.45], ["M9", 126.36, 272.45],
  ["M9", 137.16, 32.45], ["M9", 137.16, 72.45], ["M9", 137.16, 112.45], ["M9", 137.16, 152.45], ["M9", 137.16, 192.45], ["M9", 137.16, 232.45], ["M9", 137.16, 272.45],
  ["M9", 147.96, 32.45], ["M9", 147.96, 72.45], ["M9", 147.96, 112.45], ["M9", 147.96, 152.45], ["M9", 147.96, 192.45], ["M9", 147.96, 232.45], ["M9", 147.96, 272.45],
  ["M9", 158.76, 32.45], ["M9", 158.76, 72.45], ["M9", 158.76, 112.45], ["M9", 158.76, 152.45], ["M9", 158.76, 192.45], ["M9", 158.76, 232.45], ["M9", 158.76, 272.45],
  ["M9", 169.56, 32.45], ["M9", 169.56, 72.45], ["M9", 169.56, 112.45], ["M9", 169.56, 152.45], ["M9", 169.56, 192.45], ["M9", 169.56, 232.45], ["M9", 169.56, 272.45],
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
