# Pohang-DSC sign-off configuration

include = "signoff/pdsc.limits.toml"
design = "design.json"

# Double every tool's time-out. The bench run close carries the close-race
# sweep, about 1.17 million cycles, and the netlist runs of the block of
# 1bf43fa simulated 1.36 us a second, so one start of it takes about 14 of
# the gate simulation's 20 minutes.
patience = 2

# The database defaults to the routed block. CI points it at the placed one
# with -D stage=3_1_global_place.
[vars]
build = "build/pdsc"
stage = "6_final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pdsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pdsc_shift.sdc"]

# Port drivers and loads of the SDC. Every data port has a BUFx2, and the
# clocks the strongest driver, in the entry for the remaining ports.
[[timing.port]]
name = "s_axis_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

# scan ports, idle in functional mode and timed like the A-scan input there
[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# scan shift budgets at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4.0

# typical-only views of the kit, with our own simulation models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, and the clock gates' test pins join scan_en there"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[22]", "m_axis_tuser[23]"]
reason = "the interface keeps bits 23:22 of the pixel TUSER at zero"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the last scan chain passes from the core clock to the ring clock"

# Reset synchronisers. In shift mode both resets are held inactive, and in
# capture the tester drives them through the bypass.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchroniser of its own clock, and rrst_n also by one of clk"

# request and acknowledge pairs between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req*", "u_cfg.ack*", "u_cfg.pull*", "u_cfg.status_req*", "u_ring.status_ack*"]
reason = "single-bit levels of the four-phase handshakes, each into a two-flop synchroniser"

# data words that the handshakes qualify
[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*", "u_cfg.status*"]
reason = "the shadow and the status word are held stable from before the request until after the acknowledge"

# Bumps on a regular 37.8 um array over the block, in columns that alternate
# VSS and VDD from the west edge, four of each, and rows 21.06 um plus
# multiples of 37.8 um up from the die's origin. Each bump sits over one M9
# strap of its net (VDD straps at x = 9.56 + 10.8k um, VSS at 4.16 + 10.8k
# um), and its 16 um pad is fed at five points along the strap under it.
# Starting the array at the west edge puts a VSS column 19 um from the strip
# east of the last bank, whose clock buffers draw the most current. The
# array is the chip's, so the outer pads overhang the block's edges by up
# to 5 um, and only the points over the block feed it.
[power]
sources.VDD = [
  ["M9", 41.96, 13.06], ["M9", 41.96, 17.06], ["M9", 41.96, 21.06], ["M9", 41.96, 25.06], ["M9", 41.96, 29.06],
  ["M9", 41.96, 50.86], ["M9", 41.96, 54.86], ["M9", 41.96, 58.86], ["M9", 41.96, 62.86], ["M9", 41.96, 66.86],
  ["M9", 41.96, 88.66], ["M9", 41.96, 92.66], ["M9", 41.96, 96.66], ["M9", 41.96, 100.66], ["M9", 41.96, 104.66],
  ["M9", 41.96, 126.46], ["M9", 41.96, 130.46], ["M9", 41.96, 134.46], ["M9", 41.96, 138.46], ["M9", 41.96, 142.46],
  ["M9", 41.96, 164.26], ["M9", 41.96, 168.26], ["M9", 41.96, 172.26], ["M9", 41.96, 176.26], ["M9", 41.96, 180.26],
  ["M9", 117.56, 13.06], ["M9", 117.56, 17.06], ["M9", 117.56, 21.06], ["M9", 117.56, 25.06], ["M9", 117.56, 29.06],
  ["M9", 117.56, 50.86], ["M9", 117.56, 54.86], ["M9", 117.56, 58.86], ["M9", 117.56, 62.86], ["M9", 117.56, 66.86],
  ["M9", 117.56, 88.66], ["M9", 117.56, 92.66], ["M9", 117.56, 96.66], ["M9", 117.56, 100.66], ["M9", 117.56, 104.66],
  ["M9", 117.56, 126.46], ["M9", 117.56, 130.46], ["M9", 117.56, 134.46], ["M9", 117.56, 138.46], ["M9", 117.56, 142.46],
  ["M9", 117.56, 164.26], ["M9", 117.56, 168.26], ["M9", 117.56, 172.26], ["M9", 117.56, 176.26], ["M9", 117.56, 180.26],
  ["M9", 193.16, 13.06], ["M9", 193.16, 17.06], ["M9", 193.16, 21.06], ["M9", 193.16, 25.06], ["M9", 193.16, 29.06],
  ["M9", 193.16, 50.86], ["M9", 193.16, 54.86], ["M9", 193.16, 58.86], ["M9", 193.16, 62.86], ["M9", 193.16, 66.86],
  ["M9", 193.16, 88.66], ["M9", 193.16, 92.66], ["M9", 193.16, 96.66], ["M9", 193.16, 100.66], ["M9", 193.16, 104.66],
  ["M9", 193.16, 126.46], ["M9", 193.16, 130.46], ["M9", 193.16, 134.46], ["M9", 193.16, 138.46], ["M9", 193.16, 142.46],
  ["M9", 193.16, 164.26], ["M9", 193.16, 168.26], ["M9", 193.16, 172.26], ["M9", 193.16, 176.26], ["M9", 193.16, 180.26],
  ["M9", 268.76, 13.06], ["M9", 268.76, 17.06], ["M9", 268.76, 21.06], ["M9", 268.76, 25.06], ["M9", 268.76, 29.06],
  ["M9", 268.76, 50.86], ["M9", 268.76, 54.86], ["M9", 268.76, 58.86], ["M9", 268.76, 62.86], ["M9", 268.76, 66.86],
  ["M9", 268.76, 88.66], ["M9", 268.76, 92.66], ["M9", 268.76, 96.66], ["M9", 268.76, 100.66], ["M9", 268.76, 104.66],
  ["M9", 268.76, 126.46], ["M9", 268.76, 130.46], ["M9", 268.76, 134.46], ["M9", 268.76, 138.46], ["M9", 268.76, 142.46],
  ["M9", 268.76, 164.26], ["M9", 268.76, 168.26], ["M9", 268.76, 172.26], ["M9", 268.76, 176.26], ["M9", 268.76, 180.26],
]
sources.VSS = [
  ["M9", 4.16, 13.06], ["M9", 4.16, 17.06], ["M9", 4.16, 21.06], ["M9", 4.16, 25.06], ["M9", 4.16, 29.06],
  ["M9", 4.16, 50.86], ["M9", 4.16, 54.86], ["M9", 4.16, 58.86], ["M9", 4.16, 62.86], ["M9", 4.16, 66.86],
  ["M9", 4.16, 88.66], ["M9", 4.16, 92.66], ["M9", 4.16, 96.66], ["M9", 4.16, 100.66], ["M9", 4.16, 104.66],
  ["M9", 4.16, 126.46], ["M9", 4.16, 130.46], ["M9", 4.16, 134.46], ["M9", 4.16, 138.46], ["M9", 4.16, 142.46],
  ["M9", 4.16, 164.26], ["M9", 4.16, 168.26], ["M9", 4.16, 172.26], ["M9", 4.16, 176.26], ["M9", 4.16, 180.26],
  ["M9", 79.76, 13.06], ["M9", 79.76, 17.06], ["M9", 79.76, 21.06], ["M9", 79.76, 25.06], ["M9", 79.76, 29.06],
  ["M9", 79.76, 50.86], ["M9", 79.76, 54.86], ["M9", 79.76, 58.86], ["M9", 79.76, 62.86], ["M9", 79.76, 66.86],
  ["M9", 79.76, 88.66], ["M9", 79.76, 92.66], ["M9", 79.76, 96.66], ["M9", 79.76, 100.66], ["M9", 79.76, 104.66],
  ["M9", 79.76, 126.46], ["M9", 79.76, 130.46], ["M9", 79.76, 134.46], ["M9", 79.76, 138.46], ["M9", 79.76, 142.46],
  ["M9", 79.76, 164.26], ["M9", 79.76, 168.26], ["M9", 79.76, 172.26], ["M9", 79.76, 176.26], ["M9", 79.76, 180.26],
  ["M9", 155.36, 13.06], ["M9", 155.36, 17.06], ["M9", 155.36, 21.06], ["M9", 155.36, 25.06], ["M9", 155.36, 29.06],
  ["M9", 155.36, 50.86], ["M9", 155.36, 54.86], ["M9", 155.36, 58.86], ["M9", 155.36, 62.86], ["M9", 155.36, 66.86],
  ["M9", 155.36, 88.66], ["M9", 155.36, 92.66], ["M9", 155.36, 96.66], ["M9", 155.36, 100.66], ["M9", 155.36, 104.66],
  ["M9", 155.36, 126.46], ["M9", 155.36, 130.46], ["M9", 155.36, 134.46], ["M9", 155.36, 138.46], ["M9", 155.36, 142.46],
  ["M9", 155.36, 164.26], ["M9", 155.36, 168.26], ["M9", 155.36, 172.26], ["M9", 155.36, 176.26], ["M9", 155.36, 180.26],
  ["M9", 230.96, 13.06], ["M9", 230.96, 17.06], ["M9", 230.96, 21.06], ["M9", 230.96, 25.06], ["M9", 230.96, 29.06],
  ["M9", 230.96, 50.86], ["M9", 230.96, 54.86], ["M9", 230.96, 58.86], ["M9", 230.96, 62.86], ["M9", 230.96, 66.86],
  ["M9", 230.96, 88.66], ["M9", 230.96, 92.66], ["M9", 230.96, 96.66], ["M9", 230.96, 100.66], ["M9", 230.96, 104.66],
  ["M9", 230.96, 126.46], ["M9", 230.96, 130.46], ["M9", 230.96, 134.46], ["M9", 230.96, 138.46], ["M9", 230.96, 142.46],
  ["M9", 230.96, 164.26], ["M9", 230.96, 168.26], ["M9", 230.96, 172.26], ["M9", 230.96, 176.26], ["M9", 230.96, 180.26],
]
