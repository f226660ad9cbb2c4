Specification
=============

Chittoor-TCU checks every DMA burst of one master cluster against the
allocation tags held in tag storage. It sits between the cluster's AXI4 port
and the NoC. Each 16-byte granule of memory has a 4-bit allocation tag, and
every access carries a 4-bit pointer tag on AxUSER. A burst whose granules
all carry its pointer tag passes unchanged. A failing write is dropped and a
failing read returns SLVERR, unless the master is set to pass the access and
log the fault. The SoC carries three of these units, one per DMA cluster.

The ports, registers and outcomes are in :doc:`interface`, and the partition
ports in :doc:`partitions`. This page describes how the unit is built and
derives its main sizes, latencies and margins.

Data flow
---------

A burst enters on the slave port (``s_axi_``) at the west edge. The top level
accepts its address, allocates an entry in the transaction table of the
ordering partition ``u_order`` and cuts the burst into lookups, one for each
aligned 512-byte chunk that it touches. The slice router sends each lookup to
one of four tag-cache slices (``u_slice0`` to ``u_slice3``), chosen by the
line number. A slice compares the pointer tag against up to 32 allocation
tags in one cycle and sends one result back to ``u_order``. A slice that
misses asks ``u_order`` to fetch the 64-byte tag line over the tag-fetch
master (``tf_axi_``).

Write data streams west to east through write staging in ``u_order`` and
leaves on the NoC master port (``m_axi_``) at the east edge once the check
has passed. A read is issued to the NoC at once, and its data streams east to
west through read staging, to leave on ``s_axi_`` once the check is done.
Responses retire per ID in order. The register ring node, the register block
and the fault record sit in a strip along the south edge.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Macros
     - Signal layers
   * - ``tcu_top``
     - 1
     - 10,000 of its own
     - none of its own
     - M1 to M7 (M8 and M9 carry power)
   * - ``tcu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - 2 x ``fakeram_256x128``, 2 x ``fakeram7_64x28``
     - M1 to M5
   * - ``tcu_order``
     - ``u_order``
     - 20,000
     - 4 x ``fakeregfile_128x64``
     - M1 to M6

Both partitions are hardened and placed as blocks in ``tcu_top``. Unique
logic is about 52,000 cells and the placed total about 118,000, with 20
macros. Every count is an estimate until trial synthesis.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Clocks
   * - ``clk_core``
     - 0.909 ns (1.1 GHz)
     - 27 ps / 8 ps
     - all AXI4 ports, slices, ``u_order``, register block, fault record
   * - ``clk_ring``
     - 10 ns (100 MHz), asynchronous to ``clk_core``
     - 27 ps / 8 ps
     - ring node and ``fault_irq``

The modes are functional (``func``) and scan shift (``shift``). In shift, the
tester drives both clock ports at 10 ns and ``scan_en`` is 1. Timing is
closed at the SS corner (0.63 V, 100 C), and hold is also checked at FF.

Address and tag mapping
-----------------------

A 64-byte tag line holds 128 tags and covers 2 KB of data. The fields of a
40-bit address are used as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 39:11
     - Line number L. The line is read from ``TAG_BASE`` + 64 x L.
   * - 12:11
     - Slice number. Neighbouring lines go to different slices.
   * - 18:13
     - Set within the slice (64 sets).
   * - 39:19
     - Address tag (21 bits).
   * - 10:9
     - Chunk of the line, and the word of the line in the 256x128.
   * - 8:4
     - Granule within the chunk (32 granules).

The tag of granule g of a line (g = address[10:4]) is bits 4g+3:4g of the
line, with byte b of the line in bits 8b+7:8b. A chunk's 32 tags are exactly
one 128-bit word of the line, which is word {set, address[10:9]} of the
way's 256x128.

A 64x28 word holds the address tag in bits 20:0, the valid bit in bit 21 and
even parity over bits 21:0 in bit 22. Bits 27:23 are written 0. An all-zero
word is therefore invalid with good parity.

A lookup carries the chunk address (bits 39:9), a 32-bit granule mask, the
pointer tag and the table entry. The mask has a bit set for each granule that
holds a byte that one of the burst's beats addresses, under AXI4's rules for
its size, length and burst type. Narrow, unaligned, WRAP and FIXED bursts are
therefore checked only where they access, whatever the write strobes are.

A burst is checked when its master (ID[7:4]) is in enforce or log-only mode
and its start address lies in the window [``CHK_BASE``, ``CHK_LIMIT``). Both
bounds are multiples of 4 KB, and no AXI4 burst crosses a 4 KB boundary, so a
burst lies wholly inside or wholly outside the window. The window compare
uses address bits 39:12 alone.

Transactions
------------

A burst leaves the AW or AR register slice only when ``u_order`` has a free
entry in its 32-entry transaction table that the burst's lane may take. The
AW and AR register slices take an address whatever the table holds, and each
keeps up to two bursts that wait there for an entry. A lane holds at most 27
entries, so the slave port accepts at most 29 bursts of one direction and 36
in all before a response is taken. The top chooses the entry and sends it with the address
fields on ``al_rd_`` or ``al_wr_``. The entry records the ID, direction,
master mode, number of lookups (0 to 8) and the check result.

The read lane takes the highest free entry and the write lane the lowest, so
both lanes can take one in the same cycle while two or more are free. An
entry is free again from the edge after the handshake of its write response
or of its read's last beat. A lane that holds 27 entries takes no other until
one of its own is freed, so the other lane always has at least five. Bursts
that wait in the table for something other than an entry, reads for read
staging beyond a NoC read latency of 90 cycles or writes for their W data,
therefore never hold more than 27 entries, and five carry 32-beat hitting
bursts of the other direction at one beat per cycle (the ``share`` test of
the top testbench).
When one entry is left, it goes to the lane that holds the turn. The turn
passes to the other lane when its holder takes the last entry, and in every
cycle in which its holder has no burst waiting or holds 27 entries. A burst
that waits for an entry while its lane holds fewer than 27 therefore gets,
at the latest, the second entry freed after it reaches its lane, however the
frees are spaced. A burst whose lane holds 27 gets, at the latest, the
second entry freed counting from the first of its lane's own entries to be
freed.

Writes
~~~~~~

Writes are issued to the NoC in acceptance order, because AXI4 write data
carries no ID. W beats enter write staging, a 128-beat FIFO, as they arrive.
When every lookup of the oldest unissued write has passed, its AW goes to the
NoC and its beats stream out of staging. A failing write in enforce mode is
not issued. Its beats are read out of staging and discarded, and it returns
SLVERR. A burst longer than 130 beats (128 in staging and 2 in the W register
slice) keeps the cluster waiting on W until its check passes and staging
drains.

Reads
~~~~~

Reads are issued to the NoC at once, as sub-bursts of at most 32 beats that
never cross a 512-byte boundary. A non-modifiable read (ARCACHE[1] = 0) of 16
beats or fewer, and every WRAP or FIXED read, is never cut and takes at most
16 staging beats. Sub-bursts of one read leave in address order with the
read's entry number as ARID, so the NoC returns them in order. A sub-burst is
issued only when read staging has reserved all its beats. Outside reset the
unit therefore never deasserts ``m_axi_rready`` or ``m_axi_bready``. A failing
read in enforce mode returns every beat as SLVERR with zero data.

Retire rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Entry
     - Ready to retire when
   * - any
     - Its check is complete and no older live entry has the same ID and
       direction (a predecessor pointer for each entry).
   * - read
     - It also has a beat in read staging. Beats of different IDs interleave
       on ``s_axi_`` R beat by beat, and ``rlast`` marks the original
       burst's last beat.
   * - passed write
     - The NoC's B response has arrived.
   * - dropped write
     - Its WLAST has been accepted and discarded.

Among ready entries the oldest wins (32 x 32 age matrix). B responses leave
in retire order, whether they came from the NoC or are the SLVERR of a
dropped write. Because a read is ready only while it has data, a read that
waits for the NoC never holds the R channel from another ID.

Faults
~~~~~~

A failing granule (a mismatch, or a tag fetch with an error response) fails
its chunk, and a failing chunk fails the burst. ``u_order`` reports each
failing burst once on ``flt_``, and the fault record at the top keeps the
first fault (granule address, ID, direction, pointer tag, allocation tag,
cause), a saturating count and an overflow bit. It drives ``fault_irq``
through a ``clk_ring`` flop while it holds a fault and the interrupt is
enabled.

Units and pipeline
------------------

The top holds the ``s_axi_`` port stage, the splitter, the slice router, the
``m_axi_`` port stage, the register ring node (``clk_ring``), the register
block and fault record (``clk_core``), the reset synchronizers and the
tag-fetch port buffers. Every top-level port goes straight into a flop or
comes straight from one, through register slices on all five channels of
each AXI4 interface. Every partition port is registered on both sides, and
flow control across a boundary uses credits, never a combinational ready.

The splitter has a read lane and a write lane. A burst touches at most two
tag lines, and each lane emits one lookup per line per cycle, so a lane can
emit two lookups in a cycle when they go to different slices. The router
gives each slice at most one lookup per cycle, round robin between the lanes,
and holds a credit count (eight) for each slice's input FIFO.

The lanes, the router and the ``lk_`` registers share the E0 to E1 cycle,
and the ``lk_`` registers of the far slices lie across ``u_order`` from the
``s_axi_`` registers, so the router decides from signals that come straight
from flops. Each lane offers a line to the router before it knows whether
the line has a lookup: a line in a split always, and the lines of a fresh
burst whenever a table entry is free. The router picks the slot and the
lookup fields from these offers, and the winner sends only if its line has
a lookup. A fresh burst that is outside the window, or whose second line it
does not reach, can therefore hold a slice's slot for that one cycle, and
the other lane is favoured in the next. The lookup fields of an odd slice
come from line 1 unless the burst starts in the page's upper line, and those
of an even slice always from line 0. The credit counter counts each lookup
at the edge after it is sent.

Edge table
~~~~~~~~~~

Hit latency is counted in ``clk_core`` edges after the address handshake at
edge E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - E0
     - ``s_axi_`` AW or AR register slice (address handshake)
   * - E1
     - Splitter and router output register at the top
   * - E2
     - Slice input register, which drives the SRAM addresses
   * - E3
     - Both ways' 64x28 and 256x128 read
   * - E4
     - Address-tag compare, parity, hit way and miss-merge decision
   * - E5
     - 32 tag compares under the granule mask, first failing granule, slice
       result register
   * - E6
     - ``u_order`` input register
   * - E7
     - Transaction table entry updated

