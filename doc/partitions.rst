Partitions
==========

The top level holds four copies of the tag-cache slice ``tcu_slice``
(``u_slice0`` to ``u_slice3``) and one ordering partition ``tcu_order``
(``u_order``). Both are hardened blocks. This page gives their ports, which
are the contract between the three levels.

Rules for every partition port
------------------------------

- Every output comes straight from a flop and every input goes straight into
  a flop, on both sides of the boundary. The top adds no logic between a
  partition output and the flop that receives it, apart from the fill bus
  and the reset pipeline.
- Flow control across a boundary uses credits, never a ready. The sender
  holds a counter that resets to the number of places that the receiver
  keeps for the port (column Credits), takes one for each transfer and gets
  one back for each cycle in which the receiver's ``*_credit`` output is
  high. Each port's loop is given under Credit loops below.
- ``rst_n`` is synchronous and active low. It comes from the top's reset
  pipeline and reaches every control register of the partition through one
  more flop inside the partition.
- Each side of a port keeps at most 30% of the clock period between the flop
  and the pin.
- Buses of the four slices are packed, slice s in the s-th field from bit 0.

``tcu_slice``
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Credits
     - Description
   * - ``clk_core``
     - in
     -
     - Clock.
   * - ``rst_n``
     - in
     -
     - Synchronous reset.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     -
     - Two scan chains.
   * - ``lk_valid``
     - in
     - 8
     - A lookup or an invalidate.
   * - ``lk_invalidate``
     - in
     -
     - With ``lk_valid``: start the clearing pass and close every live
       miss-merge entry to merges. Other ``lk_`` fields are ignored.
   * - ``lk_entry[4:0]``
     - in
     -
     - Transaction table entry of the burst.
   * - ``lk_addr[39:9]``
     - in
     -
     - Address of the 512-byte chunk. Bits 12:11 equal the slice number.
   * - ``lk_mask[31:0]``
     - in
     -
     - Bit g set: granule g of the chunk is checked. Never zero.
   * - ``lk_ptag[3:0]``
     - in
     -
     - Pointer tag.
   * - ``lkc_credit``
     - out
     -
     - One input FIFO slot freed.
   * - ``lkc_busy``
     - out
     -
     - A clearing pass is running. Resets to 1, since the pass starts with
       every reset.
   * - ``lkc_parity_error``
     - out
     -
     - One address-tag parity error found (pulse).
   * - ``res_valid``
     - out
     -
     - One lookup has been checked. Always accepted.
   * - ``res_entry[4:0]``
     - out
     -
     - Its table entry.
   * - ``res_fail``
     - out
     -
     - A checked granule failed.
   * - ``res_fetch_error``
     - out
     -
     - With ``res_fail``: the tag fetch failed.
   * - ``res_addr[39:4]``
     - out
     -
     - With ``res_fail``: the lowest failing granule of the chunk (the lowest
       checked granule for a fetch error).
   * - ``res_atag[3:0]``
     - out
     -
     - With ``res_fail``: that granule's allocation tag (0 for a fetch
       error).
   * - ``mq_valid``
     - out
     -
     - A new miss-merge entry needs its line. Always accepted.
   * - ``mq_line[28:0]``
     - out
     -
     - Line number, address[39:11].
   * - ``mq_slot[4:0]``
     - out
     -
     - Miss-merge entry number.
   * - ``fill_valid``
     - in
     - 2 lines
     - One beat of a tag line for this slice.
   * - ``fill_slot[4:0]``
     - in
     -
     - Miss-merge entry that the line belongs to.
   * - ``fill_data[127:0]``
     - in
     -
     - Beat data, beat k holding bytes 16k to 16k+15 of the line.
   * - ``fill_error``
     - in
     -
     - This beat's response was not OKAY.
   * - ``fill_last``
     - in
     -
     - Fourth beat of the line.
   * - ``fill_credit``
     - out
     -
     - One fill buffer freed.

