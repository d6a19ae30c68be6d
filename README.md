# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off. In the first pass to GDS the WAY and the LRN were routed, streamed and run through `signoff` (WAY OPEN with 22 checks passed and 5 open; the LRN with its routing, timing, clock and RTL-match items open), and the top stopped after global routing. `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_cts.png" width="480" alt="Top level after its clock tree">

The top after its clock tree (561.2 x 280.8 um). The four WAYs stand in two columns, the LRN in the middle of the spine, the hub's cells south of it and the two pass-through stages along the spine.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named. Figures from the first pass come from the stage logs of `make LEVEL=... final` and from `signoff run`, with the flow at c41e97b; `runs/first_pass.rst` has the record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` setup -166 ps, hold -37 ps at FF; `cbt_lrn` setup -249 ps, hold -64 ps at FF; `cbt` not routed (-2.19 ns at global route) | first pass, `signoff run signoff/cbt_way.toml`, route stage logs |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | `signoff run signoff/cbt_way.toml` (bench) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | same run |
| WAY cells | about 20,000 | 21,764 synthesized | same run (`synth_cells`) |
| LRN cells | about 20,000 | 19,243 synthesized | `signoff run signoff/cbt_lrn.toml` (`synth_cells`) |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN at the routed database | WAY 50.9%, LRN 55.2% routed (`scripts/measure.py utilization`) | first pass |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | first pass |
| Channels | at most 12 um | 10 um between the WAYs, the spine channels beside the LRN are 75 um wide | first pass, floorplan log |
| Clock skew and insertion, all registers | 100 ps, 595 ps | WAY alone 199.9 to 315.5 ps (115.6 ps spread), LRN alone 195.3 to 410.7 ps (215.4 ps); top's own registers 521.5 to 578.3 ps with the partitions' registers balanced to its mean of 552 ps at the tree stage; not measured over all levels (no routed top) | first pass, final and tree stage logs |
| Static IR drop | 3% per rail | WAY passes `signoff` ir; LRN 1.04% VDD against its block limit of 1%; top not run | `signoff run signoff/cbt_way.toml` |
| DRC and LVS | no class of error beyond a stock block's | WAY passes drc and lvs, with 4 router spacing violations left at one SRAM pin edge; LRN 12 M4 errors and 44 shorts where 752 router violations were left | `signoff run` of each partition |
| Scan shift | every chain | WAY 3 chains of 1,345 flops, LRN 2 chains of 2,760 flops shift through the final netlists (`scripts/scan_shift.sh`); top not run | first pass |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 30 of 30 and 18 of 20; `cbt_lrn` 26 of 30 and 18 of 20; `cbt` 26 of 30 and 15 of 20 | `signoff run ... --only mutants` (294f380) |
| Bench run time | under 40 s for all runs | 30 to 35 s on an idle machine, up to 44 s beside the physical flow | same runs |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`)
- RTL of every level and the top-level testbench (ten runs pass on the RTL, mutant bars met at every level)
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`
- the WAY to GDS with a whole sign-off run (OPEN)

Open (`signoff/pending` has each with its figure):

- WAY timing: wide select registers miss setup by 166 ps after routing, and hold, clock slew and signal slew need a repair round on the routed database, which the flow does not have yet
- WAY gate-level simulation failed in the whole run from a bench fault (`runs/gatesim_way.rst`); with the bench fixed it passes in a run of that check alone, and the whole run has to be repeated to show it
- LRN: detailed routing left 752 violations after 30 rounds around the snoop port registers and their hold buffers (global route overflow 687); setup -249 ps, hold -64 ps and gated port registers 157 ps off the mean
- top: global routing took 81 minutes and left 288 overflow, and the pass-through output nets read over 1.5 ns each; no detailed route, GDS or sign-off run of the top
- skew over all levels, flat timing and the top's scan shift, which need the routed top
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

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way final` builds one level to GDS under `build/`, and `make signoff` builds every level, writes the partitions' views and runs the sign-off and the project's own scripts (`scripts/signoff.sh`). The last takes hours and runs outside CI.
