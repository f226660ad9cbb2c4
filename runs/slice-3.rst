slice-3: tcu_slice output ports and the scan chain order
========================================================

``lkc_busy`` now has a flop of its own. In slice-2 the same flop also drove
the clearing-pass controls and stood near the middle of the slice. The
internal flag is now ``u_sequencer.pass_done``, which holds the inverse so that
synthesis cannot merge it with the port flop. ``lkc_busy_reg`` is placed in
the bottom row, and its slack went from 7.9 ps to 82.5 ps. Every other
functional output already had a flop of its own, and in slice-2 each of them
stood within 6.2 um of the south edge. The slice was placed again with
``make slice-place`` at four threads.

The worst setup slack hardly moved, and other ports failed in place of the
old six::

   Startpoint: res_addr[17]_reg
   Endpoint: res_addr[17] (output port clocked by clk_core)
   Fanout    Cap   Slew  Delay   Time   Description
        2   13.1  170.3  124.2  124.2 ^ res_addr[17]_reg/QN (SDFHx1_ASAP7_75t_L)
        1    1.8   56.5   51.9  176.1 v _26565_/Y (INVx1_ASAP7_75t_R)
        1    0.8   12.0   34.1  210.2 v place397/Y (BUFx2_ASAP7_75t_L)
        1   10.6   34.5   43.8  254.0 v output1530/Y (BUFx4_ASAP7_75t_L)
                                -10.5   slack (VIOLATED)

The second load on ``QN`` is the scan input of the next flop in the chain,
``u_mmt.entry_line[41]_reg``, which is placed 66 um away near the top edge.
``flow/stitch.tcl`` sorts the flops of a chain by row and then sorts the
result again by x, which discards the row order. Consecutive flops therefore
share a column but lie at any height. The scan wires of the slice add up to
124 mm (25.2 um for each of 4,945 hops, 2,584 hops over 20 um), while the
placed HPWL is 209 mm. The 66 um hop above adds about 11 fF to the output of
its flop. Every flop pays for its hop, and the port flops fail first because
they have the least slack.

In a copy of the repository with the second sort removed, so that each band
is taken in turn and x alternates from band to band, the same netlist was
placed again. The scan wires came to 9.7 mm (2.0 um a hop) and the HPWL to
96 mm. The ``QN`` load of ``res_addr[17]_reg`` fell to 1.6 fF, and its slack
rose to 87.1 ps. The worst path is then ``scan_out[1]`` at 6.9 ps, because chain 1
ends at ``u_mmt.entry_line[273]_reg`` near the middle of the slice. The worst
functional port is ``mq_valid`` at 35.6 ps, and the worst register path has
125.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - slice-2
     - slice-3
     - slice-3, chain order fixed
   * - Worst setup slack
     - -12.1 ps
     - -10.5 ps
     - 6.9 ps
   * - Total negative slack
     - -45.5 ps
     - -13.5 ps
     - 0.0 ps
   * - Failing endpoints
     - 6
     - 3
     - 0
   * - ``lkc_busy`` slack
     - 7.9 ps
     - 82.5 ps
     - 94.4 ps
   * - Scan wire, sum of hops
     - 125.9 mm
     - 124.5 mm
     - 9.7 mm
   * - HPWL after detailed placement
     - 211.6 mm
     - 209.3 mm
     - 96.4 mm
   * - Cells after repair
     - 16,748
     - 16,792
     - 16,788
   * - Row utilization after repair
     - 51.9%
     - 51.9%
     - 51.9%
   * - Global placement overflow
     - 0.195
     - 0.194
     - 0.194

The chain order fix was committed with this record, so slice-3 itself
still misses by 10.5 ps and the next placement of the slice uses the fixed
order. The floorplan and scan check (``make slice-check``)
passed 22 of 22. It does not measure the length of the scan hops.

Not checked here: hold, which was read at the slow corner alone (19.5 ps),
the clock tree, routing and the shift mode. The placement report lists 4,828
max-slew violations on the ``SE`` pins behind the ``scan_en`` split buffers
(up to 1,871 ps against 320 ps), as slice-2 already had. They do not time in
the functional mode, where ``scan_en`` is held at 0, but electrical sign-off
will fail on them. The views were not written again.
