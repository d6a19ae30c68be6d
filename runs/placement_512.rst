Placement at 512 entries per way
================================

Every level was placed again after ``WAY_ENTRIES`` was set to 512, on the netlists of the trial synthesis at 512 (``build/trial512``, RTL of commit 511d66a with the package at 512), with the flow of commit 66b4c3c. Timing is at SS with 5% derates, 25 ps setup uncertainty and ideal clocks. The overflow is the global-route estimate with 30 rip-up rounds.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed utilization
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
   * - ``cbt_way``
     - 204.3 x 116.6
     - 40.8%
     - -271
     - -137
     - 12.7
     - 0 (8,344 with 5 rounds)
   * - ``cbt_lrn``
     - 76.0 x 190.1
     - 51.5%
     - -160
     - -13.5
     - 12.9
     - 0
   * - ``cbt``
     - 524.9 x 263.5 (1.99:1)
     - 83.1% with the partitions
     - -127
     - -11.3
     - 16.9
     - not measured

.. image:: cbt_place_512.png

What changed and why:

- The WAY keeps its two R0/MY macro pairs along the outer edge. Its pin channels are 18 um wide, because all of a pair's wires leave at the south end of the channel and 12 um could not carry them. The corner by the spine is 96 um wide so that the top reaches 2:1, which leaves the WAY at 40.8% placed against 52% at the routed database. The miss is listed in ``signoff/pending``.
- The LRN's register files stand under the west map macro, its read-back and CPU pins on the lower east edge and the report pins on the south. That removed its overflow (2,426 before).
- The top has a region for the hub at the south of the spine and the pass-through stage 1 and stage 2 flops in the west and east spine channels.
- The WAY's worst paths were the command write word into the new per-copy registers. The RTL changes of commit a02642c took the WAY's placed worst slack to -38 ps on its own netlist (not yet run through this flow).

A clock tree of the WAY on this placement (``flow/cts.tcl``, SS and FF loaded) ended with 1.1 ps setup and -0.2 ps hold slack on placement parasitics. Register clock arrival was 225.7 to 305.1 ps at SS (79 ps skew) and 129.4 to 174.3 ps at FF, with the SRAM clocks at 269 to 275 ps. On global routes the WAY then read -354 ps setup and -130 ps hold, and a detailed route was stopped at its fifth pass with 58 violations left, so no level has a routed database yet.

Not run: detailed routing to the end, any sign-off check on a routed database, IR drop and DRC.
