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
   * - ``cbt_lrn``
     - b7165ef
     - 26 of 30
     - 18 of 20
   * - ``cbt``
     - b7165ef
     - 26 of 30
     - 15 of 20
   * - ``cbt_way``
     - 65885be
     - 25 of 30
     - 18 of 20
   * - ``cbt_way``
     - bench after 65885be
     - 30 of 30
     - 18 of 20
   * - ``cbt``
     - e8f40a8
     - 27 of 30
     - 13 of 20
   * - ``cbt``
     - 232e397
     - 27 of 30
     - 18 of 20

WAY. The first survivors were in the hit bits that lookups set and the aging sweep reads. The bench then gained keys hit only as source or only as destination in every block of way 0 (they must never age out), keys hit once (the hit bit must show and then clear, and the key must age out a sweep later), lookups of aged-out keys (they must miss) and errors planted in copy B. Survivors left: the valid bit of one index stuck at 1, the sweep's read of the second copy, the reset term of the source-hit row, two single-index hit and valid updates, and the read decision of INVALIDATE.

LRN. With no mutant on, the workload run failed on the LRN RTL as Yosys reads it: a looked-up tag read 0000 where the map held 05b0. The VLAN map's read-modify-write wrote the tag through a part-select with a variable base. Yosys wrote that as a 128-bit select of the 16-bit tag with a negative base, which the simulator evaluated at base 0, so every map write to lanes 1 to 7 stored 0000. The merge now uses constant selects. The survivors left include the map's write gating and merged lanes, which the bench reads back for a few VLANs only.

The top draws its mutants over every level. At a48e1f3 it caught 24 of 30 (80%) and 13 of 20 in control logic (65%), both short of their bars, in a run of 816 s.

Second round
------------

We ran both levels again at c2b824a and read every survivor. The LRN had eight in the draw over all modules and four in control logic, the top six and seven. The new checks below were each seen to fail on the mutant they answer, with the mutant switched on in the bench, before the whole run.

- A learn that starts with room for exactly two notification words and meets both copies bad in all four candidates must queue one UNCORRECTABLE word and its own LEARNED, count four in ``CNT_UNCORRECTABLE`` and take way 0 (``+test=ecc``). The 62 learns before it hold the rest of the FIFO. This caught the notification credit with a wrong bit in its decrement, the credit reloaded outside idle, and the double-error loop that left after its first word.
- All eight lanes of one VLAN map word in each macro are written one after another, with complementary tags in the two words, and a key of each VLAN is learned and looked up (``+test=workload``). This caught a bit of the merged map word stuck at 0.
- The bench models one fully colliding set: its four way entries, stash slots taken lowest first, residents ranked by age and retried oldest first. After a removal in way 1 it reads back every way entry and stash slot, MAC included, and compares them with the model. A removal elsewhere in the table must then leave the set as it was (``+test=walks``). This caught a resident's rank bit stuck at 0, a freed candidate compared against the wrong way, a retry owed for every removal, and an inverted MAC bit in a stash slot.
- Six residents are held before the core reset in ``+test=resets``, and ten keys of one colliding set, six of them residents at first, must age out in ``+test=aging``. Every slot that can take a resident is then cleared by the reset and aged. This caught the reset and the tick missing from one slot's flag enable and an inverted age test.
- READ must correct single errors in data bits 86 and 87, whose code positions 94 and 95 differ only in their lowest bit (``+test=ecc``). This caught a wrong constant in one comparison of a WAY's command decoder.

These survivors are left in the LRN, none of which the bench can reach:

- The map's pending-tag register loading in every cycle but the write cycle (``cbt_lrn_map.sv`` line 41). The sequencer holds its tag from the write until the map is idle again, so the merge sees the same tag.
- The notification FIFO's write word loading in every cycle outside reset (``cbt_lrn_notify_fifo.sv`` line 40). The file is written only in the cycle after a push, when the register holds the pushed word either way.
- The stash search of slot 7 stuck at no match, and a MAC bit of slot 0 stuck at 1. A walk starts with at most five residents and holds two slots, taking the lowest free ones, and a retry holds at most six with its own among them, so slot 7 is never filled. The first victim of every walk takes slot 0, and with eight moves the victim that settles is always in the second slot of the pair, so slot 0 never holds a resident. Its MAC is read only by STASH_READ, which runs between operations.
- In control logic, the look-ahead that lowers ``sn_ready`` before the event FIFO is full stuck at room (``cbt_lrn_extract.sv`` line 138). The skid entry still lowers ``sn_ready`` a frame or two later and no frame is lost, and the specification does not say how early it falls.
- In control logic, a lookup hit in the cycle of a tick no longer keeping a stash slot from expiring (``cbt_lrn_stash.sv`` line 173). The same hit sets the slot's hit bit, which the sequencer checks before it ages the slot out, so only a few cycles of sequencer time differ.

