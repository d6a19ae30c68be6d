Thirteenth pass: the WAY from its route stage, and the top to its final database again
=====================================================================================

This pass builds the WAY again from its route stage, which now repairs setup on its global
routes before the detailed route, and takes the WAY's final database, views and `signoff run`
from that stage, with no ECO round after it (``FINAL_FROM_cbt_way`` in ``flow/stages.mk``). The
top was built to its final database in a copy of the flow on the WAY's clock-tree views and the
LRN's signed-off views, then judged by `signoff run` and the project's own scripts with the
WAY's routed views in their place. The top was also started from its floorplan in the build
folder on the routed views (see "Not finished"). The LRN was not rebuilt.

Figures come from the stage logs of ``make LEVEL=cbt_way THREADS=8 final`` and
``make LEVEL=cbt_way abstract``, from ``signoff run signoff/cbt_way.toml -j 4 --record``, from
the top's trial (``make LEVEL=cbt THREADS=6`` in the copy, then ``FINAL_FROM=5_eco final``) and
from the scripts named below.

WAY: route stage, final database and sign-off
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Time at 8 threads
   * - global route (no overflow; M2 34%, M3 44%, M4 27%, M5 19%)
     - -341.9
     - -16.24
     - -38.9
     - 281 s
   * - one round of setup repair on the global routes
     - -136.0
     - -2.85
     - -31.6
     - 182 s
   * - detailed route, 30 rounds, 18 violations left
     - (final below)
     -
     -
     - 8,986 s
   * - final database (extracted, SS and FF)
     - -169.6
     - -4.77
     - -36.1 at FF
     - 74 s with the GDS and the picture

The route stage took 9,462 s in all. Counted after each of the detailed router's rounds, its
violations went from 18,431 to 139 by round 11, stood at 111 and 112 in rounds 12 to 14 and at
91 in round 16, rose to 674 in round 17, stood at 30 in rounds 22 to 25 and at 18 in the last two.
Rounds 12 to 16 took 3 to 10 minutes each.

The final database's clock tree reaches its 4,295 registers at 200.9 to 329.1 ps at SS (mean
229.3 ps) and 110.4 to 197.2 ps at FF. Its worst path is the one the earlier passes named:
``u_command.word_slice[1].copy_select`` (SDFHx1, 210.8 ps to QN) drives an INVx1 that takes
262.1 ps on its routed wire, then a BUFx2 137.9 ps, into ``s2_word[27]``. The views took 74 s
for the three corners.

`signoff run` of the WAY on that database (1,921 s at 4 threads): 21 checks pass; open are
routing, lvs, slack, clocks and electrical:

- routing: the 18 router violations, 14 of them at copy B's pin edge at the row's south-east
  corner (106 x 38.8 um), where the tree's root net ``clknet_0_clk`` meets SRAM read data, 2 at
  (100.6, 19.6) um in the logic corner and 1 at copy A's second macro.
- lvs: 6 shorts, from those violations.
- slack: setup -169.6 ps at SS on 96 of 9,203 endpoints (4.77 ns in all); hold -36.1 ps at FF on
  405 endpoints, -18.0 ps at SS on 199.
- clocks: slew 72.5 ps at TT against 60 on 61 clock pins behind the flag bank's clock gates.
  Port register skew passes.