Hit latency
~~~~~~~~~~~

The lookups of one line leave the splitter one per cycle from E1, so the k-th
lookup of a line (k from 1) leaves at E(k) and its result reaches the table
at E(k+6). The two lines of a burst go to different slices and proceed in
parallel. The entry is complete when the last result arrives, at E(n+6),
where n is the largest number of chunks that the burst touches in one line.

.. list-table::
   :header-rows: 1

   * - Burst
     - Start address (offset in 4 KB)
     - Chunks per line
     - Last lookup leaves
     - Entry updated
   * - 1 beat
     - any
     - 1
     - E1
     - E7
   * - 512 B
     - 0x000
     - 1
     - E1
     - E7
   * - 512 B
     - 0x100
     - 2
     - E2
     - E8
   * - 512 B
     - 0x700
     - 1 and 1
     - E1
     - E7
   * - 1 KB
     - 0x000
     - 2
     - E2
     - E8
   * - 1 KB
     - 0x100
     - 3
     - E3
     - E9
   * - 2 KB
     - 0x000
     - 4
     - E4
     - E10
   * - 2 KB
     - 0x200
     - 3 and 1
     - E3
     - E9
   * - 2 KB
     - 0x100
     - 4 and 1
     - E4
     - E10
   * - 4 KB
     - 0x000 (the only legal start)
     - 4 and 4
     - E4
     - E10

A line has four chunks, so no burst needs more than four lookups on one line
and every burst of up to 4 KB reaches its table entry by E10, within the
10-cycle bound that the cluster sizes its outstanding depth on. The figures
assume no contention: a lookup can wait at the router when the other lane
is given the same slice, and at E2 while a fill or a replay holds the slice's
SRAM read (see below).

Fixed stages to the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

From the table to the ports, every path crosses one partition boundary (one
edge) and then one top buffer, whose output register is both the top's side
of the partition port and the port register (one edge). The rows below count
the registers as built. The top testbench's workload run measures the first one
end to end (``hit_latency_cycles``): a one-beat hitting write shows its AW on
``m_axi_`` 9 cycles after its handshake on ``s_axi_``, and a 4 KB hitting
write 12, so the 4 KB write's check completes at E10, on the bound. The bench
fails any hitting write above 12. The other rows are not measured one by
one.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers after the first event
     - Cycles
   * - Table entry of a hitting write updated, to ``m_axi_awvalid``
     - ``naw_`` output in ``u_order``, ``m_axi_`` AW buffer output
     - 2
   * - ``m_axi_awvalid`` to the write's first ``m_axi_wvalid``
     - staging read of the first beat, ``nw_`` output, ``m_axi_`` W buffer
       output (the staging read starts at the edge that loads ``naw_``)
     - 2
   * - ``s_axi_`` AR handshake to ``m_axi_arvalid``
     - top ``al_rd_`` output, ``u_order`` input, read queue, issue register,
       ``nar_`` output, ``m_axi_`` AR buffer output
     - 6
   * - ``m_axi_`` R handshake of a beat to its ``s_axi_rvalid``, check done
     - top ``nr_`` register, ``u_order`` ``nr_`` input, staging write,
       staging read, the beat's stage at the west end of ``u_order``,
       ``rd_`` output, ``s_axi_`` R buffer output
     - 7
   * - Table entry of a read updated, to its first ``s_axi_rvalid``, beat
       already in staging
     - retire's read-ready flag, read pick, staging read, the beat's stage
       at the west end, ``rd_`` output, ``s_axi_`` R buffer output
     - 6
   * - ``m_axi_`` B handshake to ``s_axi_bvalid``, write at the head of its
       ID
     - top ``nb_`` register, ``u_order`` ``nb_`` input, table update,
       ``fe_`` output, ``s_axi_`` B queue output
     - 5

A 2 KB write whose lookups all hit therefore shows its AW on ``m_axi_`` 12
cycles after its AW handshake on ``s_axi_`` (E10 plus 2).

Read staging and NoC latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read staging holds 128 beats, which is four sub-bursts of 32. A beat's slot
is reserved when its sub-burst is issued and freed when the beat is read out
of staging. Let L be the NoC read latency in cycles, from the AR handshake at
``m_axi_`` to the handshake of the first R beat. The unit's own registers on
the loop are:

.. list-table::
   :header-rows: 1

   * - Side
     - Registers
     - Cycles
   * - AR
     - ``nar_`` output (slots reserved), ``m_axi_`` AR buffer output
     - 2
   * - R
     - ``m_axi_`` R slice, top ``nr_`` register, ``u_order`` ``nr_`` input,
       staging write, staging read (the slot returns to the free list)
     - 5

The first beat of a sub-burst therefore frees its slot 7 + L cycles after
the sub-burst reserved it, and its last beat 31 cycles later. At one beat per
cycle a sub-burst is issued every 32 cycles, and sub-burst j + 4 reuses the
slots of sub-burst j, 4 x 32 = 128 cycles later. One beat per cycle holds as
long as

  7 + L + 31 <= 128, that is L <= 90 cycles.

The workload run of the top testbench sets its NoC model to 90 cycles, within
this latency. Beyond it, read throughput falls to 128 beats per (38 + L)
cycles, and writes keep one beat per cycle beside it, since the reads that
wait for staging hold at most 27 table entries (see Transactions).

Tag-cache slice
---------------

A slice is a 2-way cache of 64 sets with one tag line per way and set. Each
way has a 256x128 for the tag lines and a 64x28 for the address tags. The
slice takes at most one lookup per cycle, answers every lookup with exactly
one result, and keeps the lines it fetches whole.

Miss-merge table
~~~~~~~~~~~~~~~~

The miss-merge table (MMT) holds one entry for each line that the slice is
fetching. It has 24 entries, the size between 8 and 24 that brings the
slice nearest its planned cell count (see Trial synthesis), so ``mq_slot`` and
``fill_slot`` run from 0 to 23. The outstanding line fetches of a slice follow
it. Missed lookups
wait in a 32-entry waiter buffer, linked to their MMT entry.

The decision is made in the E3 to E4 cycle from the lookup's E3 register. Its
line number is compared against every entry as it stands after E3, in
parallel with the SRAM read-out. A miss in the lookup one stage ahead has
therefore already allocated at E4, so back-to-back misses to one line merge.
An install never completes under a lookup's decision, because no lookup
reads the SRAMs between the install's probe read and the edge on which it
writes the new address tag, and the entry closes on that edge.

.. list-table::
   :header-rows: 1

   * - SRAM read
     - MMT
     - Decision
   * - hit in a way with good parity
     - any
     - Hit. The lookup goes on to E5.
   * - miss
     - an open entry for the line
     - Merge. The lookup waits with that entry.
   * - miss
     - no open entry, a free entry
     - Allocate. The entry is written at E4 and the line requested on
       ``mq_``.
   * - miss
     - no open entry, no free entry, or the waiter buffer is full
     - Retry. The lookup enters the retry buffer and reads again.

A lookup returns its credit when it leaves the input register or the FIFO
for E3. A retried lookup waits in a two-entry retry buffer, which issues
ahead of the FIFO. At most two lookups are between E3 and E4 at any time, so
the retry buffer can never overflow.

E5 slot rule
~~~~~~~~~~~~

Every use of E5 is planned when the SRAM read is issued. A lookup issues its
read at E3 only when the E5 slot it will reach two edges later is free.
Waiter replays and install writes take E5 slots by holding back new SRAM
reads at E2. No lookup is ever held between its read and E5, and a miss is
never older than one cycle when it is decided. The SRAM outputs are valid
only in the cycle after the read, so the address tags are compared at once
and the hit way's tag-line word is captured at E4 for the compares that load
E5.

In each cycle the SRAM port and the E3 slot are given out in this order:

#. An install write takes the SRAM port.
#. A waiter replay takes the slot. It reads the fill buffer, not the SRAM,
   so it can share the slot of an install write.
#. Otherwise the lookup at E2 reads both ways.

Lookups stall only at E2. An installed fill holds them for six cycles (the
probe read, one cycle to take the waiter list, and four writes) or for two
cycles plus one for each of its waiters, whichever is more, since replays
share the slots of the install writes.

Fill and install
~~~~~~~~~~~~~~~~

A slice's tag fetches all carry its slice number as ARID, so tag storage
returns its lines whole and in request order. ``u_order`` matches each line to
its MMT entry by a FIFO of entry numbers for each slice. Each slice has two
512-bit fill buffers and returns a ``fill_credit`` when one is freed.

A line is installed only once all four beats are buffered. The install
first reads both 64x28 words of the set (the probe read) and compares them
with the line, as a lookup would. The first row of the table below that
applies gives the victim way. The LRU state is one flop for each set, which
hits at E4 and installs update.

.. list-table::
   :header-rows: 1

   * - Probe read
     - Victim
     - Other way
   * - One way holds the line, valid with good parity
     - That way
     - Written invalid unless it is valid with good parity
   * - A way is invalid or fails parity
     - That way, way 0 if both are
     - Written invalid unless it is valid with good parity
   * - Both ways valid with good parity, neither holds the line
     - The least recently used way
     - Kept

The install then writes the four words of the line in consecutive cycles.
The first write also writes the victim's address tag invalid, and the other
way's where the table says so, and the fourth writes the new tag valid. A
line is therefore never valid in both ways. Only one line is installed at a
time.

The entry's waiters are checked against the fill buffer through E5, one per
cycle, ahead of new lookups and alongside the install. Waiters therefore
never depend on the line staying in the cache. An entry stays open to merges
until the edge after its fill writes the address tag. The fill buffer and the
entry are freed together once the install is done, no waiter is left and no
replay is still in the pipeline.

A fill with an error response is not installed, and its waiters fail with
cause fetch error.

Address-tag parity errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice never trusts a 64x28 word whose parity fails. At a lookup's read
that way misses. The lookup still hits if the other way holds its line, and
otherwise it merges or allocates like any other miss, so its line is fetched
again and the lookup is checked against the fill buffer. At the probe read
of an install, a failing way is taken as the victim, as the table above
gives. Every read that finds an error is counted on ``lkc_parity_error``, by
the rule in :doc:`partitions`.

A line fetched again after an error at a lookup's read is often still valid
in its way, since most errors do not repeat. The probe read finds it there,
and the install rewrites that way, so the other line of the set stays
cached. The outcomes you can see at the slice ports are as follows.

