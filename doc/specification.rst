Aplite-CBT specification
========================

Aplite-CBT holds the wireless client bindings of the campus switch. The ingress pipeline sends two 44-bit keys per packet (source and destination, each a 12-bit VLAN and an IPv4 address), and we answer each with a hit bit, a 16-bit group tag and a 10-bit access point, eight cycles later. The bindings sit in a four-way cuckoo table of 2,048 entries plus an eight-entry stash. New bindings are learned from snooped DHCP, ARP and roam-notification frames, and the CPU is told about each change through a notification FIFO. The block also carries the parser's 576-bit pass-through bus from the west edge to the east edge with a fixed latency of two cycles.

The process is ASAP7 and the core clock is 1.2 GHz (833 ps) at SS, 0.63 V, 100 C. The line rate sets it: 800 Gb/s of 64-byte frames is 1.19 Gpps, one packet per cycle. The ports, the register map and every ordering rule seen from outside are in the Aplite-CBT interface.

Levels and names
----------------

The block is a top with two hardened partitions. WAY is hardened once and placed four times, so anything that differs between the ways comes in on pins (``way_id``).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - Macros
   * - top
     - ``cbt``
     - 1
     - 11,000 of its own
     - 8,870 of its own
     - none
   * - WAY
     - ``cbt_way``
     - ``u_way0`` to ``u_way3``
     - 20,000
     - about 23,600 (4,076 flops)
     - 4 ``fakeram_256x128``
   * - LRN
     - ``cbt_lrn``
     - ``u_lrn``
     - 20,000
     - 18,904
     - 2 ``fakeram_256x128``, 3 ``fakeregfile_64x64``

The synthesized counts are at SS with ``flow/synth.tcl``. The WAY figure is for the RTL after its timing changes, which drive the macro inputs from registers beside the macros. The trial synthesis before them gave 22,153 cells.

The sizing parameter is ``WAY_ENTRIES`` in ``cbt_pkg``, legal from 512 to 1,536 in steps of 256. ``INDEX_BITS`` is its base-two logarithm rounded up. Each way uses ``2 * WAY_ENTRIES / 256`` macros. We set ``WAY_ENTRIES`` = 512 (``INDEX_BITS`` = 9) for two reasons:

- Trial synthesis gave 22,153 WAY cells at 512, 32,226 at 1,024 and 42,653 at 1,536 entries, and 512 is the legal value nearest the planned 20,000. The run record "Trial synthesis and the choice of entries per way" has the figures.
- At 512 an aging sweep fits in the minimum interval (section "Aging"), and at 1,024 it would not.

The table then holds 2,048 entries plus the stash. Each WAY has four macros, two per copy, and the block has 21 macros in all (16 in the WAYs, 5 in the LRN). The other fixed sizes are ``WAYS`` = 4, ``STASH_SLOTS`` = 8, ``STASH_RESIDENTS_MAX`` = 6 and ``WALK_MOVES_MAX`` = 8.

The top contains the APB bridge and registers, the lookup input registers, fan-out, merge and output registers, the update and read-back registers between the LRN and the WAYs, the reset synchronizers and the two flop stages of the pass-through bus. The registers include a diagnostic write of an entry with chosen check bits (RAW_WRITE), so that a testbench can plant single and double errors.

The LRN contains the extractor (``cbt_lrn_extract``), the VLAN-to-group map (``cbt_lrn_map``), the event FIFO (``cbt_lrn_event_fifo``), the notification FIFO (``cbt_lrn_notify_fifo``) and the sequencer with the stash (``cbt_lrn_seq``). SRAMs are reached only through ``cbt_ram_256x128`` and ``cbt_rf_64x64``, clock gates through ``cbt_clock_gate`` and synchronizers through ``cbt_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Reaches
   * - core
     - ``clk``
     - 833 ps
     - 10 ns
     - everything but the APB bridge
   * - APB
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB bridge in the top

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1). Setup uncertainty is 25 ps on ``clk`` and 300 ps on ``apb_pclk``, and hold uncertainty is 8 ps on both. The partitions have the one clock ``clk``, and every clock-domain crossing is in the top.

Every register is an ``SDFH`` scan flop with a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Clock gates use ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``. A gate drives at most 16 flops in the RTL and the flow resizes it to keep the clock slew under 60 ps. Every gate's enable includes the active reset of its level, so a synchronous reset reaches gated flops.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous and active low. Each passes through a two-flop synchronizer in its own domain in the top and is used synchronously from there. Assertion goes through the synchronizer as well as release, because no ASAP7 scan flop has an asynchronous reset, so the clock of a domain must run while its reset is asserted. The partitions get the synchronized core reset on ``rst_n`` and register it once more at their edge, and the hub registers it once more too, so the hub and the partitions enter and leave reset on the same edge. A core reset reaches the outputs four ``clk`` edges after ``rst_n`` falls. In ``shift`` mode ``test_mode`` holds every synchronized reset inactive.

A core reset alone does the following:

- empties the table (valid and hit bits are flops), the stash, the event FIFO and the notification FIFO, and clears the sequencer and the WAYs' sweeps and reports
- returns every register in the core domain to its default, counters included
- holds ``lk_rsp_valid`` and every ``lk_rsp_*`` low until the pipeline refills with requests taken after the reset
- holds ``sn_ready`` and ``nt_valid`` low. A core reset ends on the fourth ``clk`` edge after ``rst_n`` rises; a lookup sampled at that edge is the first one answered, and ``sn_ready`` is high from that edge
- makes the APB bridge complete every access at once with ``apb_pslverr``, without passing it to the core

