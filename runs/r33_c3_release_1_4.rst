r33: tomato_clm_c3, release 1.4
===============================

``make DESIGN=tomato_clm_c3 ECO=ramp_reset release`` in a clean checkout of
commit a4bdf2c, with an empty build folder and an empty home folder, after r32
had ended: the whole sign-off with the release bars (``--release -j 10``). Make
rebuilt tomato_clm_c3's released layout of release 1.2, its spares and
held_start layouts and the ramp-reset fix from committed files. The final DEF is
byte for byte the working build's of the closing run r31, and
``scripts/gds_compare.py`` finds the two GDS files identical. The target took
20 minutes.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  power        4 of 4 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 726 s
   PASS  lvs          12 of 12 items passed, 783 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=47309 die_area_um2=3.1528e+06 cell_area_um2=9.7937e+05
   power_mw=39.461 setup_slack_ns=0.81101 hold_slack_ns=0.086325 excepted_endpoints=14270
   SIGNOFF PASS tomato_clm_c3_ramp_reset: 31 passed; not applicable: lock, levels, faults

Every figure matched runs/signoff.csv and the committed views equal the
rebuilt ones. The goals held clock power at 8.691 mW or less, setup at
0.758 ns or more and hold at 0.082 ns or more (the release 1.2 bars moved by the
cost of the three ECOs, run r31). The lock check is not applicable outside the
project's folder; ``signoff lock`` in the working copy gives LOCK PASS. The
project's own scripts in the same target passed.

Not run here: the kit's extra DRC rules, and density (no fill).
