r22: tomato_clm_spares
======================

``make ECO=spares signoff SIGNOFF_FLAGS="--record -j 8"`` in the working tree at
commit 4b3af0b (clean, build folder of the same commits). Make first rebuilt the
released layout from the release flow: its final DEF is byte for byte that of
run r21 (release 1.2, commit e802a18), since the flow commits since then change
only the clock report's limits and a comment. The spares stage then placed 77
groups into that layout and routed their ties (specification, section Spare
cells). The target took 42 minutes, most of it in the sign-off command.

.. code-block:: text

   spare groups: 77 (63 on a 216 x 187 um staggered grid, 14 added for reach)
   spare cells: 1078, 15228.3 um2; tie cells: 308, 2235.3 um2
   coverage points: 19783, 10 um apart; farthest covered point 149.8 um from a whole group (reach 150.0 um)
   points that no group can reach: 20, farthest 188.7 um (listed in spares_unreachable.txt)
   fill cells removed under the spares: 5038
   base cells moved, resized or removed: 0
   router violations: 0
   antenna violations: 0

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 743 s
   PASS  slack        39 of 39 items passed, 966 s
   PASS  clocks       16 of 16 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1844 s
   PASS  lvs          12 of 12 items passed, 2020 s
   PASS  rtl          7 of 7 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2274 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cells_added=1386 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=708
   SIGNOFF PASS tomato_clm_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` table started at the released final DEF and kept placement,
clock trees, logic, ports, pins, pin order and outline, with the spare cells
and their tie cells as the only exception. The 77 spare flip-flops count as
new registers of the clock trees, because their clock pins are tied. Of the
708 rerouted nets, 308 are the ties and the rest neighbours whose wires the
router moved. The project's own scripts in the same run passed: scan shift
through the eight chains, the four-state reset run, the clock report with
release 1.1's limits (mean 1.440 ns, spread 0.194 ns, least SRAM lead 0.008 ns,
all as released), the floorplan check and the worst-path list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21)
     - Spares (r22)
   * - Placed cells
     - 52,711
     - 54,097
   * - Cell area
     - 882,811 um2
     - 900,274 um2
   * - Setup, slow corner
     - +0.752 ns
     - +0.752 ns (the same correction-bank read)
   * - Hold, fast corner
     - +0.087 ns
     - +0.087 ns (``ts_time[5]``)
   * - Clock power
     - 8.119 mW
     - 8.123 mW
   * - Leakage
     - 0.0124 mW
     - 0.0127 mW
   * - Power (SRAM share)
     - 36.627 mW (0.602)
     - 36.634 mW (0.602)
   * - IR drop
     - 0.123%
     - 0.123%
   * - Deadline
     - 51 cycles
     - 51 cycles

The spares add 0.3 uW of leakage and switch nothing. Clock power rose by
0.004 mW because the router moved some clock wires beside the tie nets. Twenty
raster points of the read band between capture buffer 1 and correction bank 1,
a patch of about 70 by 30 um, are 150 to 189 um from a whole group, since the
read registers leave no free run there long enough for the flip-flop. The
stage accepts them because each lies within its limit of 200 um, and the
specification says so. Density was not checked, and the kit's extra DRC rules
were not run on this layout (they ran on the held_start layout built on it).