The slice answers every lookup with exactly one result. A lookup that hits and
meets no stall gives its result on ``res_`` four ``clk_core`` edges after it
is presented on ``lk_`` (E2 to E5), and the slice takes one lookup every cycle
while they hit. The fill beats of one slice arrive whole and in the order of
its ``mq_valid`` requests.

Lookups may follow an ``lk_invalidate`` at once, without waiting for
``lkc_busy`` to fall. They wait in the input FIFO until the clearing pass has
ended and are then checked against lines fetched after the invalidate.
``lkc_parity_error`` pulses once for each address-tag read that finds a parity
error in either way. The reads are a lookup's read at E3, except one that
sends the lookup to the retry buffer, and the probe read of each install. A
lookup is therefore counted at most once, and a miss whose line is installed
into a set with a failing word can be counted again at the probe.
Each set has one LRU bit, which names the way that was hit or installed last.

``u_order`` sends ``flt_`` once for each failing burst, when its check
completes, and never for a passing one.

``tcu_order``
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Credits
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     -
     - Clock and synchronous reset.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - Four scan chains.
   * - ``al_rd_valid``, ``al_wr_valid``
     - in
     -
     - Allocate a table entry to an accepted read or write. Both may come in
       one cycle. Always accepted.
   * - ``al_rd_entry[4:0]`` and the same below for ``al_wr_``
     - in
     -
     - A free entry, chosen by the top.
   * - ``al_rd_id[7:0]``, ``al_rd_addr[39:0]``, ``al_rd_len[7:0]``,
       ``al_rd_size[2:0]``, ``al_rd_burst[1:0]``, ``al_rd_lock``,
       ``al_rd_cache[3:0]``, ``al_rd_prot[2:0]``, ``al_rd_qos[3:0]``
     - in
     -
     - The burst's AXI4 address fields.
   * - ``al_rd_ptag[3:0]``
     - in
     -
     - Pointer tag, for the fault record.
   * - ``al_rd_enforce``
     - in
     -
     - 1 if the master's mode is enforce. A failing burst with 0 is logged
       and passed.
   * - ``al_rd_lookups[3:0]``
     - in
     -
     - Number of lookups (0 to 8) whose results complete the check. 0: the
       burst is not checked.
   * - ``fe_valid``, ``fe_entry[4:0]``, ``fe_id[7:0]``, ``fe_resp[1:0]``
     - out
     -
     - A write has retired with this response. Always accepted; the top
       sends the B response and frees the entry when it is taken.
   * - ``res_valid[3:0]``, ``res_entry[19:0]``, ``res_fail[3:0]``,
       ``res_fetch_error[3:0]``, ``res_addr[143:0]``, ``res_atag[15:0]``
     - in
     -
     - The four slices' results.
   * - ``mq_valid[3:0]``, ``mq_line[115:0]``, ``mq_slot[19:0]``
     - in
     -
     - The four slices' line requests.
   * - ``fill_valid[3:0]``
     - out
     -
     - One fill beat for slice s. At most one bit is set.
   * - ``fill_slot[4:0]``, ``fill_data[127:0]``, ``fill_error``,
       ``fill_last``
     - out
     -
     - The fill bus of slices 0 and 1, on the north edge.
   * - ``fill_south_slot[4:0]``, ``fill_south_data[127:0]``,
       ``fill_south_error``, ``fill_south_last``
     - out
     -
     - The fill bus of slices 2 and 3, on the south edge. It carries the
       same beat as the north bus, loaded at the same edge from registers of
       its own, and keeps the 30% budget of every port.
   * - ``fill_credit[3:0]``
     - in
     -
     - Fill buffers freed in each slice.
   * - ``wd_valid``, ``wd_data[127:0]``, ``wd_strb[15:0]``, ``wd_last``
     - in
     - 128
     - Write data from the cluster, in address order.
   * - ``wd_credit``
     - out
     -
     - One write staging beat freed.
   * - ``rd_valid``, ``rd_entry[4:0]``, ``rd_id[7:0]``, ``rd_data[127:0]``,
       ``rd_resp[1:0]``, ``rd_last``
     - out
     - 8
     - Read data to the cluster. ``rd_last`` ends the original burst, and the
       top frees the entry when that beat is taken.
   * - ``rd_credit``
     - in
     -
     - One slot of the top's R buffer freed.
   * - ``naw_valid``, ``naw_id[4:0]``, ``naw_addr[39:0]``, ``naw_len[7:0]``,
       ``naw_size[2:0]``, ``naw_burst[1:0]``, ``naw_lock``,
       ``naw_cache[3:0]``, ``naw_prot[2:0]``, ``naw_qos[3:0]``
     - out
     - 4
     - Write address to the NoC.
   * - ``naw_credit``
     - in
     -
     - One place of the top's AW buffer freed, when a beat enters the
       buffer's output register.
   * - ``nw_valid``, ``nw_data[127:0]``, ``nw_strb[15:0]``, ``nw_last``
     - out
     - 8
     - Write data to the NoC.
   * - ``nw_credit``
     - in
     -
     - One slot of the top's W buffer freed.
   * - ``nb_valid``, ``nb_id[4:0]``, ``nb_resp[1:0]``
     - in
     -
     - Write response from the NoC. Always accepted.
   * - ``nar_valid``, ``nar_id[4:0]``, ``nar_addr[39:0]``,
       ``nar_len[7:0]``, ``nar_size[2:0]``, ``nar_burst[1:0]``,
       ``nar_lock``, ``nar_cache[3:0]``, ``nar_prot[2:0]``,
       ``nar_qos[3:0]``
     - out
     - 4
     - Read address (a sub-burst) to the NoC.
   * - ``nar_credit``
     - in
     -
     - One place of the top's AR buffer freed, when a beat enters the
       buffer's output register.
   * - ``nr_valid``, ``nr_id[4:0]``, ``nr_data[127:0]``, ``nr_resp[1:0]``,
       ``nr_last``
     - in
     -
     - Read data from the NoC. Always accepted.
   * - ``tf_arvalid``, ``tf_arid[1:0]``, ``tf_araddr[39:0]``
     - out
     - 4
     - Tag line fetch.
   * - ``tf_arcredit``
     - in
     -
     - One slot of the top's tag-fetch AR buffer freed.
   * - ``tf_rvalid``, ``tf_rid[1:0]``, ``tf_rdata[127:0]``,
       ``tf_rresp[1:0]``, ``tf_rlast``
     - in
     -
     - Tag line beats, taken at the port while ``tf_axi_rready`` was high.
   * - ``tf_rready``
     - out
     -
     - The top drives ``tf_axi_rready`` from a flop that follows this one.
       ``u_order`` accepts every beat that arrives up to four cycles after it
       lowers ``tf_rready``.
   * - ``cfg_tag_base[39:6]``
     - in
     -
     - ``TAG_BASE``.
   * - ``flt_valid``, ``flt_addr[39:4]``, ``flt_id[7:0]``, ``flt_write``,
       ``flt_ptag[3:0]``, ``flt_atag[3:0]``, ``flt_fetch_error``
     - out
     -
     - A checked burst has failed. Always accepted, at most one each cycle.

