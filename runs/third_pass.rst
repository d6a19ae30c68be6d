Third pass: every level rebuilt
===============================

The build machine was replaced, so every level was built again from the committed files: the WAY with its copied select registers, the LRN with its RTL fix, and the top on the partitions' tree-stage views. Builds were ``make LEVEL=cbt_lrn THREADS=8``, ``make LEVEL=cbt_way THREADS=6`` (route at 5) and ``make LEVEL=cbt THREADS=4`` (route and ECO at 6), with the flow from e8f40a8 to 727252e. Figures come from the stage logs and from ``signoff run signoff/cbt_lrn.toml --record``.

Placement
---------

Placed timing at SS, with scan flops, clock gates, 5% OCV and 25 ps of uncertainty, now meets the bar of -42 ps at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup after placement
     - Utilization placed
   * - ``cbt_way``
     - +4.5 ps
     - 49.6% of 155.1 x 121.0 um
   * - ``cbt_lrn``
     - +3.6 ps
     - 51.2% of 73.0 x 190.1 um
   * - ``cbt``
     - -32.2 ps
     - 63.6% of 556.8 x 276.5 um with the partitions

The WAY with its copied select registers has 22,781 cells at synthesis. Its outline is sized from them, so the WAY is now 159.4 x 125.3 um, and the top's die stays at 561.2 x 280.8 um.

LRN
---

The LRN's tree put 3,988 hold buffers in, against 6,784 in the first pass, and its global route ended without overflow (687 in the first pass). The detailed router finished in 15 minutes with no violation::

   ROUTE on global routes: worst setup -33.8 ps, tns -1613.6 ps, worst hold -61.3 ps
   ROUTE 0 violations left by the detailed router

The ECO stage repaired the extracted database (-31.5 ps setup, -31.3 ps hold) with 14 resized cells and 471 hold buffers, then routed every net again. With the incremental route's guides, the detailed router stood at 1,560 violations after 9 rounds and was stopped. ``flow/eco.tcl`` now gives those nets a whole global route with the route stage's overflow repair, and the detailed router then reached 0 violations after 22 rounds in 40 minutes.

The routing after the ECO is new everywhere, so the final timing is not the repaired one:

.. list-table::
   :header-rows: 1

   * - LRN at SS
     - Setup
     - Hold (FF)
     - Registers' clock arrival
   * - first pass, final
     - -249.3 ps
     - -64.3 ps
     - 195.3 to 410.7 ps
   * - third pass, final
     - -113.0 ps
     - -17.7 ps
     - 203.3 to 300.3 ps

The remaining setup misses are the snoop inputs into ``frame_q``. Their hold buffers were put in at FF against the input budget's minimum of 0, up to seven on one bit, and at SS those take 445 ps of the 408 ps that the 425 ps input budget leaves. Either the minimum budget of the snoop inputs is derived from the top's own path to the LRN's pins, or ``frame_q`` is clocked nearer the mean at FF.

The sign-off run now passes routing, drc, lvs, electrical, gatesim, equiv, rtl, crossings and the rest. It stays open on slack (above), port skew (58 ps against 42 on ``frame_q``), and IR drop (1.04% against 1% at the notification register file, as before). Its verdict was FAIL only because the pending rows of the four checks that now pass were still in place, and those rows were removed after the run. The LRN's scan chains shift through its final netlist, its routed utilization is 55.0% and its SLVT share 3.6% (``scripts/scan_shift.sh``, ``scripts/measure.py``).

WAY
---

The WAY met timing after its tree (-11.0 ps setup, +2.6 ps hold, 2,574 hold buffers, registers at 194.8 to 300.8 ps), but its global route ended with 760 overflow, 591 of it on M2 in the logic corner beside the pin edge, at -173.8 ps setup. Repair on the global routes had not finished its first round over 205 endpoints after 47 minutes and was stopped, so the WAY now leaves that repair to the ECO stage. The detailed router fell from 19,474 violations to 121 after 19 rounds of about 8 minutes each, and ended its 30 rounds after 3.3 hours with 88 violations. The routed database is 50.9% utilized (``scripts/measure.py utilization``, window 50 to 54%). The WAY has no ECO round, final database or sign-off run in this pass, so its first-pass results stand in the README.

