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
  ["M9", 10.36, 17.0], ["M9", 10.36, 21.0], ["M9", 10.36, 25.0], ["M9", 10.36, 29.0], ["M9", 10.36, 33.0],
  ["M9", 10.36, 67.0], ["M9", 10.36, 71.0], ["M9", 10.36, 75.0], ["M9", 10.36, 79.0], ["M9", 10.36, 83.0],
  ["M9", 10.36, 117.0], ["M9", 10.36, 121.0], ["M9", 10.36, 125.0], ["M9", 10.36, 129.0], ["M9", 10.36, 133.0],
  ["M9", 10.36, 167.0], ["M9", 10.36, 171.0], ["M9", 10.36, 175.0], ["M9", 10.36, 179.0], ["M9", 10.36, 183.0],
  ["M9", 10.36, 217.0], ["M9", 10.36, 221.0], ["M9", 10.36, 225.0], ["M9", 10.36, 229.0], ["M9", 10.36, 233.0],
  ["M9", 10.36, 267.0], ["M9", 10.36, 271.0], ["M9", 10.36, 275.0], ["M9", 60.36, 17.0], ["M9", 60.36, 21.0],
  ["M9", 60.36, 25.0], ["M9", 60.36, 29.0], ["M9", 60.36, 33.0], ["M9", 60.36, 67.0], ["M9", 60.36, 71.0],
  ["M9", 60.36, 75.0], ["M9", 60.36, 79.0], ["M9", 60.36, 83.0], ["M9", 60.36, 117.0], ["M9", 60.36, 121.0],
  ["M9", 60.36, 125.0], ["M9", 60.36, 129.0], ["M9", 60.36, 133.0], ["M9", 60.36, 167.0], ["M9", 60.36, 171.0],
  ["M9", 60.36, 175.0], ["M9", 60.36, 179.0], ["M9", 60.36, 183.0], ["M9", 60.36, 217.0], ["M9", 60.36, 221.0],
  ["M9", 60.36, 225.0], ["M9", 60.36, 229.0], ["M9", 60.36, 233.0], ["M9", 60.36, 267.0], ["M9", 60.36, 271.0],
  ["M9", 60.36, 275.0], ["M9", 110.36, 17.0], ["M9", 110.36, 21.0], ["M9", 110.36, 25.0], ["M9", 110.36, 29.0],
  ["M9", 110.36, 33.0], ["M9", 110.36, 67.0], ["M9", 110.36, 71.0], ["M9", 110.36, 75.0], ["M9", 110.36, 79.0],
  ["M9", 110.36, 83.0], ["M9", 110.36, 117.0], ["M9", 110.36, 121.0], ["M9", 110.36, 125.0], ["M9", 110.36, 129.0],
  ["M9", 110.36, 133.0], ["M9", 110.36, 167.0], ["M9", 110.36, 171.0], ["M9", 110.36, 175.0], ["M9", 110.36, 179.0],
  ["M9", 110.36, 183.0], ["M9", 110.36, 217.0], ["M9", 110.36, 221.0], ["M9", 110.36, 225.0], ["M9", 110.36, 229.0],
  ["M9", 110.36, 233.0], ["M9", 110.36, 267.0], ["M9", 110.36, 271.0], ["M9", 110.36, 275.0], ["M9", 160.36, 17.0],
  ["M9", 160.36, 21.0], ["M9", 160.36, 25.0], ["M9", 160.36, 29.0], ["M9", 160.36, 33.0], ["M9", 160.36, 67.0],
  ["M9", 160.36, 71.0], ["M9", 160.36, 75.0], ["M9", 160.36, 79.0], ["M9", 160.36, 83.0], ["M9", 160.36, 117.0],
  ["M9", 160.36, 121.0], ["M9", 160.36, 125.0], ["M9", 160.36, 129.0], ["M9", 160.36, 133.0], ["M9", 160.36, 167.0],
  ["M9", 160.36, 171.0], ["M9", 160.36, 175.0], ["M9", 160.36, 179.0], ["M9", 160.36, 183.0], ["M9", 160.36, 217.0],
  ["M9", 160.36, 221.0], ["M9", 160.36, 225.0], ["M9", 160.36, 229.0], ["M9", 160.36, 233.0], ["M9", 160.36, 267.0],
  ["M9", 160.36, 271.0], ["M9", 160.36, 275.0], ["M9", 210.36, 17.0], ["M9", 210.36, 21.0], ["M9", 210.36, 25.0],
  ["M9", 210.36, 29.0], ["M9", 210.36, 33.0], ["M9", 210.36, 67.0], ["M9", 210.36, 71.0], ["M9", 210.36, 75.0],
  ["M9", 210.36, 79.0], ["M9", 210.36, 83.0], ["M9", 210.36, 117.0], ["M9", 210.36, 121.0], ["M9", 210.36, 125.0],
  ["M9", 210.36, 129.0], ["M9", 210.36, 133.0], ["M9", 210.36, 167.0], ["M9", 210.36, 171.0], ["M9", 210.36, 175.0],
  ["M9", 210.36, 179.0], ["M9", 210.36, 183.0], ["M9", 210.36, 217.0], ["M9", 210.36, 221.0], ["M9", 210.36, 225.0],
  ["M9", 210.36, 229.0], ["M9", 210.36, 233.0], ["M9", 210.36, 267.0], ["M9", 210.36, 271.0], ["M9", 210.36, 275.0],
  ["M9", 260.36, 17.0], ["M9", 260.36, 21.0], ["M9", 260.36, 25.0], ["M9", 260.36, 29.0], ["M9", 260.36, 33.0],
  ["M9", 260.36, 67.0], ["M9", 260.36, 71.0], ["M9", 260.36, 75.0], ["M9", 260.36, 79.0], ["M9", 260.36, 83.0],
  ["M9", 260.36, 117.0], ["M9", 260.36, 121.0], ["M9", 260.36, 125.0], ["M9", 260.36, 129.0], ["M9", 260.36, 133.0],
  ["M9", 260.36, 167.0], ["M9", 260.36, 171.0], ["M9", 260.36, 175.0], ["M9", 260.36, 179.0], ["M9", 260.36, 183.0],
  ["M9", 260.36, 217.0], ["M9", 260.36, 221.0], ["M9", 260.36, 225.0], ["M9", 260.36, 229.0], ["M9", 260.36, 233.0],
  ["M9", 260.36, 267.0], ["M9", 260.36, 271.0], ["M9", 260.36, 275.0], ["M9", 310.36, 17.0], ["M9", 310.36, 21.0],
  ["M9", 310.36, 25.0], ["M9", 310.36, 29.0], ["M9", 310.36, 33.0], ["M9", 310.36, 67.0], ["M9", 310.36, 71.0],
  ["M9", 310.36, 75.0], ["M9", 310.36, 79.0], ["M9", 310.36, 83.0], ["M9", 310.36, 117.0], ["M9", 310.36, 121.0],
  ["M9", 310.36, 125.0], ["M9", 310.36, 129.0], ["M9", 310.36, 133.0], ["M9", 310.36, 167.0], ["M9", 310.36, 171.0],
  ["M9", 310.36, 175.0], ["M9", 310.36, 179.0], ["M9", 310.36, 183.0], ["M9", 310.36, 217.0], ["M9", 310.36, 221.0],
  ["M9", 310.36, 225.0], ["M9", 310.36, 229.0], ["M9", 310.36, 233.0], ["M9", 310.36, 267.0], ["M9", 310.36, 271.0],
  ["M9", 310.36, 275.0], ["M9", 360.36, 17.0], ["M9", 360.36, 21.0], ["M9", 360.36, 25.0], ["M9", 360.36, 29.0],
  ["M9", 360.36, 33.0], ["M9", 360.36, 67.0], ["M9", 360.36, 71.0], ["M9", 360.36, 75.0], ["M9", 360.36, 79.0],
  ["M9", 360.36, 83.0], ["M9", 360.36, 117.0], ["M9", 360.36, 121.0], ["M9", 360.36, 125.0], ["M9", 360.36, 129.0],
  ["M9", 360.36, 133.0], ["M9", 360.36, 167.0], ["M9", 360.36, 171.0], ["M9", 360.36, 175.0], ["M9", 360.36, 179.0],
  ["M9", 360.36, 183.0], ["M9", 360.36, 217.0], ["M9", 360.36, 221.0], ["M9", 360.36, 225.0], ["M9", 360.36, 229.0],
  ["M9", 360.36, 233.0], ["M9", 360.36, 267.0], ["M9", 360.36, 271.0], ["M9", 360.36, 275.0], ["M9", 410.36, 17.0],
  ["M9", 410.36, 21.0], ["M9", 410.36, 25.0], ["M9", 410.36, 29.0], ["M9", 410.36, 33.0], ["M9", 410.36, 67.0],
  ["M9", 410.36, 71.0], ["M9", 410.36, 75.0], ["M9", 410.36, 79.0], ["M9", 410.36, 83.0], ["M9", 410.36, 117.0],
  ["M9", 410.36, 121.0], ["M9", 410.36, 125.0], ["M9", 410.36, 129.0], ["M9", 410.36, 133.0], ["M9", 410.36, 167.0],
  ["M9", 410.36, 171.0], ["M9", 410.36, 175.0], ["M9", 410.36, 179.0], ["M9", 410.36, 183.0], ["M9", 410.36, 217.0],
  ["M9", 410.36, 221.0], ["M9", 410.36, 225.0], ["M9", 410.36, 229.0], ["M9", 410.36, 233.0], ["M9", 410.36, 267.0],
  ["M9", 410.36, 271.0], ["M9", 410.36, 275.0], ["M9", 460.36, 17.0], ["M9", 460.36, 21.0], ["M9", 460.36, 25.0],
  ["M9", 460.36, 29.0], ["M9", 460.36, 33.0], ["M9", 460.36, 67.0], ["M9", 460.36, 71.0], ["M9", 460.36, 75.0],
  ["M9", 460.36, 79.0], ["M9", 460.36, 83.0], ["M9", 460.36, 117.0], ["M9", 460.36, 121.0], ["M9", 460.36, 125.0],
  ["M9", 460.36, 129.0], ["M9", 460.36, 133.0], ["M9", 460.36, 167.0], ["M9", 460.36, 171.0], ["M9", 460.36, 175.0],
  ["M9", 460.36, 179.0], ["M9", 460.36, 183.0], ["M9", 460.36, 217.0], ["M9", 460.36, 221.0], ["M9", 460.36, 225.0],
  ["M9", 460.36, 229.0], ["M9", 460.36, 233.0], ["M9", 460.36, 267.0], ["M9", 460.36, 271.0], ["M9", 460.36, 275.0],
  ["M9", 510.36, 17.0], ["M9", 510.36, 21.0], ["M9", 510.36, 25.0], ["M9", 510.36, 29.0], ["M9", 510.36, 33.0],
  ["M9", 510.36, 67.0], ["M9", 510.36, 71.0], ["M9", 510.36, 75.0], ["M9", 510.36, 79.0], ["M9", 510.36, 83.0],
  ["M9", 510.36, 117.0], ["M9", 510.36, 121.0], ["M9", 510.36, 125.0], ["M9", 510.36, 129.0], ["M9", 510.36, 133.0],
  ["M9", 510.36, 167.0], ["M9", 510.36, 171.0], ["M9", 510.36, 175.0], ["M9", 510.36, 179.0], ["M9", 510.36, 183.0],
  ["M9", 510.36, 217.0], ["M9", 510.36, 221.0], ["M9", 510.36, 225.0], ["M9", 510.36, 229.0], ["M9", 510.36, 233.0],
  ["M9", 510.36, 267.0], ["M9", 510.36, 271.0], ["M9", 510.36, 275.0],
]
sources.VSS = [
  ["M9", 32.16, 42.0], ["M9", 32.16, 46.0], ["M9", 32.16, 50.0], ["M9", 32.16, 54.0], ["M9", 32.16, 58.0],
  ["M9", 32.16, 92.0], ["M9", 32.16, 96.0], ["M9", 32.16, 100.0], ["M9", 32.16, 104.0], ["M9", 32.16, 108.0],
  ["M9", 32.16, 142.0], ["M9", 32.16, 146.0], ["M9", 32.16, 150.0], ["M9", 32.16, 154.0], ["M9", 32.16, 158.0],
  ["M9", 32.16, 192.0], ["M9", 32.16, 196.0], ["M9", 32.16, 200.0], ["M9", 32.16, 204.0], ["M9", 32.16, 208.0],
  ["M9", 32.16, 242.0], ["M9", 32.16, 246.0], ["M9", 32.16, 250.0], ["M9", 32.16, 254.0], ["M9", 32.16, 258.0],
  ["M9", 82.16, 42.0], ["M9", 82.16, 46.0], ["M9", 82.16, 50.0], ["M9", 82.16, 54.0], ["M9", 82.16, 58.0],
  ["M9", 82.16, 92.0], ["M9", 82.16, 96.0], ["M9", 82.16, 100.0], ["M9", 82.16, 104.0], ["M9", 82.16, 108.0],
  ["M9", 82.16, 142.0], ["M9", 82.16, 146.0], ["M9", 82.16, 150.0], ["M9", 82.16, 154.0], ["M9", 82.16, 158.0],
  ["M9", 82.16, 192.0], ["M9", 82.16, 196.0], ["M9", 82.16, 200.0], ["M9", 82.16, 204.0], ["M9", 82.16, 208.0],
  ["M9", 82.16, 242.0], ["M9", 82.16, 246.0], ["M9", 82.16, 250.0], ["M9", 82.16, 254.0], ["M9", 82.16, 258.0],
  ["M9", 132.16, 42.0], ["M9", 132.16, 46.0], ["M9", 132.16, 50.0], ["M9", 132.16, 54.0], ["M9", 132.16, 58.0],
  ["M9", 132.16, 92.0], ["M9", 132.16, 96.0], ["M9", 132.16, 100.0], ["M9", 132.16, 104.0], ["M9", 132.16, 108.0],
  ["M9", 132.16, 142.0], ["M9", 132.16, 146.0], ["M9", 132.16, 150.0], ["M9", 132.16, 154.0], ["M9", 132.16, 158.0],
  ["M9", 132.16, 192.0], ["M9", 132.16, 196.0], ["M9", 132.16, 200.0], ["M9", 132.16, 204.0], ["M9", 132.16, 208.0],
  ["M9", 132.16, 242.0], ["M9", 132.16, 246.0], ["M9", 132.16, 250.0], ["M9", 132.16, 254.0], ["M9", 132.16, 258.0],
  ["M9", 182.16, 42.0], ["M9", 182.16, 46.0], ["M9", 182.16, 50.0], ["M9", 182.16, 54.0], ["M9", 182.16, 58.0],
  ["M9", 182.16, 92.0], ["M9", 182.16, 96.0], ["M9", 182.16, 100.0], ["M9", 182.16, 104.0], ["M9", 182.16, 108.0],
  ["M9", 182.16, 142.0], ["M9", 182.16, 146.0], ["M9", 182.16, 150.0], ["M9", 182.16, 154.0], ["M9", 182.16, 158.0],
  ["M9", 182.16, 192.0], ["M9", 182.16, 196.0], ["M9", 182.16, 200.0], ["M9", 182.16, 204.0], ["M9", 182.16, 208.0],
  ["M9", 182.16, 242.0], ["M9", 182.16, 246.0], ["M9", 182.16, 250.0], ["M9", 182.16, 254.0], ["M9", 182.16, 258.0],
  ["M9", 232.16, 42.0], ["M9", 232.16, 46.0], ["M9", 232.16, 50.0], ["M9", 232.16, 54.0], ["M9", 232.16, 58.0],
  ["M9", 232.16, 92.0], ["M9", 232.16, 96.0], ["M9", 232.16, 100.0], ["M9", 232.16, 104.0], ["M9", 232.16, 108.0],
  ["M9", 232.16, 142.0], ["M9", 232.16, 146.0], ["M9", 232.16, 150.0], ["M9", 232.16, 154.0], ["M9", 232.16, 158.0],
  ["M9", 232.16, 192.0], ["M9", 232.16, 196.0], ["M9", 232.16, 200.0], ["M9", 232.16, 204.0], ["M9", 232.16, 208.0],
  ["M9", 232.16, 242.0], ["M9", 232.16, 246.0], ["M9", 232.16, 250.0], ["M9", 232.16, 254.0], ["M9", 232.16, 258.0],
  ["M9", 282.16, 42.0], ["M9", 282.16, 46.0], ["M9", 282.16, 50.0], ["M9", 282.16, 54.0], ["M9", 282.16, 58.0],
  ["M9", 282.16, 92.0], ["M9", 282.16, 96.0], ["M9", 282.16, 100.0], ["M9", 282.16, 104.0], ["M9", 282.16, 108.0],
  ["M9", 282.16, 142.0], ["M9", 282.16, 146.0], ["M9", 282.16, 150.0], ["M9", 282.16, 154.0], ["M9", 282.16, 158.0],
  ["M9", 282.16, 192.0], ["M9", 282.16, 196.0], ["M9", 282.16, 200.0], ["M9", 282.16, 204.0], ["M9", 282.16, 208.0],
  ["M9", 282.16, 242.0], ["M9", 282.16, 246.0], ["M9", 282.16, 250.0], ["M9", 282.16, 254.0], ["M9", 282.16, 258.0],
  ["M9", 332.16, 42.0], ["M9", 332.16, 46.0], ["M9", 332.16, 50.0], ["M9", 332.16, 54.0], ["M9", 332.16, 58.0],
  ["M9", 332.16, 92.0], ["M9", 332.16, 96.0], ["M9", 332.16, 100.0], ["M9", 332.16, 104.0], ["M9", 332.16, 108.0],
  ["M9", 332.16, 142.0], ["M9", 332.16, 146.0], ["M9", 332.16, 150.0], ["M9", 332.16, 154.0], ["M9", 332.16, 158.0],
  ["M9", 332.16, 192.0], ["M9", 332.16, 196.0], ["M9", 332.16, 200.0], ["M9", 332.16, 204.0], ["M9", 332.16, 208.0],
  ["M9", 332.16, 242.0], ["M9", 332.16, 246.0], ["M9", 332.16, 250.0], ["M9", 332.16, 254.0], ["M9", 332.16, 258.0],
  ["M9", 382.16, 42.0], ["M9", 382.16, 46.0], ["M9", 382.16, 50.0], ["M9", 382.16, 54.0], ["M9", 382.16, 58.0],
  ["M9", 382.16, 92.0], ["M9", 382.16, 96.0], ["M9", 382.16, 100.0], ["M9", 382.16, 104.0], ["M9", 382.16, 108.0],
  ["M9", 382.16, 142.0], ["M9", 382.16, 146.0], ["M9", 382.16, 150.0], ["M9", 382.16, 154.0], ["M9", 382.16, 158.0],
  ["M9", 382.16, 192.0], ["M9", 382.16, 196.0], ["M9", 382.16, 200.0], ["M9", 382.16, 204.0], ["M9", 382.16, 208.0],
  ["M9", 382.16, 242.0], ["M9", 382.16, 246.0], ["M9", 382.16, 250.0], ["M9", 382.16, 254.0], ["M9", 382.16, 258.0],
  ["M9", 432.16, 42.0], ["M9", 432.16, 46.0], ["M9", 432.16, 50.0], ["M9", 432.16, 54.0], ["M9", 432.16, 58.0],
  ["M9", 432.16, 92.0], ["M9", 432.16, 96.0], ["M9", 432.16, 100.0], ["M9", 432.16, 104.0], ["M9", 432.16, 108.0],
  ["M9", 432.16, 142.0], ["M9", 432.16, 146.0], ["M9", 432.16, 150.0], ["M9", 432.16, 154.0], ["M9", 432.16, 158.0],
  ["M9", 432.16, 192.0], ["M9", 432.16, 196.0], ["M9", 432.16, 200.0], ["M9", 432.16, 204.0], ["M9", 432.16, 208.0],
  ["M9", 432.16, 242.0], ["M9", 432.16, 246.0], ["M9", 432.16, 250.0], ["M9", 432.16, 254.0], ["M9", 432.16, 258.0],
  ["M9", 482.16, 42.0], ["M9", 482.16, 46.0], ["M9", 482.16, 50.0], ["M9", 482.16, 54.0], ["M9", 482.16, 58.0],
  ["M9", 482.16, 92.0], ["M9", 482.16, 96.0], ["M9", 482.16, 100.0], ["M9", 482.16, 104.0], ["M9", 482.16, 108.0],
  ["M9", 482.16, 142.0], ["M9", 482.16, 146.0], ["M9", 482.16, 150.0], ["M9", 482.16, 154.0], ["M9", 482.16, 158.0],
  ["M9", 482.16, 192.0], ["M9", 482.16, 196.0], ["M9", 482.16, 200.0], ["M9", 482.16, 204.0], ["M9", 482.16, 208.0],
  ["M9", 482.16, 242.0], ["M9", 482.16, 246.0], ["M9", 482.16, 250.0], ["M9", 482.16, 254.0], ["M9", 482.16, 258.0],
  ["M9", 532.16, 42.0], ["M9", 532.16, 46.0], ["M9", 532.16, 50.0], ["M9", 532.16, 54.0], ["M9", 532.16, 58.0],
  ["M9", 532.16, 92.0], ["M9", 532.16, 96.0], ["M9", 532.16, 100.0], ["M9", 532.16, 104.0], ["M9", 532.16, 108.0],
  ["M9", 532.16, 142.0], ["M9", 532.16, 146.0], ["M9", 532.16, 150.0], ["M9", 532.16, 154.0], ["M9", 532.16, 158.0],
  ["M9", 532.16, 192.0], ["M9", 532.16, 196.0], ["M9", 532.16, 200.0], ["M9", 532.16, 204.0], ["M9", 532.16, 208.0],
  ["M9", 532.16, 242.0], ["M9", 532.16, 246.0], ["M9", 532.16, 250.0], ["M9", 532.16, 254.0], ["M9", 532.16, 258.0],
]