.. list-table::
   :header-rows: 1

   * - Error
     - Outcome
   * - One read of a lookup fails parity, and the line is cached
     - One pulse. The line is fetched once more, and the lookup's result
       comes from the fill buffer. The line is installed in its own way
       again, and later lookups hit both lines of the set.
   * - Every read of a set fails parity (a stuck bit)
     - Every lookup to the set misses and pulses once, and every install in
       the set pulses once more. Each miss that finds no open MMT entry
       fetches its line, and back-to-back misses to one line still merge.
       Every result is correct, and other sets are not affected.
   * - The probe read of an install fails parity
     - One pulse. The failing way becomes the victim, way 0 if both fail,
       and a failing other way is written invalid. The waiters are checked
       against the fill buffer as usual and the line hits afterwards. A line
       that a failing way held is fetched again on its next lookup.

Clearing pass and invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bits live in the 64x28 macros, which no reset reaches. After every
core reset, and on every invalidate, the slice steps through its 64 sets and
writes an all-zero word into both 64x28 at each set, one set per cycle.
``lkc_busy`` is high while the pass runs and resets to 1, since the pass
starts with every reset.

An invalidate arrives on ``lk_`` in order with the lookups. An install that
has begun finishes first, and the pass then clears it. The invalidate closes
every live MMT entry to merges. A closed entry still receives its fill and
serves its own waiters, but its line is not installed, and a later miss to
the line allocates and fetches again. Lookups behind the invalidate wait in
the input FIFO until the pass ends.

Ordering partition
------------------

``u_order`` holds the transaction table, the retire logic, write and read
staging, the NoC response matching and the tag-fetch master.

The table takes four slice result buses each cycle. Each entry counts the
results that name it, so two slices can finish one burst in the same cycle.
Each entry keeps a pointer to its predecessor, the youngest live entry of
its ID and direction when it was allocated, a youngest flag and a waiting
bit. The waiting bit clears when the predecessor retires, so an entry can
retire only as the oldest of its ID and direction. This holds the same
order as a 32 x 32 dependency matrix with 32 pointers of 5 bits. When the
youngest entry of an ID retires in the cycle in which a new entry of that ID
is allocated, the new entry starts without waiting, since nothing older of
its ID is left. The age matrix orders all entries for the oldest-first pick.
Both are updated when an entry is allocated and cleared when it retires.
The write response pick and the read beat pick both use the age matrix,
which gives the fairness rule of :doc:`interface`.

Write staging is two ``fakeregfile_128x64`` side by side (128 x 128 bits),
used as a FIFO. Read staging is another pair. Its slots are allocated from a
free list of 128 flops and linked for each entry, so a read's beats can leave
in order while other reads' beats interleave in the memory. The free list,
the FIFO pointers and the table's valid bits reset in one cycle, and no pass
over the memories is needed after reset.

NoC responses carry the entry number in bits 4:0 of ``m_axi_bid`` and
``m_axi_rid`` and go straight to their entry. The NoC must return them
unchanged.

The tag-fetch master takes line requests from the four slices round robin and
issues ARLEN 3, ARSIZE 4 and ARBURST INCR with the slice number as ARID. It
sends each returned beat to its slice on the fill bus, with the entry
number from the head of that slice's FIFO. ``u_order`` lowers ``tf_rready``
from a flop while any slice has no free fill buffer or its eight-beat return
buffer holds more than one beat, and accepts every beat that arrives up to
four cycles later. Its round-robin pick is registered before the line number
is read, which adds one cycle to each tag fetch, and a fault report leaves
one cycle after the failing check completes.

Fill bus
~~~~~~~~

The fill bus leaves ``u_order`` twice. The north port (``fill_slot``,
``fill_data``, ``fill_error`` and ``fill_last``) serves slices 0 and 1, and
the south port (``fill_south_slot``, ``fill_south_data``,
``fill_south_error`` and ``fill_south_last``) serves slices 2 and 3, so
neither bus crosses ``u_order`` to reach its slices. ``fill_valid[3:0]`` and
``fill_credit[3:0]`` are not copied, because each of their bits already
belongs to one slice. Both ports load the same beat at the same edge, and a
slice sees exactly what a single bus would give it.

Each port has its own 135 registers and its own clock gate, and both gates
are enabled by the same signal, which forwards the head of the return
buffer. On one shared gate the two banks would have the same data input and
the same clock, and Yosys merges them (``opt_merge``) whatever ``keep``
attribute they carry. The sign-off equivalence check accepts merged
registers, so only the flop count shows a merge. ``make order-synth`` gives
the figures below.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``DFFHQNx1``
     - ``ICGx1``
     - Cells
     - Cell area (um2)
   * - One fill bus (commit 4e3f5ae)
     - 15,523
     - 273
     - 64,707
     - 9,560.8
   * - South copy clocked by the north bank's gate
     - 15,523
     - 273
     - 64,862
     - 9,530.2
   * - South copy with its own gate (commit 31f66d6)
     - 15,658
     - 274
     - 65,329
     - 9,575.3

The second row is a local variant of commit 31f66d6 that was synthesized
once to show the merge. Its south pins are driven through inverters from the
north bank's flops. With its own gate, every one of the 135 south pins is
driven by a flop of its own on the copy's gate. The copy costs 135 flops,
one clock gate and 14.5 um2 of cells, about 0.15% of ``u_order``.

The ordering testbench checks every beat to slices 2 and 3 on the south port
and, in every cycle after the first fill, that the south port equals the
north one. The top testbench cannot tell which port a slice is wired to,
because both carry the same beat. Its ``miss`` run instead sends lines of
tag 5 and tag A into each slice, so that every data bit of every beat takes
both values in a checked granule, and one line with a fetch error.

Tag-fetch queues
~~~~~~~~~~~~~~~~

Each slice's queue has one row for each of the 24 MMT entries, with the
line number (bits 28:2, since bits 1:0 are the slice number) and the entry
number, 32 bits in all. A row is written when ``mq_valid`` arrives. Its line
number is read when the request is issued on ``tf_ar``, and its entry number
when the line returns. The four queues hold 3,072 flops, of which 2,592 hold
line numbers that the slice's own MMT entry also holds.

The line numbers stay in ``u_order``, where they serve as the back-pressure
buffer of the tag-fetch AR channel. A slice's line requests are always
accepted on ``mq_``, and tag storage may hold ``tf_axi_arready`` low for as
long as it likes, so each slice can have all 24 requests waiting to issue
and no shallower store is possible. Carrying only
the entry number would need the slice to send the line when ``u_order``
issues the request. That takes a request port from ``u_order`` to each slice
(a valid bit and a 5-bit entry number), a second 24-way read of the MMT's
line numbers in each slice, and a round trip across the boundary, which adds
3 cycles to every tag fetch. The figures below come from the flow's own
synthesis settings applied to ``tcu_order_fetch`` alone, as it is and with
the line store removed, and to the slice's read-back logic alone. The depths
come from counters in the testbenches. The top testbench cannot see requests
that wait to issue, since ``mq_`` lies inside the unit, but its ``miss`` run
has 24 lines of one ARID in flight, so every row's entry number is used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Line numbers in ``u_order``
     - Entry numbers only
   * - ``tcu_order_fetch`` cells
     - 11,568
     - 6,541
   * - ``tcu_order_fetch`` flops
     - 4,903
     - 2,203
   * - ``tcu_order_fetch`` cell area
     - 2,127 um2
     - 1,058 um2
   * - Read-back logic in four slices
     - none
     - 3,504 cells (144 flops), 381 um2
   * - Net change over the unit
     -
     - 1,523 cells and 688 um2 fewer
   * - Added tag-fetch latency
     -
     - 3 cycles
   * - Ports added
     -
     - 24 on ``u_order``, 6 on each slice
   * - Most requests of one slice waiting to issue, ordering testbench
     - 24 (``fetch`` run, AR held), 4 (``random`` runs)
     -
   * - Most lines of one ARID in flight, top testbench
     - 24 (``miss`` run), 10 (``workload``), 7 (``random``)
     -

The line store is about 8% of the 64,707 cells of ``u_order``, but the
change would move most of that into the slices, save about 1% of the
unit's 155,000 placed cells, lengthen every miss, and change the ports of
all three levels, with a new hardening of the slice. The queues therefore
keep their line numbers.

Port budgets
------------

Partition ports
~~~~~~~~~~~~~~~

Each partition keeps at most 30% of the 0.909 ns cycle between its flop and
its pin, that is 0.30 x 909 = 273 ps. A partition's constraints therefore
give 70% of the cycle (636 ps) to the outside of each port.

The port's reference is the mean clock arrival of the partition's
registers. The 5% derate applies to that whole insertion of about 350 ps,
so the reference stands about 18 ps late for setup and 18 ps early for hold
against a register at the mean. ``u_order``'s ``tf_`` pins first kept only
20% to leave the top room for the longer route of the late change. With
that budget the ``tf_rdata`` registers missed setup at SS (-11.9 ps) and hold
at FF (-16.3 ps) at the same time after the tree (run order-8), so the
``tf_`` pins now keep 30% like every other port. The top's tag-fetch
registers stand in a fence between the two pin sites, and their paths to
``u_order``'s pins had more than 500 ps to spare with the 20% budget.

The top keeps the rest for the route between the pin and its own flop, and
for that flop. After 27 ps of setup uncertainty this is 909 - 273 - 27 =
609 ps.

Every partition input is driven by a register of the other level: a top
register, or the other partition's port register on the buses between
partitions. Its data therefore changes no sooner than that register's
clock-to-output after the reference. The fastest scan flop at FF is
``SDFHx1`` in SLVT, whose ``QN`` falls 22.9 ps after a clock edge of 5 ps
slew into the smallest load of its table (ASAP7 Liberty, FF corner), or
21.8 ps after the 5% early derate. The route between two levels is taken as
nothing, since a channel is at most 10 um wide. The minimum input delay of
every partition input is therefore 20 ps. With 0, each input needed about
30 ps of hold delay at FF, and ``fill_data[102]`` carried four RVT buffers
that cost about 155 ps at SS and missed setup by 0.5 ps (run slice-9). With
20 ps and the RVT buffers barred from repair, the same input met setup by
98.6 ps and the worst input held by 10.3 ps at FF (run slice-10).

Outputs keep a minimum output delay of 0, so an output must hold only
until the reference. Every output leaves a register at least 22.9 ps after
its clock, so no output needs hold delay for it.

