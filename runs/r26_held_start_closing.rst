r26: tomato_clm_held_start, closing run
=======================================

``make ECO=held_start signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean checkout
of commit 4fe8c4c, with an empty build folder, after run r24 had failed on the
fanout of ``shadow_event``. Make rebuilt the released layout, the spares layout
of r22 and the fix, whose layout is byte for byte the working build's, and the
whole target took 42 minutes.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cells_added=0 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=33
   SIGNOFF PASS tomato_clm_held_start: 30 passed; not applicable: lock, levels, faults, record

The ``[frozen]`` table started at the spares layout and kept base layers,
TopMetal1 and TopMetal2, ports, pins, pin order and outline: no cell was added,
moved, removed or resized, and 33 nets were rerouted on Metal1 to Metal5. The
equiv and rtl checks compared the routed netlist with the patched RTL and its
synthesis (43,589 cells; synthesis of the patched RTL moved its gates, not only
the fix). ``make ECO=held_start equiv-final`` on the same layout in the working
build: EQUIVALENT. The goals are the outline and setup and hold not below zero.
The project's own scripts in the same run passed: scan shift through the eight
chains with the new register in chain 3, the four-state reset run, the clock
report with release 1.1's limits (mean 1.440 ns, spread 0.194 ns, least SRAM
lead 0.008 ns), the routed congestion report, the floorplan check and the
worst-path list.

The fix took twelve cells of group 26: the eleven of tomato_clm_c3's fix, with
its ``xnor2`` and ``a21oi`` as inverters, 54 to 91 um from the update's
registers, and its ``sg13g2_buf_2``, which drives three of ``shadow_event``'s
ten loads (the two of the fix and the nearest existing one). The new register's
clock is the tap leaf ``clock_leaf_net_tap_2_1_0_43``, whose driver is 118 um
away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - Spares (r22)
     - Held start (r26)
   * - Setup, slow corner
     - +0.752 ns
     - +0.752 ns
     - +0.752 ns (``u_corr_bank1`` ``read_data[8]``)
   * - Hold, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.087 ns (``ts_time[5]``)
   * - Clock mean, spread (make clocks, slow)
     - 1.440, 0.194 ns
     - 1.440, 0.194 ns
     - 1.440, 0.194 ns
   * - Clock power
     - 8.119 mW
     - 8.123 mW
     - 8.126 mW
   * - Power (SRAM share)
     - 36.627 mW (0.602)
     - 36.634 mW (0.602)
     - 36.642 mW (0.602)
   * - IR drop
     - 0.123%
     - 0.123%
     - 0.123%
   * - Deadline
     - 51 cycles
     - 51 cycles
     - 51 cycles

The kit's extra DRC rules had not run on this layout when this record was
written, and density was not checked. They ran later on a copy of the same
layout, rebuilt for release 1.3 (11,569 s, drc PASS, no marker in any of the nine
deck parts; README, section Release 1.3).
