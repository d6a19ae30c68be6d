Gate-level simulation of the WAY
================================

The sign-off gate-level check runs the top-level bench with the four WAYs as netlists (``build/cbt_way/1_synth.v`` and the final netlist) and the rest of the chip as RTL. Every register in the model starts from a random value (three seeds) or from all ones, and the RTL registers get the same treatment as the netlist. All 80 runs failed in the first three cycles of the run:

.. code-block:: text

   cycle 1 MISMATCH notification 2f8bb79c7572126f has bits 45:44 set
   cycle 1 MISMATCH MOVED for key 79c7572126f with no roam offered
   cycle 2 MISMATCH notification d1baa6a5ab75fcf1 has bits 45:44 set
   cycle 2 MISMATCH notification d1baa6a5ab75fcf1 has unknown type 13
   BENCH FAIL cpu: 4 mismatches

The roam run from seed 1 also reports ``CNT_MOVED reads 10, expected 11`` near its end. That is the same fault, because the bench counted the bogus MOVED word from cycle 1 in its expected total.

Cause
-----

The netlists are not involved. The bench is at fault. We built the RTL bench with the same Verilator options and the same register initialisation, and it fails the same way:

.. code-block:: text

   +verilator+rand+reset+2 +verilator+seed+1
   cycle 1 MISMATCH MOVED for key 4081474ab30 with no roam offered
   cycle 2 MISMATCH notification d1baa6a5ab75fcf1 has bits 45:44 set
   cycle 2 MISMATCH notification d1baa6a5ab75fcf1 has unknown type 13

   +verilator+rand+reset+1
   cycle 1 MISMATCH notification ffffffffffffffff has bits 45:44 set
   cycle 1 MISMATCH notification ffffffffffffffff has unknown type 15

The word from cycle 2 is identical to the one in the gate-level run. Seeds 2 and 3 happen to pass on the RTL, because there the draw leaves ``nt_valid`` low in the first cycles. The netlists have more registers, so the same seeds draw other values.

The reset is synchronous everywhere. ``rst_n`` passes the two flops of ``cbt_reset_sync`` in the top and the partition's ``rst_q_n`` before ``nt_valid``, ``read_pending`` and ``buffered`` in ``cbt_lrn_notify_fifo`` are cleared. Until the fourth ``clk`` edge these registers and the unreset notification data hold whatever they powered up with. The interface document allows this (Aplite-CBT interface, section "Behaviour in reset"). There, a core reset reaches the outputs on the fourth ``clk`` edge after ``rst_n`` falls and the block goes on as before until then, so at power-up the outputs are undefined for four cycles.

``start_up`` in ``tb/cbt_tb.sv`` holds ``rst_n`` low from time zero, but ``in_core_reset`` stays clear. The negative-edge monitor therefore accepts ``nt_valid`` with ``nt_ready`` high from cycle 1 and judges the random word as a notification. With every register at zero, as in the RTL bench check, ``nt_valid`` is low from the start and the hole is never seen.

We did not find a reset-less register on a WAY output, a dropped reset in synthesis or a scan port effect. All runs pass once the bench stops judging the start-up window, on the RTL as well as on both netlists.

Fix
---

The fix belongs in the bench, and the RTL needs no change. The start-up reset is treated like a core reset:

- ``in_core_reset`` starts set (``bit in_core_reset = 1'b1``), and ``core_reset_cycle`` keeps its initial 0
- ``start_up`` clears it on the line that raises ``rst_n``

The monitors then take no notification and no snoop transfer until the reset is released. From the fifth cycle on, the existing reset monitor also checks that ``nt_valid``, ``sn_ready`` and every ``lk_rsp_*`` are low during the start-up reset, which the bench did not check before. A scratch copy of the bench with these two lines changed was run through the gate-level check's own build command, with the bench file swapped.

.. list-table::
   :header-rows: 1

   * - Model
     - Initialisation
     - Bench as committed
     - Bench with the fix
   * - RTL
     - zero
     - 10 of 10 pass
     - 10 of 10 pass
   * - RTL
     - seed 1, ones
     - 0 of 20 pass
     - 20 of 20 pass
   * - RTL
     - seeds 2 and 3
     - 20 of 20 pass
     - 20 of 20 pass
   * - WAY synthesized netlist
     - seeds 1 to 3, ones
     - 0 of 40 pass
     - 40 of 40 pass
   * - WAY final netlist
     - seeds 1 to 3, ones
     - 0 of 40 pass
     - 40 of 40 pass

Not checked
-----------

- The fix is not committed. ``cbt_way:gatesim`` stays in ``signoff/pending`` until the bench carries it and a full sign-off run passes.
- The new start-up check of the reset monitor has not yet been shown to fail on a design that drives ``nt_valid`` high during reset.
- The fixed runs were built without the sign-off's probe file, so they print no activity and reset figures.
- The LRN and top gate-level runs have no final netlist yet. They run the same bench, so they will need the same fix.
