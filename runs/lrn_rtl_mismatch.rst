RTL check of the LRN: notification room registers
=================================================

The sign-off run of the first pass compared the LRN's final netlist with its RTL and left nine registers unproved. All of them sit in the sequencer's notification room logic (Aplite-CBT specification, section "Sequencer priority and notification room"):

.. code-block:: text

   fail registers: 9 of 5501 registers' next states differ from the RTL: u_seq.room_left[0], ...
   differs registers u_seq.room_left[0]
   ...
   differs registers u_seq.room_left[6]
   differs registers u_seq.room_two_q
   differs registers u_seq.push_history

The equivalence check between the synthesized and the final netlist passed, so the difference lies between the RTL and synthesis. The netlist was built from the current RTL (the hashes in ``synth.stamp`` equal those of the sign-off run), so a stale layout is not the cause.

Cause
-----

The sequencer keeps ``push_history``, the pushes of the last two cycles, and takes them off ``nt_room``. Its bit 0 is ``nt_push`` delayed by one cycle. The notification FIFO registers the same push as ``write_enable`` for its register file, with the same synchronous reset. Yosys merges the two flops. The synthesized netlist has no flop for ``u_seq.push_history[0]``, and every reader of that bit takes the FIFO's flop instead:

.. code-block:: text

   u_seq.room_left[0] reads   nt_push, nt_room[6:0], u_seq.push_history[1],
                              u_notify_fifo.u_rf.write_enable, rst_q_n, test_mode
   u_seq.push_history[1] reads u_notify_fifo.u_rf.write_enable, rst_q_n, test_mode
   u_notify_fifo.u_rf.write_enable reads nt_push, rst_q_n, test_mode

The nine points are exactly the registers that read ``push_history[0]``. The last one is named after the vector, not a bit, so the check appears to have taken ``push_history`` for a state register that synthesis may have recoded, and it did not tie bit 0 to the FIFO's flop. In its proof the two are free to differ, and then so are their readers. This is an artefact of the check, not a functional difference:

- The next-state logic of the nine flops in ``1_synth.v`` was evaluated from the Liberty functions for all 1,024 values of ``nt_room``, ``nt_push``, ``push_history[1]`` and the merged flop. It matches the RTL expressions in every case, and a copy of the expressions with one term left out gives 504 mismatches.
- The merged flops have the same data and the same reset, so they agree in every cycle after reset.
- The gate-level runs of the first pass passed on both netlists.
- The unchanged synthesized netlist is proved equal to the netlist of the fixed RTL below, register by register (the ``equiv`` check, 5,520 of 5,520 registers).

There is no X, width, reset, scan or memory model issue in this logic.

Fix
---

The RTL no longer holds the duplicate flop. The notification FIFO exports its write strobe as ``writing``, and the sequencer uses it (``nt_writing``) for the push of the last cycle and keeps one flop, ``push_older``, for the cycle before. The room arithmetic and every start condition are unchanged. The four-state reset case ``tests/cases/reset_x_no_reset_notify_fifo.sv`` carries the same port.

We made the RTL check read a synthesized netlist through a configuration copy in the build folder, whose ``[files]`` point at the netlist and at the database of the floorplan stage built from it. The same copy, pointed at the first pass's routed database, ran the check against the fixed RTL as well.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``rtl``, synthesized netlist of each RTL
     - 9 of 5,501 registers differ, the same nine as in the sign-off run
     - 5,501 of 5,501 registers proved, 6 of 6 items pass
   * - ``rtl``, fixed RTL against the unchanged synthesized netlist and the first pass's routed database
     - not applicable
     - 6 of 6 items pass on both
   * - ``equiv``, old synthesized netlist against the new one
     - not applicable
     - 5,520 of 5,520 registers proved
   * - ``bench``, ``cbt_lrn`` and ``cbt``
     - 13 of 13 items pass for ``cbt_lrn`` in the first pass
     - 13 of 13 and 14 of 14 items pass, learn interval 61 cycles, lookup latency 8 cycles
   * - ``mutants``, ``cbt_lrn``
     - 26 of 30 and 18 of 20 caught
     - 26 of 30 and 18 of 20 caught, the same survivors
   * - ``coverage``, ``cbt_lrn``
     - lines 97.0%, branches 95.6%
     - lines 97.0%, branches 95.6%
   * - ``scripts/reset_x.sh``
     - RESET X PASS
     - RESET X PASS, and the case without the FIFO's reset still fails
   * - Synthesized cells
     - 19,243 with 5,520 flops
     - 19,134 with 5,520 flops

Because the routed database already passes against the fixed RTL, ``cbt_lrn:rtl`` is taken out of ``signoff/pending``.

Not checked
-----------

- No whole sign-off run has been made with the fixed RTL, and the LRN has not been rebuilt from it.
- The gate-level runs, the ``cbt`` mutants and the ``lock`` check were not run on the fixed RTL (``design`` passes).
