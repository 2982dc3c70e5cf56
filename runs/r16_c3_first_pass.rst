r16: tomato_clm_c3, first full pass
===================================

tomato_clm_c3 is the block built at ``FIT_ORDER`` 3 (plan, section Derivative
tomato_clm_c3). This run took it once through the whole flow with the scripts
and settings of release 1.1, then through a whole sign-off run.
``make DESIGN=tomato_clm_c3 gds`` built the layout in build/tomato_clm_c3/ at
commit 16eba24 (its flow files are those of the commits that follow up to the
record), and ``make DESIGN=tomato_clm_c3 signoff SIGNOFF_FLAGS="--record -j 10"``
ran the sign-off at commit c4fc684 on that layout, after the synthesized netlist
had been shown unchanged by the later commits (byte for byte). The RTL was not
changed for timing: placed timing at the slow corner, with scan flops, clock
gates, 5% OCV and uncertainty, met the clock by +0.29 ns on the first placement.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Utilization
   * - Synthesis
     - +0.04 (synthesis estimate)
     - 
     - 47,106 cells, 1,168,122 um2
   * - Detailed placement
     - +0.29 (ideal clocks)
     - not timed
     - 46.97%
   * - Clock tree
     - +0.338
     - +0.150
     - 49.39%
   * - Global route, before repair
     - -0.319
     - +0.056
     - 49.44%
   * - Global route, repaired
     - +0.193
     - +0.150
     - 49.97%
   * - Detailed route
     - +0.749
     - +0.031
     - 49.97%
   * - ECO (flow's extraction)
     - +0.749
     - +0.097
     - 49.97%
   * - Final
     - +0.749
     - +0.088
     - 49.97%

The ECO added 7 cells (six ``sg13g2_buf_1`` and one delay cell), resized 12 and
rerouted 38 nets, with no router or antenna violation. The clock tree stage
stopped once: the moment sums' gate (570 registers) needed nine branches, more
than one root may drive. The gate now drives two roots (commit 16eba24), which
changes nothing in tomato_clm, whose largest gate has 360 registers.

Over the moment network the global route of the placed layout used at most
16.6% of a layer (Metal3), and the routed database's 38.5% (Metal2), with no
overflow, against 85%. The accumulators sit between the trees' last stage and
the engine's operand registers without a region of their own (plan, section
Accumulators).

``make DESIGN=tomato_clm_c3 clocks`` on the final layout:

.. code-block:: text

   clock      corner  flops    first     mean     last   spread
   clk_ramp   slow    7070    1.396    1.493    1.647    0.251
   clk_ramp   fast    7070    0.611    0.672    0.721    0.110
   clk_fabric slow     375    0.962    0.983    1.001    0.039
   clk_fabric fast     375    0.407    0.418    0.428    0.022

Release 1.1's targets (mean at most 1.5 ns, spread at most 0.254 ns at the slow
corner) are met by 7 and 3 ps. Every SRAM clock arrives ahead of the mean of its
own registers at both corners, by 0.027 to 0.098 ns at the slow corner and by
0.000 (the limit history) to 0.045 ns at the fast corner.

Sign-off
--------

A first run of the sign-off command with ``--only logic,timing,layout,decks``
on this layout, before the order-3 testbench existed, failed ``rtl``: 48 of
6,885 registers' next states differed from the RTL (``u_moment.carry_q[0..9]``
and ``shadow_carry_q[0..9]`` differing, ``sum_selected[28..55]`` unmatched),
while the placed netlist was proved equal to the RTL at every output. The
sign-off command reads a 1-bit unpacked array with element 0 in its top bit,
and synthesis names the bits by element, so it paired ``carry_q[q]`` with the
RTL's bit ``9 - q``. An own proof with the bits paired by element showed all
1,196 registers of the accumulators, shadow and select equal at both orders.
``carry_q`` is now declared packed, as ``shadow_carry_q`` already was for the
same reason (commit a0f7352). Both synthesized netlists stayed byte for byte the
same, and ``--only rtl`` then passed (7 of 7, with 128 lane-multiplier points
resting on random cycles, as at order 2). The same run failed ``power`` and
``ir`` because the workload still ran against the order-2 model.

The whole run, ``make DESIGN=tomato_clm_c3 signoff SIGNOFF_FLAGS="--record -j
10"``, with the order-3 testbench, took 29 minutes of the command's time:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 208 s
   FAIL  gatesim      22 of 24 items passed, 768 s
         fail synth/test=cubic: fails from seed2: ... bench: profile write
         answered at X + 56, after the update
         fail final/test=cubic: fails from seed2: (the same)
   PASS  slack        39 of 39 items passed, 806 s
   PASS  power        4 of 4 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  rtl          7 of 7 items passed, 1462 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  lvs          12 of 12 items passed, 1734 s
   figures: synth_cells=47100 die_area_um2=3.1528e+06 cell_area_um2=9.6023e+05
            power_mw=39.373 setup_slack_ns=0.75831 hold_slack_ns=0.081561
            excepted_endpoints=14254
   SIGNOFF FAIL tomato_clm_c3 (not signed off): 29 passed; failed: gatesim;
   not applicable: frozen, levels, faults, record

