Aplite-CBT interface
====================

This is what the chip sees of Aplite-CBT: the ports of the top ``cbt``, the APB registers, the notification word and the table commands, how each behaves in reset, and what happens when two requests meet on one entry or resource. The behaviour behind it is in the Aplite-CBT specification.

Port timing is given against the mean clock arrival at our registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. "In" and "out" budgets are the external input and output delays in ``func`` mode, so the block keeps the rest of the 833 ps period (less 25 ps uncertainty).

Ports
-----

Lookup
~~~~~~

Lookups are valid-only. A request in cycle 0 is answered in cycle 8, every cycle, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Timing
   * - ``lk_req_valid``
     - in
     - 1
     - south, western half
     - ``clk``, 333 ps in
   * - ``lk_req_src_key``
     - in
     - 44
     - south, western half
     - ``clk``, 333 ps in
   * - ``lk_req_dst_key``
     - in
     - 44
     - south, western half
     - ``clk``, 333 ps in
   * - ``lk_rsp_valid``
     - out
     - 1
     - south, western half
     - ``clk``, 333 ps out, 8 cycles after the request
   * - ``lk_rsp_src_hit``, ``lk_rsp_dst_hit``
     - out
     - 1 each
     - south, western half
     - ``clk``, 333 ps out
   * - ``lk_rsp_src_tag``, ``lk_rsp_dst_tag``
     - out
     - 16 each
     - south, western half
     - ``clk``, 333 ps out
   * - ``lk_rsp_src_ap``, ``lk_rsp_dst_ap``
     - out
     - 10 each
     - south, western half
     - ``clk``, 333 ps out

A key is ``{vlan[11:0], ipv4[31:0]}``. On a miss the tag and access point are zero, and every ``lk_rsp_*`` is zero in a cycle without a response. In the ECO revision the lookup budgets are 417 ps in and out.

Pass-through
~~~~~~~~~~~~

The bus has no valid and no reset. Each bit appears at the output two cycles after it was sampled at the input.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Timing
   * - ``pt_in_data``
     - in
     - 512
     - west
     - ``clk``, 375 ps in
   * - ``pt_in_side``
     - in
     - 64
     - west
     - ``clk``, 375 ps in
   * - ``pt_out_data``
     - out
     - 512
     - east (ECO revision: south, eastern half)
     - ``clk``, 375 ps out
   * - ``pt_out_side``
     - out
     - 64
     - east (ECO revision: south, eastern half)
     - ``clk``, 375 ps out

Snoop and notification
~~~~~~~~~~~~~~~~~~~~~~

Both are valid/ready interfaces. A transfer takes place in a cycle in which valid and ready are both high. ``sn_ready`` and ``nt_valid`` come from flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Timing
   * - ``sn_valid``
     - in
     - 1
     - north
     - ``clk``, 333 ps in
   * - ``sn_ready``
     - out
     - 1
     - north
     - ``clk``, 333 ps out
   * - ``sn_header``
     - in
     - 512
     - north
     - ``clk``, 333 ps in
   * - ``sn_meta``
     - in
     - 16
     - north
     - ``clk``, 333 ps in
   * - ``nt_valid``
     - out
     - 1
     - north
     - ``clk``, 333 ps out
   * - ``nt_ready``
     - in
     - 1
     - north
     - ``clk``, 333 ps in
   * - ``nt_data``
     - out
     - 64
     - north
     - ``clk``, 333 ps out

While ``nt_valid`` is high and ``nt_ready`` low, ``nt_data`` holds. Words can leave in consecutive cycles. ``sn_ready`` can fall a few cycles before the event FIFO is full, because frames already taken but not yet in the FIFO count against its room. The header layout, the metadata fields and the rules for malformed and truncated frames are in the Aplite-CBT specification, section "Snoop extraction".

APB
~~~

