Fourteenth pass: two sequencer faults mended, every level built again
======================================================================

This pass mends two faults of the LRN's sequencer, adds a bench run for each, and builds every
level again from synthesis on an empty build folder, since the RTL of both partitions changed
(``cbt_lrn`` and ``cbt_way_command``). The LRN's final database is now its second ECO round's
(``FINAL_FROM_cbt_lrn`` in ``flow/stages.mk``); the WAY's stays its route stage's and the top's
its ECO round's. Figures come from the bench runs named, from the stage logs of
``make LEVEL=cbt_way THREADS=8 final abstract``, ``make LEVEL=cbt_lrn THREADS=6 final abstract``
and ``make LEVEL=cbt THREADS=8 final``, from ``signoff run ... --record`` of each level and from
the project's scripts named below.

RTL changes and their reason
----------------------------

The RTL freeze of 232e397 is lifted for these two faults only. Each was shown by a bench run that
fails on the RTL before 6ca1dff and passes after it.

Notification room (``+test=notify_room``)
  The sequencer loaded its notification credit from the FIFO's room when an operation started
  and took only its own pushes off it. Words that the port took while the probe was in flight
  never raised it, so the extra UNCORRECTABLE words of a probe that met four double errors were
  limited by the room at the start. The FIFO now reports each transfer one cycle after it
  (``freed``, from the register that already returned the room), and the credit gains one place
  for each. ``nt_ready`` still drives only the output register. The run plants a double error in
  both copies of all four candidates of a new key, fills the FIFO to two free places with 62
  learns while the port takes nothing, and raises ``nt_ready`` 0 to 3 cycles after the new key's
  frame is taken. Before the change it saw 4, 4, 3 and 2 UNCORRECTABLE words (the bench raises
  ``nt_ready`` one edge later than the input it describes); now 4 every time, before the new
  key's LEARNED, and ``CNT_UNCORRECTABLE`` rises by 4.

Hits on a moving victim (``+test=victim_hit``)
  A lookup hit on a victim between its probe's read of the hit bit and its stash copy set the
  old entry's hit bit, which the WRITE over that place cleared, and the victim was written with
  the age its probe returned. A sweep of one lookup per cycle on the RTL before the change found
  a second window of the same cause: a hit on the stash copy after the victim's own WRITE had
  left the LRN and before lookups could see its new place was lost when the slot was freed.
  Lookups sampled 14 to 23 and 52 to 59 cycles after the learned key's frame left the victim with
  age 0 and its hit bit clear. Now each WAY keeps the index of its last PROBE or READ answer and
  whether a lookup hit it since, and the WRITE over that index returns it in ``rb_hit``; the
  sequencer carries it with the victim to its own WRITE (age 3) or to its stash slot when it
  stays as a resident. A hit on the stash copy after the victim's WRITE was issued is found when
  that WRITE is answered, and the same WRITE is sent again with age 3 before the slot is freed.
  The run looks a victim up once at 54 cycles in a fully colliding set, and at 18 and 56 cycles
  where the victim has a free candidate; all three failed before the change.

Bench and CI
------------

All twelve runs pass on the present RTL: 51.6 s in sequence beside two layout runs (workload
10.7 s, aging 11.5 s, ecc 7.3 s, notify_room 2.7 s, victim_hit 2.6 s). In CI the runs took 59 to
60 s in all, and ``signoff`` notes that over 40 s makes gate-level simulation and mutants slow.
A CI dry run of ``.ci/run`` in a clean clone with an empty HOME at a9512af passed 12 of 12 steps in
about 25 minutes at 4 threads beside both partitions' detailed routes.

Mutants, from that run's ``sources-*`` steps:

.. list-table::
   :header-rows: 1

   * - Level
     - All (85% needed)
     - Control (70% needed)
     - Survivors
   * - ``cbt_way``
     - 29 of 30
     - 19 of 20
     - a bit of ``u_lookup_dst``'s correction vector stuck at 0; ``readback_clear`` stuck at 1 as the clear of one read-back slice
   * - ``cbt_lrn``
     - 26 of 30
     - 18 of 20
     - a clock gate enable of the map's pending lanes inverted; the reset term of one notification write gate inverted; the sequencer's stash search compare stuck at 0; one payload bit of stash slot 0 stuck at 1; the extractor's room compare stuck at 1; a stash slot's expiry ignoring a lookup hit in the tick's cycle
   * - ``cbt``
     - 27 of 30
     - 18 of 20
     - one bit of a resident's candidate compare stuck at 1; the sweep's count of reads in stage 1 stuck at 0; the S_RESP_EVAL match stuck at 1 for ``cpu_rdata``; an inverted valid-bit select in ``u_way3``'s flag bank; a stash slot's expiry ignoring a lookup hit in the tick's cycle

