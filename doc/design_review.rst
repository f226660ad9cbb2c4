Design review
=============

The plan of the unit was reviewed against its requirements before design work
began, and reviewed again after the first set of fixes. Each row gives a case
that failed, how serious it was, what changed, and the testbench run or flow
run that shows the fix. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Tag fetches carried an ARID for each MMT entry, so tag storage could
       interleave two lines of one slice. With ``tf_axi_rready`` tied high, a
       second line overwrote the only fill buffer while the eight waiters of
       the first (a 2 KB read and a 2 KB write) were still being checked
       against it.
     - critical
     - One ARID per slice, so lines return whole and in order. ``u_order``
       matches lines to entries by a FIFO for each slice. Two fill buffers
       per slice, install after four beats, and ``tf_axi_rready`` falls from
       a flop while a slice has no free buffer.
     - ``tcu_top_tb +test=miss``,
       ``tcu_order_tb +test=fetch``, message model run
       ``messages-arid-per-entry``
   * - R2
     - Reads were cut only at 512 bytes. A read with ARSIZE 0 and ARLEN 255
       needs 256 staging beats and never issues, so its ID hangs. A
       non-modifiable two-beat read across 0x200 was split, which AXI4
       forbids.
     - critical
     - Sub-bursts of at most 32 beats within 512 bytes. Non-modifiable reads
       of 16 beats or fewer, and WRAP and FIXED reads, are never cut.
     - ``tcu_top_tb +test=order``,
       ``tcu_order_tb +test=reads``, with a NoC model that flags
       a cut non-modifiable burst
   * - R3
     - The MMT compare ran from the E2 register, a cycle before the decision,
       so the second of two back-to-back misses to one line (the commonest
       miss, a 2 KB burst) did not see the first one's new entry and fetched
       the line again.
     - major
     - The decision is made from the E3 register against the entries as
       they stand after E3, so the lookup one stage ahead has already
       allocated.
     - ``tcu_slice_tb +test=merge``,
       ``tcu_top_tb +test=miss``, pipeline model run
       ``pipeline``
   * - R4
     - A lookup held at the decision stage by a full MMT kept a miss that it
       read before a fill to its line. After the fill it allocated again, so
       the line was fetched twice and held in both ways.
     - major
     - Fills stall only the SRAM read. A lookup that cannot allocate goes
       back to E2 and reads again.
     - ``tcu_slice_tb +test=full`` with the MMT at its set
       size, pipeline model run ``pipeline``
   * - R5
     - A hitting one-beat read could win the retire pick while a missing
       128-beat read held all of read staging, and holding the R channel
       deadlocked. A dropped write could return B before its WLAST.
     - major
     - A read is ready only with a beat in staging, and reads of different
       IDs interleave on ``s_axi_`` R. A dropped write retires after its
       WLAST is discarded, a passed one at the NoC's B.
     - ``tcu_top_tb +test=order``,
       ``tcu_order_tb +test=writes``, AXI4 protocol checker
       on every port in every run
   * - R6
     - ``m_axi_rready``, ``m_axi_bready`` and ``tf_axi_rready`` were tied
       high, so the ports took responses during ``rst_core_n``, and after
       reset a stale fill with a reused ARID was installed.
     - critical
     - Every ready and valid output comes from a flop that is low in reset.
       ``rst_core_n`` resets all three AXI4 interfaces with their far ends.
     - ``tcu_top_tb +test=reset``, four-state Icarus run
       after reset
   * - R7
     - The valid bits in the 64x28 macros survive reset. Lines stayed valid
       after a core reset with a new ``TAG_BASE``, power-up parity errors
       were counted, and four-state simulation read X.
     - major
     - A clearing pass over all 64 sets after every core reset and every
       invalidate. The ``s_axi_`` address readies stay low until it ends.
     - ``tcu_top_tb +test=reset`` (accesses must miss, parity
       count zero after a clean start), four-state Icarus run
   * - R8
     - After an invalidate, a miss merged into an MMT entry requested before
       it and was checked against the old tags.
     - major
     - The invalidate closes every live entry to merges. Such an entry serves
       its own waiters and does not install its line.
     - ``tcu_top_tb +test=miss``, message model run
       ``messages-open-after-invalidate``
   * - R9
     - A ring access to a ``clk_core`` register during ``rst_core_n`` waited
       for an acknowledge that never came, so the whole ring stopped.
     - major
     - A core-in-reset flag, synchronized into ``clk_ring``, makes the node
       answer at once with an error.
     - ``tcu_top_tb +test=reset`` (error answer, and the
       ring carries the next packet)
   * - R10
     - The ECO fallback put a stage on R and a half-rate stage on AR, two
       cycles on the round trip against an allowance of one, and a half-rate
       stage loosens the 50% budget.
     - major
     - At most one full-rate stage, on AR alone. R has about 150 ps to
       spare.
     - ECO timing run at SS and FF, and the ECO disturbance count
   * - R11
     - The NoC latency that read staging covers was given as 96 cycles,
       ignoring about seven cycles of the unit's own registers.
     - minor
     - About 90 cycles, counted register by register in
       :doc:`specification`.
     - ``tcu_top_tb +test=workload`` with the NoC model at 90 cycles of read
       latency
   * - R12
     - The east output budget was computed from the clock pin, with about
       235 ps of insertion delay.
     - not taken
     - Budgets count from the mean clock arrival at the port registers, so
       insertion is not charged. A short branch for the port registers would
       break the 30 ps rule, so instead the branch point of the top tree
       moves out of ``u_order`` into the channel south of it.
     - Top clock tree run: port registers within 30 ps of the mean at every
       corner
   * - (a)
     - Waiter replays took E5 and held the lookups at E4 and E3. A lookup
       held after its SRAM read kept a stale miss across the install of its
       line, decided after the line's entry had closed, and fetched the line
       a second time.
     - major
     - A lookup issues its SRAM read only when its E5 slot is free. Replays
       and install writes take E5 slots by holding back new reads at E2, so
       no lookup stalls between its read and E5.
     - ``tcu_slice_tb +test=race``, pipeline model runs
       ``pipeline`` and ``pipeline-original-e5``
   * - (b)
     - A burst straddling an edge of the checked window was judged by its
       start address and passed unchecked in its other part.
     - critical
     - ``CHK_BASE`` and ``CHK_LIMIT`` are multiples of 4 KB, so no legal
       burst straddles a bound.
     - ``tcu_top_tb +test=window``
   * - (c)
     - With ``rst_core_n`` at its minimum of three ``clk_ring`` periods, a
       ring write answered with error could still be performed by a bridge
       that left reset while it still saw the old request high.
     - major
     - The bridge ignores a request after its reset until it has seen it
       low. ``rst_core_n`` lasts at least 6 ``clk_ring`` periods and
       ``rst_ring_n`` at least 4, derived from the same handshake.
     - ``tcu_top_tb +test=crossing`` (each reset at its
       minimum, alone and together, started in each cycle of a ring
       handshake)
   * - (d)
     - A lookup whose address-tag read had a single parity error fetched its
       line again while the line was still valid in its way. The install's
       probe read found that way valid, took the other way as the victim and
       wrote the line there too, so the line was valid in both ways and the
       other line of the set was lost.
     - major
     - The probe read is compared with the line, and a way that already
       holds it is rewritten. A way whose word fails parity at the probe is
       written invalid with the install's first write, and probe errors are
       counted on ``lkc_parity_error``.
     - ``tcu_slice_tb +test=parity_once`` (one bad read),
       ``+test=parity_stuck`` (every read of a set bad) and
       ``+test=parity_fill`` (bad probe read)
   * - (e)
     - Mutant 109, which removes the reset of the E4 hit flag ``e4_hit``,
       survives every slice testbench run.
     - none
     - The mutant has no effect at the slice ports, as shown below, so no
       test can catch it.
     - The argument below

