slice-8: first routed tcu_slice, judged by a full signoff run
=============================================================

``tcu_slice`` was built with the fixed outline and the tree stage of b2b4649
(chains restitched along the tree, root padded to 350 ps), then routed on 7
pinned threads. The RTL is that of c9f0521, before the parity fix of f9ceefe.
The route took 1 h 49 min and left no violation (run slice-7 compares it
with slice-5). The picture is ``tcu_slice.png``.

The first signoff run failed its netlist checks (``rtl``, ``structure``,
``crossings``, ``equiv``, ``power``, ``ir``, ``gatesim``), since the netlist
written from the database had a cell and a wire of one name::

   ERROR: Cannot add cell `\scan_en_split_0_01259' because a signal with the same name was already created

Placement had named the scan enable split buffers after their nets
(``insert_buffer -buffer_name X -net_name X``). Placement now names them
apart (cb77e8c), and the final stage renames any cell that shares a net's
name and writes ``final/final.odb``, which signoff now reads (c75e8c7). The
rename touched the 23 split buffers and no wire, so the route was kept and
only the final stage ran again.

Signoff
-------

The run was made from c9f0521 with the final stage's rename (branch commit
66bcff7), so that its RTL is the layout's own. It passed 27 checks. The two
that failed were the slice's pending slack row, which no longer had a miss
under it, and ``record``, since ``runs/signoff.csv`` did not exist. With the
row dropped (8565be5), a second run with ``--record`` wrote that file
(f115c19) and ended::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That branch is merged into main's history without its content, since main's
slice RTL has the parity fix and its routed database does not exist yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func (worst)
     - +2.5 ps, ``lk_addr[28]`` to ``u_queue.input_word[55]_reg/D``
   * - Setup at TT and FF, func
     - +83.2 ps, +126.1 ps
   * - Hold at FF, func and shift (worst)
     - +3.2 ps, ``u_fill.buffer_word[112]_reg`` to the line memory's ``wd_in[112]``
   * - Hold at SS
     - +22.4 ps
   * - Clock insertion at SS, TT, FF
     - 346.3, 257.8, 207.7 ps
   * - Register clock skew, port register skew, clock slew
     - 60.8 ps, 13.7 ps, 53.6 ps
   * - Static IR drop (typical corner, fed from the 22 M5 pin shapes)
     - VDD 0.82%, VSS 0.85% (5.9 mV), limit 1%
   * - DRC, LVS, equivalence, gate-level runs
     - 0 violations (15,057 stock markers), pass, pass, 20 of 20
   * - Cells, cell area, wire, vias
     - 19,231, 3,333.9 um2, 150.2 mm, 235,739
   * - Die
     - 108.11 x 88.56 um (9,574 um2, goal at most 9,670)
   * - Power in the workload (typical)
     - 24.8 mW, of which 20.0 mW in the memories
   * - Mutants, coverage
     - 100% and 95% (survivor 109), 100% lines and branches

The flow's own report at the route stage read +12.1 ps setup at SS, and
signoff +2.5 ps on the same input path: the flow reads one SPEF for both
corners, while signoff extracts for itself.

The flow's report also showed -4.3 ps of hold at FF from ``scan_en`` into
``e3_mask[8]_reg/SE``, with the scan enable free. Signoff times shift mode
with the enable held at 1, so that path is not a shift path there; it stays
a note for the port budget of ``scan_en``.

Scan shift simulation on the routed database (``tests/scan/shift.py
--odb build/tcu_slice/route/final.odb``) passed: 2 chains, 4,949 flops.

Not done
--------

The slice must be routed again for the parity fix of f9ceefe, which changes
the tag stage and the sequencer. The south pin strips of slice-7 were left
as they are.
