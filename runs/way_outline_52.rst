WAY outline at 52% utilization
==============================

The WAY placed at 512 entries in a 200.0 x 112.3 um core reached only 40.8% utilization, against the 52% that the requirements set at the routed database. That outline had been stretched so that two WAYs and the spine would make a 2:1 die. We sized the core from the target instead (18,439 um2 at the synthesized cells, their scan flops and a 15% allowance) and kept the macro row and its 28 um band.

First try: width from the area, row unchanged
---------------------------------------------

Core 164.6 x 112.3 um, macros MY, R0, MY, R0 with two 18 um pin channels. Global placement reached 49% and timing was met, but global routing at the end of placement did not converge::

   M2              367488        154284           41.98%             4 /  0 / 3587
   M4              372841         99555           26.70%             5 /  0 / 1364
   Total          1575742        518657           32.92%             9 /  8 / 5176

The overflow sat over the eastern macro and beside it (x 90 to 110 um, every height). The read data of the other macros crossed the macro on M2 and M4, where it has no tracks, because the band under the row was full. Under the last macro the band carried both channels, 534 nets each, against about 1,000 horizontal tracks on M2 and M4 in 28 um, less the rails and the cells' own wiring.

Second try: last macro facing the logic
---------------------------------------

Copy B's second macro was turned MY, so that its pins face the logic corner directly, and copy B's first macro kept a 10.8 um channel of its own. The band then carries three macros' wires, not four. Overflow fell to 2,077 (M2 1,471, M4 566), still over the eastern macro.

Third try: band of 36.7 um
--------------------------

The band was made 36.72 um deep (17 rows of 2.16 um) at the same core area, which gives a core of 152.5 x 121.0 um. Global routing at placement then had no overflow, and placed timing was met.

.. list-table::
   :header-rows: 1

   * - Try
     - Core (um)
     - Placed utilization
     - WNS (ps)
     - Overflow at placement
   * - 200 x 112 (earlier run)
     - 200.0 x 112.3
     - 40.8%
     - -38
     - 0
   * - width from area
     - 164.6 x 112.3
     - 49.0%
     - not reached (stage stopped)
     - 5,176
   * - last macro facing the logic
     - 164.6 x 112.3
     - 49.5%
     - +3.1
     - 2,077
   * - band 36.7 um
     - 152.5 x 121.0
     - 49.5%
     - +4.6
     - 0

The WAY die is now 156.8 x 125.3 um. The die's height is set by two WAYs, and the spine takes the width that a 2:1 die leaves (see the specification, section Floorplan). A variant that opened the pin channels to logic was started and stopped before it reached placement, so it was not judged.
