include = "signoff/cbt_way.limits.toml"
design = "designs/cbt_way.json"

[files]
synth = "build/cbt_way/1_synth.v"
odb = "build/cbt_way/6_final.odb"
gds = "build/cbt_way/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbt_way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbt_way_shift.sdc"]

# PORT BUDGETS
# Derived from the top's register-to-register paths in the integration notes, section
# "Partition port budgets". Every port is registered on both sides of the boundary.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
# The kit's behavioural model of the SRAM ORs a write into the old word, and that of the
# register file has other ports, so ours stand in. The register file sits in the LRN,
# which the testbench simulates around this partition.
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
reason = "The flow swaps the flops for scan flops and stitches three chains after global placement. The RTL only declares the scan ports and ties scan_out low."

