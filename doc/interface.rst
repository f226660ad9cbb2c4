Interface
=========

Chittoor-TCU sits between one DMA master cluster and the NoC. Every burst
that the cluster issues on the slave port leaves on the NoC port unchanged,
unless its granules carry allocation tags that differ from its pointer tag.
This page gives what you see at the ports and registers of ``tcu_top``. The
partition ports are in :doc:`partitions`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.1 GHz (0.909 ns). Clocks every AXI4 port and the register block.
   * - ``clk_ring``
     - in
     - 100 MHz, asynchronous to ``clk_core``. Clocks the ring node and
       ``fault_irq``.
   * - ``rst_core_n``
     - in
     - Active low, asynchronous at the pin, synchronized inside. Resets the
       ``clk_core`` domain and the three AXI4 interfaces.
   * - ``rst_ring_n``
     - in
     - Active low, asynchronous at the pin, synchronized inside. Resets the
       ring node.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. Chains 0 to 7 run through the slices (two each,
       slice 0 first), 8 to 11 through ``u_order``, 12 to 14 through the top's
       ``clk_core`` logic and 15 through its ``clk_ring`` logic.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - First access after release
   * - ``rst_core_n``
     - 6 ``clk_ring`` periods (60 ns), with both clocks running
     - ``s_axi_awready`` and ``s_axi_arready`` rise at most 96 ``clk_core``
       cycles after the first ``clk_core`` edge that samples
       ``rst_core_n`` high
   * - ``rst_ring_n``
     - 4 ``clk_ring`` periods (40 ns), with both clocks running
     - The first ring packet may arrive in the fourth ``clk_ring`` cycle after
       the first edge that samples ``rst_ring_n`` high

The derivation of both lengths is in :doc:`specification`. Both resets may be
asserted together, in any order and with any overlap.

From the sixth ``clk_core`` edge after ``rst_core_n`` falls (its
synchronizer and reset pipeline) until the clearing pass that follows its
release has ended, ``s_axi_awready``, ``s_axi_arready`` and ``s_axi_wready``
are low, and so are every valid output of the three AXI4 interfaces
(``s_axi_bvalid``, ``s_axi_rvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_arvalid`` and ``tf_axi_arvalid``). ``m_axi_bready``,
``m_axi_rready`` and ``tf_axi_rready`` are low from the same edge until the
release has passed the reset pipeline, and rise then, before the clearing
pass ends, since no request is outstanding. Every transfer in flight is
lost, and the far ends of all three AXI4 interfaces must be reset with
``rst_core_n``. Tag lines cached before the reset are never used after it.

From the fifth ``clk_ring`` edge after ``rst_ring_n`` falls until its
release has passed the same pipeline, ``ring_out_valid`` is low and packets on the
ring input are dropped. The ``clk_core`` side is not disturbed by a ring
reset. A register write whose packet was held in the node when the ring reset
started either completes or is not performed, and it is never performed twice.

Cluster slave port (``s_axi_``)
-------------------------------

AXI4, 128-bit data, 40-bit address, 8-bit ID. The pointer tag is
``s_axi_awuser[3:0]`` and ``s_axi_aruser[3:0]``. ``ID[7:4]`` names the master,
which selects the master's checking mode in ``MASTER_MODE``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AW
     - ``awid[7:0] awaddr[39:0] awlen[7:0] awsize[2:0] awburst[1:0] awlock
       awcache[3:0] awprot[2:0] awqos[3:0] awuser[3:0] awvalid awready``
   * - W
     - ``wdata[127:0] wstrb[15:0] wlast wvalid wready``
   * - B
     - ``bid[7:0] bresp[1:0] bvalid bready``
   * - AR
     - ``arid[7:0] araddr[39:0] arlen[7:0] arsize[2:0] arburst[1:0] arlock
       arcache[3:0] arprot[2:0] arqos[3:0] aruser[3:0] arvalid arready``
   * - R
     - ``rid[7:0] rdata[127:0] rresp[1:0] rlast rvalid rready``

