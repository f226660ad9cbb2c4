top-12: the top on slice-13's views and the channel-halo grid
=============================================================

``tcu_top`` was built again on the routed views of slice-13 and order-12
(``make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views``, in a build
folder of its own whose ``tcu_slice`` links to slice-13's and whose
``tcu_order`` links to the main build's), with the grid's 0.9 um halo on
channel-facing partition edges (review row R14). The slice's views have
the same pins as slice-11's. Every stage ran on ten threads (cores 0 to 9),
beside the slice's sign-off run and a trial of the late change on cores 10
to 14.

First attempt: a 12 ps hold margin
----------------------------------

The first build repaired hold to 12 ps and setup to 5 ps at the top, to
cover the 6.7 ps by which flat timing of top-10b read hold worse at
``u_order``'s outputs than the top's own timing (review row R13). It cost
too much:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (TNS)
     - Hold SS / FF
     - Hold buffers
   * - cts
     - 9.7
     - -69.1 ps (-73.4)
     - +12.5 / -4.0 ps
     - 55
   * - grt (overflow 0)
     - 21.3
     - -35.8 ps (-308.7)
     - -9.6 / -6.2 ps
     - 451 more, 16 taken out

At the tree stage 1,519 endpoints lay within the 12 ps margin at FF, and
the resizer gave up on most of them (RSZ-0064). At global route the worst
setup paths were the NoC read data inputs, each behind up to nine hold
buffers::

   546.0 1275.8 ^ input external delay
    31.4 1322.8 ^ hold8056/Y (BUFx2_ASAP7_75t_L)
   ...
    33.2 1614.0 ^ hold5833/Y (BUFx2_ASAP7_75t_L)
   -35.8   slack (VIOLATED)       m_axi_rdata[59] to nr_data[59]_reg

These inputs sit between two limits. At FF they need hold delay, because
the 5% derate on the top's ~700 ps insertion opens about 40 ps between the
reference pin's early arrival and the register's late one (review row R4);
at SS the same buffers take about twice their FF delay out of the setup
budget. Seven more picoseconds of hold at FF took about fifteen from setup
at SS. The route was stopped after its first minute, since setup was far
outside the 10 ps within which the top's detailed route may start.

An early derate of 0.925 on the partition instances alone, tried on the
global route database as a narrower margin, moved the ``rd_data`` paths of
R13 by 6.9 ps but the ``nar_valid`` paths into ``u_ar_buffer`` by more
than 20 ps, since a derate scales with each output arc's delay. It was not
used. The build went back to the flow's margins (hold 5 ps, setup 0), and
R13 is left to flat timing of the routed top.

Second attempt: the flow's margins
----------------------------------

With the flow's margins the tree stage read -69.1 ps setup (the core
reset's distribution) and +4.5 ps hold at FF. The global route stage took
2 of 154 hold buffers out of setup paths and ended with no overflow, but
at -61.0 ps setup (TNS -346.6) and -1.6 ps hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (TNS)
     - Hold SS / FF
     - Slew pins
   * - cts
     - 9.2
     - -69.1 ps (-69.1)
     - +4.4 / +4.5 ps
     - 0
   * - grt (overflow 0)
     - 25.7
     - -61.0 ps (-346.6)
     - +5.7 / -1.6 ps
     - 6
   * - route (0 violations)
     - 189.2
     - -67.5 ps (-702.0)
     - +3.9 / -7.6 ps
     - 11

The global route's misses were of three kinds. ``scan_in[2]`` reaches
``u_slice1`` over 251 um of wire behind one BUFx16f at the south edge
(1,620 ps of slew at the pin, -61.0 ps), which the repair round's pin
repeater serves. ``m_axi_arready`` feeds the clock gate of the AR buffer,
which the tree clocks 185 ps before the reference pin, through hold
buffers that the flops on the same net need (-53.7 ps), the class that
review row R8's trim took out of top-10. The NoC read data inputs carry up
to nine hold buffers for FF hold (-53.4 ps on ``m_axi_rdata[43]``), the
conflict of review row R4. Since none of them is a placement or routing
fault that another global route would change, and the repair round had
taken the same classes on top-10 from -35.4 to -1.8 ps, the detailed route
was started outside the 10 ps within which it should start, as a
deliberate exception to save the session's one route.

The detailed route on ten threads reached 0 violations after 43 passes in
189 minutes (pass 0 took 27 minutes, pass 1 20 and the last one 11)::

   17224, 5154, 4215, 1211, 595, 425, 279, 195, 178, 152, 79, 66, 56, 56, 28, 28,
   15, 15, 13, 13, 12, 12, 6, 6, 6, 6, 6, 4, 4, 3, ... 3, 0

From the 23rd pass on, the last violations lay in one spot of the west
channel between two slices (x 23.0 um, y 102 to 104.5 um): metal spacing,
end-of-line and one short between signal nets and the grid on M3, M4 and
M6. Where top-11 stalled at 131 violations on M5 next to the partitions'
pin edges, the 0.9 um halo left none there (review row R14).

After the route, setup read -67.5 ps on ``m_axi_rdata[43]``, and -48.0 ps
on the ring crossing from ``ring_addr[2]_reg`` to ``core_read_data[23]_reg``
(a qualified crossing timed by a one-period maximum delay), which read
+5.2 ps at global route.

Repair round
------------

The round on the route's own extraction read -67.5 ps setup and -7.6 ps
hold at FF with 11 pins over their slew limit. It gave the 11 single-load
nets a repeater (one configuration bus bit, one tag-fetch read data bit and
nine tag-fetch address pins, 73 to 188 um long), took 74 of 430 hold
buffers off setup paths, and ended its edits at +0.2 ps setup and -4.3 ps
hold at FF in its own view. Its route took 22.2 minutes to 0 violations,
and only two clock nets were rewired::

   repair: 74 of 430 hold buffers on setup paths removed
   repair: 27 cells added, 8 resized, 74 removed
   repair: wires of 143 nets with changed pins stripped
   repair: edited, before the route: setup_func_slow 0.2, ..., hold_func_fast -4.3, ...
   repair: 0 violations left by the router

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup SS (TNS)
     - Hold SS / FF
     - Slew pins
   * - after the route
     - -67.5 ps (-702.0)
     - +3.9 / -7.6 ps
     - 11
   * - after the repair round
     - -15.4 ps (-61.8)
     - +7.3 / -9.8 ps
     - 0

What is left after the round::

   -15.4  u_read_lane.busy_reg to lk_addr[80]_reg          setup, SS
    -9.8  m_axi_arready to the AR buffer's clock gate       setup, SS
    -9.4  m_axi_awready to the AW buffer's clock gate       setup, SS
    -1.8  ring_addr[2]_reg to core_read_data[23]_reg        setup, SS (crossing)
    -9.8  m_axi_awready to u_aw_buffer.out_valid_reg        hold, FF
    -8.4  m_axi_awready to u_aw_buffer.credit_reg           hold, FF

The ready inputs feed both the buffer's clock gate, which the tree clocks
185 ps ahead of the reference pin and which needs the fastest path, and the
buffer's flops, which need hold delay at FF. Hold buffers on the shared
net serve the second and break the first, and the trim, which takes them
out for the gate, leaves the flops short. The next round should put the
hold delay on the flops' own D pins (the load-side buffers that the flat
hold list already inserts) and leave the gate's branch bare.

