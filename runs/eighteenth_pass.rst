Eighteenth pass: causes of the seventeenth pass's regressions mended, every level laid out again
================================================================================================

This pass looks for the cause of each figure that the seventeenth pass left worse than the
layout before the notification-room mend, mends it in the flow scripts wherever the same cause
can occur, and lays out every level again from synthesis on the RTL of 3e1b782, on a machine whose
build folder held no earlier database. Figures come from the stage logs named below, from each
level's ``signoff run`` and from the scripts named with them.

Causes and mends
----------------

Clock wire on the signal layers (LRN hold)
    Every level gives clock nets M4 and up (``min_clock_routing_layer``), yet the seventeenth
    pass found 70% of the LRN's routed clock wire on M2 and M3. OpenROAD's global router
    (26Q2) applies the clock layer range only to a clock net for which
    ``GlobalRouter::isNonLeafClock`` holds, a net that feeds no register's clock pin; a leaf net,
    which drives registers or an SRAM's clock pin, routes on the signal layers. The tree stage
    put each SRAM's clock buffer at the macro's south edge, so the LRN's west map macro, whose
    clock pin stands at its north end, had an 85 um leaf net, routed on M3 (88.8 ps at FF). Its
    data inputs missed hold by up to 45.2 ps. ``flow/cts.tcl`` now places each SRAM's buffer just
    outside the pin edge, level with the clock pin, so that the long wire is the buffer's input, a
    net that feeds buffers only. On the LRN's tree stage the eight buffers stand 5.4 to 6.6 um from
    their pins. In the WAY, copy B's second macro's buffer stands 5.1 um from its pin; the
    legalizer moved copy A's two buffers 84 um south to the row below the macro row, since the
    pin channel holds no free row at the pin, and copy B's first 38 um east.

Small hold buffers on long wires (top setup)
    The top's ECO round sized every buffer or inverter that drives a net over 100 um before its
    hold repair, so the hold buffers that the repair then put on such nets, and the nets that it
    split, kept their size: two BUFx2 hold buffers drove 216.5 and 153.7 ps into the pass-through
    register ``u_passthrough.stage1_data[426]``. The sizing is now a procedure
    (``size_long_wires``, ``flow/procs.tcl``) that the ECO runs before and after its hold repair,
    repairing hold once more after the second sizing; the tree stage runs it after its hold
    repair too. Only the top sets ``long_wire_length``.

The channel's VSS rail (top IR drop)
    On a trial top floorplan built on the partitions' placed views, the M5 straps in each channel
    between two WAYs of one column ended above the channel's bottom rail: the core grid keeps out
    of each partition's grid halo (1.0 um, the rows' halo) and ends its M5 straps a spacing beyond
    it. That rail is VSS in both columns, and it was fed only from its ends, 167.4 um apart, at the
    die edge and in the spine; the seventeenth pass's worst VSS drop, at ``hold13996`` (86.59,
    135.00) um by ``scripts/ir_grid.sh`` and at ``hold16763`` (86.21, 135.0) um by ``signoff``'s ir,
    lies on it. A count of the strap vias on every rail of that floorplan found three VSS rails
    with a gap over 60 um (the two channel rails and one along the north edge of the partitions),
    and none with the grid halo at 0.2 um, which ``flow/pdn.tcl`` now takes from the top's
    ``pdn_macro_halo``. The partitions keep their grid (the LRN's and the WAY's floorplan
    databases are identical to those before the change).

Shift paths at the top (top hold at FF and worst slew)
    The top's functional constraints hold ``scan_en``, ``test_mode`` and the partitions' scan pins
    at 0, and the top runs only its first ECO round, which read them as they are. The
    seventeenth pass's worst hold at FF at the top was a scan link into ``u_hub.u_regs
    .read_value_q[19]``, and its worst slew the wire from ``u_way3``'s scan output to its port
    buffer (``scan_out_buffer_10/A``, 1.062 ns), both on paths that only the shift mode times.
    ``flow/eco.tcl`` now takes the case analysis off before its repair, as the second round does,
    and leaves the setup of the scan ports and partition scan pins, which the shift mode judges
    at 10 ns, out of the repair.

