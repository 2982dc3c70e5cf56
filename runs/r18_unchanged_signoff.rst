r18: tomato_clm after the derivative
====================================

The derivative tomato_clm_c3 changed shared files: the define in two RTL files,
``carry_q`` declared packed, make's design variable, the clock distribution's
second gate root, the testbench at both orders (LEARN at the shadow transfer,
a held start, the restarted chirps' table reads) and the specification. The
r16 record shows that tomato_clm's synthesized and routed netlists and its
final DEF are still those of release 1.1 byte for byte. This run checks the
rest: ``make signoff SIGNOFF_FLAGS="-j 10"`` for tomato_clm in the working
build at commit c999ab4, without ``--record``, so that every figure is compared
with r14's record.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=43343 die_area_um2=2.9842e+06 power_mw=36.627
            setup_slack_ns=0.75192 hold_slack_ns=0.08723 excepted_endpoints=13056
   SIGNOFF PASS tomato_clm: 31 passed; not applicable: frozen, levels, faults

Every figure equals r14's, and the project's own scripts in the same run
passed. The lock check passed here (2 locked files, tomato_clm's and
tomato_clm_c3's limits), which a clean checkout outside the project folder
cannot run. The new ``config`` and ``sequencer`` cases pass at order 2 as at
order 3, with the same coverage (100% of lines, 99.27% of branches) and the
same mutant verdicts (28 of 30, 18 of 20).