The macro contents and the VLAN-to-group map survive a core reset, but no entry is valid afterwards, and the map must be programmed by the CPU after power-up in any case. The sequencer starts no operation in the first seven cycles after the reset ends.

An APB reset alone resets the bridge and nothing else. An access that the core has already accepted still finishes in the core, because a register access there takes one core cycle. The bridge completes an access only while ``apb_psel`` is still high, so an access that the master drops for its reset gets no ``apb_pready`` and its request is withdrawn. After the reset the bridge raises no request until it sees the synchronized acknowledge low, and it holds ``apb_pready`` low until then. The core accepts only a request that it has seen rise from low, so after a core reset it waits for the synchronized request to be low first.

No port accepts a transfer while the logic behind it is in reset. Lookups are dropped, the snoop interface is not ready, no notification is offered and APB accesses are refused with an error.

Lookup pipeline
---------------

Lookups have a fixed latency of eight cycles. Source keys read copy A of every way and destination keys read copy B, so both lookups go ahead every cycle without arbitration.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - top
     - ``lk_req_*`` captured by the input register beside the pins
   * - 1
     - top
     - fan-out, captured at the input port register of every WAY and of the LRN
   * - 2
     - WAY, LRN
     - hash, macro select and address, macro enable. The LRN compares both keys with the stash
   * - 3
     - WAY
     - macro read, select between the copy's two macros, valid bit read, register
   * - 4
     - WAY
     - SEC-DED syndrome, register
   * - 5
     - WAY, LRN
     - correct, compare the key, form hit, tag and access point, register at the output ports. The LRN registers its stash result at its ports
   * - 6
     - top
     - priority merge (stash, then ways 0 to 3), register
   * - 7
     - top
     - output register beside the pins
   * - 8
     - pins
     - ``lk_rsp_valid`` and the result are visible

Index bits ``[INDEX_BITS-1:8]`` pick the macro in the copy (bit 8 at 512 entries) and bits ``[7:0]`` address it. The stash compare and the macro read of one lookup sample the state at the same clock edge, the end of cycle 2. The valid bit is read one cycle later, in cycle 3, and the WAY changes a valid bit correspondingly later than the macro write that goes with it, so a lookup sees the valid bit and the contents of one and the same version of an entry. The relocation rules below rely on this.

A hit in a WAY sets that entry's hit bit, and a hit in the stash sets the slot's hit bit, whether or not the merge picks that copy. A lookup that read an entry before a command rewrote or removed it does not set the hit bit of the new contents. A single error is corrected and counted. A double error is a miss and is counted. Errors count only for valid entries, because the macros power up with random contents. Lookups never write the table.

Table entry
-----------

An entry is 120 data bits and 8 check bits. The stored word is ``{check[7:0], data[119:0]}``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - ``age``
     - [119:118]
   * - ``ap``
     - [117:108]
   * - ``tag``
     - [107:92]
   * - ``mac``
     - [91:44]
   * - ``key`` (``{vlan[11:0], ipv4[31:0]}``)
     - [43:0]

Valid and hit bits are flops beside the macros, one each per entry, reset to zero. A write always goes to both copies in the same cycle.

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming (128,120) code. Data bit j (0 to 119) sits at code position pos(j), the (j+1)-th positive integer that is not a power of two (3, 5, 6, 7, 9, 10 and so on up to 127). Check bit p_i (i = 0 to 6) is the XOR of the data bits whose position has bit i set, and ``check[i]`` = p_i. ``check[7]`` is the XOR of all 120 data bits and p_0 to p_6.

To decode, the syndrome s[6:0] is the recomputed p XOR the stored p, and e is the XOR of all 128 stored bits.

- s = 0 and e = 0: clean.
- e = 1: single error. If s is the position of a data bit that bit is flipped, otherwise the error is in a check bit and the data is correct.
- s != 0 and e = 0: double error, not correctable.

For reference, all-zero data has check bits ``8'h00`` and data with only bit 0 set has ``8'h83``.

Hash
~~~~

Each way has its own H3 hash. Index bit i of way w is the XOR over key bits k (0 to 43) of ``key[k] & Q[w][k][i]``. The rows ``Q[w][k]`` are 16 bits wide and come from a 32-bit xorshift generator (``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5``) seeded with ``32'h2545F491``. The generator is advanced once per row, in the order way 0 rows 0 to 43, then way 1 and so on, and the row is the low 16 bits of the state after its advance. The index is the low ``INDEX_BITS`` bits of the 16-bit hash. Where ``WAY_ENTRIES`` is not a power of two, an index of ``WAY_ENTRIES`` or more is folded to index minus ``WAY_ENTRIES``.

For reference, ``Q[0][0]`` = ``16'hB63A``, ``Q[0][1]`` = ``16'h74AB`` and ``Q[1][0]`` = ``16'hCF9F``. The key of VLAN 10 and 192.168.1.10 (``44'h00A_C0A8010A``) hashes to ``16'hA288``, ``16'h055F``, ``16'hEECC`` and ``16'h04D8`` in ways 0 to 3, which are indices 136, 351, 204 and 216 at 512 entries (648, 351, 716 and 216 at 1,024). Its entry with age 3, access point ``10'h155``, tag ``16'h0123`` and MAC ``48'h0200_0A0B_0C0D`` has check bits ``8'h42``.