The top, which draws over every level, keeps these survivors:

- A bit of the way decode in the compare of a removed index with a resident's candidates stuck (``cbt_lrn_seq.sv`` line 360). It adds matches but loses none, so it owes a retry only when a removal in way 2 or 3 has the index of a resident's candidate in way 0 or 1, which no run arranges.
- One term of the count of sweep reads in flight lost (``cbt_way_command.sv`` line 281). The read credit keeps two of the five slots spare, and no run blocks the sweep's writes long enough to use the second one.
- The CPU read data loaded in every state of a READ (``cbt_lrn_seq.sv`` line 864). It holds the captured victim data throughout, and the registers take it only when a READ or STASH_READ completes, so no output changes.
- One hit bit of way 0 (index 43) cleared by every enable of its group of 16 (``cbt_way_flags.sv`` line 81). No run holds a key at that index whose hit must outlast another hit in its group before the sweep reads it.
- In control logic, copy B's write held off by any lookup of the same macro in copy A (``cbt_way.sv`` line 303), which matters only for a RAW_WRITE of copy B alone during lookups. The benches plant copy B errors with lookups off.
- In control logic, the expiry flag of stash slot 6 never set (``cbt_lrn_stash.sv`` line 136). The residents in slot 6 are retried into a way before they expire, because the way entries of their set age out first.
- In control logic, the index of WRITE, RAW_WRITE and INVALIDATE answers not updated (``cbt_way_command.sv`` line 837). The sequencer uses its own index for these commands and does not read it.
- In control logic, the carry flag of the lower half of ``CNT_LOOKUP_SBE`` inverted (``cbt_regs.sv`` line 301), which shows only past 65,520 counts, and the same tick and hit survivor as in the LRN, in slot 1.

Select copies
-------------

Copying the wide select registers of the WAY (65885be) moved the draw. It caught 25 of 30 over all modules, one short of the bar. Four survivors were in the write decode of the flag array and one was the sweep's second-copy flag:

- the valid bit of index 80 written by every valid event of its bank of 16, and the event column of index 96 inverted, so that its own write missed it and every other write of its bank set it
- the source-hit row of bank 3 inverted, and the source-hit term of index 51 inverted, so that every hit enable of bank 3 set that entry's hit bit
- the retry flag of a sweep read carried on to the next index (``s1_aging`` inverted in ``request_second``), so that the index after a read retried in the other copy was also read from that copy alone and taken as its second read

The keys of ``+test=aging`` lay at random columns of their blocks, so no idle entry sat at index 51 and source hits at a column were not kept away from other blocks. The keys now take fixed columns: in block b the key hit once takes column b mod 16, the source key the next column, and the destination key column 0 after the source key has written the block. Every key must be learned into way 0. In ``+test=ecc`` two neighbours in way 0 carry a double error, the first in copy A and the second in copy B, and the first sweep must scrub both without a report. Each check was seen to fail with its mutant on before the whole run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failure
   * - valid bit of index 80
     - ``+test=aging``
     - destination key of block 5 not placed in way 0
   * - event column of index 96
     - ``+test=aging``
     - destination key of block 6 not placed in way 0
   * - source-hit row of bank 3
     - ``+test=aging``
     - key hit once at index 51 never aged out
   * - source-hit term of index 51
     - ``+test=aging``
     - key hit once at index 51 never aged out
   * - retry flag carried on
     - ``+test=ecc``
     - UNCORRECTABLE for way 0 index 257, the next lookup misses, ``CNT_UNCORRECTABLE`` reads 5

The two control survivors are the same as before the copies. The ``cbt_way:mutants:all`` row leaves pending. The new checks add about 1,500 core cycles to ``+test=ecc`` and 100 to ``+test=aging``, so the ten runs simulate 204 us instead of 202 us. On a loaded machine they took 40.6 s for ``cbt_way`` (40.1 s before) and 33.6 s for ``cbt`` (33.4 s).

Bench run time
--------------

