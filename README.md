# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off: every level is routed, streamed and run through a whole `signoff run` on the present RTL, and none says SIGNOFF PASS. The LRN's layout and its `signoff run` come from the eighteenth pass (`runs/eighteenth_pass.rst`), built with the present flow. The WAY's layout comes from the fifteenth pass (`runs/fifteenth_pass.rst`), and the top's, the WAY's and the top's `signoff run`s and the figures over all levels from the seventeenth pass (`runs/seventeenth_pass.rst`), the top built on the routed views of the WAY and of the seventeenth pass's LRN; the flow's changes of the eighteenth pass (each SRAM's clock buffer at its pin, long-wire drivers sized after each hold repair, the top's grid halo, the shift paths in the top's ECO round, the input port delay cells in the second ECO round) have not been laid out at the WAY or the top, and their databases are not on this machine. Each row below names its pass; `runs/runs.rst` indexes the records of every pass, and `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, seventeenth pass), drawn from its DEF: the partitions are outlines, the top's own cells green. The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the west WAYs' spine edge and the output registers the east WAYs'. The spine channels beside the LRN are wide and nearly empty.

<img src="runs/cbt_way_final.png" width="360" alt="WAY, final database">

The WAY's final database (159.84 x 125.28 um, fifteenth pass), drawn from its DEF: its four SRAMs in a row along the north edge, each pin channel hatched, and the logic in the band south of the row and in the corner by its east (spine) edge, where its pins stand. Copy A's macros face one channel; copy B's first macro has a channel to itself and its second faces the logic corner, whose south-west corner holds the WAY's 7 router violations.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` (fifteenth-pass layout, route stage's database; the same figures in its sixteenth-pass run): setup -245.9 ps at SS on 175 of 9,225 endpoints, from a write-data register of copy A's first macro into the second's `wd_in[61]`, hold -25.2 ps at FF on 199; `cbt_lrn` (eighteenth pass, second ECO round's database): setup -17.2 ps at SS on 31 of 11,789 endpoints, from the map's pending VLAN into a map macro's write-data register, output setup -15.7 ps on `nt_data[47]` (13 of 449), hold -34.7 ps at FF on 249, -23.5 ps at TT on 125 and -15.7 ps at SS on 15, at the extractor's first stage; `cbt` (seventeenth pass): setup -234.8 ps at SS on 402 of 9,361 endpoints, pass-through inputs `pt_in_data` into `u_passthrough.stage1_data` through BUFx2 hold buffers on long wires, output setup -58.5 ps on `pt_out_data[202]` (8 of 731), hold -21.0 ps at SS, -25.8 ps at TT and -34.9 ps at FF (16, 106 and 183 endpoints) | `signoff run` of each level |
| Flat timing, all levels | slack at least 0 | seventeenth pass: setup at SS -246.0 ps inside each WAY, -212.5 ps in the top's own paths (pass-through inputs), -144.3 ps between levels, -28.1 ps in the LRN; hold at SS -28.4 ps in the LRN, -26.7 ps between levels, -21.0 ps in the top; hold at FF -46.2 ps between levels (`u_lrn/lk_src_tag[12]` into the hub), -45.1 ps in the LRN, -34.9 ps in the top, -25.3 ps in each WAY; setup at FF passes (+56.7 ps); fails | `scripts/flat_timing.sh --corner slow` and `--corner fast` |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | bench, `signoff run` (`bench_lookup_latency_cycles`) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | bench, `+test=workload` (`bench_learn_interval_cycles`) |
| WAY cells | about 20,000 | 23,019 synthesized (21,103 logic) | synthesis (`build/cbt_way/synth_cells.txt`) |
| LRN cells | about 20,000 | 19,281 synthesized (17,488 logic) | synthesis, `signoff run` (`synth_cells`) |
| Top cells of its own | about 11,000 | 9,359 synthesized (8,822 logic) | synthesis |
| Placed slack | -42 ps at every level | `cbt_way` +2.9 ps (fourteenth pass), `cbt_lrn` +2.8 ps and `cbt` -25.1 ps (seventeenth pass) | placement stage logs |
| Utilization | 52% WAY, 54% LRN at the routed database | `cbt_way` 50.7% (fifteenth pass; cells 3,840.5, taps 84.0 and macros 5,617.9 um2 over a 155.52 x 120.96 um core); `cbt_lrn` 54.5% (eighteenth pass; cells 4,045.5, taps 57.1 and macros 3,511.2 um2 over a 73.44 x 190.08 um core) | `scripts/measure.py utilization` on each final database |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | top floorplan log |
| Channels | at most 12 um | seventeenth pass: 8.66 to 10.80 um between the WAYs, the LRN and the hub and at the die edges; 51.80 um (east) and 51.90 um (west) between the LRN's sides and the stage strips, which fail | `scripts/measure.py channels` on the top's final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | seventeenth pass: the 26,048 registers on `clk` over all levels at 411.2 to 591.9 ps at SS from the clock port (mean 480.2 ps), so the insertion passes and the skew of 180.8 ps fails, from the LRN's earliest registers to the top's register read-back. The 87 registers on `apb_pclk` at 196.4 to 198.7 ps pass. SRAM clock pins (430.2 to 570.4 ps) and clock gates are listed apart | `scripts/flat_timing.sh --clock` |
| Static IR drop | 3% per rail, shared between the levels: 2% at the top, 1% in each partition | `cbt_way` passes (fifteenth-pass layout); `cbt_lrn` VDD 1.039% at its notification FIFO's register file (eighteenth pass; the first router cleanup's straps are not in its second ECO round's database); top: `signoff`'s ir reads VDD 5.83% at the LRN's supply node, with each partition's whole power taken at one node, and VSS 16.09% at a hold buffer in the channel between `u_way0` and `u_way1` (seventeenth pass); `scripts/ir_grid.sh`, which spreads it over the partitions' pins, reads VDD 0.999% and VSS 3.235% at `hold13996`, a hold buffer on that channel's bottom VSS rail, which no M5 strap reached, and fails (seventeenth pass; the top's grid halo of the eighteenth pass lets the straps reach it, and a placed trial top read VSS 1.149%) | `signoff run` ir; `scripts/ir_grid.sh` at the top |
| DRC and LVS | no class of error beyond a stock block's | `cbt_way` (fifteenth pass): 7 router violations and 1 LVS short (VSS to a signal net) at copy B's second macro's south-east corner, and 2 drc markers (M4.AUX.3) on that short; `cbt_lrn` (eighteenth pass): routing, lvs and drc pass, with 0 router violations after the second ECO round's fresh route; top (seventeenth pass): 0 router violations after the ECO round's detailed route; lvs finds no short, with the partitions traced to their pins; routing passes; drc finds only 2 markers of M4.AUX.3 and 2 of M4.W.5 inside `u_way1` at the WAY's router violations | `signoff run` of each level |
| Scan shift | every chain | every chain shifts on the final netlists: the WAY's three (1,435 to 1,436 flops; fifteenth pass), the LRN's two (2,761 and 2,762; eighteenth pass) and the top's sixteen over all levels (seventeenth pass) | `scripts/scan_shift.sh` |
| SLVT share | at most 25% | 6.2% over all levels (9,493 of 153,651 cells, the WAY counted four times); `cbt_way` 6.4%, the top's own 8.1% (seventeenth pass, on each final database); `cbt_lrn` 3.8% (eighteenth pass, 1,021 of 27,124 cells) | `scripts/measure.py slvt` |
| Mutants | 85% of 30, 70% of 20 in control | in each level's `signoff run`: `cbt_way` 30 of 30 and 19 of 20 and `cbt` 27 of 30 and 18 of 20 (seventeenth pass); `cbt_lrn` 26 of 30 and 18 of 20 (eighteenth pass, the same six survivors); the survivors are listed in `runs/seventeenth_pass.rst` | `signoff run` mutants |
| Bench run time | under 40 s for all runs | in `signoff run` beside the layout runs: 72 s (WAY) and 81 s (top) in the seventeenth pass, 112 s (LRN) in the eighteenth, beside the WAY's route stage and a CI dry run; with `+test=notify_room` at 6.0 to 8.0 s; run in turn with the binary from before its cases were shortened, 60.8 s against 71.1 s. `signoff` notes that over 40 s makes gate-level simulation and mutants slow (open) | `signoff run` bench |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`); the models hold no hit bits and count no notification room, so the faults mended in the fourteenth and sixteenth passes lie outside them
- RTL of every level and the top-level testbench: twelve runs pass on the RTL, the mutant bars are met at every level, and line and branch coverage is at least 90% at every level (seventeenth pass). The RTL was frozen at 232e397, changed at 6ca1dff for the two faults that `+test=notify_room` and `+test=victim_hit` show (`runs/fourteenth_pass.rst`), and at 3e1b782 for the notification room at an operation's start, which the two later parts of `+test=notify_room` show (`runs/sixteenth_pass.rst`); a later change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- placed timing within -42 ps at every level
- every level routed and streamed on the present RTL and run through a whole `signoff run` (the WAY's layout in the fifteenth pass, the top's in the seventeenth and the LRN's in the eighteenth; the WAY's and the top's runs in the seventeenth pass and the LRN's in the eighteenth). Gate-level simulation, equivalence, RTL match, bench, coverage, mutants, constraints, grid, placement, power and parasitics pass at every level, and routing, lvs, drc and electrical at the LRN
- scan shift of every chain at every level and the SLVT share (6.2% over all levels)

