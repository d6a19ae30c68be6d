Integration notes
=================

Aplite-CBT is delivered as one top, ``cbt``, with two hardened partitions:
``cbt_way``, placed four times as ``u_way0`` to ``u_way3``, and ``cbt_lrn``,
placed once as ``u_lrn``. Each level is synthesized, placed and routed on its
own, and the top reads the partitions as macros. These notes give what chip
integration receives, how the constraints are arranged, and how the partitions'
port budgets follow from the top's paths.

Hand-off views
--------------

Every view is built under ``build/LEVEL/`` by the root ``Makefile``. Nothing
under ``build/`` is committed.

============== ==================================== ============================================
View           File                                 Written by
============== ==================================== ============================================
Netlist        ``1_synth.v``                        ``make LEVEL=LEVEL synth``
Placed design  ``3_place.odb``                      ``make LEVEL=LEVEL place``
Routed design  ``6_final.odb``                      ``make LEVEL=LEVEL final``
GDS            ``6_final.gds``                      ``make LEVEL=LEVEL final``
LEF abstract   ``LEVEL.lef``                        partition levels, from the routed design
Liberty        ``LEVEL_SS.lib``, ``_TT``, ``_FF``   partition levels, one corner per session
SPEF           written by sign-off for each corner  ``signoff run signoff/LEVEL.toml``
SDC            ``constraints/LEVEL_MODE.sdc``       committed
============== ==================================== ============================================

A stage is redone only when the content of its inputs changes.
``scripts/stamp.py`` keeps a stamp file beside each stage's output with the
SHA-256 of every input and the settings that matter, and rewrites it only when
one of them differs, so a fresh checkout or a touched file does not force a
rebuild. ``THREADS`` (default 4) is passed to every tool.

The partition Liberty views are written from an SDC without
``set_driving_cell``, in one OpenROAD session per corner. With several corners
loaded, every view gets the slow clock-to-output, which hides hold misses at the
top.

Synthesis
---------

``flow/synth.tcl`` runs Yosys with the slang front end on the files listed in
``designs/LEVEL.json``. The top keeps ``u_way0`` to ``u_way3`` and ``u_lrn`` as
black boxes with the ports of their RTL. The settings are:

- Liberty at SS (0.63 V, 100 C). Flops and the tie and buffer cells are LVT.
  ABC maps the logic to LVT, RVT and SLVT with a delay target of 833 ps.
- ``DONT_USE`` holds the platform's own bars (fractional drives, scan flops,
  clock gates), every flop without a scan twin (``DFFHQx4``, the negative-edge
  and the asynchronous flops) and the latches. The flow swaps each
  ``DFFHQN`` for an ``SDFH`` later.
- The SRAM macros are black-box cells from their Liberty. The clock gate cells
  inside ``cbt_clock_gate`` are kept as instantiated.
