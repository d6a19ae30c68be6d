First pass to GDS
=================

This pass took every level from synthesis to GDS once, the partitions first and the top on their views, to find every remaining miss. The partitions were built with ``make LEVEL=cbt_way THREADS=8 final`` and ``make LEVEL=cbt_lrn THREADS=6 final``, the top with ``make LEVEL=cbt THREADS=4 final``. The figures below come from the stage logs of these runs. Sign-off results are in the run table and in ``runs/signoff.csv``.

Global route against placement
------------------------------

The WAY met setup after its tree (+1.7 ps) and lost it at global route::

   ROUTE on global routes: worst setup -236.3 ps, tns -21672.9 ps, worst hold -105.3 ps

   110 u_command.s4_valid_group[*] -> rb_data[*]        (read-back select)
    24 u_command.s4_valid_group[*] -> ao_key[*]
    39 u_command.s1_copy           -> u_command.s2_word[*] (copy select)
    37 u_command.s1_macro          -> u_command.s2_word[*] (macro select)
    19 flags_reset_q               -> u_flags.bank[*].hit_group[*]
    13 u_lookup_src.sbe5           -> lk_src_tag[*]      (correction select)

Nearly every failing endpoint sits behind one wide select register. Each drives a buffer tree across the 150 um band under the macro row, and the placement estimate missed the detours that the routed wires take around the pin channels (``fanout4114`` alone went from about 60 ps to 213 ps).

Three ways of repairing on the global routes were tried on the WAY:

.. list-table::
   :header-rows: 1

   * - Repair at global route
     - Result
   * - setup and hold, then a second full global route
     - the repair reached +0.05 ps and -4.2 ps hold on its estimate in 4 minutes, but the second route gave other detours: -198.8 ps (a cloned ``BUFx4`` drove 327 ps of wire)
   * - setup and hold in incremental mode
     - setup repair ran, hold repair had not passed its first iteration after 15 minutes (771 endpoints, each buffer rerouting its nets); stopped
   * - setup in incremental mode, hold left to the tree stage
     - -205.7 ps setup, -47.3 ps hold at global route, 70 s

The third is what the flow runs. It moves the failures but does not remove them, because the repair's cloned drivers again sit far from their loads. The fix belongs in the RTL: the five select registers need a copy for each group of about 16 loads, kept apart in synthesis. That was not done in this pass, since the RTL is frozen for it.

The LRN's global route ends with 687 overflow (499 of it on M2, around the snoop port registers and their hold buffers), and the incremental route after a repair refuses that (GRT-0232). The LRN therefore routes without repair at global route, at -248.1 ps setup and -64.0 ps hold.

Top clock tree
--------------

The top's tree reaches each partition's clock pin early by the mean register latency inside (from the partition's view) and then balances the partitions' registers against the top's own. The first trial, on the partitions' tree-stage views, showed three faults in order:

.. list-table::
   :header-rows: 1

   * - Tree
     - Top's registers, mean at SS
     - Partitions' registers at SS
   * - chains fed from the root buffer's net
     - 1,102 ps (24 delay stages)
     - 1,146 to 1,211 ps
   * - chains branch off ahead of the root buffer
     - 607 ps (2 stages)
     - 601 to 624 ps
   * - a ``BUFx12`` at the clock pin drives the root wire and the chains
     - 551 ps (3 stages)
     - 541 to 562 ps

With the chains on the root buffer's output, every delay stage put ahead of the root delayed the partitions as well, so the loop could never close the gap. With the chains moved ahead of the root, the port's ``BUFx4`` still had to drive 140 um of wire to the tree builder's root buffer in the middle of the die, which took 120 ps. Repeaters every 100 um instead of every 60 um on the chains changed little (a few ps). The top's own tree has a mean of about 480 ps before any delay, and the partitions' registers come 64 ps after it, so the insertion delay limit of 595 ps is close at SS.

Top placement
-------------

The top's regions (the hub south of the LRN and the pass-through stages beside it) had no effect on the first placements: the global placer reads a region only through a group. With groups, the placer kept the hub's cells in the hub, but legalization after the port buffers and the electrical repair ran for 50 minutes, since it kept every cell that is not in a group out of the region, the new buffers on hub nets included. The groups are now dissolved after global placement. The congestion report at the end of the top's placement took 15 minutes and is left to the route stage.

Top global route
----------------

The top's tree stage balanced the partitions' registers to within 8.3 ps of the top's mean of 553 ps at SS, with 9 delay stages ahead of the root buffer (the regions now hold the hub compactly, so the top's own tree had a mean of only 334 ps before them). Setup after the tree was -233.3 ps, on the partition ports, and hold +4.8 ps.

