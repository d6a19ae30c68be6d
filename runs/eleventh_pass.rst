Eleventh pass: the LRN signed off, the WAY's third ECO round
=============================================================

The router cleanup got a fourth and a fifth pass (7f0ff9f, fa196e9), which took the LRN's last
router violations away, and its whole ``signoff run`` says SIGNOFF PASS. The WAY's third ECO round
was run again from its start. The top was not run. Figures below come from the stage logs of
``make LEVEL=cbt_lrn final`` (6 threads) and ``make LEVEL=cbt_way final`` (8 threads) and from
``signoff run signoff/cbt_lrn.toml -j 4 --record``.

LRN: the via stacks of one VSS strap
------------------------------------

The third cleanup's database had 6 router violations, all at the M5 VSS strap at x = 68.40 to
68.52 um: 5 M3 shorts between the read-back select net ``net3662`` (25 pins, the B1 pins of the
read-back AO222x2) and the strap's M3 landing pads at y = 63.70 to 65.90 um, and 1 M4 spacing
between ``rb_data[213]`` and a VDD pad at (68.60, 62.92) um. Read on that database:

- The M3 pads of the VSS stacks span x = 68.415 to 68.505 um, 3 nm into the M3 track at
  x = 68.409 um. ``net3662`` ran on that track from y = 63.25 to 65.97 um, over five pads.
- Four AO222x2 of that net (``_27153_``, ``_27160_``, ``_27182_``, ``_27141_``) had their B1 pins
  at x = 68.40 to 68.53 um, under the VSS and VDD strap pair. The third pass had mirrored two
  of them, which turned their B1 pins onto the strap instead of off it.
- ``rb_data[213]`` has no pin there: its M4 wire from a hold buffer at x = 66.0 um to the port at
  x = 76.8 um passes the VDD stack.

Fourth pass (``cleanup4``, CLEANUP_SUPPLY=move): a cell with a pin of the shorted net under an
M5 strap, or within one site of it, and within 1 um of the violation, moves along its row by whole
sites to the nearest free place where no pin of that net stands under a strap; its nets are
routed again, and the placement is checked (``check_placement``). A violation with no such pin
has its net's wire taken off.

.. list-table::
   :header-rows: 1

   * - Pass
     - Input
     - Mends
     - Result
   * - fourth
     - 6 violations (third cleanup)
     - 5 AO222x2 moved by 0.054 to 0.216 um (``_27160_``, ``_27153_``, ``_27141_``, ``_27182_``,
       ``_27193_``); ``rb_data[213]``'s wire taken off; placement legal
     - 1 violation after 30 rounds (3,968 s at 6 threads): an M3 spacing of 3 nm between the
       read-back registers' scan enable net ``net4065`` and a pad of the same VSS strap at
       (68.505, 64.24) um, with no pin of that net under the strap. Final stage: setup +3.5 ps,
       hold +5.4 ps at FF. Its ``signoff run`` was stopped, since the next pass was ready
   * - fifth
     - 1 violation (fourth cleanup)
     - ``net4065``'s wire taken off
     - 0 violations after 10 rounds (1,440 s at 6 threads)

Rounds of the fourth pass: 400, 98, 87, 77, 77, 24, 24, 13, 10, 5 (rounds 9 to 15), 2 (16 to
22), 1 (23 to 29).

Final stage on the fifth cleanup's database: setup +3.5 ps, hold +5.5 ps at FF, tns 0; clock
arrival 178.6 to 275.2 ps at SS (5,520 registers). The final stage and GDS took about 1 minute, its views 90 s.

LRN sign-off
------------

A first ``signoff run`` on that database (``-j 4 --record``, 2,068 s) passed every check but
routing, lvs and drc, and those three failed only because their pending rows were still listed
("nothing fails under the pending row"). The rows were removed and the command run again on the
same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF PASS, 27 checks passed (2,140 s): lock, size, structure, design, lvs, crossings,
       placement, parasitics, slack, electrical, corners, equiv, grid, power, exceptions, clocks,
       constrained, sdc, rtl, macros, coverage, bench, ir, routing, drc (36 of 160 windows),
       gatesim and mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
       record
   * - figures
     - setup +3.479 ps, hold +5.439 ps, power 41.91 mW, 24,468 timed endpoints, 279,128 um of
       wire, learn interval 61 cycles, lookup latency 8 cycles