Top clock tree
--------------

The partitions' clock pins are fed from the clock port by their own chains, and the chain to the farthest pin set how far the top's own tree was delayed to meet the partitions' registers. With BUFx24 repeaters every 150 um in place of BUFx12 every 100 um, the latest partition registers came 16 ps earlier, and the mean arrival at SS fell from 573.5 to 545.7 ps (registers 500.3 to 587.5 ps) on the same placement.

Scan ports
----------

The top's build in this pass gated each ``scan_in`` and ``scan_out`` with ``scan_en`` at the top (``flow/scan.py``, 32 AND gates), since the locked port budgets time the scan ports in functional mode and the partitions' chain ends lie up to 250 um from the north-edge pins. The sign-off's equivalence then compared the partitions' scan inputs as macro inputs and found them changed::

   fail macros: 14 of 2727 macro inputs differ from the synthesised netlist: u_way3/scan_in[0], ...

The gates of a partition's chains now sit inside the partition (``scan_port_gates`` at every level), so its view has no functional-mode arcs on its scan ports and its scan inputs stay wired to the top's ports as in the RTL. The top gates only its own chains 14 and 15. That arrangement passes ``scripts/check_floorplan.py`` on the WAY (a trial build to global placement with its three chains gated), but no level has been routed with it. ``scripts/scan_shift_trace.py`` and ``scripts/check_floorplan.py`` follow a chain through a gate that ``scan_en`` opens, and ``tests/cases/scan_shift_closed_gate.sh`` closes the gate of chain 14 in the top's netlist and needs both the trace and the simulation to fail; that case has not been run, since the third pass has no WAY netlist.

Top route
---------

The top's global route ended with 1,145 overflow, 1,104 of it on M6 where the pass-through and port nets cross, at -284 ps setup and -159 ps hold. The detailed router cleared it in 50 minutes. The first attempt was ended when memory ran short with three routers side by side.

The ECO stage read the extracted database at -346.3 ps setup and -186.3 ps hold, added 1,728 buffers for slew, resized 337 cells and added 2,709 hold buffers, then routed every net again with a whole global route (0 router violations after 50 minutes). The final stage reads:

.. list-table::
   :header-rows: 1

   * - Top at SS
     - Setup
     - Hold
     - Own registers' clock arrival
   * - second pass, final
     - -283.2 ps (scan ports)
     - +1.8 ps
     - 477 to 651 ps
   * - third pass, final
     - -206.0 ps (pass-through outputs)
     - -22.9 ps
     - 502.8 to 599.6 ps

The worst paths are now the pass-through outputs. The slew repair put a BUFx2 at the register end of each 240 um wire to the port buffer, and that wire takes 420 ps::

   54.4  798.0 v wire17738/Y (BUFx2_ASAP7_75t_L)
  422.6 1220.5 v output12883/Y (BUFx2_ASAP7_75t_L)
   1.4 1221.9 v pt_out_data[332] (out)

The plan's 150 ps for this wire assumes a strong driver. The next top run needs the drivers of these nets kept strong through the repair, or the wires on a wider rule.

The GDS step stopped, because the WAY has no final GDS to stream in. The top's sign-off run (``--only``, output ``build/signoff/cbt_third``) covered the checks that need no GDS. Structure, crossings, placement, grid, parasitics, corners, sdc, constrained, exceptions and clocks pass; the port skew at the pass-through stage-2 registers, 127 ps in the second pass, is now within its 42 ps. Slack is open (-206 ps on 185 pass-through outputs, -79 ps on 86 register endpoints from ``u_way2``'s lookup results into the hub, hold -22.9 ps on 4 scan links), and so is electrical (slew up to 1.00 ns on 804 port buffer inputs). Power and IR drop stop without the WAY's GDS. Equivalence and the RTL match fail on the 14 gated partition scan inputs described above.

Not run
-------

- The WAY's ECO, final database and sign-off run.
- The top on the partitions' routed views: the top in this pass reads both partitions' tree-stage views.
- The top's GDS, drc, lvs, gate-level simulation, flat timing over all levels, scan shift and the all-level clock measurement, which need the WAY's final database.
