# Gather-scatter unit, A stepping
include = "signoff/gsu.limits.toml"
design = "design.json"

# About 80,000 placed cells: give every tool three times its default time-out
patience = 3

[files]
synth = "build/gsu/1_synth.v"
odb = "build/gsu/6_final.odb"
gds = "build/gsu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_shift.sdc"]

# Kit macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan ports stand in the RTL with outputs tied low until the flow stitches the chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the gsu_reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them steady while it shifts"

# Reset states and handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.third_stage", "u_reg_reset_sync.third_stage"]
reason = "logic reset state of each domain, taken into the other domain by a two-flop gsu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake, each taken by a two-flop gsu_sync"

# Held handshake data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_write", "u_cdc.hold_addr", "u_cdc.hold_wdata"]
reason = "request held on reg_clk from before its toggle until the acknowledge, captured on clk when the synchronized request toggle starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata", "u_regs.acc_error"]
reason = "answer loaded on clk a cycle before the acknowledge toggle and held until the next access, captured on reg_clk on the synchronized acknowledge toggle"

# Ports that the logic leaves constant or unread
[[allow]]
what = "constant_output"
names = ["chn_cmd_tag[4]", "chn_wdata_tag[4]"]
reason = "channel tags are entry numbers, kept five bits wide at every size, so the top bit is 0 at 16 entries"

[[allow]]
what = "unread_input"
names = [
  "reg_req_wdata[3]", "reg_req_wdata[4]", "reg_req_wdata[5]", "reg_req_wdata[6]", "reg_req_wdata[7]",
  "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]",
  "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]",
  "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]",
]
reason = "no register on clk has a writable field in write data bits 3 to 7 or 16 to 31, and bit 2 is carried for the B stepping's status bit"

[power]
workload = "test=workload"

# Feed points on the M7 supply pins
# Supply enters where the base die's M8 straps cross the M7 straps, and the base die's M8 pitch is not
# fixed yet. Each rail is taken to have one M8 strap every 50 um, as under bumps 50 um apart on each
# rail, with VDD at y = 12.5 + 50k um and VSS midway between, so every strap gets at least two points.
# A denser M8 grid only lowers the drop. Redraw the points once the base die's grid is known.
sources.VDD = [
  ["M7", 8.648, 12.5], ["M7", 8.648, 62.5], ["M7", 8.648, 112.5], ["M7", 8.648, 162.5],
  ["M7", 30.248, 12.5], ["M7", 30.248, 62.5], ["M7", 30.248, 112.5], ["M7", 30.248, 162.5],
  ["M7", 51.848, 12.5], ["M7", 51.848, 62.5], ["M7", 51.848, 112.5], ["M7", 51.848, 162.5],
  ["M7", 73.448, 12.5], ["M7", 73.448, 62.5], ["M7", 73.448, 112.5], ["M7", 73.448, 162.5],
  ["M7", 95.048, 12.5], ["M7", 95.048, 62.5],
  ["M7", 116.648, 12.5], ["M7", 116.648, 62.5],
  ["M7", 138.248, 12.5], ["M7", 138.248, 62.5],
  ["M7", 159.848, 12.5], ["M7", 159.848, 62.5],
  ["M7", 181.448, 12.5], ["M7", 181.448, 62.5],
]
sources.VSS = [
  ["M7", 7.56, 37.5], ["M7", 7.56, 87.5], ["M7", 7.56, 137.5], ["M7", 7.56, 187.5],
  ["M7", 29.16, 37.5], ["M7", 29.16, 87.5], ["M7", 29.16, 137.5], ["M7", 29.16, 187.5],
  ["M7", 50.76, 37.5], ["M7", 50.76, 87.5], ["M7", 50.76, 137.5], ["M7", 50.76, 187.5],
  ["M7", 72.36, 37.5], ["M7", 72.36, 87.5], ["M7", 72.36, 137.5], ["M7", 72.36, 187.5],
  ["M7", 93.96, 37.5], ["M7", 93.96, 87.5], ["M7", 93.96, 137.5], ["M7", 93.96, 187.5],
  ["M7", 115.56, 37.5], ["M7", 115.56, 87.5],
  ["M7", 137.16, 37.5], ["M7", 137.16, 87.5],
  ["M7", 158.76, 37.5], ["M7", 158.76, 87.5],
  ["M7", 180.36, 37.5], ["M7", 180.36, 87.5],
  ["M7", 201.96, 37.5], ["M7", 201.96, 87.5],
]

# Port drivers and loads, from the derivations in the constraints
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 18

[[timing.port]]
name = "chn_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_req_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "reg_ack_*"
load_ff = 10

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Port budgets in scan shift
[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "chn_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "reg_req_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "reg_ack_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
