r13: release 1.0
================

``make release`` in a clean checkout of commit 9c2019a, with an empty build
folder: the whole ``make signoff`` with the sign-off command's release bars
(``--release -j 10``), in which nothing may be open. signoff/pending and
tb/pending hold no row. The layout is r12's (same RTL, flow and constraints),
and the run took 27 minutes for the command.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  slack        39 of 39 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  rtl          7 of 7 items passed, 1408 s
         note: not a full proof: 128 of 21971 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1539 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 1602 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tomato_clm: 31 passed; not applicable: frozen, levels, faults

The other passing checks are design, size, structure, coverage, equiv,
crossings, antenna, placement, grid, parasitics, electrical, corners, power,
exceptions, clocks, constrained, sdc, routing, macros and ir. The rebuilt check
proved the six committed views under handoff/ (LEF, Liberty at both corners,
SDC of both modes, pin order) equal to the ones that the run built, and the
record check held its figures to runs/signoff.csv, which run r12 wrote. The
project's own scripts in the same run passed: scan shift through the eight
chains, the four-state reset run, the clock report, the routed congestion
report and the floorplan check.

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells. They ran to the end on the same layout in run r12's extra-rule
run, with no marker. Density was not checked, because the block carries no
fill (integration notes, section Fill and density).
