Ninth pass: register-file straps and a fourth ECO round in the LRN, the top's hub across the spine
===================================================================================================

The LRN's IR drop was traced to its register files and mended in the cleanup stage, and a fourth
ECO round with small margins and a second cleanup pass were added for the last picoseconds
(cf5ef83). The top's floorplan got a wider hub region and pass-through strips, judged on trial
global routes (31e9594). On the WAY, the SRAMs' clock arrival was measured against its hold
buffers in two clock-tree trials.

LRN: IR drop at the register files
----------------------------------

The eighth pass's ``signoff run`` read VDD 1.04% (6.55 mV) against the block's 1%, at the centre
of each of the three ``fakeregfile_64x64`` (all three at 6.54 mV). Its current file shows why:
each register file draws 7.6 mW at SS, taken at the middle of each of its 18 VDD pins on M4
(x = 6.34 um), and each pin carries 0.35 mA sideways over 2.5 um of M4 to the nearest M5 strap
on either side (x = 3.85 and 9.25 um) and down one ``VIA45_1_2`` there. The straps run every
5.4 um; the register files are 8.36 um wide, so their middle falls between two.

The cleanup stage now lays a full-height M5 pair (VDD at the centre, VSS 0.192 um west, 0.12 um
wide, as the grid's pairs) over every register file whose centre lies more than 2 um from a strap
of either net, makes both straps pins like the grid's own, and puts a via on every M4 supply pin
of the same net that they cross, in the rows of the grid's vias there. In the LRN the one pair
at x = 6.34 um serves all three register files and the VLAN map's west SRAM (18 or 19 vias on
each register file, 109 and 110 on the SRAM), and 3 signal nets on M5 in its way were routed
again. The SRAMs (1.27 and 1.46 um from their straps, 109 pins a net) and the WAY's are left as
they are. ``signoff run`` on that database: ir passes, VDD 0.75% (4.73 mV, at the SRAM clock
buffers beside the register files' halo) and VSS 0.37%.

The same run (first cleanup with the straps, 1 router violation left):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, lvs
     - fail: 1 short on M2 between ``net9942`` and ``rb_data[171]`` at (69.68, 66.27) um, the
       router's last violation after 30 rounds (4,048 s); the first cleanup without the straps
       had ended at 0
   * - slack
     - setup -0.5 ps at SS on 1 of 11,783 endpoints, hold -2.8 ps at FF on 2 scan links
   * - electrical
     - 2 pins at 0.354 and 0.334 ns against 0.32 at SS (``_27235_``, an AOI21x1 on the victim
       register's ``d[22]``)
   * - ir
     - passes; fails only on its pending row, which is removed
   * - every other check
     - passes: lock, size, structure, design, equiv, parasitics, corners, crossings, placement,
       grid, power, rtl, bench, macros, exceptions, clocks, constrained, sdc, coverage, gatesim,
       drc and mutants (``signoff run signoff/cbt_lrn.toml -j 3 --record``, 50 minutes at 3
       threads, on the database of the cleanup stage as committed in cf5ef83; the stage ran
       before its file took the second pass's names, which leave the first pass as it was)

Fourth ECO round
----------------

The third round repaired without margins, so the last -0.5 ps, the two hold links and the two
slew pins came back as they were. The fourth round runs on the cleanup's database with a 2 ps
setup margin, the ECO hold margin (10 ps) and a 10% slew margin, keeps every unchanged wire, and
routes the last round's router violations again; a second cleanup pass follows. On the LRN it
found 3 slew nets (2 buffers), 2 setup endpoints (2 Vt swaps) and 798 endpoints under the hold
margin (809 hold buffers): 815 cells, 797 nets routed again, estimate +3.0 ps and +10.0 ps.

Its kept-wire route stopped once on DRT-1231 (``u_seq.slot_data[96]``'s SE pin) and started
again with that cell's 5 nets freed. The second attempt went 6,272, 2,212, 1,925 ... 453, 440,
401 in its first 17 rounds, jumped to 2,469 and then 833 and 496, at 5 to 10 minutes a round
(6 threads), and was still routing when this was written. Its 809 hold buffers came from the
10 ps margin, against the third round's 6 ps: a margin that small changes still touches every
endpoint under it, and the router's time follows the number of cells. The fourth round has no
final database or ``signoff run`` yet.

Top: the hub across the spine
-----------------------------

Trials of the top to global route on the partitions' clock-tree views, from copies of the flow
(``route`` stopped after its global route). Each changed one thing against the one before.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree
     - Global route
     - Overflow (M6)
   * - hub under the LRN (77 x 63 um, 8,207 cells), stages in the spine channels (eighth pass)
     - -54.4 ps, tns -1.75 ns
     - -236.3 ps, hold -22.8 ps
     - 264 (201)
   * - hub across the spine south of the LRN (182 x 63 um), stages in 20 um strips along the WAY
       columns
     - -0.4 ps
     - -507.5 ps, hold -33.7 ps
     - 77 (75)
   * - the same, each stage register moved to its port's height after global placement
     - -48.4 ps, tns -1.20 ns
     - -157.6 ps, tns -7.23 ns, hold -126.1 ps
     - 82 (74)
   * - the same, clock nets from M6 up
     - (same tree)
     - -226.4 ps, hold -56.0 ps
     - 45 (39)
   * - the third row, with tree buffers more than 60 um from the middle of their loads moved
       there (``tree_buffer_reach``)
     - -33.5 ps, tns -0.75 ns; registers 458.8 to 607.8 ps at SS (437.6 to 574.4 before)
     - -171.3 ps, tns -4.60 ns, hold -42.7 ps
     - 67 (59)

In the second trial global placement left the east stage's registers in a heap at the south end
of their strip, 82 um from their ports' height at the median (212 um at the 90th percentile),
and its worst path was a 236 um climb on M2 and M3 to the port buffer. Moving each stage
register to its port's height after global placement (``aligned_registers``) lines them up
again (0.1 um), and the worst setup path at global route becomes a pass-through input, whose
hold buffers from the tree stage stand 274 ps of wire from the register. The new worst hold is
on scan links between the east strip's registers: its leaf buffers are fed by level-4 tree
buffers left at x = 239 um, west of the LRN, across 136 um of M4 and M5, and one leaf arrives
243 ps after its level-4 buffer where its neighbour arrives 96 ps after its own. Clock nets
from M6 up cut that to -56 ps, but took the M6 tracks of the outputs beside the strip: one
output net that ran 184 um straight on M6 detoured 550 um over M6 and M7 (478 ps). That trial
is not kept. Moving each tree buffer that stood more than 60 um from the middle of its loads
there instead (15 buffers, among them the two level-4 buffers of the strip, now at x = 374 um)
put the long wire on one buffer input: hold -42.7 ps, and the register spread at the tree grew
from 137 to 149 ps. The third row's floorplan and the last row's tree are committed. It also changes the channels figure:
the LRN's sides now face 55 um of empty spine, where the old regions filled it.

WAY: route stage with clock nets on M4
--------------------------------------

The WAY's route stage ran again from its clock-tree database with clock nets on M4 and M5, as
the committed flow has it (its build folder had M2's from the seventh pass): global route
-341.9 ps setup (tns -16.2 ns), -38.9 ps hold, then 3 router violations after 13 rounds
(6,101 s at 8 threads, 6,523 s for the stage). Its second ECO round, which repairs this routed
database and routes it afresh, was running when this was written.

WAY: SRAM clock arrival and hold buffers
----------------------------------------

The WAY's tree (seventh pass's database) clocks copy A's SRAMs 45 and 37 ps after the
registers' mean of 222.9 ps at SS: no tree net within ``clock_balance_reach`` (80 um) of their
pin channels arrives earlier. Copy B's SRAMs come 26 to 28 ps before it. Of the tree stage's
hold chains, 160 end at copy A's data inputs and 50 at copy B's. With the reach at 200 um (a
trial on a copy of the flow), all four SRAMs take the root net and arrive 206 to 222 ps: copy
A's chains fall to 28, copy B's rise to 192, and the stage inserts 1,748 hold buffers in all
against 1,132. An SRAM's hold buffers follow its clock arrival closely, but the root net is the
earliest point the tree offers, so a fixed lead for the SRAMs (tried at 30 ps) could not be
reached either. The eighth pass's worst WAY path is such a chain: nine hold buffers from
``copy_a[0].u_ram.wdata[63]`` and a BUFx2 driving 596 ps of wire into ``copy_a[1]``'s pin
channel. Neither setting was kept.

Open
----

- LRN: the fourth round's route and the second cleanup, then final, views and ``signoff run``;
  a smaller hold margin for that round, since its 809 buffers slow the route.
- Top: hold at global route (-42.7 ps) and the tree's register spread (149 ps at the tree),
  then a rebuild on the final views.
- WAY: the ECO rounds on the new route stage, then final, views and ``signoff run``; its SRAM
  clock arrival against its hold buffers.
