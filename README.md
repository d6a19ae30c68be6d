# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off. Every level has been routed and streamed and has had a whole `signoff` run: the WAY and the LRN in the first pass (`runs/first_pass.rst`), the top in the second (`runs/second_pass.rst`). In the fourth pass (`runs/fourth_pass.rst`) both partitions were built again with their own scan port gates, to GDS, and each had a whole `signoff` run; the top was routed on the partitions' tree-stage views, and its ECO round on their routed views had not ended when the pass was closed. `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, third pass). The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the WAYs' spine edge and the stage-2 registers the LRN's east edge. The spine channels beside the LRN are wide and nearly empty.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named. Figures from the first pass come from the stage logs of `make LEVEL=... final` and from `signoff run`, with the flow at c41e97b; `runs/first_pass.rst` has the record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` setup -200 ps, hold -48 ps at FF; `cbt_lrn` setup -165 ps (snoop inputs), hold -29 ps at FF (fourth pass, `signoff run`); `cbt` -206 ps on the pass-through outputs, -79 ps on 86 register endpoints and hold -22.9 ps on the partitions' tree-stage views (third pass, `signoff run`) | fourth pass at 9a76650, third at 727252e |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | `signoff run signoff/cbt_way.toml` (bench) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | same run |
| WAY cells | about 20,000 | 21,764 synthesized; 22,781 with the copied select registers | first pass (`synth_cells`); third pass (e8f40a8) |
| LRN cells | about 20,000 | 19,134 synthesized | `signoff run signoff/cbt_lrn.toml` (`synth_cells`), third pass |
| Placed slack | -42 ps at every level | `cbt_way` +6.5 ps, `cbt_lrn` +3.6 ps, `cbt` -34.5 ps | fourth pass, placement stage logs |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN at the routed database | WAY 51.1%, LRN 55.5% at the final database (`scripts/measure.py utilization`) | fourth pass |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | first pass |
| Channels | at most 12 um | 10 um between the WAYs and at the die edges; the spine channels beside the LRN are 75 um wide (open). `scripts/measure.py channels` passes because it counts the spine regions as placement areas, not as channels | second pass, final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | `clk`: 24,957 registers of all levels, insertion 442.8 to 658.0 ps (mean 501.2), skew 215.2 ps, the latest the LRN's gated `frame_q`; `apb_pclk`: 87 registers, 206.4 to 208.6 ps | `scripts/flat_timing.sh --clock`, second pass |
| Static IR drop | 3% per rail | WAY passes `signoff` ir; LRN 1.04% VDD against its block limit of 1%; top VSS 21.3% at the LRN's pin, where the block's current enters at one point; top VDD not solved (a feed point off the straps, since fixed) | partitions' first-pass runs; `signoff run signoff/cbt.toml`, second pass |
| DRC and LVS | no class of error beyond a stock block's | WAY: drc 4 errors and lvs 5 shorts at one SRAM pin edge, where the ECO's router left 17 violations; LRN: drc passes, lvs 2 shorts at one SRAM pin edge (13 router violations); top: no GDS since the second pass (then LVS 4 shorts, one VDD to VSS) | `signoff run` of each level, fourth pass |
| Scan shift | every chain | WAY (3 chains of 1,431 and 1,432 flops) and LRN (2 of 2,760) shift through their final netlists and their scan port gates (fourth pass, `scripts/scan_shift.sh`); all 16 top chains shifted through the second-pass netlists of all levels; the fourth-pass top has no final netlist yet | fourth and second pass |
| SLVT share | at most 25% | `cbt_way` 4.7%, `cbt_lrn` 3.5% (fourth pass); `cbt` 9.5% and all levels 6.2% (second pass) (`scripts/measure.py slvt`) | fourth and second pass |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 30 of 30 and 18 of 20; `cbt_lrn` 26 of 30 and 18 of 20 (294f380); `cbt` 27 of 30 and 18 of 20 (232e397) | `signoff run ... --only mutants` |
| Bench run time | under 40 s for all runs | 30 to 35 s on an idle machine, up to 44 s beside the physical flow | same runs |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`)
- RTL of every level and the top-level testbench (ten runs pass on the RTL, mutant bars met at every level, line and branch coverage at least 90% at every level in CI)
- RTL freeze: `rtl/` and `tb/` as of 232e397. A later RTL change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- every level routed, streamed and run through `signoff`; the partitions again in the fourth pass, with their own scan port gates: structure, equivalence, RTL match, gate-level simulation, crossings, grid, placement, macros, power, parasitics, corners, constraints and the bench pass at both, drc at the LRN, IR drop at the WAY
- placed timing within -42 ps at every level
- the WAY's floorplan: copy B's first pin channel at 18 um, with which its global route has no overflow
- scan shift through every chain of both partitions (fourth pass) and of the assembled design (second pass); SLVT share at every level

Open (`signoff/pending` has each with its figure):

- WAY and LRN: the ECO round repairs the routed database and then routes every net again, and the reroute undoes much of the repair: WAY -200 ps setup and -48 ps hold at FF, LRN -165 ps (snoop inputs) and -29 ps; each router left 13 to 17 violations at one SRAM pin edge, which give the WAY's drc errors and both levels' LVS shorts. An incremental round on the rerouted database is the next step.
- WAY and LRN: their scan outputs come straight from the scan port gates, with no port buffer (electrical); port skew 60 ps (WAY, one register) and 75 ps (LRN, `frame_q` behind its gates); the LRN's IR drop 1.04% at the notification register file
- top: its fourth-pass ECO round on the partitions' routed views had not ended when the pass closed, so its figures are the third pass's: the pass-through outputs miss by 206 ps; no GDS since the second pass, so no drc, lvs, gate-level, flat-timing or scan-shift run on the present partitions. The pass-through bits still leave M6, which overflows at their heights, for M2 in the die margins (fourth-pass record)
- clock skew over all levels 215 ps and insertion up to 658 ps against 100 and 595 (second pass)
- the wide spine channels against the 12 um limit, which the 2:1 outline forces with the present partition shapes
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

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way final` builds one level to GDS under `build/`, and `make signoff` builds every level, writes the partitions' views and runs the sign-off and the project's own scripts (`scripts/signoff.sh`). The last runs outside CI and has not been timed as one run. In the fourth pass the WAY took about 4.5 hours from floorplan to GDS at 4 threads (detailed routing 1.8 hours in the route stage and 1.6 in the ECO, at 6 threads), the LRN about 2.5 hours, the top's route stage 1.5 hours, and each partition's `signoff run` about 40 minutes at 3 threads.
