# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off: no level says SIGNOFF PASS on the present RTL. In the fourteenth pass (`runs/fourteenth_pass.rst`) two faults of the LRN's sequencer were mended (6ca1dff) and every level was built again from synthesis on an empty build folder. The LRN and the top were routed and run through a whole `signoff run`; the WAY's detailed route had not ended when the session's time ran out, so the WAY has no final database on the present RTL, and the top was built on the WAY's clock-tree views. The figures below are from that pass unless a row names another; the passes before it are recorded in `runs/`, one file each, with `runs/runs.rst` as their index, and `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, fourteenth pass, on the WAY's clock-tree views), drawn from its DEF: the partitions are outlines, the top's own cells green. The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the west WAYs' spine edge and the output registers the east WAYs'. The spine channels beside the LRN are wide and nearly empty.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named.

| Target | Required | Measured (fourteenth pass) | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_lrn` (route stage's database) setup -35.0 ps at SS on 77 endpoints, hold -23.6 ps at FF on 315; `cbt_way`: no routed database on the present RTL; its route stage's global routes read -188.6 ps setup and -37.4 ps hold after one round of repair (thirteenth pass, earlier RTL: -169.6 ps setup and -36.1 ps hold at FF on its routed database); `cbt` (on the WAY's clock-tree views) setup -80.8 ps at SS, `u_way1/lk_dst_hit` into `u_hub.merge_dst_ap[9]` (71 of 9,361 endpoints), output setup -34.8 ps on `pt_out_data[10]` (3 of 731), hold -14.0 ps at FF on pass-through inputs (32 endpoints) | `signoff run` of each level |
| Flat timing, all levels | slack at least 0 | not run: `scripts/flat_timing.sh` needs every level's final netlist and parasitics, and the WAY has none on the present RTL (thirteenth pass, earlier RTL: -169.6 ps inside each WAY, -99.1 ps in the top's own paths, -41.1 ps between levels) | `scripts/flat_timing.sh --corner slow` and `--corner fast` |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | bench, `signoff run` (`bench_lookup_latency_cycles`) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | bench, `+test=workload` (`bench_learn_interval_cycles`) |
| WAY cells | about 20,000 | 23,019 synthesized (21,103 logic) | synthesis (`build/cbt_way/synth_cells.txt`) |
| LRN cells | about 20,000 | 19,228 synthesized (17,478 logic) | synthesis, `signoff run` (`synth_cells`) |
| Top cells of its own | about 11,000 | 9,359 synthesized (8,822 logic) | synthesis |
| Placed slack | -42 ps at every level | `cbt_way` +2.9 ps, `cbt_lrn` +5.8 ps, `cbt` -14.6 ps | placement stage logs |
| Utilization | 52% WAY, 54% LRN at the routed database | `cbt_lrn` 55.6% (cells 4,148.3, taps 57.1 and macros 3,511.2 um2 over a 73.01 x 190.08 um core); `cbt_way` not measured (no final database; 50.7% at its clock tree) | `scripts/measure.py utilization` on each final database |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | top floorplan log |
| Channels | at most 12 um | 8.66 to 10.80 um between the WAYs and at the die edges; 52.04 um (east) and 52.09 um (west) between the LRN's sides and the stage strips, which fail | `scripts/measure.py channels` on the top's final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | not run (it needs the WAY's final netlist and parasitics, as the flat timing does); the final stages' logs put the top's 3,301 `clk` registers at 461.5 to 582.3 ps and the LRN's 5,523 at 175.7 to 336.9 ps at SS, each from its own clock pin | `scripts/flat_timing.sh --clock` |
| Static IR drop | 3% per rail, shared between the levels: 2% at the top, 1% in each partition | `cbt_lrn` VDD 1.039% at its notification FIFO's register file (the first router cleanup's straps are not in its route-stage database); top: `signoff` ir could not run (it reads the WAY's GDS); `scripts/ir_grid.sh` on the top's final database reads VDD 1.18% and VSS 2.60% at `clkbuf_partition_0` in the hub, which fails | `signoff run` ir; `scripts/ir_grid.sh` at the top |
| DRC and LVS | no class of error beyond a stock block's | `cbt_lrn` drc and lvs pass, 1 router violation (M3 spacing at a clock net); top: routing passes with 0 router violations; drc and lvs could not run, since the top's GDS merges the WAY's, which does not exist yet; `cbt_way` not run | `signoff run` of each level |
| Scan shift | every chain | `cbt_lrn` both chains (2,761 and 2,762 flops); `cbt_way` and the top's 16 chains not run (no WAY final netlist) | `scripts/scan_shift.sh` |
| SLVT share | at most 25% | `cbt` 7.8% (1,551 of 19,973 cells), `cbt_lrn` 3.2% (922 of 29,109); overall not measured, since the WAY has no final database | `scripts/measure.py slvt` |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 29 of 30 and 19 of 20; `cbt_lrn` 26 of 30 and 18 of 20; `cbt` 27 of 30 and 18 of 20; the survivors are listed in `runs/fourteenth_pass.rst` | CI dry run at a9512af (`signoff run ... --only lock,design,bench,coverage,mutants`) |
| Bench run time | under 40 s for all runs | 51.6 s for all twelve runs in sequence beside two layout runs; 55 to 60 s in the CI dry run and in the LRN's `signoff run`, which notes that over 40 s makes gate-level simulation and mutants slow (open) | bench runs, CI dry run |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`); the models hold no hit bits and count no notification room, so the two faults mended in the fourteenth pass lie outside them
- RTL of every level and the top-level testbench: twelve runs pass on the RTL, the mutant bars are met at every level, and line and branch coverage is at least 90% at every level (CI dry run at a9512af). The RTL was frozen at 232e397 and changed at 6ca1dff for the two faults that `+test=notify_room` and `+test=victim_hit` show (`runs/fourteenth_pass.rst`); a later change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- placed timing within -42 ps at every level
- the LRN routed and streamed on the present RTL, and the LRN and the top run through a whole `signoff run` (fourteenth pass): at the LRN lvs, drc, gate-level simulation, equivalence, RTL match, bench, coverage, mutants, constraints, power and parasitics pass; at the top 21 checks pass, among them routing, gate-level simulation, equivalence and the constraints

