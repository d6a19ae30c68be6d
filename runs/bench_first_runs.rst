First bench runs on the RTL
===========================

The top-level bench was first run on the RTL at 512 entries per way through the sign-off bench check (``signoff run signoff/cbt.toml --only lock,design,bench``, before commit bbab2f2). Eight of ten runs passed:

.. code-block:: text

   FAIL  bench        12 of 14 items passed, 73 s
     fail run/test=aging: BENCH FAIL aging: 6 mismatches, after: cycle 35770
          MISMATCH colliding key 155454c962a never aged out
     fail run/test=resets: BENCH FAIL resets: 1 mismatches, after: cycle 6949
          MISMATCH apb_pready high in the setup phase of an access to 058
     note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_learn_interval_cycles=60 bench_lookup_latency_cycles=8

Aging. No key was lost. The five keys of a fully colliding set stayed in their candidates, but their ages were not decremented and the stash resident was never aged. The sequencer walked the resident again on every cycle the event FIFO was empty, so the whole set moved without pause: a moved victim carries the age read by its probe, so sweep steps were missed or doubled, an age-out report waited a whole walk and then missed its key, and the resident was almost never in the resident state at a tick. The sequencer now keeps each resident's four candidate indices and retries it only when a removal frees one of them, or after a retry that placed its resident.

Resets. The APB reset reaches the bridge two ``apb_pclk`` edges after ``apb_presetn`` falls. An access dropped by the master in that window was still completed, so ``apb_pready`` was high in the setup phase of the next access. The bridge now completes only an access that is still selected.

Bench build. Verilator inlined every task with timing controls at each call site into one coroutine of about 243,000 lines, and one C++ file did not compile in 25 minutes. APB and table commands now go through driver processes and each test has its own ``initial`` block, so the bench builds in about 50 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=aging``
     - fail
     - pass
   * - ``+test=resets``
     - fail
     - pass
   * - other eight runs
     - pass
     - pass
   * - all ten runs, wall time
     - 57 s
     - 50 s

The ten runs still take longer than the 40 s that the sign-off tool advises, so gate-level simulation and mutants take longer. The learn interval of the workload run is 63 cycles against the goal of 64, with one learn and one age-out delete per new key.