WAY: third ECO round
--------------------

The third round's kept-wire route had been stopped by the end of the last session, so the round
ran again from its start: the repair gave the same 1,890 cells and 1,780 nets as before. Its
router stopped twice with DRT-1231 (``u_flags.bank[5].valid_group[5]``'s and
``u_command.decrement_entry[71]``'s SI pins, 14 and 19 minutes at 8 threads), as in the
first run of the round, and its third attempt started at 17,671 violations and read 5,227, 4,355,
3,340, 2,966, 2,759, 2,519, 2,456, 2,404, 2,371, 2,135, 1,997, 1,923 and 1,528 in its first 14
rounds (about 12 minutes a round while the LRN's runs shared the machine). Its fifteenth round
stood at 1,527 with 90% of its windows done after 20 minutes, with one or two threads busy, and
the run was stopped there (stage started 02:30, stopped 06:28 UTC): at that pace its 30 rounds
would have taken about 8 hours. The kept wires converge far slower than the LRN's did: the round
moved 1,890 cells, and 1,748 of the 1,780 nets it routes again had lost their wire to the global
route. No WAY database of this pass was saved after the second round's.

LRN: own measurements on the final database
-------------------------------------------

``scripts/measure.py`` on the fifth cleanup's final database: utilization 54.6% (cells 4,009.5,
taps 57.1 and macros 3,511.2 um2 over the 73.01 x 190.08 um core; target 54%, window 52 to 56%),
PASS; SLVT 3.7% (998 of 27,199 cells), PASS; pins on their edges (596 north, 568 south), PASS.

Channels: a shorter WAY, judged at placement
--------------------------------------------

The plain channels must be at most 12 um, and the 2:1 outline leaves the spine wide. With the
present shapes (WAY 159.408 x 125.28 um, LRN 77.328 x 194.4 um, 10 um margins and channels) the
die is 561.168 x 280.8 um, the spine between the WAY columns 222.35 um, and each side of the LRN
faces about 72.5 um of it. The arithmetic, with the WAY's area (19,970 um2) and the LRN's
(15,032 um2) held at their utilization:

- The die's height is twice the WAY's plus 30 um, and its width twice that. For 10 um channels
  beside a 77.3 um LRN the WAY must be about 186 x 107 um, which leaves 18.8 um of logic band
  under its 84.24 um macro row and 20 um of hub height under the LRN.
- A wider LRN does not close it with the present WAY: 10 um channels give it 202.35 um of width
  and 74.3 um of height, less than one map macro (84 um) with its margins.

A trial of the shorter WAY, in a copy of the flow with the logic band at 21.6 um in place of
36.72 (``min_logic_band``), on the same netlist, at 4 threads: die 181.872 x 110.160 um, core
177.552 x 105.840 um, utilization 49.6% after placement; slack at the tree -2.9 ps, hold +3.5 ps.
The placement stage's global route overflowed by 12,140 (M2 8,405, M3 542, M4 3,174, M5 19; 6,054
gcells) against 5 on the present shape, with the logic heaped in the corner by the pins and
read data nets crossing copy B's second macro, and the route stage's global route was still in its
second set of 30 overflow rounds when it was stopped. The band under the row carries the pin
channels' wires, as the plan says, so the WAY cannot be made shorter, and the wide spine follows
from the 2:1 outline, the WAY's utilization and its macro row on the outer edge. The channel
limit stays open; closing it needs the spine beside the LRN filled with the top's own logic or a
change to one of those targets.

Not run
-------

- The top: it needs the WAY's final views.
- The 'tool:' row ``cbt:ir`` needs a top final database and the WAY's own ``signoff run``, so it
  could not be tried again.
