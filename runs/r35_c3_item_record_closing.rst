r35: tomato_clm_c3_item_record, closing run
===========================================

``make DESIGN=tomato_clm_c3 ECO=item_record signoff SIGNOFF_FLAGS="--record -j
8"`` in the working build at commit c2b0df6, right after r34, with a clean
working copy but for r34's rows in runs/signoff.csv. Make rebuilt no layout.
The whole target took 19.5 minutes, with the kit's extra DRC rules running
beside it on copies of both item_record layouts.

The change is tomato_clm's (run r34), built by the same script on
tomato_clm_c3's ramp_reset layout. It took an ``a21oi`` as the NOR2 and the
``xnor2`` as the inverter, both of group 49, which the ramp-reset fix had
opened, about 290 um (x plus y) from the parity's XNOR2, because the groups
nearer to it had no free cell of those kinds left. The paths through them are
on the fabric clock, with a period of 20 ns.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  lvs          12 of 12 items passed, 860 s
   PASS  ir           2 of 2 items passed, 921 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tomato_clm_c3_item_record: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` table started at the ramp_reset layout: no cell was added,
moved, removed or resized, and 6 nets were rerouted. The router and
``check_antennas`` reported no violation. No register was added, so the scan
chains are release 1.4's. The whole groups and the coverage are as release 1.4
left them (1,570 raster points beyond 150 um of a whole group, up to 281 um).

Coverage 99.8% of lines and 99.3% of branches, mutants 93.3% of 30 and 90.0%
of 20, with the four survivors of the earlier runs. The project's own scripts
in the same run passed: scan shift, the four-state reset run, the clock report,
the routed congestion report, the floorplan check and the worst-path list.
Synthesis of the patched RTL gives 47,291 cells against 47,309 for release
1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ramp reset (r31)
     - Item record (r35)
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
     - 379, mean 0.987 ns, spread 0.065 ns (slow)
     - 379, mean 0.987 ns, spread 0.065 ns (slow)
   * - Clock power (goal at most 8.691 mW)
     - 8.687 mW
     - 8.687 mW
   * - Power (SRAM share)
     - 39.461 mW (0.658)
     - 39.462 mW (0.658)
   * - IR drop, against 1.5%
     - 0.134% (1.604 mV)
     - 0.134% (1.604 mV)
   * - Excepted endpoints (sign-off's count)
     - 14,270
     - 14,270
   * - Deadline
     - 51 cycles
     - 51 cycles

The goals are release 1.2's bars moved by the cost of the ECOs, as in r31; the
change costs no measurable clock power, so the clock power goal stays at
8.691 mW.

Outside the whole run, on the same netlist: ``make DESIGN=tomato_clm_c3
ECO=item_record equiv-final`` gave EQUIVALENT, where release 1.4's ramp_reset
netlist had ended INCONCLUSIVE (run r31).

Not run or not passed here: the kit's extra DRC rules (run on a copy of the
layout, README, section Release 1.5), and density (no fill).