Sign-off run
------------

``signoff run signoff/tcu_top.toml -j 10`` on top-12's final database (the
configuration of commit f56bf70, with the pending rows for crossings,
constrained and electrical taken out beforehand) gave::

   PASS  structure, placement, design, equiv, parasitics, electrical, corners, grid,
         bench, coverage, macros, gatesim, routing, power, rtl, exceptions,
         constrained, sdc, mutants, lvs (7 of 7, 1,978 s), crossings (7 of 7)
   OPEN  slack        setup/func/SS -15.4 ps (8 of 13,772 endpoints, -53.5 ps in all),
                      hold/func/FF -5.3 ps (4 of 13,765), setup/shift/SS -1.8 ps, hold/shift/FF -5.3 ps
   FAIL  clocks       port_skew/func/SS/clk_core: 59.8 ps (at most 45.45), nr_data[23]_reg/CLK
                      at 701 ps, mean 641 ps; 100 of 1,563 port registers over
   FAIL  ir           nothing fails under the pending row tcu_top:ir: remove the row

The static drop, judged for the first time on the new grid with the bumps
as 16 um pads, is 1.00% on VDD (6.29 mV) and 1.13% on VSS (7.11 mV), under
the top's 2%; top-10 read 10.0% and 13.5%. The pending row is removed. The
crossings and constrained checks pass with R11's RTL change, and
electrical passes after the round's repeaters.

Sign-off's slack equals the flow's on the same database for setup
(-15.4 ps on both) and is 4.5 ps kinder for hold at FF (-5.3 against the
round's -9.8 ps on sign-off's own parasitics).

The port skew is new. The NoC read data registers at the east edge stand
up to 60 ps after the mean on the routed tree; the global route stage moved
port registers outside 30 ps to other leaves on its estimate of the clock
wires, which read the insertion 50 ps above the routed figure (691.7
against 641.1 ps). The late clock is also why these inputs need so much
hold delay at FF.

The run ended in 58 minutes with SIGNOFF FAIL: 24 checks passed; slack and
drc open; ir (the stale row), clocks, levels and record failed. DRC ran on
161 of the die's 805 windows and failed two rules that stock blocks do not
break, M6.W.2 (977 markers of M6 wider than 640 nm) and M7.W.2 (154 of
M7), from (33.78, 165.78) on, which points at the grid's via stacks from
the M8 straps; the 100,652 other markers lie in 17 rules that stock
blocks break too. Levels failed because the slice's own sign-off run
(slice-13's) lies in another build folder than the top's, so no run in
this folder judged the slice's GDS. Record failed because top-12's figures
were not written to runs/signoff.csv, which still holds top-10's.

The second repair round (sign-off's parasitics, ``ECO_LOAD_HOLD = 1``) ran
in a copy of the build folder on six threads. Its edits put 13 buffers on
D pins and read +0.2 ps setup and -1.8 ps hold at FF before the route; its
route was at 228 violations after its first pass when it was stopped at
the session's end, so no database of it exists.