Mutant 109 makes ``e4_hit`` take ``e3_lookup && hit`` on a reset edge
instead of 0. The flag drives nothing but the LRU update of the set of the
lookup at E4, and the LRU flops reset on the same edge. Because
``e3_lookup`` itself resets on that edge, the flag is 0 again after a second
reset edge, so a reset of two cycles or more leaves the same state as the
design. After a reset of exactly one cycle, a lookup that was hitting at E3
on the reset edge makes one extra LRU write on the first edge after reset.
The one-cycle reset 8 cycles into a burst of hits in ``+test=clear``
reaches this case, and the run still passes with the mutant in place.

That write is never read. The LRU bit of a set is read only by the probe
read of an install, and only when both ways are valid with good parity. The
clearing pass that starts with the reset writes every set invalid before any
lookup or install can run, and after the pass a way becomes valid only
through an install, whose last write also writes the LRU bit of its set. The
bit is therefore always written again after the extra write and before it is
read, and the slice behaves as the design does on every later cycle. The
proof that the mutant tool runs takes the SRAM outputs as free inputs, so it
cannot use the clearing pass, and the mutant stays listed as a survivor.


Review of the trial netlist
---------------------------

The trial netlist was reviewed after every level had been placed. The table
gives each finding, what was done and where it is shown. Items that are not
yet closed say so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - T1
     - ``tcu_order`` gained 11,400 cells at its tree, 8,490 of them hold
       buffers, and the slice 4,000.
     - 6,055 of the order's and 2,107 of the slice's hold buffers served scan
       shift links between clock leaves. The tree stage now restitches each
       chain along the tree, which leaves 2,505 and 1,023.
     - order-6, slice-8, specification (Clocking)
   * - T2
     - The ``tf_rdata`` capture registers were read as clocked 39 ps after
       the mean.
     - Measured, they are 12.5 ps after the mean at FF and 5 ps at SS, and
       every port register of both partitions lies within 30 ps at SS and
       FF. The 39 ps was the 5% derate on both clock paths plus the offset
       to the reference register. The hold miss of -21 ps at FF on these
       inputs is open as a port budget item.
     - ``make order-clock``, ``make slice-clock``, order-6
   * - T3
     - The partitions' insertions differed (272 and 349 ps).
     - Common target of 350 ps at SS and 211 ps at FF, derived in the
       specification. The top's tree clocks each partition pin early by that
       insertion from a branch point south of ``u_order``. Its own register
       tree is balanced at both corners with pads and spreads over 108 ps
       at SS (157 ps in top-5), with 5 port registers beyond 30 ps at SS
       and 1 at FF, so the top is open.
     - ``make LEVEL-clock``, top-5, top-6
   * - T4
     - The synthesized top failed ``+test=entries,seed=3``.
     - The netlist matched its RTL. The tag model added a missing key when
       it read its map in a conditional expression, so the run depended on
       the random start. The reads are now under an ``if`` in the top and
       slice testbenches, and the run stays in the bench.
     - ``signoff run --only gatesim`` on the synthesized top
   * - T5
     - A transient parity error left a refetched line valid in both ways.
     - Fixed in the RTL, row (d).
     - ``tcu_slice_tb +test=parity_once``, ``parity_stuck``, ``parity_fill``;
       ``tcu_top_tb +test=parity`` flips the install probe read in every
       slice, which catches ``install_first`` stuck at 0
   * - T6
     - The top met placement only with a setup repair, on the write address
       decode.
     - The decode adds the last byte for each burst size in parallel, and
       the port logic is mapped in ABC runs of its own. The decode now
       passes, but 12 endpoints on the path to ``lk_mask`` and ``lk_addr``
       missed by up to -122.9 ps before the repair. Each slice's router
       group now stands in a fence at its channel, and the worst remaining
       path is unsized lane mask logic, so this stays open.
     - ``make top-place``, top-6, signoff/pending
   * - T7
     - The Kogge-Stone adder map was never applied and ABC had no period.
     - The map and the unused period were removed, with the figures in the
       specification's Logic mapping section.
     - synthesis of every level with and without them
   * - T8
     - Mutant survivors of the slice and the age matrix, and
       ``tf_axi_rready``'s rule.
     - The age matrix's oldest-first bound and ``tf_axi_rready``'s rule are
       stated in the interface and checked in the order and top benches.
       Slice mutant 109 is shown to have no effect at the ports, row (e).
     - ``tcu_order_tb +test=order``, ``tcu_top_tb +test=miss``
   * - T9
     - The tag-fetch queues hold line numbers that the slices also hold.
     - Kept, as the AR back-pressure buffer, with the figures in the
       specification.
     - order and top testbench counters
   * - T10
     - The top's tag-fetch registers landed wherever the legalizer put them,
       and ``m_axi_`` had not been timed at 65%.
     - The registers and port buffers are held in a fence midway between the
       two pin sites. At 65% the ``m_axi_`` inputs miss by 31.3 ps after
       placement, which is open. The late change's script, constraint
       patches and checks exist (``make top-eco``), and on the tree database
       with the pins moved no tag-fetch path needed the fallback AR stage.
     - specification (Late change), top-5


Review of the top floorplan change
----------------------------------