Open (`signoff/pending` has each with its figure):

- WAY: its route stage's detailed route on the present RTL had not ended (router round 26 of 30 after about five hours at 8 threads, 146 to 500 violations in rounds 22 to 25), so it has no final database, views from a routed database or `signoff run` on the present RTL. Its `signoff/pending` rows give its thirteenth-pass figures on the earlier RTL (setup -169.6 ps, hold -36.1 ps at FF, 18 router violations, 6 LVS shorts, 737 slew pins, 61 clock pins over 60 ps at TT). Its timing is lost at routing on nets between the macro row's pin channels and on the select registers' long wires; a floorplan whose logic reaches its macro pins without crossing the row is the next step
- LRN (its route stage's database): setup -35.0 ps, hold -23.6 ps at FF, port register skew 71.2 ps on the notification output registers, clock slew 88.2 ps at TT on 39 pins, 13 slew pins, 1 router violation and VDD drop 1.039% against its 1%. The second ECO round, which repairs setup and hold, routes the whole block afresh and had 17,130 router violations after 43 minutes; the register-file straps that held the drop at 0.75% come with the first router cleanup
- top (on the WAY's clock-tree views): setup -80.8 ps at SS from `u_way1/lk_dst_hit` into the hub's merge registers, output setup -34.8 ps on `pt_out_data[10]`, hold -14.0 ps at FF on pass-through inputs, port register skew 66.5 ps, 282 pins over the slew limit (the scan output port buffers' inputs up to 0.759 ns), VSS drop 2.60% in the hub by `scripts/ir_grid.sh`; its GDS, drc, lvs, power and ir, which need the WAY's GDS; and a rebuild on the WAY's routed views once they exist
- flat timing, the clock tree over all levels, the top's scan chains and the overall SLVT share, which need the WAY's final database
- bench run time: 51.6 s for all twelve runs beside two layout runs, against 40 s
- the mutant survivors listed in `runs/fourteenth_pass.rst`
- the wide spine channels against the 12 um limit, which the 2:1 outline forces with the present partition shapes; a WAY short enough for a narrow spine overflowed at placement (eleventh pass), so closing it needs the spine beside the LRN filled with the top's own logic or a change to the outline, utilization or macro row targets
- the ECO revision

Kept in the tree, outside the build:

- the LRN's second to fourth ECO rounds and its five router cleanups (`make LEVEL=cbt_lrn eco2` to `cleanup5`), with which the LRN said SIGNOFF PASS on its earlier RTL at fa196e9 (eleventh pass). The LRN's final database is now its route stage's (`FINAL_FROM_cbt_lrn` in `flow/stages.mk`), because the second round's fresh route did not end in time for the top
- the WAY's ECO rounds (`make LEVEL=cbt_way eco` to `eco3`), last run at 7780ac8 (twelfth pass); its final database has been its route stage's since f6fe5f4
- the top's router cleanups, stopped in the thirteenth pass; its final database has been its ECO round's since f6fe5f4

## Tools

- `signoff`, installed on the machine, is the project's sign-off (`signoff help`)
- `scripts/ir_grid.sh` stands in for `signoff`'s ir check at the top, which takes a partition's whole power at one node of its supply pin; it fails on too few bumps and stops on a bump off its strap (`tests/cases/ir_grid_*.sh`, which need a placed top)
- Yosys with its built-in `read_slang`, for synthesis
- OpenROAD, with its Python interface for the OpenDB scripts
- Verilator for the testbench, and Icarus Verilog for `scripts/reset_x.sh`
- KLayout for the GDS
- rumur (Debian package) for `make model`
- GNU make and Python 3, with the ASAP7 platform from `$FLOW_HOME/platforms/asap7`

## Running

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way final` builds one level to GDS under `build/`, `make LEVEL=cbt_way abstract` writes a partition's views for the top (`ABSTRACT_SOURCE=4_cts` takes them from the clock-tree database), and `make signoff` builds every level, writes the partitions' views and runs the sign-off and the project's own scripts (`scripts/signoff.sh`). `make signoff` has not been timed as one run.

In the fourteenth pass, on an empty build folder and mostly beside other runs: synthesis of each level under a minute; the WAY's floorplan to clock tree about 15 minutes at 8 threads (tree 170 s), its route stage's global route 391 s and repair 290 s, and its detailed route more than five hours without ending; the LRN's floorplan to tree about 12 minutes at 6 threads, its route stage 4,846 s (detailed route 4,704 s), final stage, GDS and views about 4 minutes, and its `signoff run` 2,694 s at 4 threads; the top's floorplan to tree about 24 minutes at 8 threads (global placement 312 s, tree 289 s), its route stage 3,366 s (detailed route 3,048 s), its ECO round 2,871 s (detailed route 2,502 s), its final stage about 2 minutes, and its `signoff run` 2,478 s at 12 threads. A CI dry run of `.ci/run` took about 25 minutes at 4 threads beside two detailed routes. Earlier passes' run times are in their records under `runs/`.