The APB port follows the AMBA APB protocol with ``apb_pready`` and ``apb_pslverr``, on its own clock. The bridge starts an access in its setup phase, from ``apb_psel`` alone, and ``apb_pready`` cannot rise before the access phase because an access takes at least 5 cycles. ``apb_penable`` is therefore not read.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Timing
   * - ``apb_pclk``
     - in
     - 1
     - north
     - 100 MHz clock, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - north
     - asynchronous, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``apb_pclk``, 5 ns in
   * - ``apb_paddr``
     - in
     - 12
     - north
     - ``apb_pclk``, 5 ns in
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``apb_pclk``, 5 ns in
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``apb_pclk``, 5 ns out
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - ``apb_pclk``, 5 ns out

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Timing
   * - ``clk``
     - in
     - 1
     - south, middle
     - 1.2 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - static in ``func``, half the period in ``shift``
   * - ``test_mode``
     - in
     - 1
     - north
     - static
   * - ``scan_in``
     - in
     - 16
     - north
     - half the period in ``shift``
   * - ``scan_out``
     - out
     - 16
     - north
     - half the period in ``shift``

Chains 0 to 11 run through the ways (three each, way 0 first), 12 and 13 through the LRN, and 14 through the top's ``clk`` flops. Chain 15 runs on ``apb_pclk`` and the other 15 on ``clk``. The scan flops have only an inverted output, so a bit is inverted once for each flop it passes on its way to ``scan_out``. Every chain is gated with ``scan_en`` at both ends, inside the level whose flops it links, so ``scan_out`` reads 0 whenever ``scan_en`` is low, and the chains see 0 at their inputs.

APB registers
-------------

The registers are in the core domain. Every access crosses from the bridge by a four-phase handshake. An access alone takes 5 ``apb_pclk`` cycles from its setup phase to the cycle with ``apb_pready`` high, back-to-back accesses take about 6 each, and the synchronizers occasionally add one more. There are no further wait states.

Unmapped and unaligned addresses answer with ``apb_pslverr`` and read as zero. Writes to RO registers are ignored without an error. Bits outside the listed fields read as zero and are not stored. AGE_INTERVAL reads back the value written, also below 4,096.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - ``32'hCB70_0001``
     -
   * - ``0x004``
     - CTRL
     - RW
     - ``32'h1``
     - [0] ``learn_enable``, [1] ``age_enable``
   * - ``0x008``
     - AGE_INTERVAL
     - RW
     - 1,200,000,000
     - cycles between sweep ticks, values below 4,096 are taken as 4,096
   * - ``0x00C``
     - STATUS
     - RO
     - 0
     - [0] table command busy, [1] core in reset as seen by the bridge (reads 0, because a read cannot complete then)
   * - ``0x010``
     - CNT_LOOKUP_SBE
     - RO, write clears
     - 0
     - corrected single errors on lookups
   * - ``0x014``
     - CNT_LOOKUP_DBE
     - RO, write clears
     - 0
     - double errors on lookups
   * - ``0x018``
     - CNT_LEARNED
     - RO, write clears
     - 0
     - LEARNED events
   * - ``0x01C``
     - CNT_INSERT_FAILED
     - RO, write clears
     - 0
     - INSERT_FAILED events
   * - ``0x020``
     - CNT_AGED
     - RO, write clears
     - 0
     - AGED_OUT events
   * - ``0x024``
     - CNT_UNCORRECTABLE
     - RO, write clears
     - 0
     - entries lost to double errors in both copies
   * - ``0x028``
     - CNT_SN_MALFORMED
     - RO, write clears
     - 0
     - snoop frames dropped as malformed
   * - ``0x02C``
     - CNT_SN_TRUNCATED
     - RO, write clears
     - 0
     - snoop frames dropped as truncated
   * - ``0x030``
     - CNT_MOVED
     - RO, write clears
     - 0
     - MOVED events
   * - ``0x040``
     - TBL_CMD
     - WO, reads 0, a write starts a command, op 7 answers ``apb_pslverr``
     - 0
     - [2:0] op, [5:4] way, [26:16] index, [29:28] copy
   * - ``0x044``
     - TBL_STATUS
     - RO
     - 0
     - [0] busy, [2:1] status, [3] valid, [4] hit
   * - ``0x048``
     - TBL_CHECK
     - RW
     - 0
     - [7:0] check bits (RAW_WRITE in, READ out)
   * - ``0x050``
     - TBL_DATA0
     - RW
     - 0
     - entry data [31:0]
   * - ``0x054``
     - TBL_DATA1
     - RW
     - 0
     - entry data [63:32]
   * - ``0x058``
     - TBL_DATA2
     - RW
     - 0
     - entry data [95:64]
   * - ``0x05C``
     - TBL_DATA3
     - RW
     - 0
     - entry data [119:96] in bits [23:0]