The LRN's final database
    The LRN's final database is now its second ECO round's (``FINAL_FROM_cbt_lrn`` in
    ``flow/stages.mk``), which repairs setup, slew and hold on the extracted routed database and
    routes the block afresh.

The LRN laid out again
----------------------

``make LEVEL=cbt_lrn THREADS=4 cts`` from synthesis (the netlist equals the seventeenth pass's:
19,281 cells; placement +2.8 ps, as then), then ``THREADS=8 final`` and ``THREADS=3 abstract``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold (ps)
     - Time
   * - clock tree (5,523 registers at 174.4 to 324.5 ps at SS, mean 247.8 ps; 4,231 hold buffers, against 4,654)
     - +2.1
     - +3.6
     - 717 s at 4 threads
   * - route stage, global routes (no overflow)
     - -44.3
     - -39.2
     - global route 14 s
   * - route stage, detailed route (6,744 and 1,672 violations in the first two rounds, then 0)
     -
     -
     - 1,981 s at 8 threads
   * - second ECO round, extracted route-stage database (two corners in one session)
     - -31.6
     - -36.8
     -
   * - second ECO round, repaired on the estimate (1,018 input port buffers made delay cells, 276 hold buffers, 2,564 cells new, resized or moved)
     - +0.6
     - +6.0
     - fresh global route 19 s, detailed route 3,039 s at 8 threads, 0 violations
   * - final stage (two corners in one session)
     - -27.3
     - -34.7
     - about 2 minutes, with the GDS

Read alone at each corner, as ``signoff`` reads it, the extracted route-stage database held hold
misses of -29.9 ps at SS, -36.0 at TT and -25.1 at FF, and setup -31.6 ps at SS. The west map
macro's data inputs, the seventeenth pass's worst hold endpoints, no longer miss: of the 1,008
misses at TT, 984 were input port registers of the hub's buses (475 of ``rb_data_q``, 176 of
``ao_key_q``, 106 of ``cpu_data_q`` and the rest of ``lk_*_key_q``, ``rb_index_q``, ``ao_index_q``,
``rb_check_q``), whose clock comes later than the registers' mean, to which the port budgets count.

The second ECO round as it stood, with 1,651 hold buffers, left its fresh global route congested
(475 s, the congestion report naming the east edge under the hub's pins) and its detailed router
at 35,832 violations after its first round and 28,425 after its second (about 43 minutes at 8
threads); it was stopped. A detailed route of that round's database that kept every unchanged wire
(``eco_route.tcl`` with ``ECO_ROUTE_MODE=kept``) stood at 55,614 after its first round and was
stopped too. With the port delay cells the round's fresh route converged, as the route stage's
does. Its router moved the clock wires that its repair had timed, so the final database misses
hold again at the extractor's first stage and ``map_lookup_vlan`` (below). A third round, which
keeps the unchanged wires (``make LEVEL=cbt_lrn THREADS=4 eco3``, 491 cells new, resized or
moved), was run on the second round's database outside the final stage's chain. Its first run
was stopped, about 45 minutes in, to free the cores for the sign-off run; a second run at 4 threads
took 4,146 s: its first router attempt stopped with DRT-1231 on ``ao_key_q[78]``'s scan-enable pin
after about 10 minutes, and the second, with that cell's nets freed, routed to 0 violations.
Extracted (``flow/extract.tcl``) and read alone at each corner, its database holds hold at +9.7 ps
at SS, +8.5 ps at TT and -2.5 ps at FF, but setup at -92.7 ps at SS on 11 endpoints, all
``u_extract.classified``: the round's hold repair put HB4xp67 delay cells, 127 to 159 ps each at
SS, on paths that had little setup slack, and their routed wires took the rest. It is not the
final database; a hold repair that keeps a setup margin, or the smaller delay cells only, is the
next step there.

The port register skew is worse than in the seventeenth pass: the ``nt_data`` output registers
behind ``u_notify_fifo``'s output clock gates come late already at the tree stage, where the group
buffer ``clkbuf_gate_27`` fed them 306.9 ps against the registers' mean of 231.1 ps at SS and the
tree stage's balancing found no tree net that brought them nearer (its BUFx8 takes 108.8 ps to the
gates). The seventeenth pass's tree log is not on this machine, so whether that group stood
otherwise then was not read.

