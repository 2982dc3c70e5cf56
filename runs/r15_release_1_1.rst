r15: release 1.1
================

``make release`` in a clean checkout of commit ef7706c, with an empty build
folder: the whole ``make signoff`` with the sign-off command's release bars
(``--release -j 10``), in which nothing may be open. signoff/pending and
tb/pending hold no row. The flow rebuilt the same layout as run r14 (the RTL,
flow and constraints are those of da6022a; the commits between changed
documents, records and the worst-path script), and the command took 26
minutes, the whole target 32.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  slack        39 of 39 items passed, 530 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 781 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  rtl          7 of 7 items passed, 1377 s
         note: not a full proof: 128 of 21971 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1543 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8.8281e+05 wire_length_um=2.7966e+06 power_mw=36.627
            period_ns=7.272 setup_slack_ns=0.75192 hold_slack_ns=0.08723
            exceptions=9 excepted_endpoints=13056
   SIGNOFF PASS tomato_clm: 30 passed; not applicable: lock, frozen, levels, faults

The other passing checks are design, size, structure, coverage, crossings,
antenna, equiv, placement, grid, parasitics, electrical, corners, exceptions,
constrained, macros, sdc and routing. The rebuilt check proved the six
committed views under handoff/ equal to the ones that the run built, and the
record check held every figure to runs/signoff.csv from run r14. The lock
check had nothing to compare in a checkout outside the project's folder; run
in the project's folder on the same locked files (``--only lock``), it passed
3 of 3 items. The project's own scripts in the same run passed: scan shift
through the eight chains, the four-state reset run, the clock report, the
routed congestion report, the floorplan check and the worst-path list, which
gave r14's paths.

The release leaves the kit's extra DRC rules out, as the command does above
10,000 cells; the README gives the outcome of their own run on this layout.
Density was not checked, because the block carries no fill (integration notes,
section Fill and density).
