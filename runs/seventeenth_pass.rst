Seventeenth pass: the LRN's snoop band made taller, the top built again on the routed LRN
=========================================================================================

This pass finds and mends the cause of the LRN's congestion in the sixteenth pass, lays the LRN
out again from its tree stage, builds the top again on the routed LRN's views, shortens the
bench's notification-room cases, and runs ``signoff run --record`` at every level, the flat
timing, the clock over all levels and the project's own scripts. The RTL is that of 3e1b782.
Figures come from the stage logs named below, from each level's ``signoff run`` and from the
scripts named with them.

The LRN's north band
--------------------

The sixteenth pass's global route overflowed on M2 where M2 has no capacity: the congestion
report names 13 nets, each crossing 30 cells of the grid over the west map macro. Each joins two
cells of the band above the macro: hold buffers of the snoop inputs at y = 188 to 192 um and
their next buffers at y = 177 to 180 um, just east of the macro's north-east corner (18.88,
181.2) um. The band between the macros' tops and the core's north edge was 11.0 um (macro stack
from 10.8 um under the edge, snapped to the 2.16 um grid). In its x = 0 to 58 um it held about
1,800 hold buffers, 280 input buffers, 520 snoop registers and 750 other cells, 73 to 86 um2 of
cells in each 110 um2 column of 10 um, and it carries the wires of the 600 ports on the north
edge (512 of them ``sn_header``). With no track left there, the router took the blocked edges over
the macro, and the detailed router stopped where the band meets the macro's pin edge.

The fourteenth pass's route-stage database, still in the build folder, holds a band as full (402
um2 of cells in x = 0 to 58 um, against 419 um2 now, and more hold buffers in all: 7,633 against
4,911). That layout routed with 1 violation, so the band had no margin in either pass: the
fourteenth pass's placement happened to leave the router a way through, and the sixteenth's did not.

Trials on the present netlist, each from the floorplan to the global route of the route stage at
4 threads in a worktree of its own, with only ``macro_north_offset`` changed:

.. list-table::
   :header-rows: 1

   * - ``macro_north_offset``
     - Band over the map macros
     - Global route overflow
     - Global route time
     - Setup / hold on global routes
   * - 10.8 um (sixteenth pass)
     - 11.0 um
     - 441 (336 on M2)
     - 198 s
     - -58.8 / -47.6 ps
   * - 12.96 um
     - 13.2 um
     - 794 (591 on M2)
     - 235 s
     - -145.3 / -58.8 ps
   * - 14.04 um
     - 15.4 um
     - 0
     - 10 s
     - -35.1 / -24.1 ps

At 14.04 um the west column (map macro, two event FIFO register files, the notification FIFO's
register file) ends on the core's south edge, so the band can grow no more in this outline; the
outline and the pins are unchanged, so the LRN's LEF differs from the sixteenth pass's only in its
power pins' lower ends. The offset is now 14.04 um (c4b92f9). The same cause does not stand in
the other levels: the WAY's logic band south of its macro row is at least 36.7 um, and its route
stage's global route had no overflow; the top has no macros, and its global route's overflow of
68 (64 on M6) was cleared by its detailed router in the sixteenth pass.

The LRN laid out again
----------------------

The trial at 14.04 um became the LRN's build: its floorplan to tree stages (4 threads; the tree
548 s, 4,654 hold buffers, 5,523 registers at 171.5 to 311.2 ps at SS, +4.4 ps setup and +4.6 ps
hold on estimates, 53.7% of the 13,959.5 um2 core) were taken into the build folder, whose stamps
were rewritten for the level file's later comment edits, and ``make LEVEL=cbt_lrn THREADS=12
route``, then ``final`` and ``THREADS=4 abstract`` (c4b92f9):

