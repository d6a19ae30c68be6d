Fifth pass: second ECO round, the top to GDS and its sign-off run
=================================================================

The partitions' fourth-pass databases were taken up where that pass left them (final databases after one ECO round), and the top's ECO round on the partitions' routed views was run again to its end. The flow is at ff20b71 and later: the ECO has a second round (stage ``eco2``, ``flow/eco_incremental.tcl``), and procedures shared by the stages are in ``flow/procs.tcl``. Builds were ``make LEVEL=... THREADS=6``. Figures come from the stage logs and from the ``signoff run`` named in each section.

Second ECO round
----------------

The first ECO round repairs the routed database on its extraction, then routes every net again from a new global route. Its repair estimates did not hold: the WAY's repair reached +0.04 ps setup and +10 ps hold and the final database read -199.6 ps and -47.7 ps at FF; the LRN's reached +0.66 ps hold and read -165.7 ps and -28.8 ps. The second round repairs on the first round's extraction and keeps every guide but those of the nets it changed.

Three ways of routing the round were tried on both partitions:

.. list-table::
   :header-rows: 1

   * - Routing of the changed design
     - Detailed router, first round
     - Result
   * - Destroy the wires of the changed nets, of every net with a wire over a new or moved cell below M4, and of the nets in the first round's router violations (WAY 6,150 nets, LRN 3,933); keep the other nets' wires without guides, new guides for all from a whole global route
     - 365,000 violations (WAY), 450,000 (LRN)
     - stopped; the whole global route also took over 20 minutes where the route stage's took 4
   * - The same nets destroyed, the other nets keep their wires and their guides
     - 222,000 (WAY), 450,000 (LRN)
     - stopped
   * - The changed nets get new guides from the incremental global route, every other net keeps its guide, and every wire is destroyed
     - 18,839 (WAY), 8,816 (LRN), as in a route stage
     - kept (``flow/eco_incremental.tcl``); neither partition finished, see below

