Sixth pass: the top again from floorplan, and ECO rounds that keep wires
=======================================================================

The top was built again from its floorplan on the partitions' fourth-pass databases, with a new
grid at the M5-to-M8 stacks, port buffers after the scan port gates, partition views that carry
the shift arcs, and abstracts whose obstructions no longer follow the cells. The partitions' second
ECO round was rewritten to keep every wire it does not change, after the cause of its earlier
failures was found. The flow is at 458a49a and ec17291; the top's layout was built at 458a49a.

Why kept wires failed
---------------------

Every earlier try to keep the unchanged nets' wires in an ECO round started the detailed router at
hundreds of thousands of violations (fifth pass: 222,000 to 450,000; first round: 1.4 million).
Two runs on the WAY's and the LRN's fourth-pass ECO databases settled it:

- With nothing changed and no extraction, routing again the nets of the first round's 15 and 10
  router violations and keeping every other wire, the router started at 177 (WAY) and 202 (LRN)
  violations and went down to 29 and 16 in four rounds (stopped there; these runs were trials and
  were not kept).
- After the round's repair, the same router counted 1.5 million violations (WAY, first round) and
  reported 1,084 nets whose kept wires no longer joined their pins (``checkConnectivity break``),
  on nets whose cells had not changed. The wire of such a net (``_00004_``) was 118 units long in
  ``5_eco.odb`` and 50 after ``extract_parasitics``: the extraction orders, and shortens, the
  wires of the database it reads. A run that read the database, extracted, and then ran the
  incremental global route showed the same number after extraction and after each route step.

ECO rounds now extract in a process of their own (``flow/extract.tcl``) and read the SPEF
(7f043f1). The timing read from it is the same (WAY -199.6 ps setup, -47.7 ps hold before repair).

Second ECO round with kept wires
--------------------------------

``flow/eco_incremental.tcl`` now keeps the wire of every net that it does not change. It routes again
the nets on new, resized or moved cells, those whose pins changed, those in the first round's
router violations, those the incremental global route gave a new guide (none in these runs), and,
from ec17291, the nets of unchanged cells within 1 um of a changed one in its row. It repairs the
shift paths as well (``scan_en`` and ``test_mode`` left free, their setup not repaired), buffers
the gated scan outputs and sizes the clock gates again.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed
     - Detailed router
     - Result
   * - WAY, kept wires, no neighbours
     - 1,590 cells (1,346 hold buffers), 1,794 nets routed again
     - 14,829 violations in round 1, 3,398 in round 2
     - stopped by the machine's memory guard in round 3, while the CI dry run started beside it
   * - WAY, again
     - as above
     - 14,829, 3,398, then round 3 stopped
     - DRT-1231: ``u_command.decrement_entry[72]`` SI pin without an access point
   * - LRN, kept wires, no neighbours
     - 881 cells, 998 nets routed again
     - 5,947 violations in round 1
     - DRT-1231: ``u_map.g_macro[0].u_ram.wdata[64]`` SE pin without an access point
   * - WAY, with neighbours (ec17291)
     - 1,590 cells, 7,820 nets routed again (6,026 beside changed cells)
     - 28,282 in round 1, 5,608 in round 2
     - DRT-1231 in round 3 on two flops' SI pins (``u_command.s4_hit_group[4]``,
       ``u_command.slot_word[0][346]``)
   * - LRN, with neighbours (ec17291)
     - 881 cells, 3,696 nets routed again (2,698 beside changed cells)
     - stopped by the memory guard in round 1
     - none

The router's repair estimates stand as before (WAY +0.1 ps setup, +6.0 ps hold; LRN +1.3 ps and
+6.0 ps) and are still untested against a routed result. Routing the same databases again with the
wires of the failing flops' nets taken off as well was started from ``5_eco2_unrouted.odb`` with the same commands (a trial script, not the flow): the
WAY's router went 28,281, 5,660, 4,422, 2,457, 2,082, 1,731, 1,530, 1,386, 1,209 and so on to 894
violations in its twelfth round, past the round where DRT-1231 had stopped it, and was still
running when this record was written; the LRN's was stopped in its first round to make room for
the CI dry run.

The partitions therefore stay at their fourth-pass final databases, views and ``signoff run``
records. What is left for the round: catch DRT-1231 and route again with the named cell's nets
taken off, which the flow does not do yet.

Top build
---------

Changes (458a49a):

- Grid: the M5-to-M8 connects take at most six rows of cuts (``-max_rows 6``). The stacks' M6
  landings were 1.54 um tall against the deck's 0.64 um (M6.W.2) and their 21 rows of V7 overran the
  20 rows of the M7 landing (V7.M7.EN.1). Read from the grid database of a trial: M6 landing
  0.444 um, six rows of V5, V6 and V7 at the same places, M7 enclosing V7 by 11 nm at both ends.
