Runs
====

One row for each run that reached a stage worth recording. WNS and TNS are setup at SS, hold at SS with ideal clocks until a tree exists. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first placement, 1,024 entries
     - ``cbt_way``
     - placement
     - -476
     - -211
     - 12.6
     - 8,808
     - not run
     - 16,242 with macros
   * - first placement, 1,024 entries
     - ``cbt_lrn``
     - placement
     - -223
     - -39.5
     - 12.7
     - 2,426
     - not run
     - 6,972 with macros
   * - first placement, 1,024 entries
     - ``cbt``
     - placement
     - -1,101
     - -483
     - 41.2
     - 13,290
     - not run
     - 154,366 with partitions
   * - placement at 512 entries
     - ``cbt_way``
     - placement
     - -271
     - -137
     - 12.7
     - 0
     - not run
     - 9,165 with macros
   * - placement at 512 entries
     - ``cbt_lrn``
     - placement
     - -160
     - -13.5
     - 12.9
     - 0
     - not run
     - 6,863 with macros
   * - placement at 512 entries
     - ``cbt``
     - placement
     - -127
     - -11.3
     - 16.9
     - not measured
     - not run
     - 112,138 with partitions
   * - clock tree at 512 entries
     - ``cbt_way``
     - clock tree
     - 1.1
     - 0
     - -0.2
     - not measured
     - not run
     - 9,413 with macros (41.9% of the core)
   * - WAY timing pass (commit a02642c)
     - ``cbt_way``
     - placement
     - -38
     - -0.35
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - first pass (c41e97b)
     - ``cbt_way``
     - routed, GDS
     - -166
     - -4.54
     - -37 at FF
     - 0 (global route)
     - 4
     - 3,688 cells, 50.9% of the core
   * - first pass (c41e97b)
     - ``cbt_lrn``
     - routed, GDS
     - -249
     - -12.8
     - -64 at FF
     - 687 (global route)
     - 752
     - 4,088 cells, 55.2% of the core
   * - first pass (c41e97b)
     - ``cbt``
     - clock tree
     - -233
     - -3.37
     - 4.8
     - not measured
     - not run
     - 62.8% of the core with partitions
   * - first pass (c41e97b)
     - ``cbt``
     - global route
     - -2,192
     - -313
     - -512
     - 288
     - not run
     - not recorded
   * - third pass (e8f40a8)
     - ``cbt_way``
     - placement
     - 4.5
     - 0
     - 11.1
     - not measured
     - not run
     - 49.6% of the core
   * - third pass (727252e)
     - ``cbt_way``
     - global route
     - -174
     - -10.0
     - -129
     - 760
     - not run
     - 50.9% of the core after the tree
   * - third pass (e8f40a8)
     - ``cbt_lrn``
     - placement
     - 3.6
     - 0
     - 12.6
     - not measured
     - not run
     - 51.2% of the core
   * - third pass (6f6a92b)
     - ``cbt_lrn``
     - routed, ECO, GDS
     - -113
     - -1.02
     - -17.7 at FF
     - 0 (global route)
     - 0 (router), drc passes
     - 4,069 cells, 55.0% of the core
   * - third pass (b5d5f0f)
     - ``cbt``
     - placement
     - -32.2
     - -1.37
     - 31.8
     - not measured
     - not run
     - 63.6% of the core with partitions
   * - third pass (bd3fd03)
     - ``cbt``
     - global route
     - -284
     - -42.6
     - -159
     - 1,145
     - 0 (router)
     - not recorded
   * - third pass (727252e)
     - ``cbt_way``
     - detailed route
     - not timed
     - not timed
     - not timed
     - 760 (global route)
     - 88 (router)
     - 50.9% of the core
   * - fourth pass (61b9b78)
     - ``cbt_way``
     - global route
     - -373
     - -14.4
     - -56
     - 0
     - not run
     - 50.5% of the core after the tree
   * - fourth pass (9a76650)
     - ``cbt_way``
     - routed, ECO, GDS
     - -200
     - -12.1
     - -48 at FF
     - 0 (global route)
     - 15 (router), drc 4, lvs 5 shorts
     - 51.1% of the core
   * - fourth pass (7054b21)
     - ``cbt_lrn``
     - global route
     - -32.6
     - -1.54
     - -70
     - 0
     - not run
     - 53.6% of the core after the tree
   * - fourth pass (9a76650)
     - ``cbt_lrn``
     - routed, ECO, GDS
     - -166
     - -2.25
     - -29 at FF
     - 0 (global route)
     - 13 (router), drc passes, lvs 2 shorts
     - 55.5% of the core
   * - fourth pass (9a76650)
     - ``cbt``
     - detailed route
     - -244 (global route)
     - -14.4
     - -57
     - 2,002 (M6 1,936)
     - 0 (router)
     - 63.6% of the core with partitions (placed)
   * - fifth pass (ff20b71)
     - ``cbt``
     - ECO, GDS
     - -271 (final database), -252 (``signoff run``)
     - -20.0
     - -2.4 (final database), -17 at FF (``signoff run``)
     - 0 (router)
     - 0 (router); drc 545 M6.W.2, 51 V7.M7.EN.1, 2 M4.S.1 on 331 of 1,653 windows; lvs passes
     - not measured
   * - fifth pass (ff20b71)
     - ``cbt_way``
     - second ECO round, stopped in detailed route
     - +0.1 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 2,899 at round 18 (335 at round 16)
     - not measured
   * - fifth pass (ff20b71)
     - ``cbt_lrn``
     - second ECO round, stopped in detailed route by the memory guard
     - +1.3 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 5,082 at round 5
     - not measured
   * - sixth pass (458a49a)
     - ``cbt``
     - route stage
     - -377.2 (global routes)
     - -13.9
     - -52.9
     - 0
     - 0 router violations
     - not measured
   * - sixth pass (458a49a)
     - ``cbt``
     - ECO round and final
     - -249.9
     - -9.7
     - -14.7
     - not run (whole reroute)
     - 0 router violations
     - not measured
   * - sixth pass (7f043f1)
     - ``cbt_way``
     - second ECO round, kept wires, stopped with DRT-1231 in router round 3
     - +0.1 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 14,829 and 3,398 in rounds 1 and 2
     - not measured
   * - sixth pass (ec17291)
     - ``cbt_way``
     - second ECO round, kept wires and neighbours' nets, stopped with DRT-1231 in router round 3
     - +0.1 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 28,282 and 5,608 in rounds 1 and 2
     - not measured
   * - sixth pass (7f043f1)
     - ``cbt_lrn``
     - second ECO round, kept wires, stopped with DRT-1231 after router round 1
     - +1.3 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 5,947 in round 1
     - not measured
   * - seventh pass (2edf2b0)
     - ``cbt_way``
     - route stage, on global routes and after detailed route
     - -406.8 (global routes)
     - -19.3
     - -85.5 (SS, global routes)
     - not read
     - 5 router violations after 30 rounds
     - not measured
   * - seventh pass (2edf2b0)
     - ``cbt_lrn``
     - route stage, on global routes and after detailed route
     - -37.5 (global routes)
     - -1.4
     - -65.8 (SS, global routes)
     - not read
     - 0 router violations after 8 rounds
     - not measured
   * - seventh pass (7b8d4be)
     - ``cbt_way``
     - ECO round, repair on the routed database, kept wires
     - 0.0 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 4,101 after 7 rounds (stopped)
     - not measured
   * - seventh pass (7b8d4be)
     - ``cbt_lrn``
     - ECO round, repair on the routed database, kept wires
     - +2.1 (repair estimate)
     - 0.0 (estimate)
     - +6.0 (estimate)
     - not run (incremental)
     - 8,849 after 2 rounds, then DRT-1231 (stopped)
     - not measured
   * - seventh pass (1b82a7a)
     - ``cbt_way``
     - ECO round, fresh route of the repaired block
     - see ``runs/seventh_pass.rst``
     -
     -
     - not read
     - 134 after 14 rounds (running)
     - not measured
   * - seventh pass (1b82a7a)
     - ``cbt_lrn``
     - ECO round, fresh route of the repaired block
     - not measured
     -
     -
     - not read
     - 3,798 after 7 rounds (stopped)
     - not measured
   * - seventh pass, trial (4_cts views)
     - ``cbt``
     - placement and clock tree
     - -36.2 (placement, ideal), -54.4 (tree)
     - -1.4 (placement), -1.7 (tree)
     - +31.7 (placement), +5.0 (tree)
     - not run
     - not run
     - not measured
   * - eighth pass, clock nets on M4 (second ECO round)
     - ``cbt_lrn``
     - final, ``signoff run``
     - -3.4
     - -0.003
     - -5.4 (FF)
     - 0
     - 0 router violations; drc passes
     - 3,988
   * - eighth pass, third ECO round and cleanup
     - ``cbt_lrn``
     - final
     - -0.5
     - -0.0005
     - -2.8 (FF)
     - 0
     - 0 router violations; no ``signoff run``
     - not measured
   * - eighth pass, fresh ECO route with clock nets on M4
     - ``cbt_way``
     - second ECO round
     - -323.1 (extracted)
     - -13.6
     - -8.4 (FF)
     - not read
     - 21 router violations after 30 rounds
     - not measured
   * - ninth pass, register-file straps in the first cleanup
     - ``cbt_lrn``
     - final, ``signoff run``
     - -0.5
     - -0.0005
     - -2.8 (FF)
     - 0
     - 1 router short; drc passes; IR 0.75%
     - 4,006
   * - ninth pass, trial: hub across the spine, stage registers at their ports' height
     - ``cbt``
     - global route
     - -157.6
     - -7.23
     - -126.1
     - 82
     - not run
     - not measured
   * - ninth pass, trial: the same with tree buffers moved to their loads (committed)
     - ``cbt``
     - global route
     - -171.3
     - -4.60
     - -42.7
     - 67
     - not run
     - not measured
   * - ninth pass, route stage with clock nets on M4
     - ``cbt_way``
     - route
     - -341.9 (global route)
     - -16.2
     - -38.9
     - not read
     - 3 router violations after 13 rounds
     - not measured
   * - tenth pass, fourth ECO round at a 6 ps hold margin (before repair, extracted)
     - ``cbt_lrn``
     - eco4
     - -0.5
     - -0.0005
     - -2.8 (FF)
     - not read
     - 4 router violations after 25 rounds
     - not measured
   * - tenth pass, second cleanup freeing every cell on the violating nets, final stage
     - ``cbt_lrn``
     - final, ``signoff run``
     - +3.5
     - 0.0
     - +5.5 (FF)
     - not read
     - 14 router violations; drc 6 M4.AUX.3
     - 4,009.5 (``signoff`` cell area)
   * - tenth pass, second cleanup mirroring the cell at the violations
     - ``cbt_lrn``
     - cleanup2
     - not read
     - not read
     - not read
     - not read
     - 3 router violations after 30 rounds
     - not measured
   * - tenth pass, second ECO round (before repair, extracted)
     - ``cbt_way``
     - eco2
     - -407.1
     - -21.3
     - -29.8 (FF)
     - not read
     - 81 router violations after 30 rounds (fresh route)
     - not measured
   * - tenth pass, third ECO round (before repair, extracted)
     - ``cbt_way``
     - eco3
     - -273.1
     - -11.0
     - -41.9 (FF)
     - not read
     - route running
     - not measured
   * - tenth pass, third cleanup (mirrored cells, LVT driver), final stage and ``signoff run``
     - ``cbt_lrn``
     - final, ``signoff run``
     - +3.5
     - 0.0
     - +5.5 (FF)
     - not read
     - 6 router violations; drc 2 M4.S.1
     - not measured
   * - eleventh pass, fourth cleanup (cells moved from under the VSS strap), final stage
     - ``cbt_lrn``
     - final
     - +3.5
     - 0.0
     - +5.4 (FF)
     - not read
     - 1 router violation (M3 spacing)
     - not measured
   * - eleventh pass, fifth cleanup, final stage and ``signoff run`` (SIGNOFF PASS)
     - ``cbt_lrn``
     - final, ``signoff run``
     - +3.5
     - 0.0
     - +5.4 (FF)
     - not read
     - 0 router violations; drc passes
     - not measured
   * - twelfth pass, channel sweep at placement (trial, cells across the macro row moved below it)
     - ``cbt_way``
     - placement
     - -196.8
     - -17.4
     - +24.7 (ideal clocks)
     - stopped in its overflow rounds
     - not run
     - not measured (utilization 50.1%)
   * - twelfth pass, channel sweep at the tree only (trial), route stage's global route
     - ``cbt_way``
     - global route
     - -250.8
     - -19.8
     - -61.0
     - not read
     - not run
     - not measured
   * - twelfth pass, third ECO round routed afresh (repair estimate +0.1 ps, +6.0 ps)
     - ``cbt_way``
     - eco3
     - -273.1 before repair
     - -11.0 before repair
     - -41.9 (FF) before repair
     - not read
     - 113 router violations after 25 of 30 rounds, stopped
     - not measured
   * - twelfth pass, one round of setup repair on the route stage's global routes (trial)
     - ``cbt_way``
     - global route
     - -136.0
     - -2.85
     - -31.6
     - not read
     - not run
     - not measured
   * - thirteenth pass, route stage: repair on global routes
     - ``cbt_way``
     - global route
     - -136.0 (-341.9 before repair)
     - -2.85
     - -31.6
     - 0
     - not run
     - not measured
   * - thirteenth pass, final database from the route stage
     - ``cbt_way``
     - final
     - -169.6
     - -4.77
     - -36.1 (FF)
     - 0
     - 18 router violations; signoff drc passes
     - 3,780.1 (utilization 50.5%)
   * - thirteenth pass, top trial on the WAY's tree views, route stage's global route
     - ``cbt``
     - global route
     - -541.2
     - -12.04
     - -50.9
     - 72
     - not run
     - not measured
   * - thirteenth pass, top trial, ECO round routed (before repair)
     - ``cbt``
     - eco
     - -399.4
     - -12.57
     - -33.5
     - not read
     - 0 router violations after the route stage and after the ECO
     - not measured
   * - thirteenth pass, top trial, final database from the ECO round
     - ``cbt``
     - final
     - -101.6
     - -2.69
     - -15.4 (worst of SS and FF)
     - not read
     - 0 router violations
     - not measured
   * - thirteenth pass, top on the WAY's routed views, route stage's global route
     - ``cbt``
     - global route
     - -483.1
     - -7.40
     - -16.8
     - 73
     - not run
     - not measured
   * - thirteenth pass, top on the WAY's routed views, final database from the ECO round (signoff run)
     - ``cbt``
     - final
     - -152.2 (signoff -125.8)
     - -3.84
     - -69.0 (signoff, SS)
     - not read
     - 0 router violations; signoff routing, lvs and drc's deck pass
     - 3,464.2 (signoff cell area)
   * - fourteenth pass (6ca1dff RTL), route stage, global routes after one round of repair
     - ``cbt_way``
     - global route
     - -188.6
     - -2.06
     - -37.4
     - not read
     - detailed route not finished (146 after 23 rounds)
     - not measured
   * - fourteenth pass (6ca1dff RTL), route stage, global routes
     - ``cbt_lrn``
     - global route
     - -48.2
     - -1.95
     - -24.9
     - not read
     - 1 router violation after the detailed route
     - not measured
   * - fourteenth pass (6ca1dff RTL), final database from the route stage (signoff run)
     - ``cbt_lrn``
     - final
     - -35.0
     - -1.33 (signoff)
     - -23.6 (FF)
     - not read
     - 1 router violation; drc and lvs pass
     - 4,148.3
   * - fourteenth pass (6ca1dff RTL), top on the WAY's clock-tree views, route stage's global route
     - ``cbt``
     - global route
     - -147.7
     - -7.49
     - -44.7
     - not read
     - 0 router violations after the detailed route
     - not measured
   * - fourteenth pass (6ca1dff RTL), top on the WAY's clock-tree views, final database from the ECO round
     - ``cbt``
     - final
     - -80.8
     - -2.36
     - -8.0
     - not read
     - 0 router violations after the ECO
     - not measured
   * - fifteenth pass (6ca1dff RTL), WAY route stage with the root net off the tree's rule, global routes after one round of repair
     - ``cbt_way``
     - global route
     - -250.0
     - -3.90
     - -18.7
     - 0
     - 7 router violations after the detailed route
     - not measured
   * - fifteenth pass (6ca1dff RTL), WAY final database from the route stage (signoff run)
     - ``cbt_way``
     - final
     - -245.9
     - -7.98 (signoff)
     - -25.2 (FF)
     - not read
     - 7 router violations; 1 LVS short; 2 drc markers
     - 3,840.5
   * - fifteenth pass, flat timing over all levels (WAY fifteenth, LRN and top fourteenth pass databases)
     - all
     - final
     - -246.0
     - -37.05
     - -39.8 (SS), -31.2 (FF)
     - not read
     - not applicable
     - not measured
   * - sixteenth pass (3e1b782 RTL), LRN route stage's global route
     - ``cbt_lrn``
     - global route
     - -58.8
     - -1.13
     - -47.6
     - 441
     - 327 router violations after the detailed route
     - not measured
   * - sixteenth pass (3e1b782 RTL), LRN final database from the route stage (signoff run)
     - ``cbt_lrn``
     - final
     - -107.1
     - -1.47 (signoff)
     - -24.5 (FF)
     - not read
     - 327 router violations; 16 LVS shorts; 6 drc markers
     - 3,955.4
   * - sixteenth pass (3e1b782 RTL), top on the routed WAY's and the LRN's clock-tree views, route stage's global route
     - ``cbt``
     - global route
     - -194.9
     - -7.92
     - -30.2
     - not read
     - 0 router violations after the detailed route
     - not measured
   * - sixteenth pass (3e1b782 RTL), top final database from the ECO round (final stage on the LRN's clock-tree views)
     - ``cbt``
     - final
     - -184.3
     - -4.41
     - -3.1
     - not read
     - 0 router violations after the ECO
     - not measured
   * - sixteenth pass (3e1b782 RTL), top signoff run on the LRN's routed views
     - ``cbt``
     - final
     - -212.6
     - -43.57 (signoff)
     - -7.9 (SS), -7.3 (FF)
     - not read
     - 0 router violations; 1 LVS short (VDD to VSS); drc markers inside the partitions
     - not measured
   * - sixteenth pass, flat timing over all levels (WAY fifteenth, LRN and top sixteenth pass databases)
     - all
     - final
     - -246.0
     - -75.08
     - -52.2 (SS), -31.6 (FF)
     - not read
     - not applicable
     - not measured
   * - seventeenth pass (3e1b782 RTL), LRN trial with a 13.2 um snoop band (macro_north_offset 12.96), global route
     - ``cbt_lrn``
     - global route
     - -145.3
     - -2.91
     - -58.8
     - 794
     - not run
     - not measured
   * - seventeenth pass (3e1b782 RTL), LRN with a 15.4 um snoop band (macro_north_offset 14.04), route stage's global route
     - ``cbt_lrn``
     - global route
     - -35.1
     - -1.15
     - -24.1
     - 0
     - 0 router violations after the detailed route
     - not measured
   * - seventeenth pass (3e1b782 RTL), LRN final database from the route stage (signoff run)
     - ``cbt_lrn``
     - final
     - -28.2
     - -0.62 (signoff)
     - -45.2 (FF)
     - not read
     - 0 router violations; lvs and drc pass
     - 3,923.9
   * - seventeenth pass (3e1b782 RTL), LRN second ECO round on the route stage (stopped)
     - ``cbt_lrn``
     - ECO
     - +2.3 (estimate)
     - 0.0
     - +6.0 (estimate)
     - 57
     - 125 router violations after 11 rounds, stopped
     - not measured
   * - seventeenth pass (3e1b782 RTL), top on the routed WAY's and LRN's views, route stage's global route
     - ``cbt``
     - global route
     - -348.5
     - -18.58
     - -53.4
     - 66
     - 0 router violations after the detailed route
     - not measured
   * - seventeenth pass (3e1b782 RTL), top final database from the ECO round
     - ``cbt``
     - final
     - -218.2
     - -21.31
     - -34.9
     - not read
     - 0 router violations after the ECO
     - not measured
   * - seventeenth pass, top signoff run
     - ``cbt``
     - final
     - -234.8
     - -26.18 (signoff)
     - -21.0 (SS), -34.9 (FF)
     - not read
     - 0 router violations; no LVS short; 4 drc markers inside u_way1
     - not measured
   * - seventeenth pass, flat timing over all levels (WAY fifteenth, LRN and top seventeenth pass databases)
     - all
     - final
     - -246.0
     - -53.44
     - -28.4 (SS), -46.2 (FF)
     - not read
     - not applicable
     - not measured
   * - eighteenth pass (3e1b782 RTL), LRN with each SRAM's clock buffer at its pin, route stage's global route
     - ``cbt_lrn``
     - route
     - -44.3
     - -2.87
     - -39.2
     - 0
     - 0 router violations after the detailed route
     - not measured
   * - eighteenth pass, LRN second ECO round with the port delay cells, final database
     - ``cbt_lrn``
     - final
     - -27.3
     - -0.43
     - -34.7 (FF)
     - none reported
     - 0 router violations after the fresh route
     - 4,045.5 cells, 54.5% utilization
   * - eighteenth pass, WAY route stage's global route, after its repair on global routes
     - ``cbt_way``
     - route
     - -140.2
     - -1.78
     - -11.8
     - not read
     - detailed route not ended (109 violations after 23 rounds)
     - not measured
   * - eighteenth pass, top trial tree stage on the WAY's tree-stage and the LRN's final views
     - ``cbt``
     - tree
     - -31.2
     - -0.48
     - +5.3
     - not routed
     - not routed
     - 64.1% of the core
