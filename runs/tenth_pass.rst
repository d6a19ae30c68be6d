Tenth pass: the LRN's fourth ECO round and router cleanups, the WAY's second and third rounds
============================================================================================

The LRN's fourth ECO round ran with a 6 ps hold margin (061f339), and the router cleanup after
it learned to mirror a cell for its pins' access and to mend a pin over the slew limit, in a
second and a third pass (b0dbda6). The WAY's second ECO round ran to its end and its third
began. The top was not run. Figures below come from the stage logs of ``make LEVEL=cbt_lrn
final`` and ``make LEVEL=cbt_way final`` and from ``signoff run signoff/cbt_lrn.toml``.

LRN: fourth ECO round at a 6 ps hold margin
-------------------------------------------

On the first cleanup's database, extracted, 799 endpoints at FF lay under 10 ps of hold slack,
326 under 8, 46 under 6, 13 under 4 and 2 under 0 (a count in ``sta`` with the functional
constraints and the scan inputs left free, as the round has them). At 10 ps the round had put in
809 hold buffers and its route was at 284 violations after 23 rounds. At 6 ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted, before repair
     - setup -0.5 ps, hold -2.8 ps
   * - repair (estimate)
     - setup +3.0 ps, hold +6.0 ps; 2 slew buffers, 2 clock gate steps; 53 cells new, resized
       or moved, 62 nets routed again
   * - kept-wire route
     - 4 violations after 25 rounds (3,806 s at 8 threads), all between the nets on the B1 and
       B2 pins of one AO222x2 (``_27151_``) among the read-back registers' hold buffers
   * - stage
     - 3,878 s

LRN: router cleanup after the fourth round
------------------------------------------

The cleanup as it stood (every cell on a violating net has its nets routed again) freed 27
cells, one of them on a 25-pin select net, and its route started at 270 violations and ended at
14 after 30 rounds (4,818 s at 8 threads). Final stage on that database: setup +3.5 ps, hold
+5.5 ps at FF. Its ``signoff run`` (``-j 3 --record``, 2,547 s): 22 checks pass; slack passes
and fails only on its pending row, which is to be removed; routing, lvs and drc fail on the 14
violations, all within 3 um of (69.5, 64.5) um, where the read-back registers' AO222x2 and
their hold buffers stand under an M5 VSS strap at x = 68.4 um (6 M4.AUX.3 in drc at the strap's
via stacks; 5 shorts); electrical fails on the same 2 pins as in the ninth pass, 0.3544 and
0.3345 ns against 0.32.

The slew pins had not moved: the fourth round's ``repair_design`` sees no wire (EST-0027, no
estimated parasitics on a database read with SPEF), and the net, ``u_seq.u_victim.d[22]``, runs
105 um between an AOI21x1 and its flop 11 um apart. The database has 61 two-or-more-pin nets
routed over five times their pins' spread and 50 um longer.

The second pass was changed (b0dbda6) and run again from the fourth round's database:

- A violation whose two nets meet at the pins of exactly one cell mirrors that cell in place
  (R0 and MY, MX and R180), and only its own nets are routed again. ``_27151_`` was mirrored.
- The database is extracted, and the driver of each net with a pin over the slew limit has its
  nets routed again (``_27235_``).

Result: 3 violations after 30 rounds (2,651 s): shorts between ``net3639`` on M3 and VSS at the
landing pads of the strap's via stacks at x = 68.41 um, beside two AO222x2 whose A2 pins stand
0.07 um from them. The victim register's net came out as long as before: 0.357 ns at its flop.

A third pass (``cleanup3``, CLEANUP_SLEW=swap) runs on the second's database: it mirrors the two
AO222x2 beside the via stacks (``_27160_`` to MX, ``_27141_`` to R0), takes the wire off the one
net in the short with no pin beside it, and swaps the AOI21x1 to LVT, which has the same
footprint and pins. On the second pass's extraction the swap takes the driver from 0.337 to
0.274 ns and leaves no pin over the limit (SLVT would give 0.236).

Result: 6 violations after 30 rounds (3,140 s; the stage 53 minutes). The router put another
select net, ``net3662``, on the same M3 track at x = 68.40 um over the stack's landing pads (5
shorts to VSS from y = 63.70 to 65.90 um), and left 1 M4 spacing between VDD and
``rb_data[213]`` at (68.60, 62.92) um. Three cleanup passes have each left one select net of the
read-back mux on that track, where the AO222x2 column and the ECO rounds' hold buffers crowd an
M5 VSS strap; room for those cells there (at placement, or by moving them in the cleanup) is the
next step.

Final stage: setup +3.5 ps, hold +5.5 ps at FF, no pin over the slew limit. Its ``signoff run``
(``signoff run signoff/cbt_lrn.toml -j 4 --record``, 2,720 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, lvs
     - open: the 6 router violations above (lvs: 1 short, VSS to ``net3662``)
   * - drc
     - fails: 2 M4.S.1 at (68.65, 62.93) um, the M4 spacing above; a pending row is added
   * - slack, electrical
     - pass; each failed only on its pending row, which is removed
   * - every other check
     - passes: lock, size, structure, design, placement, equiv, crossings, parasitics, corners,
       grid, exceptions, clocks, constrained, sdc, rtl, power, macros, coverage, bench, ir,
       gatesim and mutants

WAY: second ECO round
---------------------

The WAY's second round repairs the route stage's database and routes the block afresh:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted, before repair
     - setup -407.1 ps (tns -21.3 ns), hold -29.8 ps
   * - repair (estimate)
     - setup +0.6 ps, hold +6.0 ps; 1,265 cells, 1,464 nets
   * - fresh route
     - 81 violations after 30 rounds (11,982 s at 4 threads)
   * - third round, extracted
     - setup -273.1 ps (tns -11.0 ns), hold -41.9 ps
   * - third round's repair (estimate)
     - setup +0.1 ps, hold +6.0 ps; 1,890 cells, 1,780 nets; its kept-wire route was running
       when this was written

The fresh route gives back two thirds of what the repair gained: the WAY's repaired timing does
not survive a route that moves every wire, which the LRN's, whose route moves few, does. The
route stage's global route had already read -341.9 ps where the tree read +1.7 ps: the worst
path is a select register (``u_command.word_slice[7].macro_select``) whose AO21x1 loads take
333 ps on the routed wires. The WAY's final, views and ``signoff run`` follow the third round.

Not run
-------

- The top: it needs the WAY's final views, and the 'tool:' row ``cbt:ir`` needs a top final
  database and the WAY's own ``signoff run`` (a hardened block's power is its own run's), so it
  could not be tried again with ``signoff`` 1.6d.
- Timing views: the abstract stage already writes one corner a session, from the constraints
  without their port driver, as ``signoff help closing`` now asks.
