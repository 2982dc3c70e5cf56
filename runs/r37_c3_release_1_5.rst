r37: tomato_clm_c3, release 1.5
===============================

``make DESIGN=tomato_clm_c3 ECO=item_record release`` in a clean checkout of
commit e572cae, with an empty build folder and an empty home folder, right
after r36: the whole ``make DESIGN=tomato_clm_c3 ECO=item_record signoff`` with
the sign-off command's release bars (``--release -j 10``). Make rebuilt
tomato_clm_c3's released layout of release 1.2, the spares, held_start and
ramp_reset layouts and the item-record change from committed files. The final
DEF is byte for byte the working build's of the closing run r35, and KLayout
finds the two GDS files the same layout (``scripts/gds_compare.py`` prints
"identical"). The target took 19 minutes from synthesis, with the kit's extra
DRC rules running beside it on copies of both item_record layouts.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        39 of 39 items passed, 247 s
   PASS  frozen       7 of 7 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  lvs          12 of 12 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=47291 die_area_um2=3.1528e+06 cell_area_um2=9.7937e+05
   power_mw=39.462 setup_slack_ns=0.81101 hold_slack_ns=0.086325 excepted_endpoints=14270
   SIGNOFF PASS tomato_clm_c3_item_record: 31 passed; not applicable: lock, levels, faults

Every figure matched runs/signoff.csv (record 17 of 17), the goals passed (8 of
8, clock power 8.687 mW against at most 8.691 mW), and the committed hand-off
views equal the rebuilt ones (rebuilt 7 of 7). The lock check is not
applicable in a checkout outside the project's folder; ``signoff lock`` in the
working copy at the same commit gives LOCK PASS. The project's own scripts in
the same target passed: scan shift, the four-state reset run, the clock report,
the routed congestion report, the floorplan check and the worst-path list.

Not run here: the kit's extra DRC rules (run on a copy of the layout, README,
section Release 1.5), and density (no fill).
