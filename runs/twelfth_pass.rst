Twelfth pass: why the WAY's timing falls apart at routing, and its third ECO round routed afresh
================================================================================================

The WAY's routed timing has stayed far below its placed timing (tree +1.7 ps, global route
-341.9 ps in the route stage that the tenth pass's ECO rounds stand on). This pass traced that to
the nets between the macro row's pin channels, tried two ways of placing their cells, routed the
third ECO round afresh, and tried the route stage's repair on its global routes again, which the
WAY now runs. The LRN and the top were not run. Figures come from the stage logs of
``make LEVEL=cbt_way`` (8 threads), from trials in copies of the flow (4 and 8 threads) and from
OpenDB and OpenSTA scripts run on the databases named.

Nets across the macro row
-------------------------

The WAY's four SRAMs stand in one row along its outer edge, 84 um tall: copy A's two macros face
one pin channel (x = 18.9 to 36.8 um), copy B's first macro faces a channel of its own (x = 71.3
to 89.3 um) and its second faces the logic corner east of the row (x > 106.0 um). The band south
of the row (36.7 um) joins them. No wire can cross the row between two of its columns: the
macros take M4, which runs along the row, and M5 runs across it. A net with pins above the row in
two columns goes down one, along the band and up the other, while the placer's and the repairs'
wire estimates run straight across.

Read on the second ECO round's database (``5_eco2``, routed afresh) with the extraction that the
third round reads, wire length taken from each net's extracted capacitance at 0.18 fF/um, pins
included:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Half-perimeter (mm)
     - Wire from capacitance (mm)
   * - with pins above the row in two or more columns
     - 409
     - 24.8
     - 76.0 (3.1 times)
   * - every other signal net
     - 24,935
     - 154.9
     - 199.9 (1.29 times)

Of the two- and three-pin nets, 242 of those across the row and 37 of the rest have more than 2.5
times their half-perimeter. The worst are two-pin nets between copy A's channel and copy B's
first, 36 to 38 um apart, with 214 to 261 um of wire. The third round's worst path ends on one:
``hold5321`` (BUFx2, 552.6 ps), in copy B's channel at (74.25, 86.67) um, drives ``wd_in[30]`` of
``copy_a[1]`` at (36.83, 86.74) um through 37.1 fF and 6.87 kOhm of wire.

Where the nets come from, counted by the column of each pin above the row:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets across the row
     - copy B's channel to the corner
     - copy A's channel to copy B's
     - copy A's channel to the corner
     - Cells on them, by kind and column
   * - after global placement (``3_1_gpl``)
     - 405 (79 through macro pins in two columns)
     - not counted
     - not counted
     - not counted
     - not counted
   * - after the tree (``4_cts``)
     - 528 (78 through macro pins in two columns)
     - 374
     - 123
     - 31
     - synthesized cells in the corner 336, placement buffers in the corner 249, hold buffers in
       copy B's channel 247, wire buffers in the corner 30
   * - second ECO round (``5_eco2``)
     - 534
     - 379
     - 124
     - 31
     - synthesized cells in the corner 255, hold buffers in copy B's channel 232, placement
       buffers in the corner 135, wire buffers 79 in the corner and 21 in copy B's channel, load
       buffers 70 in the corner

The 78 nets through macro pins in two columns are copy B's shared inputs: synthesis merges the two
macros' equal input registers, and the macros face different columns. The rest come from cells
the placer puts in the corner high above the band, and from the tree stage's hold buffers that
stand in copy B's channel.

Channel sweep at placement (trial)
----------------------------------

``channel_sweep`` (``flow/procs.tcl``, off unless a level sets ``sweep_channels``) moves each cell
above the row that is wired to a pin above the row in another column to the band's top rows below
it, and legalizes; a net keeps its cells in the column its macro pins face, or else in its
driver's; a cell wired to a macro pin facing its own column and to none facing another stays;
registers move only in the last three of six passes. Tried in a copy of the flow, from the
floorplan, at 8 threads:

- Global placement: 401 nets across the row; 5,324 moves over the six passes, since the legalizer
  put about half of the moved cells back above the row each time, and 188 nets were still across
  it at the last pass. The band under the corner had no room for the 2,774 cells on those nets.
- Placement stage: after the fanout repair 1,412 moves (167 nets to 134), after the setup repair
  869 (134 to 137). Placed slack -196.8 ps (tns -17.4 ns), hold +24.7 ps, utilization 50.1%,
  against +6.5 ps before: the worst path, from ``lk_dst_key_q[20]`` through the hash's XNOR chain
  to ``addr_in[4]`` of ``copy_b[0]``, had lost its cells to the band. The placement stage's global
  route was still in its fifteenth overflow round when the trial was stopped.
