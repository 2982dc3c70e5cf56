Runs
====

Each row is one run of the flow from the repository, at the commit named, with
the thread count of the tools (8). Stage reached counts the last database
written. Timing is func mode at slow_1p08V_125C with the constraints' 5% derates
and uncertainty, on ideal clocks and placement wire estimates until a clock tree
exists. Overflow is the global route of the congestion report over the moment
network. Hold, DRC and LVS wait for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (synthesis)
     - Utilization
   * - r01
     - before 802edae
     - detailed placement
     - -0.873
     - -7.40
     - not timed
     - 0
     - not run
     - 46,421
     - 46.75%
   * - r02
     - before 802edae
     - detailed placement
     - -0.038
     - -0.043
     - not timed
     - not run
     - not run
     - 46,292
     - 46.95%
   * - r03
     - before 802edae
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 41,131
     - 
   * - r04
     - 802edae
     - detailed placement
     - -0.014
     - -0.014
     - not timed
     - 0
     - not run
     - 42,554
     - 46.91%

   * - r05
     - c4e5d48 RTL, c2e01c3 stages
     - routed, filled, GDS
     - +0.360 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 (router)
     - as r04
     - 50.00% routed
   * - r06
     - 941a02f
     - routed, filled, GDS
     - not read
     - not read
     - not read
     - 0
     - no result
     - 
     - 

   * - r07
     - 2de8594 RTL, 815727f stages
     - routed, filled, GDS
     - +0.701 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 in the main rules and 5 of 7 extra-rule parts, 2 stopped unfinished
     - 42,406
     - 49.90% routed
   * - r08
     - a905b29 RTL, b8b66a2 stages
     - routed, filled, GDS
     - +0.384 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0 (router)
     - 43,502
     - 46.90%
   * - r09
     - 815727f
     - whole sign-off run
     - +0.740 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 0 (main rules; extra rules not run)
     - 43,345
     - 47.00% placed
   * - r10
     - 5b535d2
     - whole sign-off run, SIGNOFF PASS
     - +0.702 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (main rules; extra rules not run)
     - 43,479
     - 47.02% placed
   * - r11
     - 2e4d2b3
     - whole sign-off run, record check failed
     - +0.666 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r12
     - e6b2406
     - whole sign-off run, SIGNOFF PASS
     - +0.666 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (main rules; extra rules 0 on the same layout)
     - 43,343
     - 47.02% placed
   * - r13
     - 9c2019a
     - release run, SIGNOFF PASS
     - +0.666 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r14
     - da6022a
     - whole sign-off run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r15
     - ef7706c
     - release run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r16 (tomato_clm_c3)
     - c4fc684
     - whole run, SIGNOFF FAIL (gatesim: the testbench's own check)
     - +0.758 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0 (main rules)
     - 47,100
     - 46.97% placed
   * - r17 (tomato_clm_c3)
     - a04b28d
     - whole run, SIGNOFF PASS
     - +0.758 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0 (main rules)
     - 47,100
     - 46.97% placed
   * - r18
     - c999ab4
     - whole run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r19 (tomato_clm_c3)
     - 130e473
     - whole run with the outline goal, SIGNOFF PASS
     - +0.811 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 47,100
     - 46.97% placed
   * - r20 (tomato_clm_c3)
     - e802a18
     - release run, SIGNOFF PASS
     - +0.811 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 47,100
     - 46.97% placed
   * - r21
     - e802a18
     - release run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed
   * - r22 (tomato_clm_spares)
     - 4b3af0b
     - spares ECO, whole run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 47.02% placed, 45.28% routed with the spares
   * - r23 (tomato_clm_c3_spares)
     - 03d2659
     - spares ECO, whole run, SIGNOFF PASS
     - +0.811 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 47,100
     - 46.97% placed, 45.39% routed with the spares
   * - r24 (tomato_clm_held_start)
     - f492647
     - held_start closing run, SIGNOFF FAIL (electrical: one net's fanout)
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,589
     - 45.28% routed
   * - r25 (tomato_clm_c3_held_start)
     - f492647
     - held_start closing run, SIGNOFF PASS
     - +0.811 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 47,135
     - 45.39% routed
   * - r26 (tomato_clm_held_start)
     - 4fe8c4c
     - held_start closing run, SIGNOFF PASS
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,589
     - 45.28% routed
   * - r27 (tomato_clm_held_start)
     - 3c9b08c
     - release 1.3 run, SIGNOFF PASS with the release bars
     - +0.752 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (main rules)
     - 43,589
     - 45.28% routed
   * - r28 (tomato_clm_c3_held_start)
     - 3c9b08c
     - release 1.3 run, SIGNOFF PASS with the release bars
     - +0.811 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main rules)
     - 47,135
     - 45.39% routed
   * - r29 (tomato_clm)
     - 9c2019a
     - release 1.0 rebuilt from its commit, SIGNOFF PASS with the release bars
     - +0.666 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (main rules)
     - 43,343
     - 45.11% routed

Records of the runs that decided something:

- r01_accumulators.rst: the 56-bit single-cycle accumulators miss by 0.87 ns.
- r03_fit_order.rst: the cell count at orders 3 and 2, and the choice of order 2.
- r04_trial_placement.rst: the trial placement at order 2 within 5% of the period.
- r05_first_route.rst: clock trees, routing and the sign-off timing and layout groups.
- r06_decks.rst: the deck checks, which found the GDS incomplete.
- r07_gds_decks.rst: the complete GDS, read registers at the SRAM pins, and the deck checks.
- r08_reset_origin.rst: resets on clock edges, the converter count and the phase origin, to GDS and the timing groups.
- r09_first_whole_signoff.rst: the first whole sign-off run and its four failures.
- r10_whole_signoff.rst: the whole sign-off run that passed, with the figures the outline needs.
- r11_commit_after_reset.rst: no commit after a fabric reset, reset catch stages, shift hold, and a whole run that failed only its record.
- r12_closing_signoff.rst: the closing whole run that passed, its worst paths, the extra DRC rules and equivalence.
- r13_release.rst: release 1.0, the whole run with the release bars.
- r14_release_1_1_closing.rst: the clk_ramp distribution and its attempts, the ECO stage,
  the SRAM access power and the trace of the timing exceptions, in the whole run that
  recorded runs/signoff.csv.
- r15_release_1_1.rst: release 1.1, the whole run with the release bars.
- r16_c3_first_pass.rst: tomato_clm_c3 (FIT_ORDER 3) through the whole flow and a whole
  sign-off run, the rtl check's pairing of a 1-bit array, and what failed.
- r17_c3_whole_signoff.rst: tomato_clm_c3's whole run after the testbench fixes, SIGNOFF PASS.
- r18_unchanged_signoff.rst: tomato_clm's whole run after the derivative's changes, SIGNOFF PASS against r14's record.
- r19_c3_closing.rst: tomato_clm_c3's closing run for release 1.2, with its outline goal: the
  ramp clock's causes, the attempts and the balance on global-route wires, the worst paths,
  and the checks on the final layout.
- r20_c3_release_1_2.rst: release 1.2 of tomato_clm_c3, the whole run with the release bars.
- r21_release_1_2.rst: release 1.2 of tomato_clm, the whole run with the release bars on its
  unchanged layout.
- r22_spares.rst: the spares ECO of tomato_clm, its spare groups and coverage, and the whole
  run against release 1.2's figures.
- r23_c3_spares.rst: the spares ECO of tomato_clm_c3 and its whole run with the release 1.2
  bars.
- r24_held_start_electrical.rst: tomato_clm's first held_start closing run, which failed on the
  fanout of a net that the fix extends, and the buffer from the same spare group that mends it.
- r25_c3_held_start_closing.rst: the held_start closing run of tomato_clm_c3.
- r26_held_start_closing.rst: the held_start closing run of tomato_clm.
- r27_release_1_3.rst: release 1.3 of tomato_clm, the held_start layout's whole run with the
  release bars.
- r28_c3_release_1_3.rst: release 1.3 of tomato_clm_c3, the same.
- r29_release_1_0_rebuilt.rst: release 1.0 rebuilt and signed off from its own commit.
- r30_ramp_reset_closing.rst: the ramp_reset ECO of tomato_clm, which mends the configuration
  answers across a ramp reset, and its closing run.
- r31_c3_ramp_reset_closing.rst: the same for tomato_clm_c3, with its clock power goal moved by
  the fix's cost.
- r32_release_1_4.rst: release 1.4 of tomato_clm, the ramp_reset layout's whole run with the
  release bars.
- r33_c3_release_1_4.rst: release 1.4 of tomato_clm_c3, the same.
- r34_item_record_closing.rst: the item_record ECO of tomato_clm, which mends the item record
  after an item left undone, and its closing run.
- r35_c3_item_record_closing.rst: the same for tomato_clm_c3.
- r36_release_1_5.rst: release 1.5 of tomato_clm, the item_record layout's whole run with the
  release bars.
- r37_c3_release_1_5.rst: release 1.5 of tomato_clm_c3, the same.