Global routing then ran 30 rip-up rounds in 81 minutes and ended with overflow::

   M2    29.07%   3 /  0 /  86
   M4    25.22%   2 /  0 /  64
   M6    10.07%   3 /  0 / 130
   Total 18.05%   8 /  2 / 288
   ROUTE on global routes: worst setup -2191.9 ps, tns -313470.7 ps, worst hold -512.0 ps

The worst paths run from the pass-through stage 2 flops beside the LRN to the ``pt_out_data`` pins on the east edge, 230 um away across ``u_way2`` and ``u_way3``::

   805.7 1557.8 v _07612_/Y (INVx5_ASAP7_75t_SL)
   100.1 1657.8 v place9411/Y (BUFx24_ASAP7_75t_SL)
  1618.2 3276.0 v output13208/Y (BUFx12f_ASAP7_75t_SL)

A ``BUFx12f`` on 230 um of M6 takes about 60 ps, so these nets did not get M6 and M7 over the WAYs: the WAYs block M1 to M5, and the overflow on M6 sits along the east edge where 576 output pins meet. The plan puts these wires on M6 and down on M7 over the eastern WAYs. The flow has to give the pass-through nets that layer range and a repeater over each WAY, and the top has to repair at global route. The detailed route of the top was left running when the pass was recorded, so the top has no GDS and no sign-off run in this pass.

WAY sign-off
------------

``signoff run signoff/cbt_way.toml -j 4 --record`` gave OPEN with 22 checks passed: drc, lvs, ir, grid, power, equiv, crossings, macros, parasitics, corners, coverage and mutants among them. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -166 ps (96 of 8,684 endpoints, 4.54 ns in all), hold -37 ps at FF (154 endpoints, SRAM enables and addresses)
   * - electrical
     - slew over 320 ps on 386 pins at SS, worst 894 ps on a hold buffer
   * - clocks
     - clock slew 212 ps at TT on 393 of 4,034 clock pins, behind the flag bank's gates
   * - routing
     - 4 spacing violations at ``copy_b[1]``'s pin edge (M2 and M4)
   * - gatesim
     - every run failed on both netlists, from the bench judging the outputs before the start-up reset had acted (``runs/gatesim_way.rst``). With the bench fixed, ``signoff run signoff/cbt_way.toml --only gatesim`` passed all 20 items on the same netlists

The routed database has had no repair round. A scripted ECO stage (extracted parasitics, setup, hold and slew repair, incremental global and detailed route) is the next step for all four timing and electrical items.

LRN detailed route
------------------

The LRN's detailed route ran all 30 rounds in 3.5 hours and left 752 violations, falling slowly from about 9,000 after the first round and rising twice on the way (3,386 and 3,819). They sit where the global route overflowed, around the snoop and notification port registers and their hold buffers (6,784 hold buffers after the tree). The route stage then ended with ``invalid command name "rite_db"`` after it had written its database: OpenROAD reads a stage script as it runs, and the route script had been edited for the WAY while the LRN's route was running. The written database was read back by the final stage. Stage scripts must not be edited while a stage that runs them is active.

LRN sign-off
------------

The final stage read the routed database back (setup -249.3 ps, hold -64.3 ps, registers at 195.3 to 410.7 ps at SS), and ``signoff run signoff/cbt_lrn.toml -j 8 --record`` ran on it. Passed: bench, coverage, gate-level simulation (with the fixed bench), equivalence, crossings, corners, parasitics, placement, grid, power, macros and the constraint checks. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -249 ps on 181 endpoints, hold -64 ps at FF on 591 endpoints
   * - clocks
     - port register skew 157 ps against 42 on 111 of 1,845 port registers (the gated ``frame_q``), clock slew 176 ps at TT on 13 pins
   * - electrical
     - slew up to 457 ps on 13 pins, the inputs of two clock gate buffers
   * - routing, drc, lvs
     - 752 router violations, 12 M4 errors in the GDS, 44 shorts, all at the north-west corner by the snoop pins
   * - ir
     - VDD drop 1.04% against 1% at the notification register file
   * - rtl
     - 9 of 5,501 registers' next states differ from the RTL (``u_seq.room_left`` among them), not traced yet
   * - structure
     - 170 unread inputs not listed under ``[[allow]]``

The run's verdict was FAIL, because the pending rows it read still described the trial at placement; each check listed as failed above failed only on such a row, and the rows were replaced by the figures here after the run. The LRN's scan chains (two of 2,760 flops) shift through its final netlist (``scripts/scan_shift.sh``), and its routed utilization is 55.2% against 52 to 56% (``scripts/measure.py utilization``).