- With the corner's cells left in place (a second copy, 4 threads), global placement moved 7
  cells and the nets across the row stayed at 401: the channels' own cells are not the cause at
  that stage.
- The same rule in the tree stage alone, from this pass's placement database (4 threads): after
  the hold repair it moved 199 cells, and the
  nets across the row fell from 452 to 289. Slack at the tree -133.1 ps (tns -0.36 ns), hold
  +2.8 ps, against +1.7 and +2.8 ps without it; at the route stage's global route -250.8 ps
  (tns -19.8 ns) and hold -61.0 ps, against -341.9 and -38.9 ps. The gap between the tree's
  estimate and the global route narrowed from 344 to 118 ps, but the moved hold buffers cost
  setup that no repair saw. The worst path at global route is a select register
  (``u_command.word_slice[1].macro_select``) whose clock arrives at 353.7 ps against 225.7 ps at
  its capture register, through tree buffers that take 82.8 and 91.8 ps on the global route's
  wires, and whose AO21x1 load takes 285.4 ps; the tree stage's arrivals already spread over
  213.0 to 326.0 ps at SS.

The sweep stays off (``sweep_channels 0`` in the WAY's settings). What the trials show: the
WAY's placed and tree timing are estimates that the macro row's detours and the tree's own wires
do not keep, and placing the cells on those nets elsewhere costs as much as it saves while the
band under the corner is full. A WAY that closes at routing needs a floorplan whose logic reaches
its macro pins without crossing the row, or a repair that reads the global route's wires.

WAY: third ECO round routed afresh
----------------------------------

The third round now routes the block afresh at the WAY (``eco3_route_mode fresh``), as the second
round does, since its kept-wire route did not converge. The round ran again from the second
round's database at 8 threads and repaired as before: extracted -273.1 ps (tns -11.0 ns), hold
-41.9 ps at FF; after repair (estimate) +0.1 ps and +6.0 ps, with 1,890 cells new, resized or
moved. Its fresh global route of 25,783 nets took 206 s, with no DRT-1231 stop. The detailed
router read 17,350, 7,319, 6,280, 2,067, 1,259, 1,007, 784, 627, 499, 430, 326, 295, 203, 169, 156,
145, 138, 1,213, 114, 51, 47, 40, 40, 40, 40 and 113 violations (from 09:28 to 12:44 UTC),
against 15,833 to 81 in the second round's. From the twelfth round to the sixteenth each round
ran for 10 to 20 minutes with one thread busy for most of it; the later rounds went faster. The
route was stopped at 12:44, a few rounds before its end, since the route stage it stands on had
become stale (below) and the pass had no time left for the WAY's final stage and ``signoff
run``. No new WAY database was saved.

Repair on the route stage's global routes (trial)
-------------------------------------------------

The route stage can repair setup on its global routes' wires before detailed routing
(``repair_on_global_routes``); the WAY had it off since the ninth pass, when its first round had
not finished over 205 endpoints after 47 minutes. Tried again in a copy of the flow on the present
tree database, at 4 and then 8 threads, stopped before detailed routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route (396 s at 8 threads)
     - setup -341.9 ps (tns -16.2 ns), hold -38.9 ps, as in the route stage
   * - first round: repair on the global routes' parasitics, legalization, incremental global
       route (220 s)
     - 254 endpoints repaired (226 cells resized, 171 of them to a faster flavour, 2 buffers
       added, 6 removed); then setup -136.0 ps (tns -2.85 ns), hold -31.6 ps
   * - second round
     - 69 endpoints; it had not passed its first iteration after 25 minutes and was stopped

The WAY's route stage now runs one round (``repair_on_global_routes 1``), so its route stage and
every later stage build again from the tree database.

Not run
-------

- The top, which needs the WAY's final views; the 'tool:' row ``cbt:ir`` needs a top final
  database, so it could not be tried again.
- The LRN. This pass's flow changes act only where a level sets ``sweep_channels``,
  ``eco3_route_mode`` or ``repair_on_global_routes``, so the build stamps of the LRN (every stage)
  were rewritten for the new digests of ``flow/procs.tcl``, ``flow/place.tcl``, ``flow/cts.tcl``
  and ``flow/eco_route.tcl``, and no stage ran again for them. The WAY's stamps from floorplan to
  tree were rewritten the same way for those files and its settings; its route stage and every
  later stage are stale and build again.