Retire order
~~~~~~~~~~~~

Edges are counted at the ports of ``u_order``: an input at the edge that
takes it and an output at the edge that loads it. A burst is ready to retire
from the latest of the edges below, counted after each event that it waits
for.

.. list-table::
   :header-rows: 1

   * - Event
     - Read
     - Write
   * - ``al_rd_valid`` or ``al_wr_valid`` for its entry taken
     - 6
     - 3
   * - The last ``res_valid`` that names its entry taken
     - 6
     - 3
   * - ``nb_valid`` for its entry taken (passed write)
     -
     - 3
   * - Its ``flt_valid`` loaded (failing burst)
     - 5
     - 2
   * - ``rd_last`` or ``fe_valid`` of the previous burst of its ID and
       direction loaded
     - 3
     - 2

A read also needs a beat in read staging, that is a beat taken on
``nr_valid`` 5 or more edges earlier that has not yet been loaded onto
``rd_``. A dropped write is ready once write staging has discarded its last
beat, which the ports do not show.

Every edge loads ``fe_valid`` for the oldest ready write while any write is
ready, so a ready write is loaded within 31 edges of its ready edge, after at
most 31 older writes. While an ``rd_`` credit is free, every edge loads
``rd_valid`` with a beat of the oldest ready read that has a beat in staging.
Reads are issued to the NoC in allocation order, so a read with a beat in
staging finds every older read issued, and it waits for at most 127 beats of
older reads over all its beats.

