First placement at 1,024 entries per way
========================================

Every level was placed on the planned floorplan with ``WAY_ENTRIES`` = 1,024 (RTL of commit 511d66a for the WAY, the LRN and top as committed before 78c70e9). Timing is at SS with 5% derates, 25 ps setup uncertainty and ideal clocks. Overflow is the global-route estimate at the end of the place stage (five rip-up rounds).

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Placed utilization
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
   * - ``cbt_way``
     - 205.2 x 157.7
     - 50.2%
     - -476
     - -211
     - 12.6
     - 8,808
   * - ``cbt_lrn``
     - 67.0 x 200.9
     - 51.8%
     - -223
     - -39.5
     - 12.7
     - 2,426
   * - ``cbt``
     - 526.2 x 349.9
     - 83.8% with the partitions
     - -1,101
     - -483
     - 41.2
     - 13,290

.. image:: cbt_place_1024.png

What the reports showed:

- WAY. The worst path starts at ``u_command.slot_select`` and runs through the write-data selection and about 200 um of buffered wire to ``wd_in`` of every macro in copy A (1,234 ps arrival against 758 ps required). The macro inputs of the command path had no register beside the macros.
- WAY congestion. 7,541 of the 8,808 overflow units are on M2, over the macro row, where the macros block M1 to M4 and the partition stops at M5, so nothing crosses the row but M5.
- LRN. The stash's ``rank_q`` (resident age order) feeds the sequencer's choice of the current slot and a 120-bit eight-to-one multiplexer in one cycle (-223 ps).
- Top. The 32-bit saturating event counters in ``cbt_regs`` form a long carry and OR chain (-1,101 ps). The die came out 530 x 354 um (1.5:1) because the 1,024-entry WAY is 162 um tall.

Fixes that followed:

- ``WAY_ENTRIES`` = 512 (see the trial synthesis record), which halves the macro row and shrinks the WAY.
- The WAY's command path drives every macro input from a register beside the macros.
- The stash order and the counters are restructured in the RTL.

Not run: clock tree, routing and any sign-off check beyond the early constraint checks.