Every WAY carries all four hash functions and picks one by its ``way_id`` pins. The LRN uses the same shared functions (``cbt_hash16`` and ``cbt_index`` in ``cbt_pkg``).

Update protocol
---------------

One sequencer in the LRN owns every insertion, relocation, deletion and CPU table access. It issues one command at a time on the update bus and waits for every answer before the next. The bus is registered at the LRN's ports, once in the hub and again at each WAY's ports, so a command reaches the WAYs on the third edge. Answers come back on each WAY's read-back bus with the same three edges. The WAY also raises age-out and error reports on its ``ao_*`` outputs, which travel beside the read-back bus with the same register depth.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``up_op``
     - Command
     - Addressed by
     - Work in the WAY
     - ``rb_done``
   * - 0
     - PROBE
     - key, all WAYs
     - hash the key, read the candidate from one free copy
     - entry valid
   * - 1
     - WRITE
     - way, index
     - compute the check bits, write both copies in one cycle, set valid, clear hit
     - 1
   * - 2
     - DELETE
     - way, key
     - read the candidate, clear valid if the stored key matches
     - entry removed
   * - 3
     - READ
     - way, index
     - read one free copy
     - entry valid
   * - 4
     - AGE_DELETE
     - way, key
     - clear valid if the key matches, the age is 0 and the hit bit is clear
     - entry removed
   * - 5
     - RAW_WRITE
     - way, index
     - write data and check bits as given into the copies named by ``up_copy``, set valid, clear hit
     - 1
   * - 6
     - INVALIDATE
     - way, index
     - clear valid
     - 1
   * - 7
     - none
     -
     - ignored
     - no answer

The command carries ``up_way`` (all but PROBE), ``up_index`` (WRITE, READ, RAW_WRITE, INVALIDATE), ``up_key`` (PROBE, DELETE, AGE_DELETE, hashed by each WAY with its own function), ``up_data`` (WRITE, RAW_WRITE), ``up_check`` and ``up_copy`` (RAW_WRITE, bit 0 copy A, bit 1 copy B). A WAY ignores a command for another way. Each addressed WAY answers with one pulse on its read-back bus, and reports travel beside it. A RAW_WRITE with ``up_copy`` = 0 writes no copy but still sets the valid bit and clears the hit bit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rb_valid``
     - 1
     - answer pulse, one per addressed WAY (four for a PROBE)
   * - ``rb_done``
     - 1
     - as in the command table
   * - ``rb_match``
     - 1
     - PROBE, DELETE, AGE_DELETE: entry valid and its key equals ``up_key``
   * - ``rb_hit``
     - 1
     - the entry's hit bit (PROBE, READ, DELETE, AGE_DELETE). For a WRITE, set if a lookup set the hit bit of the entry it overwrote after the WAY's last PROBE or READ of that index was answered
   * - ``rb_sbe``
     - 1
     - a single error was corrected in the copy read
   * - ``rb_dbe``
     - 1
     - both copies had a double error, the valid bit has been cleared
   * - ``rb_index``
     - ``INDEX_BITS``
     - index of the entry (the hashed index for PROBE, DELETE and AGE_DELETE)
   * - ``rb_data``
     - 120
     - corrected entry data (PROBE, READ, DELETE, AGE_DELETE)
   * - ``rb_check``
     - 8
     - stored check bits of the copy read (READ)
   * - ``ao_valid``
     - 1
     - a report is pending, held until acknowledged
   * - ``ao_kind``
     - 1
     - 0 aged out, 1 uncorrectable
   * - ``ao_index``
     - ``INDEX_BITS``
     - index of the entry
   * - ``ao_key``
     - 44
     - key of an aged-out entry, zero for uncorrectable

Lookups always win a macro. A command waits in its WAY until its macro is free. A read needs one copy and a write needs the same macro free in both copies in the same cycle. A WAY holds at most one command. Without waiting for a macro, a PROBE takes 8 cycles from ``up_valid`` at the WAY's input port to ``rb_valid`` at its output port, and a WRITE takes 6. A WRITE is answered only after both copies have been written, so when its answer reaches the LRN every later macro read sees the new entry. A DELETE or AGE_DELETE reads and checks the entry and then clears the valid bit without a macro write. PROBE and READ read one copy and, on a double error, the other. If both copies are bad the WAY clears the valid bit and answers with ``rb_dbe`` and ``rb_done`` = 0.

Learn
~~~~~

A learn event carries a key, MAC, tag and access point. The sequencer compares the key with the stash and probes it.

- If the key is in the stash or in a way, the binding is updated in place (a WRITE to the same way and index, or a stash write) with the new fields and age 3. A stash write keeps the slot's hit bit. MOVED is notified if the access point or the tag changed, otherwise nothing.
- Otherwise, if a candidate is free, the lowest free way is written and LEARNED is notified.
- Otherwise a walk starts, but only if two stash slots are free and fewer than six residents are held. If not, the key is refused, INSERT_FAILED is notified with the key, and the table is left untouched. A failed learn never drops a binding already held.

Walk
~~~~

The first victim is in way v0, a two-bit counter that advances with every walk. The victim entry (taken from the probe) is copied into the lowest free stash slot, the new entry is written over it, and the sequencer waits for the answer. Then it probes the victim's key. If a candidate in a way other than the one the victim came from is free, the victim is written into the lowest such way, and its stash slot is freed when that write is answered. Otherwise the next victim is taken from way (from + 1) mod 4, where from is the way the current victim was displaced from. The next victim is copied into a second slot and the current one is written over it, and the first slot is freed when that write is answered. A walk therefore holds at most two slots. The stash slot is written no later than the edge at which the WRITE that overwrites its entry leaves the LRN, and it is freed only after the answer to the WRITE of its new place has reached the LRN's port register. The three edges on each bus are margin on top of this rule, not part of it.

