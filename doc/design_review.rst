Aplite-CBT design review
========================

The plan was reviewed against the requirements before design work began. Each finding is a concrete case worked through the plan that fails, and each was fixed in the plan before the specification was written. Findings R12 to R16 came up later, while the update protocol was specified and modelled, and R17 and R18 when the WAY was sized and the sequencer built. They were reviewed the same way. R19 was found by the top-level testbench, and its fix changed the retry rule of R2. The fixes are part of the Aplite-CBT specification and the Aplite-CBT interface.

Bench runs are named by their ``+test=`` argument. ``make model`` in ``model/murphi`` runs both Murphi models and their fault runs, ``scripts/reset_x.sh`` is the four-state reset simulation, and ``scripts/check_floorplan.py`` checks the placed design against the floorplan and scan targets. Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - A learn must know whether its key is held and which candidates are free. Four serial reads and a write took about 65 cycles against the 64 allowed, and skipping the search let a roam write a second copy, after which lookups returned the old access point.
     - Broadcast PROBE to all four WAYs at once, compare with the stash, update an existing binding in place. At 512 entries a learn is estimated at about 41 cycles, 56 with its delete.
     - ``+test=workload`` (``FIGURE learn_interval_cycles`` at 70% occupancy), ``+test=roam``
   * - R2
     - high
     - Victims of failed walks stayed in the stash for good and were never aged, so the stash filled within milliseconds at 70% and events stopped. A resident copy of a roamed key kept winning the merge with the old access point.
     - Walks start only with two free slots and at most six residents. A resident is retried when a removal frees one of its candidates or after a retry that placed its entry (R19). Stash slots age, and learns compare and update the stash.
     - ``+test=walks``, ``+test=roam``, ``make model`` (``cbt_update`` and ``cbt_pipeline``)
   * - R3
     - high
     - A double error in one copy, met by a sweep step or a victim read, was "corrected" and written back with fresh check bits to both copies, so a wrong key or tag went out as a clean hit.
     - A double error reads the other copy. If both are bad the entry is never rewritten, its valid bit is cleared and UNCORRECTABLE is reported. Errors count only for valid entries.
     - ``+test=ecc`` (errors planted by RAW_WRITE in one and in both copies, met by lookups, sweeps and walks)
   * - R4
     - medium
     - Aging as sequencer steps took about half of the sequencer's time at one age-out per learn, leaving no margin on 64 cycles.
     - Aging runs in each WAY in free macro cycles, and no sweep write lands after a command to its index. An age-out is reported and the sequencer deletes it by key.
     - ``+test=workload`` with aging on, ``+test=aging`` (sweep write against a relocation write to the same index), ``make model`` (fault run without the rule)
   * - R5
     - medium
     - An APB reset in mid-access left the handshake out of step, so the next access returned the old data or hung.
     - After its reset the bridge waits for the synchronized acknowledge to be low and holds ``apb_pready`` low until then. The core captures address and data when it accepts. The bridge completes an access only while ``apb_psel`` is still high, so an access that the master dropped for the reset no longer leaves ``apb_pready`` high in the next setup phase.
     - ``+test=resets`` (APB reset with a core access in flight, then an access in the first cycle after)
   * - R6
     - medium
     - With a latched core copy of the configuration, a reset of one domain alone left the registers and the core disagreeing, or the core configuration unknown after power-up.
     - The registers live in the core domain behind the bridge. A core reset returns them to their defaults, and an APB reset touches only the bridge.
     - ``+test=resets`` (core reset alone in mid-traffic, register read-back, access in the first cycle after), ``scripts/reset_x.sh``
   * - R7
     - medium
     - Valid bits were cleared by a synchronous reset behind clock gates that opened only on a write, so a core reset in mid-traffic left old bindings valid.
     - Every clock gate's enable includes the synchronized reset of its domain.
     - ``+test=resets`` (lookup in the first cycle after a core reset must miss), ``scripts/reset_x.sh``
   * - R8
     - high
     - The ECO moved the pass-through stage 2 flops about 250 um from their fixed clock leaves, adding about 150 ps of clock latency and a clock slew far above 60 ps at port registers.
     - The stage 2 flops stay. Only the 576 output buffers move (about 6% of the top's other cells), and stage 2 is built from ``SDFHx4`` in the base.
     - not covered yet: the ECO stage and its sign-off configuration are still to be written, then ``+test=passthrough`` on the ECO netlist and ``make signoff``
   * - R9
     - high
     - The WAY's eight 16.72 x 84 um macros cannot stand in one row along its 120 um edge away from the spine.
     - The row runs west to east along the WAY's outer edge as R0 and MY pairs with pin channels between them. The WAY grows taller if the logic band overflows. At 512 entries the row holds four macros.
     - ``scripts/check_floorplan.py`` (macro orientation, north edge, keep-outs) in CI, global-route overflow in the placement run records
   * - R10
     - medium
     - An ``ICGx1`` driving 32 flops has about 120 ps output slew at TT against the 60 ps limit, and adds about 115 ps at SS to most of a WAY's registers.
     - Gate fan-out is limited to keep the slew under 60 ps (or a buffer follows the gate), and the tree balances gated and ungated registers.
     - ``signoff run`` clocks check at every level, and the clock gate sizing for 55 ps at SS in ``flow/cts.tcl``. Fourth pass: the WAY's clock slew was 67.8 ps at TT on 57 of 4,295 clock pins (393 of 4,034 in the first pass) and the LRN's 67 ps on 9; both open. Fifth pass: the top's clocks check passes
   * - R11
     - medium
     - Delaying the top's registers to match the partitions' latency at SS leaves them about 55 ps early at FF, so hub to WAY paths fail hold.
     - Hold buffers are planned on the hub and partition port paths at FF, and the partition port budgets leave room for them.
     - ``signoff run`` slack (hold at FF at every level) and ``scripts/flat_timing.sh --corner fast``. Fifth pass: the top's own run holds at FF but for 24 pass-through inputs (-17 ps); flat timing at FF reads no hold miss on the paths between the hub and the partitions (the crossing group's worst hold +1.8 ps); the worst hold is inside each WAY (-47.7 ps, copy A's macro enables), open
   * - R12
     - high
     - A WAY reports a key aged out, a learn then renews it (or a lookup hits it), and the AGE_DELETE that follows removes the renewed binding. Found by the message model.
     - The WAY and the stash delete on an age-out only if the key matches, the age is still 0 and the hit bit is clear. AGED_OUT is sent only when the delete was done.
     - ``+test=aging`` (renewal and hit between report and delete), ``make model`` (fault run of ``cbt_update``)
   * - R13
     - high
     - The notification FIFO fills while the CPU waits for a table command without draining it. A sequencer that stalls on the full FIFO never finishes the operation in hand or the CPU's command, and both wait for ever. Found by the message model as a deadlock.
     - A learn, retry or report starts only when the FIFO has room for all it will push (two words). CPU table commands push nothing, so they are always served. They are started by a register write and polled, so APB never waits on the sequencer.
     - ``+test=cpu`` (full FIFO, table commands served), ``make model`` (liveness check and fault run of ``cbt_update``)
   * - R14
     - high
     - With six residents held, a walk for a new key that failed dropped its last victim, which was an established binding.
     - With six residents held no walk starts. A new key without a free candidate is refused and reported as INSERT_FAILED, and the table is left untouched.
     - ``+test=walks`` (fill the residents, learn a colliding key, every held key must still hit)
   * - R15
     - medium
     - After an APB reset, the acknowledge of the access that was in flight completed the next access with the old data.
     - Core register accesses finish in one core cycle and table commands are polled, so no access stays in the core longer than the handshake. The bridge waits for the synchronized acknowledge to be low after its reset, and the core accepts only a request that it has seen rise from low.
     - ``+test=resets``
   * - R16
     - medium
     - Aging had no time base, so the sweep rate and the age-out time were undefined.
     - AGE_INTERVAL register (default 1,200,000,000 cycles, one second) and a sweep-start tick to the WAYs and the LRN. Each tick ages every entry once.
     - ``+test=aging`` (short interval, entries age out after four ticks without a hit)
   * - R17
     - medium
     - At 1,024 entries a WAY's sweep under full lookup load at 70% occupancy does not finish within the minimum ``AGE_INTERVAL`` of 4,096 cycles. Ticks then meet a running sweep with another already remembered and are dropped, so entries are not aged once per tick as R16 requires.
     - ``WAY_ENTRIES`` = 512, where the sweep takes about 3,100 cycles. The trial synthesis pointed to 512 as well.
     - ``+test=workload`` (aging at the minimum interval, 70% occupancy, full lookup load), ``+test=aging``
   * - R18
     - medium
     - A probe can find double errors in both copies of all four candidates, so one learn owes up to five notification words against the two it reserved. Stalling on the full FIFO brings back the deadlock of R13, and pushing anyway overflows the FIFO.
     - The reserve stays at two words. UNCORRECTABLE words beyond the room are counted in ``CNT_UNCORRECTABLE`` but not queued, and the operation completes. The room starts from the FIFO's free places at the operation's start, with words taken at the port just before the start and words pushed just before it each counted once, and counts the words that the port takes while the operation runs.
     - ``+test=ecc`` (one bad candidate in a probe), ``+test=notify_room`` (four bad candidates in one probe, started with room for two words, the port draining from 0 to 3 cycles after the frame is taken; then with 62 words held and two taken 2 to 13 cycles after the frame; then with 58 words held and another new key's frame taken 28 to 39 cycles before, so that its LEARNED word is pushed just before the learn starts)
   * - R19
     - high
     - R2's first retry rule walked the oldest resident whenever the event FIFO was empty, so the resident of a fully colliding set was walked back to back. The set's entries kept moving, so they missed or doubled sweep steps and their age-out reports went stale, and the resident, always held by a walk, was never aged. Keys aged out late, and the resident never did.
     - The sequencer keeps each resident's four candidate indices and retries it only when a DELETE, AGE_DELETE, INVALIDATE or double error frees one of them (one retry per resident held), or after a retry that placed its entry. A resident whose only way out is a longer walk through a freed place that is not its own candidate is not retried for it. It stays visible and ages out if unused.
     - ``+test=aging``, ``+test=walks`` (deletes drain the residents), ``make model`` (fault run of ``cbt_update`` without the retry owed on a removal)

The relocation visibility rule (a victim enters the stash before its place is overwritten and leaves only on the answer to the write of its new place) is covered by ``+test=relocate`` and by the fault runs of both Murphi models in ``make model``. The age of a moved victim that a lookup hits between its probe and its stash copy is covered by ``+test=victim_hit``; the Murphi models hold no hit bits.