Every burst must keep to AXI4: it never crosses a 4 KB boundary, a WRAP burst
has 2, 4, 8 or 16 beats and an aligned start address, and a FIXED burst has at
most 16 beats. Write data must follow the order of the write addresses, and
may arrive before its address.

NoC master port (``m_axi_``)
----------------------------

AXI4 with the same widths and no user signals. The unit always drives
``m_axi_bready`` and ``m_axi_rready`` high outside reset, and never issues a
read sub-burst whose data it cannot store, so the NoC is never blocked by the
unit.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AW
     - ``awid[7:0] awaddr[39:0] awlen[7:0] awsize[2:0] awburst[1:0] awlock
       awcache[3:0] awprot[2:0] awqos[3:0] awvalid awready``
   * - W
     - ``wdata[127:0] wstrb[15:0] wlast wvalid wready``
   * - B
     - ``bid[7:0] bresp[1:0] bvalid bready``
   * - AR
     - ``arid[7:0] araddr[39:0] arlen[7:0] arsize[2:0] arburst[1:0] arlock
       arcache[3:0] arprot[2:0] arqos[3:0] arvalid arready``
   * - R
     - ``rid[7:0] rdata[127:0] rresp[1:0] rlast rvalid rready``

``m_axi_awid`` and ``m_axi_arid`` carry the number of the burst's entry in the
transaction table in bits 4:0, and zero in bits 7:5. The NoC must return
``m_axi_bid`` and ``m_axi_rid`` unchanged. Every other address field is the
cluster's, except that a read may be cut into sub-bursts (below).

Tag-fetch master port (``tf_axi_``)
-----------------------------------

AXI4 read channels only, 128-bit data.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AR
     - ``arid[7:0] araddr[39:0] arlen[7:0] arsize[2:0] arburst[1:0] arvalid
       arready``
   * - R
     - ``rid[7:0] rdata[127:0] rresp[1:0] rlast rvalid rready``

Each request fetches one 64-byte tag line: ``arlen`` 3, ``arsize`` 4,
``arburst`` INCR, ``araddr`` = ``TAG_BASE`` + 64 x L for line number
L = address[39:11], the sum taken modulo 2^40. ``arid`` is the number of the slice that asked for the
line (0 to 3), so the lines of one slice return whole and in request order.
Lines of different slices may interleave beat by beat. Beat k of a line holds
bytes 16k to 16k+15 of the line. A line with any beat whose ``rresp`` is not
OKAY is a fetch error.

Outside reset, ``tf_axi_rready`` is high while every slice has a free fill
buffer and the unit's eight-beat return buffer holds at most one beat. It
falls, from a flop, when a slice has taken both its fill buffers, and the
slave must then hold its beat until it rises. A slice frees a buffer once it
has installed the older line and checked that line's waiters against it,
which takes at most 36 cycles: the probe read, one cycle, then one waiter
replay a cycle for up to 32 waiters beside the four writes, and two cycles
for the last replay to leave the SRAM stage. The beats still on their way
when ``tf_axi_rready`` falls can hold two more lines of that slice, and each
waits for the install ahead of it. With about 6 cycles to move each line
into the slice and its credit back, ``tf_axi_rready`` therefore stays low
for at most 128 cycles at a time. An ``INVALIDATE`` makes a slice run its
64-cycle clearing pass before it installs a waiting line, so each one that
arrives during a stretch can add 64 cycles to it.

