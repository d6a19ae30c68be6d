Sixteenth pass: the notification room at an operation's start, the LRN and the top laid out again
=================================================================================================

This pass mends the room that a learn's credit starts from (3e1b782), adds the two cases that
showed it to the top-level testbench (3e1b782, folded into ``+test=notify_room`` at 3582ed2), lays
out the LRN again from synthesis on the new RTL, and builds the top again on the routed WAY's
views. Figures come from the bench binary built like ``signoff``'s, from the stage logs of
``make LEVEL=cbt_lrn THREADS=10 final`` and ``make LEVEL=cbt THREADS=8 final``, from
``signoff run ... --record`` of each level and from the project's scripts named below.

RTL
---

``rtl/cbt_lrn_seq.sv`` loaded an operation's credit from ``room_left``, the registered value of
the FIFO's room less the pushes of the current cycle and the two before it. The FIFO's room
already counts a push from the edge that takes it, so the pushes of the two cycles before were
taken off a second time. A word taken at the port reaches the room two edges after its transfer
(through the FIFO's ``taken`` register) and ``room_left`` one edge later, and the credit's own
increment for a word freed in the start cycle is overridden by the load; so a word taken in the
start cycle or the cycle before was counted nowhere. Both left an operation fewer places than
the FIFO had, against the specification's rule ("Sequencer priority and notification room").

The room now takes off only the push of the current cycle, and the credit is loaded with the
room plus the words freed in the start cycle and the cycle before (``freed_older``, which takes
the place of ``push_older``). The start condition reads the same room, so no operation starts
without room for two words. The FIFO's write strobe is no longer used outside it, and its port
is gone. Synthesis: 19,281 cells (17,488 logic, 5,523 flops) against 19,228.

Bench
-----

Two cases run in ``+test=notify_room`` after its own part, each from its own fill of the FIFO
with the port held; every step goes through the top's ports, and in each a new key K whose four
candidates hold a double error in both copies is learned:

- taken before the start: 62 LEARNED words held, K's frame taken at edge 0 and the port taking
  words at edges n and n + 1 only, for n = 2 to 12; 3 UNCORRECTABLE words must be queued;
- a push before the start: 58 words held, a new key A with free candidates taken at edge 0 and K
  at edge t, for t = 28 to 39, with the port held; 4 must be queued.

After each step the port takes the 2 or 6 words that bring the FIFO back to its count when the
step queued what it must, so one fill serves every step; a step after a miss starts from another
count, so a run judges its first miss exactly as described and the later ones only as steps of
the same kind. ``CNT_UNCORRECTABLE`` must rise by 4 and ``CNT_LEARNED`` by 1 or 2 in every step,
and every K's LEARNED word must come after its UNCORRECTABLE words.

.. list-table::
   :header-rows: 1

   * - RTL
     - UNCORRECTABLE words queued, n = 2 to 12
     - t = 28 to 39
     - ``+test=notify_room``
   * - 27068bd (before the mend)
     - 3 3 2 2 4 4 3 3 3 3 3
     - 4 4 4 4 4 3 4 4 4 4 4 4
     - fails (n = 4 to 7, t = 33)
   * - 3e1b782
     - 3 every time
     - 4 every time
     - passes

On the earlier RTL the first miss is at n = 4 (2 queued) and t = 33 (3 queued). A copy of the
bench with an option for the first step, not kept, started at n = 5, 6 and 7 and at t = 34 and 35
on the earlier RTL, so that each of those steps is the first, and queued 1, 2, 3, 3 and 4 words.
All twelve runs pass on the present RTL; ``notify_room`` now takes 15.6 s, the longest run, and
all runs 72 s together (binary built like ``signoff``'s, runs three at a time beside the layout).
``scripts/reset_x.sh`` passes. The WAY's ``signoff run`` at 3e1b782, with the two cases as runs of their own, failed its
design check ("bench/runs: 14 runs (at most 12)"), which led to 3582ed2.

LRN
---

Built from synthesis with ``make LEVEL=cbt_lrn THREADS=10 final`` (beside the bench builds, the
WAY's ``signoff run`` and, from its route stage on, the top): the outline grew with the netlist to
a 73.44 x 190.08 um core (77.76 x 194.40 um die, 0.43 um wider than the fourteenth pass's). Placed
utilization 51.0% with +2.2 ps setup; the tree (415 s) put the 5,523 registers at 201.0 to
307.8 ps at SS, with +1.9 ps setup and -1.4 ps hold, at 53.9% utilization.

The route stage took 12,021 s. Its global route ended with an overflow of 441 (336 on M2), nearly
all on M2 where its capacity is nil, over the west map macro and along the north band between
the map macros and the snoop pins (x 0 to 30 um, y 140 to 190 um), and read -58.8 ps setup and
-47.6 ps hold on the snoop inputs. The detailed router's counts were 12,921, 3,594, 3,455, 1,423,
1,232, 1,213, 1,064, 1,020, 986, 972, 699, 657, 559, 506, 424, 413, 371, 1,400, 594, 470, 441, 411,
378, 378, 342, 1,533, 549, 447, 396, 342, and it stopped at its limit with 327 violations (136
shorts, 105 end-of-line keep-outs, 35 metal spacing, 25 end-of-line spacing, 24 cut spacing and 2
cut shorts; 141 on M4, 86 on M3, 64 on M2). 260 of them lie at x 10 to 30 um, y 180 to 190 um: the
north band over the west map macro's north-east corner, where the snoop registers, the map
macro's pins and the extractor's skid registers meet. The fourteenth pass's route stage, on the
earlier netlist and a 73.01 um core, ended with 1 violation; its global route was not compared.

Final stage: setup -95.5 ps at SS, hold -24.5 ps at FF, tns -1.22 ns. The worst setup path is
the snoop input ``sn_header[222]`` into ``frame_q[238]``, through seven hold buffers that the
tree stage put in at FF, which take 58 to 94 ps each at SS on the detoured wires of the north
band. The tree reaches the registers at 171.4 to 278.9 ps at SS (mean 225.0 ps). No ECO round or
router cleanup was run: the LRN's rounds rerouted the block in hours in the eleventh and
fourteenth passes, and the top needed the LRN's views within this pass.

Top
---

The WAY's views were written again from its fifteenth-pass final database
(``make LEVEL=cbt_way THREADS=1 abstract``). The LRN's route stage was still in its router rounds
when the top had to start, so the top was built on the LRN's clock-tree views
(``make LEVEL=cbt_lrn THREADS=2 ABSTRACT_SOURCE=4_cts abstract``); its LEF is 77.76 um wide, 0.43 um
more than the fourteenth pass's. ``make LEVEL=cbt THREADS=8 route``, then ``eco`` and ``final``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Time at 8 threads
   * - placement (63.7% of the 153,957 um2 core)
     - -22.1
     -
     - +27.4
     - global placement 328 s
   * - clock tree (3,301 registers on ``clk``, 469.3 to 625.8 ps at SS, mean 501.9 ps; partitions' registers within 13.6 ps of that mean)
     - -28.8
     - -0.62
     - +5.4
     - 308 s
   * - route stage, global routes (3,629 cells moved beside their register)
     - -194.9
     - -7.92
     - -30.2
     - 3,559 s (global route 330 s, detailed route 3,221 s, 0 violations)
   * - ECO round, extracted routed database before repair
     - -132.6
     - -6.95
     - -40.4
     -
   * - ECO round (2,257 long-wire drivers sized up, 6,543 cells new, resized or moved, 20,449 nets routed again)
     -
     -
     -
     - 3,926 s (detailed route 3,484 s, 0 violations)
   * - final stage
     - -184.3
     - -4.41
     - -3.1
     - about 3 minutes

The final stage's worst setup paths are three pass-through inputs (``pt_in_data[409]``, ``[421]``
and ``[429]``) into ``u_passthrough.stage1_data``: one hold buffer of the chain before each
register (``hold17068``, BUFx2) drives a long wire for 230 ps at SS. The final tree reaches the
top's registers at 455.7 to 554.7 ps at SS (mean 506.6 ps). After the final stage and the GDS,
the LRN's views were written from its final database (``make LEVEL=cbt_lrn THREADS=3 abstract``),
and every run below reads those. The top's stamps from floorplan to final therefore name the LRN's
tree-stage views, and a ``make LEVEL=cbt final`` now would build the top again on the routed ones.
``runs/cbt_final.png`` is the top's picture, ``runs/cbt_lrn_final.png`` the LRN's.

Sign-off runs
-------------

``signoff run signoff/L.toml --record`` for each level on the present RTL and bench (3582ed2):
the WAY and the LRN at 3 threads side by side, beside the top's ECO round, the top at 8 threads.
The bench's runs took 64 to 66 s in all at each level, against ``signoff``'s note that over 40 s
slows gate-level simulation and mutants.

WAY (its fifteenth-pass layout): SIGNOFF OPEN, 21 checks passed; every failed check is on the
pending list with the same figures as in the fifteenth pass (routing, drc, lvs, slack, clocks,
electrical). Mutants 30 of 30 and 19 of 20, the survivor ``readback_clear`` stuck at 1 as the
clear of one read-back slice. An earlier WAY run at 3e1b782, with the two notification-room
cases as runs of their own, failed its design check for fourteen runs; another was stopped when
memory ran short beside both detailed routes.

LRN: SIGNOFF FAIL, 20 checks passed, among them design, equiv, rtl, bench, coverage, gatesim,
mutants, crossings, grid, power and parasitics.

- lvs fails with 16 shorts, VDD to VSS among them, and drc with 2 markers of M4.AUX.3 and 4 of
  M4.S.2 (the deck ran on 36 of the die's 160 windows), all at the router's violations in the
  north band; both are new pending rows.
- routing: the 327 router violations (above).
- slack: setup -107.1 ps at SS, ``sn_header[222]`` into ``frame_q[238]`` (68 of 11,789 endpoints,
  1.47 ns in all); hold -24.5 ps at FF on 430 endpoints (the scan link ``frame_q[104]`` to
  ``frame_q[67]``), -18.2 ps at TT, -12.4 ps at SS (``ao_key[169]`` into its register).
- clocks: port register skew 50.7 ps against 41.65 at SS on 7 of 1,843 port registers
  (``frame_q[75]`` at 275.7 ps, mean 225.0 ps), clock slew 109.0 ps at TT on 20 clock pins.
- ir: VDD 1.039% at the notification FIFO's register file, as in the fourteenth pass.
- electrical passes, so its pending row was removed; the run failed it for the stale row.
- Mutants 26 of 30 and 18 of 20, with the fifteenth pass's six survivors (the map's pending-tag
  clock gate enable inverted, the reset term of one notification write gate inverted, the stash
  search compare stuck at 0, one payload bit of stash slot 0 stuck at 1, the extractor's room
  compare stuck at 1, stash slot 4's expiry ignoring a lookup hit in the tick's cycle).

Top: SIGNOFF FAIL, 22 checks passed (among them equiv, rtl, bench, coverage, gatesim, mutants,
grid, placement, power, crossings, macros, corners, parasitics, constrained, sdc and exceptions).

- slack: setup -212.6 ps at SS into the LRN's snoop pins (``sn_header[131]`` to
  ``u_lrn/sn_header[131]``; 452 of 9,361 endpoints, 43.57 ns in all). The top's layout was timed
  on the LRN's tree-stage views, and its final stage read -184.3 ps on its own pass-through
  inputs; the routed LRN's views ask more of the snoop pins, whose paths inside the LRN now run
  through hold buffers on the north band's detoured wires. Output setup -5.6 ps on
  ``pt_out_data[19]`` (1 of 731); hold -7.9 ps at SS on ``lk_req_src_key[36]`` (15 endpoints),
  -3.6 ps at TT and -7.3 ps at FF on ``pt_in_data[418]`` (14 and 29).
- clocks: port register skew 50.9 ps against 41.65 at SS on 144 of 1,296 port registers
  (``u_passthrough.stage1_data[118]`` at 455.7 ps, mean 506.6 ps) and 43.4 ps at TT on 16.
- electrical: 250 pins over the slew limit at SS (174 at TT, 162 at FF), the worst at the scan
  output port buffers' inputs (``scan_out_buffer_10/A`` 1.01 ns).
- lvs fails with 1 short, VDD to VSS, with the partitions traced to their pins; the LRN's own run
  finds a VDD to VSS short among its router shorts. It is a new pending row.
- ir: ``signoff`` reads VDD 5.83% and VSS 10.42% at the LRN's supply node (the 'tool:' row).
  ``scripts/ir_grid.sh`` (702 s, with the LRN's power of this pass, 41.82 mW) reads VDD 1.00% at a
  filler by the hub (281.34, 55.89) um and VSS 2.95% against 2% at ``clkbuf_partition_0``
  (281.39, 74.52) um; it says FAIL.
- drc: 6 markers of M4.AUX.3 and 6 of M4.S.1 inside ``u_lrn`` at its router violations, and the
  WAY's 2 of M4.W.5 inside ``u_way1``; the deck ran on 331 of the die's 1,653 windows.
- routing passes with 0 router violations; levels is open, since the WAY's run says OPEN and the
  LRN's FAIL.
- Mutants 27 of 30 and 18 of 20. Survivors: one bit of the removed way's select in the resident
  candidate compare stuck at 1; a term of ``u_way0``'s aging count in flight stuck at 0; the
  ``S_RESP_EVAL`` match stuck at 1 for ``cpu_rdata``; an inverted valid-bit select in a WAY's flag
  bank; stash slot 1's expiry ignoring a lookup hit in the tick's cycle. No better test was
  written for these or for the WAY's and the LRN's survivors in this pass.

Flat timing and the clock tree over all levels
----------------------------------------------

``scripts/flat_timing.sh`` on the WAY's fifteenth-pass and the LRN's and the top's sixteenth-pass
final netlists and parasitics (every loaded net annotated; 104 to 122 s to load each corner):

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
     - -54.4 (44)
     - -5.5 (6)
     - +331.4
     - -24.5 (55)
   * - top's own paths
     - -119.8 (70)
     - -52.2 (306)
     - +48.4
     - -31.6 (277)
   * - between levels
     - -216.6 (396)
     - +3.3
     - +129.7
     - -22.1 (244)

The worst path between levels runs from the top's snoop port ``sn_header[240]`` into the LRN's
``frame_q[256]``: the LRN's own worst path, its hold-buffer chain on the north band's detoured
wires, behind the top's input buffers. In the fifteenth pass (-176.6 ps between levels) the top
stood on the WAY's tree-stage views and the LRN's fourteenth-pass layout. The worst hold at SS is the
top's ``lk_req_src_key[36]`` into its input register, at FF the pass-through input
``pt_in_data[418]`` into ``u_passthrough.stage1_data``. It fails.

``scripts/flat_timing.sh --clock``: the 26,048 registers on ``clk`` over all levels stand at 372.8
to 559.2 ps at SS from the clock port (mean 461.6 ps), from the LRN's event FIFO count register
(``u_lrn/u_event_fifo.stored[0]``) to ``u_way1``'s flag bank; the latest arrival is within the
595 ps limit (608.1 ps in the fifteenth pass), and the skew of 186.3 ps against 100 fails. The LRN's
tree now reaches its registers from 171.4 ps at SS (201.0 ps at its tree stage), so its earliest
registers stand 89 ps before the mean over all levels. The 87 registers on ``apb_pclk`` stand at 192.9 to
196.6 ps and pass. The 21 SRAM clock pins (402.0 to 548.2 ps) and 583 clock gates are listed apart.

Other scripts
-------------

On the final databases and netlists of this pass (the WAY's from the fifteenth):

- ``scripts/measure.py utilization`` on the LRN: 53.9% (cells 3,955.4, taps 57.1 and macros
  3,511.2 um2 over a 73.44 x 190.08 um core; window 52 to 56%); it passes.
- ``pins``: every LRN pin on its edge; the top's ports and every partition's pins on their edges,
  each WAY's facing the spine; both pass.
- ``channels`` on the top: 8.66 to 10.80 um between the WAYs, the LRN and the hub and at the die
  edges, and 51.80 um (east) and 51.90 um (west) between the LRN's sides and the stage strips,
  which fail.
- ``slvt``: 6.0% overall (9,331 of 154,435 cells, the WAY counted four times); the top's own
  7.3%, the LRN 3.7%, the WAY 6.4%; it passes.
- ``scripts/scan_shift.sh``: the LRN's two chains (2,761 and 2,762 flops) and all 16 chains at the
  top over all levels shift; both pass.
- ``scripts/reset_x.sh`` passes on the present RTL.

What this pass leaves
---------------------

Three figures that the fifteenth pass had left worse than before:

- ``cbt_lrn`` does not say SIGNOFF PASS: its route stage did not converge (327 router violations
  in the north band), no ECO round or router cleanup ran, and its setup is -107.1 ps. The
  eleventh pass's PASS came from four ECO rounds and five router cleanups on a route stage with
  few violations; on this route stage they were not tried.
- The clock insertion over all levels is back within its limit: 559.2 ps against 595 (608.1 ps in
  the fifteenth pass), with the top's tree balanced on the routed WAY's views. The skew, 186.3 ps,
  still fails; the LRN's own tree spreads its registers from 171.4 to 278.9 ps.
- Setup between levels reads -216.6 ps, worse than the fifteenth pass's -176.6 ps: the worst
  crossing is now the top's snoop port into the LRN's snoop registers, whose paths inside the LRN
  run through the hold buffers on the north band's detoured wires, and the top's own layout was
  timed on the LRN's tree-stage views, which asked less of those pins.

The north band's congestion lies behind the first and the third. The LRN's global route
overflowed on M2 where the capacity is nil, over the west map macro and between the map macros
and the snoop pins. The fourteenth pass's LRN, 0.43 um narrower on the earlier netlist, routed
with 1 violation; the two global routes were not compared, so what changed there is not known.

Not run in this pass
--------------------

An ECO round or router cleanup at any level; the top's layout on the LRN's routed views; the
WAY's layout (unchanged since the fifteenth pass, whose scan shift, utilization and pins stand);
the Murphi models; ``make signoff`` as one run.

Build stamps
------------

No stamp was rewritten by hand in this pass. The LRN's stages were all run in this pass on the
committed files. The top's stamps from floorplan to final name the LRN's tree-stage views, which
were replaced by its routed views after the top's final stage, so ``make LEVEL=cbt final`` would
now run the top again from its floorplan. The WAY's stamps are unchanged; its views were written
again from its final database.