Project scripts on the LRN's final database: ``scripts/measure.py utilization`` 54.5% (cells
4,045.5, taps 57.1 and macros 3,511.2 um2 over the 73.44 x 190.08 um core; window 52 to 56%),
passes; ``pins`` passes; ``slvt`` 3.8% (1,021 of 27,124 cells), passes; ``scripts/scan_shift.sh``
shifts both chains (2,761 and 2,762 flops), passes.

The WAY laid out again
----------------------

``make LEVEL=cbt_way THREADS=6 cts`` from synthesis (23,019 cells, as before; placement +2.9 ps,
as in the fourteenth pass), then ``THREADS=7 final``. The tree stage: 4,306 registers at 196.0 to
269.9 ps at SS (mean 220.0 ps), 2,035 hold buffers, -2.4 ps setup and +4.1 ps hold on estimates,
50.7% of the 18,811.7 um2 core, 234 s. Copy A's two SRAMs are clocked at 264.6 and 269.2 ps at
SS on the estimate, 44 to 48 ps after the registers' mean, since their buffers stand at the row's
south edge (above); copy B's at 220.2 and 229.7 ps. The route stage's global route took 410 s and
its repair on global routes 301 s, and read -140.2 ps setup and -11.8 ps hold (the fifteenth pass
read -250.0 ps setup there). Its detailed router counted 13,418, 6,066, 5,521, 1,679, 981, 670,
548, 407, 355, 292, 197, 159, 151, 147, 138, 127 and 107 violations in its first seventeen
rounds, then 736, 186, 165, 141, 111 and 109, with rounds of 8 to 16 minutes at 7 threads from the tenth on, and its 24th round had run for more than 40 minutes, the last of them on one thread;
it had not ended when this record was written, so the WAY has no new final database, views or
``signoff run`` in this pass.

The top
-------

The top is built on the partitions' final views, and the WAY's were not ready in this pass, so the
top was not laid out again; its figures stay those of the seventeenth pass. Two trials on other
views, each in a build folder of its own, tried the top's mends:

- the floorplan on the partitions' placed views (``ABSTRACT_SOURCE=3_place``), where the channel
  rails above were counted;
- the floorplan to tree stages at 2 threads on the WAY's tree-stage views (``ABSTRACT_SOURCE=4_cts``)
  and the LRN's final views of this pass. Its tree stage sized 2,349 long-wire drivers after the
  hold repair (515 hold buffers, then 91 more in the repair after the sizing) and read -31.2 ps
  setup and +5.3 ps hold on estimates, with the 3,301 registers on ``clk`` at 484.4 to 567.0 ps
  at SS; the seventeenth pass's tree stage, on the routed views, read -76.1 ps and +5.4 ps.
  ``scripts/ir_grid.sh`` on that placed trial (336 s, with the seventeenth pass's partition power
  from the run table): VDD 1.432% and VSS 1.149%, at two repair buffers in the spine's east strip
  near (367, 54) um, passing its 2%; the channels between the WAYs are no longer the worst VSS place.
  Its route stage's global route (435 s at 4 threads) read -256.8 ps setup (tns -5.35 ns) and
  -67.7 ps hold, the worst the pass-through output ``pt_out_data[8]``, whose output buffer drives
  the wire across the east WAY column to the east edge (342.6 ps), before the ECO round that sizes
  such drivers; the seventeenth pass's global routes read -348.5 ps. The trial was stopped before
  its detailed route. Its cells carry estimates and its WAY views come from a tree stage, so these
  figures do not stand for the top's layout.

Figures against the earlier layouts
-----------------------------------

