r27: tomato_clm, release 1.3
============================

``make ECO=held_start release`` in a clean checkout of commit 3c9b08c, with an
empty build folder and an empty home folder: the whole ``make ECO=held_start
signoff`` with the sign-off command's release bars (``--release -j 10``), in
which nothing may be open. Make rebuilt the released layout of release 1.1, the
spares layout and the held-start fix from committed files. The final DEF is byte
for byte the one that the kit's extra DRC rules judge (the working build's, at
the same commit), and KLayout finds the two GDS files the same layout
(``scripts/gds_compare.py`` prints "identical"). The target took 38 minutes from
synthesis.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  frozen       7 of 7 items passed, 551 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  slack        39 of 39 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 796 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 1613 s
   PASS  lvs          12 of 12 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43589 die_area_um2=2.9842e+06 cell_area_um2=9.0027e+05
            power_mw=36.642 setup_slack_ns=0.75169 hold_slack_ns=0.087237
            timed_endpoints=39413 exceptions=9 excepted_endpoints=13058
   SIGNOFF PASS tomato_clm_held_start: 31 passed; not applicable: lock, levels, faults

The other passing checks are design, size, structure, antenna, placement,
crossings, grid, parasitics, electrical, corners, coverage, macros, exceptions,
constrained, clocks, sdc and routing. The record check compared every figure
with r26's row in runs/signoff.csv (17 of 17). The rebuilt check proved the
seven committed hand-off views, the spare-cell list among them, equal to the
rebuilt ones. The frozen check, from the spares layout, again found no cell
added, moved, removed or resized and 33 nets rerouted.

The lock check was not applicable because the clean checkout sits outside the
project's own folder, where the command finds no locked limits to compare; in
the project's working copy at the same commit ``signoff lock`` gives LOCK PASS
(both locked files present and unchanged).

The project's own scripts in the same run passed: scan shift through the eight
chains (chain 3 with 929 flops, the fix's register among them), the four-state
reset run, the clock report with release 1.1's limits, the routed congestion
report, the floorplan check and the worst-path list. The worst setup path is
correction bank 1's ``A_DOUT[8]`` into ``read_data[8]`` at +0.752 ns, and the
worst hold path ``ts_time[5]`` into ``stamp_time_q[5]`` at +0.087 ns, as in
r26. Clock power 8.126 mW, IR drop 0.123% (1.475 mV), the SRAMs' share of the
power 0.602 mW (an estimate from their datasheets).

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells; their run on this layout is in the README's release 1.3 section.
Density was not checked; the block carries no fill.
