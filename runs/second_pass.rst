Second pass: the top to GDS
===========================

This pass took the top from its clock tree to GDS on the partitions' first-pass views, added an ECO stage on the routed database, routed the WAY again from a clean floorplan, and ran the top's sign-off and the project's own scripts over all levels. Builds were ``make LEVEL=cbt THREADS=8 final`` and ``make LEVEL=cbt_way THREADS=6 final`` with the flow at 3a89c8f to 9b16acb and later. Figures come from the stage logs, from ``signoff run signoff/cbt.toml --record`` and from ``scripts/flat_timing.sh``.

Clock gates on the wrong tree
-----------------------------

The first final top (built at the end of the first pass) failed equiv, rtl, crossings and the gate-level runs together. The sign-off's equivalence check named the cause::

   fail clocks: 418 of 3388 registers' clocks and edges differ from the synthesised netlist:
   ao_index[27], ao_index[28], ...

The tree stage grouped clock gates by place and fed each group from the nearest register leaf of either clock, so two groups of lookup and read-back gates hung on the ``apb_pclk`` tree. ``flow/cts.tcl`` now traces every net back to its clock port and keeps gates, SRAMs and the balancing moves on their own clock. The partitions have one clock each, so their trees are unchanged. With the fix the top's structure, equiv, rtl and crossings checks pass.

The same final top had a register leaf 677 ps late: its 190 um feed from the hub ran on M2 and M3. The top's clock nets now start at M4. Register arrivals at SS went from 543 to 1,087 ps (first final) to 477 to 651 ps.

Pass-through cells in the hub
-----------------------------

The hub's region claims every cell whose name matches no other pattern, which includes the inverters and buffers between the pass-through stage-2 registers and their port buffers. Global placement put them in the hub, about 150 um from both ends, and the first route missed by 2.19 ns on ``pt_out_data``. The route stage now moves those cells beside their register and legalizes them before global routing (3,956 cells).

.. list-table::
   :header-rows: 1

   * - Top
     - Global route
     - Setup at SS
     - Hold
     - Overflow
   * - first pass
     - 81 min (30 rounds of overflow repair)
     - -2,192 ps
     - -512 ps
     - 288
   * - second pass
     - 6 min (8 rounds)
     - -367 ps
     - -87 ps
     - 325

The detailed router cleared the overflow in 37 minutes on 8 threads (0 violations, 24 GB peak). Two of its earlier runs were ended by the kernel's out-of-memory killer while other levels routed beside it, so the top's detailed route now runs alone or next to one partition.

ECO stage
---------

``flow/eco.tcl`` runs between routing and the final database: extraction, slew repair, setup repair, hold repair at FF, legalization with every unchanged cell locked, an incremental global route and a detailed route. The first version kept the wires of untouched nets and took their guides away, since the detailed router reroutes every net that has one. On the WAY that left 1,049 nets open and 1.4 million violations after the first detailed-route pass: new cells landed on routed nets that could no longer be routed again. A test that kept the guides rerouted 130,000 wires. Until the touched area can be found geometrically, every net is routed again after a repair (``eco_reroute all``), which costs a full detailed route.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - TNS
     - Hold
   * - routed, extracted
     - -315.7 ps
     - -22.5 ns
     - -125.5 ps
   * - after the ECO (final stage report)
     - -283.2 ps
     - -6.4 ns
     - +1.8 ps

The ECO added 1,732 slew buffers, 1,066 hold buffers and resized 501 cells; its detailed route took 35 minutes and left no violation.

Scan ports in functional mode
-----------------------------

The locked limits give the scan ports half the period in both modes, and the functional mode times them. The top's worst paths are now the partitions' chain ends and starts::

   FLAT setup slow path 1 slack -328.0 group crossing from u_lrn/frame_q[2]$_DFF_P_/QN to scan_out[13]
   FLAT setup slow path 2 slack -268.6 group crossing from scan_in[6] to u_way2/u_flags.bank[12].valid_group[14]$_DFFE_PP_/SI

The LRN's view gives 775 ps from its clock pin to ``scan_out[1]``, and the WAYs' chain ends are up to 250 um from the scan pins on the north edge. Neither is repaired by buffering. Either the scan pins move beside their partitions, or the chains end and start on a top-level scan register beside each pin. Both need a new floorplan or scan stitch of the top, which this pass did not run.

Not run or not reached
----------------------

- The LRN was not routed again. Its first-pass database stands, with the RTL fix of ``runs/lrn_rtl_mismatch.rst`` proved equivalent to it.
- The WAY's RTL with copied select registers was not built beyond its tree stage (its outline grows by 3 um, which moves the top's floorplan).
- The top's floorplan, placement and tree were not run again after the scan-port findings above.