Open (`signoff/pending` has each with its figure):

- WAY (its route stage's database, fifteenth pass): setup -245.9 ps at SS and hold -25.2 ps at FF; 7 router violations at copy B's second macro's south-east corner, where copy B's read data pass the macro, with 1 LVS short and 2 drc markers (M4.AUX.3) among them; 707 pins over the slew limit (hold and placement buffers on long wires between the macro row's channels) and clock slew 106.2 ps at TT on 158 pins behind the flag banks' clock gates. No ECO round or router cleanup has run on this route stage (a stopped cleanup trial is recorded in `runs/fifteenth_pass.rst`). The WAY loses its timing at routing on the wires between the macro row's pin channels; a floorplan whose logic reaches its macro pins without crossing the row is the next step
- LRN (its second ECO round's database, eighteenth pass): setup -17.2 ps at SS; output setup -15.7 ps on `nt_data[47]`; hold -34.7 ps at FF on 249 endpoints, -23.5 ps at TT on 125 and -15.7 ps at SS on 15, at the extractor's first stage and `map_lookup_vlan`; port register skew 76.7 ps at SS on 48 of 1,843 port registers; VDD drop 1.039% against its 1%. Each SRAM's clock buffer now stands at its clock pin and the second ECO round turns the input port buffers that miss hold into delay cells, so the west map macro's inputs, the seventeenth pass's worst, no longer miss, and the hub's input port registers no longer lead the misses. Against the fourteenth pass's layout (hold -23.6 ps at FF, -3.1 at TT, -2.8 at SS) the hold stays worse; against the seventeenth pass's (-45.2, -32.5 and -28.6 ps) it is better at every corner, and so is setup. Its port register skew is worse than the seventeenth pass's 45.0 ps: the `nt_data` output registers behind the notification FIFO's output clock gates come 76 ps after the registers' mean already at the tree stage, whose balancing found no tree net that brought that gate group nearer. The round's fresh route moved the clock wires that its repair had timed (+6.0 ps on the estimate); a third round that keeps the unchanged wires (`make LEVEL=cbt_lrn eco3`, outside the final stage's chain) routed clean and read hold +9.7, +8.5 and -2.5 ps at SS, TT and FF, but setup -92.7 ps on 11 endpoints behind its HB4xp67 hold cells (`runs/eighteenth_pass.rst`). The register-file straps come with the router cleanups, which have not run on the present RTL
- top (seventeenth pass, built on the routed views of the WAY and of the seventeenth pass's LRN): setup -234.8 ps at SS on the pass-through inputs, whose hold buffers from the tree stage and the ECO round are BUFx2 cells driving long wires (the ECO then sized long-wire drivers before its hold repair only; since the eighteenth pass both stages size them again after it); output setup -58.5 ps on `pt_out_data[202]`; hold -21.0 ps at SS, -25.8 ps at TT and -34.9 ps at FF; 264 pins over the slew limit (the scan output port buffers' inputs up to 1.06 ns), and the worst hold at FF, both on shift paths that the ECO round did not time then (it does since the eighteenth pass); port register skew 91.4 ps at SS; clock slew 61.0 ps at TT on 3 pins; drc markers inside `u_way1` at the WAY's router violations; its `signoff run` says FAIL only for lvs, whose stale pending row (the sixteenth pass's short) it read at its start and which is now removed; and the levels check, since both partitions' own runs say OPEN
- ir at the top: `signoff`'s ir takes each partition's whole power at one node of its supply pin, so `scripts/ir_grid.sh` stands in; it reads VSS 3.235% against 2% at a hold buffer in the channel between `u_way0` and `u_way1`, where `signoff`'s ir also reads its worst VSS drop (16.09%), which fails: the cell stands on the channel's bottom VSS rail, which no M5 strap reached; the top's grid halo of the eighteenth pass (`pdn_macro_halo`) lets the straps reach every rail of the channels, and a placed trial top read VSS 1.149%, but the top has not been laid out with it
- flat timing and the clock skew over all levels fail (rows above): the WAYs' own paths and the pass-through inputs miss setup, the LRN's and the top's registers and the crossings between them miss hold, and the tree over all levels spreads 180.8 ps, from the LRN's earliest registers to the top's register read-back
- bench run time: 63 to 81 s for all runs of a level in this pass's `signoff run`s beside the layout runs, against 40 s; the two notification-room cases add about 3 s to the fifteenth pass's 56 to 58 s in equal conditions
- the mutant survivors listed in `runs/sixteenth_pass.rst` and `runs/seventeenth_pass.rst`, with the bench's reach for each in `runs/fifteenth_pass.rst`: the bench's residents all come from fully colliding sets, and the roams of `+test=relocate` reached stash slots 1 to 6 only
- the wide spine channels against the 12 um limit, which the 2:1 outline forces with the present partition shapes; a WAY short enough for a narrow spine overflowed at placement (eleventh pass), so closing it needs the spine beside the LRN filled with the top's own logic or a change to the outline, utilization or macro row targets
- the ECO revision

Kept in the tree, outside the build:

- the LRN's third and fourth ECO rounds and its five router cleanups (`make LEVEL=cbt_lrn eco3` to `cleanup5`), with which, and the second round, the LRN said SIGNOFF PASS on its earlier RTL at fa196e9 (eleventh pass). The third round last ran at efedc8c on the eighteenth pass's second round (routed clean, setup -92.7 ps; `runs/eighteenth_pass.rst`); the LRN's final database is its second round's (`FINAL_FROM_cbt_lrn` in `flow/stages.mk`)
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

The LRN's present databases come from `make LEVEL=cbt_lrn THREADS=4 cts`, `THREADS=8 final` and `THREADS=3 abstract` at efedc8c (eighteenth pass). The WAY's fifteenth-pass and the top's seventeenth-pass databases are not on this machine, and the flow's changes of the eighteenth pass make their rules build both again from their floorplans (the WAY's floorplan database is unchanged); the WAY's route stage of the eighteenth pass had not ended after 23 of its 30 router rounds (109 violations).

In the eighteenth pass: the LRN's floorplan to clock tree about 17 minutes at 4 threads, its route stage 2,006 s and its second ECO round 3,185 s at 8 threads, its `signoff run` about 82 minutes at 3 threads; the WAY's floorplan to tree about 20 minutes at 6 threads and its route stage more than six hours at 7 threads, unfinished. In the seventeenth pass: the top's floorplan to tree about 20 minutes at 8 threads, its route stage 3,096 s, its ECO round 2,895 s and its final stage with the GDS about 3 minutes at 12 threads, and its `signoff run` 6,174 s at 11 threads; the WAY's `signoff run` about 58 minutes at 3 threads; the flat timing about 4 minutes a corner, `scripts/ir_grid.sh` 898 s. A CI dry run of `.ci/run` in a clean clone with an empty HOME at 4 threads passed 12 of 12 steps at c4b92f9 in 1,880 s, beside the top's `signoff run`, against the 20 minutes that CI aims at. In the fifteenth pass, the WAY's route stage took 8,106 s at 6 threads and its final stage with the GDS about 2 minutes. Earlier passes' run times are in their records under `runs/`.