- Registers are split to single bits and take the name of the net that they
  drive. The front end flattens the hierarchy and names each net after its
  highest alias, so a register that drives a port is named after the net one
  level up (``u_hub.req`` for the bridge's request, for example).

The trial synthesis at ``WAY_ENTRIES`` = 512 gave these counts (the run
record "Trial synthesis and the choice of entries per way"). Logic cells are all
cells but buffers and ties.

========= ======== ============ ======= ============ ====== ========
Level     Cells    Logic cells  Flops   Clock gates  SLVT   Macros
========= ======== ============ ======= ============ ====== ========
cbt_way   22,153   20,060       3,718   64           13.5%  4
cbt_lrn   18,904   17,268       5,107   243          7.7%   5
cbt       8,870    8,361        3,185   77           3.5%   5 blocks
========= ======== ============ ======= ============ ====== ========

After later timing changes (macro inputs driven from registers beside the
macros, flag reads split over two cycles) the WAY synthesizes to about 23,600
cells with 4,076 flops, against the planned 20,000. About 10,000 WAY cells
grow with each 512 entries, in the valid and hit flops and the read
multiplexers over them (32,226 cells at 1,024 entries). SLVT stays under the specification's 25% at every level.
``build/LEVEL/synth_cells.txt`` gives these figures after every run.

Constraints by mode
-------------------

Each level has one SDC per mode, ``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``, arranged by clock and then by interface. Times
are in ps and loads in fF.

===== ================================= ================================ ======================
Mode  ``clk``                           ``apb_pclk`` (top only)           Case analysis
===== ================================= ================================ ======================
func  833 ps, setup 25 ps, hold 8 ps    10 ns, setup 300 ps, hold 8 ps    ``scan_en`` = 0, ``test_mode`` = 0
shift 10 ns, setup 25 ps, hold 8 ps     10 ns, setup 300 ps, hold 8 ps    ``scan_en`` = 1, ``test_mode`` = 1
===== ================================= ================================ ======================

Every level derates cells and nets by 5% early and late. The
``fakeram_256x128`` and ``fakeregfile_64x64`` macros have only a typical view,
so their cell arcs are derated by 10%. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Port delays count from the mean clock arrival at the level's own registers
(``at_mean_arrival`` from the sign-off scripts). The top's budgets in
functional mode are:

=============================================== ========== ==============
Ports                                           Clock      Input, output
=============================================== ========== ==============
``lk_req_*``, ``lk_rsp_*``                      clk        333 ps
``pt_in_*``, ``pt_out_*``                       clk        375 ps
``sn_*``, ``nt_*``                              clk        333 ps
``apb_*``                                       apb_pclk   5 ns
``scan_en``, ``test_mode``, ``scan_in[14:0]``,  clk        417 ps
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``               apb_pclk   5 ns
=============================================== ========== ==============

In functional mode ``scan_en`` is held low, and every level gates the scan ports of its own chains with it, so their budgets bind only in shift mode. A partition's gates sit inside it, so its timing view has no functional-mode arcs on its scan ports, and its scan inputs stay equal to the top's scan ports. The partitions' chain ends lie up to 250 um from the scan pins on the north edge, which no buffering brings within 417 ps.

In shift mode every port gets half the period of its clock, 5 ns. The minimum
delays are 0 throughout, so each level keeps its own hold margin at its ports.

The top has these exceptions, the same in both modes:

- ``clk`` and ``apb_pclk`` are asynchronous. Paths between them are bounded by
  ``set_max_delay 833 -ignore_clock_latency`` and have no hold check. Every
  crossing ends in a two-flop synchronizer or carries data that the four-phase
  handshake holds stable, so the bound only keeps the wires short.
- ``rst_n`` and ``apb_presetn`` are asynchronous and enter only their reset
  synchronizers. They get the same bound and no hold check.

The partitions have one clock and no exceptions besides the case analysis.

Partition port budgets
----------------------

Every partition port is registered at the port on both sides of the boundary:
the hub drives each partition input from a flop and captures each partition
output in a flop, and the partition does the same inside its edge. A port
budget therefore splits one register-to-register path of the top between the
two levels. The path has 833 - 25 = 808 ps after uncertainty.

The figures below are taken from the SS Liberty (0.63 V, 100 C, LVT) and the
platform's wire model of 32 ohm and 0.173 fF per um. Delays carry the 5% late
derate. Each register may see its clock up to 50 ps away from its level's mean
arrival, which is half of the 100 ps skew target.

Hub to partition (inputs):

============================================================ =========
Part of the path                                             Delay
============================================================ =========
Hub register, ``SDFHx2`` clock to output into a buffer        67 ps
``BUFx4`` driving 150 um across the top (27 fF)               64 ps
150 um of wire (half of R times C, 4.85 kOhm and 26 fF)       63 ps
Derate of 5% on the three above                               10 ps
Hub register clocked late against the partition's mean        50 ps
**Top's share**                                               **254 ps**
Wire from the pin to the port register, about 10 um           2 ps
Room for three hold buffers at SS                             90 ps
Setup of ``SDFHx2``                                           33 ps
Port register clocked early against its mean                  50 ps
**Partition's share**                                         **175 ps**
============================================================ =========

The two shares need 429 ps of the 808 ps, which leaves 379 ps of margin. We
set the input delay to 400 ps. That gives the top 146 ps of margin and the
partition 233 ps. The partition gets the larger part because its port
registers also carry the hold buffers that the fast corner needs (the top's
registers run about 55 ps early there against the partitions' wire-heavy
latency), and because one WAY layout must close at all four positions.

Partition to hub (outputs):

============================================================ =========
Part of the path                                             Delay
============================================================ =========
Port register clocked late against the partition's mean       50 ps
``SDFHx2`` clock to output into the output buffer             67 ps
``BUFx4`` output buffer into the 10 fF of the SDC             37 ps
Derate of 5% on the two above                                 5 ps
**Partition's share**                                         **159 ps**
Extra delay of the output buffer into the top's 27 fF         27 ps
150 um of wire across the top                                 63 ps
Setup of the hub register                                     33 ps
Derate of 5% on the three above                               6 ps
Hub register clocked early against the top's mean             50 ps
**Top's share**                                               **179 ps**
============================================================ =========

The two shares need 338 ps, and the output delay is also set to 400 ps. The
top keeps 221 ps of margin and the partition 249 ps.

The LRN's snoop and notification ports are wired straight from the top's pins,
so their budget follows from the top's own 333 ps instead. The top's input
buffer drives about 20 um to the LRN, which costs 36 ps, or 38 ps derated. The
LRN's registers may be clocked up to 50 ps away from the top's mean, so the
LRN must accept 333 + 38 + 50 = 421 ps, and we set 425 ps in both directions.
This holds only while the LRN stands directly under the snoop pins.

``nt_ready`` is the one partition input that is not registered at the port.
A port register would allow only one notification word every two cycles, so
``nt_ready`` drives the load enable of the LRN's output register and of the
two-word buffer in front of it. Its 425 ps input delay leaves 833 - 425 - 25 =
383 ps for those few gates and the fanout of the enable inside the LRN.

======================================================== ======== =========
Ports                                                    Level    Budget
======================================================== ======== =========
``rst_n``, ``way_id``, ``lk_*``, ``age_tick``, ``up_*``, cbt_way  400 ps
``rb_*``, ``ao_*``
``rst_n``, ``lk_*``, ``age_tick``, ``up_*``, ``rb_*``,   cbt_lrn  400 ps
``ao_*``, ``cpu_*``, ``ev_*``
``sn_*``, ``nt_*``                                       cbt_lrn  425 ps
``scan_*``, ``test_mode``                                both     half the period
======================================================== ======== =========

The budgets stand in each partition's own sign-off configuration as
``[[timing.port]]`` entries, and in its SDC. ``way_id`` is tied to the
instance number at the top and is timed like the other inputs, so it needs no
exception.

Power feed
----------

The chip feeds VDD and VSS through bumps on M9, each rail every 50 um in both
directions. The top's sign-off takes these bumps as its power sources, so the
top's M9 straps, which run north to south every 12.5 um, must pass under them:
VDD bumps at x = 35.36 + 50k um, y = 25 + 50k um, and VSS bumps at
x = 7.16 + 50k um, y = 15 + 50k um, from the die's south-west corner. This
offset leaves no die edge more than 36 um from a bump of either rail; with VDD
at x = 10.36 + 50k um the east 51 um of the die had no VDD column. M9 is thin,
and a bump taken as a single point overstates the drop near it, so each bump
feeds its strap at five points 4 um apart under its 16 um pad.
``scripts/bumps.py`` prints the list for a given die size, and the list in
``signoff/cbt.toml`` is its output for the die of 561.2 x 280.8 um.

Static IR drop is shared between the levels because their drops add: 2% to the
top and 1% to each partition. The partitions take 3 mW for each
``fakeram_256x128`` and 1 mW for each ``fakeregfile_64x64``.

Continuous integration
----------------------

``.ci/run`` calls ``make ci``, which runs ``scripts/ci.sh``. It counts these
steps, prints each failure's last log lines, and ends with a line
``N passed, N failed``:

- ``signoff run --only lock,design,bench`` at each level;
- synthesis of each level;
- ``make LEVEL=cbt_way gpl``, the WAY through global placement;
- ``signoff run --early`` on the WAY's placed database and on the netlists of
  the LRN and the top;
- ``scripts/check_floorplan.py`` on the WAY's placed database.

A step that cannot run fails. A sign-off run whose only failures stand in
``signoff/pending`` ends SIGNOFF OPEN with exit 0, and counts as passed.
