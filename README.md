# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off. The recorded runs reach placement at every level and a clock tree in the WAY, and no level has been through routing or a whole sign-off run.

<img src="runs/cbt_place_512.png" width="480" alt="Top level placed at 512 entries per way">

The top placed at 512 entries per way (524.9 x 263.5 um). The four WAYs stand around the central spine, the LRN at its north end and the hub's cells at its south end.

## Targets and results

Timing is at SS (0.63 V, 100 C). Placement figures use ideal clocks and no timing repair.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Core clock, placed | 833 ps, placed slack within -42 ps | WNS -38 ps (`cbt_way`, on its latest RTL), -160 ps (`cbt_lrn`), -127 ps (`cbt`) | WAY timing pass (a02642c), placement at 512 entries (66b4c3c) |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | bench `+test=workload` through `signoff run signoff/cbt_way.toml --only bench` (7367bd8) |
| Learn rate at 70% occupancy | one per 64 cycles | 62 cycles per new key, with one age-out delete each | same run (7367bd8) |
| WAY cells | about 20,000 | 22,153 at 512 entries, about 23,600 after the WAY's timing changes | trial synthesis (511d66a) |
| LRN cells | about 20,000 | 18,904 | trial synthesis (511d66a) |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| SLVT share | at most 25% | 13.5% WAY, 7.7% LRN, 3.5% top | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN at the routed database | 40.8% WAY and 51.5% LRN placed | placement at 512 entries (66b4c3c) |
| Outline | 2:1 | 524.9 x 263.5 um (1.99:1) | placement at 512 entries (66b4c3c) |
| Channels | at most 12 um | 10 um | placement at 512 entries (66b4c3c) |
| Clock skew and insertion | 100 ps, 595 ps | `cbt_way` alone after its tree: 79 ps skew, 225.7 to 305.1 ps arrival; not measured over all levels | clock tree at 512 entries (66b4c3c) |
| Static IR drop | 3% per rail | not measured yet | |
| DRC and LVS | no class of error beyond a stock block's | not measured yet | |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 26 of 30 (87%), control 18 of 20 (90%); `cbt_lrn` 22 of 30 (73%); `cbt` 24 of 30 (80%), control 13 of 20 (65%) | `signoff run signoff/LEVEL.toml --only mutants` (a48e1f3 for the WAY, 42e42e3 for the LRN, a48e1f3 for the top) |

The run records are in `runs/` (`runs/runs.rst` has the table of runs). We set `WAY_ENTRIES` to 512 after the trial synthesis, so the block has 21 SRAM macros instead of the 37 planned at 1,024 entries.

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`)
- RTL of every level, and the number of entries per way
- the top-level testbench: all ten runs pass on the RTL
- the four-state reset simulation (`make reset-x`)
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`

Open (`signoff/pending` lists each open check with its reason):

- placed timing of the LRN and the top, and the WAY's utilization against 52%
- mutant survivors in the LRN (the VLAN map's write gating and merged lanes) and at the top
- clock trees of the LRN and the top, routing, hand-off views and sign-off at every level
- the scan shift simulation and the flat timing script across the hierarchy
- the ECO revision

## Tools

- `signoff`, installed on the machine, is the project's sign-off (`signoff help`)
- Yosys with its built-in `read_slang`, for synthesis
- OpenROAD, with its Python interface for the OpenDB scripts
- Verilator for the testbench, and Icarus Verilog for `scripts/reset_x.sh`
- KLayout for the GDS
- rumur (Debian package) for `make model`
- GNU make and Python 3, with the ASAP7 platform from `$FLOW_HOME/platforms/asap7`

## Running

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way place` builds one level up to placement under `build/`, and `make signoff` builds every level and runs the sign-off. The last takes hours and runs outside CI.
