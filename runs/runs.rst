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