The input budget assumes that the launching register is clocked no earlier
than the receiving partition's reference. The top times each partition by
its Liberty view, which carries the hold need at every pin, so the top's
own hold repair covers a launching register that is clocked early. Flat
timing of the routed hierarchy (``make flat``) must show hold across every
boundary. Flat timing read hold up to about 7 ps worse than the views at
``u_order``'s outputs (review row R13), so the top's repair round holds the
paths that a partition launches to 12 ps rather than 5
(``ECO_BOUNDARY_HOLD_MARGIN``). Its results for each routed top are in the
run records (runs/top-19t.rst, runs/top-19.rst, runs/top-18.rst, runs/release-2.rst).

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. An
input delay of p% leaves (100 - p)% of the period inside, from which the 27
ps uncertainty is also taken.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Inside, input / output
   * - ``s_axi_``
     - west
     - 45% (409 ps)
     - 45% (409 ps)
     - 500 ps / 500 ps
   * - ``m_axi_``, base
     - east
     - 60% (545 ps)
     - 60% (545 ps)
     - 364 ps / 364 ps
   * - ``m_axi_``, after the ECO
     - east
     - 65% (591 ps)
     - 65% (591 ps)
     - 318 ps / 318 ps
   * - ``tf_axi_``
     - north (base), south (ECO)
     - 50% (455 ps)
     - 50% (455 ps)
     - 454 ps / 454 ps
   * - ``ring_``
     - south
     - 40% of 10 ns (4.0 ns)
     - 50% (5.0 ns)
     - 6.0 ns / 5.0 ns
   * - ``fault_irq``
     - south
     -
     - 50% (5.0 ns)
     - 5.0 ns
   * - ``scan_in``, ``scan_out`` (chains 0 to 14), functional mode
     - south
     - 20% (182 ps)
     - 20% (182 ps)
     - 727 ps / 727 ps

The scan ports carry no data in functional mode. Scan enable holds every
flop on its functional input there, and the tester samples the chains only
while shifting, where the shift constraints time them at 10 ns with 70% of
the period outside. The functional budget of 20% is chosen so that the
chains, which run from the south edge to the partitions' scan pins across
the die, can meet it (``scan_out[1]`` missed by 42 ps at 50% in run top-6).
It keeps every scan path timed, hold included, where an exception would
leave it unchecked.

The east port is the tightest. After the ECO the path from the ``m_axi_``
register to the pin has 318 - 27 = 291 ps, so the register slices sit at the
east edge of the die.

Every port in every mode is driven by ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF.

Resets
------

Every register uses a synchronous reset, and only control state is reset
(valid bits, pointers, counters, state machines). ``rst_core_n`` and
``rst_ring_n`` are active low and asynchronous at the pin.

``rst_core_n`` is synchronized in ``clk_core`` by a two-flop synchronizer
(``tcu_sync``) and then passes two pipeline flops at the top, which reset the
top's ``clk_core`` registers. It leaves the second pipeline flop as each
partition's ``rst_n`` and passes one more flop at the partition input. A
control register of the top is therefore in reset from the fifth
``clk_core`` edge after the pin falls, and one of a partition from the sixth.

``rst_ring_n`` is synchronized in ``clk_ring`` by a two-flop synchronizer
and passes two pipeline flops, as ``rst_core_n`` does, before it resets the
ring node. A packet in the fourth ``clk_ring`` cycle after release is taken.

Ring to core handshake
~~~~~~~~~~~~~~~~~~~~~~

The ring node reaches the ``clk_core`` registers over a request and
acknowledge handshake. The node holds the packet stable and raises ``req``
from a ``clk_ring`` flop. The bridge on the ``clk_core`` side sees ``req``
through a two-flop synchronizer, performs the access and raises ``ack`` from
a ``clk_core`` flop. The node sees ``ack`` through its own synchronizer,
answers and lowers ``req``. The bridge lowers ``ack`` when it sees ``req``
low.

A flag that ``rst_core_n`` is asserted is synchronized into ``clk_ring`` from
the pin. The node acts on it at the third ``clk_ring`` edge after the fall at
the latest. Three rules make the handshake safe across a reset of either
side:

- While the flag is set, the node answers a held request with error and
  lowers ``req``, unless it has already seen ``ack``, and it answers every new
  request at once with error, zero data and no effect.
- The bridge ignores ``req`` after its reset until it has seen ``req`` low.
- The node raises ``req`` only when its synchronized ``ack`` is low and the
  flag is clear.

A write that the bridge performs just before its own reset arrives is undone
by that reset, since every ``clk_core`` register resets with it. A write
answered with error has therefore no effect, and one answered normally took
effect once.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last until the handshake that it disturbs is idle on both
sides and seen idle through both synchronizers, so that no part of the
handshake relies on the moment of release.

The longest case for ``rst_core_n`` is a ring write whose ``req`` is high
when ``rst_core_n`` falls just after a ``clk_ring`` edge R0. The bridge is in
reset, with ``ack`` low, within five ``clk_core`` cycles (4.5 ns), so the
``clk_core`` side adds nothing to the count in ring periods.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - Periods
   * - R1
     - The flag synchronizer's first flop samples the fall, almost a full
       period after it.
     - 1
   * - R2
     - Second flop: the flag is set.
     - 1
   * - R3
     - The node answers the write with error (normally, if it has seen
       ``ack``) and lowers ``req``. The bridge sees ``req`` low three
       ``clk_core`` cycles later.
     - 1
   * - R4
     - The node's ``ack`` synchronizer samples ``ack`` low after the bridge
       has seen ``req`` low.
     - 1
   * - R5
     - Second flop: the node sees ``ack`` low.
     - 1
   * - R6
     - The handshake is idle on both sides. The node may raise a new
       request from this edge.
     - 1

``rst_core_n`` must therefore be asserted for at least 6 ``clk_ring``
periods (60 ns). With a reset of only three periods, a bridge could leave
reset while its synchronizer still showed the old ``req`` high, and
perform a write that the node had already answered with error. The rule that
the bridge waits to see ``req`` low closes that case on its own, and the six
periods keep the handshake from depending on it.

For ``rst_ring_n`` the node itself is reset, through a synchronizer that
delays the release as much as the assertion, so only the number of reset
cycles at the node counts.

.. list-table::
   :header-rows: 1

   * - Step
     - Periods
   * - The first sample of the fall can be lost to the phase of the fall.
     - 1
   * - First reset cycle: ``req`` is low. The bridge, which this reset does
       not touch, sees it low within three ``clk_core`` cycles and lowers
       ``ack``.
     - 1
   * - The node's ``ack`` synchronizer shows ``ack`` low.
     - 2

``rst_ring_n`` must be asserted for at least 4 ``clk_ring`` periods (40 ns).
A write held in the node when the ring reset starts was either performed by
the bridge before ``req`` fell or not at all, and the bridge performs an
access only on a request that it has seen rise, so the write is never
performed twice.

Both resets need both clocks running. Either may be asserted alone, and both
together in any order and with any overlap.

First access after reset
~~~~~~~~~~~~~~~~~~~~~~~~

Count ``clk_core`` edges from edge 0, the first that samples ``rst_core_n``
high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0, 1
     - Synchronizer flops go high.
   * - 2, 3
     - Top pipeline flops go high. Top registers run from edge 4.
   * - 4
     - Partition input flops go high. Partition registers run from edge 5.
   * - 5 to 68
     - Each slice's clearing pass writes sets 0 to 63, one set per edge.
   * - 69
     - ``lkc_busy`` falls in every slice.
   * - 70
     - The top's input flops take ``lkc_busy``.
   * - 71
     - ``s_axi_awready`` and ``s_axi_arready`` rise from their register
       slices.

The lookup credits, the table's free entries and the staging credits reset to
their full counts and need no cycles. The first address handshake can
therefore come at edge 72, and the readies rise 71 cycles after edge 0,
within the 96 cycles that :doc:`interface` gives. The margin of 25 cycles
covers one more register stage on the busy path if timing needs it.

After ``rst_ring_n``, the node's registers run from the fourth ``clk_ring``
edge after the first edge that samples the pin high, so a packet in the
fourth ``clk_ring`` cycle is taken.

Scan
----

Scan is full scan. Each flop is synthesized as ``DFFHQNx1_ASAP7_75t_L`` and
swapped for its scan twin ``SDFHx1_ASAP7_75t_L`` after the floorplan, and
timing repair may later resize a scan flop to another drive or threshold
voltage (``SDFHx2_ASAP7_75t_R``, for example). The top has ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``, and each partition chain is one
top-level chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - 0 to 7
     - Slices, two each, slice 0 first
   * - 8 to 11
     - ``u_order``
   * - 12 to 14
     - Top ``clk_core`` logic
   * - 15
     - Top ``clk_ring`` logic

Chains never mix the two clock domains, so shift has no path between them.
The clock gates are ``ICGx1`` cells in the ``tcu_clock_gate`` wrapper, one
for each register bank of 16 bits or more that holds its value most cycles,
with SE on ``scan_en``. Partitions declare their scan ports in RTL with the
outputs tied low until the flow stitches the chains.

Floorplan
---------

Sizes
~~~~~

The first estimate uses 0.15 um2 for each cell, which trial synthesis
replaces.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 88
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 281

A slice has 22,000 x 0.15 = 3,300 um2 of cells, which needs 3,300 / 0.52 =
6,350 um2 of rows at the starting utilization of 52%. Its macros take 2 x
1,404 + 2 x 88 = 2,980 um2. The total of 9,330 um2, with about 5% for macro
halos, gives a block of about 105 x 93 um. The height is set by the 84 um
256x128 standing at each side with its halo.

``u_order`` has 20,000 x 0.15 = 3,000 um2 of cells, or 3,000 / 0.54 = 5,560
um2 of rows at 54%, and 4 x 281 = 1,120 um2 of macros. The total of 6,680
um2, with halos, gives about 160 x 44 um. The height is set by the 33.6 um
register files.

The top's own 10,000 cells take 1,500 um2 and sit beside ``u_order`` and in
the south strip.

Rows
~~~~

The partitions' outlines were sized at their starting utilization on the
trial netlists and are now fixed: 108.11 x 88.56 um for ``tcu_slice`` and
162.16 x 134.46 um for ``tcu_order``.