A move is one eviction, a WRITE over an occupied entry, and a walk makes at most eight. The victim of the eighth move is probed once more and written to a free candidate if it finds one. Otherwise it stays in its slot as a resident. There is always room, because walks start with two free slots and fewer than six residents. LEARNED is notified for the new key once its write is answered. Moved victims and a victim left as a resident are not notified.

A moved victim is written with the age that its probe returned, raised to 3 if the probe returned its hit bit set or a lookup hit it during the move. A hit on its old place after the probe is returned in ``rb_hit`` by the WRITE that overwrites that place, and a hit on its stash copy sets the slot's hit bit. A hit on the stash copy after the victim's own WRITE has left the LRN, before lookups can see its new place, is found when that WRITE is answered, and the same WRITE is then sent again with age 3 before the slot is freed. A victim that stays as a resident keeps these hits in its slot's hit bit. This keeps a victim that was in use from being aged out by the next sweep step.

Residents
~~~~~~~~~

When a victim settles as a resident, the sequencer keeps the four candidate indices of its last probe beside the slot. A resident is walked again from its own slot, using one more free slot, under the same rules as a walk. A retry writes the resident into its lowest free candidate in any way; otherwise it walks with its first victim in way v0, as for a new key. A resident that a retry leaves in the stash again counts as the newest. The sequencer does this only when a retry is owed and the event FIFO is empty, and it takes the oldest resident first. Each retry uses up one owed retry. Retries are owed in two cases:

- A removal frees a candidate of a resident. The removals are a DELETE or AGE_DELETE that removes its entry, an INVALIDATE, and a double error in both copies that clears a valid bit. One retry is then owed for each resident held.
- A retry ends by writing its last entry into a free candidate. One retry is then owed for each resident still held.

Each of these sets the number of owed retries anew rather than adding to it. A retry that ends with a resident again owes nothing more. An event that arrives first can take the freed place. The retry then starts a walk through the full set, which can leave a resident again.

We retry only on these triggers to avoid a livelock. When a resident was walked whenever the event FIFO was empty, the resident of a fully colliding set was walked back to back for as long as the block was idle. The set's entries kept moving, so sweep steps were missed or doubled and age-out reports went stale. The resident itself was never aged, because a slot held by a walk is not aged. The aging bench run found this.

A resident is not retried when a place is freed that is not one of its own candidates, even though a longer walk through that place could now succeed. It stays in its slot until one of its candidates is freed, or until it is deleted or ages out. We accept this, because the resident stays visible to lookups meanwhile and is aged like any other resident.

Lookups and learns compare residents like any other stash entry, so a roam of a resident key updates the stash slot.

Delete
~~~~~~

A delete is by key. The stash is searched first. Otherwise the key is probed and a DELETE goes to the way that matched. A delete of a key that is not held answers NOT_FOUND.

Sequencer priority and notification room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs one operation at a time to its end, and picks the next one in this order: a pending age-out or error report, a CPU command, an event, an owed resident retry. A learn, a retry or a report starts only when the notification FIFO has room for two words (its own final word and one UNCORRECTABLE word).

A probe can meet a double error in both copies of all four candidates, so one operation can produce up to five words, more than the two it reserves. The extra UNCORRECTABLE words are pushed while there is room and are otherwise counted but not queued. The room is the FIFO's free places at the operation's start, less the words the operation pushes, plus the words that the port takes meanwhile, counted one cycle after each transfer so that ``nt_ready`` drives only the output register. ``CNT_UNCORRECTABLE`` counts every one.

Notifications come only from work that the CPU did not start. CPU commands produce none, so they are served even when the FIFO is full. They are started by a register write and polled, so APB never waits on the sequencer, and a CPU that stops draining notifications while it waits for a table command cannot hang the block. A CPU READ, WRITE or RAW_WRITE with an index of ``WAY_ENTRIES`` or more ends with status FAILED and sends nothing on the update bus.

Aging
-----

The top counts ``AGE_INTERVAL`` cycles (default 1,200,000,000, one second, with values below 4,096 taken as 4,096) while ``CTRL.age_enable`` is set and then sends a one-cycle ``age_tick`` to every WAY and to the LRN. A write of ``AGE_INTERVAL`` restarts the count, and the first tick comes max(``AGE_INTERVAL``, 4,096) cycles after ``CTRL.age_enable`` is set. On a tick each WAY starts a sweep over all its indices. One tick that arrives during a sweep is remembered, and further ones are dropped.

At 512 entries and 70% occupancy under full lookup load a sweep takes about 3,100 cycles, less than the minimum interval of 4,096, so each tick ages every entry once. At 1,024 entries a sweep would not fit in the minimum interval, which is one of the reasons for 512. The sweep pauses while a report is pending, so a sweep that reports many entries takes longer than this.

A sweep step reads a valid entry from one copy (the other copy on a double error) together with its hit bit. The hit bit is sampled and cleared in the same cycle, so a lookup hit after that counts toward the next sweep.