The first global routes of the top overflowed over ``u_order``, at its
edge pins and in the channels beside it (runs top-6 and top-7). The change
that followed gives ``u_order`` a second fill port on its south edge, moves
it 11.88 um east, fences the routers at the channel mouths, keeps global
placement out of the channels and routes the top on M2 to M7. A first
reading of the change found P1 to P4. The change was then given, with the
requirements and the specification only, to a reviewer who had no part in
it, who found F1 to F6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - With M8 in the global router's range at zero capacity, crossing nets
       are routed over ``u_order`` on M7, where the detailed router has no
       layer to jog to, and with 2D overflow the layer assignment can put
       segments on M8, which carries power.
     - major
     - The top's global route uses M2 to M7, and the nets that still cross
       ``u_order`` go round it through the regions. A zero-capacity layer
       above the range (``GRT_CAPACITY_LAYER``) is allowed only with a stop
       of the stage on any guide on it.
     - top-8: no guide over ``u_order``'s interior and none on M8 after the stage; signoff's routing check on a routed top (not yet run)
   * - P2
     - ``u_order``'s pins were to be fixed before any route of the changed
       top. The nearest probes still had 1,820 to 1,846 2D overflow, and
       after the move slice 2's south-edge buses would lie east of
       ``u_slice2``, so all of them would run along the channel.
     - major
     - Each slice's buses lie on ``u_order``'s edge over or next to that
       slice, and each fill port lies between the two slices that it
       serves. The pins were fixed only after the committed global route
       stage of the whole changed top, on ``u_order``'s new abstract, ended
       with no overflow.
     - top-8: no overflow on any layer at the global route stage, one planar edge one track over in the south channel (below)
   * - P3
     - The fill register copy has the same inputs as the original bank, so
       synthesis can merge the two without a message, and equivalence does
       not see it.
     - minor
     - The copy has its own clock gate (F1). The order's floorplan check
       traces every fill pin to a flop of its own bank within 30 um of its
       own edge, and fails on a shared bank, a shared gate or a far flop.
     - ``make order-synth`` (15,658 flops and 274 clock gates, against
       15,523 and 273), ``make order-check``, the three bad cases of
       ``make ci-scripts``
   * - P4
     - Fixing the order's tag-fetch pins on its north edge sends the late
       change's tag-fetch bus across ``u_order``.
     - not taken
     - The top registers the tag-fetch bus in a fence beside ``u_order``'s
       west edge, midway between the two pin sites, so the late change
       reroutes only the nets between that fence and the pins. The order's
       ``tf_`` pins later moved to its west edge, level with the fence, to
       free the north channel.
     - Late change run (not yet on a routed base)
   * - F1
     - The copy on the north bank's gated clock is merged by ``opt_merge``
       into the original bank (128 flops where 256 are needed in a trial of
       the fill bank alone), and a ``keep`` attribute keeps only the wire.
     - major
     - The copy has its own ``tcu_clock_gate`` with the same enable and scan
       enable. The two gates are Liberty cells, so the banks differ in
       clock and are kept.
     - ``make order-synth``: 15,523 flops and 273 gates for one bus and for
       a copy on the shared gate, 15,658 and 274 with its own gate
       (specification, Fill bus)
   * - F2
     - No order testbench run read the south port, so a copy with an
       inverted bit or a stuck gate enable passed every run.
     - major
     - The order testbench checks every beat to slices 2 and 3 on the south
       port and, after the first fill, that the south port equals the north
       one in every cycle. The top's ``miss`` run sends lines of tag 5 and
       tag A and a fetch error into each slice.
     - ``tcu_order_tb +test=fetch`` and the random runs fail on copies with
       an inverted data bit, a gate enable tied 1 or 0, and the error bit
       tied 0; ``tcu_top_tb +test=miss`` fails on the last
   * - F3
     - The south copy is one bus for two slices, so each of its 135 nets
       spans at least 82 um along the south channel, and slice 2's own
       buses sat east of ``u_slice2``. About 296 nets crossed the cut
       between slices 2 and 3, as many as before.
     - major
     - Each slice's own buses lie on ``u_order``'s edge over that slice, and
       each fill port lies between the two slices that it serves, so a
       fill net runs from the middle of the edge to both slices. The
       channel load was measured rather than argued.
     - top-8: 0 overflow on every layer; the router's planar graph keeps
       one edge at 22 against 21 in the south channel over ``u_slice2``,
       where the layers carry 19 nets. This is open until the top's
       detailed route judges it.
   * - F4
     - Channels of 9.99 um leave an 8.10 um strip, which failed the
       floorplan check's 10 um strip.
     - minor
     - The channels above and below ``u_order`` are 9.86 um, the strip is
       8.37 um, and the specification derives the strip's content again
       for the check's new bound of 8 um.
     - ``make top-check``
   * - F5
     - Moving ``u_order`` east failed the floorplan check's centring rule,
       and lengthens the clock branch to ``u_slice1`` from 294.5 to 306.5
       um, which takes every partition branch from three to four
       ``BUFx12`` stages.
     - minor
     - The check holds ``u_order`` 11.88 um east of centre, and the
       specification gives four ``BUFx12`` stages on every partition branch
       (``u_slice1``'s is 307.6 um).
     - top-8: ``make top-clock CLOCK_STAGE=cts`` passes at SS and FF, with
       the partition pins within 12.9 ps at SS and no port register beyond
       30 ps
   * - F6
     - The valid and credit bits of slices 2 and 3 were already on the
       south edge, narrowing either 4-bit bus would break both pin scripts,
       and the pin check expected every ``fill_`` port on the north edge.
     - minor
     - ``fill_valid[3:0]`` and ``fill_credit[3:0]`` keep their width, and
       the pin script and the check place and expect the ``fill_south_``
       ports on the south edge.
     - ``make order-check`` (26 of 26 on the placed order)


Review of the first full pass
-----------------------------

The first full pass routed only the slice (runs slice-8 and slice-9) and
left the order and the top short of a route. Its results were read once
more before the next pass, and the findings below came out of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - U1
     - The repair stage stripped and routed every signal wire again, took
       2 h 10 min on the slice and left one gated leaf at 158 ps of clock
       slew at TT (limit 60).
     - The stage is an ECO round: the edits, detailed placement with the
       unchanged cells locked, and a new route of only the nets whose pins
       changed or moved. It follows the round of the sign-off tool's
       notes, routes in sessions of its own and retries a pin that the
       router cannot reach (DRT-1231) in a new session. A round can read a
       sign-off run's own parasitics (``PARASITICS_FROM``).
     - slice-10: a round that added 11 hold buffers routed to 0 violations
       in 37 min after one retry on DRT-1231 but rewired 199 of 738 clock
       nets; with the tree's non-default rule off the clock nets for the
       route, a second round took 8.4 min, rewired none, and passed
       sign-off
   * - U2
     - The flow read setup about 10 ps better than sign-off on the same
       routed slice.
     - The flow read its constraints before the parasitics, so the port
       reference was the register nearest the mean of a tree without wires.
       The route and repair stages now read the constraints after the wires,
       and the two agree within 0.2 ps at SS and 1.4 ps at FF on the worst
       input path. Both partitions keep a setup margin of 10 ps for the
       estimated nets of a repair round.
     - slice-10
   * - U3
     - Partition inputs at a minimum input delay of 0 collected RVT hold
       buffers, and ``fill_data[102]`` missed setup by 0.5 ps behind four
       of them.
     - The minimum input delay is 20 ps, from the fastest scan flop's
       clock-to-output at FF (specification, Partition port budgets), and
       RVT buffers are barred from repair. ``fill_data[102]`` now meets
       setup by 98.6 ps and hold by 14.0 ps. Flat timing of the routed
       hierarchy has not run, since the top is not routed.
     - slice-10, order-10
   * - U4
     - The root pad was set on placement estimates, and the routed slice
       reached its registers 6.7 ps sooner (344.3 ps against 350 +/- 5 ps).
     - The root is padded past the target by the level's last routed gain
       (``CTS_ROUTED_OFFSET``). The slice reached 350.5 ps routed. The
       order, padded with the slice's gain, landed at 368.8 ps routed,
       because its third pad overshot by 11 ps where no pad was closer; the
       tree step now takes such a pad out again, which takes effect at the
       order's next build.
     - slice-10, order-10, ``make LEVEL-clock CLOCK_STAGE=route``
   * - U5
     - The top's floorplan overflowed at global route (36,051 in top-6).
     - See the review of the top floorplan change above.
     - top-8
   * - U6
     - After its tree the top missed setup on ``lk_mask`` (-27.4 ps) and on
       ``scan_out[1]`` in the functional mode (-42.0 ps), and 5 port
       registers lay beyond 30 ps of the mean.
     - The scan ports are timed in the functional mode against 20% outside,
       a budget the chains meet, with the reason in the specification and
       the integration notes. On the new floorplan the top's global route
       stage ends at -1.0 ps setup at SS, with no port register beyond 30
       ps, and at -21.0 ps hold at FF on six ``m_axi_`` ready paths, which
       stays open.
     - top-8, signoff/pending
   * - U7
     - IR drop was judged at sign-off's default typical corner, and the
       requirement gives 3% per rail with no corner.
     - The drop is judged at SS with the workload's activity at every level
       (specification, Power grid and IR drop).
     - slice-10: 1.007% on VDD and 1.048% on VSS at SS (limit 1%), at the
       way 0 address tag memory, open in signoff/pending
   * - U8
     - The specification's trial-synthesis table and the README's picture
       were stale.
     - The table gives the synthesis of this pass. The README shows the
       routed slice and order until the top is routed.
     - specification (Trial synthesis)


Review of the second routed pass
--------------------------------

The sign-off runs of slice-10 and order-10 were read by cause before the
partitions were built again (runs slice-11 and order-11).

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - V1
     - The slice's static drop at SS (1.048%) lay almost all in the vias
       between the way 0 address tag memory's M4 pins and two M5 straps.
       A third strap of each net crossed the memory next to its pin edge
       and got no via.
     - The slice's straps start 1.65 um into the core, so that three
       straps of each net are joined to each address tag memory. Wider
       straps, tried first, took the M5 tracks over the memories and put a
       gated leaf round a memory at 142.6 ps of slew.
     - slice-11: 0.665% on VDD, 0.639% on VSS
   * - V2
     - The order's drop on VSS at SS (1.246%) came from one VSS strap over
       each east register file, whose vias carried all of its 9.6 mA.
     - The register files get M5 straps of their own at 1.44 um
       (``PDN_MACRO_CELLS``), joined to their M4 pins and to the M6 straps.
     - order-11: 0.508% on VDD, 0.532% on VSS
   * - V3
     - The order's setup miss after routing (-37.1 ps) was read as clock
       skew between gated subtrees of ``u_retire``. The same skew (54 ps)
       stood at the global route stage, where the path met by +19.0 ps.
       The detailed route made the data path 56 ps slower, in the wire
       load of small gates with a fanout of 4 to 9.
     - The order's global route stage repairs setup to +40 ps
       (``GRT_SETUP_MARGIN``), and the repair round takes what is left on
       the routed database.
     - order-11: -0.7 ps at SS after the route, +7.2 ps after the repair
       round (sign-off)
   * - V4
     - One gated leaf of the order reached port registers at both ends of
       the north edge (144 um of sink spread) and had 64.4 ps of clock slew
       at TT.
     - The order's tree step gives a tree buffer's registers beyond 40 um
       a copy of the buffer among them (9 copies in order-11).
     - order-11: 44.8 ps at TT
   * - V5
     - A port register of the order (``alloc_read_entry[1]``) was clocked
       42.3 ps before the mean, outside the port-register window.
     - The tree step puts a BUFx2 at the clock pin of each port register
       more than 20 ps early, and takes it out where it does not help (20
       padded in order-11, ``alloc_read_entry[1]`` from 39.8 ps early to
       15.4 ps).
     - order-11: ``make order-clock CLOCK_STAGE=route`` passes, port
       registers from -26.9 to +24.7 ps at SS
   * - V6
     - The order's root pad was set with the slice's routed gain (6.7 ps),
       but the order's routed tree lands 0.7 ps later than its estimate.
     - The order pads to its own figure (``CTS_ROUTED_OFFSET = -0.7``).
     - order-11: 351.6 ps at SS and 213.9 ps at FF routed
   * - V7
     - On the top, scan chains 14 and 15 ended on a synchronizer's first
       stage after the tree stage restitched them: the restitch looked for
       the second stage only on the first stage's own output net, which
       reaches it through an inverter.
     - The restitch finds the second stage through buffers and inverters
       and stops if one is missing. On top-8's tree database the floorplan
       check passes 48 of 48 (46 before). The change is on branch
       ``top-closure``, merged after the partitions' builds of this pass.
     - top-8's tree database, restitched again by script
   * - V8
     - The top's hold misses on the ``m_axi_`` ready paths come from their
       capture registers' leaf at the end of a 185 um branch whose nets the
       global router put partly on M2 and M3, outside the clock's M4 to M5
       range, so the routed tree clocks them 25 to 36 ps after the mean.
     - Open. Moving those registers to a leaf nearer the mean after the
       global route met hold on the six paths (+3.7 ps at FF) but left two
       port registers outside 30 ps and setup 3.1 ps worse; it is kept on
       branch ``top-closure`` unmerged. Why the router leaves the clock
       range on those nets was not found.
     - top-8's tree database, the global route stage run again by script


Review of the top's first routed build
--------------------------------------

The top's global route stage was read four times on the views of the
routed partitions before its detailed route (run top-10), and the order's
repair round was given the split that order-11 lacked (order-12).

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - R1
     - The top's global route stage ended 46 ps (setup) and 33 ps (hold)
       from where its repairs had left the paths. Each legalization marked
       the nets of the cells that it touched, and the incremental route
       after it routed them again: one legalization with no new cell gave
       870 of 1,547 clock nets new guides, so the clock changed after the
       repairs had timed it.
     - The stage locks every cell of the tree database through its
       legalizations at the top (``GRT_LOCK_PLACED``); only the repairs'
       new and resized cells move. The partitions keep the stage as
       before.
     - top-10, attempts a and b: hold at FF -28.3 ps, then +3.1 ps
   * - R2
     - The global router does not keep clock nets inside the clock's M4
       to M5 range. On the first full route of the top's tree, nets that
       drive only buffers had 4,980 um of guides on M2 and M3 and 359 um
       on M6 and M7, against 11,664 um on M4 and M5. The tree stage times
       them on M4 and M5, so the routed tree reaches some registers up to
       60 ps from its estimate. This answers V8's question about where,
       but not why the router does it.
     - Not worked round in the router. Port registers that the first
       global route clocks more than 30 ps from the mean go to a copy of a
       leaf buffer near the mean, within 80 um, up to 20 registers to a
       copy (the step of V8, with copies so that no leaf takes more than
       its share).
     - top-10, attempt d: 6 registers of ``u_r_buffer`` (+53.7 ps) on one
       copy
   * - R3
     - The top's single TIELO net reached 21 inputs across 183 x 171 um at
       974 ps of slew.
     - The top's placement step splits tie cells, one beside each tied
       input (``repair_tie_fanout``).
     - top-10, attempt d: 2 tie cells into 25, 2 slew pins left instead
       of 28
   * - R4
     - An input of the top pays about 70 ps of its budget to the 5% derate
       alone: the budget counts from a register near the mean, taken late,
       and the capture register is taken early, and both sit about 700 ps
       down the top's tree, which is padded to the partitions' insertion.
     - Open. Setup at SS on the NoC read data (``m_axi_rdata`` to
       ``nr_data``) misses by up to 19.5 ps at global route, where hold at
       FF also needs buffers on the same inputs.
     - top-10, attempt d
   * - R5
     - The tag-fetch input pins' nets are left unbuffered from the north
       pins to the port buffers held midway for the late change (168 um),
       and two of them reach their buffer over the 320 ps slew limit
       (344 ps at global route).
     - Open.
     - top-10, attempt d
   * - R6
     - The repair round passed on a routed database with a pin over its
       slew limit unchanged when setup and hold were met, and its
       ``repair_design`` could not see routed wires (order-11).
     - The round lists the pins over their slew or capacitance limit on
       the routed wires and splits each data net with one: the loads
       beyond the median distance get a buffer of their own at their
       centroid.
     - order-11's routed database, edit step only: ``net4765`` split 16 of
       32 loads; order-12 had no such pin
   * - R7
     - The repair round's resizer had no parasitics source (EST-0027), so
       the nets that it changed had no wire at all in its view. On top-10
       its hold repair put three BUFx2 on the ``m_axi_awready`` net, which
       it judged within the setup margin, and its setup repair ended at
       +0.1 ps; the extraction after the route read -35.4 ps behind them,
       and sign-off -34.7 ps.
     - The round sets the resizer's source to placement once the
       extracted wires are read (``est::set_parasitics_src``): unchanged
       nets keep their extracted wires and changed ones get placement
       estimates. ``repair_design`` then also sees the routed nets. The
       round runs ``repair_timing -setup`` without buffer removal, whose
       merge of global routes stopped it with GRT-0703.
     - top-10's final database with sign-off's parasitics: the three
       buffers taken out and hold repaired again, the round's view read
       -16.9 ps setup with hold at +5.0 ps and no new hold buffer (probe);
       the round itself, run top-10b
   * - R8
     - Hold buffers stay where the tree stage put them while the port
       registers' leaves and the wires change after it. On top-10's final
       database the NoC read inputs crossed five to seven BUFx2 with 33 to
       44 ps of hold slack left at FF, and missed setup by up to 16.9 ps.
     - ``flow/hold_trim.tcl`` takes out each hold buffer on a path within
       10 ps of the setup margin whose output keeps the hold margin after
       losing the buffer's slow-corner delay, in both modes, at global
       route and in the repair round. Its figures come from pin
       properties, since a report through a pin left that pin in the
       timer's path filter, where the resizer then refused to remove the
       buffer (RSZ-0097).
     - probe on top-10's final database: 101 of 625 candidates removed,
       worst hold unchanged at +5.0 ps (func) and +5.2 ps (shift); the
       round itself, run top-10b; the global route stage, run top-11
   * - R9
     - The top's M8 straps carried each rail once every 10.8 um, and each
       channel between partitions (8.37 to 9.86 um) held only one rail
       over its rows, fed from the channel's far end along M5 and M1. The
       first IR run of the top read 10.9% on VDD and 16.2% on VSS, at the
       west ends of the channels below and above ``u_order``.
     - M8 carries each rail every 5.4 um at 0.8 um width, the same metal
       as before, so that every channel has both rails.
     - sign-off ``--only ir`` on top-10 (before); run top-11 (after)
   * - R10
     - Sign-off fed each bump at one point of one M9 strap, so the strap
       next to that point carried the bump's whole current.
     - Each bump is a 16 um pad: five points along its rail's strap,
       4 um apart. The rails share bump columns at x = 25 + 50i um, VDD in
       rows at y = 25 + 50j um and VSS at y = 50 + 50j um, so that both
       rails have a column over the west region, where most of the top's
       logic lies.
     - sign-off ``--only ir`` on top-10's grid: the south strip's VSS drop
       fell from 33 to 11 mV with the pads; the shared columns, run
       top-10 ir3
   * - R11
     - ``u_order`` drives tag-fetch address bits 5:0 low from no register,
       and the top registered them in its address buffer. Sign-off took the
       partition pins for asynchronous sources (24 crossings) and the 18
       register inputs behind them for unconstrained endpoints.
     - The top's address buffer leaves bits 5:0 out and drives
       ``tf_axi_araddr[5:0]`` low (an RTL change named by this finding);
       the six outputs are listed as constant.
     - ``signoff run --only lock,design,bench`` passes 16 of 16 bench
       items; the crossings and constrained checks, run top-11
   * - R12
     - The flat timing script read the top's constraints before marking
       the tree built, so its port budgets counted from the ideal clock:
       its first run on a routed top (top-10) read every output 650 ps
       late. Flat, the mean arrival also takes in the partitions'
       registers, so its port figures differ from each level's by a few
       picoseconds (-12.6 ps setup and -5.7 ps hold at ports on top-10).
     - The script marks the tree built first, and judges the paths
       between registers, across the partitions' boundaries; it reports
       the port paths beside them, since each level's sign-off judges its
       ports.
     - ``make flat`` on top-10 with slice-11 and order-12
   * - R13
     - Flat, hold from ``u_order``'s ``rd_data`` registers to the top's
       read buffer misses by up to 1.8 ps at FF on three endpoints, where
       the top's sign-off against the order's timing view passes hold.
     - The repair round reads a list of the endpoints that flat timing
       holds within the hold margin (``ECO_FLAT_HOLD``, written by
       scripts/flat_timing.tcl) and gives each a hold buffer for every
       10 ps that it lacks. A 12 ps hold margin for the whole top, tried
       first, cost 36 ps of setup on the NoC inputs (runs/top-12.rst), and
       an early derate on the partitions moved long output arcs by 20 ps.
     - ``make flat`` on top-10; the flat list's round on top-10's routed
       database (154 endpoints, edits only); ``make flat`` on top-12 (hold
       +0.1 ps at FF) and on top-12r (+4.0 ps), with round 2 of top-12r
       given top-12's list
   * - R14
     - With no macro-grid halo on the edges that face a channel (R9), the
       top's M5 straps came within 1.2 um of the partitions' M5 signal
       pins, and top-11's detailed route stalled at 131 violations after
       17 passes, most on M5.
     - The channel-facing edges keep a halo of 0.9 um: the straps start
       2.05 um from the edge and still cross the first row's rails. The
       M5 cause is likely but not shown: the stopped route wrote no
       markers.
     - top-11's route (stopped); the solver probe of the 0.9 um halo; the
       next route of the top
   * - R15
     - The top's grid failed two maximum-width rules in sign-off's DRC
       (top-12): M6.W.2 (977 markers) and M7.W.2 (154). A stacked via
       from a 0.12 um M5 strap to a 1.6 um M8 strap left an M6 pad
       1.536 um tall, across M6's direction, and the stacks from
       ``u_order``'s M6 pins to the 2.0 um M9 straps left M7 pads
       1.998 um wide. pdngen does not know the limit of 640 nm.
     - ``flow/grid_vias.tcl`` finds every placed grid via, and every grid
       rectangle, over its layer's maximum width. The pdn stage stops on
       one, and the top's grid limits its M5 to M8 stacks to six cut rows
       and the order's M6 to M9 stacks to four columns. On a routed
       database the final stage replaces each such stack by as many
       arrays of the narrowed cut array as fit in the old pad, 0.1 um
       apart, every via of the stack from the narrowed layer up alike
       (else the end cuts above lose M7 enclosure, V7.M7.EN.1), and cuts
       pdngen's fill rectangles in the stacks into pieces over the
       arrays' pads. The new metal lies inside the old. One centred array
       a stack left the slices' supply stacks 6 of 14 cuts, and the top's
       drop with the slices' power rose to 2.33%.
     - the check on top-12's final database (10,596 vias of 4 kinds and
       3,823 rectangles over) and after the mend (0); the pdn stage on
       top-12's floorplan (0); sign-off of top-12r, run a (vias only:
       M6.W.2 977, V7.M7.EN.1 151), run b (DRC passes), run c (IR 2.33%
       with one array a stack) and run d (as many arrays as fit: DRC
       passes, IR 1.88%, SIGNOFF PASS); the pdn stage with the split on
       top-12's floorplan (0 over)
   * - R16
     - The port registers that the global route stage moves go to copies
       of a leaf buffer, which hang on the net that feeds the leaf. On
       top-12 five such copies and two leaves hung on a BUFx2 balance
       buffer (17 fF), whose 113 ps of slew and 62 ps of delay at SS put
       the 122 port registers below it up to 59.8 ps after the mean,
       against the 45.45 ps that sign-off allows. The global route stage
       had moved them on estimated wires and never measured the result.
     - ``port_registers::drive`` tries each buffer of the driver's
       threshold voltage in place of the one that feeds the leaves of the
       port registers still outside the window, and keeps the one that
       brings the largest offset lowest. The global route stage runs it
       after its moves, and the repair round runs moves and resize on the
       routed parasitics (``ECO_PORT_WINDOW``).
     - probe on top-12 with sign-off's parasitics: BUFx5, largest offset
       59.8 to 35.0 ps; the global route stage on top-12's tree: BUFx12f,
       64.8 to 25.7 ps, and setup -53.7 ps (TNS -100.5) against -61.0 ps
       (TNS -346.6); the repair round and sign-off of run top-12r
   * - R17
     - The top's detailed route took 189 minutes on ten threads (top-12),
       too long for a release run of six hours. Its last 85 minutes went
       to a few violations in one 1 x 7 um spot of ``u_slice3``'s router
       band, against the vias of an M5 strap, where the band's cells,
       sized at 50% and grown by the repairs, filled the rows. 42 bins of
       5 um held cell area over 80% of their rows at placement, against
       32% for the whole top.
     - One site of padding each side of every cell (``PAD_SITES``), a
       graded track reserve (M2 0.45, M3 0.35, M6 and M7 0.1, the rest
       0.25), the tag-fetch fence at 45% and the router bands at 35%.
       Open: the routed setup got worse (-99.8 against -67.5 ps), on the
       NoC read data inputs (R4) and on west-region register paths whose
       capture register the new tree clocks 92 ps early; the changes'
       shares in gain and cost were not separated.
     - top-13 through detailed route: 95.5 minutes on seven threads,
       9.6 CPU hours against 17.3, 11,826 violations after pass 0 against
       17,224, and 26 passes after pass 3 against 39 (runs/top-13.rst)
   * - R18
     - Design repair puts long-wire buffers on
       nets that cross a partition. The global route stage moved them off
       before legalizing, the tree stage did not, and with the padding of
       R17 its legalization stopped on one (DPL-0036, ``wire4469``).
     - ``flow/partitions.tcl`` holds the move, and both stages run it
       ahead of their last legalization. The masters that count as
       partitions are ``BLOCK_MASTERS``, a setting that every stage's key
       reads.
     - top-13's tree stage, second try
   * - R19
     - The late change's design repair stopped on its first run on the
       routed base (top-12r): ``repair_design`` cannot buffer a net one of
       whose loads is a held clock sink (RSZ-3006 on ``net902``, whose
       load ``u_read_lane.page[25]_reg`` was dont_touch).
     - The design repair runs with the sinks free, and any sink that it
       resizes gets its own master back; setup repair keeps them held.
     - the late change's step on top-12r: 27 buffers in 62 nets and 20
       cells resized, no clock sink among them
   * - R20
     - The late change's route rewired 17 of 1,252 clock nets, whose wires
       the router rips up with any window that it works on, although the
       change moves no clock pin. The specification allows no rerouted
       clock net in the late change.
     - Open. Holding the clock nets as special nets with special-wire
       copies of their shapes was tried: on top-12r's late change the
       router reached 0 violations in 72 minutes and then died with
       signal 11 in ``dbITerm::setAccessPoint`` as it wrote access points
       back, and on slice-13's routed database the same hold stopped it at
       pin access (DRT-1231 on a scan input beside a held clock wire). The
       hold was taken out again. A route in a separate session from the
       DEF, with the held nets as special nets there, is the next attempt.
     - the late change's route on top-12r (17 rewired), the held route on
       top-12r (signal 11), the held route on slice-13 (DRT-1231);
       ``make eco-check`` counts the rewired nets
   * - R21
     - A repair round judges the nets that it changes by their placement,
       and the route then gives them longer wires. Its figure before the
       route was better than the extraction after it by 11.2 ps on top-13
       (+0.1 against -11.1 ps), 7.8 ps on the late change (eco-1) and
       37.4 ps on release-1's order (+11.1 against -26.3 ps, where the
       round sized up the port buffer of ``nw_data[9]`` and its rerouted
       input wire took 138.9 ps instead of 95.0).
     - The repair stage runs up to ``ECO_ROUNDS`` rounds, each on the last
       one's routed database and extraction, and stops at the first that
       finds nothing to repair. The order and the late change run up to
       two, the top up to three (a third repeated a pin net that top-19's
       second round had routed 1.3 ps over the slew limit).
     - top-13's second round (+0.3 ps before and after its route, hold
       +4.8 ps at FF); slice-13's repaired database passed through a second
       round unchanged
   * - R22
     - The order rebuilt from a clean checkout (release-1) clocks 18
       ``nw_data`` port registers up to 38.0 ps after the mean at FF and
       37.4 ps at SS, where order-12, built on order-11's placement, kept
       every port register within -27.1 and +23.8 ps.
     - The order's repair rounds resize the feed and move the port
       registers outside 30 ps of the routed mean to a copy of a leaf near
       it (``ECO_PORT_WINDOW = 30``, within 40 um), on the routed
       parasitics; a round with every port register inside and nothing
       else to repair passes its database on. A round on release-1's
       routed order (probe, one round on five threads, 36.5 min) moved the
       18 registers to one copy, and the port registers then lay within
       -28.3 and +23.3 ps at SS and -19.9 and +23.3 ps at FF, with setup
       +0.8 ps at SS and hold +5.0 ps at FF in the flow's figures.
     - ``make order-clock CLOCK_STAGE=route`` on release-1 (fails) and on
       the probe's round (passes); a full build with the setting is run
       order-14
   * - R23
     - On ten threads the tree builder gave the order another tree than on
       eight, and the tree stage's gate moves then stopped with EST-0104
       (inconsistent parasitics state): a lift's database edit left the
       estimator's state stale when the next gate's delay buffer went in
       with ``insert_buffer``.
     - The delay buffers now go in before any lift; the edits are the same.
     - order-14's tree stage on ten threads
   * - R24
     - The top's stages load the partitions' abstracts at the floorplan.
       Placing and routing the top on the order's tree views while the
       order routes is sound only if the order's routed abstract is the
       same; the slice's is not, since a routed wire at its north edge
       raised its blockages by 0.127 um (release-1).
     - The top's stages to the route read ``SLICE_EARLY_VIEWS`` (routed)
       and ``ORDER_EARLY_VIEWS`` (tree), and its repair stage runs
       ``flow/same_abstracts.py`` on the early and routed abstracts first.
       Release-1's order abstracts at placement, tree and route were the
       same (14,582 content lines).
     - ``make ci-scripts`` (the check fails on a grown blockage, a missing
       file and a file without a macro); the schedule's rehearsal top-15
   * - R25
     - Sign-off limits clock pin slew at the typical corner (60 ps), and no
       stage of the flow timed that corner. Order-14's routed tree had three
       write strobe registers at up to 66.7 ps there, at the end of a BUFx12
       leaf of eight registers over 20 by 32 um that the router laid as one
       chain; the tree stage's placement estimate read under 40 ps at those
       pins and the global route's 59.9 ps, and the global route's estimate
       named every net that the routed tree had over 50 ps.
     - The order's global route stage times the typical corner as well
       (``GRT_CORNERS``) and gives each clock net with a pin over
       ``GRT_CLOCK_SLEW`` (50 ps) a parallel copy of its buffer for the half
       of its sinks away from it, up to three passes, before the port
       register moves (``flow/clock_slew.tcl``); the stage's metrics give the
       worst clock pin slew at TT on its last global routes.
     - probe order-15 (the global route stage on order-14's tree database):
       9 nets split in two passes, worst 48.7 ps at TT at the stage's end,
       setup +40.1 ps at SS and hold +5.4 ps at FF, and 4 grid edges over by
       one track each; not routed
   * - R26
     - On top-15 the 36 ``tf_address_n`` port registers below the tag-fetch
       buffer's output gate came 51.8 ps after the mean at SS once routed
       (sign-off's port skew allows 45.45 ps). The gate has no other leaf,
       so no move to another leaf can take them, and above the gate stand
       five BUFx2 balance pads of the tree stage.
     - The top's first repair round takes pads out of the chain nearest
       each port register that the routed tree clocks late at every corner
       and by more than 30 ps at one, as many as bring the port registers
       below the chain nearest the mean at every corner on the routed
       parasitics (``ECO_PORT_PADS``, ``port_registers::unpad``). Taken at
       the global route stage instead, the same rule used the global
       routes' estimate, which put ``u_r_buffer.out_valid_reg`` 42 ps late
       where the route clocked it 5.6 ps early, so it is not used there.
       The late change takes out no pad.
     - probe top-16: on top-15's routed database and parasitics the round
       took out two pads and predicted the 36 registers within 8.4 ps of
       the mean, and left a chain of 122 registers alone; not routed
   * - R27
     - top-15 missed setup by 2.4 ps at SS in sign-off on six ``s_axi_``
       input paths, where its repair rounds had left -0.5 ps in the flow
       with a margin of 0. Flat timing read hold -5.2 ps at SS and FF from
       ``u_order``'s ``rd_data`` registers into ``u_r_buffer``, where the
       top on the order's timing views read +1.0 ps: a view has one arc a
       pin (about 296 ps from ``clk_core`` to ``rd_data`` at FF).
     - The top's stages repair setup 5 ps above zero
       (``TIMING_SETUP_MARGIN``), and the closure constraints give the
       partitions' arcs a 3% earlier delay than sign-off's derate
       (``set_timing_derate -early -cell_delay 0.92`` on ``u_order`` and
       ``u_slice*``, about 8.9 ps on that arc at FF); sign-off and the
       hand-off constraints keep the specification's derates.
     - probe top-16: on top-15's routed database the closure constraints
       read hold -24.5 ps at FF and -31.0 ps at SS against -16.1 and -16.9
       without the derate, and on sign-off's parasitics -4.9 ps at FF,
       where flat timing had read -5.2; the round's edits ran through (not
       routed, so the effect on flat timing is not measured)
   * - R28
     - A repair round that inserts no buffer before its hold trim makes a
       full estimate first (R23's sequel). On top-15's database on
       sign-off's parasitics with the new margins, the trim then took out
       one hold buffer and the first resizer command stopped with EST-0104;
       with the estimate made again after the removal, the setup repair
       stopped with RSZ-0074 on a clock gate's enable net whose global
       route reached one of its two pins. A global route of the changed
       nets between the hold and setup repairs, tried against the second,
       turned three clock branch buffers from R180 to MX, which the round's
       clock check stopped on.
     - A round that made the full estimate keeps its hold buffers (no trim);
       the global route between the repairs was taken out again. RSZ-0074
       stands for rounds on a sign-off run's parasitics
       (``PARASITICS_FROM``), which the release run does not use.
     - probe top-16 (five sessions of the first round's edits)
   * - R29
     - release-2's 128 NoC read data registers came 39 to 44 ps before the
       port registers' mean at the global route, with no leaf within
       reach, and 60 ps before it once routed, so their inputs missed setup
       by up to 83.8 ps.
     - The global route stage gives each leaf of port registers that are
       early at every corner and over 30 ps early at one a chain of BUFx2
       pads from its input, ahead of the leaf buffer or of a copy of it
       among the early registers (``GRT_PORT_PADS``,
       ``port_registers::pad``, ``APPLY`` 0 only prints). On top-17 the
       stage put 19 pads in 10 chains and estimated the registers within
       16 ps; on the routed parasitics the 128 ``nr_data`` registers lie
       from -35.2 to +6.1 ps of the port registers' mean at SS, one leaf
       of 20 still 35 ps early, for which a dry run of the same rule on
       the routed parasitics gives two more pads and 8.3 ps. The route
       stage's report read setup -31.3 ps on ``m_axi_rdata[58]``, counted
       from the reference register that the global route had put nearest
       the mean and the route clocked about 63 ps after it; the repair
       rounds take the references again on the routed wires. Open: the
       pad is not yet applied in the repair round.
     - top-17 (global route stage and route), and a probe of
       ``port_registers::pad`` with ``APPLY`` 0 on its routed database
   * - R30
     - On the current RTL the global route stage's resizes of the port
       registers' leaf feeds, each judged on its own registers against a
       mean that the others moved, took the NoC read data feed from
       BUFx16f to BUFx2 (264 ps of slew at SS on its leaves) and three
       balance pads to BUFx24, widened the port registers' spread from
       82.9 to 86.6 ps and left -95.9 ps of setup inside the top.
     - The top keeps its leaf feeds' size (``GRT_PORT_DRIVE`` 0); the
       partitions do not use the resize at the global route.
     - top-17's first global route stage, stopped
   * - R31
     - One feed of leaf buffers at the top, a CTS wire buffer (BUFx16f)
       about 120 um from its eight leaves, read 264 ps at SS on the global
       routes and routed at 355 ps in release-2 (320 allowed), and no
       stage after the tree changes a clock net for slew. Parallel copies
       of the buffer at the leaves, tried first, moved the long wire to
       their own inputs (533 ps) and clocked ``u_aw_buffer`` 114 ps after
       the mean at FF.
     - The global route stage gives each clock net with a pin over
       ``GRT_CLOCK_TREE_SLEW`` (200 ps at SS), a tree buffer's input too,
       one repeater midway between its buffer and the centre of its loads
       (``clock_slew::repeat``), ahead of the port register moves. The
       slew printed after it is read without a new timing update and is
       not a measurement.
     - top-17: two nets repeated (the 120 um feed and a 77 um one); the
       routed top read no clock pin over the slew limit in its route
       stage's report
   * - R32
     - release-2's top route spent 60 stubborn-tile passes, about 20
       minutes, on one short that it still left.
     - The top's detailed route stops after 30 passes
       (``DRT_END_ITERATION``).
     - top-17: the route ended clean after 5 passes in 39.3 minutes, so
       the bound was not reached
   * - R33
     - The first repair round's pad removal (R26), never routed before,
       stopped the round's route with "invalid command name NULL": the
       output net of a removed pad was still on the list of clock nets
       whose rule the route takes off.
     - The route skips clock nets that the round removed.
     - top-17's repair stage, run again
   * - R34
     - On top-17 eight clock nets of the top's register tree, driven over
       100 to 194 um by the tree builder's wire buffers (BUFx16f), carried
       30 to 99 ps of routed wire delay, about twice their placement
       estimate, and wire delay is the same at SS and FF while the cells
       scale. The balance at placement did not hold once routed: after the
       first repair round ``al_rd_lock_reg``, behind one such feed (141 ps
       from the feed's output to its leaf's output at FF), was clocked
       105 ps after ``u_ar_slice.out_data[55]_reg`` at FF (hold -26.0 ps).
     - The top's tree stage splits register-tree clock nets longer than
       60 um (``CTS_WIRE_LENGTH``, ``repair_clock_nets``) ahead of its
       balance pads.
     - top-18: the balanced tree spread 606 to 632 ps at SS and 369 to
       393 ps at FF on the estimate; the global route read setup +4.7 ps
       at SS at the 65% closure budget and hold -10.5 ps at FF, against
       -12.5 and -26.1 ps on top-17
   * - R35
     - A port path is timed from the reference register that
       ``at_mean_arrival`` picks, and OpenSTA credits no clock
       reconvergence pessimism between the reference's clock path and the
       capturing register's. The 5% derates therefore apply to the whole
       insertion on both sides, about 60 ps at SS and 30 ps at FF with the
       top's insertion of about 600 ps (SS) and 400 ps (FF). An input with
       no minimum delay then needs about four BUFx2 of hold delay at FF,
       which cost about 110 ps at SS: at the 65% budget the NoC read data
       inputs keep little or no setup slack.
     - No change to the constraints, since the reference and the derates
       are sign-off's. The insertion is set by the partitions' own 350 ps
       and the branches to their pins (about 325 ps at SS), so it is the
       lever for a later change; the NoC inputs are the paths that bind at
       65%.
     - top-18's tree and global route stages (``m_axi_rdata[120]`` to
       ``nr_data[120]_reg``: reference at 709.8 ps, register at 639.3 ps,
       clock reconvergence pessimism 0.0)
   * - R36
     - The base's repair rounds timed the NoC ports at the late change's
       65%, where the ready inputs' hold buffers at FF find no setup left,
       so the rounds left those hold misses, which sign-off then failed at
       the base's own 60% (release-2: -11.9 ps from ``m_axi_awready``).
     - The top's repair rounds and final stage use the specification's
       constraints (60%). The floorplan to the route still close against
       65%.
     - top-18's repair stage: one round, routed at setup +5.0 ps at SS and
       hold +0.5 ps at FF against the specification's constraints
   * - R37
     - The late change's one repair round left setup -7.8 ps at SS on a
       moved tag-fetch output (sign-off -8.3 ps, eco-2), where the round's
       own figure before its route was +4.9 ps. The router had taken the
       output net from its pin repeater 190 um along the die's west edge on
       M2 to M4 (three of 205 tag-fetch nets go that way), and the round
       judged the net of the repeater it resized on its placement estimate.
     - The change's repair stage runs two rounds (``eco_repair`` in
       ``flow/eco.mk``), the second on the first one's extraction. A third,
       set off by one hold endpoint within the margin, stopped with RSZ-0074
       on a stale global route, as top-17's second round had, so the count
       stays at two. The router's choice of the west edge for those nets is
       not mended.
     - eco-3: the second round routed setup +4.5 ps at SS and hold +4.9 ps
       at FF
   * - R38
     - The top's later repair rounds route their windows again, clock nets
       included, after the first round's balance pad removals: top-19's
       third round left ``u_r_buffer.out_valid_reg`` (``s_axi_rvalid``)
       30.5 ps after the mean at FF, where the port registers' window is
       30 ps, and no round follows to see it.
     - A trim stage after the repair stage (``flow/clock_trim.tcl``,
       ``TRIM_WINDOW = 27``) swaps the leaf buffer above a port register
       outside the window to the next faster or slower threshold flavor of
       the same cell, which changes no wire, where every port register on
       the leaf comes nearer the mean, none other leaves the window and no
       worst slack falls below its value before or the flow's margin. It
       tries only the leaf, so a register already on the fastest flavor
       stays where it is; on top-19t four registers stayed at 28.5 ps,
       outside the stage's 27 and inside the check's 30.
     - top-19t: ``make top-clock CLOCK_STAGE=route`` passes (-10.4 to
       +28.4 ps at FF) and sign-off's port skew reads 28.5 ps
   * - R39
     - On top-19 and top-19t the late change's repair rounds judge the
       moved tag-fetch nets on their placement estimate, 25 to 47 ps better
       than the route then gives them (``tf_axi_araddr``: -21.6 ps after
       the first round with BUFx4 repeaters, -44.1 ps with BUFx8 on the
       outputs), and eco-4's second round stopped with RSZ-0074 on a stored
       global route.
     - A setup repair that stops with RSZ-0074 runs again without
       rebuffering (``flow/repair.tcl``); the change runs up to three
       rounds with BUFx4 repeaters. Larger repeaters and a 25 ps setup
       target were tried and made it worse (runs/eco-5.rst). eco-6 routed
       to setup +0.2 ps at SS and hold +3.6 ps at FF in the flow's figures,
       but fails its own clock check (R20), so the row stays open.
     - eco-4's second round again on its saved database (RSZ-0074, then
       +0.2 ps estimated without rebuffering); eco-5's three builds; eco-6
       (runs/eco-6.rst), whose second and third rounds took the fallback