.. list-table::
   :header-rows: 1

   * - Row (north to south)
     - Contents
     - Height (um)
   * - 1
     - ``u_slice0`` (west) and ``u_slice1`` (east), pins on their south edge
     - 88.56
   * - channel
     - partition wiring
     - 9.86
   * - 2
     - west top region (``s_axi_`` stage, splitter, routers, tag-fetch
       registers), ``u_order``, east top region (``m_axi_`` stage)
     - 134.46
   * - channel
     - partition wiring
     - 9.86
   * - 3
     - ``u_slice2`` and ``u_slice3``, mirrored about the x axis so their pins
       face north
     - 88.56
   * - 4
     - strip for the ring node, registers, fault record and reset
       synchronizers
     - 8.37

The core is 108.11 + 8.64 + 108.11 = 224.86 um wide, with an 8.64 um
channel between the slices of a row, and 88.56 + 9.855 + 134.46 + 9.855 +
88.56 + 8.37 = 339.66 um high, inside a 1.08 um margin (a 227.07 x 341.82
um die). Every plain channel between partitions is at most 10 um wide.

The two channels above and below ``u_order`` share the height that the
slices, ``u_order`` and the strip leave. The strip holds 667 cells
(101 um2) in run top-8, 6% of its rows, so it gives 2.43 um of its first
10.8 um to the channels, which widens each from 8.64 to 9.86 um. It stops
at 31 rows, because ``place_macro`` puts ``u_order`` on track up to
0.03 um from where it is asked to go, and a channel of 37 rows (9.99 um)
then measured 10.01 um. Soft placement blockages cover the four channels
between partitions, so that global placement leaves them to the buses
between the partitions: run top-6 placed about 3,500 cells there, and the
south channel then had 934 nets for 311 free horizontal tracks. In run
top-8 placement left 97 repair buffers in them, and the global route of the
whole top left no overflow on any layer. Its planar graph kept one edge of
the south channel one track over, where the layers carry 19 nets for 21.

``u_order`` stands 11.88 um east of the core's centre. The west region,
between the core's west edge and ``u_order``'s halo, is then 42.2 um wide
and holds 2,688 um2 of cells (the ``s_axi_`` stage, the splitter, the
routers and the tag-fetch registers), 47% of its rows. The east region is
18.4 um wide and holds the ``m_axi_`` stage, 1,047 um2 or 42% of its rows
(run top-8). With both regions 30.3 um wide (run top-6), the placer spread
the west region's logic into the channels. In run top-7 the move, with the
router fences below, lowered the global route's 2D overflow from 16,873
to 3,797.

Each slice's router group (the registers behind its ``lk_`` pins and the
logic that feeds only them) is fenced at 50% in a band across the west
region, against the row of slices that it serves: slices 0 and 1 at its
north end, slices 2 and 3 at its south end. The far slice's router takes
the east end of the band, at the mouth of the channel that its ``lk_``
nets follow. Fenced inside the channels themselves, the routers took the
tracks that the buses need (run top-7).

Write data runs west to east through row 2 and read data east to west, so
``u_order`` sits on the data path. Its write staging pair is at its west end
with pins facing east, and its read staging pair at its east end with pins
facing west. Results, miss requests and fills cross the single channel
between each slice and ``u_order``.

In a slice, way 0's 256x128 stands at the west edge, mirrored so that its
pins face east, and way 1's at the east edge with pins facing west. The two
64x28 sit between them next to the MMT.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``s_axi_``
     - west, along row 2
   * - ``m_axi_``
     - east, along row 2
   * - ``tf_axi_`` (base)
     - north, over ``u_slice0``, within 16 um of the x of ``u_order``'s west
       edge, where the tag-fetch fence stands
   * - ``tf_axi_`` (ECO)
     - south, west half, at the same x
   * - ``ring_``, ``fault_irq``, clocks, resets, scan
     - south, east half

The west half of the south edge carries no pin in the base. ``u_order``'s
``tf_`` pins are on its west edge, level with the tag-fetch fence.

Ordering partition macros and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tcu_order`` has a fixed die of 162.16 x 134.46 um, a 160 x 132.3 um core
inside a 1.08 um margin. Each staging pair is stacked at mid-height against
its end of the core, with ``u_low`` below ``u_high``. The write pair is
mirrored at the west edge and the read pair stands at the east edge, so the
pins of every register file face the logic. The pairs cover y 32.69 to
101.95 um, and each macro has a 1.08 um halo.

A ``fakeregfile_128x64`` blocks M1 to M4 over its whole outline, so a net
from a pin behind it can cross only on M6. The west and east pins are
therefore kept off the edge behind each pair and its halo. They stand in two
stretches of each edge, from 3% of the die height to the halo of ``u_low``
(4.03 to 31.61 um) and from the halo of ``u_high`` to 97% (103.03 to
130.43 um). The write interfaces take the south stretches and the read
interfaces the north ones. Each bus stays whole in one stretch, because a
gated register bank behind a bus split between the stretches gets a clock
subtree about 100 um long. Within a stretch the pins are spread evenly in the
order of the table, from south to north, in runs of 24 pins that each get a
region of their own, because ``place_pins`` otherwise packs a group into the
slots nearest the middle of the core.

.. list-table::
   :header-rows: 1

   * - Edge
     - South stretch
     - North stretch
   * - West
     - ``flt_``, ``fe_``, ``al_wr_`` (159 pins)
     - ``rd_``, ``al_rd_``, ``cfg_`` (268 pins)
   * - East
     - ``naw_``, ``nb_``, ``nw_`` (227 pins)
     - ``nr_``, ``nar_`` (209 pins)

The write data bus ``wd_`` (147 pins) takes the south edge from 2% to 34%
of the width. In the west edge's south stretch with the other write
interfaces it made 306 pins in 27.6 um, which used most of the horizontal
tracks there, and the global route overflowed over the write strobe
registers behind them (1,631 overflow after three iterations, run order-8).
On the south edge the same short route had none (order-9).

The tag-fetch pins (``tf_``, 179 pins) stand on the west edge from 30% to
64% of the height, behind the write staging pair and level with the top's
tag-fetch fence, which stands against ``u_order``'s west edge at the top's
mid-height (47% of ``u_order``'s height). They cross the staging pair on M6
at under 4 nets a micron, against the 10 that a register file leaves (run
order-7). On the north edge their nets had run along the channel north of
``u_order`` from the fence.

The north and south edges carry the buses of the slices that they face. At
the top ``u_order`` stands 11.88 um east of centre, so each of these edges
runs over the western slice up to 40% of its width, over the channel
between the slices to 45%, and over the eastern slice beyond. Each slice's
85 pins (``res_``, ``mq_``, ``fill_valid`` and ``fill_credit``) stand over
that slice, from above its own ``res_`` and ``mq_`` pins, and each fill port
lies between the fill pins of the two slices that it serves.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins from west to east (% of the width)
   * - North
     - slice 0 (2 to 20), fill port ``fill_`` (42 to 72), slice 1 (74 to 98)
   * - South
     - ``wd_`` (2 to 24), slice 2 (25 to 36.5), ``rst_n`` and scan (37.5 to
       39.5), ``clk_core`` (40 to 42), fill port ``fill_south_`` (44 to 72),
       slice 3 (74 to 98)

The clock pin stands near the middle of the south edge so that the tree
reaches the far corner in about 230 um, against 280 um from the south-west
corner where it stood before.

Each fill port is driven by 135 flops and a clock gate of its own. After
global placement, the flops, their output inverters and their port buffers
are brought within 20 um of their own edge, under their pins, since a flop
anywhere between the fill FIFO and the pins gives the same wire length and
placement has no reason to pull it to the edge. They are moved, not fenced,
because the legalizer keeps every other cell out of a fence. A fence under
the pins pushed the port buffers 15 to 24 um aside, and a short global
route of the placed order then overflowed by 2,423 around them. Moved
cells left none (run top-8).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The top's grid is M8 horizontal and M9 vertical over the whole die, each
rail every 5.4 um on both layers (M8 1.6 um and M9 2.0 um wide), fed from
bumps on M9 at a 50 um pitch for each rail. The bumps stand in columns at
x = 25 + 50i um that both rails share, VDD in rows at y = 25 + 50j um and VSS
in rows at y = 50 + 50j um; each is a 16 um pad on the M9 straps of its rail
under it (``scripts/bump_sources.py`` writes them into the sign-off
configuration). Via stacks reach M5 power pins on the slices and M6 power
pins on ``u_order``, and M5 straps over the top's own rows. The partitions'
macro grids keep a halo only on edges that face the core's boundary: a halo
on an edge that faces a channel kept the M5 straps off the channel's first
rows, whose rails were then fed along M1 and M2 (run top-10). Partitions use M1 and M2 rails
with M5 straps, and M6 straps in ``u_order``. The slice's M5 straps start
1.65 um into the core, so that three straps of each net cross each address
tag memory clear of its pin edge, where pdngen places no via. The order's
register files carry M5 straps of their own at a 1.44 um pitch, joined to
their M4 pins and to the M6 straps, because one core strap of a net over an
8.36 um register file carried its whole current (run order-11).

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 2% for the top grid and 1% inside each partition, from its
power pins. At the 0.63 V slow corner this is 12.6 mV and 6.3 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Macro power (estimate)
   * - ``tcu_slice``
     - 2 x 3.0 mW + 2 x 0.8 mW
     - 7.6 mW each, 30.4 mW for four
   * - ``tcu_order``
     - 4 x 2.0 mW
     - 8.0 mW
   * - total
     -
     - 38.4 mW, about 61 mA at 0.63 V

The memories' own Liberty power on the workload at SS is higher than these
estimates: 3.1 mW for each slice memory and 6.1 to 6.2 mW for each register
file of the order (runs slice-11 and order-11), about 74 mW for all 20. The
partitions' drop figures are judged with those.

The drop is judged at the SS corner (0.63 V, 100 C) with the activity of
the top's workload run, which streams hits in both directions through all
four slices. The drop budget is part of the voltage margin that the slow
corner's timing relies on, so it is judged where timing is closed, and the
limit is a share of that corner's 0.63 V. Leakage at 100 C is about seven
times that of the typical corner, so a typical-corner figure would
understate the drop where it costs timing. Every level, and the ECO
revision, uses this corner (``[power]`` in each sign-off configuration),
and the macros count with the estimates above at every corner. Runs before
slice-10 judged the drop at the typical corner, and their figures say so.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the main flavour, for flops, clock buffers and port drivers. SLVT is
used on critical paths only, on at most 35% of the cells of each level. With
the planned counts this allows 0.35 x 22,000 = 7,700 SLVT cells in a slice,
0.35 x 20,000 = 7,000 in ``u_order`` and 0.35 x 10,000 = 3,500 in the top's
own logic.

Clocking
--------

``clk_core`` enters on the south edge, east half. Each partition builds its
own tree from its ``clk_core`` pin, and both partitions reach their registers
at one common insertion, so that the top can clock all five partition pins at
one time. The top's tree then clocks those pins and its own registers, and
its own registers are delayed by the common insertion on top of the pin time.

Partition trees
~~~~~~~~~~~~~~~

The tree is built after placement from ``BUFx4``, ``BUFx8`` and ``BUFx12``
LVT buffers, with leaves of at most 20 registers within 25 um, and its wires
are estimated on M4 and M5. Every ``ICGx1`` clock gate is a sink of the tree
and its registers hang below it. Each memory clock pin gets a ``BUFx12`` of
its own, fed from the level above the leaf nearest in time and place.

In the slice, a tree net must not reach across an address tag memory. Only
M5 passes over a memory, and the signal nets fill it there, so the global
router took one leaf of ``u_waiters.g_waiter[22]`` 191 um around the way 1
memory (82 ps of wire, 247 ps of slew and -60.5 ps of hold at FF, run
slice-10). The slice's tree step therefore gives the sinks that lie across a
memory from their buffer a copy of that buffer, fed from the same net. It
split 14 nets in run slice-10.

A smaller tree is padded at its root, next to the clock pin, with ``BUFx12``
buffers, and the last one is sized to land on the target. Padding at the root
delays every register alike, so it adds no skew.

Once the tree is built, each scan chain is stitched again in tree order: a
depth-first walk from the clock pin takes each leaf's registers nearest
first and then its branches, latest first. A shift link then joins registers
of one leaf or of close branches, where the clock paths share most buffers,
and a link between branches runs from a later to an earlier one, which helps
hold. Each chain still begins and ends at the registers nearest its scan
pins. Stitched by place alone, 71% of the hold buffers of ``tcu_order`` and
70% of those of ``tcu_slice`` sat on shift links between leaves.

Common insertion
~~~~~~~~~~~~~~~~

A tree cannot reach its registers sooner than its size allows, so the common
target is that of the larger partition. LVT is the flavour of the clock
buffers, so a faster tree is not taken from SLVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Registers
     - Tree alone, SS / FF
     - Root pad
   * - ``tcu_order``
     - 162.16 x 134.46
     - 15,523, of which about 9,500 behind 273 clock gates
     - 349 ps / 211 ps
     - none
   * - ``tcu_slice``
     - 108.11 x 88.56
     - 4,949
     - 264 ps / 154 ps
     - four ``BUFx12`` and one sized buffer

``tcu_order``'s clock pin lies on its south edge, and its tree needs 349 ps
at SS to reach 15,523 registers spread over its whole die. The common target
is therefore 350 ps at SS. A chain of ``BUFx12`` buffers scales between the
corners as the tree does, so the padded slice also lands on the order's
211 ps at FF.

The tree step pads the root on estimated clock wires, and the routed wires
are faster. In run slice-9 the slice was padded to 351.0 ps and reached its
registers at 344.3 ps once routed, outside the target's 5 ps. The root is
therefore padded past the target by what the routed tree gained on the
estimate in the level's last routed run (``CTS_ROUTED_OFFSET``, 6.7 ps for
the slice, which reached 350.5 ps at SS and 209.7 ps at FF once routed in
run slice-10). The order uses -0.7 ps, since in run order-10 its routed
tree reached the registers 0.7 ps later than the tree step's estimate
(368.1 ps estimated, 368.8 ps routed). Both partitions also repair setup
with a margin of 10 ps for the estimated nets of a repair round.

