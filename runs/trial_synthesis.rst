Trial synthesis and the choice of entries per way
=================================================

The first synthesis of every level was run with ``WAY_ENTRIES`` = 1,024, then the WAY was synthesized again at the two ends of the legal range. All three WAY runs used the same RTL (commit 511d66a) and ``flow/synth.tcl`` (ASAP7 SS, LVT flops, RVT and SLVT logic, ABC at 833 ps). The counts come from ``build/LEVEL/synth_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``WAY_ENTRIES``
     - Cells
     - Logic cells
     - Flops
     - Clock gates
     - SLVT
     - Macros
   * - ``cbt_way``
     - 512
     - 22,153
     - 20,060
     - 3,718
     - 64
     - 13.5%
     - 4
   * - ``cbt_way``
     - 1,024
     - 32,226
     - 28,838
     - 4,767
     - 128
     - 14.1%
     - 8
   * - ``cbt_way``
     - 1,536
     - 42,653
     - 37,801
     - 5,816
     - 192
     - 14.4%
     - 12
   * - ``cbt_lrn``
     - any
     - 18,904
     - 17,268
     - 5,107
     - 243
     - 7.7%
     - 5
   * - ``cbt`` (own cells)
     - any
     - 8,870
     - 8,361
     - 3,185
     - 77
     - 3.5%
     - 0

About 10,000 cells of the WAY grow with each 512 entries. They are the valid and hit flops and the read multiplexers over them (two lookups, the command path and the aging sweep), so the planned 20,000 cells are reached only near 512 entries. We set ``WAY_ENTRIES`` to 512, the legal value nearest 20,000 cells. The table then holds 2,048 entries plus the stash, each WAY has four ``fakeram_256x128`` and the design has 21 macros in all.

The LRN (18,904 against 20,000 planned) and the top (8,870 against 11,000) are near their estimates, so their planned sizes stand.