Counters are 32 bits wide, saturate at all ones and are cleared by a write of any value. A counter counts an event about two core cycles after it, so a clearing write loses the events of the last two cycles before it. The counters of notified events count the events of work that the CPU did not start, including UNCORRECTABLE words that found no room in the FIFO. Table commands are not counted.

``CTRL.learn_enable`` is stored and read back, but in this revision the LRN has no input for it, so learning is always on. ``CTRL.age_enable`` enables the sweep ticks. No tick is sent while it is clear. The first tick comes max(``AGE_INTERVAL``, 4,096) cycles after ``CTRL.age_enable`` is set.

Table commands
~~~~~~~~~~~~~~

The CPU reaches the table through the sequencer. It fills TBL_DATA0 to TBL_DATA3 and TBL_CHECK as needed, writes TBL_CMD, and polls TBL_STATUS until ``busy`` is clear. Results land in TBL_DATA0 to TBL_DATA3, TBL_CHECK and TBL_STATUS. A write to TBL_CMD while ``busy`` is set answers with ``apb_pslverr`` and is ignored, and so does a write with op 7. The command copies its fields from TBL_CMD, TBL_CHECK and TBL_DATA0 to TBL_DATA3 when it starts, so later writes to those registers do not change it. A READ or STASH_READ result is written into the registers when the command completes.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Uses
     - Result
   * - 0
     - READ
     - way, index
     - data, check bits of the copy read, ``valid``, ``hit``. Status OK, or UNCORRECTABLE if both copies are bad (the entry is then invalidated)
   * - 1
     - WRITE
     - way, index, data with its age
     - status OK. Check bits are computed
   * - 2
     - RAW_WRITE
     - way, index, copy, data, check bits
     - status OK. Plants errors for test. Sets ``valid`` and clears ``hit`` like WRITE, and with copy 0 sets ``valid`` without writing either copy
   * - 3
     - INSERT
     - key, MAC, tag and access point from the data registers in the entry layout (the age field is not used)
     - a learn without notification. Status OK or FAILED; a candidate lost to a double error counts as free and is not reported
   * - 4
     - DELETE
     - key in data [43:0]
     - status OK, NOT_FOUND, or UNCORRECTABLE when the key was not found and a candidate was lost to a double error
   * - 5
     - MAP_WRITE
     - VLAN in data [27:16], tag in data [15:0]
     - status OK
   * - 6
     - STASH_READ
     - slot in index [2:0]
     - data, ``valid`` (slot in use), ``hit``. Status OK

Status codes are 0 OK, 1 NOT_FOUND, 2 FAILED and 3 UNCORRECTABLE. READ, WRITE and RAW_WRITE with an index of ``WAY_ENTRIES`` (512) or more end with FAILED and do not reach the table. A table command never produces a notification. WRITE and RAW_WRITE name the place directly, so the CPU must not use them to write a key that is held elsewhere, because the table would then hold two copies of it. INSERT is the command that keeps keys unique.

