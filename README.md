# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off: every level is routed, streamed and run through a whole `signoff run` on the present RTL, and none says SIGNOFF PASS. The WAY's layout comes from the fifteenth pass (`runs/fifteenth_pass.rst`); the LRN's and the top's layouts, every level's `signoff run` and the figures over all levels come from the sixteenth pass (`runs/sixteenth_pass.rst`), the top built on the routed WAY's views and the LRN's clock-tree views and judged on the LRN's routed ones. Each row below names its pass; `runs/runs.rst` indexes the records of every pass, and `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, sixteenth pass), drawn from its DEF: the partitions are outlines, the top's own cells green. The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the west WAYs' spine edge and the output registers the east WAYs'. The spine channels beside the LRN are wide and nearly empty.

<img src="runs/cbt_way_final.png" width="360" alt="WAY, final database">

The WAY's final database (159.84 x 125.28 um, fifteenth pass), drawn from its DEF: its four SRAMs in a row along the north edge, each pin channel hatched, and the logic in the band south of the row and in the corner by its east (spine) edge, where its pins stand. Copy A's macros face one channel; copy B's first macro has a channel to itself and its second faces the logic corner, whose south-west corner holds the WAY's 7 router violations.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` (fifteenth-pass layout, route stage's database; the same figures in its sixteenth-pass run): setup -245.9 ps at SS on 175 of 9,225 endpoints, from a write-data register of copy A's first macro into the second's `wd_in[61]`, hold -25.2 ps at FF on 199; `cbt_lrn` (sixteenth pass, route stage's database): setup -107.1 ps at SS on 68 of 11,789 endpoints, from the snoop input `sn_header[222]` through hold buffers on detoured wires into `frame_q[238]`, hold -24.5 ps at FF on 430; `cbt` (sixteenth pass, judged on the LRN's routed views): setup -212.6 ps at SS into the LRN's snoop pins (`sn_header[131]`, 452 of 9,361 endpoints), output setup -5.6 ps on `pt_out_data[19]` (1 of 731), hold -7.9 ps at SS and -7.3 ps at FF on the top's input registers (15 and 29 endpoints) | `signoff run` of each level |
| Flat timing, all levels | slack at least 0 | sixteenth pass: setup at SS -246.0 ps inside each WAY, -216.6 ps between levels (the top's snoop port into the LRN's `frame_q[256]`), -119.8 ps in the top's own paths, -54.4 ps in the LRN; hold at SS -52.2 ps in the top (`lk_req_src_key[36]`), -5.5 ps in the LRN; hold at FF -31.6 ps in the top (pass-through inputs), -25.3 ps in each WAY, -24.5 ps in the LRN, -22.1 ps between levels; setup at FF passes (+48.4 ps); fails | `scripts/flat_timing.sh --corner slow` and `--corner fast` |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | bench, `signoff run` (`bench_lookup_latency_cycles`) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | bench, `+test=workload` (`bench_learn_interval_cycles`) |
| WAY cells | about 20,000 | 23,019 synthesized (21,103 logic) | synthesis (`build/cbt_way/synth_cells.txt`) |
| LRN cells | about 20,000 | 19,281 synthesized (17,488 logic) | synthesis, `signoff run` (`synth_cells`) |
| Top cells of its own | about 11,000 | 9,359 synthesized (8,822 logic) | synthesis |
| Placed slack | -42 ps at every level | `cbt_way` +2.9 ps (fourteenth pass), `cbt_lrn` +2.2 ps and `cbt` -22.1 ps (sixteenth pass) | placement stage logs |
| Utilization | 52% WAY, 54% LRN at the routed database | `cbt_way` 50.7% (fifteenth pass; cells 3,840.5, taps 84.0 and macros 5,617.9 um2 over a 155.52 x 120.96 um core); `cbt_lrn` 53.9% (sixteenth pass; cells 3,955.4, taps 57.1 and macros 3,511.2 um2 over a 73.44 x 190.08 um core) | `scripts/measure.py utilization` on each final database |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | top floorplan log |
| Channels | at most 12 um | sixteenth pass: 8.66 to 10.80 um between the WAYs, the LRN and the hub and at the die edges; 51.80 um (east) and 51.90 um (west) between the LRN's sides and the stage strips, which fail | `scripts/measure.py channels` on the top's final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | sixteenth pass: the 26,048 registers on `clk` over all levels at 372.8 to 559.2 ps at SS from the clock port (mean 461.6 ps), so the insertion passes and the skew of 186.3 ps fails: the LRN's tree reaches its earliest registers at 171.4 ps. The 87 registers on `apb_pclk` at 192.9 to 196.6 ps pass. SRAM clock pins (402.0 to 548.2 ps) and clock gates are listed apart | `scripts/flat_timing.sh --clock` |
| Static IR drop | 3% per rail, shared between the levels: 2% at the top, 1% in each partition | `cbt_way` passes (fifteenth-pass layout); `cbt_lrn` VDD 1.039% at its notification FIFO's register file (sixteenth pass; the first router cleanup's straps are not in its route-stage database); top: `signoff`'s ir reads VDD 5.83% and VSS 10.42% at the LRN's supply node, with each partition's whole power taken at one node (sixteenth pass); `scripts/ir_grid.sh`, which spreads it over the partitions' pins, reads VDD 1.00% and VSS 2.95% at `clkbuf_partition_0` in the hub, which fails (sixteenth pass) | `signoff run` ir; `scripts/ir_grid.sh` at the top |
| DRC and LVS | no class of error beyond a stock block's | `cbt_way` (fifteenth pass): 7 router violations and 1 LVS short (VSS to a signal net) at copy B's second macro's south-east corner, and 2 drc markers (M4.AUX.3) on that short; `cbt_lrn` (sixteenth pass): 327 router violations, 16 LVS shorts (VDD to VSS among them) and 6 drc markers (M4.AUX.3 and M4.S.2) in the north band over its west map macro's north-east corner; top (sixteenth pass): routing passes with 0 router violations; lvs finds 1 short, VDD to VSS, with the partitions traced to their pins; drc finds only markers inside the partitions at their router violations, 6 of M4.AUX.3 and 6 of M4.S.1 in `u_lrn` and 2 of M4.W.5 in `u_way1` | `signoff run` of each level |
| Scan shift | every chain | every chain shifts on the final netlists: the WAY's three (1,435 to 1,436 flops; fifteenth pass), the LRN's two (2,761 and 2,762) and the top's sixteen over all levels (sixteenth pass) | `scripts/scan_shift.sh` |
| SLVT share | at most 25% | 6.0% over all levels (9,331 of 154,435 cells, the WAY counted four times); `cbt_way` 6.4%, `cbt_lrn` 3.7%, the top's own 7.3% (sixteenth pass, on each final database) | `scripts/measure.py slvt` |
| Mutants | 85% of 30, 70% of 20 in control | sixteenth pass, in each level's `signoff run`: `cbt_way` 30 of 30 and 19 of 20; `cbt_lrn` 26 of 30 and 18 of 20; `cbt` 27 of 30 and 18 of 20; the survivors are listed in `runs/sixteenth_pass.rst` | `signoff run` mutants |
| Bench run time | under 40 s for all runs | 64 to 66 s for all runs of a level in `signoff run` (sixteenth pass; the notification-room run is the longest, 15.6 s alone), which notes that over 40 s makes gate-level simulation and mutants slow (open) | `signoff run` bench |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`); the models hold no hit bits and count no notification room, so the faults mended in the fourteenth and sixteenth passes lie outside them
- RTL of every level and the top-level testbench: twelve runs pass on the RTL, the mutant bars are met at every level, and line and branch coverage is at least 90% at every level (sixteenth pass). The RTL was frozen at 232e397, changed at 6ca1dff for the two faults that `+test=notify_room` and `+test=victim_hit` show (`runs/fourteenth_pass.rst`), and at 3e1b782 for the notification room at an operation's start, which the two later parts of `+test=notify_room` show (`runs/sixteenth_pass.rst`); a later change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- placed timing within -42 ps at every level
- every level routed and streamed on the present RTL and run through a whole `signoff run` (the WAY's layout in the fifteenth pass, the LRN's and the top's in the sixteenth, every run in the sixteenth). Gate-level simulation, equivalence, RTL match, bench, coverage, mutants, constraints, grid, placement, power and parasitics pass at every level, and electrical at the LRN
- scan shift of every chain at every level, the SLVT share (6.0% over all levels) and the insertion delay over all levels (559.2 ps)

Open (`signoff/pending` has each with its figure):

- WAY (its route stage's database, fifteenth pass): setup -245.9 ps at SS and hold -25.2 ps at FF; 7 router violations at copy B's second macro's south-east corner, where copy B's read data pass the macro, with 1 LVS short and 2 drc markers (M4.AUX.3) among them; 707 pins over the slew limit (hold and placement buffers on long wires between the macro row's channels) and clock slew 106.2 ps at TT on 158 pins behind the flag banks' clock gates. No ECO round or router cleanup has run on this route stage (a stopped cleanup trial is recorded in `runs/fifteenth_pass.rst`). The WAY loses its timing at routing on the wires between the macro row's pin channels; a floorplan whose logic reaches its macro pins without crossing the row is the next step
- LRN (its route stage's database, sixteenth pass): 327 router violations, 16 LVS shorts (VDD to VSS among them) and 6 drc markers, nearly all in the north band over its west map macro's north-east corner, where the snoop registers, the map macro's pins and the extractor's skid registers meet and the global route had left an overflow of 441; setup -107.1 ps at SS from the snoop inputs through hold buffers on the band's detoured wires; hold -24.5 ps at FF; port register skew 50.7 ps on the snoop registers; clock slew 109.0 ps at TT on 20 pins; VDD drop 1.039% against its 1%. The fourteenth pass's route stage, on the earlier netlist and a 0.43 um narrower core, had 1 router violation. Its ECO rounds, which repair setup and hold, and its router cleanups, which lay the register-file straps, have not run on the present RTL
- top (sixteenth pass, built on the routed WAY's views and the LRN's clock-tree views and judged on the LRN's routed views): setup -212.6 ps at SS into the LRN's snoop pins (452 endpoints), for which the routed LRN's views ask more than its tree-stage views did; the top's own worst are pass-through inputs (-184.3 ps at its final stage) behind a hold buffer on a long wire; output setup -5.6 ps on `pt_out_data[19]`; hold -7.9 ps at SS and -7.3 ps at FF on input registers; port register skew 50.9 ps; 250 pins over the slew limit (the scan output port buffers' inputs up to 1.01 ns); drc markers inside `u_lrn` and `u_way1` at their router violations; lvs finds 1 short, VDD to VSS; and the levels check, since both partitions' own runs say FAIL. Its stamps name the LRN's tree-stage views, so `make LEVEL=cbt final` would now build it again
- ir at the top: `signoff`'s ir takes each partition's whole power at one node of its supply pin (VDD 5.83%, VSS 10.42% at the LRN's node), so `scripts/ir_grid.sh` stands in; it reads VSS 2.95% against 2% at `clkbuf_partition_0` in the hub, which fails
- flat timing and the clock skew over all levels fail (rows above): the WAYs' own paths, the snoop paths into the LRN and the pass-through inputs miss setup, and the tree over all levels spreads 186.3 ps, from the LRN's earliest registers to the WAYs' flag banks
- bench run time: 64 to 66 s for all runs of a level, against 40 s
- the mutant survivors listed in `runs/sixteenth_pass.rst`, with the bench's reach for each in `runs/fifteenth_pass.rst`: the bench's residents all come from fully colliding sets, and the roams of `+test=relocate` reached stash slots 1 to 6 only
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

The present databases come from `make LEVEL=cbt_way final` (fifteenth pass) and, in the sixteenth pass, `make LEVEL=cbt_way abstract`, `make LEVEL=cbt_lrn final`, `make LEVEL=cbt_lrn ABSTRACT_SOURCE=4_cts abstract`, `make LEVEL=cbt route eco final` and then `make LEVEL=cbt_lrn abstract`, whose routed views the sign-off and flat timing read. `make signoff` writes the LRN's views from its final database before the top, and so would build the top again on them; that has not been run.

In the sixteenth pass: the LRN's synthesis 22 s, its floorplan to clock tree about 15 minutes and its route stage 12,021 s at 10 threads (detailed route 11,816 s, stopped at its 30-round limit), and its `signoff run` about 52 minutes at 3 threads; the top's floorplan to tree about 20 minutes, its route stage 3,559 s, its ECO round 3,926 s and its final stage with the GDS about 5 minutes at 8 threads, and its `signoff run` about 84 minutes at 8 threads; the WAY's `signoff run` about 44 minutes at 3 threads; the flat timing about 2.5 minutes a corner, `scripts/ir_grid.sh` 702 s. A CI dry run of `.ci/run` in a clean clone with an empty HOME at 4 threads passed 12 of 12 steps at 3582ed2 in 1,844 s, beside the top's `signoff run`, against the 20 minutes that CI aims at. In the fifteenth pass, the WAY's route stage took 8,106 s at 6 threads and its final stage with the GDS about 2 minutes. Earlier passes' run times are in their records under `runs/`.