Seventh pass: partitions from synthesis, and an ECO round that routes the block afresh
======================================================================================

The machine's build folder was empty, so both partitions were built again from synthesis with
``make LEVEL=... final`` (WAY at 8 threads, LRN at 6) at 2edf2b0 and the commits after it, and the
top was taken to its clock tree as a trial on the partitions' clock-tree views. The partitions'
ECO round was changed three times on what its router did, and the top got two floorplan changes
and its own IR check.

Partitions to the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``cbt_way``
     - ``cbt_lrn``
   * - placement
     - +6.5 ps setup, +11.0 ps hold (ideal clocks), 49.6% of the core
     - 51.2% of the core
   * - clock tree
     - 124 s; registers' mean 222.9 ps at SS; -17.8 ps setup, -170.2 ps hold before repair
     - 344 s
   * - route stage
     - global route 167 s: -406.8 ps setup (TNS -19.3 ns), -85.5 ps hold on global routes;
       detailed route 7,143 s, 12,133 violations in round 0, 5 left after round 30
     - global route 7 s: -37.5 ps setup, -65.8 ps hold; detailed route 1,512 s, 7,108 in round 0,
       0 after round 8

The WAY's worst paths on global routes are its wide select nets (``fanout4715``, a BUFx2, into
AO21x1 cells at 347 ps), which the placement estimate does not see; the ECO round repairs them.

ECO round
---------

The first round's whole reroute is gone for the partitions (``eco_first_round 0``): the second
round repairs the routed database itself (2edf2b0). Its repair on the route stage's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed
     - Repaired (estimate)
     - Cells changed
   * - ``cbt_way``
     - -389.2 ps setup (TNS -25.7 ns), -51.4 ps hold
     - 0.0 ps, +6.0 ps
     - 2,057
   * - ``cbt_lrn``
     - -37.5 ps setup, -37.4 ps hold
     - +2.1 ps, +6.0 ps
     - 3,120

Its detailed route now runs in processes of their own (``flow/eco_route.tcl``), which start
again from ``5_eco2_unrouted.odb`` with the cell that DRT-1231 names freed. The routers did this:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations at the end of each router round
     - Outcome
   * - LRN, kept wires, neighbours' nets (7,176)
     - 27,923, 8,839, 6,655, 5,471, 5,085, 4,971, 4,739
     - stopped: not converging
   * - LRN, kept wires, no neighbours, attempt 1
     - stopped in round 1
     - DRT-1231 on ``u_seq.slot_data[557]``'s SE pin; attempt 2 stopped on the cell's escaped name
       (fixed in 8ab00b4)
   * - LRN, again, attempts 1 to 3
     - 22,959 and 8,917 (attempt 2); 22,931 and 8,849 (attempt 3)
     - DRT-1231 on ``u_seq.slot_data[557]`` and ``u_extract.g_skid[30].slice_q[3]`` (SI); attempt 3
       stopped for the fresh route
   * - WAY, kept wires, no neighbours, attempts 1 and 2
     - 18,238 and 6,288 (attempt 1); 18,236, 6,303, 5,479, 4,455, 4,226, 4,176, 4,101 (attempt 2)
     - DRT-1231 on ``u_command.s4_hit_group[6]`` (SI) in attempt 1; attempt 2 stopped: not converging
   * - LRN, every wire off, along the ECO's guides
     - 21,155, 11,892
     - stopped: slower than a fresh route
   * - WAY, fresh global route (208 s) and detailed route
     - 12,982, 5,368, 4,739, 1,490, 873, 652, 499, 402, 317, 242, 207, 200, 185, 134, ...
     - converging like the route stage (12,133, 4,950, 4,272, 1,043, 576, 434 ...); see the end
   * - LRN, fresh global route (234 s) and detailed route
     - 14,922, 7,437, 7,123, 4,821, 4,324, 3,975, 3,798
     - far slower than its route stage (7,108, 1,784, 1,397, 66, 5, 3, 3, 0); stopped after
       round 6 to leave the machine to the WAY's run

Kept wires start the router far higher than the route stage's fresh route and then fall by a few
per cent a round, so the partitions now route the repaired block afresh (``eco_route_mode
fresh``, 1b82a7a). The repair's wires move with it, so the final stage judges its timing again.

Top trial on the partitions' clock-tree views
---------------------------------------------

The top was built to its clock tree on views written from the partitions' ``4_cts.odb`` (a trial
in a folder of its own; those views are not the final ones):

- Notification pins: with ``nt_valid``, ``nt_ready`` and ``nt_data`` as one group in the middle of
  the north edge (x = 280.6 to 313.9 um, over the LRN), the route from ``u_lrn/nt_data[63]`` to its
  port is one BUFx2 of 52.9 ps. In the sixth pass it was 380 ps through three buffers and missed by
  252 ps.
- Placement -36.2 ps at SS against ideal clocks, all on ``pt_out_side`` and ``pt_out_data``; clock
  tree -54.4 ps setup, +5.0 ps hold.
- Pass-through outputs: ``place9948`` (BUFx24) drives 89 fF over 237 um of M6 to the port buffer
  ``output13475``, 288 ps of wire at placement. Double width on M6 and M7 for the 623 nets over
  100 um into an output port buffer (``create_ndr``, ``assign_ndr`` before global route) made the
  global router loop: 13 rounds of 8 overflow iterations in 70 minutes, each disabling more of the
  rules (GRT-0273, 216 nets). The run was stopped and the change was not kept. Assigning the rule
  after global route, for the detailed router alone, is untried.

IR drop of the top's grid
-------------------------

``scripts/ir_grid.sh`` feeds the grid from the bumps of ``signoff/cbt.toml`` and spreads each
partition's power over the via stacks on its pin straps (145 per rail on each WAY, 112 on the LRN),
where ``signoff``'s ir check takes it at one node. On the trial's placement (top cells 18.7 mW at
default activity, partitions 39.6 and 42.0 mW): VDD 27.76 mV (4.41%) at ``output13273`` (558.3,
223.8) um, VSS 20.32 mV (3.23%) at (303.5, 42.1) um, against 2%. The worst points lie where the bump
array leaves the die's east edge (last VDD column at x = 510.4 um) and its south strip (no VSS row
below y = 42 um) without a bump. With the whole partition power on one node, the same solver gives
22.9% at ``u_lrn`` (280.9, 172.8) um, where ``signoff`` reported 24.0%.

Open
----

- The LRN's fresh ECO route converges far slower than its route stage, on a block with 3,120 more
  cells, most of them hold buffers from the repair of the shift paths (scan_en and test_mode left
  free). Where its violations stand has not been read; the router's report is written only at the
  end of its last round.
- Neither partition has a final database, views or a ``signoff run`` from this pass when this
  record was written; the fourth-pass records in ``signoff/pending`` stand.
- The top: the notification pins' and the functional scan-input changes are built only to the
  trial's clock tree; the pass-through output wires still have 288 ps of wire delay at placement;
  its IR drop with spread currents is 4.41% and 3.23%.