Notification word
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - type: 1 LEARNED, 2 MOVED, 3 AGED_OUT, 4 INSERT_FAILED, 5 UNCORRECTABLE
   * - [59]
     - the entry is in the stash
   * - [58:57]
     - way (zero for a stash entry)
   * - [56:46]
     - index, or the slot number for a stash entry, zero-extended to 11 bits
   * - [45:44]
     - zero
   * - [43:0]
     - key, zero for UNCORRECTABLE

For a stash entry the index field holds the slot number that STASH_READ takes. For INSERT_FAILED the way, index and stash fields are zero. Words leave in the order the events were decided in the sequencer. Only work that the CPU did not start produces notifications.

Behaviour in reset
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Core reset (``rst_n``)
     - APB reset (``apb_presetn``)
   * - lookup
     - requests ignored, ``lk_rsp_*`` zero until requests taken after the reset come out
     - no effect
   * - pass-through
     - no effect (no reset)
     - no effect
   * - snoop
     - ``sn_ready`` low during reset, and high from the edge that ends it
     - no effect
   * - notification
     - ``nt_valid`` low, FIFO emptied
     - no effect
   * - APB
     - every access completes at once with ``apb_pslverr`` and no request reaches the core. Registers return to their reset values
     - ``apb_pready`` low until the bridge has seen the acknowledge of any earlier access low. An access the core had accepted still completes there
   * - table
     - emptied, stash emptied, a table command in progress is lost
     - no effect

The table gives the state once the reset has arrived. Both resets are synchronized for assertion as well as for release, because no ASAP7 scan flop has an asynchronous reset. The clock of a domain must therefore run while its reset is asserted, and the reset arrives a few edges after its pin falls:

- Each reset pin must stay low for at least two rising edges of its own clock; a shorter pulse may not be seen.
- A core reset reaches the outputs on the fourth ``clk`` edge after ``rst_n`` falls. Until then the block goes on as before.
- A core reset ends on the fourth ``clk`` edge after ``rst_n`` rises. A lookup sampled at that edge is the first one answered, and ``sn_ready`` is high from that edge.
- An APB reset reaches the bridge's outputs on the third ``apb_pclk`` edge after ``apb_presetn`` falls. The bridge completes an access (``apb_pready``, ``apb_pslverr`` and ``apb_prdata``) only while ``apb_psel`` is still high. An access that the master drops before then, as it does in its own reset, is not completed, and its request to the core is withdrawn. A write that the core had already accepted still takes effect.

The core reset as seen by the bridge passes through a further two-flop synchronizer, so the bridge may still pass an access to the core for up to about three ``apb_pclk`` cycles after ``rst_n`` falls. Such an access completes with ``apb_pslverr``. An access that starts within about three ``apb_pclk`` cycles after ``rst_n`` rises also completes with ``apb_pslverr``, and later accesses are served normally. After the core reset the sequencer starts no operation for seven ``clk`` cycles.

Where requests meet
-------------------

Every case below has a defined outcome. Where we say the order is free, either result is correct and a testbench must accept both.

Lookup against a relocation of the same key
  A lookup always finds the key with its binding. The victim is copied into the stash before its old place is written, and leaves the stash only after the write of its new place has been answered. The stash and the macros are sampled at the same edge, and the valid bit read a cycle later belongs to the same version of the entry, so no lookup falls between the two. During a move the stash copy and the way copy are equal and the merge returns the stash copy.

Lookup against a delete or an age-out of the same key
  The order is free. A lookup sampled at or before the edge that clears the valid bit (or the stash slot) hits with the old binding, and a later one misses.

Lookup against a learn or WRITE of the same key
  The order is free. A lookup sampled before the write edge returns the old binding (or misses for a new key), and a later one returns the new binding. A lookup never sees a mix of old and new fields, and the valid bit it reads belongs to the same version of the entry as the fields.