The table holds every figure that the seventeenth pass left worse than the layout before the
notification-room mend. Only the LRN was laid out again in this pass; the top's and the flat
figures are the seventeenth pass's, and the mends that bear on them are named.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend's layout
     - Seventeenth pass
     - Eighteenth pass
   * - ``cbt_lrn`` hold at FF, TT, SS
     - -23.6, -3.1, -2.8 ps
     - -45.2, -32.5, -28.6 ps
     - -34.7, -23.5, -15.7 ps (249, 125 and 15 endpoints): better than the seventeenth pass, worse than before the mend
   * - ``cbt_lrn`` output setup at SS
     - passes
     - -7.6 ps (``nt_data[60]``)
     - -15.7 ps (``nt_data[47]``, 13 of 449; worse: the late ``nt_data`` registers, above)
   * - ``cbt_lrn`` setup at SS (a gain to keep)
     - -35.0 ps
     - -28.2 ps
     - -17.2 ps
   * - ``cbt_lrn`` routing, lvs, drc, electrical (gains to keep)
     - 1 router violation
     - pass
     - pass (0 router violations after the second ECO round)
   * - ``cbt_lrn`` port register skew and clock slew at SS and TT (gains to keep)
     - 50.7 ps; 109.0 ps
     - 45.0 ps; 62.7 ps
     - 76.7 ps (worse; the notification FIFO's output gate group, above); passes
   * - ``cbt`` setup, output setup, hold, port register skew, clock slew, worst slew
     - -80.8, -34.8 ps; -7.9, -10.8, -14.0 ps; 66.5 ps; passes; 0.759 ns
     - -234.8, -58.5 ps; -21.0, -25.8, -34.9 ps; 91.4 ps; 61.0 ps; 1.062 ns
     - not laid out; the long-wire sizing after each hold repair and the shift paths in the ECO round bear on setup, hold at FF and the worst slew
   * - ``cbt`` VSS drop, ``scripts/ir_grid.sh`` and ``signoff``'s ir
     - 2.60%; 10.43%
     - 3.235%; 16.09%
     - not laid out; the channel rail's cause is mended in the grid, and a placed trial read 1.149%
   * - flat setup in the top's own paths; flat hold at FF in the LRN, the top and between levels; at SS in the LRN and between levels; clock skew over all levels
     - -68.3 ps; -23.6, -29.5, -31.2 ps; -2.8, -24.0 ps; 180.2 ps
     - -212.5 ps; -45.1, -34.9, -46.2 ps; -28.4, -26.7 ps; 180.8 ps
     - not run: the WAY and the top have no layout of this pass

Sign-off runs and CI
--------------------

``signoff run signoff/cbt_lrn.toml -j 3 --record`` on the LRN's final database, beside the WAY's
route stage and a CI dry run: SIGNOFF OPEN, 24 checks passed, in about 82 minutes. Passed: lock, size, structure, design, equiv, lvs,
placement, crossings, routing, grid, electrical, corners, power, macros, coverage, rtl, bench,
exceptions, constrained, sdc, gatesim, drc and mutants (26 of 30 and 18 of 20, the six survivors of the fifteenth to seventeenth passes). Open, each on the pending list:

- slack: setup -17.2 ps at SS on 31 of 11,789 endpoints (0.216 ns in all), output setup -15.7 ps
  on ``nt_data[47]`` (13 of 449), hold -34.7 ps at FF on 249 endpoints, -23.5 ps at TT on 125 and
  -15.7 ps at SS on 15, in the functional and the shift mode alike;
- clocks: port register skew 76.7 ps at SS, 67.1 ps at TT and 61.7 ps at FF on 48 of 1,843 port
  registers (``nt_data[30]`` at 308.5 ps against the mean of 231.9 ps at SS); clock slew passes;
- ir: VDD 1.039% at ``u_notify_fifo.u_rf.u_macro``, as before.

Its bench runs took 112 s in all. A pre-check of the clocks, ir and electrical groups
(``--only``, its own output folder) gave the same figures before the whole run.

A CI dry run of ``.ci/run`` at efedc8c in a clean clone with an empty HOME at 4 threads passed 12
of 12 steps in 1,729 s, beside the LRN's ``signoff run`` and the WAY's route stage.
