Eighth pass: clock nets on M4 and M5, a third ECO round and a router cleanup in the partitions
===============================================================================================

The LRN was routed again from its clock-tree database, and the WAY's fresh ECO route was run
again on the seventh pass's repaired database, both with the partitions' clock nets on M4 and
M5 (2672e54). The LRN then had a whole ``signoff run`` on its second ECO round's database, and
a third ECO round and a router cleanup were added to the flow (ff34ac4). The top got a new grid
pitch and bump offsets from its own IR check (24bf447).

Clock nets on M2
----------------

On the seventh pass's routed LRN, the snoop registers' gate buffer sat on the root net 100 um
from the root buffer, and that wire on M2 and M3 took most of its 139.9 ps at FF::

   48.2   14.5   24.1   38.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   20.1   28.5  139.9  178.6 ^ clkbuf_gate_2/Y (BUFx8_ASAP7_75t_L)
   10.6   26.1   30.7  209.3 ^ g_frame[2].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)

The tree is built and balanced for M5's resistance (``set_wire_rc -clock -layer M5``), so
``frame_q`` came 73 ps after the registers' mean, and the ECO round put 3,069 hold buffers on
2,081 endpoints. With ``min_clock_routing_layer M4`` in both partitions:

.. list-table::
   :header-rows: 1

   * - LRN
     - Seventh pass
     - Eighth pass
   * - global route
     - -37.5 ps setup, -65.8 ps hold
     - -22.3 ps, -20.3 ps
   * - route stage's detailed route
     - 0 violations after 8 rounds
     - 0 after 8 rounds (1,729 s at 6 threads)
   * - routed, extracted
     - -37.5 ps, -37.4 ps
     - -23.9 ps, -18.9 ps
   * - second ECO round
     - 3,069 hold buffers, fresh route stopped at 3,798 after 6 rounds
     - 1,526 hold buffers on 1,348 endpoints, fresh route 0 violations after 17 rounds (3,269 s)
   * - final stage
     - not reached
     - -3.4 ps setup, -5.4 ps hold; registers 178.6 to 274.8 ps at SS, mean 228.2 ps

LRN sign-off on the second round's database
-------------------------------------------

``signoff run signoff/cbt_lrn.toml -j 3 --record`` (flow at 24bf447): routing, lvs, clocks and
drc now pass, and their pending rows were taken out. Open: slack (setup -3.4 ps on 1 endpoint,
hold -5.4 ps at FF on 54, rb_data inputs), electrical (slew 0.353 ns against 0.32 on 2 pins)
and ir (VDD 1.04% at the notification register file, as before). The verdict is FAIL only
because the three rows were still listed.

Third ECO round and router cleanup
----------------------------------

The second round's fresh route moves the wires its repair timed, so the third round repairs
that database again and keeps every wire it does not change. LRN: 255 cells changed; its router
stopped once with DRT-1231 (``u_seq.current[48]``'s D pin) and then went from 3,183 to 2
violations in 30 rounds (6,475 s). The final stage read -0.5 ps setup and -2.8 ps hold. The
cleanup stage routes again the nets of the 6 cells on the 2 violating nets with every other
wire kept: 337 violations in its first round, 0 after 16 (2,379 s). Its final database has no
``signoff run`` yet.

WAY: the fresh route of the seventh pass's repaired database with clocks on M4 ended at 21
violations after 30 rounds (8,738 s: 15,467, 5,921, 4,654 ... 30, 26, 22, 21). Its extraction
read -323.1 ps setup, 322 slew misses and -8.4 ps hold, as the fresh route had laid the wide
select nets again. The third round (353 cells, estimate +0.7 ps and +6.0 ps) stopped once with
DRT-1231 on ``u_flags.bank[10].valid_group[3]``'s SE pin and was at 162 violations in its
nineteenth round of the second attempt when the session ended. The WAY's route stage and second
round ran with clock nets from M2 (seventh pass); a rebuild from the committed flow runs them
with M4.

Top: grid pitch and bumps
-------------------------

``scripts/ir_grid.sh`` on the seventh pass's trial placement of the top, with grids rebuilt on a
copy of it by pdngen:

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - Bumps
     - VDD
     - VSS
   * - 25 um
     - VDD x = 10.36 + 50k, VSS y = 50 + 50k (seventh pass)
     - 4.41%
     - 3.23%
   * - 25 um
     - VDD x = 35.36 + 50k, VSS x = 7.16 + 50k, y = 15 + 50k
     - 2.97%
     - 2.45%
   * - 12.5 um
     - seventh pass's
     - 2.36%
     - 1.44%
   * - 12.5 um
     - new
     - 1.47%
     - 1.27%

The top now has both. The finer grid costs M6 0.5% of its global-routing capacity (2,190,833
to 2,180,440). A trial of the top on the partitions' clock-tree views, with the new grid, to
global route: -236.3 ps setup and 264 overflows (201 on M6), and 140 of the 588 output nets over
100 um run more than 100 um on M2 or M4 in the die's north and south margins, to port buffers at
y = 12 to 52 um and 228 to 278 um. Raising the margins' M2 and M4 adjustment to 0.8 moved nets
to M6 but raised the overflow to 1,522 (-230.9 ps). That change was not kept.

Open
----

- LRN: a ``signoff run`` on the cleanup's database; IR drop 1.04% at the notification
  register file.
- WAY: the third round's route, the cleanup, final, views and ``signoff run``.
- Top: rebuild on the final views; horizontal capacity for the pass-through outputs.
