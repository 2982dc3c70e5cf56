r28: tomato_clm_c3, release 1.3
===============================

``make DESIGN=tomato_clm_c3 ECO=held_start release`` in a clean checkout of
commit 3c9b08c, with an empty build folder and an empty home folder, after r27
had ended: the whole ``make DESIGN=tomato_clm_c3 ECO=held_start signoff`` with
the sign-off command's release bars (``--release -j 10``), in which nothing may
be open. Make rebuilt release 1.2's layout, the spares layout and the held-start
fix from committed files. The final DEF is byte for byte the one that the kit's
extra DRC rules judge (the working build's, at the same commit), and KLayout
finds the two GDS files the same layout (``scripts/gds_compare.py`` prints
"identical"). The target took 43 minutes from synthesis.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        39 of 39 items passed, 531 s
   PASS  frozen       7 of 7 items passed, 544 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  power        4 of 4 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  rtl          7 of 7 items passed, 1723 s
   PASS  lvs          12 of 12 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=47135 die_area_um2=3.1528e+06 cell_area_um2=9.7937e+05
            power_mw=39.381 setup_slack_ns=0.81096 hold_slack_ns=0.08629
            timed_endpoints=42858 exceptions=9 excepted_endpoints=14256
   SIGNOFF PASS tomato_clm_c3_held_start: 31 passed; not applicable: lock, levels, faults

The other passing checks are design, size, structure, crossings, placement,
grid, antenna, parasitics, electrical, coverage, corners, exceptions, clocks,
constrained, sdc, macros and routing. The record check compared every figure
with the rows that r25 recorded in runs/signoff.csv (17 of 17). The goals, 8 of
8, include the release 1.2 bars as moved by the stated cost of the spares and
the fix: clock power 8.652 mW (at most 8.656), setup +0.811 ns (at least
0.758) and hold +0.086 ns (at least 0.082). The rebuilt check proved the seven
committed hand-off views, the spare-cell list among them, equal to the rebuilt
ones. The frozen check, from the spares layout, found no cell added, moved,
removed or resized and 39 nets rerouted, as in r25.

The lock check was not applicable because the clean checkout sits outside the
project's own folder, where the command finds no locked limits to compare; in
the project's working copy at the same commit ``signoff lock`` gives LOCK PASS.

The project's own scripts in the same run passed: scan shift through the eight
chains (chain 4 with 1,011 flops, the fix's register among them), the
four-state reset run, the clock report with the derivative's limits, the routed
congestion report, the floorplan check and the worst-path list. The worst setup
path is correction bank 0's ``A_DOUT[34]`` into ``read_data[34]`` at
+0.811 ns, and the worst hold path ``ts_time[16]`` into ``stamp_time_q[16]`` at
+0.086 ns, as in r25. IR drop 0.134% (1.604 mV), the SRAMs' share of the power
0.658 mW (an estimate from their datasheets).

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells; their run on this layout is in the README's release 1.3 section.
Density was not checked; the block carries no fill.
