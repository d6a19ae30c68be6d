# Aplite-CBT

Aplite-CBT is the wireless client binding table of the campus switch ASIC, in ASAP7 at 1.2 GHz. For every packet it looks up the source and the destination key (a 12-bit VLAN and an IPv4 address) and returns a hit bit, a 16-bit group tag and a 10-bit access point eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries with an eight-entry stash, and new bindings are learned from snooped DHCP, ARP and roam frames. The block also carries the parser's 576-bit pass-through bus across the die. It is built as a top (`cbt`) with two hardened partitions: `cbt_way`, placed four times, and `cbt_lrn`, the learner.

The design is not signed off. Every level has been routed and streamed and has had a whole `signoff` run: the WAY and the LRN in the first pass (`runs/first_pass.rst`), the top in the second (`runs/second_pass.rst`). In the third pass (`runs/third_pass.rst`) every level was built again: the LRN to GDS with its routing, DRC and LVS clean, the top to its final database on the partitions' tree-stage views, and the WAY with its copied select registers to detailed routing. Placed timing now meets the -42 ps bar at every level. `signoff/pending` lists every open check with its figure and cause.

<img src="runs/cbt_final.png" width="480" alt="Top level, final database">

The top's final database (561.2 x 280.8 um, third pass). The four WAYs stand in two columns and the LRN at the north end of the spine, with the hub's cells south of it. The pass-through stage-1 registers line the WAYs' spine edge and the stage-2 registers the LRN's east edge. The spine channels beside the LRN are wide and nearly empty.

## Targets and results

Timing is at SS (0.63 V, 100 C) unless a corner is named. Figures from the first pass come from the stage logs of `make LEVEL=... final` and from `signoff run`, with the flow at c41e97b; `runs/first_pass.rst` has the record.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, routed | 833 ps, slack at least 0 | `cbt_way` setup -166 ps, hold -37 ps at FF (first pass); `cbt_lrn` setup -113 ps, hold -17.7 ps at FF (third pass, `signoff run`); `cbt` -206 ps on the pass-through outputs, -79 ps on 86 register endpoints and hold -22.9 ps on the partitions' tree-stage views (third pass, `signoff run`); in the second pass `cbt` setup -321 ps (scan ports; its other endpoints -157 ps at worst in flat timing), hold -14 ps at SS | as named; the second pass at ee6bdf5, the third at 727252e |
| Lookup latency | at most 10 cycles, 8 planned | 8 cycles, checked on every response | `signoff run signoff/cbt_way.toml` (bench) |
| Learn rate at 70% occupancy | one per 64 cycles | 61 cycles per new key | same run |
| WAY cells | about 20,000 | 21,764 synthesized; 22,781 with the copied select registers | first pass (`synth_cells`); third pass (e8f40a8) |
| LRN cells | about 20,000 | 19,134 synthesized | `signoff run signoff/cbt_lrn.toml` (`synth_cells`), third pass |
| Placed slack | -42 ps at every level | `cbt_way` +4.5 ps, `cbt_lrn` +3.6 ps, `cbt` -32.2 ps | third pass, placement stage logs |
| Top cells of its own | about 11,000 | 8,870 | trial synthesis (511d66a) |
| Utilization | 52% WAY, 54% LRN at the routed database | WAY 50.9% routed in the first pass and again in the third (route stage); LRN 55.0% routed (`scripts/measure.py utilization`) | first and third pass |
| Outline | 2:1 | 561.2 x 280.8 um (2.0:1) | first pass |
| Channels | at most 12 um | 10 um between the WAYs and at the die edges; the spine channels beside the LRN are 75 um wide (open). `scripts/measure.py channels` passes because it counts the spine regions as placement areas, not as channels | second pass, final database |
| Clock skew and insertion, all registers | 100 ps, 595 ps | `clk`: 24,957 registers of all levels, insertion 442.8 to 658.0 ps (mean 501.2), skew 215.2 ps, the latest the LRN's gated `frame_q`; `apb_pclk`: 87 registers, 206.4 to 208.6 ps | `scripts/flat_timing.sh --clock`, second pass |
| Static IR drop | 3% per rail | WAY passes `signoff` ir; LRN 1.04% VDD against its block limit of 1%; top VSS 21.3% at the LRN's pin, where the block's current enters at one point; top VDD not solved (a feed point off the straps, since fixed) | partitions' first-pass runs; `signoff run signoff/cbt.toml`, second pass |
| DRC and LVS | no class of error beyond a stock block's | WAY passes drc and lvs, with 4 router spacing violations left at one SRAM pin edge; LRN passes drc, lvs and routing (third pass); top: `drc` and gate-level simulation not reached (the second-pass sign-off run was cut off by a machine stop before them), LVS 4 shorts (one VDD to VSS) | `signoff run` of each level |
| Scan shift | every chain | all 16 top chains shift through the final netlists of all levels: 12 WAY chains of 1,344 or 1,345 flops, 2 LRN chains of 2,760, the top's 3,301 on `clk` and 87 on `apb_pclk` (`scripts/scan_shift.sh --level cbt`); the LRN's chains again on its third-pass netlist. The top's gated scan ports have not been shifted yet (no WAY netlist in the third pass) | second and third pass |
| SLVT share | at most 25% | `cbt` 9.5%, `cbt_way` 6.3%, `cbt_lrn` 3.5%, all levels 6.2% (`scripts/measure.py slvt`); `cbt_lrn` 3.6% in the third pass | second and third pass |
| Mutants | 85% of 30, 70% of 20 in control | `cbt_way` 30 of 30 and 18 of 20; `cbt_lrn` 26 of 30 and 18 of 20 (294f380); `cbt` 27 of 30 and 18 of 20 (232e397) | `signoff run ... --only mutants` |
| Bench run time | under 40 s for all runs | 30 to 35 s on an idle machine, up to 44 s beside the physical flow | same runs |

