top-1: first synthesis of tcu_top
=================================

``tcu_top`` was synthesized with ``tcu_slice`` and ``tcu_order`` as black
boxes. Its own logic came to 22,684 cells and 3,105 um2 (plan: about
10,000 cells, limit 20,000, of which the netlist may hold 1.5 times). It
holds 5,751 flops and 31 clock gates. The largest register groups are the
W and R buffers (1,015 and 1,008 flops), the B queue (465) and the AW and AR
buffers (210 each).

The first netlist carried the partitions' parameter defaults on their
instances (``tcu_order #(.MMT_ENTRIES(...))``), which the timer's Verilog
reader refuses::

   [ERROR STA-0171] build/tcu_top/synth/synth.v line 127076, syntax error

Synthesis now drops those parameters from partition instances, since the
top overrides none of them.

The early sign-off on the synthesized netlist then passed (SIGNOFF PARTIAL)
in both modes, once the partitions were listed as macros. It judged no path
into or out of a partition, because no Liberty view was given yet.

Not run: floorplan and placement of the top, which wait for the partitions'
placed views and for ``tcu_order`` to reach its planned size.