- electrical: slew up to 0.89 ns against 0.32 at SS on 737 pins (hold and placement buffers on
  the wires between the macro row's channels).
- drc said FAIL only because its pending row had nothing left to hold: the row was removed, and
  ``signoff run signoff/cbt_way.toml --only drc`` with its own folder then passed (496 s, on 42
  of the die's 208 windows).

Measured on the WAY's final database with ``scripts/measure.py``: utilization 50.5% (cells
3,780.1, taps 84.0 and macros 5,617.9 um2 over the 155.09 x 120.96 um core; window 50 to 54%),
547 of 547 pins on the east edge, SLVT 5.0% (1,294 of 25,674 cells). ``scripts/scan_shift.sh
--level cbt_way`` on its final netlist: every chain passes.

What this gives against the earlier passes: the route stage's database is the best routed WAY
so far (fourth pass -200 ps and -48 ps at FF after an ECO round; tenth pass's second round
-273.1 ps after its fresh route). The repair on the global routes holds most of its gain
through the detailed route (-136.0 to -169.6 ps), where the ECO rounds' repairs on extracted
wires were lost in their reroutes.

Top: trial on the WAY's clock-tree views
-----------------------------------------

The top cannot be built before the WAY's views exist, and its route and ECO take an hour each,
so it was first built in a copy of the flow (this commit's flow files) on views written from the
WAY's tree database (``ABSTRACT_SOURCE=4_cts``) and the LRN's eleventh-pass views, at 6 threads
beside the WAY's route. The WAY's abstract from its tree database is byte for byte the abstract
from its final database, so the trial's layout stands on the same partition outline and pins;
only the WAY's timing views differ (its latency file said 224.1 ps at SS against the final
database's 202.5 ps, so the top's tree balanced the WAYs' clock pins for 21.6 ps more than the
routed WAY needs).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - clock tree
     - -33.2
     - -0.76
     - +5.4
     - 4 minutes; the top's 3,301 registers at 473.3 to 569.3 ps at SS
   * - route stage's global route
     - -541.2
     - -12.04
     - -50.9
     - 72 overflows (64 on M6); worst a pass-through output whose port buffer takes 570.7 ps on its wire to the east edge
   * - route stage's detailed route
     -
     -
     -
     - 0 violations; the stage took 3,584 s at 6 threads
   * - ECO round, extracted before repair
     - -399.4
     - -12.57
     - -33.5
     - 2,423 long-wire drivers sized up, 5,972 cells changed, every net routed again
   * - ECO round's detailed route
     -
     -
     -
     - 0 violations; the round took 3,991 s (detailed route 3,593 s)
   * - final database (extracted, SS and FF)
     - -101.6
     - -2.69
     - -15.4
     - on the WAY's clock-tree views

The rounds after the ECO (second to fourth ECO rounds and the first cleanup) do nothing at the
top. The second cleanup found 230 pins over the slew limit on 189 drivers and routes their nets
again with the other wires kept; its router had not finished its second round after 45 minutes
(672 violations after the first), when it was stopped. The top now takes its final database from
its ECO round (``FINAL_FROM_cbt = 5_eco``), as the sixth pass did.

Judged with the routed WAY views
--------------------------------

After the trial's final database and GDS (which streams the WAY's final GDS), the WAY's three
Liberty views and its latency file in the copy were replaced by those of this pass's final
database, and the top was judged with them. Its `signoff run` ran in the copy, where there is no
lock to compare, so its lock check says N/A and nothing from it went into ``runs/signoff.csv``.

The run was stopped for memory at 2,056 s, while the top's ECO in the build folder took 23 GB,
after these checks had finished (6 threads); its routing, parasitics, ir, lvs and drc checks were
started again with ``--only`` and stopped in drc's windows, when the top in the build folder had
reached its final database and took the machine for its own run (below).

- pass: size, structure, equivalence, design, RTL match, coverage, bench, gate-level simulation,
  crossings, placement, grid, mutants, corners, power, constrained, exceptions, macros, sdc.
- slack: setup -88.4 ps at SS on ``pt_in_data[407]`` into ``u_passthrough.stage1_data`` (73 of
  9,361 endpoints, 1.78 ns in all); output setup -60.9 ps on ``pt_out_data[14]`` (9 of 731);
  hold -20.7 ps at SS and -21.9 ps at FF on pass-through inputs (20 and 74 endpoints), in both
  modes. The flat timing below reads -54.7 ps and -38.5 ps on the same kind of path; the
  difference between the top's own run on the partitions' views and the flat netlist has not been
  traced (the fifth pass saw the same).
- electrical: 230 pins over the slew limit at SS, the worst the input of the scan output port
  buffer ``scan_out_buffer_10`` (1.395 ns against 0.32), then ``scan_out_buffer_11`` (1.312 ns).
- clocks: port register skew 59.6 ps at SS against 41.65 on 207 of 1,296 port registers
  (``u_passthrough.stage1_data[114]`` at 458.1 ps, mean 517.7 ps), 47.9 ps at TT and 45.2 ps at
  FF.

The project's own scripts on the same databases (the trial top, this pass's WAY and the LRN's
eleventh-pass final database):

