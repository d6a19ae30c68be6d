# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off; of its levels, `cbt_lrn` says SIGNOFF PASS (eleventh pass). Every level has been routed and streamed and has had a whole `signoff` run. In the fourth pass (`runs/fourth_pass.rst`) both partitions were built again with their own scan port gates, to GDS, with a whole `signoff` run each. In the fifth pass (`runs/fifth_pass.rst`) the top's ECO round on the partitions' routed views was run to its end, and the top reached its final database and GDS on the fourth-pass partitions and had a whole `signoff run`; a second ECO round for the partitions was written and tried, and did not converge in the time. In the sixth pass (`runs/sixth_pass.rst`) the top was built again from its floorplan on the fourth-pass partitions, with the grid's M5-to-M8 stacks cut to six rows, port buffers after the scan port gates, partition views with the shift arcs and abstracts that no longer follow the cells, and had a whole `signoff run`; the partitions' second ECO round now keeps the wires it does not change, after the ECO's extraction was found to rewrite them, and stopped on a pin without an access point (DRT-1231). In the seventh pass (`runs/seventh_pass.rst`) both partitions were built again from synthesis on a new machine; their ECO round now repairs the routed database itself and routes the repaired block afresh, after kept wires left the routers at thousands of violations, and the top was taken to its clock tree as a trial on the partitions' clock-tree views, with the notification pins moved over the LRN. In the eighth pass (`runs/eighth_pass.rst`) the partitions' clock nets moved to M4 and M5, for which their trees are built; the LRN routed clean, and its whole `signoff run` left only slack (-3.4 ps setup, -5.4 ps hold), 2 slew pins and its IR drop open. The ECO now has a third round that keeps every unchanged wire and a router cleanup stage, and the top's grid and bumps were changed on its own IR check. In the ninth pass (`runs/ninth_pass.rst`) the LRN's register files got M5 straps over their centres, which took its IR drop to 0.75% in a whole `signoff run`; that run left 1 router short, -0.5 ps setup, -2.8 ps hold on 2 scan links and 2 slew pins, for which a fourth ECO round with small margins was added. The top's hub region now spans the spine south of the LRN, with the pass-through stages in strips along the WAY columns at their ports' heights (judged on trial global routes), and the WAY's route stage was started again with clock nets on M4. The top's grid has an IR check of its own (`scripts/ir_grid.sh`), since `signoff`'s ir check takes a partition's whole power at one node. In the tenth pass (`runs/tenth_pass.rst`) the LRN's fourth ECO round ran with a 6 ps hold margin (53 cells) and its final database met timing at both corners (+3.5 ps setup, +5.5 ps hold at FF); the router cleanup now mirrors a cell whose pins the router cannot reach cleanly and swaps a driver over the slew limit to a faster flavour, in a second and a third pass, and the last violations are shorts of one select net to a VSS via stack among the read-back registers. The WAY's second ECO round ran to its end (-407.1 ps repaired to +0.6 ps, then -273.1 ps after its fresh route). In the eleventh pass (`runs/eleventh_pass.rst`) a fourth cleanup pass moved the AO222x2 whose pins stood under that strap by one to four sites along their rows, a fifth took one scan enable wire off and routed it again, and the LRN's whole `signoff run` on the fifth pass's database says SIGNOFF PASS (+3.5 ps setup, +5.4 ps hold at FF); the WAY's third ECO round was run again from its start. In the twelfth pass (`runs/twelfth_pass.rst`) the WAY's loss of 300 ps and more between its placed and routed timing was traced to nets between the macro row's pin channels, which route round through the band south of the row with about three times their half-perimeter in wire; moving the cells on them below the row (`channel_sweep`, left off) took placed slack to -196.8 ps, or, done at the tree alone, left -250.8 ps at global route, the third ECO round, now routed afresh, was stopped at 113 router violations after 25 rounds, and one round of setup repair on the route stage's global routes, tried on the present tree, took the WAY's global route from -341.9 to -136.0 ps, so the WAY's route stage now runs it and builds again. In the thirteenth pass (`runs/thirteenth_pass.rst`) the WAY was built again from its route stage and takes its final database, views and `signoff run` from it (-169.6 ps setup, -36.1 ps hold at FF, 18 router violations; drc now passes), and the top was built to its final database in a copy of the flow on the WAY's tree views (-101.6 ps) and judged with the WAY's routed views by `signoff` and the project's scripts (all-level skew 161.5 ps, insertion within 595 ps); the top's final database now comes from its ECO round. `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, thirteenth pass). The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the west WAYs' spine edge and the output registers the east WAYs'. The spine channels beside the LRN are wide and nearly empty.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named. Figures from the first pass come from the stage logs of `make LEVEL=... final` and from `signoff run`, with the flow at c41e97b; `runs/first_pass.rst` has the record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` setup -169.6 ps at SS on 96 endpoints, hold -36.1 ps at FF on its route stage's database (thirteenth pass; fourth pass -200 ps and -48 ps); `cbt_lrn` setup +3.5 ps, hold +5.4 ps at FF, met (eleventh pass, fifth cleanup; tenth pass +3.5 and +5.5 ps; ninth pass -0.5 and -2.8 ps); `cbt` (thirteenth pass, on the WAY's thirteenth-pass views) setup -125.8 ps at SS on pass-through inputs (81 endpoints), output setup -109.7 ps (16 of 731), hold -69.0 ps at SS and -65.6 ps at FF on the scan links between `pt_out_data` registers; earlier `cbt` setup -252 ps at SS on the snoop header bits into `u_lrn` (262 endpoints), output setup -138 ps on the pass-through outputs (107 of 731), hold -7 ps at SS and -17 ps at FF on pass-through inputs (24 endpoints), on the partitions' views (fifth pass); sixth pass: setup -197 ps at SS on `scan_in[9]` into `u_way3`'s scan input in the functional mode (now held at 0, not yet run), output setup -252 ps on `nt_data[58]` (36 of 731), hold -16 ps at SS and -17 ps at FF on pass-through inputs | `signoff run` of each level, WAY and top thirteenth pass (`runs/thirteenth_pass.rst`), fourth pass at 9a76650, fifth at ff20b71, sixth at 458a49a; LRN tenth pass (b0dbda6), eleventh pass (fa196e9) |
| Flat timing, all levels | slack at least 0 | thirteenth pass (the top's trial on the WAY's tree views, with the routed WAY's netlist and parasitics): setup -169.6 ps at SS inside each WAY (its own figure), the top's own -99.1 ps, between levels -41.1 ps, the LRN +3.5 ps; hold -54.7 ps at SS on the pass-through inputs, -38.5 ps at FF on them and -36.1 ps at FF inside each WAY. Sixth pass: setup -261.8 ps at SS on `u_lrn/nt_data[58]` to its port; inside each WAY -199.5 ps, inside the LRN -101.9 ps, the top's own -163.8 ps; hold -42.8 ps at SS on the pass-through inputs, -47.7 ps at FF inside each WAY. Fifth pass: setup -256.3 ps at SS on the snoop header bits to `u_lrn/frame_q` (the worst path of the top's own run, through the LRN's netlist); inside each WAY -199.5 ps, inside the LRN -101.9 ps; hold -42.2 ps at SS on the pass-through inputs (-7.0 ps in the top's own `signoff` run; the difference has not been traced), and -47.7 ps at FF inside each WAY (copy A's macro enables), the WAY's own figure | `scripts/flat_timing.sh --corner slow` and `--corner fast`, thirteenth pass (`runs/thirteenth_pass.rst`); fifth and sixth pass (top) on the fourth-pass partitions |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | `signoff run signoff/cbt_way.toml` (bench) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | same run |
| WAY cells | about 20,000 | 21,764 synthesized; 22,781 with the copied select registers | first pass (`synth_cells`); third pass (e8f40a8) |
| LRN cells | about 20,000 | 19,134 synthesized | `signoff run signoff/cbt_lrn.toml` (`synth_cells`), third pass |
| Placed slack | -42 ps at every level | `cbt_way` +6.5 ps, `cbt_lrn` +3.6 ps, `cbt` -34.5 ps | fourth pass, placement stage logs |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN at the routed database | WAY 50.5% on its thirteenth-pass final database (cells 3,780.1, taps 84.0 and macros 5,617.9 um2 over a 155.09 x 120.96 um core); fourth pass WAY 51.1%, LRN 55.5% at the final database (`scripts/measure.py utilization`); LRN 54.6% on its eleventh-pass final database (cells 4,009.5, taps 57.1 and macros 3,511.2 um2 over a 73.01 x 190.08 um core) | WAY thirteenth pass; fourth pass; LRN eleventh pass |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | first pass |
| Channels | at most 12 um | thirteenth pass (top trial's final database, `scripts/measure.py channels`): 8.66 to 10.78 um between the WAYs and at the die edges, and 52.47 um (east) and 52.52 um (west) between the LRN's sides and the stage strips, which fail. Earlier: 8.7 to 10.8 um between the WAYs and at the die edges; the spine channels beside the LRN are about 75 um wide (open). On the fifth pass's database `scripts/measure.py channels` passed because it counted the spine regions as placement areas; the ninth pass's regions (20 um stage strips and the hub south of the LRN) leave the LRN's sides facing about 55 um of open spine, and the script has not been run on a top with them. A WAY made shorter for a narrow spine (181.9 x 110.2 um, logic band 21.6 um) overflowed by 12,140 at placement against 5 (`runs/eleventh_pass.rst`), so the spine's width follows from the 2:1 outline, the WAY's utilization and its macro row | thirteenth pass top trial; fifth pass, top final database; ninth pass trial; eleventh pass WAY trial |
| Clock skew and insertion, all registers | 100 ps, 595 ps | thirteenth pass: `clk` 26,001 registers, insertion 430.8 to 592.3 ps (mean 481.6), skew 161.5 ps, the earliest in `u_way2`'s flag bank and the latest in `u_way0`'s; `apb_pclk` 198.7 to 202.9 ps. Sixth pass: `clk` 26,001 registers, insertion 462.9 to 684.4 ps (mean 520.8), skew 221.5 ps; `apb_pclk` 209.8 to 212.5 ps. The top's own `signoff` clocks check fails on port skew (43 ps against 41.65 on the pass-through output registers). Fifth pass: `clk`: 26,001 registers of all levels, insertion 421.1 to 647.9 ps (mean 486.9), skew 226.8 ps, the latest in the WAYs' flag bank (`u_way0/u_flags.bank[24]`) and the earliest in the LRN's sequencer; `apb_pclk`: 87 registers, 194.6 to 196.7 ps. The top's own `signoff` clocks check passes | `scripts/flat_timing.sh --clock`, thirteenth pass (top trial); fifth and sixth pass (top) on the fourth-pass partitions |
| Static IR drop | 3% per rail | thirteenth pass, top: `signoff` ir VSS 11.9% at a top cell (78.5, 135.0) um in the channel between `u_way0` and `u_way1`, where `scripts/ir_grid.sh` also finds the worst VSS drop (3.53% on the top trial's database; VDD 1.18%), and VDD 5.70% at `u_way0`'s supply pin node. Earlier: WAY passes `signoff` ir; LRN passes, VDD 0.75% and VSS 0.37% against its block limit of 1% (ninth pass, with M5 straps over the register files' centres; 1.04% before); top VDD 24.0% and VSS 22.9% at the LRN's supply pins (sixth pass; 22.4% and 21.3% in the fifth), where the command takes the block's whole current at one point of its M5 straps (a 'tool:' row). With each partition's power spread over its pins, the top's grid drops VDD 4.41% and VSS 3.23% against 2%, at the die's east edge and south strip, which the bump array leaves without a bump of the rail | partitions' fourth-pass runs, LRN ninth pass; top `signoff run`, sixth pass; `scripts/ir_grid.sh` on the seventh pass's trial placement of the top |
| DRC and LVS | no class of error beyond a stock block's | thirteenth pass: top routing and lvs pass, and drc's deck passes on 331 of 1,653 windows (the run said FAIL only on a pending row with nothing left under it, since removed); WAY drc passes, routing 18 router violations and lvs 6 shorts at copy B's pin edge. Earlier: WAY: drc 4 errors and lvs 5 shorts at one SRAM pin edge, where the ECO's router left 17 violations; LRN: routing, lvs and drc pass (eleventh pass, fifth cleanup; the deck ran on 36 of its 160 windows); in the tenth pass the router's 6 violations at one M5 VSS strap's via stacks failed routing and lvs, and drc on 2 M4.S.1; top: lvs passes (traced to the cells' pins), drc only the WAY's 2 M4.S.1 on 331 of 1,653 windows (sixth pass; the fifth pass also had 545 M6.W.2 and 51 V7.M7.EN.1 at the grid's M5-to-M8 stacks) | `signoff run` of each level |
| Scan shift | every chain | thirteenth pass: every WAY chain on its final netlist, and all 16 top chains through the top trial's and both partitions' final netlists, pass. Earlier: all 16 top chains (12 through the WAYs of 1,431 and 1,432 flops, 2 through the LRN of 2,760, the top's 3,301 on `clk` and 87 on `apb_pclk`) shift through the final netlists of all levels and every scan port gate (`scripts/scan_shift.sh --level cbt`) | `scripts/scan_shift.sh`, thirteenth pass; fifth and sixth pass (top) on the fourth-pass partitions (all 16 chains pass in both) |
| SLVT share | at most 25% | thirteenth pass: `cbt_way` 5.0% (1,294 of 25,674 cells), `cbt_lrn` 3.7%, `cbt` 8.3% (top trial), all levels 5.2% (7,831 of 149,891 cells, the WAY counted four times). Sixth pass: `cbt_way` 4.7%, `cbt_lrn` 3.5%, `cbt` 8.0%, all levels 4.9% (7,854 of 158,962 cells, the WAY counted four times) (`scripts/measure.py slvt`); `cbt_lrn` 3.7% (998 of 27,199 cells) on its eleventh-pass final database | `scripts/measure.py slvt`, thirteenth pass; sixth pass (top) on the fourth-pass partitions; LRN eleventh pass |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 30 of 30 and 18 of 20; `cbt_lrn` 26 of 30 and 18 of 20 (294f380, and again in the eleventh pass's `signoff run`); `cbt` 27 of 30 and 18 of 20 (232e397) | `signoff run ... --only mutants` |
| Bench run time | under 40 s for all runs | 30 to 35 s on an idle machine, up to 44 s beside the physical flow | same runs |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`)
- RTL of every level and the top-level testbench (ten runs pass on the RTL, mutant bars met at every level, line and branch coverage at least 90% at every level in CI)
- RTL freeze: `rtl/` and `tb/` as of 232e397. A later RTL change needs its reason from a report, a review or a failing test, recorded in `runs/`
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`, which fails on a closed scan port gate (`tests/cases/check_floorplan_closed_gate.sh`)
- every level routed, streamed and run through `signoff`; the partitions again in the fourth pass, with their own scan port gates: structure, equivalence, RTL match, gate-level simulation, crossings, grid, placement, macros, power, parasitics, corners, constraints and the bench pass at both, drc at the LRN, IR drop at the WAY
- the top to GDS on the partitions' routed views (fifth pass), with a whole `signoff` run in which size, structure, design, equivalence, RTL match, coverage, placement, bench, gate-level simulation, grid, LVS, power, parasitics, corners, clocks, routing, constraints (sdc, exceptions) and mutants pass
- the top again from floorplan (sixth pass), with a whole `signoff` run in which, beside the checks above, constraints and macros now pass (the partitions' views carry the shift arcs, and their abstracts no longer follow the cells)
- placed timing within -42 ps at every level
- `cbt_lrn` signed off: SIGNOFF PASS on its fifth cleanup's database, 27 checks passed (eleventh pass, `signoff run signoff/cbt_lrn.toml -j 4 --record`, 2,140 s)
- the WAY's floorplan: copy B's first pin channel at 18 um, with which its global route has no overflow
- scan shift through every chain of both partitions and of the assembled design, on the final netlists of all levels; SLVT share at every level and overall (6.3%); pins on their edges at every level

Open (`signoff/pending` has each with its figure):

- WAY (thirteenth pass): its final database is now its route stage's (`FINAL_FROM_cbt_way` in `flow/stages.mk`), whose repair on the global routes took -341.9 to -136.0 ps before the detailed route. Its `signoff run` leaves setup -169.6 ps at SS (96 endpoints, the select registers' long wires), hold -36.1 ps at FF (405 endpoints), 18 router violations at copy B's pin edge by the row's south-east corner (routing; 6 LVS shorts), 737 pins over the slew limit and 61 clock pins over 60 ps at TT; drc passes. No ECO round runs after the route stage. Earlier: its second ECO round (tenth pass) repaired -407.1 ps to +0.6 ps on the routed wires, and its fresh route gave back -273.1 ps (81 router violations); the third round's kept-wire route was stopped in the eleventh pass after 14 rounds at 1,528 violations, and its fresh route in the twelfth was stopped at 113 after 25 rounds (3 hours 16 minutes at 8 threads, rounds 12 to 16 on one thread for most of their 10 to 20 minutes); The gap between placed and routed timing comes from nets between the macro row's pin channels (534 on the second round's database, with 3.1 times their half-perimeter in wire), from cells in the logic corner and hold buffers in copy B's channel; moving those cells below the row took placed slack to -196.8 ps, or at the tree alone narrowed the gap to the global route from 344 to 118 ps but left -250.8 ps there (`runs/twelfth_pass.rst`). A WAY that closes at routing needs a floorplan whose logic reaches its macro pins without crossing the row, or a repair that reads the global route's wires. The repaired timing does not survive a route that moves every wire; its worst path at global route is a select register whose AO21x1 loads take 333 ps on the routed wires; its SRAMs' clock arrives 37 to 45 ps after the registers' mean (copy A), and the hold chains at their data inputs follow that arrival (`runs/ninth_pass.rst`). The eighth pass's third ECO round was still routing (162 violations) when its session ended. Before that, the ECO round. Kept wires (`eco_route_mode kept`) left the seventh pass's routers at 4,101 (WAY) and 4,739 (LRN) violations after seven rounds, with DRT-1231 on unchanged scan flops beside new cells, which the round now frees and routes again. The partitions now route the repaired block afresh, so the repair's wires move and its timing is judged again only at the final stage. The seventh pass's fresh routes are recorded in `runs/seventh_pass.rst`; the LRN's converges far slower than its route stage did (4,324 after five rounds against 5). The fourth-pass databases, on which the top's sixth pass stands, have WAY -200 ps setup and -48 ps hold at FF, LRN -165 ps and -29 ps, and 13 to 17 router violations at one SRAM pin edge each (the WAY's drc errors, both levels' LVS shorts)
- top (thirteenth pass, `runs/thirteenth_pass.rst`): the trial built on the WAY's tree views reached -101.6 ps setup and -15.4 ps hold at its final database; judged by `signoff` with the WAY's routed views it leaves setup -88.4 ps at SS on pass-through inputs (73 endpoints), output setup -60.9 ps on `pt_out_data[14]`, hold -21.9 ps at FF on pass-through inputs, 230 pins over the slew limit (the scan output port buffers' inputs up to 1.395 ns) and port register skew 59.6 ps against 41.65; its drc, lvs, routing and ir checks were not finished. `scripts/ir_grid.sh` on that database: VDD 1.18%, VSS 3.53% against 2% at a hold buffer (88.18, 135.00) um in the channel between `u_way0` and `u_way1`. The top built in the build folder on the routed views has had a whole `signoff run` (`--record`): routing, lvs and 21 other checks pass; slack (-125.8 ps setup, -69.0 ps hold), clocks (port skew 94.5 ps), electrical (255 slew pins), ir (VSS 11.9% in the channel between `u_way0` and `u_way1`) and levels (the WAY's FAIL) are open
- top (ninth pass, trials to global route): with the hub across the spine and the stage registers at their ports' heights, and tree buffers moved to the middle of their loads, -171.3 ps setup (tns -4.6 ns), 67 overflows and hold -42.7 ps; the tree's register spread is 149 ps
- top (sixth pass): setup -197 ps on a partition scan input in the functional mode (the constraints now hold those pins, not yet run); output setup -252 ps on the LRN's notification outputs (`nt_data`; the pins now stand over the LRN, one 52.9 ps buffer from its pins on the seventh pass's trial placement, not yet routed), and slew up to 0.97 ns at the pass-through and notification output buffers, whose 237 um wires cross a WAY from a buffer at the spine; hold -16 to -17 ps on pass-through inputs; port skew 43 ps on the pass-through output registers; the 14 partition scan outputs without a port buffer at the top (`flow/scan.py` now adds it, not yet built); VDD and VSS drop 24.0% and 22.9% at the LRN's supply pins, where the command takes the block's whole current at one point, and 4.41% and 3.23% with the current spread (`scripts/ir_grid.sh`, trial placement), 1.47% and 1.27% with the new grid pitch and bumps on the same placement; drc only the WAY's own 2 M4.S.1 (the grid's stacks now pass)
- clock skew over all levels 161.5 ps against 100 (thirteenth pass, top trial; insertion up to 592.3 ps is within 595); 221.5 ps and 684.4 ps in the sixth pass
- the wide spine channels against the 12 um limit, which the 2:1 outline forces with the present partition shapes; a WAY short enough for a narrow spine overflowed at placement (eleventh pass), so closing it needs the spine beside the LRN filled with the top's own logic or a change to the outline, utilization or macro row targets
- the ECO revision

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

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way final` builds one level to GDS under `build/`, and `make signoff` builds every level, writes the partitions' views and runs the sign-off and the project's own scripts (`scripts/signoff.sh`). The last runs outside CI and has not been timed as one run. In the fourth pass the WAY took about 4.5 hours from floorplan to GDS at 4 threads (detailed routing 1.8 hours in the route stage and 1.6 in the ECO, at 6 threads), the LRN about 2.5 hours, the top's route stage 1.5 hours, and each partition's `signoff run` about 40 minutes at 3 threads. In the fifth pass the top's ECO round took 54 minutes at 6 threads (detailed route 47), its final stage and GDS about 10 minutes, and its `signoff run` 2.5 hours at 3 threads, drc most of it. The second ECO round, now part of `make final` for the partitions, has not been seen to end. In the sixth pass the top took about 2 hours 20 minutes from floorplan to GDS at 6 threads (route stage 61 minutes, detailed route 53 of them; ECO round 63 minutes, detailed route 55), and its `signoff run` 2.5 hours (9,172 s) at 3 threads. In the seventh pass, on an empty build folder, synthesis of all three levels took under a minute, each partition's floorplan to clock tree about 15 minutes, and the route stage 2 hours 2 minutes for the WAY at 8 threads (detailed route 7,143 s) and 25 minutes for the LRN at 6 threads; the ECO round's fresh route of the WAY had run 1 hour 40 minutes (124 violations after 16 rounds) when this was written, and the LRN's was stopped after 6 rounds at 3,798. In the eighth pass the LRN's route stage took 29 minutes at 6 threads, its second ECO round 57 minutes, the third round 1 hour 50 minutes (two router attempts) and the cleanup 40 minutes; its `signoff run` took 35 minutes at 3 threads. The WAY's fresh ECO route took 2 hours 26 minutes at 8 threads. In the ninth pass the LRN's first cleanup, with the register-file straps, took 68 minutes at 6 threads (detailed route 4,048 s, 30 rounds), and its `signoff run` 50 minutes at 3 threads; each top trial from floorplan to global route took about 30 minutes at 4 threads. In the tenth pass, at 8 threads, the LRN's fourth ECO round took 65 minutes (detailed route 3,806 s), its second cleanup 44 to 80 minutes and its third 53 minutes (detailed route 3,140 s), its final stage and views about 10 minutes, and its `signoff run` 45 minutes at 4 threads; the WAY's second ECO round took 3 hours 21 minutes at 4 threads (fresh detailed route 11,982 s). In the eleventh pass, at 6 threads, the LRN's fourth cleanup took 67 minutes (detailed route 3,968 s) and its fifth 25 minutes (1,440 s), its final stage and GDS about 1 minute and its views 90 s, and each of its two `signoff run`s about 35 minutes at 4 threads (2,068 and 2,140 s); the WAY's third ECO round lost 33 minutes at 8 threads to two router attempts stopped by DRT-1231 before its third attempt, which took about 12 minutes a round while the LRN's runs shared the machine. In the twelfth pass, at 8 threads, the WAY's floorplan and global placement took about 5 minutes in the channel sweep trial, whose placement stage was stopped after 29 minutes in its congestion check; the tree and global route of the second trial took about 8 minutes at 4 threads; the third ECO round's repair and fresh global route took about 4 minutes, after which its detailed route ran 25 rounds in 3 hours 16 minutes; one round of repair on the global routes took 220 s after a 396 s global route at 8 threads. A CI dry run of `.ci/run` took about 24 minutes beside that route. In the thirteenth pass, at 8 threads, the WAY's route stage took 9,462 s (global route 281 s, repair 182 s, detailed route 8,986 s), its final stage with GDS and picture 74 s, its views 74 s and its `signoff run` 1,921 s at 4 threads; the top's trial at 6 threads took 10 minutes from floorplan to placement, 4 minutes for its tree, 3,584 s for its route stage and 3,991 s for its ECO round, and its final stage with GDS about 2 minutes; on the routed views at 8 threads its route stage took 3,204 s. A CI dry run took about 21 minutes at 4 threads beside those runs.