The project's own scripts in the same run passed: the scan shift through the
eight chains, the four-state reset run, the clock report, the routed congestion
report and the floorplan check. ``--record`` wrote tomato_clm_c3's 15 figures to
runs/signoff.csv beside tomato_clm's.

The one failure is the testbench's, not the block's. The ``cubic`` run checks
that its own profile write, sent four cycles before the last segment's update
starts, is answered before the update ends. On the netlists from the second
random start (which also reseeds the testbench's random streams) the answer came
at ``X + 56``, so the run stopped at its own precondition. The same run passes
on the RTL and from the other starts. It stands in signoff/pending until the
testbench waits for the write as the interface allows.

Worst paths
-----------

From ``make DESIGN=tomato_clm_c3 worst-paths``. The ten worst setup paths
(func, slow corner) are reads of the correction banks, as in tomato_clm:

.. code-block:: text

   slack  start                                               end
   0.758  u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[11]   u_update.u_corr_bank0.read_data[11]/D
   0.772  u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[17]   u_update.u_corr_bank0.read_data[17]/D
   0.784  u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[20]   u_update.u_corr_bank0.read_data[20]/D
   0.786  u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[27]   u_update.u_corr_bank1.read_data[27]/D

The five worst hold paths (fast corner) are one scan hop in the ramp generator
and timestamp inputs into the lane input registers:

.. code-block:: text

   slack  start                           end
   0.082  u_ramp.poly_d2_q[50]/Q          u_ramp.coef_a0_q[21]/SCD
   0.092  ts_time[16]                     u_edge.stamp_time_q[16]/D
   0.093  ts_time[33]                     u_edge.stamp_time_q[33]/D
   0.094  u_limit.u_history.data_q[20]/Q  u_limit.u_history.g_256x64.u_macro/A_DIN[20]
   0.096  ts_time[7]                      u_edge.stamp_time_q[7]/D

Against tomato_clm
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tomato_clm, r14
     - tomato_clm_c3, r16
   * - Cells after synthesis
     - 43,343
     - 47,100
   * - Cells without fill after layout
     - 52,717
     - 57,485
   * - Cell area
     - 882,811 um2
     - 960,226 um2
   * - Die
     - 2045.28 x 1459.08 um, 2,984,227 um2
     - 2100.96 x 1500.66 um, 3,152,827 um2
   * - Setup, slow corner
     - +0.752 ns
     - +0.758 ns
   * - Hold, fast corner
     - +0.087 ns
     - +0.082 ns
   * - ``clk_ramp`` mean and spread, slow
     - 1.440, 0.194 ns
     - 1.493, 0.251 ns
   * - ``clk_ramp`` cells
     - 1,183
     - 1,287
   * - Power on the workload (typical corner)
     - 36.63 mW
     - 39.37 mW
   * - of which clock network
     - 8.12 mW
     - 8.65 mW
   * - of which SRAM macros (access share an estimate)
     - 0.602 mW
     - 0.658 mW
   * - Static IR drop, worst rail
     - 0.123%
     - 0.133% (1.60 mV)
   * - Routed congestion over the moment network
     - 38.0% (Metal2)
     - 38.5% (Metal2)
   * - Excepted endpoints
     - 13,056
     - 14,254

``make DESIGN=tomato_clm_c3 equiv`` and ``equiv-final`` proved the placed and
the routed netlist equal to the RTL (EQUIVALENT, 1,585 compare points each,
none open). ``make DESIGN=tomato_clm_c3 exceptions`` reproduces the sign-off's
14,254 excepted endpoints. The rise of 1,198 over tomato_clm's 13,056 is
2 x (1 + 598) on the reset bound and its false path: one more end in func and
598 more in shift, where the order-3 build has 574 more registers. We did not
trace the split by pin. The other exceptions cover the same numbers of
endpoints as in tomato_clm.

Not run on this layout: the kit's extra DRC rules, and density (no fill, as
for tomato_clm).

tomato_clm unchanged
--------------------

With every change of this pass in (the define, make's design variable, the
clock distribution's second gate root, ``carry_q`` declared packed), ``make
gds`` for tomato_clm gave a synthesized netlist, a routed netlist
(build/pnr/final.v) and a final DEF that equal, byte for byte, those of a clean
build of release 1.1 (commit ef7706c) on this machine, and
``scripts/gds_compare.py`` found the two GDS files identical as layouts (their
bytes differ only in the header's time stamps). Equal netlists need no
equivalence proof between them.