- route stage 1,095 s: global route 11 s with no overflow, -35.1 ps setup and -24.1 ps hold on
  global routes; the detailed router's counts were 9,437, 1,708, 1,501, 91, 7, 5, 5 and 0, in
  1,077 s (the sixteenth pass's took 11,816 s and stopped at 327);
- final stage: setup -28.2 ps at SS, hold -45.2 ps at FF, tns -0.63 ns; the registers at 155.3 to
  321.2 ps at SS (mean 228.5 ps) and 82.4 to 212.3 ps at FF (mean 136.2 ps).

The hold at FF is worse than on the estimates of the tree stage (+4.6 ps) and of the global route
(-24.1 ps). 1,155 endpoints miss: the west map macro's 138 data inputs by up to 45.2 ps, its
``map_lookup_vlan`` register and the extractor's scan links by 28 to 36 ps, and the port registers
of the hub's inputs (``rb_data_q``, ``ao_key_q``, ``lk_src_key_q``, ``lk_dst_key_q``) by less. The
map macro's clock pin stands near its north end, 85 um from the buffer that the tree stage gives
each SRAM at its south edge (``flow/cts.tcl``), and that wire is routed on M3 alone: 88.8 ps at
FF, where the tree stage's estimate counts M5's resistance. The level gives clock nets M4 and M5
(``min_clock_routing_layer``), yet the global router's guides put most clock wire on M2 and M3:
of the LRN's 11.6 mm of routed clock wire, 3.1 mm lie on M2, 4.9 mm on M3, 1.7 mm on M4 and
1.8 mm on M5. The same holds for the WAY's and the top's guides. That the clock nets route on M4
and M5 was said in both partitions' level files; those comments now say what the router does.
The cause of the ignored layer range was not found in this pass.

The LRN's second ECO round (``make LEVEL=cbt_lrn THREADS=7 eco2``, whose first round only passes
the routed database on) read the extracted route stage as the final stage did, upsized 15 clock
gates, and repaired the estimate to +2.3 ps setup and +6.0 ps hold with 2,376 cells new, resized
or moved. Its fresh route overflowed by 57 (on the east edge under the hub's pins, where the new
hold buffers of the port registers stand) and its detailed router counted 11,552, 3,336, 3,096,
839, 459, 285, 224, 196, 156, 148 and 125 violations in its first eleven rounds, about 50 minutes.
It was stopped there, since the top needed the LRN's views in this pass and the route stage's
database had none. The LRN's final database stays its route stage's (``FINAL_FROM_cbt_lrn``).

Bench
-----

``+test=notify_room`` took 72,256 cycles, 59,000 of them in its two room cases: each of their 23
steps planted four bad candidates, each with its own entry (four data writes, a check write and a
command over APB, whose clock has a 10 ns period), read both counters, and polled both counters
every 32 cycles until they moved (88d78ba):

- every planted candidate of a case now holds the same entry, so the data registers are written
  once a run and a step takes four commands (575 cycles, from about 1,500);
- a step counts from the values that the step before it read at its end, since neither counter
  moves between steps;
- the wait polls ``CNT_UNCORRECTABLE`` alone until it reaches its target, then both counters.

The run now takes 37,154 cycles. On the RTL of 27068bd, built with the new bench, it still reads
3 3 2 2 4 4 3 3 3 3 3 words for n = 2 to 12 and 3 at t = 33, and fails with five mismatches; on the
present RTL all twelve runs pass.

The run times depend on what else runs on the machine. The twelve runs of the binary built
before the change (from 3582ed2) and after it, run in turn, each test by the old and then the new
binary, beside the top's ECO round and the LRN's ``signoff run``: 71.1 s in all before, 60.8 s
after, ``notify_room`` 12.3 s before and 5.7 s after. In this pass's ``signoff run``s the bench
reads 72 s at the WAY (beside the top's route stage and the LRN's run), 74 s and 63 s at the LRN
and 81 s at the top (at 11 threads, beside the project's scripts and a CI dry run), with
``notify_room`` at 6.0 to 8.0 s; the other eleven runs, which this pass did not change, took 57 to
73 s of those. The fifteenth pass's 56 to 58 s held ``notify_room`` at 2.7 s; the two cases add
about 3 s to it in equal conditions, and the bench stays over the 40 s of the requirement.

Top
---

Built from its floorplan on the routed WAY's views (fifteenth-pass layout, written again in the
sixteenth pass) and the routed LRN's views of this pass (``make LEVEL=cbt_lrn THREADS=4
abstract``), so that its stamps name the views that ``signoff`` reads: ``make LEVEL=cbt THREADS=8
final``, started while the LRN's ECO round was still routing, was stopped in its route stage's
detailed route by a watcher script, which took a log of the sixteenth pass for the start of the
ECO round; ``make LEVEL=cbt THREADS=12 final`` then ran the route stage again from its start, and
the ECO round and final stage after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Time
   * - placement (63.7% of the 153,957 um2 core)
     - -25.1
     -
     - +28.5
     - global placement 372 s at 8 threads
   * - clock tree (3,301 registers on ``clk``, 428.7 to 584.6 ps at SS, mean 500.1 ps; 595 hold buffers)
     - -76.1
     - -3.73
     - +5.4
     - 383 s at 8 threads
   * - route stage, global routes (3,630 cells moved beside their register; overflow 66, 64 on M6)
     - -348.5
     - -18.58
     - -53.4
     - 3,096 s at 12 threads (global route 399 s, detailed route 2,690 s, 0 violations)
   * - ECO round, extracted routed database before repair
     - -240.9
     - -13.44
     - -34.5
     -
   * - ECO round (2,358 long-wire drivers sized up, 8,053 cells new, resized or moved, 18,645 nets routed again)
     -
     -
     -
     - 2,895 s at 12 threads (detailed route 2,394 s, 0 violations)
   * - final stage
     - -218.2
     - -21.31
     - -34.9
     - about 3 minutes, with the GDS