Tag-fetch flow control
~~~~~~~~~~~~~~~~~~~~~~

``u_order`` holds a credit of two fill buffers for each slice and an
eight-beat return buffer for the beats taken on ``tf_rvalid``. The first
beat of a line takes its slice's credit at the edge that loads it onto the
fill bus, which is also the edge at which the beat leaves the return buffer.
A ``fill_credit`` or a ``tf_rvalid`` beat counts from the edge after the one
that takes it. Each edge loads ``tf_rready`` high exactly when, after the
edge before, every slice held a credit and the return buffer held at most
one beat.

Credit loops
------------

A credit's loop runs from the edge at which the sender takes it to the first
edge at which the sender can take it again, with the far port always ready
and the receiver not stalled. A port carries one transfer every cycle only
while its loop is no longer than its credits. The top's AW and AR buffers
return a credit when a beat enters their output register, so they hold five
places for four credits. Every other buffer of the top returns its credit
at the port handshake. The loops below were counted in the RTL and measured
at the partition ports in simulation.

.. list-table::
   :header-rows: 1

   * - Port
     - Credits
     - Credit returned
     - Loop (edges)
     - Transfers a cycle, at most
   * - ``lk_valid``, each slice
     - 8
     - The lookup leaves the slice's input register or FIFO
     - 5
     - 1
   * - ``wd_valid``
     - 128
     - The beat leaves write staging
     - 11 at the least, since a beat waits in staging for its write's check
     - 1
   * - ``naw_valid``
     - 4
     - The address enters the AW buffer's output register
     - 4
     - 1
   * - ``nw_valid``
     - 8
     - ``m_axi_`` W handshake
     - 6
     - 1
   * - ``nar_valid``
     - 4
     - The address enters the AR buffer's output register
     - 4
     - 1
   * - ``rd_valid``
     - 8
     - ``s_axi_`` R handshake
     - 8
     - 1
   * - ``tf_arvalid``
     - 4
     - ``tf_axi_`` AR handshake
     - 7
     - 4 in 7 cycles
   * - ``fill_valid``, each slice
     - 2 lines
     - The slice frees a fill buffer
     - 16 for a line without waiters
     - One line in 8 cycles

The ``rd_`` loop equals its credits, so a register added on it would cost
read throughput. The tag-fetch and fill loops serve misses, which have no
rate target. A tag line takes four beats on ``tf_axi_`` R, so fetches are
limited to one line in four cycles there in any case. A slice frees a fill
buffer only after it has replayed the line's waiters, so the fill loop grows
with them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Where
     - Use
   * - ``tcu_ram_line``
     - ``fakeram_256x128``
     - two in each slice
     - Tag lines of way 0 and way 1, word address {set, address[10:9]}.
   * - ``tcu_ram_atag``
     - ``fakeram7_64x28``
     - two in each slice
     - Address tag, valid and parity of way 0 and way 1, one word a set:
       address tag (address[39:19]) in bits 20:0, valid in bit 21, even
       parity over bits 21:0 in bit 22, and bits 27:23 zero.
   * - ``tcu_ram_stage``
     - two ``fakeregfile_128x64`` side by side
     - two in ``u_order``
     - Write staging and read staging, 128 x 128 bits, one read and one write
       port.

The 256x128 and 64x28 memories have one port, so each cycle they either read
or write one word, and a write also reads the old word. A read samples its
address at a clock edge with the chip enable high and gives the data in the
next cycle only. After a cycle with the chip enable low, the output is
unknown, so logic that needs the data longer must capture it. The staging
memories read and write in the same cycle, and a read of the address being
written returns the old data. The contents after power-up are unknown, and no
reset reaches them.
