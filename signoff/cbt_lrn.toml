include = "signoff/cbt_lrn.limits.toml"
design = "designs/cbt_lrn.json"

[files]
synth = "build/cbt_lrn/1_synth.v"
odb = "build/cbt_lrn/6_final.odb"
gds = "build/cbt_lrn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbt_lrn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbt_lrn_shift.sdc"]

# PORT BUDGETS
# Derived from the top's register-to-register paths in the integration notes, section
# "Partition port budgets". Every port is registered on both sides of the boundary.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# The snoop and notification ports are wired straight to the top's pins.
[[timing.port]]
name = ["sn_*", "nt_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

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
reason = "The flow swaps the flops for scan flops and stitches two chains after global placement. The RTL only declares the scan ports and ties scan_out low."


# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "sn_header[463]", "sn_header[462]", "sn_header[461]", "sn_header[460]", "sn_header[459]", "sn_header[458]", "sn_header[457]", "sn_header[456]",  # byte 6
  "sn_header[455]", "sn_header[454]", "sn_header[453]", "sn_header[452]", "sn_header[451]", "sn_header[450]", "sn_header[449]", "sn_header[448]",  # byte 7
  "sn_header[447]", "sn_header[446]", "sn_header[445]", "sn_header[444]", "sn_header[443]", "sn_header[442]", "sn_header[441]", "sn_header[440]",  # byte 8
  "sn_header[439]", "sn_header[438]", "sn_header[437]", "sn_header[436]", "sn_header[435]", "sn_header[434]", "sn_header[433]", "sn_header[432]",  # byte 9
  "sn_header[431]", "sn_header[430]", "sn_header[429]", "sn_header[428]", "sn_header[427]", "sn_header[426]", "sn_header[425]", "sn_header[424]",  # byte 10
  "sn_header[423]", "sn_header[422]", "sn_header[421]", "sn_header[420]", "sn_header[419]", "sn_header[418]", "sn_header[417]", "sn_header[416]",  # byte 11
]
reason = 'Header bytes 6 to 11 hold the source MAC, which no frame kind uses. DHCP takes the client MAC from the destination MAC, ARP from the sender hardware address and a roam frame from its payload (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = ["sn_header[399]", "sn_header[398]", "sn_header[397]", "sn_header[396]"]
reason = 'Bits [7:4] of header byte 14 are TCI[15:12], the priority and drop eligible bits. Only the VLAN in TCI[11:0] is taken (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = [
  "sn_header[359]", "sn_header[358]", "sn_header[357]", "sn_header[356]", "sn_header[355]", "sn_header[354]", "sn_header[353]", "sn_header[352]",  # byte 19
  "sn_header[351]", "sn_header[350]", "sn_header[349]", "sn_header[348]", "sn_header[347]", "sn_header[346]", "sn_header[345]", "sn_header[344]",  # byte 20
  "sn_header[343]", "sn_header[342]", "sn_header[341]", "sn_header[340]", "sn_header[339]", "sn_header[338]", "sn_header[337]", "sn_header[336]",  # byte 21
  "sn_header[335]", "sn_header[334]", "sn_header[333]", "sn_header[332]", "sn_header[331]", "sn_header[330]", "sn_header[329]", "sn_header[328]",  # byte 22
  "sn_header[327]", "sn_header[326]", "sn_header[325]", "sn_header[324]", "sn_header[323]", "sn_header[322]", "sn_header[321]", "sn_header[320]",  # byte 23
  "sn_header[319]", "sn_header[318]", "sn_header[317]", "sn_header[316]", "sn_header[315]", "sn_header[314]", "sn_header[313]", "sn_header[312]",  # byte 24
  "sn_header[311]", "sn_header[310]", "sn_header[309]", "sn_header[308]", "sn_header[307]", "sn_header[306]", "sn_header[305]", "sn_header[304]",  # byte 25
]
reason = 'Header bytes 19 to 25 are IPv4 header bytes 1 to 7 (type of service, total length, identification, flags and fragment offset). Only the version and IHL in byte 18 and the protocol in byte 27 are checked, and ARP takes nothing before byte 26 (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = [
  "sn_header[207]", "sn_header[206]", "sn_header[205]", "sn_header[204]", "sn_header[203]", "sn_header[202]", "sn_header[201]", "sn_header[200]",  # byte 38
  "sn_header[199]", "sn_header[198]", "sn_header[197]", "sn_header[196]", "sn_header[195]", "sn_header[194]", "sn_header[193]", "sn_header[192]",  # byte 39
  "sn_header[175]", "sn_header[174]", "sn_header[173]", "sn_header[172]", "sn_header[171]", "sn_header[170]", "sn_header[169]", "sn_header[168]",  # byte 42
  "sn_header[167]", "sn_header[166]", "sn_header[165]", "sn_header[164]", "sn_header[163]", "sn_header[162]", "sn_header[161]", "sn_header[160]",  # byte 43
]
reason = 'At no IHL do header bytes 38, 39, 42 and 43 carry the UDP destination port (bytes 18 + L + 2 and 3) or a roam field (from P = 18 + L + 8). They are the UDP source port, the UDP length or IPv4 options, and DHCP and ARP take nothing there either (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = ["sn_header[143]", "sn_header[142]", "sn_header[141]", "sn_header[140]", "sn_header[139]", "sn_header[138]"]
reason = 'Bits [7:2] of header byte 46 are never taken. With IHL 5 the byte is the upper half of the roam access point word at P, of which only bits [9:0] are used, or the first DHCP payload byte. With IHL 6 or 7 it falls in the UDP length or source port, and with IHL 8 or more in the IPv4 options (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = [
  "sn_header[15]", "sn_header[14]", "sn_header[13]", "sn_header[12]", "sn_header[11]", "sn_header[10]", "sn_header[9]", "sn_header[8]",  # byte 62
  "sn_header[7]", "sn_header[6]", "sn_header[5]", "sn_header[4]", "sn_header[3]", "sn_header[2]", "sn_header[1]", "sn_header[0]",  # byte 63
]
reason = 'Header bytes 62 and 63 hold no field of a frame that is taken. The last byte needed is 61, for a DHCP frame with IHL 10 and a roam frame with IHL 6, and a frame whose fields reach further is dropped as truncated, or as malformed if an earlier check fails (Aplite-CBT specification, section "Snoop extraction").'

[[allow]]
what = "unread_input"
names = ["sn_meta[15]", "sn_meta[14]", "sn_meta[13]", "sn_meta[12]"]
reason = 'sn_meta[15:12] are ignored (Aplite-CBT specification, section "Snoop extraction", metadata table).'

[[allow]]
what = "unread_input"
names = ["rb_sbe"]
reason = 'The sequencer works on the corrected rb_data of every answer, and no LRN output reports a single error on a command read. Single errors are counted for lookups only (CNT_LOOKUP_SBE), TBL_STATUS and the notification word have no field for them, and the WAY sweep writes the corrected entry back (Aplite-CBT specification, section "Error handling", and Aplite-CBT interface, section "APB registers").'
