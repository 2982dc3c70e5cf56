r21: tomato_clm, release 1.2
============================

``make release`` in a clean checkout of commit e802a18, with an empty build
folder: the whole ``make signoff`` with the sign-off command's release bars
(``--release -j 10``), in which nothing may be open. tomato_clm has no flow
settings of its own, so the derivative's balance on global-route wires is off
for it. The flow rebuilt release 1.1's layout: the synthesized netlist, the
clock-tree stage's DEF, the final DEF and the routed netlist are byte for byte
those of a clean build of release 1.1 (commit ef7706c), and KLayout finds the
two GDS files the same layout (``scripts/gds_compare.py`` prints "identical"). The
target took 33 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed, 578 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  rtl          7 of 7 items passed, 1462 s
   PASS  lvs          12 of 12 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43343 die_area_um2=2.9842e+06 cell_area_um2=8.8281e+05
            power_mw=36.627 setup_slack_ns=0.75192 hold_slack_ns=0.08723
            exceptions=9 excepted_endpoints=13056
   SIGNOFF PASS tomato_clm: 30 passed; not applicable: lock, frozen, levels, faults

The other passing checks are design, size, structure, equiv, placement,
crossings, antenna, grid, parasitics, electrical, corners, coverage,
exceptions, constrained, clocks, sdc, macros and routing. Every figure equals
r14's record, as in r15 and r18. The project's own scripts in the same run
passed: scan shift through the eight chains, the four-state reset run, the
clock report, the routed congestion report, the floorplan check and the
worst-path list.

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells; their run on this layout (the same final DEF) is in the record
of r14 and the README's release 1.1 section.