- Hit bit set: age becomes 3 and the corrected entry is written back to both copies.
- Hit bit clear and age above 0: age is decreased by one and the entry is written back.
- Hit bit clear and age 0: the WAY raises an age-out report (``ao_kind`` = 0) with the index and key and writes nothing.
- Both copies bad: the WAY clears the valid bit and raises an uncorrectable report (``ao_kind`` = 1).

A sweep step uses only free macro cycles, and the write back also scrubs single errors. A command always wins over a sweep step on the same index. The step is done wholly before the command or wholly after it, on what the command left, and no sweep write lands after a command has written, deleted or invalidated the entry. A command waits for a pending sweep write to its own index, so it never reads a half-aged entry. The sweep abandons its reads in flight whenever a command arrives and issues them again from the first index not yet stepped.

The sequencer answers an age-out report with an AGE_DELETE by key to that way, and an uncorrectable report with an INVALIDATE. The WAY drops ``ao_valid`` in the cycle it answers that command. The AGE_DELETE removes the entry only if the key still matches, the age is still 0 and the hit bit is still clear, and AGED_OUT is notified only when it did. A binding that was renewed by a learn or hit by a lookup after the report is kept.

Learned entries, CPU inserts and roams start at age 3. An entry that is never hit is reported at the fourth sweep step that reaches it. That is normally three to four intervals after it was written, less the time the sweep takes to reach its index. A CPU WRITE stores the age given in its data.

Walks make this less exact. A victim keeps its age, but its new index in another way may lie behind or ahead of that way's sweep, so the sweep in progress steps it twice or not at all, and its report comes one interval early or late. A walk that moves a key after its report and before the AGE_DELETE makes the report stale. The AGE_DELETE then finds no match in the reported way and AGED_OUT is not sent, and the entry is reported again from its new place by a later sweep. The LRN ages its resident stash slots on the same tick with the same rules and deletes a resident that reaches age 0 with its hit bit clear itself, notifying AGED_OUT. Slots held by a walk in progress are not aged, which includes a resident while it is being retried.

Error handling
--------------

- A single error is corrected on every read. Lookups count it, and the WAY's sweep writes the corrected entry back.
- A double error on a lookup is a miss and is counted in ``CNT_LOOKUP_DBE``.
- A probe, a victim read, a READ or a sweep step that finds a double error reads the other copy. If both copies are bad the entry is never rewritten. The WAY clears its valid bit, and it is reported as UNCORRECTABLE with its way and index. For a CPU READ, and a DELETE that finds no key, the status is UNCORRECTABLE instead.
- A probe candidate whose valid bit was cleared this way counts as free.
- RAW_WRITE lets the CPU plant single and double errors in either copy for test.

Snoop extraction
----------------

A frame is taken when ``sn_valid`` and ``sn_ready`` are both high. Header byte n is ``sn_header[511-8n -: 8]``, so byte 0 is in the top bits and the last byte is 63. The LRN registers ``sn_valid`` and the data at its port and uses a two-entry skid buffer. A full event FIFO holds ``sn_ready`` low. Frames already taken but not yet in the FIFO count against its room, so ``sn_ready`` can fall a few cycles before the FIFO is full.

.. list-table::
   :header-rows: 1

   * - Metadata bits
     - Meaning
   * - ``sn_meta[9:0]``
     - access point of the ingress tunnel
   * - ``sn_meta[11:10]``
     - kind: 0 DHCP, 1 ARP, 2 roam notification, 3 reserved (malformed)
   * - ``sn_meta[15:12]``
     - ignored

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Check
   * - 0 to 5
     - destination MAC
     -
   * - 6 to 11
     - source MAC
     -
   * - 12 to 13
     - TPID
     - ``16'h8100``, else malformed
   * - 14 to 15
     - TCI
     - VLAN = TCI[11:0]
   * - 16 to 17
     - EtherType
     - per kind
   * - 18 on
     - L3 header
     -

For DHCP and roam frames the IPv4 header must have version 4, IHL of at least 5 and protocol 17 (byte 27). Its length is L = 4 x IHL bytes, and the UDP header follows at byte 18 + L.

.. list-table::
   :header-rows: 1

   * - Kind
     - EtherType
     - Further checks
     - Client MAC
     - Client IPv4
     - Access point
   * - ARP
     - ``16'h0806``
     - none
     - sender hardware address, bytes 26 to 31
     - sender protocol address, bytes 32 to 35
     - ``sn_meta[9:0]``
   * - DHCP
     - ``16'h0800``
     - UDP destination port (bytes 18 + L + 2 and 3) is 68
     - destination MAC, bytes 0 to 5
     - IPv4 destination, bytes 34 to 37
     - ``sn_meta[9:0]``
   * - roam
     - ``16'h0800``
     - UDP destination port is 5246
     - bytes P + 2 to P + 7
     - bytes P + 8 to P + 11
     - bytes P to P + 1, bits [9:0]

Here P = 18 + L + 8 is the start of the roam payload. Every check on bytes that lie within the 64 bytes is made first, and a frame that fails one is dropped and counted as malformed. A frame that passes them all but needs a byte beyond byte 63 is dropped and counted as truncated. The UDP port is checked whenever it fits, so a roam frame with IHL 7 to 10 and a wrong port is malformed, and with the right port it is truncated.

