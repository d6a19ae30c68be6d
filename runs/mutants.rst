Mutant runs
===========

The mutant check runs in CI from the landing whose bench first passed. Each level's run draws 30 mutants over all modules and 20 more in control logic (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``).

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All (85% needed)
     - Control (70% needed)
   * - ``cbt_way``
     - 7367bd8
     - 22 of 30
     - 16 of 20
   * - ``cbt_way``
     - a48e1f3
     - 26 of 30
     - 18 of 20
   * - ``cbt_lrn``
     - 8421c24
     - not run: the workload failed with no mutant on
     - not run
   * - ``cbt``
     - a48e1f3
     - 24 of 30
     - 13 of 20
   * - ``cbt_lrn``
     - 42e42e3
     - 22 of 30
     - met (count not recorded)

WAY. The first survivors were in the hit bits that lookups set and the aging sweep reads. The bench then gained keys hit only as source or only as destination in every block of way 0 (they must never age out), keys hit once (the hit bit must show and then clear, and the key must age out a sweep later), lookups of aged-out keys (they must miss) and errors planted in copy B. Survivors left: the valid bit of one index stuck at 1, the sweep's read of the second copy, the reset term of the source-hit row, two single-index hit and valid updates, and the read decision of INVALIDATE.

LRN. With no mutant on, the workload run failed on the LRN RTL as Yosys reads it: a looked-up tag read 0000 where the map held 05b0. The VLAN map's read-modify-write wrote the tag through a part-select with a variable base. Yosys wrote that as a 128-bit select of the 16-bit tag with a negative base, which the simulator evaluated at base 0, so every map write to lanes 1 to 7 stored 0000. The merge now uses constant selects. The survivors left include the map's write gating and merged lanes, which the bench reads back for a few VLANs only.

The top draws its mutants over every level. At a48e1f3 it caught 24 of 30 (80%) and 13 of 20 in control logic (65%), both short of their bars, in a run of 816 s.
