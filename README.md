# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off: every level is routed, streamed and run through a whole `signoff run` on the present RTL, and none says SIGNOFF PASS. The LRN's and the top's layouts come from the fourteenth pass (`runs/fourteenth_pass.rst`), the top built on the WAY's clock-tree views; the WAY's layout, the WAY's and the top's `signoff run` and the figures over all levels come from the fifteenth pass (`runs/fifteenth_pass.rst`). Each row below names its pass; `runs/runs.rst` indexes the records of every pass, and `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, fourteenth pass, on the WAY's clock-tree views), drawn from its DEF: the partitions are outlines, the top's own cells green. The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the west WAYs' spine edge and the output registers the east WAYs'. The spine channels beside the LRN are wide and nearly empty.

<img src="runs/cbt_way_final.png" width="360" alt="WAY, final database">

The WAY's final database (159.84 x 125.28 um, fifteenth pass), drawn from its DEF: its four SRAMs in a row along the north edge, each pin channel hatched, and the logic in the band south of the row and in the corner by its east (spine) edge, where its pins stand. Copy A's macros face one channel; copy B's first macro has a channel to itself and its second faces the logic corner, whose south-west corner holds the WAY's 7 router violations.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` (fifteenth pass, route stage's database): setup -245.9 ps at SS on 175 of 9,225 endpoints, from a write-data register of copy A's first macro into the second's `wd_in[61]`, hold -25.2 ps at FF on 199; `cbt_lrn` (fourteenth pass, route stage's database): setup -35.0 ps at SS on 77 endpoints, hold -23.6 ps at FF on 315; `cbt` (fifteenth-pass run on the fourteenth-pass layout, built on the WAY's clock-tree views): setup -80.8 ps at SS, `u_way1/lk_dst_hit` into `u_hub.merge_dst_ap[9]` (71 of 9,361 endpoints), output setup -34.8 ps on `pt_out_data[10]` (3 of 731), hold -14.0 ps at FF on pass-through inputs (32 endpoints) | `signoff run` of each level |
| Flat timing, all levels | slack at least 0 | fifteenth pass: setup at SS -246.0 ps inside each WAY, -176.6 ps between levels, -68.3 ps in the top's own paths, -35.0 ps in the LRN; hold at SS -39.8 ps on the top's pass-through inputs; hold at FF -31.2 ps between levels (`u_way3` read-back data into the hub), -29.5 ps in the top, -25.3 ps in each WAY, -23.6 ps in the LRN; setup at FF passes (+35.1 ps); fails | `scripts/flat_timing.sh --corner slow` and `--corner fast` |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | bench, `signoff run` (`bench_lookup_latency_cycles`) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | bench, `+test=workload` (`bench_learn_interval_cycles`) |
| WAY cells | about 20,000 | 23,019 synthesized (21,103 logic) | synthesis (`build/cbt_way/synth_cells.txt`) |
| LRN cells | about 20,000 | 19,228 synthesized (17,478 logic) | synthesis, `signoff run` (`synth_cells`) |
| Top cells of its own | about 11,000 | 9,359 synthesized (8,822 logic) | synthesis |
| Placed slack | -42 ps at every level | fourteenth pass: `cbt_way` +2.9 ps, `cbt_lrn` +5.8 ps, `cbt` -14.6 ps | placement stage logs |
| Utilization | 52% WAY, 54% LRN at the routed database | `cbt_way` 50.7% (fifteenth pass; cells 3,840.5, taps 84.0 and macros 5,617.9 um2 over a 155.52 x 120.96 um core); `cbt_lrn` 55.6% (fourteenth pass; cells 4,148.3, taps 57.1 and macros 3,511.2 um2 over a 73.01 x 190.08 um core) | `scripts/measure.py utilization` on each final database |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | top floorplan log |
| Channels | at most 12 um | fourteenth pass: 8.66 to 10.80 um between the WAYs and at the die edges; 52.04 um (east) and 52.09 um (west) between the LRN's sides and the stage strips, which fail | `scripts/measure.py channels` on the top's final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | fifteenth pass: the 26,048 registers on `clk` over all levels at 427.9 to 608.1 ps at SS from the clock port (mean 483.0 ps), a skew of 180.2 ps; both fail. The 87 registers on `apb_pclk` at 193.8 to 198.3 ps pass. SRAM clock pins (425.5 to 570.2 ps) and clock gates are listed apart | `scripts/flat_timing.sh --clock` |
| Static IR drop | 3% per rail, shared between the levels: 2% at the top, 1% in each partition | `cbt_way` passes (fifteenth pass); `cbt_lrn` VDD 1.039% at its notification FIFO's register file (fourteenth pass; the first router cleanup's straps are not in its route-stage database); top: `signoff`'s ir reads VDD 5.85% and VSS 10.43% at the LRN's supply node, with each partition's whole power taken at one node (fifteenth pass); `scripts/ir_grid.sh`, which spreads it over the partitions' pins, reads VDD 1.18% and VSS 2.60% at `clkbuf_partition_0` in the hub, which fails (fifteenth pass, with the WAY's fifteenth-pass power) | `signoff run` ir; `scripts/ir_grid.sh` at the top |
| DRC and LVS | no class of error beyond a stock block's | `cbt_way` (fifteenth pass): 7 router violations and 1 LVS short (VSS to a signal net) at copy B's second macro's south-east corner, and 2 drc markers (M4.AUX.3) on that short; `cbt_lrn` (fourteenth pass): drc and lvs pass, 1 router violation; top (fifteenth pass): routing passes with 0 router violations, lvs passes with the partitions traced to their pins; drc finds only the WAY's 4 markers inside `u_way1` (M4.AUX.3 and M4.W.5, at the WAY's router violations) | `signoff run` of each level |
| Scan shift | every chain | every chain shifts (fifteenth pass on the final netlists): the WAY's three (1,435 to 1,436 flops), the LRN's two (2,761 and 2,762) and the top's sixteen over all levels | `scripts/scan_shift.sh` |
| SLVT share | at most 25% | 5.9% over all levels (9,201 of 154,718 cells, the WAY counted four times); `cbt_way` 6.4%, `cbt_lrn` 3.2%, the top's own 7.8% (fifteenth pass, on each final database) | `scripts/measure.py slvt` |
| Mutants | 85% of 30, 70% of 20 in control | fifteenth pass, with the bench of f9055b6: `cbt_way` 30 of 30 and 19 of 20; `cbt_lrn` 26 of 30 and 18 of 20; `cbt` 27 of 30 and 18 of 20; the survivors are listed in `runs/fifteenth_pass.rst` | `signoff run ... --only lock,design,bench,coverage,mutants` |
| Bench run time | under 40 s for all runs | 56 to 58 s for all runs of a level in `signoff run` (fifteenth pass), which notes that over 40 s makes gate-level simulation and mutants slow (open) | `signoff run` bench |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`); the models hold no hit bits and count no notification room, so the two faults mended in the fourteenth pass lie outside them
- RTL of every level and the top-level testbench: twelve runs pass on the RTL, the mutant bars are met at every level, and line and branch coverage is at least 90% at every level (fifteenth pass). The RTL was frozen at 232e397 and changed at 6ca1dff for the two faults that `+test=notify_room` and `+test=victim_hit` show (`runs/fourteenth_pass.rst`); a later change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- placed timing within -42 ps at every level
- every level routed and streamed on the present RTL and run through a whole `signoff run` (the LRN in the fourteenth pass, the WAY and the top in the fifteenth). Gate-level simulation, equivalence, RTL match, bench, coverage, mutants, constraints, grid, placement and parasitics pass at every level; power passes at every level; lvs and drc pass at the LRN, and lvs and routing at the top (lvs and power again with `--only power,lvs` after their stale pending rows were removed)
- scan shift of every chain at every level, and the SLVT share (5.9% over all levels)