.. list-table::
   :header-rows: 1

   * - IHL
     - Last byte needed (DHCP)
     - DHCP
     - Last byte needed (roam)
     - Roam
   * - 5
     - 41
     - taken
     - 57
     - taken
   * - 6
     - 45
     - taken
     - 61
     - taken
   * - 7
     - 49
     - taken
     - 65
     - truncated, or malformed on a wrong port
   * - 8 to 10
     - 53 to 61
     - taken
     - 69 to 77
     - truncated, or malformed on a wrong port
   * - 11 to 15
     - 65 to 81
     - truncated
     - 81 to 97
     - truncated

The key is ``{VLAN, IPv4}`` and the tag is the VLAN-to-group map entry of the VLAN. The event ``{key, MAC, tag, access point}`` goes into the event FIFO.

The VLAN-to-group map holds 4,096 tags of 16 bits in two ``cbt_ram_256x128``. VLAN[11] picks the macro, VLAN[10:3] the word and VLAN[2:0] the 16-bit lane, with lane 0 in bits [15:0]. The CPU writes it one tag at a time through the sequencer, which reads the word and writes it back with one lane changed. The map ignores a write request while a read-modify-write is in progress, so the sequencer waits for ``map_busy`` to fall before it sends one. The map is not reset.

Notifications
-------------

The notification FIFO holds 64 words and is drained on ``nt_valid`` and ``nt_ready``. ``nt_valid`` and ``nt_data`` come from flops and hold until a cycle in which ``nt_valid`` and ``nt_ready`` are both high, and the next word can follow in the very next cycle.

``nt_ready`` is the one LRN input that is not captured by a port register, because that would allow only one word every two cycles. It drives the load enable of the output register and of the two-word buffer in front of it, a few gates within its 333 ps input budget. The read of the FIFO macro is decided from flops alone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - type: 1 LEARNED, 2 MOVED, 3 AGED_OUT, 4 INSERT_FAILED, 5 UNCORRECTABLE
   * - [59]
     - entry is in the stash
   * - [58:57]
     - way
   * - [56:46]
     - index, zero-extended to 11 bits
   * - [45:44]
     - zero
   * - [43:0]
     - key (zero for UNCORRECTABLE)

For a stash entry the stash bit is set, the way field is zero and the index field holds the slot number, the same number that STASH_READ takes. For INSERT_FAILED the way and index are zero.

Protocol model
--------------

The update protocol is checked in Murphi. There are two models under ``model/murphi``, run by ``make model`` there. Both use the smallest sizes at which requests collide, and they check these properties at every state:

- a key that is present is visible in the stash or in one of its ways with its current binding
- no copy of a key holds an old binding, and no copy of a deleted key remains
- at most one live copy of a key exists, except a walk's stash copy beside the equal way copy
- no more than the allowed residents are held, and a walk holds at most two slots
- a resident is held beside a free candidate only while a retry is owed (the message model)
- the sequencer always returns to idle, and a CPU command always completes (the pipeline model has no CPU)

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Size
     - States
     - Time
   * - ``cbt_update``
     - messages between the sequencer and the WAYs in queues of any delay, learns, walks, residents and the retries owed after a removal, CPU deletes, WAY and stash aging with age-out reports, the notification FIFO and a CPU that drains it only between its own commands
     - 2 ways of 1 entry, 3 keys, 3 slots, 1 resident, 2 moves
     - 5.2 million
     - 159 s
   * - ``cbt_pipeline``
     - one clock edge per step with the register depth of both buses, the macro taken by lookups in up to two cycles of three, the WAY's sweep reads and writes in free cycles, learns, walks, residents and stash aging
     - 2 ways of 2 entries, 3 keys, 3 slots, 1 resident, 1 move
     - 2.4 million
     - 167 s

A message that the receiving state does not expect (an answer that no command asked for, a second command for a WAY that holds one, a second report before the acknowledge, an AGE_DELETE without a report) is an error in the models. Hit bits are not held in the state. Because a lookup can hit a present key in any cycle, each place that reads a hit bit takes either value.

Each model carries the rules that it showed to be needed as switches, and ``make model`` also runs it once with each switched off and requires an error. The counterexamples found that way decided these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
     - Bench run
   * - AGE_DELETE checks age 0 and hit clear
     - ``cbt_update``: a key ages to 0 and is reported, a learn of the same key renews it, and the AGE_DELETE then removes the renewed binding
     - ``+test=aging``
   * - No sweep write lands after a command has written or deleted its index
     - ``cbt_update``: the sweep reads a key, a CPU delete removes it, a learn writes it again with a new access point, and the late sweep write restores the old one. ``cbt_pipeline``: the sweep reads a key, a roam rewrites it in place, and the sweep write restores the old access point
     - ``+test=aging``
   * - A victim's slot is freed on the WRITE's answer only
     - ``cbt_update``: a slot freed when the WRITE is sent leaves the victim in neither place until the write. ``cbt_pipeline``: a slot freed a fixed five edges after the WRITE leaves the LRN (one more than the write needs without waiting) loses the victim when lookups hold the macro for two cycles in a row
     - ``+test=relocate``
   * - Operations start only with room in the notification FIFO
     - ``cbt_update``: with a sequencer that stalls whenever the FIFO is full, the CPU's delete stalls in mid-operation, and the CPU, waiting for it, never drains the FIFO (a deadlock)
     - ``+test=cpu``
   * - A removal that frees a resident's candidate owes a retry
     - ``cbt_update``: two keys fill both ways, a third walks and settles as a resident, an age-out removes one of the two, and the resident stays in the stash beside its free candidate with no retry to come
     - ``+test=walks``

