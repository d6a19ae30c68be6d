# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off. The recorded runs reach placement, and no level has been through routing or a sign-off run.

<img src="runs/cbt_place_1024.png" width="400" alt="Top level at the first placement, 1,024 entries per way">

The first placement of the top, at 1,024 entries per way. The four WAYs stand around the spine, with the LRN at its north end and the hub's cells at its south end.

## Targets and results

Timing is at SS (0.63 V, 100 C). Placement figures use ideal clocks.

| Target | Required | Measured | Run (RTL commit) |
|---|---|---|---|
| Core clock | 833 ps | WNS -476 ps (`cbt_way`), -223 ps (`cbt_lrn`), -1,101 ps (`cbt`) at 1,024 entries | first placement (511d66a) |
| Lookup latency | at most 10 cycles, 8 planned | not measured yet | |
| Learn rate at 70% occupancy | one per 64 cycles | not measured yet, estimated at 56 busy cycles of 64 | |
| WAY cells | about 20,000 | 22,153 at 512 entries, about 23,600 after later WAY changes | trial synthesis (511d66a), later run not recorded yet |
| LRN cells | about 20,000 | 18,904 | trial synthesis (511d66a) |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| SLVT share | at most 25% | 13.5% WAY, 7.7% LRN, 3.5% top | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN | 50.2% and 51.8% placed, at 1,024 entries | first placement (511d66a) |
| Outline | 2:1 | 1.5:1 (530 x 354 um) at 1,024 entries, redone for 512 | first placement (511d66a) |
| Clock skew and insertion | 100 ps, 595 ps | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |
| DRC and LVS | no class of error beyond a stock block's | not measured yet | |

The run records are in `runs/`. We set `WAY_ENTRIES` to 512 after the trial synthesis, so the block has 21 SRAM macros instead of the 37 planned at 1,024 entries.

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make -C model/murphi model`)
- RTL of every level, and the number of entries per way

Open:

- the top-level testbench and its workload figure
- the outlines at 512 entries and setup timing at placement
- clock tree, routing, hand-off views and sign-off at every level (`signoff/pending` lists each open check)
- the scan shift simulation and the flat timing script across the hierarchy
- the ECO revision

## Tools

- `signoff`, installed on the machine, is the project's sign-off (`signoff help`)
- Yosys with its built-in `read_slang`, for synthesis
- OpenROAD, with its Python interface for the OpenDB scripts
- Verilator for the testbench, and Icarus Verilog for `scripts/reset_x.sh`
- KLayout for the GDS
- rumur for `make -C model/murphi model`
- GNU make and Python 3, with the ASAP7 platform from `$FLOW_HOME/platforms/asap7`

## Running

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way place` builds one level up to placement under `build/`, and `make signoff` builds every level and runs the sign-off. The last takes hours and runs outside CI.
