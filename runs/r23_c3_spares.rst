r23: tomato_clm_c3_spares
=========================

``make DESIGN=tomato_clm_c3 ECO=spares signoff SIGNOFF_FLAGS="--record -j 8"``
in the working tree at commit 03d2659, whose layout stages are those of the
release. Make rebuilt the released layout of tomato_clm_c3 first: its final DEF
is byte for byte that of run r20 (release 1.2). The spares stage placed 80
groups, and the target took 41 minutes.

.. code-block:: text

   spare groups: 80 (64 on a 216 x 187 um staggered grid, 16 added for reach)
   spare cells: 1120, 15821.6 um2; tie cells: 320, 2322.4 um2
   coverage points: 21371, 10 um apart; farthest covered point 149.6 um from a whole group (reach 150.0 um)
   points that no group can reach: 0, farthest 0.0 um (listed in spares_unreachable.txt)
   base cells moved, resized or removed: 0
   router violations: 0
   antenna violations: 0

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  rtl          7 of 7 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  mutants      2 of 2 items passed, 2123 s
   PASS  lvs          12 of 12 items passed, 2259 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: cells_added=1440 nets_rerouted=734
   SIGNOFF PASS tomato_clm_c3_spares: 30 passed; not applicable: rebuilt, levels, faults, record

Every spare is within 150 um of every point of the core outside the keep-out
and the halos. The goals are the release 1.2 bars (clock power at most
8.65 mW, setup at least +0.758 ns, hold at least +0.082 ns) and the outline.
Clock power passed with 0.0007 mW to spare: the router moved clock wires beside
the tie nets, which cost 0.0035 mW. The project's own scripts passed in the same
run, the clock report with the derivative's limits among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20)
     - Spares (r23)
   * - Placed cells
     - 57,600
     - 59,040
   * - Cell area
     - 961,229 um2
     - 979,373 um2
   * - Setup, slow corner
     - +0.811 ns
     - +0.811 ns (``u_corr_bank0`` ``read_data[34]``)
   * - Hold, fast corner
     - +0.086 ns
     - +0.086 ns (``ts_time[16]``)
   * - Clock mean, spread (make clocks, slow)
     - 1.460, 0.211 ns
     - 1.461, 0.211 ns
   * - Clock power
     - 8.646 mW
     - 8.649 mW
   * - Leakage
     - 0.0134 mW
     - 0.0137 mW
   * - Power (SRAM share)
     - 39.366 mW (0.658)
     - 39.373 mW (0.658)
   * - IR drop
     - 0.134%
     - 0.134%
   * - Deadline
     - 51 cycles
     - 51 cycles

Density and the kit's extra DRC rules were not checked on this layout.
