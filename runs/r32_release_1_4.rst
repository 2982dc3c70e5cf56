r32: tomato_clm, release 1.4
============================

``make ECO=ramp_reset release`` in a clean checkout of commit a4bdf2c, with an
empty build folder and an empty home folder: the whole ``make ECO=ramp_reset
signoff`` with the sign-off command's release bars (``--release -j 10``), in
which nothing may be open. Make rebuilt the released layout of release 1.1, the
spares and held_start layouts and the ramp-reset fix from committed files. The
final DEF is byte for byte the working build's of the closing run r30, and
KLayout finds the two GDS files the same layout (``scripts/gds_compare.py``
prints "identical"). The target took 21 minutes from synthesis.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  slack        39 of 39 items passed, 265 s
   PASS  frozen       7 of 7 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 792 s
   PASS  rtl          7 of 7 items passed, 818 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  lvs          12 of 12 items passed, 910 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43567 die_area_um2=2.9842e+06 cell_area_um2=9.0027e+05
   power_mw=36.732 setup_slack_ns=0.75136 hold_slack_ns=0.08729 excepted_endpoints=13072
   SIGNOFF PASS tomato_clm_ramp_reset: 31 passed; not applicable: lock, levels, faults

Every figure matched runs/signoff.csv (record 17 of 17) and the committed
hand-off views equal the rebuilt ones (rebuilt 7 of 7). The lock check is not
applicable in a checkout outside the project's folder, which has no lock to
compare; ``signoff lock`` in the working copy at the same commit gives LOCK
PASS. The project's own scripts in the same target passed: scan shift, the
four-state reset run, the clock report, the routed congestion report, the
floorplan check and the worst-path list.

Not run here: the kit's extra DRC rules, and density (no fill).
