r31: tomato_clm_c3_ramp_reset, closing run
==========================================

``make DESIGN=tomato_clm_c3 ECO=ramp_reset signoff SIGNOFF_FLAGS="--record -j 8"``
in the working build at commit 0367d89, right after r30 and with the same
working copy, except that the configuration's clock power goal was moved as
below before the run. Make rebuilt the hand-off views and no layout. The
sign-off command took 16 minutes and the whole target 18.

The fix is tomato_clm's (run r30), built by the same script on
tomato_clm_c3's held_start layout.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  crossings    11 of 11 items passed, 117 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  frozen       7 of 7 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 843 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  lvs          12 of 12 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tomato_clm_c3_ramp_reset: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` table started at the held_start layout: no cell was added,
moved, removed or resized, and 120 nets were rerouted. The ECO took 54 spares
of six groups (28, 30, 39, 40, 49 and 66), among them three buffers for
``state_q[0]``, ``state_q[1]`` and ``state_q[2]``. The router's first pass left
32 markers on Metal2 (27 shorts, 5 spacing), the next none, and
``check_antennas`` found none. Four registers joined the fabric chain (379
flops) and the record joined ramp chain 3 (1,011). The record's clock leaf
driver is 67 um away, and two of the fabric registers hang 185 and 269 um from
theirs. 1,570 raster points now lie beyond 150 um of a whole group, up to
281 um.

Coverage 99.8% of lines and 99.3% of branches, mutants 93.3% of 30 and 90.0%
of 20, with the four survivors of the earlier runs. The project's own scripts
in the same run passed: scan shift, the four-state reset run, the clock report,
the routed congestion report, the floorplan check and the worst-path list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Held start (r25)
     - Ramp reset (r31)
   * - Setup, slow corner
     - +0.811 ns
     - +0.811 ns (``u_corr_bank0`` ``read_data[34]``)
   * - Hold, fast corner
     - +0.086 ns
     - +0.086 ns (``ts_time[16]``)
   * - ``clk_ramp`` mean, spread (slow)
     - 1.461, 0.211 ns
     - 1.461, 0.211 ns
   * - ``clk_fabric`` registers
     - 375
     - 379, mean 0.987 ns, spread 0.065 ns (slow)
   * - Clock power
     - 8.652 mW
     - 8.687 mW
   * - Power (SRAM share)
     - 39.381 mW (0.658)
     - 39.461 mW (0.658)
   * - IR drop, against 1.5%
     - 0.134%
     - 0.134% (1.604 mV)
   * - Deadline
     - 51 cycles
     - 51 cycles

The goals are release 1.2's bars moved by the cost of the ECOs. Clock power
was 8.687 mW in a power run on this layout before the closing run, 0.035 mW
over the held_start layout's 8.652 mW in a power run made next to it, so the
goal went from 8.656 to 8.691 mW (signoff/tomato_clm_c3_ramp_reset.design.toml).
In those two runs the fabric half's 96-flop answer bank rose from 0.015 to
0.039 mW and the spares from 0.005 to 0.023 mW. Setup (at least 0.758 ns) and
hold (at least 0.082 ns) are unchanged.

Not run here: the kit's extra DRC rules, and density (no fill). ``make
DESIGN=tomato_clm_c3 ECO=ramp_reset equiv-final`` on the same netlist ended
INCONCLUSIVE (exit 2) as on tomato_clm (run r30), with the same diagnosis; the
sign-off's equiv and rtl checks passed.

The kit's extra DRC rules ran later on a copy of the same layout, whose final
DEF is byte for byte that of the release run: drc PASS, no marker in any of the
nine deck parts, in 5,860 s (README, section Release 1.4).