Register ring (``ring_``) and interrupt
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - A packet is on the ring in this ``clk_ring`` cycle.
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1 for a register write, 0 for a read.
   * - ``ring_in_done``, ``ring_out_done``
     - in, out
     - 0 for a request, 1 once a node has answered it.
   * - ``ring_in_error``, ``ring_out_error``
     - in, out
     - With done: the access failed and had no effect.
   * - ``ring_in_node[3:0]``, ``ring_out_node[3:0]``
     - in, out
     - The node that the request is for.
   * - ``ring_in_addr[7:0]``, ``ring_out_addr[7:0]``
     - in, out
     - Register word address.
   * - ``ring_in_data[31:0]``, ``ring_out_data[31:0]``
     - in, out
     - Write data in a request, read data in an answer.
   * - ``ring_node_id[3:0]``
     - in
     - Strap. Must stay constant outside ``rst_ring_n``.
   * - ``fault_irq``
     - out
     - High while ``FAULT_STATUS.VALID`` and ``CONTROL.IRQ_ENABLE`` are set.
       Driven by a ``clk_ring`` flop, so it follows the register by two to
       three ``clk_ring`` cycles. A ring reset holds it low over the same
       edges as ``ring_out_valid``.

A node forwards every packet that is not a request for it to ``ring_out_*``
one ``clk_ring`` cycle later, unchanged. A request for it (``valid``, ``done``
= 0 and ``node`` = ``ring_node_id``) is held in the node while the
``clk_core`` access completes, and leaves as an answer: ``done`` = 1, the
same ``write``, ``node`` and ``addr``, ``error`` as below, and ``data`` equal
to the read data for a read or the write data for a write. The ring carries
one transaction at a time, so the node never receives a packet while it holds
one. A packet that arrives while the node holds one is dropped.

The node answers with ``error`` = 1, zero data and no effect when the address
is not in the register map, and when ``clk_core`` is in reset (the node sees
this within three ``clk_ring`` cycles of ``rst_core_n`` falling, and answers
normally again within three ``clk_ring`` cycles of ``rst_core_n`` rising). An
access that meets a core reset either takes effect once and answers without
error, or answers with error and has no effect. When ``clk_core`` is running
and out of reset, an answer takes at most 3 ``clk_ring`` cycles plus 8
``clk_core`` cycles, counted from the ``clk_ring`` edge that takes the request
to the edge that launches the answer. A request that arrives in the
``clk_ring`` cycle right after the node's previous answer takes one
``clk_ring`` cycle more, because the node raises its request to the core only
once its synchronized acknowledge of the previous one is low.

Registers
---------

Each register is 32 bits at a word address. Fields not listed read 0 and
ignore writes. A write takes effect before its answer leaves the node, and
applies to every burst whose address handshake comes after that.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5443_0001
     - Unit identifier and revision.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``IRQ_ENABLE``.
   * - 0x02
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``INVALIDATE``: writing 1 invalidates every cached tag line.
       Reads 0. Write it after changing ``TAG_BASE``, since cached lines are
       kept when ``TAG_BASE`` changes.
   * - 0x04
     - ``MASTER_MODE``
     - RW
     - 0
     - Two bits for each master m = ID[7:4], in bits 2m+1:2m: 0 off, 1
       enforce, 2 log only, 3 enforce.
   * - 0x05
     - ``TAG_BASE_LO``
     - RW
     - 0
     - bits 31:6 = ``TAG_BASE[31:6]``. Bits 5:0 read 0.
   * - 0x06
     - ``TAG_BASE_HI``
     - RW
     - 0
     - bits 7:0 = ``TAG_BASE[39:32]``.
   * - 0x07
     - ``CHK_BASE_LO``
     - RW
     - 0
     - bits 31:12 = ``CHK_BASE[31:12]``. Bits 11:0 read 0.
   * - 0x08
     - ``CHK_BASE_HI``
     - RW
     - 0
     - bits 7:0 = ``CHK_BASE[39:32]``.
   * - 0x09
     - ``CHK_LIMIT_LO``
     - RW
     - 0
     - bits 31:12 = ``CHK_LIMIT[31:12]``. Bits 11:0 read 0.
   * - 0x0A
     - ``CHK_LIMIT_HI``
     - RW
     - 0
     - bits 7:0 = ``CHK_LIMIT[39:32]``.
   * - 0x10
     - ``FAULT_STATUS``
     - RW1C
     - 0
     - bit 0 ``VALID``, bit 1 ``OVERFLOW``, bits 31:16 ``COUNT``. Writing 1 to
       bit 0 clears all three fields.
   * - 0x11
     - ``FAULT_ADDR_LO``
     - RO
     - 0
     - bits 31:4 = granule address bits 31:4 of the first fault.
   * - 0x12
     - ``FAULT_ADDR_HI``
     - RO
     - 0
     - bits 7:0 = granule address bits 39:32.
   * - 0x13
     - ``FAULT_INFO``
     - RO
     - 0
     - bits 7:0 ID, bit 8 write, bit 12 cause (0 tag mismatch, 1 tag fetch
       error), bits 19:16 pointer tag, bits 23:20 allocation tag (0 for a
       fetch error).
   * - 0x14
     - ``PARITY_ERRORS``
     - RC on write
     - 0
     - bits 15:0: address-tag parity errors found in all slices, saturating
       at 0xFFFF. Writing any value clears it. Errors found in the cycle
       of the clear are counted after it.

