include = "signoff/cbt.limits.toml"
design = "designs/cbt.json"

[files]
synth = "build/cbt/1_synth.v"
odb = "build/cbt/6_final.odb"
gds = "build/cbt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbt_shift.sdc"]

# PARTITIONS
# Views are written from each partition's routed database, one corner per session.
[[macro]]
name = "cbt_way"
lef = "build/cbt_way/cbt_way.lef"
gds = "build/cbt_way/6_final.gds"
lib = { slow = "build/cbt_way/cbt_way_ss.lib", typical = "build/cbt_way/cbt_way_tt.lib", fast = "build/cbt_way/cbt_way_ff.lib" }
model = ["rtl/cbt_way.sv"]

[[macro]]
name = "cbt_lrn"
lef = "build/cbt_lrn/cbt_lrn.lef"
gds = "build/cbt_lrn/6_final.gds"
lib = { slow = "build/cbt_lrn/cbt_lrn_ss.lib", typical = "build/cbt_lrn/cbt_lrn_tt.lib", fast = "build/cbt_lrn/cbt_lrn_ff.lib" }
model = ["rtl/cbt_lrn.sv"]

# MEMORIES INSIDE THE PARTITIONS
# The kit's behavioural model of the SRAM ORs a write into the old word, and that of the
# register file has other ports, so ours stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops and stitches the top's two chains (14 on clk, 15 on apb_pclk) and joins the partitions' twelve and two. The RTL only declares the scan ports and ties scan_out low."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asynchronous at its pin and enters only the core reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "The APB reset is asynchronous at its pin and enters only the APB reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.req"]
reason = "The bridge's request enters the core domain through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.ack", "u_hub.core_ready"]
reason = "The core's acknowledge and its reset state (core ready) enter the APB domain, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_hub.req_addr", "u_hub.req_write", "u_hub.req_wdata"]
reason = "The bridge holds address, write flag and data stable while its request is high, and the core captures them behind a clock gate enabled by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_hub.ack_rdata", "u_hub.ack_error"]
reason = "The core holds read data and error stable while its acknowledge is high, and the bridge loads them only on the synchronized acknowledge."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The bridge starts an access from apb_psel in its setup phase and cannot raise apb_pready before the access phase (interface, section APB), so the enable carries nothing it needs."