With its wires kept, a net that the detailed router was not asked to route still counted against the others, and the router did not converge; this is the same failure as the 1.4 million violations of an earlier trial in the first round. The round also puts a port buffer behind each scan port gate (the gates come after ``buffer_ports``, so the scan outputs had none: the electrical check's port buffer item) and sizes the clock gates again for 55 ps at SS on the extracted wires. The top keeps one round (``eco2_round 0``): its detailed route takes 47 minutes and 22 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Second round: routed, before repair
     - After repair (estimate)
     - Changed
   * - ``cbt_way``
     - -199.6 ps setup, -47.7 ps hold
     - +0.1 ps setup, +6.0 ps hold
     - 1,586 cells, 3 scan port buffers, 5 gate upsizing steps
   * - ``cbt_lrn``
     - -165.7 ps setup, -28.8 ps hold
     - +1.3 ps setup, +6.0 ps hold
     - 881 cells, 2 scan port buffers, 36 gate upsizing steps

Top ECO round
-------------

The top's ECO round ran on the fourth-pass route (0 router violations) with the partitions' fourth-pass final views. A first try was stopped at 13:49 by the machine's memory guard, with three detailed routers running; the second ran alone beside one partition router.

- Routed, before repair: -406.8 ps setup, -53.3 ps hold.
- Slew repair: 1,605 violations, 381 cells resized, 1,585 buffers in 1,329 nets. Setup repair: 362 endpoints, 7,205 cells resized (2,417 threshold swaps); it stopped at -270.7 ps on ``u_lrn/sn_header[239]``. Hold repair to 20 ps: 4,187 buffers. 431 drivers of nets over 200 um sized up. 8,830 cells new, resized or moved; 21,494 nets routed again.
- Detailed route: 2,792 s, 0 violations.
- Final database: -271.4 ps setup (TNS -20.0 ns), -2.4 ps hold; ``clk`` registers 475.9 to 555.1 ps at SS (mean 522.5), ``apb_pclk`` 194.6 to 196.7 ps.

The worst paths are the snoop header bits into ``u_lrn``: the input budget puts the data at 333 ps after the registers' mean arrival, the top's hold repair puts nine buffers on the bit (150 ps at SS), and the LRN's view asks for 239 ps of setup at the pin, since inside it the bit passes the LRN's own hold buffers to ``frame_q``, whose gated clock arrives up to 75 ps after the LRN's mean. The hold buffers at both levels come from that late clock; the fix belongs in the LRN's tree (the open port skew item), not in the budgets.

Neither partition finished its second round in this pass:

- WAY (6 threads): the detailed router went from 18,839 violations to 335 in 16 rounds (6,910, 6,104, 2,485, 1,724, 1,393, 1,189, 1,081, 872, 772, 612, 508, 462, 335), held at 298 to 312 for three more, and the 18th round ended at 2,899. Rounds took 7 to 10 minutes by then, and the run was stopped with 12 rounds left, since it could not have reached a sign-off run in the time that remained.
- LRN (6 threads): 8,816, 5,843, 5,377, 5,082 violations in its first rounds, much slower than its route stage (clean after 1,530 s); the memory guard stopped it in its sixth round, with the WAY's router and the top's sign-off run beside it (47 GB in all).

Both partitions therefore stay at their fourth-pass final databases, views and ``signoff run`` records. What the round needs is time to converge, or a router that keeps wires; its estimates (+0.1 and +1.3 ps setup, +6.0 ps hold) have not been tested against a routed result.

Top sign-off
------------

``signoff run signoff/cbt.toml -j 3 --record`` on the top's final database, with the partitions' fourth-pass GDS and views. It took 8,822 s and ended SIGNOFF FAIL with 16 checks passing; failed: gatesim, equiv, rtl, crossings, power, lvs, constrained, record; open: macros, ir, drc, slack, electrical, levels.

- Pass: size, structure, design, coverage, placement, bench, grid, parasitics, corners, clocks, sdc, exceptions, routing, mutants; equivalence, RTL match, gate-level simulation, LVS (traced to the cells' pins, as the kit has no LVS deck) and power pass in substance and failed only because their pending rows (from the third pass, when the top gated the partitions' scan inputs outside them and had no GDS) were still listed; the rows are removed.
- Crossings failed on the 14 partition scan outputs, which the partitions' views show as asynchronous since their scan port gates hold them at 0 in the functional mode. They are listed as static in ``signoff/cbt.toml``, and ``signoff run signoff/cbt.toml --only crossings,ir`` then passed crossings (9 of 9).
- Slack: setup -252 ps at SS from ``sn_header[239]`` into ``u_lrn`` (262 endpoints), -9 ps at TT; output setup -138 ps at SS on ``pt_out_data[194]`` (107 of 731 outputs); hold -7 ps at SS, -12 ps at TT, -17 ps at FF on 8 to 24 pass-through inputs into ``u_passthrough.stage1_data``.
- Electrical: slew up to 0.91 ns at SS on 557 pins, the inputs of the pass-through output buffers at the end of their 240 um wires, though their drivers were sized to BUFx16f; ``scan_out[14]`` and ``scan_out[15]`` have no port buffer (the top's own scan port gates; the second round, which the top skips, adds them).
- Constrained: the 14 scan outputs that leave a partition are unconstrained in both modes, since the partitions' views, written from the functional constraints with ``scan_en`` at 0, carry no arc to their ``scan_out`` pins.
- Macros: the partitions' LEFs differ from the masters in the top's database on the threshold-implant obstructions only; the top was floorplanned on the tree-stage abstracts.
- IR: VSS 21.3% at ``u_lrn``; VDD was not solved, because the bump list had a column of feed points at x = 560.36 um, beyond the east end of the straps. ``scripts/bumps.py`` now stops the columns at the straps' end (28 points fewer). ``signoff run signoff/cbt.toml --only crossings,ir`` then solved VDD: 22.4% (141 mV) at ``u_lrn``, the same point as VSS, where the LRN's whole current enters its M5 pin straps.
- DRC (the deck ran on 331 of the die's 1,653 windows): 545 M6.W.2 (M6 wider than 640 nm) and 51 V7.M7.EN.1 (V7 enclosure by M7) at the crossings of the top's M5 and M8 straps, 5.4 um apart along an M8 strap, where ``flow/pdn.tcl`` joins M5 to M8 with one stacked via; 2 M4.S.1 inside a WAY at its ``copy_b[1]`` pin edge, the WAY's own router violations. The grid's stack needs M6 and M7 of its own or smaller via arrays, which means the top's floorplan again.
- Record: failed only on its stale pending row; 15 figures were written to ``runs/signoff.csv``.
- Levels: both partitions' own runs say FAIL.

Project's own scripts on the top
--------------------------------

On the top's final database and the fourth-pass final databases and netlists of the partitions:

- ``scripts/flat_timing.sh --corner slow``: setup -256.3 ps (``sn_header[239]`` to ``u_lrn/frame_q[255]``), 1,504 paths, TNS -68.0 ns; inside each WAY -199.5 ps and inside the LRN -101.9 ps; hold at SS -42.2 ps on the pass-through inputs (the top's own run reads -7.0 ps there; the difference has not been traced). 122 s.
- ``scripts/flat_timing.sh --corner fast``: setup -48.7 ps on ``pt_out_data[194]``; hold -47.7 ps inside each WAY (``u_command.port_ce_a[1]`` to copy A's macro enable, the WAY's own figure), -28.8 ps inside the LRN, -28.5 ps at the top; the paths between the top and the partitions hold (+1.8 ps). 145 s.
- ``scripts/flat_timing.sh --clock``: ``clk`` 26,001 registers of all levels, insertion 421.1 to 647.9 ps (mean 486.9), skew 226.8 ps against 100 (the latest ``u_way0/u_flags.bank[24].hit_group[14]``, the earliest ``u_lrn/u_seq.candidate[5][12]``); ``apb_pclk`` 87 registers, 194.6 to 196.7 ps. FAIL.
- ``scripts/scan_shift.sh --level cbt`` with the three final netlists: all 16 chains shift (12 through the WAYs, 2 through the LRN, 3,301 and 87 flops of the top's own). PASS.
- ``scripts/measure.py slvt``: top 16.6%, WAY 4.7%, LRN 3.5%, all levels 6.3% (10,164 of 161,353 cells). PASS.
- ``scripts/measure.py channels``: 8.7 to 10.8 um between the WAYs and at the die edges. PASS, but it takes the spine beside the LRN (about 75 um each side) as placement area, not as a channel.
- ``scripts/measure.py pins --level cbt``: every port group and every partition pin on its edge. PASS.