The ``clk_core`` registers are reset by ``rst_core_n`` alone.

Checking
--------

Tag storage holds one 4-bit allocation tag for each 16-byte granule. The tag
line of line number L (address[39:11]) is the 64 bytes at ``TAG_BASE`` + 64 x
L. The tag of the granule with index g = address[10:4] in its line is bits
4g+3:4g of the line, where byte b of the line holds bits 8b+7:8b.

A burst is checked when its master's mode is enforce or log only and its
start address lies in the checked window, ``CHK_BASE`` <= address[39:12] x
4096 < ``CHK_LIMIT``. Both bounds are multiples of 4 KB and no burst crosses a
4 KB boundary, so a burst lies wholly inside or wholly outside the window.
Other bursts pass without lookup. An empty window (``CHK_LIMIT`` <=
``CHK_BASE``) checks nothing.

A checked burst passes when every granule that it addresses has an allocation
tag equal to its pointer tag. The granules are those that hold a byte that one
of its beats addresses under AXI4's rules for its size, length and burst
type, whatever the write strobes are. A tag fetch that fails makes every
granule of the 512-byte chunks that needed that line fail with cause fetch
error.

.. list-table::
   :header-rows: 1

   * - Burst
     - Mode
     - Outcome at the ports
     - Fault record
   * - passes, or not checked
     - any
     - Issued to the NoC. The NoC's responses are returned.
     - none
   * - fails
     - enforce
     - A write is not issued, its data is accepted and discarded, and ``bresp``
       is SLVERR. A read is issued, and returns every beat with ``rresp``
       SLVERR and zero data.
     - logged
   * - fails
     - log only
     - As a passing burst.
     - logged

Fault record
~~~~~~~~~~~~

A failing burst logs one fault. The first fault after a clear fills
``FAULT_ADDR`` and ``FAULT_INFO`` and sets ``VALID``. Each fault adds one to
``COUNT``, and a fault that finds ``VALID`` set also sets ``OVERFLOW``. The
recorded granule address is that of one failing granule of the burst, the
lowest failing granule of one of its failing 512-byte chunks. Which chunk is
free when several fail. Faults of different bursts are recorded in the order
in which their checks complete. A clear that meets a fault in the same cycle
takes effect first, so that fault is recorded as the first. A clear leaves
``FAULT_ADDR`` and ``FAULT_INFO`` as they were until the next first fault.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two bursts with one ID and direction
     - Responses in address-handshake order.
   * - Bursts with different IDs
     - Order free, except that a ready response never waits for a burst
       accepted after it (below). Read beats of different IDs may interleave
       beat by beat.
   * - A read and a write with one ID
     - Order free, as AXI4 allows.
   * - Writes to the NoC
     - Issued in address-handshake order, whatever their IDs.
   * - A write and a later read to one address
     - Order free at the NoC. The master must wait for the write's response.
   * - Two misses to one tag line
     - One tag fetch. Both are checked against that line.
   * - A fill landing while a lookup reads its set
     - The lookup either hits on the new line or merges with its fetch. It
       never fetches the line again.
   * - ``INVALIDATE`` with fetches in flight
     - Bursts accepted after the write's answer are checked against lines
       fetched after it. A fetch already in flight serves only the lookups
       that were waiting for it.
   * - A register write and a burst in flight
     - The burst uses the old or the new value, never a mix.
   * - A ring access during a core reset
     - Error answer with no effect, or a normal answer with one effect.