- Scan: a gated scan output drives a BUFx4f port buffer placed at its port (``flow/scan.py``).
- Views: written with ``scan_en`` and ``test_mode`` free, so every partition scan output has an
  arc from ``clk`` (518 ps at SS on the WAY's ``scan_out[0]``); the functional constraints hold the
  partitions' scan outputs, and from ec17291 their scan inputs, at 0 by case analysis, as their
  port gates do.
- Abstracts: the implant-layer obstructions are widened to the whole block like the routing
  layers', so that an ECO that swaps a cell's threshold flavour leaves the LEF as it was.
- Long wires: drivers of nets over 100 um (200 before) are sized to the strongest cell of their kind.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan, placement
     - core 556.848 x 276.480 um, die 561.168 x 280.800 um; 63.6% of the core placed (partitions
       counted as macros)
   * - clock tree (286 s)
     - ``clk`` 3,301 registers 495.2 to 612.9 ps at SS (mean 547.6), partitions' registers within
       7.6 ps of the mean; setup -229.7 ps, hold +5.1 ps
   * - route stage (3,685 s)
     - global route 473 s; -377.2 ps setup, -52.9 ps hold on global routes; detailed route 3,207 s,
       0 violations
   * - ECO round (3,805 s)
     - routed -392.4 ps setup, -50.7 ps hold; 1,416 slew buffers, 2,270 long-wire drivers sized up,
       4,184 hold buffers; 7,813 cells changed, 19,279 nets routed again; detailed route 3,301 s,
       0 violations
   * - final
     - -249.9 ps setup (TNS -9.7 ns), -14.7 ps hold; ``clk`` registers 495.0 to 619.1 ps at SS

Top sign-off
------------

``signoff run signoff/cbt.toml -j 3 --record`` on the top's final database, with the partitions'
fourth-pass GDS and the views written from their fourth-pass databases at 458a49a, in a worktree of
its own so that the partitions' folders could change under it. It took 9,172 s and ended SIGNOFF FAIL with 19 checks passing; failed: crossings, macros, clocks, constrained; open (pending): ir, drc, slack, electrical, levels. 15 figures were written to ``runs/signoff.csv``.

- Pass: size, structure, design, equivalence, RTL match, coverage, placement, bench, gate-level
  simulation, grid, LVS, power, parasitics, corners, routing, sdc, exceptions, mutants; constrained
  and macros now pass but for their stale pending rows (removed): the 14 partition scan outputs are
  timed through the views' new arcs, and the partitions' LEFs are those the top was floorplanned with.
- Crossings: failed on the static entry for the partitions' scan outputs, which matched nothing
  once the views carry their arcs; the entry is removed (ec17291), not yet run again.
- Slack: setup -197 ps at SS from ``scan_in[9]`` into ``u_way3/scan_in[0]`` in the functional mode,
  which the WAY's scan input gate blocks (the functional constraints now hold the partitions' scan
  inputs at 0, ec17291, not yet run); output setup -252 ps on ``nt_data[58]`` (36 of 731): the LRN
  view's 621 ps from its clock pin and 380 ps through three buffers to the port; hold -16 ps at SS
  and -17 ps at FF on 19 to 31 pass-through inputs into ``u_passthrough.stage1_data``. The snoop
  header bits into ``u_lrn``, the fifth pass's worst, no longer lead.
- Electrical: slew up to 0.97 ns on 290 pins at SS, the inputs of output buffers: ``output12924``'s
  net runs 237 um from a BUFx24 at x = 320 um, across ``u_way2``, to the port buffer at the east
  edge. The 14 partition scan outputs meet their ports with no buffer between (``flow/scan.py`` now
  adds one at the top, not yet built). The top's own two scan outputs pass.
- Clocks: port skew 43 ps against 41.65 ps at SS (46 ps at FF) on 48 to 80 of 1,296 port
  registers, the pass-through output registers (``pt_out_data[64]`` at 591.5 ps, mean 548.3 ps).
- IR: VDD 24.0% (152 mV), VSS 22.9% at ``u_lrn`` (22.4% and 21.3% in the fifth pass, with 20 rows
  of cuts in each stack where there are now six). The solver takes a partition's whole power at
  one node of its supply pin; in the fifth-pass run each WAY's node read 0.56 to 0.58 V.
- DRC (the deck ran on 331 of the die's 1,653 windows): only the WAY's own 2 M4.S.1 at (116.25, 96.12) um,
  at its ``copy_b[1]`` pin edge; the grid's 545 M6.W.2 and 51 V7.M7.EN.1 of the fifth pass are gone.
- Levels: both partitions' own runs (fourth pass) say FAIL.

Project's own scripts on the top
--------------------------------

On the top's final database and the fourth-pass final databases and netlists of the partitions
(``scripts/signoff.sh`` steps, run one by one):

- ``scripts/flat_timing.sh --corner slow``: setup -261.8 ps (``u_lrn/nt_data[58]`` to the port
  ``nt_data[58]``), 1,311 paths, TNS -56.9 ns; inside each WAY -199.5 ps, inside the LRN -101.9 ps,
  the top's own -163.8 ps; hold at SS -42.8 ps on ``pt_in_data[358]`` into
  ``u_passthrough.stage1_data``. FAIL.
- ``scripts/flat_timing.sh --corner fast``: setup -51.4 ps on ``nt_data[63]``; hold -47.7 ps inside
  each WAY (copy A's macro enable), -28.8 ps inside the LRN, -21.4 ps in the top. FAIL.
- ``scripts/flat_timing.sh --clock``: ``clk`` 26,001 registers of all levels, insertion 462.9 to
  684.4 ps (mean 520.8), skew 221.5 ps against 595 and 100. FAIL. ``apb_pclk`` 87 registers,
  209.8 to 212.5 ps. PASS.
- ``scripts/scan_shift.sh --level cbt``: all 16 chains shift. PASS.
- ``scripts/measure.py slvt``: overall 4.9% (7,854 of 158,962 cells). PASS.
- ``scripts/measure.py channels`` and ``pins --level cbt``: PASS (channels with the spine caveat
  of the fifth pass).