Review of the top's table sharing and credit loops
--------------------------------------------------

Three throughput faults were found at the ports of ``tcu_top`` and mended in
the top's RTL, each with a run of the top testbench that fails on the RTL
before the change. The partitions' RTL and ports are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - T1
     - With the table full, the last free entry went to the lane that held
       a turn which flipped at every edge, and an entry is freed a fixed
       number of edges after a response handshake. Responses taken at an
       even spacing therefore always freed an entry in the same phase, and
       one lane took every freed entry while a burst of the other waited
       without bound.
     - The turn passes only when its lane takes the last entry or has no
       burst waiting in its address register slice
       (``tcu_top_entries``). The specification's Transactions section
       states the rule.
     - ``tcu_top_tb +test=lanes`` (inside the ``entries`` run): each
       direction behind the other at both phases of a 20-cycle spacing and
       a single free entry with the holder idle, bound 100 cycles; the
       RTL before the change was still waiting after 1,200 cycles. The run
       now times the waiting burst to its address on ``m_axi`` and fills
       the table with both lanes (T5); the longest wait is 44 cycles
   * - T2
     - One-beat hitting bursts ran at 0.800 per cycle in each direction.
       A credit taken by ``u_order`` at an AR or AW issue came back five
       edges later (``nar_valid`` register, the buffer's output register,
       its credit register, ``u_order``'s return register, the counter)
       against four credits. The other credited ports were counted in the
       RTL and measured at the partition ports: each is at least as deep
       as its loop where the throughput targets need it (``rd_`` exactly),
       and the tag-fetch and fill ports, which serve misses, are not.
     - ``u_ar_buffer`` and ``u_aw_buffer`` return the credit as a beat
       enters the output register (``CREDIT_ON_LOAD``) and hold five
       places, so ``u_order``'s four credits cover a loop of four edges.
       doc/partitions.rst gives every port's loop.
     - ``tcu_top_tb +test=rate`` (inside the ``entries`` run): reads,
       writes, mixes and one slice over 512 cycles; before the change 409
       of 512, after it 512 of 512 (``bench_one_beat_burst_pct`` 100)
   * - T3
     - One-beat reads and writes offered together in every cycle reach
       about 0.87 bursts a cycle each: a one-beat read holds its entry
       about 17 cycles and a write about 20 at NoC latency 1, which needs
       about 37 entries against 32. Two lanes whose bursts reach one slice
       in the same cycles also share its lookups (0.67 each on the same
       lines, 0.79 and 0.82 on random addresses).
     - Open. Mending either needs a larger table in ``u_order`` or a
       change of the router; the interface states the limits.
     - measured with a probe bench outside the repository; the ``rate``
       run keeps the lanes of its mixes on different slices
   * - T4
     - The hand-off views carried one SDC, the functional constraints
       written by the final stage.
     - The views stage writes each level's and each revision's shift-mode
       constraints as well (``DESIGN.shift.sdc``, in a session of its own
       with the ports' drivers).
     - slice-14 and order-16 views; the top's and the late change's views
       of top-17
   * - T5
     - Either lane took any free table entry while two or more were free.
       Bursts that wait in the table for something other than an entry,
       reads for read staging at a NoC read latency over 90 cycles or
       writes for their W data, then filled it, and the other lane got
       about every other freed entry: with 32-beat hits on both lanes,
       writes ran at 0.90 beats a cycle beside reads at a latency of 120
       cycles, and reads at 0.54 beside writes whose W data came on half
       of the cycles.
     - A lane holds at most 27 entries, and the turn passes from a lane at
       that limit (``LANE_LIMIT`` in ``tcu_top_entries``), which leaves the
       other lane five. The specification's Transactions section states
       the rule and the bound on a waiting burst, and the interface's
       figures follow it: 29 bursts of one direction accepted with no
       response taken (34 before), a ready B response behind at most 26
       others (31). A limit of 28 left reads at 0.91 beats a cycle in the
       second case.
     - ``tcu_top_tb +test=share`` (inside the ``entries`` run), 8,000
       cycles after 1,500: before the change W 7,210 of 8,000 beats and R
       4,304 of 8,000; after it W 8,000 beside R 6,470 (128 per 158
       cycles) and R 8,000 beside W about 4,000. The ``lanes`` run checks
       the limit of each lane (34 accepted before the change, 29 after),
       and the ``entries`` run reaches entries 27 to 31 with writes and 4
       to 0 with reads while the other lane holds the far end. The
       ``miss`` run's merging lookups are writes, since its rounds held
       32 reads

Review of the order testbench's resets
--------------------------------------

The order testbench was read against the specification's Resets section
after the first full pass. The finding and its fix are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Id
     - Finding
     - Fix, decision or state
     - Test or run
   * - B1
     - Every order testbench run reset ``rst_n`` only at its start, so no run
       showed that a reset with work in flight leaves the partition as a
       first reset does. A copy of the RTL whose fault report queue, staging
       pointers or port credit counters kept their values through a reset
       passed every run.
     - The ``reset`` run resets ``rst_n`` six times in mid-traffic, for 66
       cycles (the 60 ns minimum of ``rst_core_n`` at 0.909 ns) and once for
       200. Between them, the resets meet allocated entries, full read and
       write staging, queued fault reports, a half-filled tag line and
       address credits in use, and the run fails if one of these is never
       met. It checks that every valid and credit output is low in reset
       and on the first edge that runs, and ``tf_rready`` low in reset and
       high from that edge. It presents reads, writes, write data and line
       requests on that edge and returns no credit until each port has used
       exactly its reset credit. New traffic then runs to the end under the
       usual checks, so a beat, response or report of earlier work fails it.
     - ``signoff run --only design,bench``: all 12 runs pass. 13 copies of
       the RTL that lose a reset (one register each, or ``entry_live`` with
       ``youngest``) fail ``+test=reset`` and pass the other 11 runs. Their
       credit counters start at the reset value, so only a reset after
       traffic shows the fault. ``entry_live``, ``youngest``, ``entry_done``,
       ``entry_resp_ready``, ``entry_fault_pending`` or ``waiting`` alone
       without reset pass every run, ``reset`` included. The registers that
       still reset keep such a stale entry from retiring or being waited
       for, and its next allocation reloads it. With the run, sign-off's
       default draw catches 30 of 30 mutants and 20 of 20 in control logic,
       coverage stays at 818 of 818 lines and 195 of 195 branches, and seed
       2's mutant 12 still survives, as argued below.

Mutant survivors of other draws
-------------------------------

Sign-off's default draw of ``tcu_order``'s mutants is caught in full. Draws
with ``--seed 1``, ``2`` and ``3`` found seven survivors. The order
testbench's ``entries`` run and a stricter retire check now catch five of
them (seed 1's mutant 13, seed 2's mutants 15, 20, 27 and 98). The other
three change no output that the interface defines.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Draw, mutant
     - Change
     - Why no test can catch it
   * - seed 2, 12
     - ``entry_live[0]`` resets to 1
     - Entry 0 then looks live and, a cycle later, done, but it is never a
       predecessor (``youngest[0]`` resets to 0), no read of it can become
       ready without an ``nr_`` beat naming it, and no write can retire
       without an ``nb_`` response naming it or a dropped write at entry 0.
       The NoC and the slices name only allocated entries, and the first
       allocation of entry 0 reloads every field of the entry. The mutant
       tool's proof allows responses for entries that were never
       allocated, so it cannot show this.
   * - seed 1, 14
     - The fault fields of entry 29 load whenever the entry has not failed
     - The first failing result loads the same fields in both designs, and
       after it ``entry_fail`` blocks further loads until the entry is
       allocated again. The fields reach only the fault report, and the
       entry retires only after its report is taken.
   * - seed 3, 8
     - Strobe bank 44 is clocked on the falling edge
     - The bank then loads its value half a cycle early, which shows only
       when the read pointer is on row 44 while that row is written, that
       is while write staging is empty and ``nw_valid`` is low. The
       interface gives ``nw_strb`` no value without ``nw_valid``. A
       simulation found one such cycle in the ``strobes`` run and one in
       the first random run, with no other difference on the ``nw_`` ports.
