r29: tomato_clm, release 1.0 rebuilt from its commit
====================================================

``make release`` in a clean checkout of commit 9c2019a (release 1.0), with an
empty build folder and an empty home folder, on the machine and with the
sign-off command (version 1.6d) of release 1.3's runs: release 1.0's own flow,
constraints and sign-off configuration, with the release bars
(``--release -j 10``). The target took 30 minutes from synthesis.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  slack        39 of 39 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 655 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1311 s
   PASS  rtl          7 of 7 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  lvs          12 of 12 items passed, 1530 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43343 die_area_um2=2.9842e+06 cell_area_um2=8.9517e+05
            power_mw=37.156 setup_slack_ns=0.66625 hold_slack_ns=0.053094
            timed_endpoints=39407 exceptions=9 excepted_endpoints=13056
   SIGNOFF PASS tomato_clm: 30 passed; not applicable: lock, frozen, levels, faults

The other passing checks are design, size, structure, equiv, crossings,
placement, parasitics, electrical, corners, coverage, grid, exceptions,
constrained, clocks, sdc, macros, power and routing. The record check compared
every figure with the runs/signoff.csv of that commit (17 of 17), so the layout
rebuilt from release 1.0's commit gives release 1.0's recorded figures, and the
committed hand-off views of that commit equal the rebuilt ones (rebuilt, 6 of
6). The lock check was not applicable in a checkout outside the project's own
folder. No file of the build was compared byte for byte with release 1.0's, whose
build is not kept.