Open (`signoff/pending` has each with its figure):

- WAY (its route stage's database, fifteenth pass): setup -245.9 ps at SS and hold -25.2 ps at FF; 7 router violations at copy B's second macro's south-east corner, where copy B's read data pass the macro, with 1 LVS short and 2 drc markers (M4.AUX.3) among them; 707 pins over the slew limit (hold and placement buffers on long wires between the macro row's channels) and clock slew 106.2 ps at TT on 158 pins behind the flag banks' clock gates. No ECO round or router cleanup has run on this route stage (a stopped cleanup trial is recorded in `runs/fifteenth_pass.rst`). The WAY loses its timing at routing on the wires between the macro row's pin channels; a floorplan whose logic reaches its macro pins without crossing the row is the next step
- LRN (its route stage's database, fourteenth pass): setup -35.0 ps, hold -23.6 ps at FF, port register skew 71.2 ps on the notification output registers, clock slew 88.2 ps at TT on 39 pins, 13 slew pins, 1 router violation and VDD drop 1.039% against its 1%. Its ECO rounds, which repair setup and hold, and its router cleanups, which lay the register-file straps, have not run on the present RTL
- top (its fourteenth-pass layout on the WAY's clock-tree views, fifteenth-pass run): setup -80.8 ps at SS from `u_way1/lk_dst_hit` into the hub's merge registers, output setup -34.8 ps on `pt_out_data[10]`, hold -14.0 ps at FF on pass-through inputs, port register skew 66.5 ps, 282 pins over the slew limit (the scan output port buffers' inputs up to 0.759 ns), drc markers inside `u_way1` at the WAY's router violations, and the levels check, since both partitions' own runs say FAIL. The top has not been rebuilt on the WAY's routed timing views: its LEF abstract equals the routed one byte for byte, but the tree-stage views give the WAY's clock pin a latency of 214.7 ps at SS, against the routed WAY's 200.2 ps
- ir at the top: `signoff`'s ir takes each partition's whole power at one node of its supply pin (VDD 5.85%, VSS 10.43% at the LRN's node), so `scripts/ir_grid.sh` stands in; it reads VSS 2.60% against 2% at `clkbuf_partition_0` in the hub, which fails
- flat timing and the clock tree over all levels fail (rows above): the WAYs' own paths and the crossings into the hub miss setup, and the tree over all levels spreads 180.2 ps with a latest register at 608.1 ps
- bench run time: 56 to 58 s for all runs of a level, against 40 s
- the mutant survivors listed in `runs/fifteenth_pass.rst`, with the bench's reach for each: the bench's residents all come from fully colliding sets, and the roams of `+test=relocate` reached stash slots 1 to 6 only
- the wide spine channels against the 12 um limit, which the 2:1 outline forces with the present partition shapes; a WAY short enough for a narrow spine overflowed at placement (eleventh pass), so closing it needs the spine beside the LRN filled with the top's own logic or a change to the outline, utilization or macro row targets
- the ECO revision

Kept in the tree, outside the build:

- the LRN's second to fourth ECO rounds and its five router cleanups (`make LEVEL=cbt_lrn eco2` to `cleanup5`), with which the LRN said SIGNOFF PASS on its earlier RTL at fa196e9 (eleventh pass). The LRN's final database is now its route stage's (`FINAL_FROM_cbt_lrn` in `flow/stages.mk`), because the second round's fresh route did not end in time for the top
- the WAY's ECO rounds (`make LEVEL=cbt_way eco` to `eco3`), last run at 7780ac8 (twelfth pass); its final database has been its route stage's since f6fe5f4, and no ECO round or router cleanup was run on the present route stage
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

The present databases come from `make LEVEL=cbt_lrn final abstract` (fourteenth pass), `make LEVEL=cbt_way ABSTRACT_SOURCE=4_cts abstract` and `make LEVEL=cbt final` (fourteenth pass), and `make LEVEL=cbt_way final` (fifteenth pass), which the top's GDS step then merged. `make signoff` writes the WAY's views from its final database instead, and so would build the top again on the routed WAY's views; that has not been run.

In the fifteenth pass: the WAY's route stage 8,106 s at 6 threads (global route 262 s, repair 179 s, detailed route 7,652 s), its final stage with the GDS about 2 minutes, and its `signoff run` 1,844 s at 6 threads; the top's GDS about a minute and its `signoff run` 5,069 s at 8 threads beside the WAY's; the flat timing about 3 minutes a corner (loading 135 s), `scripts/scan_shift.sh` 74 s to build for the WAY, `scripts/ir_grid.sh` 564 s. A CI dry run of `.ci/run` in a clean clone with an empty HOME took 21 minutes at f9055b6 (beside the WAY's detailed route) and about 25 minutes at 540b9d6 (beside a `signoff run`), both at 4 threads, and passed 12 of 12 steps. In the fourteenth pass, on an empty build folder: synthesis of each level under a minute; the WAY's floorplan to clock tree about 15 minutes at 8 threads; the LRN's floorplan to tree about 12 minutes at 6 threads, its route stage 4,846 s, and its `signoff run` 2,694 s at 4 threads; the top's floorplan to tree about 24 minutes at 8 threads, its route stage 3,366 s, its ECO round 2,871 s and its final stage about 2 minutes. Earlier passes' run times are in their records under `runs/`.
