r20: tomato_clm_c3, release 1.2
===============================

``make DESIGN=tomato_clm_c3 release`` in a clean checkout of commit e802a18,
with an empty build folder: the whole ``make signoff`` with the sign-off
command's release bars (``--release -j 10``), in which nothing may be open.
signoff/pending and tb/pending hold no row. The flow rebuilt r19's layout (the
final DEF is byte for byte r19's; the commits between changed records and
documents only), and the target took 39 minutes from synthesis.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  rtl          7 of 7 items passed, 1607 s
   PASS  lvs          12 of 12 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=47100 die_area_um2=3.1528e+06 cell_area_um2=9.6123e+05
            power_mw=39.366 setup_slack_ns=0.81078 hold_slack_ns=0.086215
            exceptions=9 excepted_endpoints=14254
   SIGNOFF PASS tomato_clm_c3: 30 passed; not applicable: lock, frozen, levels, faults

The other passing checks are design, size, structure, equiv, crossings,
coverage, placement, antenna, grid, parasitics, electrical, corners, macros,
exceptions, constrained, sdc and routing. The rebuilt check proved the six
committed views equal to the rebuilt ones, the record check held every figure
to runs/signoff.csv from r19, and the goals check held the outline goal and
the release bars of clock power, setup and hold. The project's own scripts in
the same run passed: scan shift through the eight chains, the four-state reset
run, the clock report with the derivative's limits, the routed congestion
report, the floorplan check and the worst-path list, which gave r19's paths.

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells; r19's record gives their own run on this layout.
