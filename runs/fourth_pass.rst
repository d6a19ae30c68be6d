Fourth pass: partitions with their own scan gates, to GDS
=========================================================

Every level was built again from floorplan, since the scan port gates moved into the level whose chain they end (6cae936). The WAY and the LRN reached their final databases and GDS and had a whole ``signoff run`` each; the top was routed on the partitions' tree-stage views, and its ECO round on the partitions' routed views had not ended when the pass was closed. Builds were ``make LEVEL=... THREADS=4`` (the WAY's ECO at 6), with the flow at 61b9b78 to 9a76650. Figures come from the stage logs and from ``signoff run signoff/cbt_way.toml --record`` and ``signoff run signoff/cbt_lrn.toml --record``.

WAY floorplan
-------------

In the third pass the WAY's global route ended with 760 overflow, nearly all of it horizontal over copy B's second macro (``copy_b[1]``), where no layer but M5 is free. The nets that ran there come from the logic corner and end at hold buffers in copy B's first pin channel, which was 10.8 um wide: they had no room to turn down that channel to the band under the row, so the global router took them across the macro. Two rows were judged at global route, side by side:

.. list-table::
   :header-rows: 1

   * - Macro row (west to east)
     - Placed setup
     - Global route
   * - ``MY 18.0 R0 1.08 MY 18.0 MY`` (copy B's first channel 18 um)
     - +6.5 ps
     - no overflow after 22 rounds (212 s), -372.8 ps setup
   * - ``MY 18.0 R0 1.08 MY 18.0 R0`` (copy B's macros facing one channel)
     - +6.1 ps
     - overflow still not repaired after three sets of 30 rounds, with the tree's rules dropped on three clock nets; stopped

The first was kept (61b9b78). Its worst paths at global route are the read-data selects of ``u_command`` (an AO21x1 driving the wire from a pin channel, 354 ps), which the route stage leaves to the ECO. The detailed router took 30 rounds (6,355 s at 4 threads) from 15,148 violations to 61.

Clock gate groups
-----------------

``flow/cts.tcl`` moved each clock gate group's buffer to the tree net that brings one sampled register closest to the mean arrival. That sample was the first sequential pin on a gated net, which can be the gate's own output: in the LRN the snoop registers behind such a group then arrived 58 ps after the mean (the port skew of the third pass). A group now stands for the mean arrival of all registers behind its gates (7054b21):

- WAY: 1,132 hold buffers at the tree stage, against 2,574 in the third pass; registers at 213.0 to 326.0 ps at SS (mean 236.6).
- LRN: the snoop groups went to the root net 200 um away, their registers came 340 ps late at global route, hold repair put in 8,103 buffers (3,988 before) and the global route overflowed by 4,259. A trial with the LRN's reach cut to 80 um left the snoop groups at 303 to 348 ps against the mean of 240.5 ps at the tree stage and was stopped. The LRN keeps the first-pin sample (``gate_sample first``), which gave back the third pass's tree exactly: 3,992 hold buffers, global route without overflow at -32.6 ps, detailed route clean in 1,530 s.

ECO stage
---------

- The LRN's repair stopped with RSZ-0074 (a fanout net whose global route reached 1 of its 24 pins), and with the nets estimated from placement instead it crashed in the same move (buffer removal). The ECO now repairs with ``-skip_buffer_removal``.
- Hold is repaired to a margin of the ECO's own (``eco_hold_margin``): at 20 ps the LRN had 6,486 endpoints to mend, and the partitions use 10 ps; the top uses 20 ps.
- The top sizes the buffer or inverter driving a net longer than 200 um to BUFx16f or INVx13 (431 drivers).

The full reroute after the repair moved the partitions' timing away from what the repair had reached, as in the third pass, and more:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed, before the ECO
     - After repair (estimate)
     - Final database
     - Router violations left
   * - ``cbt_way``
     - -433.6 ps setup, -30.1 ps hold
     - +0.04 ps setup, +10.0 ps hold
     - -199.6 ps setup, -47.7 ps hold at FF; registers 216.2 to 387.3 ps at SS
     - 15 after 30 rounds (5,717 s)
   * - ``cbt_lrn``
     - -33.2 ps setup, -29.9 ps hold
     - +0.66 ps hold, area +3.4%
     - -165.7 ps setup, -28.8 ps hold at FF; registers 203.8 to 321.2 ps at SS
     - 13 after 30 rounds (5,224 s)

The WAY's worst path is a hold buffer at a copy A macro input that drives the wire into the pin channel (506 ps for one BUFx2); the LRN's are again the snoop inputs into ``frame_q``. A second, incremental round on the rerouted database would be the next step; it was not run in this pass.

Top
---

The top's pass-through outputs missed by 206 ps in the third pass. Three causes were found at global route, one after another:

1. A bit ran 168 um on M2 in the channel between ``u_way2`` and ``u_way3``, which leads nowhere below M6 since only M6 and M7 are free over a partition. The route and ECO stages now take the capacity below M6 out of the channels between stacked WAYs (``region_adjustments`` in the top's settings).
2. The next ran 235 um on M2 inside ``u_way2``'s 2.16 um margin ring, since the partitions' views obstructed only their core. The views now obstruct the whole block on every layer the block routes on (``flow/abstract.tcl``), and the top was floorplanned again.
3. With both, the bits still leave M6, which overflowed by 1,936 at the pass-through heights, and take M2 in the die margin south of the WAYs; the worst output missed by 243.5 ps at global route, with a BUFx3 driving the whole wire. The driver sizing of the ECO addresses the drive, not the layer.

The top's detailed route ended with no violation (3,937 s). Its ECO round on the partitions' tree-stage views was stopped by the machine's memory guard during its detailed route (three routers side by side). Started again on the partitions' routed views, its repair reached -270.7 ps on ``u_lrn``'s snoop inputs (the LRN's final view has them late), 1,585 slew buffers, 431 sized long-wire drivers and 4,187 hold buffers; its detailed route had not ended when the pass was closed.

Sign-off of the partitions
--------------------------

Both runs (``--record``, 3 threads each, side by side, about 40 minutes) end in FAIL::

   SIGNOFF FAIL cbt_way (not signed off): 21 passed; failed: drc, lvs; open: routing, slack, clocks, electrical
   SIGNOFF FAIL cbt_lrn (not signed off): 21 passed; failed: routing, lvs, electrical; open: ir, slack, clocks

- Routing, drc and lvs: the 13 to 17 violations that each ECO router left sit at one SRAM pin edge (WAY: ``copy_b[1]``'s pin edge at its south end; LRN: ``u_map.g_macro[0]``), and give the WAY 4 drc errors and 5 shorts (one VDD to a signal), the LRN 2 shorts (one VDD to a signal). The LRN's drc passes.
- Electrical: a new finding. The scan outputs come straight from the scan port gates, which the flow adds after it buffers the ports (WAY ``scan_out[0..2]``, LRN ``scan_out[0..1]``). The WAY also has slew up to 0.95 ns on 453 pins, the LRN up to 0.40 ns on 21.
- Slack: WAY -200 ps setup, -48 ps hold at FF; LRN -165 ps setup on the snoop inputs, -29 ps hold at FF on the extractor's scan links.
- Clocks: port skew WAY 60 ps (one register, ``lk_valid_q``), LRN 75 ps (``frame_q`` behind its gates, 330 of 1,843 port registers); clock slew 67 to 68 ps at TT on a few gated pins at both.
- IR drop: WAY passes; LRN VDD 1.04% against 1% at the notification register file.

``runs/signoff.csv`` holds the recorded figures and ``signoff/pending`` the open checks with their causes.

Own scripts
-----------

- ``scripts/measure.py utilization``: ``cbt_way`` 51.1% of its 155.09 x 120.96 um core, ``cbt_lrn`` 55.5% of 73.01 x 190.08 um (both within their windows).
- ``scripts/measure.py slvt``: ``cbt_way`` 4.7%, ``cbt_lrn`` 3.5%; the overall figure needs the top's final database.
- ``scripts/scan_shift.sh``: every chain of both partitions shifts through its final netlist, through the scan port gates (WAY 3 chains of 1,431 to 1,432 flops, LRN 2 of 2,760).
- ``tests/cases/scan_shift_closed_gate.sh`` (``LEVEL=cbt_way CHAIN=0``) and ``tests/cases/check_floorplan_closed_gate.sh``: the trace, the shift simulation and ``scripts/check_floorplan.py`` each fail on a chain whose scan port gate is closed, as they must.

Not run
-------

- The top's final database, GDS and sign-off run, flat timing over all levels, the all-level clock measurement, the top's scan shift and the overall SLVT share: they need the top's ECO round to end.
