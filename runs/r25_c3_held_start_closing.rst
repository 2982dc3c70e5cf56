r25: tomato_clm_c3_held_start, closing run
==========================================

``make DESIGN=tomato_clm_c3 ECO=held_start signoff SIGNOFF_FLAGS="--record -j 8"``
in a clean checkout of commit f492647, with an empty build folder. Make rebuilt
the released layout of tomato_clm_c3, the spares layout of r23 and the fix
(11 minutes), and the whole target took 45 minutes. The held_start layout is
byte for byte the one that the ECO script of commit 4fe8c4c builds, since that
script's fanout repair finds no net over the limit in tomato_clm_c3.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cells_added=0 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=39
   SIGNOFF PASS tomato_clm_c3_held_start: 30 passed; not applicable: lock, levels, faults, record

The lock check is not applicable in a checkout outside the project folder, as
in earlier release runs; ``signoff lock`` in the project passes. The
``[frozen]`` table started at the spares layout and kept base layers (every cell
in its place with its master, fill included), TopMetal1 and TopMetal2, ports,
pins, pin order and outline: no cell was added, moved, removed or resized, and
39 nets were rerouted on Metal1 to Metal5. The equiv and rtl checks compared
the routed netlist with the patched RTL and its synthesis (47,135 cells, one
register more than the release). The goals held clock power at 8.656 mW or
less (the release 1.2 bar moved by the stated cost of the spares and the fix),
setup at +0.758 ns or more and hold at +0.082 ns or more. The project's own
scripts in the same run passed: scan shift through the eight chains with the
new register in chain 4, the four-state reset run, the clock report with the
derivative's limits, the routed congestion report, the floorplan check and the
worst-path list.

The fix took group 37's flip-flop, mux, ``o21ai``, two NOR2, two NAND2, two
inverters, its ``xnor2`` and its ``a21oi`` (as inverters), 87 to 115 um from the
update's registers. The new register's clock is the tap leaf
``clock_leaf_net_tap_2_1_1_33``, whose driver is 99 um away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20)
     - Spares (r23)
     - Held start (r25)
   * - Setup, slow corner
     - +0.811 ns
     - +0.811 ns
     - +0.811 ns (``u_corr_bank0`` ``read_data[34]``)
   * - Hold, fast corner
     - +0.086 ns
     - +0.086 ns
     - +0.086 ns (``ts_time[16]``)
   * - Clock mean, spread (make clocks, slow)
     - 1.460, 0.211 ns
     - 1.461, 0.211 ns
     - 1.461, 0.211 ns
   * - Least SRAM clock lead, slow / fast
     - 0.074 / 0.031 ns
     - 0.074 / 0.031 ns
     - 0.074 / 0.031 ns
   * - Clock power
     - 8.646 mW
     - 8.649 mW
     - 8.652 mW
   * - Power (SRAM share)
     - 39.366 mW (0.658)
     - 39.373 mW (0.658)
     - 39.381 mW (0.658)
   * - IR drop
     - 0.134%
     - 0.134%
     - 0.134%
   * - Deadline
     - 51 cycles
     - 51 cycles
     - 51 cycles

The kit's extra DRC rules had not run on this layout when this record was
written, and density was not checked. They ran later on a copy of the same
layout, rebuilt for release 1.3 (12,820 s, drc PASS, no marker in any of the nine
deck parts; README, section Release 1.3).