- ``scripts/flat_timing.sh --corner slow`` (114 s): setup -169.6 ps inside each WAY (its own
  figure), the top's own paths -99.1 ps (41 endpoints), the paths between levels -41.1 ps (15
  endpoints), the LRN +3.5 ps; hold at SS -54.7 ps on the pass-through inputs
  (``pt_in_data[471]`` into ``u_passthrough.stage1_data``), -42.4 ps between levels
  (``u_way1/rb_data[9]`` into the top's read-back register), -10.4 ps inside each WAY.
- ``--corner fast`` (119 s): setup +7.5 ps; hold -38.5 ps on ``pt_in_data[428]``, -36.1 ps inside
  each WAY (its own FF figure), -27.4 ps between levels on 400 endpoints.
- ``--clock``: ``clk``, 26,001 registers of all levels, insertion 430.8 to 592.3 ps (mean 481.6)
  against 595 ps, skew 161.5 ps against 100 ps (sixth pass: 221.5 ps); the earliest in
  ``u_way2``'s flag bank, the latest in ``u_way0``'s. ``apb_pclk``, 87 registers, 198.7 to 202.9
  ps. Insertion is within its limit; skew is not.
- ``scripts/scan_shift.sh --level cbt`` on the final netlists of all levels: all 16 chains pass.
- ``scripts/measure.py``: channels fail only at the LRN's sides (52.47 um east and 52.52 um west
  to the stage strips, against 12 um); every other channel is 8.66 to 10.78 um. Pins pass at the
  top and for each partition's instance. SLVT: top 8.3% (1,657 of 19,996 cells), LRN 3.7%, WAY
  5.0%, all levels 5.2% (7,831 of 149,891 cells, the WAY counted four times).

Not finished
------------

- The top in the build folder, from its floorplan on the WAY's routed views (8 threads): its
  route stage's global route read -483.1 ps (tns -7.40 ns, 73 overflows) and hold -16.8 ps,
  against the trial's -541.2 ps, and took 3,204 s. Its ECO round read -347.7 ps on the routed
  wires before repair, sized 2,297 long-wire drivers, changed 5,688 cells and routed every net
  again to 0 violations (3,128 s, detailed route 2,758 s). Its final database reads setup -152.2 ps
  at SS (tns -3.84 ns) on ``pt_in_data[370]`` into ``u_passthrough.stage1_data`` (a BUFx2 hold
  buffer takes 210.3 ps on the wire after the input buffer) and hold -69.0 ps on the scan links
  between ``pt_out_data`` registers; its ``clk`` registers arrive at 439.9 to 585.4 ps at SS.

Top in the build folder: sign-off
---------------------------------

``signoff run signoff/cbt.toml -j 14 --record`` on that final database (3,018 s): 23 checks pass,
among them lvs, routing (6 of 6), grid, power, parasitics, corners, sdc, exceptions, constrained
and macros. Open or failed:

- slack: setup -125.8 ps at SS on ``pt_in_data[370]`` into ``u_passthrough.stage1_data`` (81 of
  9,361 endpoints, 2.33 ns in all); output setup -109.7 ps on ``pt_out_data[1]`` (16 of 731); hold
  -69.0 ps at SS, -66.9 ps at TT and -65.6 ps at FF on the scan links between ``pt_out_data``
  registers (``pt_out_data[264]`` into ``pt_out_data[263]``'s scan input), in both modes.
- clocks: port register skew 94.5 ps at SS against 41.65 on 313 of 1,296 port registers
  (``pt_out_data[233]`` at 585.5 ps, mean 491.0 ps), 82.8 ps at TT and 75.9 ps at FF.
- electrical: 255 pins over the slew limit at SS, the worst ``scan_out_buffer_9/A`` (1.625 ns).
- ir: VSS 11.9% (75.1 mV) at ``wire14699`` (78.5, 135.0) um, a top cell in the channel between
  ``u_way0`` and ``u_way1``, the place where ``scripts/ir_grid.sh`` found the worst VSS drop on the
  trial; VDD 5.70% at ``u_way0``'s supply pin node (89.4, 207.4) um, where the command takes the
  partition's whole current at one node. The VSS figure is a drop in the top's own grid, so the
  row no longer starts with 'tool:'.
- drc: its deck passed on 331 of the die's 1,653 windows; the check failed only because its
  pending row had nothing left under it, and the row was removed.
- levels: the WAY's own run says FAIL.
- The WAY's ECO rounds were not run; the WAY's remaining setup, hold and slew misses stand as
  its route stage left them.
