r36: tomato_clm, release 1.5
============================

``make ECO=item_record release`` in a clean checkout of commit e572cae, with an
empty build folder and an empty home folder: the whole ``make ECO=item_record
signoff`` with the sign-off command's release bars (``--release -j 10``), in
which nothing may be open. Make rebuilt the released layout of release 1.1, the
spares, held_start and ramp_reset layouts and the item-record change from
committed files. The final DEF is byte for byte the working build's of the
closing run r34, and KLayout finds the two GDS files the same layout
(``scripts/gds_compare.py`` prints "identical"). The target took 16 minutes
from synthesis, with the kit's extra DRC rules running beside it on copies of
both item_record layouts.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  slack        39 of 39 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 251 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  ir           2 of 2 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 614 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  drc          3 of 3 items passed, 675 s
   PASS  lvs          12 of 12 items passed, 684 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43498 die_area_um2=2.9842e+06 cell_area_um2=9.0027e+05
   power_mw=36.733 setup_slack_ns=0.75133 hold_slack_ns=0.08729 excepted_endpoints=13072
   SIGNOFF PASS tomato_clm_item_record: 31 passed; not applicable: lock, levels, faults

Every figure matched runs/signoff.csv (record 17 of 17) and the committed
hand-off views equal the rebuilt ones (rebuilt 7 of 7). The lock check is not
applicable in a checkout outside the project's folder, which has no lock to
compare; ``signoff lock`` in the working copy at the same commit gives LOCK
PASS. The project's own scripts in the same target passed: scan shift, the
four-state reset run, the clock report, the routed congestion report, the
floorplan check and the worst-path list.

Not run here: the kit's extra DRC rules (run on a copy of the layout, README,
section Release 1.5), and density (no fill).