No better test was written for these survivors in this pass.

LRN
---

Built from synthesis at 6 threads: 19,228 cells synthesized; floorplan to clock tree about 12
minutes (tree 472 s: 5,523 registers, 117.1 to 220.8 ps at FF); placement 51.2% and the tree
55.6% utilization of the 13,877 um2 core. Its route stage took 4,846 s (global route 134 s,
detailed route 4,704 s, 1 violation left), much of it beside the CI dry run and two bench builds.
Global routes read -48.2 ps setup, -24.9 ps hold (tns -1.95 ns).

The second ECO round repaired that estimate to +0.4 ps setup and +6.0 ps hold (2,031 cells new,
resized or moved) and routed the block afresh: 28,789 router violations after the first router
round and 17,130 after the second, 43 minutes in (the route stage had 13,444 and 4,102 at the
same points). It was stopped there, since the top needed the LRN's views within the session, and
the LRN's final database is now its route stage's (b429a66). Its final stage reads -35.0 ps setup,
-23.6 ps hold and tns -1.43 ns.

``signoff run signoff/cbt_lrn.toml -j 4 --record`` (2,694 s at 4 threads beside the WAY's detailed
route and the top): SIGNOFF FAIL with 22 checks passed, among them lvs, drc, gatesim, equiv, rtl,
bench, coverage and mutants; failed, and now listed in ``signoff/pending``:

- slack: setup -35.0 ps at SS, ``u_seq.state[1]`` to ``read_d[74]`` (77 of 11,789 endpoints,
  1.33 ns in all); hold -23.6 ps at FF on 315 endpoints (``frame_q[378]`` to the extractor's
  stage-1 slices), -2.8 ps at SS on 2 scan links
- clocks: port register skew 71.2 ps against 41.65 on the notification output registers
  (``nt_data[11]``); clock slew 88.2 ps at TT on 39 pins (``u_seq.slot_data[256]``)
- electrical: 13 pins over the slew limit at SS, worst 0.468 ns
- routing: 1 router violation, M3 spacing between VDD and ``clknet_leaf_67_clk``
- ir: VDD 1.039% against the block's 1% at the notification FIFO's register file; the M5 straps
  over the register files' centres come from the first router cleanup, which this database has
  not had (0.75% with them in the ninth pass)

The project's scripts on its final database: utilization 55.6% (cells 4,148.3, taps 57.1 and
macros 3,511.2 um2 over a 73.01 x 190.08 um core; window 52 to 56%), pins pass on all three edges,
and both scan chains shift (2,761 and 2,762 flops).

A second ``signoff run ... --only routing,ir`` after the pending rows were written says OPEN for
both.

WAY
---

Built from synthesis at 8 threads: 23,019 cells synthesized (21,103 logic); global placement
130 s; placement 49.6% utilization with +2.9 ps setup; the tree (170 s) put 4,306 registers at
205.6 to 280.5 ps at SS, +1.3 ps setup, 50.7% utilization. The route stage's global route took
391 s and its repair on the global routes 290 s, after which they read -188.6 ps setup, -37.4 ps
hold and tns -2.06 ns (-136.0 ps in the thirteenth pass on the earlier RTL).

The detailed route had not ended when this was written: router rounds 0 to 22 left 18,213,
6,626, 5,915, 1,865, 1,181, 979, 901, 670, 593, 490, 365, 274, 215, 160, 141, 118, 114, 1,088,
274, 200, 170, 170 and 146 violations, rounds 13 to 22 taking 6 to 35 minutes each, about four
hours and forty minutes in all beside the LRN, the CI dry run and the top. So the WAY has no final
database, views from its routed database or ``signoff run`` on the present RTL, and no flat timing
or all-level clock figures could be taken. The WAY rows of ``signoff/pending`` still give its
thirteenth-pass figures on the earlier RTL.