Lookup hit against a rewrite of the same entry
  A lookup that read an entry before a command rewrote or removed it does not set the hit bit of the new contents. A WRITE or RAW_WRITE leaves the hit bit clear, and only lookups that read the new contents can set it.

Learn against an age-out of the same key
  Either order is correct and leaves one consistent binding. If the learn renews the binding before the AGE_DELETE is done, the age is 3 and the delete is not done, and no AGED_OUT is sent. If the AGE_DELETE comes first the key is removed and AGED_OUT sent, and the learn then inserts it as new (LEARNED). A lookup hit keeps the entry if it has set the hit bit before the AGE_DELETE reads the entry in its WAY. A lookup sampled after that still hits until the valid bit is cleared, and the entry is removed.

Sweep step against a command on the same index
  The command wins, and the order is otherwise free. The step is done wholly before the command or wholly after it, on what the command left. A command waits for a pending sweep write to its own index, so it never reads a half-aged entry and is never overwritten by an older sweep write. A READ therefore returns the entry either before the step or after it, and an entry written by a command is aged by the same sweep at most once.

APB table access against the sequencer
  The sequencer runs one operation at a time. A table command waits for the operation in progress and then takes priority over events and retries, but not over age-out and error reports. The CPU sees this only as a longer ``busy``. Register reads and writes other than TBL_CMD never wait for the sequencer.

Probe against a write to the same index
  This cannot happen. The sequencer issues one command and waits for all its answers before the next, so a WAY never holds a probe and a write at once.

Read-back from several WAYs at once
  The four answers to a PROBE may arrive in the same cycle or in different cycles, in any order. Each WAY has its own read-back bus into the LRN, so nothing is lost, and the sequencer acts when it has all four.

Age-out and error reports against read-back
  Reports and answers of one WAY reach the LRN in the order the WAY sent them. The WAY drops ``ao_valid`` in the same cycle as it answers the acknowledging AGE_DELETE or INVALIDATE, so the LRN never acts on a report that was already answered.

Age tick against a write of AGE_INTERVAL
  The write restarts the count, so the next tick comes max(new value, 4,096) cycles after the write. A tick already sent is not withdrawn, a sweep in progress finishes, and one tick that arrives during a sweep is remembered.

Table command result against a CPU write to the data registers
  A READ or STASH_READ result written in the same cycle as the CPU's write to one of TBL_DATA0 to TBL_DATA3 or TBL_CHECK wins, and the CPU's value is lost.

Table command write against the command in progress
  A write to TBL_CMD while ``busy`` is set is refused with ``apb_pslverr``. A command is accepted only after the previous one has completed.

Map write against an extractor lookup
  The order is free per frame. The extractor reads the map for each accepted frame. A frame whose map read comes before the write edge of a MAP_WRITE carries the old tag, and a later frame the new one. Neither a map word nor a tag is ever seen half written, because the write changes one 16-bit lane of the word in one cycle.

Snoop frame against a full event FIFO
  ``sn_ready`` goes low and the frame waits on the port. Frames already taken but not yet in the FIFO count against its room. No frame is dropped for lack of room.

Removal against a resident
  A removal that frees one of a resident's candidates (a delete, an age-out or an entry lost to a double error) owes the resident a retry, which starts once the event FIFO is empty. An event taken first may fill the freed place, and the resident then stays. A place freed elsewhere in the table does not move a resident. Until it is placed, a resident answers lookups from its stash slot and STASH_READ shows it there.

Notification against a full FIFO
  A learn, a retry or a report starts only when the FIFO has room for two words, so it never stalls half done. Events wait in the event FIFO until there is room. CPU table commands are served regardless.

Double errors in several probe candidates
  A probe can meet a double error in both copies of up to four candidates, so one operation can produce up to five words against the two it reserved. The UNCORRECTABLE words beyond the room are counted in ``CNT_UNCORRECTABLE`` but not queued. Each invalidated candidate counts as free.