At c2b824a the ten runs simulated 239 us of core time and took 38.9 s. Most runs wait on APB, at about 72 core cycles an access, and the workload on the sequencer, at about 35 cycles a learn while it fills the table to 70%. We removed waiting and some repeated reads, and every rule checked before is still checked:

- The workload waited four aging intervals (16,400 cycles) for the sweeps to stop before it compared its counters with the notifications. It now reads them while learns and sweeps go on, and requires each to lie between the notifications seen before the read and those seen shortly after it.
- The checks of unmapped addresses and data registers, the ten APB resets in mid-access and the map lane writes run beside the workload's fill, when APB is otherwise idle. The APB resets now fall in mid-traffic.
- Table commands write only the data registers that change. In ``+test=ecc`` each error is planted right after its clean entry, one sweep both scrubs and reports, and the double errors are planted during the first interval. The lookups of the clean entries before planting are gone, and two scrubbed entries are read back instead of five, because the lookups after the sweep already show that no error is left.
- The entries that ``+test=aging`` has reported while the notification FIFO is full lie below index 110 and are written during the first interval, so they are reported about 700 cycles after the tick instead of one interval later. The time base uses eight entries instead of sixteen, two ages in each way.
- Fixed waits are shorter in ``+test=passthrough``, ``+test=resets``, ``+test=relocate``, ``+test=roam`` and ``+test=cpu``.

.. list-table::
   :header-rows: 1

   * - Run
     - c2b824a (us)
     - b7165ef (us)
   * - ``+test=workload``
     - 66
     - 52
   * - ``+test=ecc``
     - 48
     - 37
   * - ``+test=aging``
     - 45
     - 38
   * - ``+test=cpu``
     - 16
     - 14
   * - ``+test=snoop``
     - 15
     - 13
   * - ``+test=walks``
     - 9
     - 15
   * - ``+test=relocate``
     - 13
     - 12
   * - ``+test=resets``
     - 12
     - 9
   * - ``+test=roam``
     - 11
     - 11
   * - ``+test=passthrough``
     - 4
     - 1
   * - all runs
     - 239
     - 202

The wall time follows the load of the machine. The runs of b7165ef in the table at the top took 35.2 s and 33.9 s while the flow ran beside them, and a bench of 200 us, one check short of b7165ef, took 30.3 s on a quieter machine.

Top control survivors
---------------------

At e8f40a8 the top caught 27 of 30 over all modules but only 13 of 20 in control logic (65%, bar 70%), in a run of 1,513 s. Five of the seven control survivors sat in parts that the bench reached only in way 0 or not at all:

- copy B's write of macro 1 in ``u_way3`` held off by a copy A lookup of the same macro (``cbt_way.sv`` line 308)
- the expiry flag of stash slot 6 cleared in every cycle without a fill (``cbt_lrn_stash.sv`` line 136)
- the carry flag of the lower half of ``CNT_LOOKUP_SBE`` inverted (``cbt_regs.sv`` line 301)
- destination hits lost in one bank of 16 in ``u_way2`` and in one of ``u_way1`` (``cbt_way_flags.sv`` line 62)

The earlier record put the counter's carry flag past 65,520 counts. It shows at the first carry out of the low four bits, so a count of 16 is enough.

We added these checks:

- ``+test=ecc`` plants every single-copy error while lookups of keys without an entry read the same macro in the other copy and leave the written copy's macro free. The lookups of the cases run three times, 39 single errors and at least 24 double errors, so both lookup counters carry out of their low four bits.
- ``+test=aging`` learns four keys of each of 64 sets in ``tests/cases/blocks.hex``, which ``model/gen_cases.py`` writes. Like the colliding sets, the keys of a set share their index in every way, and all four indices of a set lie in one block of 16, so its keys take ways 0 to 3 in turn. Half the sets are looked up only as source and half only as destination, so every block of every way holds an entry that one side alone keeps alive.
- ``+test=aging`` looks up the way entries of its colliding set until all six residents have aged out, and then deletes them. Each resident must be reported AGED_OUT from the stash slot that the set model gives it (slots 1 to 6). Before, the way entries aged out first and their removal moved the residents into the ways.
- ``+test=workload`` and ``+test=aging`` end with a core reset. Every key held before it is looked up after it and must miss, over the full table and over a table with entries in every block of every way.