Top
---

The top needs the WAY's views before its floorplan. Since the WAY's detailed route ran past the
time the top needed, the top was built on the WAY's clock-tree views
(``make LEVEL=cbt_way ABSTRACT_SOURCE=4_cts abstract``, whose LEF abstract matched the routed one byte
for byte in the thirteenth pass) and the LRN's final views, with ``make LEVEL=cbt THREADS=8 final``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Time at 8 threads
   * - placement (63.7% of the 153,957 um2 core; 1,152 pass-through registers at their ports' height)
     - -14.6
     - -0.11
     - +27.5
     - global placement 312 s
   * - clock tree (3,301 registers on ``clk``, 483.6 to 578.0 ps at SS; 87 on ``apb_pclk``)
     - -26.0
     - -0.48
     - +5.6
     - 289 s
   * - route stage, global routes (3,609 cells moved beside their register)
     - -147.7
     - -7.49
     - -44.7
     - 3,366 s (global route 313 s, detailed route 3,048 s, 0 violations)
   * - ECO round, extracted routed database before repair
     - -208.4
     - -6.54
     - -26.8
     - 
   * - ECO round (2,298 long-wire drivers sized up, 5,585 cells new, resized or moved, 19,075 nets routed again)
     -
     -
     -
     - 2,871 s (detailed route 2,502 s, 0 violations)
   * - final stage
     - -80.8
     - -2.36
     - -8.0
     - about 2 minutes

The GDS step then stopped: it merges the partitions' GDS, and the WAY has none yet
(``build/cbt_way/6_final.gds``). The picture ``runs/cbt_final.png`` was drawn from the final DEF
by ``flow/picture.py`` by hand.

The project's scripts on the top's final database: ``scripts/measure.py channels`` passes between
the WAYs and at the die edges (8.66 to 10.80 um) and fails at the LRN's sides (52.04 um east,
52.09 um west, against 12); ``pins`` passes for the top's ports and every partition's pins;
``slvt`` gives the top 7.8% (1,551 of 19,973 cells) and the LRN 3.2% (922 of 29,109), and fails
overall because the WAY has no final database.

``signoff run signoff/cbt.toml -j 12 --record`` on the top's final database (2,478 s), with the
WAY's clock-tree views and the LRN's final views in place: SIGNOFF FAIL, 21 checks passed (among
them routing, grid, crossings, equiv, rtl, bench, gatesim, mutants, placement, macros, sdc,
constrained and exceptions). power, drc and lvs could not run, since the WAY has no GDS; they are
now listed in ``signoff/pending`` with that cause. Open:

- slack: setup -80.8 ps at SS, ``u_way1/lk_dst_hit`` into ``u_hub.merge_dst_ap[9]`` (71 of 9,361
  endpoints, 1.86 ns in all); output setup -34.8 ps on ``pt_out_data[10]`` (3 of 731); hold
  -14.0 ps at FF and -7.9 ps at SS on pass-through inputs (``pt_in_data[313]``)
- clocks: port register skew 66.5 ps against 41.65 at SS (``lk_rsp_valid`` at 582.3 ps, mean
  515.8 ps)
- electrical: 282 pins over the slew limit at SS, worst 0.759 ns at ``scan_out_buffer_11/A``
- ir and levels could not run (the WAY's GDS and own run are missing)

``scripts/ir_grid.sh`` on the top's final database, with each partition's current spread over
its pins (8 minutes 41 seconds): VDD 1.18% at an output buffer by the east edge, VSS 2.60% against
2% at ``clkbuf_partition_0`` (281.39, 74.52) um in the hub; it says FAIL.

Not run in this pass
--------------------

The WAY's final stage, views, GDS and ``signoff run``; the top's GDS, drc and lvs; the flat timing
and clock tree over all levels; the top's and the WAY's scan shift; the overall SLVT share; the
four-state reset run (``scripts/reset_x.sh``, which CI runs on the RTL); ``make signoff`` as one run.

Build stamps
------------

Both edits of ``flow/stages.mk`` in this pass change only ``FINAL_FROM_cbt_lrn``. The stamps of
the WAY's floorplan to route stages and of the LRN's floorplan to first ECO stages were rewritten
for the new file with their dates kept, since neither stage reads that variable. The WAY's
route stage was stopped at the end of the session, in its 26th router round.