With the clock pin moved to 41% of the south edge (run order-8), the
order's tree alone came to 329 to 335 ps at SS, and its root is padded to
350 ps like the slice's. The tree builder gives each of the 273 clock gates
a subtree of its own and balances them against the ungated registers only
coarsely. The order's tree step therefore moves each gate's registers
towards the mean: a gate whose registers are more than 8 ps late takes its
clock one buffer level further up, and a gate whose registers are more than
20 ps early gets a ``BUFx4`` at its clock pin. A lift that leaves the
registers further from the mean is undone. The root nets of the gated
subtrees lose their double spacing, since each subtree serves 16 to 128
registers within a few microns.

Top tree
~~~~~~~~

The top's tree starts at the ``clk_core`` pin on the south edge (x 136.9
um). A ``BUFx12`` beside the pin drives the trunk west along the south strip
and up the channel between ``u_slice2`` and ``u_slice3``, with a second
``BUFx12`` halfway, to the branch buffer at (113.5, 103.0) um, where that
channel meets the channel south of ``u_order``. The branch buffer drives the
five partition clock pins and the root of the top's own register tree.

Each partition pin has a branch of its own with four ``BUFx12``, the number
that the longest route needs at one stage for each 100 um, spread evenly
along its route. The pins of ``u_order``, ``u_slice2`` and ``u_slice3`` face
the channel south of ``u_order`` and are reached along it. The pins of
``u_slice0`` and ``u_slice1`` face the channel north of ``u_order``, and
their branches climb the west and east regions (254 and 308 um of route),
because clock wires use M4 and M5 and only M7 crosses ``u_order``. With
``u_order`` centred the longest route was 295 um and three stages served,
and the 11.88 um move east lengthened ``u_slice1``'s branch past 300 um. Every
branch has the same cells, so only the wires differ, and the pins stay
together at both corners. A branch that arrives early gets ``BUFx12`` pads
beside its pin, the last one sized, until it lies within 3 ps of the latest
pin at SS.

The register tree is built by the tree builder from the clock pin with the
partition pins held out, and the branch buffer is then inserted ahead of it.
It is padded at the branch point with ``BUFx12`` buffers, the last one sized,
until the mean arrival of the top's registers at SS equals the mean arrival
at the partition pins plus the common insertion of 350 ps. The pads scale
between the corners as the partition trees do, so FF needs no pads of its
own. ``clk_ring`` keeps the tree builder's tree.

Before the register tree is balanced, its clock nets longer than 60 um are
split by a buffer (``CTS_WIRE_LENGTH``). Wire delay is the same at SS and
FF while the cells scale, so a subtree behind a long feed that is balanced
at SS stays late at FF, and the placement estimate of such a net is about
half its routed delay (99 ps routed on one 194 um feed of run top-17).

The figures below were measured with ``make top-clock`` on the routed
database of run top-18, with the partitions' routed views. A partition's
registers are its pin arrival plus its own mean register arrival, and the
range in parentheses is the one that its view gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Partition pins
     - 262.7 to 300.5
     - 170.9 to 187.6
   * - Partition registers, mean of each
     - 611.5 to 649.6 (571.2 to 696.1)
     - 379.2 to 395.9 (355.8 to 424.1)
   * - Partition registers, from the top's mean
     - -21.2 to +16.9
     - -5.6 to +11.1
   * - Top registers (6,042), mean
     - 632.7
     - 384.8
   * - Top registers, earliest to latest
     - 607.8 to 700.7 (skew 93.0)
     - 364.6 to 421.0 (skew 56.3)
   * - Port registers (1,065), from the mean
     - -24.2 to +22.8, none outside 30
     - -16.9 to +28.1, none outside 30
   * - ``clk_ring`` registers (106), mean and skew
     - 81.3, 6.4
     - 49.7, 5.6
   * - ``clk_ring`` port registers (51), from the mean
     - -2.6 to +3.1
     - -2.5 to +2.3

The partitions and the port registers meet the 30 ps window at both
corners, after the tree hook's balancing pads (713 in run top-18) and the
repair round's removal of one pad above the 36 tag-fetch address registers.
In run top-5, before the pads, the tree builder's register tree spread over
157 ps at SS and 278 port registers missed the window.

The views of a partition's tree place its registers later than the
partition's own figures by up to 18 ps at FF (``u_order``, 216.9 ps earliest
by the view against a mean of 211.1 ps), so the top's timing through the
views is pessimistic there. Both must be read again on the routed views.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean register arrival of each partition
     - 350 +/- 5 ps
     - 211 +/- 8 ps
   * - Port registers, from the mean register arrival of their level
     - within 30 ps
     - within 30 ps
   * - Partition registers at the top (pin arrival plus the partition's own
       mean), from the mean of the top's registers
     - within 30 ps
     - within 30 ps

A port register is one whose ``D`` or ``SI`` is reached from an input port,
or whose output reaches an output port, through buffers and inverters only.
The ends of the scan chains count. You measure a level's tree, global route
or routed database with ``make order-clock`` (or ``slice-clock``,
``top-clock``) and ``CLOCK_STAGE=cts``, ``grt`` or ``route``. Each corner
runs in an OpenROAD session of its own, the arrivals are the mean of the
early and late clock latency at each register, and the run fails on any
missed target. At the top it also measures ``clk_ring`` and adds to each
partition pin the partition's own mean from the figures of the stage that
its views were written from (``cts`` for ``PARTITION_VIEWS=cts_views``,
``route`` for ``views``).

``clk_ring`` enters on the south edge, east half, and has a small tree of its
own in the south strip for the ring node, the ``fault_irq`` flop and the
``clk_ring`` synchronizers.

Late change
-----------

Two changes arrived after netlist freeze: the NoC's budget rises to 65%, and
the tag-fetch bus moves from the north edge to the west half of the south
edge. The base revision ships without them, and both revisions are
delivered. The ECO is a script on the routed base database, proved
equivalent to the patched RTL and signed off again. The clock tree is frozen,
partitions stay untouched, at most 4% of the top's cells may be added or
moved, and the tag-fetch path may gain at most one cycle.

Tag-fetch registers
~~~~~~~~~~~~~~~~~~~

In run top-4 ``u_order``'s ``tf_`` pins lay on its north edge, west part (x
64 to 81 um, y 243.5 um). The base ``tf_axi_`` pins stood straight above them
on the north edge (x 68.8 to 88.3 um), about 98 um away, and the ECO pins
take the same stretch of the south edge, 243 um away. A register beside
``u_order``'s pins would therefore be two and a half times as far from the
new pins as from the old ones, and the ECO would have to move it.

The placement step of the top instead holds the tag-fetch logic in a fence
against ``u_order``'s west edge, centred at mid-height, where both pin sites
are equally far. The group is found by query: every register of the
tag-fetch AR buffer and R register slice (313 flops and 4 clock gates), the
198 cells that drive or load a ``tf_axi_`` pin (179 port buffers and 19
drivers of constant outputs), and the 369 cells that feed only these, 903
cells and 167 um2 in all. The fence is 10.8 x 25.65 um at (20.57, 157.95),
which holds the group at 60%. The port buffers sit on its middle rows, so
every pin net is as long to the north pins as to the south ones. The pin
nets are marked dont_touch, so no later repair puts a buffer on them.