## Status

Closed:

- specification, interface and design review (`doc/`)
- the update protocol, model-checked in Murphi (`make model`)
- RTL of every level and the top-level testbench (ten runs pass on the RTL, mutant bars met at every level)
- floorplan, power grid, scan and placement of every level, checked by `scripts/check_floorplan.py`
- every level routed, streamed and run through `signoff` once; the top's structure, equivalence, RTL match, crossings, grid, placement, routing, power, parasitics, corners and constraints checks pass
- placed timing within -42 ps at every level; the top's scan ports gated with `scan_en`, so the functional mode no longer times the chain ends
- the LRN's routing, DRC, LVS and electrical checks
- scan shift through all 16 chains of the assembled design, SLVT share at every level

Open (`signoff/pending` has each with its figure):

- WAY: setup -166 ps after routing on the first-pass RTL. With the copied select registers the WAY met timing after its tree (-11 ps) but its global route ends with 760 overflow at -174 ps, and its detailed route ended its 30 rounds with 88 violations after 3.3 hours (50.9% utilized). It has had no ECO round, final database or sign-off run since.
- LRN: setup -113 ps on the snoop inputs, whose FF hold buffers take the setup margin at SS; hold -17.7 ps at FF after the ECO's full reroute; port skew 58 ps on the gated `frame_q`; IR drop 1.04% at the notification register file
- top: the pass-through outputs miss by 206 ps and their port buffers see up to 1.0 ns of slew, with a BUFx2 driving the 240 um wire to each; equivalence and RTL match fail on 14 partition scan inputs that this top gated outside the partitions (the gates now sit inside them, not yet built); the third-pass top reads the partitions' tree-stage views and has no GDS (the WAY has none), so it has no drc, lvs, gate-level, flat-timing or scan-shift run; IR drop at the partitions' pins (second pass) has not been measured again; port skew at the pass-through registers now passes
- clock skew over all levels 215 ps and insertion up to 658 ps against 100 and 595 (second pass); the top's own registers now arrive at 502.8 to 599.6 ps at SS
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

`make ci` runs the checks of continuous integration (CI runs `.ci/run`, which calls it). `make LEVEL=cbt_way final` builds one level to GDS under `build/`, and `make signoff` builds every level, writes the partitions' views and runs the sign-off and the project's own scripts (`scripts/signoff.sh`). The last takes hours and runs outside CI.