The top closes worse than in the sixteenth pass (-184.3 ps and -4.41 ns at its final stage) and
the fifteenth (-80.8 ps at ``signoff``), on its own paths. Its clock tree stage already read
-76.1 ps against -28.8, and its global routes -348.5 ps, the worst a WAY's ``lk_dst_hit`` output
into the hub through two BUFx5 repair buffers placed 170 um apart, the second at x = 366 um for
loads at x = 207 and 357 um (369.7 ps on its wire). The ECO's repair mends much of that, but its
final stage's worst paths are again pass-through inputs, ``pt_in_data[426]`` into
``u_passthrough.stage1_data[426]``: of its chain of six hold buffers, ``hold15376`` (from the tree
stage) and ``hold19507`` (from the ECO's hold repair) are BUFx2 cells that drive long wires to the
register 170 um from the west edge, 216.5 and 153.7 ps at SS. The ECO sizes the drivers of nets
over 100 um before its hold repair (``flow/eco.tcl``), so the hold buffers that the repair puts
on such a net, and the nets that it splits, keep their size. Sizing the long-wire drivers again
after the hold repair is the next step there; it was not tried in this pass, since the top's ECO
round and ``signoff run`` after it would not have ended within it.

Sign-off runs
-------------

``signoff run signoff/L.toml --record`` for each level on the present RTL and bench (88d78ba and
later): the WAY at 3 threads beside the top's route stage and the LRN's first run; the LRN at 4
and then 3 threads beside the top's route stage and ECO round; the top at 12 threads, with the
project's scripts beside it.

WAY (its fifteenth-pass layout): SIGNOFF OPEN, 21 checks passed; every failed check is on the
pending list with its fifteenth-pass figures (routing, drc, lvs, slack, clocks, electrical).
Mutants 30 of 30 and 19 of 20, the survivor ``readback_clear`` stuck at 1 as the clear of one
read-back slice. Its bench runs took 72 s in all (``notify_room`` 7.2 s).

LRN: the first run said SIGNOFF FAIL only because the pending list still held the rows for
routing, lvs and drc, which now pass ("nothing fails under the pending row"); the rows were
taken off and the level was run again: SIGNOFF OPEN, 24 checks passed, among them routing (0
violations), lvs, drc, electrical, design, equiv, rtl, bench, coverage, gatesim and mutants.
Open, each on the pending list:

- slack: setup -28.2 ps at SS, ``u_extract.g_stage1[1].slice_q[4]`` into the enable of
  ``u_extract.g_stage2[3]``'s clock gate (56 of 11,789 endpoints, 0.62 ns in all; the fourteenth
  pass read -35.0 ps on 77, 1.33 ns); output setup -7.6 ps on ``nt_data[60]`` (2 of 449); hold
  -45.2 ps at FF on 1,155 endpoints (the west map macro's ``wd_in[101]``), -32.5 ps at TT on 751
  and -28.6 ps at SS on 485 (``frame_q[400]`` into ``map_lookup_vlan[0]``). The fourteenth pass
  read -23.6 ps at FF on 315; the cause is given above.
- clocks: port register skew 45.0 ps against 41.65 at SS on 16 of 1,843 port registers
  (``nt_data[51]`` at 273.4 ps, mean 228.5 ps; 50.7 ps on 7 in the sixteenth pass), clock slew
  62.7 ps at TT against 60 on 7 clock pins (109.0 ps on 20).
- ir: VDD 1.039% at the notification FIFO's register file, as in the fourteenth and sixteenth
  passes.

Mutants 26 of 30 and 18 of 20, with the six survivors of the fifteenth and sixteenth passes.
Its bench runs took 74 s in the first run and 63 s in the second (``notify_room`` 6.0 s).

Top (``signoff run signoff/cbt.toml -j 11 --record``, 6,174 s): SIGNOFF FAIL, 22 checks passed,
among them routing (0 violations); failed lvs, only for its stale pending row; open ir, drc, slack,
clocks, electrical and levels (the partitions' runs say OPEN):

- lvs: no short, with the partitions traced to their pins; the check failed only because the
  pending list still held the sixteenth pass's row for the VDD to VSS short ("nothing fails under
  the pending row cbt:lvs: remove the row"). The row is removed.
- slack: setup -234.8 ps at SS on the pass-through inputs above (402 of 9,361 endpoints, 26.18 ns
  in all), -34.3 ps at TT on 16; output setup -58.5 ps on ``pt_out_data[202]`` (8 of 731); hold
  -21.0 ps at SS (16 endpoints, ``u_passthrough.stage1_data[203]`` into ``pt_out_data[203]``),
  -25.8 ps at TT (106) and -34.9 ps at FF (183, ``lk_rsp_src_tag[9]`` into the scan input of
  ``u_hub.u_regs.read_value_q[19]``).
- electrical: 264 pins over the slew limit at SS (159 at TT, 140 at FF), the worst at the scan
  output port buffers' inputs (``scan_out_buffer_10/A`` 1.062 ns).
- clocks: port register skew 91.4 ps against 41.65 at SS on 184 of 1,296 port registers
  (``lk_rsp_src_tag[11]`` at 591.7 ps, mean 500.3 ps; 50.9 ps in the sixteenth pass), 83.4 ps at
  TT and 76.8 ps at FF on 103; clock slew 61.0 ps at TT on 3 clock pins.
- ir: VDD 5.83% at the LRN's supply node, as in the sixteenth pass (the 'tool:' row, tried again),
  and VSS 16.09% at ``hold16763`` (86.21, 135.0) um, a hold buffer in the channel between
  ``u_way0`` and ``u_way1``, the place where ``scripts/ir_grid.sh`` also finds its worst VSS drop
  (below). The VSS figure is no longer the partition node's; the channel's rail was not looked
  into in this pass.
- drc: 2 markers of M4.AUX.3 and 2 of M4.W.5 inside ``u_way1`` at the WAY's router violations
  (116.0, 95.0 um), none in ``u_lrn`` (6 of M4.AUX.3 and 6 of M4.S.1 there in the sixteenth pass);
  the deck ran on 331 of the die's 1,653 windows.
- passed: design, structure, equiv, rtl, bench, crossings, coverage, gatesim, mutants, placement,
  parasitics, corners, grid, power, macros, exceptions, constrained and sdc.
- Mutants 27 of 30 and 18 of 20. Survivors: one bit of the removed way's select in the resident
  candidate compare stuck at 1; a term of ``u_way0``'s aging count in flight stuck at 0; the
  ``S_RESP_EVAL`` match stuck at 1 for ``cpu_rdata``; an inverted valid-bit select in a WAY's flag
  bank; stash slot 1's expiry ignoring a lookup hit in the tick's cycle. No better test was
  written for these or for the WAY's and the LRN's survivors in this pass.

Flat timing and the clock tree over all levels
----------------------------------------------

``scripts/flat_timing.sh`` on the WAY's fifteenth-pass and the LRN's and the top's
seventeenth-pass final netlists and parasitics (every loaded net annotated; 184 s to load the
slow corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - each WAY
     - -246.0 (175 paths)
     - +5.5
     - +65.5
     - -25.3 (199 paths)
   * - LRN
     - -28.1 (55)
     - -28.4 (35)
     - +334.0
     - -45.1 (372)
   * - top's own paths
     - -212.5 (301)
     - -21.0 (34)
     - +56.7
     - -34.9 (172)
   * - between levels
     - -144.3 (78)
     - -26.7 (10)
     - +158.7
     - -46.2 (27)

Against the sixteenth pass, setup between levels is better (-144.3 ps against -216.6; -176.6 in
the fifteenth pass), since the snoop paths no longer cross the LRN's detoured band, and so is
setup in the LRN (-28.1 against -54.4) and hold at SS in the top (-21.0 against -52.2). Worse are
setup in the top's own paths (-212.5 against -119.8; the pass-through inputs above), hold in the
LRN (-28.4 at SS and -45.1 at FF; the cause is given above), and hold between levels (-26.7 at SS,
``u_way3/rb_data[97]`` into the top's ``rb_data[457]``, and -46.2 at FF, ``u_lrn/lk_src_tag[12]``
into ``u_hub.merge_src_tag[12]``). It fails.

``scripts/flat_timing.sh --clock``: the 26,048 registers on ``clk`` over all levels at 411.2 to
591.9 ps at SS from the clock port (mean 480.2 ps), so the insertion passes (595 ps) and the skew
of 180.8 ps fails (186.3 ps in the sixteenth pass, 180.2 ps in the fifteenth). The earliest are
the LRN's (``u_seq.slot_data[837]``), the latest the top's register file read-back
(``u_hub.u_regs.read_value_q[19]``). The 87 registers on ``apb_pclk`` are at 196.4 to 198.7 ps.
SRAM clock pins (430.2 to 570.4 ps) and clock gates are listed apart.

Project scripts
---------------

- ``scripts/measure.py utilization``: the LRN at 53.7% (cells 3,923.9, taps 57.1 and macros
  3,511.2 um2 over a 73.44 x 190.08 um core; window 52 to 56%), passes.
- ``scripts/measure.py pins``: every pin group of the LRN and the top on its edge, passes.
- ``scripts/measure.py channels``: 8.66 to 10.80 um between the WAYs, the LRN and the hub and at
  the die edges; the LRN's sides stand 51.80 um (east) and 51.90 um (west) from the stage strips,
  which fails, as before.
- ``scripts/measure.py slvt``: 6.2% over all levels (9,493 of 153,651 cells, the WAY counted four
  times); the WAY 6.4%, the LRN 3.8%, the top's own 8.1%; passes.
- ``scripts/scan_shift.sh``: the LRN's two chains (2,761 and 2,762 flops) and the top's sixteen
  over all levels shift; passes.
- ``scripts/ir_grid.sh`` (898 s, with the partitions' power of this pass's runs: WAY 39.99 mW, LRN
  41.81 mW): VDD 0.999% at the LRN's pin (261.78, 210.36) um and VSS 3.235% against 2% at
  ``hold13996`` (86.59, 135.00) um, a hold buffer in the channel between ``u_way0`` and
  ``u_way1``; it fails (VSS 2.95% in the sixteenth pass at ``clkbuf_partition_0`` in the hub,
  2.60% in the fifteenth). Why the drop at that cell is higher than at the hub was not looked into.
- A CI dry run of ``.ci/run`` at c4b92f9 in a clean clone with an empty HOME at 4 threads passed
  12 of 12 steps in 1,880 s, beside the top's ``signoff run`` at 11 threads; later commits change
  only documents, records and ``signoff/pending``.

Figures against the earlier passes
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fourteenth and fifteenth passes
     - Sixteenth pass
     - Seventeenth pass
   * - ``cbt_lrn`` router violations
     - 1
     - 327
     - 0
   * - ``cbt_lrn`` lvs and drc
     - pass
     - 16 shorts; 6 markers
     - pass
   * - ``cbt_lrn`` setup at SS
     - -35.0 ps
     - -107.1 ps
     - -28.2 ps
   * - ``cbt_lrn`` hold at FF
     - -23.6 ps
     - -24.5 ps
     - -45.2 ps (worse; the routed clock wires, above)
   * - ``cbt`` lvs
     - passes
     - 1 short, VDD to VSS
     - no short (the run failed the check only on the stale pending row)
   * - ``cbt`` setup at SS
     - -80.8 ps
     - -212.6 ps
     - -234.8 ps (worse; pass-through hold buffers on long wires, above)
   * - flat setup between levels
     - -176.6 ps
     - -216.6 ps
     - -144.3 ps
   * - flat setup in the top's own paths
     - -68.3 ps
     - -119.8 ps
     - -212.5 ps (worse; the same pass-through paths)
   * - flat hold at SS in the top
     - -39.8 ps
     - -52.2 ps
     - -21.0 ps
   * - clock skew over all levels
     - 180.2 ps
     - 186.3 ps
     - 180.8 ps (0.6 ps worse than the fifteenth pass)
   * - static IR at the top (``scripts/ir_grid.sh``)
     - VSS 2.60%
     - VSS 2.95%
     - VSS 3.235% (worse; at a hold buffer between the west WAYs, cause not found)
   * - bench run time, all runs of a level
     - 56 to 58 s
     - 64 to 66 s
     - 63 to 81 s in this pass's runs beside the layout; 60.8 s against 71.1 s for the earlier bench in equal conditions (about 3 s over the fifteenth pass's, for the two new cases)

The LRN is routed again with no violation, its lvs and drc pass, its setup and the setup between
levels are better than in the fourteenth and fifteenth passes, and the top's lvs finds no short.
The LRN's hold, the top's own setup, the top's static drop and the bench time stay worse, each
for the cause given above; the clock skew over all levels is 0.6 ps over the fifteenth pass's.
