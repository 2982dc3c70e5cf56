r17: tomato_clm_c3, whole sign-off after the testbench fixes
============================================================

Run r16 left one failure, the ``cubic`` run's own precondition on the netlists
from the second random start, and the review of the order-3 plan (design review
DR-25 to DR-29) changed the testbench and the specification after it. This run
judged r16's layout again, unchanged (the synthesized netlist and the final DEF
are r16's), with the testbench of commit a04b28d:

- ``cubic`` sends its profile write early and holds the last word until
  ``X + 4``, and reads GAIN[7] from ``X - 300``, so its timing no longer rests
  on the random streams (the old bench failed 16 of 40 seeds on the RTL, the new
  one none of 300).
- The model takes LEARN at the shadow transfer (DR-27) and makes the table
  reads of restarted chirps (DR-26), and ``config`` and ``sequencer`` test both.

``make DESIGN=tomato_clm_c3 signoff SIGNOFF_FLAGS="-j 10"``, without
``--record``, so that the figures are compared with r16's in runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 1181 s
   PASS  rtl          7 of 7 items passed, 1191 s
   PASS  lvs          12 of 12 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=47100 die_area_um2=3.1528e+06 power_mw=39.373
            setup_slack_ns=0.75831 hold_slack_ns=0.081561 excepted_endpoints=14254
   SIGNOFF PASS tomato_clm_c3: 31 passed; not applicable: frozen, levels, faults

The project's own scripts in the same run passed (scan shift, four-state reset
run, clock report, routed congestion report, floorplan check), and
signoff/pending is empty. Coverage is 100% of lines and 99.27% of branches,
mutants 28 of 30 and 18 of 20 in control, the same four survivors as at order 2.
The figures equal r16's, since the layout and the workload's activity did not
change. The locked limits of tomato_clm_c3 hold no outline goal yet, so this
pass says nothing about the outline beyond the derivation in r16.