Since run top-8 ``u_order``'s ``tf_`` pins stand on its west edge, level
with the fence, and the ``tf_axi_`` pins within 16 um of the same x, so the
fence is 183 um from either pin site and next to ``u_order``'s pins. The
figures below are those of run top-4.

.. list-table::
   :header-rows: 1

   * - Cells (centroid, mean route distance)
     - Run top-4
     - Fenced
   * - AR output registers (44)
     - (81.1, 249.6), 105 um north, 262 um south
     - (24.0, 170.1), 226 um north, 225 um south
   * - R input registers (134)
     - (77.3, 247.6), 100 um north, 253 um south
     - (22.5, 166.9), 231 um north, 223 um south
   * - Port buffers (198)
     - (81.0, 259.0), 90 um north, 267 um south
     - (26.3, 171.1), 223 um north, 223 um south
   * - Distance to ``u_order``'s ``tf_`` pins (AR registers)
     - 20 um
     - 122 um

Route distances are Manhattan, to the mean of the north pins (78.5, 341.8)
and to the same x on the south edge. The ECO then moves no tag-fetch cell.
The longer ``tf_`` route inside the top fits in the top's share of
``u_order``'s port budget (see Port budgets).

Setup at SS after placement, with ideal clocks, is as follows. The last
column moves the 204 ``tf_axi_`` pins to the south edge on a copy of the
fenced database and times it again, with no cell moved.

.. list-table::
   :header-rows: 1

   * - Paths
     - Run top-4 (ps)
     - Fenced (ps)
     - Fenced, pins south (ps)
   * - ``tf_axi_`` inputs
     - +48.9
     - +0.3
     - -0.1
   * - ``tf_axi_`` outputs
     - +203.5
     - +63.5
     - +61.0
   * - To ``u_order``'s ``tf_`` pins
     - +659.1
     - +514.0
     - +514.0
   * - Whole design
     - +3.5
     - -1.6 (``ar_sum_high_carried[5]``)
     - -1.6

With run top-4's cells and the pins moved south, the ``tf_axi_`` inputs
fail by 139.8 ps. The worst ``tf_axi_`` input path runs from
``tf_axi_arready`` into the count and pointers of the AR buffer, and 184 ps of
it is the wire from the pin, estimated at the platform's average of 32
ohm/um. Routed on M6 and M7, which the route must use over the slices
anyway, the wire has about a third of that resistance. The same estimate
gives the 135 input pin nets a slew of up to 415 ps at their port buffers,
against the 320 ps limit, and no repair may buffer them. Both figures must
be read again from global routing before the base is frozen.

NoC budget
~~~~~~~~~~

The ``m_axi_`` paths of the placed top were timed with the base delays and
with every ``m_axi_`` input and output delay at 65% (591 ps), at SS with
ideal clocks, before and after the setup repair of the placement step, which
changes none of them.

.. list-table::
   :header-rows: 1

   * - ``m_axi_`` paths
     - 60% (ps)
     - 65% (ps)
   * - Inputs (worst: ``m_axi_wready`` to the read pointer of ``u_w_buffer``)
     - +133.0
     - +88.0
   * - Outputs (worst: ``m_axi_rready``)
     - +129.7
     - +84.7

Each credited output buffer takes the pop of its output register into a flop
before the pop reaches the count, so the port's ready drives only the output
register's clock gate, its valid, that flop, the credit flop and the read
pointer select. The count learns of a pop one edge later. The credit still
returns at the edge after the handshake, so the buffers keep their depth and
one beat per cycle. The ``m_axi_`` stage therefore meets the 65% budget in
the base, and the ECO does not need to repair it. The tag-fetch AR buffer
also moves its read pointer one edge late, because ``tf_axi_arready``
arrives over the long unbuffered pin wire. Its ready then drives no select
but the output register's.

Clock leaves
~~~~~~~~~~~~

A trial clock tree of the placed top (the flow's tree step without its
repairs) has no ``clk_core`` leaf in the south strip's west half. The leaves
nearest the south-west pins are the ``clk_ring`` leaves of the ring node and
one ``clk_core`` leaf of four flops, all east of x 115 um. The nearest
``clk_core`` leaves with top registers lie in the channel south of
``u_order``, at x 60 to 112 um and y 91 to 105 um, about 105 to 128 um from
the pin site and as far again from the fence.

Those six leaves (``BUFx8`` each, 16 to 20 flops) take seven more flops each
with little change in clock slew:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst clock pin slew, as built (ps)
     - With 42 flops added (ps)
   * - SS
     - 33.7
     - 39.9
   * - TT
     - 23.9
     - 28.3

The fallback AR stage therefore goes on these leaves in the channel, about
midway along the new route, and not beside the new pins. The change of
insertion delay at the existing flops of those leaves was not measured.

Timing after the move
~~~~~~~~~~~~~~~~~~~~~

The tag-fetch paths were read again after global routing, on a copy of the
top's tree database (``cts.odb`` of the run with the fence) with the 204
``tf_axi_`` pins moved south by ``flow/eco_place.tcl`` and the ECO's
constraints. The global route ran with two congestion passes and left 12,731
congested edges. Clocks are propagated, so each slack also carries the
skew of the database's unbalanced register tree. The last column takes that
skew out: it moves the register at the path's inner end to the arrival of the
reference register of the port budgets.

.. list-table::
   :header-rows: 1

   * - Worst path at SS, global route
     - Slack (ps)
     - Register against the reference (ps)
     - Slack at zero skew (ps)
   * - ``tf_axi_rdata[10]`` to ``tf_rdata[10]_reg``
     - -71.5
     - -137.4 (capture)
     - +65.9
   * - ``tf_address_n[13]_reg`` to ``tf_axi_araddr[13]``
     - -31.9
     - +40.1 (launch)
     - +8.2
   * - ``m_axi_wready`` to ``u_w_buffer.write_pointer[1]_reg``
     - -205.3
     - -44.0 (capture)
     - -161.3
   * - ``m_axi_wvalid_reg`` to ``m_axi_wvalid``
     - +28.5
     - +48.4 (launch)
     - +76.9

The pin wires themselves are as long as the fence promised, but the
congested global route put most of them on M2 and M3 around the west side
of ``u_slice2`` rather than on M6 and M7 across it. The worst AR output wire
(``tf_axi_araddr[13]``) has 55 um of M2 and 149 um of M3, and its port arc
takes 266 ps, against 137 to 190 ps for the other AR bits. The ``m_axi_``
input misses come from the tree database itself: the path from
``m_axi_wready`` carries six hold buffers (192 ps) that the tree step put in
against the same skew. The ``m_axi_`` outputs meet 65% with 77 ps to spare
at zero skew.

Decision
~~~~~~~~

The ECO adds no register stage, and the RTL is not patched. At zero skew
every tag-fetch path meets its 50% budget after the move, the R inputs by
66 ps and the AR outputs by 8 ps, and the AR output margin is lost only to
the detour on M2 and M3. The ``m_axi_`` stage needs no change for 65%.

The AR stage stays the fallback for one case. If the ECO's routed figures
(``eco/tcu_top/route/log.txt``, taken on extracted parasitics with the
routed base's balanced tree) show a negative slack on the ``tf_axi_`` AR
outputs or on ``tf_axi_arready``, one full-rate stage goes on AR alone
(``arid[1:0]``, ``araddr`` and ``arvalid``, 43 flops, or twice that with a
skid buffer) on the channel leaves above, joined to the nearest top scan
chain. R gets no stage. The RTL change is then a patch in ``eco/``, and the
ECO's configuration takes the patched RTL and its new synthesis in place of
the base's.

Tag-fetch latency
~~~~~~~~~~~~~~~~~

The ECO revision keeps the base's tag-fetch latency, because it adds no
register. The latency is measured in the netlists as the fewest registers
between each ``tf_axi_`` port bit and ``u_order``'s ``tf_`` pins. It is the
same in the base and in the ECO.

.. list-table::
   :header-rows: 1

   * - Channel
     - Port bits
     - Registers, base
     - Registers, ECO
   * - AR (``arvalid``, ``araddr``, ``arid[1:0]``)
     - 43
     - 1
     - 1
   * - R (``rvalid``, ``rdata``, ``rresp``, ``rlast``, ``rid[1:0]``)
     - 134
     - 1
     - 1

The round trip therefore gains 0 cycles, against the allowance of one. The
figures above come from the tree database, whose netlist is the base's. On
the routed revisions, ``scripts/check_eco.py latency`` takes them from both
final netlists and fails if the round trip gains more than one cycle or R
gains any.

Running the ECO
~~~~~~~~~~~~~~~

The ECO is a script on the routed base database. You run it with:

.. code-block:: sh

   make top-eco
   make top-eco ECO_START=build/tcu_top/final/final.odb

``ECO_START`` names the routed base (by default the base's own
``final/final.odb``, with its SPEF files beside it). The ECO revision is
built under ``$BUILD/eco``, which links the base's ``tcu_slice`` and
``tcu_order`` folders, so the ECO uses the base's partition views and GDS
unchanged. The steps are as follows:

#. Patch copies of the base's constraints with ``eco/tcu_top.func.sdc.patch``
   and ``eco/tcu_top.shift.sdc.patch``. Every ``m_axi_`` input and output
   delay becomes 65% of the ``clk_core`` period (591 ps in ``func``,
   6,500 ps in ``shift``).
#. Time the base with the ECO's constraints on its own SPEF.
#. Mark every clock cell dont_touch. These are the cells reached from the
   clock ports through buffers, inverters and clock gates.
#. Move the 204 ``tf_axi_`` pins to the same x on the south edge, with the
   same layer and size, so the bus keeps its order and spacing. Tear up
   their nets. The nets stay dont_touch, so no repair buffers them.
#. Repair slew, setup and hold where they fail (``ECO_REPAIR``, by default
   ``design setup hold``).
#. Lock every cell of the base and legalize only the new and resized ones,
   then tear up every net whose pins changed and route them incrementally.
#. Stop if any clock cell was added, removed, resized or moved.
#. Fill, route the torn nets, check antennas and extract
   (``flow/eco_route.tcl``).
