top-11: the top on the new grid, with the repair round's fixes
==============================================================

``tcu_top`` was built again from synthesis on the views of slice-11 and
order-12 (``make -f flow/flow.mk LEVEL=tcu_top PARTITION_VIEWS=views``, in a
build folder of its own whose partitions link to the main build's), with
the changes since top-10:

- the RTL change of review row R11 (tag-fetch address bits 5:0 leave the
  address buffer);
- the top's grid of review row R9 (no macro-grid halo on edges that face a
  channel; M8 1.6 um and M9 2.0 um wide, each rail every 5.4 um);
- hold buffers that a setup path pays for and hold no longer needs are
  taken out at global route and in the repair round (R8), whose resizer
  now estimates the nets that it changes (R7); pin and single-load nets
  over their slew limit get a repeater in the repair round.

The stages up to global route ran on seven threads (cores 8 to 14) beside
grid probes and a CI rehearsal on cores 0 to 7; the route and later stages
on twelve (cores 0 to 11).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (TNS)
     - Hold SS / FF
     - Slew pins
   * - pdn, gplace, place
     - 1.3, 2.9, 0.8
     -
     -
     -
   * - cts
     - 8.9
     - -43.6 ps (-43.6)
     - +6.2 / +3.1 ps
     - 0
   * - grt (overflow 0)
     - 17.6
     - -3.3 ps (-5.4)
     - -9.9 / -19.4 ps
     - 6

The tree stage's worst path is the core reset's distribution,
``core_rst_n_reg`` to ``slice_busy[3]_reg`` across the die (825 ps of
wires and buffers); the global route stage's repairs brought it within the
margin. Its one hold miss is ``tf_axi_rdata[56]`` to ``tf_rdata[56]_reg``
at FF, a port register that the stage moved to a later leaf after the
tree stage's hold repair; the repair round repairs hold on the routed
wires. The global route stage took out 10 of 55 hold buffers on setup
paths (R8), and five ``u_ar_buffer`` port registers stayed 46 ps early at
SS with no leaf within reach.

Detailed route, stopped
-----------------------

The route stage ran on twelve threads (cores 0 to 11, beside the slice's
rebuild on three) from 14:22. Its passes::

   15951, 4409, 3885, 1296, 698, 622, 520, 486, 398, 376, 313, 224, 190, 166, 135, 134, 131

top-10 had reached 57 by its eighth pass and 0 by its seventeenth. Here the
passes took about five minutes each from the fourth on, and the last three
barely moved, so the run was stopped after 131 minutes with 131 violations;
no routed database exists. The fifteenth pass's violations lay on M5 above
all (46 of metal spacing, 13 shorts, 8 end-of-line), then M6, M3 and M4::

   Viol/Layer          M2     M3     M4     V4     M5     V5     M6
   Metal Spacing        0     12     13      0     46      0     12
   Short                2      3      1      0     13      1      3
   eolKeepOut           3      0      0      0      5      0     10

The partitions' signal pins are on M5 along the edges that face the
channels (304 on each slice's, 768 on ``u_order``'s two), and the grid of
this run brought the top's M5 straps to 1.2 um from those edges, where
top-10's stopped 2.7 um away (no macro-grid halo on edges that face a
channel, review row R9). That is the likeliest cause, but the router's
markers were not read, since the stopped run wrote none. The grid now keeps
a halo of 0.9 um on those edges (``PDN_CHANNEL_HALO``): its straps start
2.05 um from the edge, still below the first row's rails, and the solver
probe of runs/top-10.rst reads the same 11.2 / 9.1 mV as with no halo. No
route has been run on it.