Each check was seen to fail with its mutant on before the whole run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failure
   * - copy B write held off
     - ``+test=ecc``
     - ``CNT_LOOKUP_SBE`` reads 36, expected 39
   * - carry flag of ``CNT_LOOKUP_SBE``
     - ``+test=ecc``
     - ``CNT_LOOKUP_SBE`` reads 131,111, expected 39
   * - expiry of slot 6
     - ``+test=aging``
     - resident of stash slot 6 never aged out
   * - destination hits in ``u_way2``
     - ``+test=aging``
     - AGED_OUT for a way 2 key 316 cycles after its last lookup
   * - destination hits in ``u_way1``
     - ``+test=aging``
     - AGED_OUT for a way 1 key 266 cycles after its last lookup

These control survivors are left:

- The valid bit of way 3 index 428 keeping its value on its own write and on a reset and taking the value of every other valid event of its bank of 16 (``cbt_way_flags.sv`` line 88). It shows only when that index is the first write of its bank, holds a looked-up key when a neighbour is removed, or holds a key at a core reset, and no run puts a key there. To catch it at any index of any way, every entry would have to be written and then cleared beside a neighbour, about 2,000 table writes at some 300 core cycles each over APB.
- The same tick and hit survivor in stash slot 1 as before (``cbt_lrn_stash.sv`` line 173).

The three survivors over all modules are those listed for the top above (``cbt_lrn_seq.sv`` line 363, ``cbt_way_command.sv`` line 285, ``cbt_lrn_seq.sv`` line 867).

.. list-table::
   :header-rows: 1

   * - Commit
     - All (85% needed)
     - Control (70% needed)
     - Core cycles of the ten runs
   * - e8f40a8
     - 27 of 30
     - 13 of 20
     - 246,307
   * - 232e397
     - 27 of 30
     - 18 of 20
     - 256,834

The runs simulate 4.3% more core cycles, most of them the 256 learns and the extra sweep of ``+test=aging`` (55,207 cycles instead of 46,145). Beside the physical flow the ten runs took 36.2 s at 562287e, against 31.2 s at e8f40a8 under a similar load, and 53 s in the final run at 232e397, while the machine was busier still. That run caught 27 of 30 and 18 of 20 in 1,744 s.

CPU INSERT age
--------------

A one-line fault in the sequencer inverts the condition that gives a CPU INSERT its age of 3 (``cbt_lrn_seq.sv`` line 687, ``if (!(cpu_op_q == CPU_INSERT))``), so an INSERT keeps the age field of the data registers and a DELETE gets age 3 instead. Every run of the bench at b80f42b passed with it. The bench's INSERT wrote the age field as 3, the age that an INSERT gives its entry, so the two could not be told apart, and no run read an inserted entry's age.

An INSERT does not use the age field (interface, section "Table commands") and starts its entry at age 3 (specification, section "Aging"). The bench's INSERT now writes the field as 0, and ``+test=cpu`` reads the entry back after three INSERTs: a new key, in all four of its candidate places (exactly one copy); the same key again, in the way that holds it, which the INSERT updates in place; and a stash resident, in its slot. Each must hold age 3 with the tag and access point given. The DELETE half of the fault is not seen at the top's ports: it changes only the age bits that travel with a DELETE on the update bus between the partitions, and a WAY reads ``up_data`` for WRITE and RAW_WRITE only (specification, section "Commands"); this was read in the sequencer and the specification, not run.

Runs of ``+test=cpu`` on a Verilator build of the bench made outside ``signoff`` from the sources that ``designs/cbt.json`` lists:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
     - Core cycles
   * - b80f42b
     - with the fault
     - passes
     - 16,476
   * - present
     - with the fault
     - fails with 3 mismatches: the new key's entry and the held key's entry in way 0 and the resident in stash slot 1 hold age 0
     - 18,997
   * - present
     - as committed
     - passes, and so do the other eleven runs
     - 18,997

The reads add 2,521 core cycles to ``+test=cpu``, 0.7% of the twelve runs' 359,948.

The mutant runs of a CI run of this bench (``.ci/run`` in a clean clone at 4 threads) caught 30 of 30 and 18 of 20 at ``cbt_way``, 26 of 30 and 18 of 20 at ``cbt_lrn`` and 27 of 30 and 18 of 20 at ``cbt``. At ``cbt_way`` a second control survivor stands beside ``readback_clear``: ``command_busy`` stuck at 0 in the sweep's flush condition (``cbt_way_command.sv`` line 632), a waiting command that no longer abandons the sweep's reads behind it; its proof reached its conflict limit, undecided. The bench of b80f42b misses it too: all twelve runs pass on the RTL with that change, on a Verilator build made outside ``signoff``. No test has been written for it yet.