# POWER
# The chip's M9 bumps over the die, written by scripts/bumps.py for the die of 561.2 x 280.8 um
# (feed points within the straps, which end 2.16 um inside the die).
# Each bump feeds its strap at five points under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 35.36, 17.0], ["M9", 35.36, 21.0], ["M9", 35.36, 25.0], ["M9", 35.36, 29.0], ["M9", 35.36, 33.0],
  ["M9", 35.36, 67.0], ["M9", 35.36, 71.0], ["M9", 35.36, 75.0], ["M9", 35.36, 79.0], ["M9", 35.36, 83.0],
  ["M9", 35.36, 117.0], ["M9", 35.36, 121.0], ["M9", 35.36, 125.0], ["M9", 35.36, 129.0], ["M9", 35.36, 133.0],
  ["M9", 35.36, 167.0], ["M9", 35.36, 171.0], ["M9", 35.36, 175.0], ["M9", 35.36, 179.0], ["M9", 35.36, 183.0],
  ["M9", 35.36, 217.0], ["M9", 35.36, 221.0], ["M9", 35.36, 225.0], ["M9", 35.36, 229.0], ["M9", 35.36, 233.0],
  ["M9", 35.36, 267.0], ["M9", 35.36, 271.0], ["M9", 35.36, 275.0], ["M9", 85.36, 17.0], ["M9", 85.36, 21.0],
  ["M9", 85.36, 25.0], ["M9", 85.36, 29.0], ["M9", 85.36, 33.0], ["M9", 85.36, 67.0], ["M9", 85.36, 71.0],
  ["M9", 85.36, 75.0], ["M9", 85.36, 79.0], ["M9", 85.36, 83.0], ["M9", 85.36, 117.0], ["M9", 85.36, 121.0],
  ["M9", 85.36, 125.0], ["M9", 85.36, 129.0], ["M9", 85.36, 133.0], ["M9", 85.36, 167.0], ["M9", 85.36, 171.0],
  ["M9", 85.36, 175.0], ["M9", 85.36, 179.0], ["M9", 85.36, 183.0], ["M9", 85.36, 217.0], ["M9", 85.36, 221.0],
  ["M9", 85.36, 225.0], ["M9", 85.36, 229.0], ["M9", 85.36, 233.0], ["M9", 85.36, 267.0], ["M9", 85.36, 271.0],
  ["M9", 85.36, 275.0], ["M9", 135.36, 17.0], ["M9", 135.36, 21.0], ["M9", 135.36, 25.0], ["M9", 135.36, 29.0],
  ["M9", 135.36, 33.0], ["M9", 135.36, 67.0], ["M9", 135.36, 71.0], ["M9", 135.36, 75.0], ["M9", 135.36, 79.0],
  ["M9", 135.36, 83.0], ["M9", 135.36, 117.0], ["M9", 135.36, 121.0], ["M9", 135.36, 125.0], ["M9", 135.36, 129.0],
  ["M9", 135.36, 133.0], ["M9", 135.36, 167.0], ["M9", 135.36, 171.0], ["M9", 135.36, 175.0], ["M9", 135.36, 179.0],
  ["M9", 135.36, 183.0], ["M9", 135.36, 217.0], ["M9", 135.36, 221.0], ["M9", 135.36, 225.0], ["M9", 135.36, 229.0],
  ["M9", 135.36, 233.0], ["M9", 135.36, 267.0], ["M9", 135.36, 271.0], ["M9", 135.36, 275.0], ["M9", 185.36, 17.0],
  ["M9", 185.36, 21.0], ["M9", 185.36, 25.0], ["M9", 185.36, 29.0], ["M9", 185.36, 33.0], ["M9", 185.36, 67.0],
  ["M9", 185.36, 71.0], ["M9", 185.36, 75.0], ["M9", 185.36, 79.0], ["M9", 185.36, 83.0], ["M9", 185.36, 117.0],
  ["M9", 185.36, 121.0], ["M9", 185.36, 125.0], ["M9", 185.36, 129.0], ["M9", 185.36, 133.0], ["M9", 185.36, 167.0],
  ["M9", 185.36, 171.0], ["M9", 185.36, 175.0], ["M9", 185.36, 179.0], ["M9", 185.36, 183.0], ["M9", 185.36, 217.0],
  ["M9", 185.36, 221.0], ["M9", 185.36, 225.0], ["M9", 185.36, 229.0], ["M9", 185.36, 233.0], ["M9", 185.36, 267.0],
  ["M9", 185.36, 271.0], ["M9", 185.36, 275.0], ["M9", 235.36, 17.0], ["M9", 235.36, 21.0], ["M9", 235.36, 25.0],
  ["M9", 235.36, 29.0], ["M9", 235.36, 33.0], ["M9", 235.36, 67.0], ["M9", 235.36, 71.0], ["M9", 235.36, 75.0],
  ["M9", 235.36, 79.0], ["M9", 235.36, 83.0], ["M9", 235.36, 117.0], ["M9", 235.36, 121.0], ["M9", 235.36, 125.0],
  ["M9", 235.36, 129.0], ["M9", 235.36, 133.0], ["M9", 235.36, 167.0], ["M9", 235.36, 171.0], ["M9", 235.36, 175.0],
  ["M9", 235.36, 179.0], ["M9", 235.36, 183.0], ["M9", 235.36, 217.0], ["M9", 235.36, 221.0], ["M9", 235.36, 225.0],
  ["M9", 235.36, 229.0], ["M9", 235.36, 233.0], ["M9", 235.36, 267.0], ["M9", 235.36, 271.0], ["M9", 235.36, 275.0],
  ["M9", 285.36, 17.0], ["M9", 285.36, 21.0], ["M9", 285.36, 25.0], ["M9", 285.36, 29.0], ["M9", 285.36, 33.0],
  ["M9", 285.36, 67.0], ["M9", 285.36, 71.0], ["M9", 285.36, 75.0], ["M9", 285.36, 79.0], ["M9", 285.36, 83.0],
  ["M9", 285.36, 117.0], ["M9", 285.36, 121.0], ["M9", 285.36, 125.0], ["M9", 285.36, 129.0], ["M9", 285.36, 133.0],
  ["M9", 285.36, 167.0], ["M9", 285.36, 171.0], ["M9", 285.36, 175.0], ["M9", 285.36, 179.0], ["M9", 285.36, 183.0],
  ["M9", 285.36, 217.0], ["M9", 285.36, 221.0], ["M9", 285.36, 225.0], ["M9", 285.36, 229.0], ["M9", 285.36, 233.0],
  ["M9", 285.36, 267.0], ["M9", 285.36, 271.0], ["M9", 285.36, 275.0], ["M9", 335.36, 17.0], ["M9", 335.36, 21.0],
  ["M9", 335.36, 25.0], ["M9", 335.36, 29.0], ["M9", 335.36, 33.0], ["M9", 335.36, 67.0], ["M9", 335.36, 71.0],
  ["M9", 335.36, 75.0], ["M9", 335.36, 79.0], ["M9", 335.36, 83.0], ["M9", 335.36, 117.0], ["M9", 335.36, 121.0],
  ["M9", 335.36, 125.0], ["M9", 335.36, 129.0], ["M9", 335.36, 133.0], ["M9", 335.36, 167.0], ["M9", 335.36, 171.0],
  ["M9", 335.36, 175.0], ["M9", 335.36, 179.0], ["M9", 335.36, 183.0], ["M9", 335.36, 217.0], ["M9", 335.36, 221.0],
  ["M9", 335.36, 225.0], ["M9", 335.36, 229.0], ["M9", 335.36, 233.0], ["M9", 335.36, 267.0], ["M9", 335.36, 271.0],
  ["M9", 335.36, 275.0], ["M9", 385.36, 17.0], ["M9", 385.36, 21.0], ["M9", 385.36, 25.0], ["M9", 385.36, 29.0],
  ["M9", 385.36, 33.0], ["M9", 385.36, 67.0], ["M9", 385.36, 71.0], ["M9", 385.36, 75.0], ["M9", 385.36, 79.0],
  ["M9", 385.36, 83.0], ["M9", 385.36, 117.0], ["M9", 385.36, 121.0], ["M9", 385.36, 125.0], ["M9", 385.36, 129.0],
  ["M9", 385.36, 133.0], ["M9", 385.36, 167.0], ["M9", 385.36, 171.0], ["M9", 385.36, 175.0], ["M9", 385.36, 179.0],
  ["M9", 385.36, 183.0], ["M9", 385.36, 217.0], ["M9", 385.36, 221.0], ["M9", 385.36, 225.0], ["M9", 385.36, 229.0],
  ["M9", 385.36, 233.0], ["M9", 385.36, 267.0], ["M9", 385.36, 271.0], ["M9", 385.36, 275.0], ["M9", 435.36, 17.0],
  ["M9", 435.36, 21.0], ["M9", 435.36, 25.0], ["M9", 435.36, 29.0], ["M9", 435.36, 33.0], ["M9", 435.36, 67.0],
  ["M9", 435.36, 71.0], ["M9", 435.36, 75.0], ["M9", 435.36, 79.0], ["M9", 435.36, 83.0], ["M9", 435.36, 117.0],
  ["M9", 435.36, 121.0], ["M9", 435.36, 125.0], ["M9", 435.36, 129.0], ["M9", 435.36, 133.0], ["M9", 435.36, 167.0],
  ["M9", 435.36, 171.0], ["M9", 435.36, 175.0], ["M9", 435.36, 179.0], ["M9", 435.36, 183.0], ["M9", 435.36, 217.0],
  ["M9", 435.36, 221.0], ["M9", 435.36, 225.0], ["M9", 435.36, 229.0], ["M9", 435.36, 233.0], ["M9", 435.36, 267.0],
  ["M9", 435.36, 271.0], ["M9", 435.36, 275.0], ["M9", 485.36, 17.0], ["M9", 485.36, 21.0], ["M9", 485.36, 25.0],
  ["M9", 485.36, 29.0], ["M9", 485.36, 33.0], ["M9", 485.36, 67.0], ["M9", 485.36, 71.0], ["M9", 485.36, 75.0],
  ["M9", 485.36, 79.0], ["M9", 485.36, 83.0], ["M9", 485.36, 117.0], ["M9", 485.36, 121.0], ["M9", 485.36, 125.0],
  ["M9", 485.36, 129.0], ["M9", 485.36, 133.0], ["M9", 485.36, 167.0], ["M9", 485.36, 171.0], ["M9", 485.36, 175.0],
  ["M9", 485.36, 179.0], ["M9", 485.36, 183.0], ["M9", 485.36, 217.0], ["M9", 485.36, 221.0], ["M9", 485.36, 225.0],
  ["M9", 485.36, 229.0], ["M9", 485.36, 233.0], ["M9", 485.36, 267.0], ["M9", 485.36, 271.0], ["M9", 485.36, 275.0],
  ["M9", 535.36, 17.0], ["M9", 535.36, 21.0], ["M9", 535.36, 25.0], ["M9", 535.36, 29.0], ["M9", 535.36, 33.0],
  ["M9", 535.36, 67.0], ["M9", 535.36, 71.0], ["M9", 535.36, 75.0], ["M9", 535.36, 79.0], ["M9", 535.36, 83.0],
  ["M9", 535.36, 117.0], ["M9", 535.36, 121.0], ["M9", 535.36, 125.0], ["M9", 535.36, 129.0], ["M9", 535.36, 133.0],
  ["M9", 535.36, 167.0], ["M9", 535.36, 171.0], ["M9", 535.36, 175.0], ["M9", 535.36, 179.0], ["M9", 535.36, 183.0],
  ["M9", 535.36, 217.0], ["M9", 535.36, 221.0], ["M9", 535.36, 225.0], ["M9", 535.36, 229.0], ["M9", 535.36, 233.0],
  ["M9", 535.36, 267.0], ["M9", 535.36, 271.0], ["M9", 535.36, 275.0],
]
sources.VSS = [
  ["M9", 7.16, 7.0], ["M9", 7.16, 11.0], ["M9", 7.16, 15.0], ["M9", 7.16, 19.0], ["M9", 7.16, 23.0],
  ["M9", 7.16, 57.0], ["M9", 7.16, 61.0], ["M9", 7.16, 65.0], ["M9", 7.16, 69.0], ["M9", 7.16, 73.0],
  ["M9", 7.16, 107.0], ["M9", 7.16, 111.0], ["M9", 7.16, 115.0], ["M9", 7.16, 119.0], ["M9", 7.16, 123.0],
  ["M9", 7.16, 157.0], ["M9", 7.16, 161.0], ["M9", 7.16, 165.0], ["M9", 7.16, 169.0], ["M9", 7.16, 173.0],
  ["M9", 7.16, 207.0], ["M9", 7.16, 211.0], ["M9", 7.16, 215.0], ["M9", 7.16, 219.0], ["M9", 7.16, 223.0],
  ["M9", 7.16, 257.0], ["M9", 7.16, 261.0], ["M9", 7.16, 265.0], ["M9", 7.16, 269.0], ["M9", 7.16, 273.0],
  ["M9", 57.16, 7.0], ["M9", 57.16, 11.0], ["M9", 57.16, 15.0], ["M9", 57.16, 19.0], ["M9", 57.16, 23.0],
  ["M9", 57.16, 57.0], ["M9", 57.16, 61.0], ["M9", 57.16, 65.0], ["M9", 57.16, 69.0], ["M9", 57.16, 73.0],
  ["M9", 57.16, 107.0], ["M9", 57.16, 111.0], ["M9", 57.16, 115.0], ["M9", 57.16, 119.0], ["M9", 57.16, 123.0],
  ["M9", 57.16, 157.0], ["M9", 57.16, 161.0], ["M9", 57.16, 165.0], ["M9", 57.16, 169.0], ["M9", 57.16, 173.0],
  ["M9", 57.16, 207.0], ["M9", 57.16, 211.0], ["M9", 57.16, 215.0], ["M9", 57.16, 219.0], ["M9", 57.16, 223.0],
  ["M9", 57.16, 257.0], ["M9", 57.16, 261.0], ["M9", 57.16, 265.0], ["M9", 57.16, 269.0], ["M9", 57.16, 273.0],
  ["M9", 107.16, 7.0], ["M9", 107.16, 11.0], ["M9", 107.16, 15.0], ["M9", 107.16, 19.0], ["M9", 107.16, 23.0],
  ["M9", 107.16, 57.0], ["M9", 107.16, 61.0], ["M9", 107.16, 65.0], ["M9", 107.16, 69.0], ["M9", 107.16, 73.0],
  ["M9", 107.16, 107.0], ["M9", 107.16, 111.0], ["M9", 107.16, 115.0], ["M9", 107.16, 119.0], ["M9", 107.16, 123.0],
  ["M9", 107.16, 157.0], ["M9", 107.16, 161.0], ["M9", 107.16, 165.0], ["M9", 107.16, 169.0], ["M9", 107.16, 173.0],
  ["M9", 107.16, 207.0], ["M9", 107.16, 211.0], ["M9", 107.16, 215.0], ["M9", 107.16, 219.0], ["M9", 107.16, 223.0],
  ["M9", 107.16, 257.0], ["M9", 107.16, 261.0], ["M9", 107.16, 265.0], ["M9", 107.16, 269.0], ["M9", 107.16, 273.0],
  ["M9", 157.16, 7.0], ["M9", 157.16, 11.0], ["M9", 157.16, 15.0], ["M9", 157.16, 19.0], ["M9", 157.16, 23.0],
  ["M9", 157.16, 57.0], ["M9", 157.16, 61.0], ["M9", 157.16, 65.0], ["M9", 157.16, 69.0], ["M9", 157.16, 73.0],
  ["M9", 157.16, 107.0], ["M9", 157.16, 111.0], ["M9", 157.16, 115.0], ["M9", 157.16, 119.0], ["M9", 157.16, 123.0],
  ["M9", 157.16, 157.0], ["M9", 157.16, 161.0], ["M9", 157.16, 165.0], ["M9", 157.16, 169.0], ["M9", 157.16, 173.0],
  ["M9", 157.16, 207.0], ["M9", 157.16, 211.0], ["M9", 157.16, 215.0], ["M9", 157.16, 219.0], ["M9", 157.16, 223.0],
  ["M9", 157.16, 257.0], ["M9", 157.16, 261.0], ["M9", 157.16, 265.0], ["M9", 157.16, 269.0], ["M9", 157.16, 273.0],
  ["M9", 207.16, 7.0], ["M9", 207.16, 11.0], ["M9", 207.16, 15.0], ["M9", 207.16, 19.0], ["M9", 207.16, 23.0],
  ["M9", 207.16, 57.0], ["M9", 207.16, 61.0], ["M9", 207.16, 65.0], ["M9", 207.16, 69.0], ["M9", 207.16, 73.0],
  ["M9", 207.16, 107.0], ["M9", 207.16, 111.0], ["M9", 207.16, 115.0], ["M9", 207.16, 119.0], ["M9", 207.16, 123.0],
  ["M9", 207.16, 157.0], ["M9", 207.16, 161.0], ["M9", 207.16, 165.0], ["M9", 207.16, 169.0], ["M9", 207.16, 173.0],
  ["M9", 207.16, 207.0], ["M9", 207.16, 211.0], ["M9", 207.16, 215.0], ["M9", 207.16, 219.0], ["M9", 207.16, 223.0],
  ["M9", 207.16, 257.0], ["M9", 207.16, 261.0], ["M9", 207.16, 265.0], ["M9", 207.16, 269.0], ["M9", 207.16, 273.0],
  ["M9", 257.16, 7.0], ["M9", 257.16, 11.0], ["M9", 257.16, 15.0], ["M9", 257.16, 19.0], ["M9", 257.16, 23.0],
  ["M9", 257.16, 57.0], ["M9", 257.16, 61.0], ["M9", 257.16, 65.0], ["M9", 257.16, 69.0], ["M9", 257.16, 73.0],
  ["M9", 257.16, 107.0], ["M9", 257.16, 111.0], ["M9", 257.16, 115.0], ["M9", 257.16, 119.0], ["M9", 257.16, 123.0],
  ["M9", 257.16, 157.0], ["M9", 257.16, 161.0], ["M9", 257.16, 165.0], ["M9", 257.16, 169.0], ["M9", 257.16, 173.0],
  ["M9", 257.16, 207.0], ["M9", 257.16, 211.0], ["M9", 257.16, 215.0], ["M9", 257.16, 219.0], ["M9", 257.16, 223.0],
  ["M9", 257.16, 257.0], ["M9", 257.16, 261.0], ["M9", 257.16, 265.0], ["M9", 257.16, 269.0], ["M9", 257.16, 273.0],
  ["M9", 307.16, 7.0], ["M9", 307.16, 11.0], ["M9", 307.16, 15.0], ["M9", 307.16, 19.0], ["M9", 307.16, 23.0],
  ["M9", 307.16, 57.0], ["M9", 307.16, 61.0], ["M9", 307.16, 65.0], ["M9", 307.16, 69.0], ["M9", 307.16, 73.0],
  ["M9", 307.16, 107.0], ["M9", 307.16, 111.0], ["M9", 307.16, 115.0], ["M9", 307.16, 119.0], ["M9", 307.16, 123.0],
  ["M9", 307.16, 157.0], ["M9", 307.16, 161.0], ["M9", 307.16, 165.0], ["M9", 307.16, 169.0], ["M9", 307.16, 173.0],
  ["M9", 307.16, 207.0], ["M9", 307.16, 211.0], ["M9", 307.16, 215.0], ["M9", 307.16, 219.0], ["M9", 307.16, 223.0],
  ["M9", 307.16, 257.0], ["M9", 307.16, 261.0], ["M9", 307.16, 265.0], ["M9", 307.16, 269.0], ["M9", 307.16, 273.0],
  ["M9", 357.16, 7.0], ["M9", 357.16, 11.0], ["M9", 357.16, 15.0], ["M9", 357.16, 19.0], ["M9", 357.16, 23.0],
  ["M9", 357.16, 57.0], ["M9", 357.16, 61.0], ["M9", 357.16, 65.0], ["M9", 357.16, 69.0], ["M9", 357.16, 73.0],
  ["M9", 357.16, 107.0], ["M9", 357.16, 111.0], ["M9", 357.16, 115.0], ["M9", 357.16, 119.0], ["M9", 357.16, 123.0],
  ["M9", 357.16, 157.0], ["M9", 357.16, 161.0], ["M9", 357.16, 165.0], ["M9", 357.16, 169.0], ["M9", 357.16, 173.0],
  ["M9", 357.16, 207.0], ["M9", 357.16, 211.0], ["M9", 357.16, 215.0], ["M9", 357.16, 219.0], ["M9", 357.16, 223.0],
  ["M9", 357.16, 257.0], ["M9", 357.16, 261.0], ["M9", 357.16, 265.0], ["M9", 357.16, 269.0], ["M9", 357.16, 273.0],
  ["M9", 407.16, 7.0], ["M9", 407.16, 11.0], ["M9", 407.16, 15.0], ["M9", 407.16, 19.0], ["M9", 407.16, 23.0],
  ["M9", 407.16, 57.0], ["M9", 407.16, 61.0], ["M9", 407.16, 65.0], ["M9", 407.16, 69.0], ["M9", 407.16, 73.0],
  ["M9", 407.16, 107.0], ["M9", 407.16, 111.0], ["M9", 407.16, 115.0], ["M9", 407.16, 119.0], ["M9", 407.16, 123.0],
  ["M9", 407.16, 157.0], ["M9", 407.16, 161.0], ["M9", 407.16, 165.0], ["M9", 407.16, 169.0], ["M9", 407.16, 173.0],
  ["M9", 407.16, 207.0], ["M9", 407.16, 211.0], ["M9", 407.16, 215.0], ["M9", 407.16, 219.0], ["M9", 407.16, 223.0],
  ["M9", 407.16, 257.0], ["M9", 407.16, 261.0], ["M9", 407.16, 265.0], ["M9", 407.16, 269.0], ["M9", 407.16, 273.0],
  ["M9", 457.16, 7.0], ["M9", 457.16, 11.0], ["M9", 457.16, 15.0], ["M9", 457.16, 19.0], ["M9", 457.16, 23.0],
  ["M9", 457.16, 57.0], ["M9", 457.16, 61.0], ["M9", 457.16, 65.0], ["M9", 457.16, 69.0], ["M9", 457.16, 73.0],
  ["M9", 457.16, 107.0], ["M9", 457.16, 111.0], ["M9", 457.16, 115.0], ["M9", 457.16, 119.0], ["M9", 457.16, 123.0],
  ["M9", 457.16, 157.0], ["M9", 457.16, 161.0], ["M9", 457.16, 165.0], ["M9", 457.16, 169.0], ["M9", 457.16, 173.0],
  ["M9", 457.16, 207.0], ["M9", 457.16, 211.0], ["M9", 457.16, 215.0], ["M9", 457.16, 219.0], ["M9", 457.16, 223.0],
  ["M9", 457.16, 257.0], ["M9", 457.16, 261.0], ["M9", 457.16, 265.0], ["M9", 457.16, 269.0], ["M9", 457.16, 273.0],
  ["M9", 507.16, 7.0], ["M9", 507.16, 11.0], ["M9", 507.16, 15.0], ["M9", 507.16, 19.0], ["M9", 507.16, 23.0],
  ["M9", 507.16, 57.0], ["M9", 507.16, 61.0], ["M9", 507.16, 65.0], ["M9", 507.16, 69.0], ["M9", 507.16, 73.0],
  ["M9", 507.16, 107.0], ["M9", 507.16, 111.0], ["M9", 507.16, 115.0], ["M9", 507.16, 119.0], ["M9", 507.16, 123.0],
  ["M9", 507.16, 157.0], ["M9", 507.16, 161.0], ["M9", 507.16, 165.0], ["M9", 507.16, 169.0], ["M9", 507.16, 173.0],
  ["M9", 507.16, 207.0], ["M9", 507.16, 211.0], ["M9", 507.16, 215.0], ["M9", 507.16, 219.0], ["M9", 507.16, 223.0],
  ["M9", 507.16, 257.0], ["M9", 507.16, 261.0], ["M9", 507.16, 265.0], ["M9", 507.16, 269.0], ["M9", 507.16, 273.0],
  ["M9", 557.16, 7.0], ["M9", 557.16, 11.0], ["M9", 557.16, 15.0], ["M9", 557.16, 19.0], ["M9", 557.16, 23.0],
  ["M9", 557.16, 57.0], ["M9", 557.16, 61.0], ["M9", 557.16, 65.0], ["M9", 557.16, 69.0], ["M9", 557.16, 73.0],
  ["M9", 557.16, 107.0], ["M9", 557.16, 111.0], ["M9", 557.16, 115.0], ["M9", 557.16, 119.0], ["M9", 557.16, 123.0],
  ["M9", 557.16, 157.0], ["M9", 557.16, 161.0], ["M9", 557.16, 165.0], ["M9", 557.16, 169.0], ["M9", 557.16, 173.0],
  ["M9", 557.16, 207.0], ["M9", 557.16, 211.0], ["M9", 557.16, 215.0], ["M9", 557.16, 219.0], ["M9", 557.16, 223.0],
  ["M9", 557.16, 257.0], ["M9", 557.16, 261.0], ["M9", 557.16, 265.0], ["M9", 557.16, 269.0], ["M9", 557.16, 273.0],
]