What we had to decide while writing the models is now part of this specification: the AGE_DELETE conditions, the sweep write that never follows a command to its index, freeing a slot on the answer, the notification room rule, sampling and clearing the hit bit at the sweep read, the age of a moved victim, not aging slots held by a walk, and a lookup that sees the stash, the valid bits and the macros at one point in time. The relative order of ``ao_*`` and ``rb_*`` matters too. Because both travel the same register depth, the LRN never sees a stale report after the answer that acknowledged it.

The models leave out the SEC-DED errors and the commands that serve them (READ, RAW_WRITE, INVALIDATE), the VLAN map, the extractor, CPU writes and inserts, the choice of the next victim way among four, and the delay between a lookup and its hit bit. The message model scales age 3 down to 1 and the eight moves down to two. Its ways have one entry each, so every removal frees a candidate of every resident and the limitation of section "Residents" cannot arise in it. The pipeline model leaves out deletes and age-out reports, which the message model covers, scales the idle slot to one in three cycles, and lets both WAYs' sweeps step in the same free cycles. Because it has no removals, it lets a retry start in any idle cycle without an event, which includes every cycle in which one can be owed. Both models hold at most one resident, so in them a retry that placed its entry owes no further retry.

The livelock that led to the retry rule is a matter of priority and timing. The message model picks freely among the rules that can fire and assumes no fairness, and the pipeline model takes retries freely, so neither can show it. The aging bench run found it.

Floorplan
---------

