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
lib = { slow = "build/cbt_way/cbt_way_SS.lib", typical = "build/cbt_way/cbt_way_TT.lib", fast = "build/cbt_way/cbt_way_FF.lib" }
model = ["rtl/cbt_way.sv"]

[[macro]]
name = "cbt_lrn"
lef = "build/cbt_lrn/cbt_lrn.lef"
gds = "build/cbt_lrn/6_final.gds"
lib = { slow = "build/cbt_lrn/cbt_lrn_SS.lib", typical = "build/cbt_lrn/cbt_lrn_TT.lib", fast = "build/cbt_lrn/cbt_lrn_FF.lib" }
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
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "In shift mode test_mode holds both synchronized resets inactive, and the synchronizer flops shift as chain members."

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

# POWER
# The chip's M9 bumps over the die, written by scripts/bumps.py for the first estimate of
# 540 x 270 um. Each bump feeds its strap at five points under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
  ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
  ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
  ["M9", 25.0, 167.0], ["M9", 25.0, 171.0], ["M9", 25.0, 175.0], ["M9", 25.0, 179.0], ["M9", 25.0, 183.0],
  ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0], ["M9", 25.0, 229.0], ["M9", 25.0, 233.0],
  ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
  ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
  ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
  ["M9", 75.0, 167.0], ["M9", 75.0, 171.0], ["M9", 75.0, 175.0], ["M9", 75.0, 179.0], ["M9", 75.0, 183.0],
  ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0], ["M9", 75.0, 229.0], ["M9", 75.0, 233.0],
  ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
  ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
  ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
  ["M9", 125.0, 167.0], ["M9", 125.0, 171.0], ["M9", 125.0, 175.0], ["M9", 125.0, 179.0], ["M9", 125.0, 183.0],
  ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0], ["M9", 125.0, 229.0], ["M9", 125.0, 233.0],
  ["M9", 175.0, 17.0], ["M9", 175.0, 21.0], ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0],
  ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0],
  ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0],
  ["M9", 175.0, 167.0], ["M9", 175.0, 171.0], ["M9", 175.0, 175.0], ["M9", 175.0, 179.0], ["M9", 175.0, 183.0],
  ["M9", 175.0, 217.0], ["M9", 175.0, 221.0], ["M9", 175.0, 225.0], ["M9", 175.0, 229.0], ["M9", 175.0, 233.0],
  ["M9", 225.0, 17.0], ["M9", 225.0, 21.0], ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0],
  ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0],
  ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0],
  ["M9", 225.0, 167.0], ["M9", 225.0, 171.0], ["M9", 225.0, 175.0], ["M9", 225.0, 179.0], ["M9", 225.0, 183.0],
  ["M9", 225.0, 217.0], ["M9", 225.0, 221.0], ["M9", 225.0, 225.0], ["M9", 225.0, 229.0], ["M9", 225.0, 233.0],
  ["M9", 275.0, 17.0], ["M9", 275.0, 21.0], ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0],
  ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0],
  ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0],
  ["M9", 275.0, 167.0], ["M9", 275.0, 171.0], ["M9", 275.0, 175.0], ["M9", 275.0, 179.0], ["M9", 275.0, 183.0],
  ["M9", 275.0, 217.0], ["M9", 275.0, 221.0], ["M9", 275.0, 225.0], ["M9", 275.0, 229.0], ["M9", 275.0, 233.0],
  ["M9", 325.0, 17.0], ["M9", 325.0, 21.0], ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0],
  ["M9", 325.0, 67.0], ["M9", 325.0, 71.0], ["M9", 325.0, 75.0], ["M9", 325.0, 79.0], ["M9", 325.0, 83.0],
  ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0],
  ["M9", 325.0, 167.0], ["M9", 325.0, 171.0], ["M9", 325.0, 175.0], ["M9", 325.0, 179.0], ["M9", 325.0, 183.0],
  ["M9", 325.0, 217.0], ["M9", 325.0, 221.0], ["M9", 325.0, 225.0], ["M9", 325.0, 229.0], ["M9", 325.0, 233.0],
  ["M9", 375.0, 17.0], ["M9", 375.0, 21.0], ["M9", 375.0, 25.0], ["M9", 375.0, 29.0], ["M9", 375.0, 33.0],
  ["M9", 375.0, 67.0], ["M9", 375.0, 71.0], ["M9", 375.0, 75.0], ["M9", 375.0, 79.0], ["M9", 375.0, 83.0],
  ["M9", 375.0, 117.0], ["M9", 375.0, 121.0], ["M9", 375.0, 125.0], ["M9", 375.0, 129.0], ["M9", 375.0, 133.0],
  ["M9", 375.0, 167.0], ["M9", 375.0, 171.0], ["M9", 375.0, 175.0], ["M9", 375.0, 179.0], ["M9", 375.0, 183.0],
  ["M9", 375.0, 217.0], ["M9", 375.0, 221.0], ["M9", 375.0, 225.0], ["M9", 375.0, 229.0], ["M9", 375.0, 233.0],
  ["M9", 425.0, 17.0], ["M9", 425.0, 21.0], ["M9", 425.0, 25.0], ["M9", 425.0, 29.0], ["M9", 425.0, 33.0],
  ["M9", 425.0, 67.0], ["M9", 425.0, 71.0], ["M9", 425.0, 75.0], ["M9", 425.0, 79.0], ["M9", 425.0, 83.0],
  ["M9", 425.0, 117.0], ["M9", 425.0, 121.0], ["M9", 425.0, 125.0], ["M9", 425.0, 129.0], ["M9", 425.0, 133.0],
  ["M9", 425.0, 167.0], ["M9", 425.0, 171.0], ["M9", 425.0, 175.0], ["M9", 425.0, 179.0], ["M9", 425.0, 183.0],
  ["M9", 425.0, 217.0], ["M9", 425.0, 221.0], ["M9", 425.0, 225.0], ["M9", 425.0, 229.0], ["M9", 425.0, 233.0],
  ["M9", 475.0, 17.0], ["M9", 475.0, 21.0], ["M9", 475.0, 25.0], ["M9", 475.0, 29.0], ["M9", 475.0, 33.0],
  ["M9", 475.0, 67.0], ["M9", 475.0, 71.0], ["M9", 475.0, 75.0], ["M9", 475.0, 79.0], ["M9", 475.0, 83.0],
  ["M9", 475.0, 117.0], ["M9", 475.0, 121.0], ["M9", 475.0, 125.0], ["M9", 475.0, 129.0], ["M9", 475.0, 133.0],
  ["M9", 475.0, 167.0], ["M9", 475.0, 171.0], ["M9", 475.0, 175.0], ["M9", 475.0, 179.0], ["M9", 475.0, 183.0],
  ["M9", 475.0, 217.0], ["M9", 475.0, 221.0], ["M9", 475.0, 225.0], ["M9", 475.0, 229.0], ["M9", 475.0, 233.0],
  ["M9", 525.0, 17.0], ["M9", 525.0, 21.0], ["M9", 525.0, 25.0], ["M9", 525.0, 29.0], ["M9", 525.0, 33.0],
  ["M9", 525.0, 67.0], ["M9", 525.0, 71.0], ["M9", 525.0, 75.0], ["M9", 525.0, 79.0], ["M9", 525.0, 83.0],
  ["M9", 525.0, 117.0], ["M9", 525.0, 121.0], ["M9", 525.0, 125.0], ["M9", 525.0, 129.0], ["M9", 525.0, 133.0],
  ["M9", 525.0, 167.0], ["M9", 525.0, 171.0], ["M9", 525.0, 175.0], ["M9", 525.0, 179.0], ["M9", 525.0, 183.0],
  ["M9", 525.0, 217.0], ["M9", 525.0, 221.0], ["M9", 525.0, 225.0], ["M9", 525.0, 229.0], ["M9", 525.0, 233.0],
]
sources.VSS = [
  ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
  ["M9", 50.0, 92.0], ["M9", 50.0, 96.0], ["M9", 50.0, 100.0], ["M9", 50.0, 104.0], ["M9", 50.0, 108.0],
  ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0],
  ["M9", 50.0, 192.0], ["M9", 50.0, 196.0], ["M9", 50.0, 200.0], ["M9", 50.0, 204.0], ["M9", 50.0, 208.0],
  ["M9", 50.0, 242.0], ["M9", 50.0, 246.0], ["M9", 50.0, 250.0], ["M9", 50.0, 254.0], ["M9", 50.0, 258.0],
  ["M9", 100.0, 42.0], ["M9", 100.0, 46.0], ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0],
  ["M9", 100.0, 92.0], ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0], ["M9", 100.0, 108.0],
  ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0],
  ["M9", 100.0, 192.0], ["M9", 100.0, 196.0], ["M9", 100.0, 200.0], ["M9", 100.0, 204.0], ["M9", 100.0, 208.0],
  ["M9", 100.0, 242.0], ["M9", 100.0, 246.0], ["M9", 100.0, 250.0], ["M9", 100.0, 254.0], ["M9", 100.0, 258.0],
  ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0],
  ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0],
  ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
  ["M9", 150.0, 192.0], ["M9", 150.0, 196.0], ["M9", 150.0, 200.0], ["M9", 150.0, 204.0], ["M9", 150.0, 208.0],
  ["M9", 150.0, 242.0], ["M9", 150.0, 246.0], ["M9", 150.0, 250.0], ["M9", 150.0, 254.0], ["M9", 150.0, 258.0],
  ["M9", 200.0, 42.0], ["M9", 200.0, 46.0], ["M9", 200.0, 50.0], ["M9", 200.0, 54.0], ["M9", 200.0, 58.0],
  ["M9", 200.0, 92.0], ["M9", 200.0, 96.0], ["M9", 200.0, 100.0], ["M9", 200.0, 104.0], ["M9", 200.0, 108.0],
  ["M9", 200.0, 142.0], ["M9", 200.0, 146.0], ["M9", 200.0, 150.0], ["M9", 200.0, 154.0], ["M9", 200.0, 158.0],
  ["M9", 200.0, 192.0], ["M9", 200.0, 196.0], ["M9", 200.0, 200.0], ["M9", 200.0, 204.0], ["M9", 200.0, 208.0],
  ["M9", 200.0, 242.0], ["M9", 200.0, 246.0], ["M9", 200.0, 250.0], ["M9", 200.0, 254.0], ["M9", 200.0, 258.0],
  ["M9", 250.0, 42.0], ["M9", 250.0, 46.0], ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0],
  ["M9", 250.0, 92.0], ["M9", 250.0, 96.0], ["M9", 250.0, 100.0], ["M9", 250.0, 104.0], ["M9", 250.0, 108.0],
  ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0], ["M9", 250.0, 154.0], ["M9", 250.0, 158.0],
  ["M9", 250.0, 192.0], ["M9", 250.0, 196.0], ["M9", 250.0, 200.0], ["M9", 250.0, 204.0], ["M9", 250.0, 208.0],
  ["M9", 250.0, 242.0], ["M9", 250.0, 246.0], ["M9", 250.0, 250.0], ["M9", 250.0, 254.0], ["M9", 250.0, 258.0],
  ["M9", 300.0, 42.0], ["M9", 300.0, 46.0], ["M9", 300.0, 50.0], ["M9", 300.0, 54.0], ["M9", 300.0, 58.0],
  ["M9", 300.0, 92.0], ["M9", 300.0, 96.0], ["M9", 300.0, 100.0], ["M9", 300.0, 104.0], ["M9", 300.0, 108.0],
  ["M9", 300.0, 142.0], ["M9", 300.0, 146.0], ["M9", 300.0, 150.0], ["M9", 300.0, 154.0], ["M9", 300.0, 158.0],
  ["M9", 300.0, 192.0], ["M9", 300.0, 196.0], ["M9", 300.0, 200.0], ["M9", 300.0, 204.0], ["M9", 300.0, 208.0],
  ["M9", 300.0, 242.0], ["M9", 300.0, 246.0], ["M9", 300.0, 250.0], ["M9", 300.0, 254.0], ["M9", 300.0, 258.0],
  ["M9", 350.0, 42.0], ["M9", 350.0, 46.0], ["M9", 350.0, 50.0], ["M9", 350.0, 54.0], ["M9", 350.0, 58.0],
  ["M9", 350.0, 92.0], ["M9", 350.0, 96.0], ["M9", 350.0, 100.0], ["M9", 350.0, 104.0], ["M9", 350.0, 108.0],
  ["M9", 350.0, 142.0], ["M9", 350.0, 146.0], ["M9", 350.0, 150.0], ["M9", 350.0, 154.0], ["M9", 350.0, 158.0],
  ["M9", 350.0, 192.0], ["M9", 350.0, 196.0], ["M9", 350.0, 200.0], ["M9", 350.0, 204.0], ["M9", 350.0, 208.0],
  ["M9", 350.0, 242.0], ["M9", 350.0, 246.0], ["M9", 350.0, 250.0], ["M9", 350.0, 254.0], ["M9", 350.0, 258.0],
  ["M9", 400.0, 42.0], ["M9", 400.0, 46.0], ["M9", 400.0, 50.0], ["M9", 400.0, 54.0], ["M9", 400.0, 58.0],
  ["M9", 400.0, 92.0], ["M9", 400.0, 96.0], ["M9", 400.0, 100.0], ["M9", 400.0, 104.0], ["M9", 400.0, 108.0],
  ["M9", 400.0, 142.0], ["M9", 400.0, 146.0], ["M9", 400.0, 150.0], ["M9", 400.0, 154.0], ["M9", 400.0, 158.0],
  ["M9", 400.0, 192.0], ["M9", 400.0, 196.0], ["M9", 400.0, 200.0], ["M9", 400.0, 204.0], ["M9", 400.0, 208.0],
  ["M9", 400.0, 242.0], ["M9", 400.0, 246.0], ["M9", 400.0, 250.0], ["M9", 400.0, 254.0], ["M9", 400.0, 258.0],
  ["M9", 450.0, 42.0], ["M9", 450.0, 46.0], ["M9", 450.0, 50.0], ["M9", 450.0, 54.0], ["M9", 450.0, 58.0],
  ["M9", 450.0, 92.0], ["M9", 450.0, 96.0], ["M9", 450.0, 100.0], ["M9", 450.0, 104.0], ["M9", 450.0, 108.0],
  ["M9", 450.0, 142.0], ["M9", 450.0, 146.0], ["M9", 450.0, 150.0], ["M9", 450.0, 154.0], ["M9", 450.0, 158.0],
  ["M9", 450.0, 192.0], ["M9", 450.0, 196.0], ["M9", 450.0, 200.0], ["M9", 450.0, 204.0], ["M9", 450.0, 208.0],
  ["M9", 450.0, 242.0], ["M9", 450.0, 246.0], ["M9", 450.0, 250.0], ["M9", 450.0, 254.0], ["M9", 450.0, 258.0],
  ["M9", 500.0, 42.0], ["M9", 500.0, 46.0], ["M9", 500.0, 50.0], ["M9", 500.0, 54.0], ["M9", 500.0, 58.0],
  ["M9", 500.0, 92.0], ["M9", 500.0, 96.0], ["M9", 500.0, 100.0], ["M9", 500.0, 104.0], ["M9", 500.0, 108.0],
  ["M9", 500.0, 142.0], ["M9", 500.0, 146.0], ["M9", 500.0, 150.0], ["M9", 500.0, 154.0], ["M9", 500.0, 158.0],
  ["M9", 500.0, 192.0], ["M9", 500.0, 196.0], ["M9", 500.0, 200.0], ["M9", 500.0, 204.0], ["M9", 500.0, 208.0],
  ["M9", 500.0, 242.0], ["M9", 500.0, 246.0], ["M9", 500.0, 250.0], ["M9", 500.0, 254.0], ["M9", 500.0, 258.0],
]