Fairness
~~~~~~~~

A response is ready once the burst's check has ended, every older burst of
its ID and direction has been answered, and the response itself is at hand:
a beat from the NoC for a read, the NoC's B response for a passed write, and
the accepted WLAST for a dropped write. Among ready responses the burst whose
address handshake came first is answered first, and a burst accepted later
never goes ahead of a ready one. The only exceptions are responses that had
already left the transaction table for the unit's B queue or R buffer when
the response became ready.

.. list-table::
   :header-rows: 1

   * - Channel
     - A ready response leaves after at most
   * - B
     - 26 B responses
   * - R
     - 127 beats of reads accepted before it, counted over all the beats of
       the read, and the beats already in the 8-beat R buffer

A burst holds its table entry until the cluster takes its B response or last
R beat, and the table holds 32 bursts, of which one lane holds at most 27,
which gives the B bound. The AW and AR register slices take an address
whatever the table holds, and each keeps up to two bursts that wait there for
an entry, so at most 29 bursts of one direction and 36 in all are accepted
before a response is taken. Reads are
issued to the NoC in acceptance order, and a sub-burst only once read staging
has room for all its beats. When a read has a beat in staging, every older
read has therefore been issued, and the older reads' beats that have not yet
returned fit in the other 127 slots. In cycles, both bounds grow by the
cycles in which ``s_axi_bready`` or ``s_axi_rready`` is low, and the R bound
also by the time the NoC takes to deliver the older reads' beats. The rule
at the ordering partition's ports, with the cycle count of each event, is in
:doc:`partitions`.

Reads
~~~~~

A read is issued to the NoC when its address is accepted, before its check
ends, as sub-bursts of at most 32 beats that never cross a 512-byte boundary.
A read whose ``arcache[1]`` is 0 and which has 16 beats or fewer is never cut.
A WRAP or FIXED read is never cut. Sub-bursts of one read leave in address
order. The read's beats return to the cluster once its check has ended, with
``rlast`` on the last beat of the original burst. A read holds the R channel
only while it has data ready, so reads of other IDs can overtake it.

Writes
~~~~~~

A write is issued to the NoC, whole, once its check has passed and every
older write has been issued. Its data is then forwarded from write staging.
The unit takes 130 beats of a write whose check is pending (128 in write
staging and 2 in the W register slice), so a write longer than that keeps
``s_axi_wready`` low until its check has passed and staging drains to the NoC.
A write whose check is still pending never blocks the NoC.

Throughput and latency
----------------------

On hits, with a ready NoC, the unit carries one 128-bit beat per cycle in each
direction at once, and one-beat bursts at one burst per cycle in either
direction. A direction keeps its beat per cycle while the other direction's
bursts wait in the transaction table for something other than an entry, such
as reads for read staging at a NoC read latency over 90 cycles or writes for
their W data, because a lane holds at most 27 of the table's 32 entries. One-beat reads and writes offered together in every cycle reach
about 0.87 bursts per cycle each, because a one-beat read holds its table
entry about 17 cycles and a write about 20 (NoC latency 1), which needs more
than the table's 32 entries. Two lanes whose bursts go to the same slice in
the same cycles share that slice's lookups. A burst of up to 4 KB whose lookups all hit reaches its
table entry at most 10 cycles after its address handshake. The fixed latency
from the ports to the NoC and back is in :doc:`specification`.