The die is a 2:1 rectangle, long west to east. The four WAYs stand in a two-by-two array around a north-south spine. The LRN sits at the north end of the spine under the snoop pins, and the hub (all of the top's own logic) at the south end beside the lookup and clock pins. Every WAY faces the spine with its pins, so the merge, the fan-out and the update buses are short and equal for all four.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Placement
   * - die
     - 561.2 x 280.8 um, 2:1
     -
   * - WAY
     - 156.8 x 125.3 um (core 152.5 x 121.0)
     - ``u_way0`` R0 north-west, ``u_way1`` MX south-west, ``u_way2`` MY north-east, ``u_way3`` R180 south-east
   * - spine
     - 207.5 um wide between the WAY columns
     - the LRN in its middle, the pass-through stages beside it
   * - LRN
     - 77.3 x 194.4 um (core 73.0 x 190.1)
     - north end of the spine
   * - hub
     - 77.3 x 56 um
     - south end of the spine, under the LRN
   * - channels
     - 10 um, at most 12 um
     - die margins, WAY to WAY, LRN to hub

The WAYs set the die's height, and the spine takes the width that a 2:1 die leaves. It is wider than the LRN, so the pass-through stages stand in the spine on either side of the LRN, where their flops have room and their wires stay short.

Inside a WAY, in its own R0 frame, the four macros stand in one row along the north edge, which is the die edge for every copy. From the west they are copy A's two macros (MY and R0) facing one 18 um pin channel, copy B's first macro (MY) with an 18 um channel of its own, and copy B's second macro (MY), whose pins face the logic directly. At 10.8 um the nets from the corner to copy B's first channel could not turn down it and crossed the second macro, where only M5 is free, and global routing overflowed; with copy B's macros facing one shared channel the band carried all four macros and overflowed too (fourth-pass record). The logic sits in the 36.7 um band south of the row and in the corner next to the spine, where the pins are. Each pin edge keeps a 2 um strip for about five hold buffers on each macro input. The band carries the read data and the inputs of three macros to the corner. With two shared channels and a 28 um band it overflowed at global placement, so the WAY was made taller, not denser (see the run records).

Pass-through bits run straight west to east on M6 over the WAYs, each bit at its own height. Stage 1 flops stand in the spine west of the LRN and stage 2 east of it, about 190 um from their pins. Port buffers stand in the die margins. The update, read-back and lookup buses run north to south on M7 and in the spine.

Partitions route and strap on M1 to M5. The top routes on M1 to M7 and carries power on M8 and M9, joined to each partition's M5 straps by via stacks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - lookup
     - south, western half
   * - pass-through
     - in on the west, out on the east
   * - snoop, notification, APB, scan
     - north
   * - ``clk``, ``rst_n``
     - south, middle

Clock tree and scan
-------------------

The tree is built for an insertion delay of at most 595 ps and a skew of at most 100 ps over every register at SS, the partitions' registers included. The top's tree is built to the partitions' clock pins and delays its own registers to match the latency inside the partitions. Gated and ungated registers are balanced to the same arrival, port registers included.

The partitions' latency is partly wire, so it shrinks less from SS to FF than the top's cell delay does. We expect the top's registers to arrive about 55 ps early at FF, so the paths between the hub and the partitions' port registers get hold buffers, and the partitions' port budgets leave room for them.

Each WAY has three scan chains and the LRN two. There are 16 scan chains at the top: chains 0 to 11 in the ways (three each, way 0 first), 12 and 13 in the LRN, 14 on ``clk`` in the top and 15 on ``apb_pclk``. A chain never mixes the two clocks. Chains 0 to 13 run from a top-level scan input through one partition to a top-level scan output, and no chain links flops of two levels, so there is no edge at which two clock trees meet in a chain and no lockup latch is needed. A chain that is later made to pass from one level's flops into another's needs a lockup latch (``DLLx1``) at that edge, because the partitions' registers and the top's are balanced only to within the skew limit.

The scan flops are ``SDFH`` cells. ``SDFHx1`` has only a QN output, so every flop passes the inverse of its scan input down the chain, and a bit is inverted once for each flop it passes. A scan shift simulation must account for this.

Power
-----

Static IR drop is at most 3% per rail in total. Because the drops of the levels add, we give 2% to the top and 1% to each partition. Macros are taken at 3 mW for each 256x128 and 1 mW for each 64x64. The chip feeds VDD and VSS through bumps on M9, each rail every 50 um in both directions, and the top's sign-off feeds from those points.

Sizes and margins
-----------------

Outline
~~~~~~~

The outlines follow from the synthesized netlists at 512 entries.

- Each partition's core is its macro area plus its standard cells and taps, divided by the target utilization, 52% in the WAY and 54% in the LRN. The cells are taken from synthesis with the scan flops' extra area and 15% for the clock tree, repair and hold buffers. Utilization is measured at the routed database.
- The WAY's height is the macro height plus the logic band, and the band must carry every wire from the pin channels to the corner by the spine. Its width then follows from the core area.
- The die's height is two WAYs and three channels. Its width is twice its height, and the spine takes what the two WAY columns and their margins leave.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (um\ :sup:`2`)
     - Standard cells and taps
     - Target utilization
     - Core (um)
   * - WAY
     - 4 x 16.72 x 84 = 5,618
     - 3,862 + 108 um\ :sup:`2` planned
     - 52%
     - 152.5 x 121.0 = 18,446 um\ :sup:`2`
   * - LRN
     - 2 x 1,404 + 3 x 8.36 x 28 = 3,511
     - 3,883 + 84 um\ :sup:`2` planned
     - 54%
     - 73.0 x 190.1 = 13,877 um\ :sup:`2`

The first placement, at 1,024 entries, gave a WAY 162 um tall and a die of 530 x 354 um (1.5:1). At 512 entries a WAY of 200 x 112 um gave a 2:1 die with 10 um channels, but only 40% utilization in the WAY. The WAY is now sized for 52%, and the spine takes up the width.

The partition port budgets are derived in the Integration notes, section "Partition port budgets".

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - lookup pin to input register
     - 833 - 333 - 25 = 475 ps
     - register beside the pin
   * - pass-through pin to stage 1
     - 833 - 375 - 25 = 433 ps
     - 230 um of M6 without a repeater, about 150 ps
   * - WAY macro to select register
     - 833 - 240 - 25 = 568 ps, less setup
     - select logic at the foot of its copy's macros, after the derated 240 ps clock to output
   * - WAY output to hub merge
     - one cycle
     - at most 150 um

SLVT cells are at most 25% of each level's cells. Long paths are fixed in the RTL until placed slack at SS is within 5% of the period.

Lookup latency
~~~~~~~~~~~~~~

The pipeline table gives a latency of 8 cycles against the limit of 10. The two spare cycles are kept for the case where a partition's port register cannot be reached in one cycle from the hub after placement.

Throughput
~~~~~~~~~~

The block must take one learn every 64 cycles at 70% occupancy while the pipeline leaves one idle slot in 16. The estimate below counts the register stages. A command crosses three edges from the sequencer to a WAY's port and three back, and the sequencer takes one cycle to decide. Inside the WAY a PROBE takes 8 cycles and a WRITE 6 when no lookup holds the macro, so a probe round trip is about 3 + 8 + 3 + 1 = 15 cycles and a write with its answer about 13.

- All four candidates of a new key are occupied with probability 0.7\ :sup:`4` = 0.24.
- A walk step finds the victim's other three candidates occupied with probability 0.7\ :sup:`3` = 0.34, so a walk takes 1 / (1 - 0.34) = 1.5 steps on average, or 0.37 steps per learn.
- A walk step is a write and a probe, about 28 cycles.
- A learn of a new key then takes about 15 + 13 + 0.37 x 28 = 38 cycles.
- Under full lookup load a write waits for its macro. With two macros in a copy, one lookup pair leaves a given macro free in both copies in one cycle of four, so with the idle slot a write finds its macro free in about 5 cycles of 16 and waits about 2 cycles on average. The idle slot bounds the wait to 15 cycles. A read needs only one copy and seldom waits. The 1.37 writes of a learn add about 3 cycles, so a learn takes about 41.
- Holding 70% needs one delete (an age-out) per new key. An AGE_DELETE reads like a probe, about 15 cycles more.

The sequencer is then busy about 56 of the 64 cycles. This margin is small, and the top-level workload run (``FIGURE learn_interval_cycles``) will replace the estimate. A unit bench of the sequencer measured 37.5 cycles per learn at 70% occupancy while the WAY's commands were still one cycle shorter, which agrees with the count above. Aging runs in the WAYs beside the sequencer.

ECO revision
------------

The next floorplan revision moves the pass-through exit to the eastern half of the south edge and raises the lookup port budgets to 417 ps. The ECO runs on the base's routed top and leaves every other pin, the macros and the partitions in place. The stage 2 flops stay where they are, because every flop keeps its clock leaf, and a flop moved 250 um from its leaf would arrive about 150 ps late with a clock slew far above 60 ps. Only the 576 output buffers move, about 6% of the top's other cells against the 8% allowed. On the first-estimate die of 540 um the new pins lie at x = 310 to 540 um, with the northern bits on the western pins, and each bit runs on M6 and down on M7 over ``u_way2`` and ``u_way3`` for at most about 260 um. Stage 2 is built from ``SDFHx4`` in the base for this reason. The lookup registers beside the pins leave 833 - 417 - 25 = 391 ps, so no lookup cell should need to move.