#. Run the base's repair stage on the routed ECO with the clock tree
   frozen: up to two rounds, the second on the first one's extraction
   where it leaves setup, hold, a pin's limit or a hold endpoint within the
   margin to repair (``eco_repair`` in ``flow/eco.mk``). A round estimates
   the nets that it changes from their placement, which a moved pin net
   routed round a partition's edge can exceed by over 10 ps.
#. Write the hand-off views with the base's final step: ``final.odb``,
   GDS, netlist, SDC, DEF and the SPEF of each corner.

The ECO has run on routed bases (runs/eco-1.rst on top-12r,
runs/release-2.rst, and runs/eco-2.rst and runs/eco-3.rst on top-18), where
the steps above, the incremental route and the final views ran through. Its sign-off results
are in those records.

Disturbance count
~~~~~~~~~~~~~~~~~

The disturbance is counted over the top's own standard cells (partitions,
macros, fillers, tap and tie cells excluded): cells added, removed, resized,
or placed at a new location or orientation, divided by the base count. A
cell that is both resized and moved counts once. It must not exceed 4%,
which is about 920 cells of the 23,126 placed. ``scripts/check_eco.py
count`` takes it from the DEF of both final databases. The ECO's sign-off
configuration also bounds signoff's own figures (cells added, removed,
resized and moved against its placed cells) at 4%, which counts tie cells
as well.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/tcu_top_eco.toml``.
It includes the top's locked limits, reads the ECO's database and
constraints, and freezes the ports, clock tree, outline and logic of the
routed base. Because the first matching port entry binds, the locked 60%
entry still matches ``m_axi_`` in ``func``, so the project's own checks hold
the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``check_eco.py budget``
     - Every ``m_axi_`` port has 65% of the ``clk_core`` period as its input
       or output delay, in both modes, in the constraints as signoff read
       them (``timing/MODE/SS/effective.sdc``)
   * - ``check_eco.py pins``
     - Every ``tf_axi_`` pin lies on the west half of the south edge, in the
       base's order and spacing
   * - ``check_eco.py count``
     - The disturbance count above, at most 4%
   * - ``check_eco.py latency``
     - The tag-fetch round trip gains at most one register, and R none

An early run of ``signoff/tcu_top_eco.toml`` on the tree database with the
pins moved passed its lock, placement, sdc, constrained and exceptions
checks, and ``check_eco.py budget`` found all 450 ``m_axi_`` ports at 65% in
the constraints that it wrote, in both modes.

``make eco-check`` runs the four on a built ECO after its sign-off run, and
``make eco-signoff`` runs the whole chain: the build, ``signoff``, the scan
shift simulation, the clock targets, the four checks and the SLVT, IR and
hit-latency targets.

Trial synthesis
---------------

The first synthesis of each level, with flops that have a scan twin and the
clock gates of the RTL, set the MMT size and replaced the planned counts.
The table gives the flow's own synthesis, placement and routing of the
second pass: runs slice-10, order-10 and top-8 in ``runs/``, with the south
fill port of ``u_order``. The top was taken to global route only.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Placed cells
     - Routed cells
   * - ``tcu_top`` (own logic)
     - 10,000
     - 22,517
     - 6,034
     - 23,850 (top-8)
     - 28,324 at global route (top-8)
   * - ``tcu_slice`` (each, MMT of 24)
     - 22,000
     - 17,226
     - 4,951
     - 16,977 (slice-10)
     - 18,949 (slice-10)
   * - ``tcu_order``
     - 20,000
     - 65,329
     - 15,658
     - 66,130 (order-10)
     - 72,240 (order-10)

An earlier synthesis of the slice alone, with the same Yosys mapping but no
scan flops, gave 15,526 cells with 16 MMT entries and 16,277 with 24. Even
at 24 the slice stays about a quarter below its plan, so the MMT has 24
entries, the legal size nearest the plan. No logic was added to reach a
size.

The top and ``tcu_order`` are well above their plans. The top's own flops are
mostly the buffers that the partition credits size (the W and R buffers of
eight 145-bit beats, the 32-entry B queue and the address buffers).
``tcu_order`` holds 15,523 flops: the tag-fetch queues of 24 line requests a
slice (3,072), the write strobes (2,048, since write staging holds data
only), the entry fields of the table and the read-staging links. The south
fill port later added 135 flops and one clock gate, for 15,658 flops, 274
clock gates and 65,329 cells (``make order-synth`` at commit 31f66d6, see
Fill bus). The core of
``tcu_order`` is therefore 160 x 132 um at 54% instead of 160 x 44 um, and
the top's die grows to about 227 x 342 um. The total is about 158,000
placed cells (four slices, ``u_order`` and the top's own logic) against the
planned 118,000, and about 176,000 after the trees, repairs and routing
(4 x 18,949 + 72,240 + 28,324 in the table above).

Logic mapping
~~~~~~~~~~~~~

ABC maps the logic of each level for its own best delay and is given no
delay target. It times every path from zero, with the driver and load of the
synthesis settings, so it cannot see that the 64x28 outputs arrive about
240 ps into the cycle or that the ``s_axi_`` inputs arrive at 45%. A target
lets its sizing slow exactly those paths down to the target. Yosys also
ignores ``abc -D`` when the script is a file without a ``{D}`` field, which
is why the earlier setting of the period had no effect.

The table compares the flow's mapping with the Kogge-Stone adder map and with
a target of 722 ps. The target is the 909 ps period less the 27 ps setup
uncertainty, about 90 ps of flop clock-to-output and setup (74 ps and 16 ps
on a ``DFFHQNx1_ASAP7_75t_L`` at SS) and a wire allowance of 70 ps. The
allowance is the 107 ps that the worst path of the top lost from synthesis
(+53.8 ps) to placement before repair (-53.4 ps, run top-4), less the 37 ps
of the port buffer that placement adds. Slack is read by ``sta`` on the
synthesized netlist at SS with ideal clocks, no wires and the functional
constraints of the level. The partitions are black boxes in the top, so its
figures leave out the paths to and from them.

.. list-table::
   :header-rows: 1

   * - Level and mapping
     - Cells
     - Area (um2)
     - Worst slack (ps)
     - Worst register to register (ps)
   * - ``tcu_slice``, flow
     - 17,012
     - 2,649.5
     - +115.6 (output ports)
     - +233.1
   * - ``tcu_slice``, adder map
     - 16,949
     - 2,648.1
     - +115.6 (output ports)
     - +235.0
   * - ``tcu_slice``, 722 ps target
     - 17,012
     - 2,643.7
     - +97.2 (``u_mmt.entry_open``)
     - +97.2
   * - ``tcu_slice``, adder map and target
     - 16,949
     - 2,643.1
     - +78.2 (``u_mmt.entry_valid``)
     - +78.2
   * - ``tcu_order``, flow
     - 64,707
     - 9,560.8
     - +44.1 (``tf_araddr``)
     - +254.5
   * - ``tcu_order``, adder map
     - 64,559
     - 9,492.2
     - +44.1 (``tf_araddr``)
     - +200.2
   * - ``tcu_top``, flow before the changes below
     - 21,841
     - 3,082.4
     - +53.8 (write address decode)
     - +374.3
   * - ``tcu_top``, adder map
     - 21,839
     - 3,093.9
     - +16.4 (read address decode)
     - +344.3
   * - ``tcu_top``, 722 ps target
     - 21,841
     - 3,081.5
     - -122.2 (write address decode)
     - +142.0
   * - ``tcu_top``, adder map and target
     - 21,839
     - 3,091.9
     - -100.7 (write address decode)
     - +126.0
   * - ``tcu_top``, port modules mapped alone
     - 21,618
     - 3,125.5
     - +124.3 (``m_axi_rready``)
     - +339.6
   * - ``tcu_top``, port modules alone and decode by size
     - 22,569
     - 3,229.8
     - +124.3 (``m_axi_rready``)
     - +346.6

The flow does not use the adder map. ABC restructures every adder after
mapping, so the map saves less than 0.4% of the cells, and it moves the worst
slack by +1.9 ps in the slice, -37.4 ps in the top and -54.3 ps between the
registers of ``tcu_order``. The target costs the slice 136 ps on the MMT
paths from the 64x28 outputs and the top 176 ps on the write address decode.

In one ABC run with the rest of the top, the logic between the ``s_axi_`` and
``m_axi_`` pins and the first flops is far from ABC's critical path and is
mapped for area. The burst decode, the register slices and the credited
buffers (``SYNTH_MAP_ALONE``) are therefore mapped in an ABC run each and
flattened afterwards. The tag-fetch address buffer is the exception
(``SYNTH_MAP_WITH_TOP``). It holds the address inverted so that each
``tf_axi_ar`` pin is driven by a flop's inverting output, and mapped alone it
gained two inverters on every pin, which failed those outputs by 13.7 ps
after placement. Mapped alone, the decode outputs reach their register
at +139.8 ps with the size shifter ahead of the adders and at +174.0 ps when
the last INCR byte is added for each of the eight sizes in parallel and
picked by size last. Mapped with the rest of the top, the second form gave
+28.7 ps. The decode by size is kept, since the same path lost 107 ps in
placement in run top-4. The worst input to a register of the top is then
+150.0 ps (``m_axi_wready`` to ``u_w_buffer``). The slice and ``tcu_order``
netlists are unchanged.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the tag cache of one slice, and
``make -C model model`` runs them. The message model covers lookups, the MMT,
the tag fetch, the fill and the invalidate in every interleaving. The
pipeline model clocks the slice from E2 to E5 edge by edge. Between them
they check that a line is installed in at most one way and fetched at most
once while it has an open entry or is installed, that every lookup is checked
against its own line's tags as current after any invalidate ordered ahead of
it, that the lines of one slice return in request order, that no lookup is
held between its SRAM read and E5, and that every lookup finishes. What the
models leave out is listed in ``model/murphi/README.rst``.

The pipeline model showed that the slice's first rule, in which a waiter
replay takes E5 directly and holds the lookups at E4 and E3, lets a held
miss decide after its line's entry has closed and fetch the line a second
time. The E5 slot rule above replaced it. The order of the SRAM port and
the freeing of fill buffers were settled while the models were written.
The models do not follow three later details of the RTL: the two-entry retry
buffer (they return a retried lookup to the head of the FIFO), the probe read
at the start of an install and the victim choice that it allows (they take
the LRU way), and the replay timing around the probe. Each of these holds
lookups at E2 only, so the E5 slot rule that the models check still covers
them, but they are not model-checked.
