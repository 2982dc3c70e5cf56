r14: release 1.1 closing run
============================

Release 1.1 changes the layout only: the RTL, the testbench and the
constraints' timing are release 1.0's. It replaces the tree builder's
``clk_ramp`` tree with a distribution designed from the floorplan (plan,
section Clock distribution), adds a timing ECO stage on the routed database,
enters the SRAMs' access power in the power and IR figures, and traces the
timing exceptions. ``make signoff SIGNOFF_FLAGS="--record -j 10"`` in a clean
checkout of commit da6022a, with an empty build folder, rebuilt everything from
the RTL to the GDS and the hand-off views and ran the sign-off command, which
wrote runs/signoff.csv.

The command gave SIGNOFF PASS (29 checks passed; lock, frozen, levels, faults
and record not applicable, as in r12: a clean checkout outside the project's
folder has no locked copy to compare, and ``--record`` writes the record
rather than comparing it), in 25 minutes of the command's own time:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  power        4 of 4 items passed, 709 s
   PASS  clocks       16 of 16 items passed, 752 s
   PASS  routing      6 of 6 items passed, 981 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  rtl          7 of 7 items passed, 1381 s
   PASS  lvs          12 of 12 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=8.8281e+05 wire_length_um=2.7966e+06 power_mw=36.627
            period_ns=7.272 setup_slack_ns=0.75192 hold_slack_ns=0.08723
            exceptions=9 excepted_endpoints=13056
   SIGNOFF PASS tomato_clm: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own scripts in the same run passed: the scan shift through the
eight chains, the four-state reset run, the clock report, the routed congestion
report and the floorplan check. ``make signoff`` itself then failed at its last
step, ``make worst-paths``: the five worst hold paths now start at input ports,
which have no launching clock path, and the script stopped with a KeyError.
The script was mended (commit 14d778e) and run again on this run's sign-off
output; its lists are below. The sign-off verdict and runs/signoff.csv are the
run's own. The layout is the same as that of the working build on which the
distribution was developed: the final DEF is identical byte for byte.

Before and after
----------------

Release 1.0's figures are r12's (and r13's, on the same layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12, release 1.0
     - r14
   * - ``clk_ramp`` mean insertion, slow / fast (ns)
     - 1.791 / 0.749
     - 1.440 / 0.639
   * - Registers' spread, slow / fast (ns)
     - 0.254 / 0.121
     - 0.194 / 0.094
   * - Spread with the SRAM clock pins, slow / fast (ns)
     - 0.254 / 0.121
     - 0.216 / 0.106
   * - SRAM clock against the mean of its own address and read-data registers, slow (ns)
     - -0.052 to -0.007
     - -0.093 to -0.021
   * - Same, fast (ns)
     - -0.020 to +0.001
     - -0.045 to -0.008
   * - Clock buffers on ``clk_ramp``
     - 2,636
     - 1,183
   * - Clock power on the workload (mW)
     - 9.32
     - 8.12
   * - Total power, with the SRAM access share (mW)
     - 37.74 (power run with the SRAM figures on r12's layout)
     - 36.63
   * - Total power, without it (mW)
     - 37.16
     - 36.04
   * - Static IR drop, worst rail
     - 0.133% (1.60 mV)
     - 0.123% (1.48 mV)
   * - Setup slack, func, slow corner (ns)
     - +0.666
     - +0.752
   * - Hold slack, fast corner (ns)
     - +0.053
     - +0.087
   * - Cells without fill (flow's final report) / after synthesis
     - 55,992 / 43,343
     - 52,717 / 43,343
   * - Cell area (um2)
     - 895,165
     - 882,811
   * - Die area (um2)
     - 2,984,227
     - 2,984,227
   * - Wire length (um)
     - 2,826,550
     - 2,796,603
   * - Global-route use over the moment network, worst layer
     - 38.5% (Metal2)
     - 38.0% (Metal2)

Clock figures are from ``make clocks`` (the midpoint of early and late
arrivals, the flow's extraction), power, IR, slack and areas from the sign-off
command. The sign-off's own ``clock_latency_ns`` is 1.456 ns and its
``clock_power_mw`` 8.12. r12's registers-only spread and SRAM offsets were
measured again with the new ``make clocks`` on r12's layout. The SRAM access
power (0.602 mW) is an estimate from the datasheets (plan, section Power).
``clk_fabric`` keeps the tree builder's tree; built after its gates' trees, it
now arrives at 1.136 ns at the slow corner (r12: 1.040) with a spread of
0.054 ns (0.030).

The release 1.1 targets, measured by ``make clocks`` and this record: mean
insertion at most 1.5 ns, met (1.440 ns, the midpoint of early and late
arrival, which is how ``make clocks`` measured r12's 1.791 ns; at the 5% late
derate the mean is 1.512 ns); spread no wider than r12's 0.254 ns,
met for the registers (0.194) and with the SRAM pins counted (0.216); every
SRAM clock no later than its registers' mean at both corners, met (the
smallest lead is 0.008 ns at the fast corner, capture buffer 1); clock power
below 9.3 mW, met (8.12); setup and hold no worse than r12's, met.

Clock distribution attempts
---------------------------

The flow from the clock tree to the extracted final database takes about three
minutes, so each attempt was judged on the placement estimates of the clock
stage (insertion, ends, slack, buffer count) and then routed and extracted.
Global-route estimates were compared once with extraction: over the 6,502
``clk_ramp`` sinks the extracted arrival differed from the global-route one by
-0.069 to +0.060 ns (mean -0.009 ns), so global route judges a tree well.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result (slow corner)
     - Kept
   * - 1. Root, repeater and hub, four column drivers, eleven taps; the tree
       builder under the taps and behind the gates in one call
     - placement: mean 2.008 ns, spread 1.760 ns; gated branches not balanced
       against the rest, ``clk_fabric`` spread 0.858 ns
     - no
   * - 2. Same, trees behind the gates built first
     - placement: mean 1.873, spread 1.118; each gate's tree had 4 or 5 levels
       with about 3 registers a leaf
     - no
   * - 3. Own gated trees (gate root, branches, leaves), gate taps, root
       straight to the column drivers, pads balanced
     - routed: mean 1.556, spread 0.445 with the SRAMs; the root's net held
       0.60 pF and took 0.22 to 0.24 ns to the far column drivers; the pads had
       been set with the clocks not yet propagated
     - no
   * - 4. Trunk buffers, ends timed with propagated clocks, gates on the column
       drivers and the six largest on trunk buffers
     - routed: mean 1.452, registers 0.185; setup +0.770, hold +0.089;
       clock power 11.0 mW (leaf ``sg13g2_buf_8`` 6.7 mW of it)
     - structure kept
   * - 5. Ends balanced again on global-route wires
     - routed: mean 1.553, registers 0.225; each round's overshoot became the
       next round's target
     - no
   * - 6. Small leaves and branches below the taps, ``sg13g2_buf_1`` pads,
       SRAM buffer size trimmed to a lead of 0.06 ns
     - routed: mean 1.450, registers 0.197, clock power 8.1 mW; correction
       bank 1 clocked 0.010 ns after its registers at the fast corner
     - yes, lead raised
   * - 7. Taps of at most 160 registers; trunk fanout 4
     - routed: mean 1.500, registers 0.223; placement: latest end 0.02 ns
       later
     - no
   * - 8. As 6, SRAM lead 0.08 ns and never under 0.05 ns
     - this run
     - yes

The last attempt's balance, from reports/7_cts_trunk.rpt:

.. code-block:: text

   cts round 1: ends 1.164 to 1.484 ns (u_cfg.u_regs.g_profile\[1\].u_profile_gate.u_cell), SRAM leads 0.275 to 0.435 ns, 83 pad buffers
   cts round 2: ends 1.338 to 1.497 ns (clock_tap_1_1_0), SRAM leads 0.240 to 0.418 ns, 68 pad buffers
   cts round 3: ends 1.432 to 1.543 ns (clock_tap_1_0_0), SRAM leads 0.127 to 0.258 ns, 2 pad buffers
   cts round 4: ends 1.432 to 1.543 ns (clock_tap_1_0_0), SRAM leads 0.102 to 0.167 ns
   clock_sram_u_moment_buf: sg13g2_buf_16, lead 0.099 ns
   clock_sram_u_corr_bank1: sg13g2_buf_8, lead 0.102 ns
   clock_sram_u_corr_bank0: sg13g2_buf_16, lead 0.067 ns
   clock_sram_u_history: sg13g2_buf_16, lead 0.067 ns
   clock_sram_u_capture1: sg13g2_buf_16, lead 0.065 ns
   clock_sram_u_capture0: sg13g2_buf_16, lead 0.060 ns

These are arrivals at the late derate on placement wires; 153 pads went in.
Rounds 2 and 3 round to the nearest pad, so an end can land up to half a pad
past the first round's target (``clock_tap_1_0_0`` went from 1.389 to
1.543 ns with one pad). A pad in a chain takes 0.09 ns at the slow corner and
the first pad ahead of a tap up to 0.19 ns, against the 0.12 ns that the
balance assumes.

Clock arrivals from ``make clocks``:

.. code-block:: text

   clock      corner  flops    first     mean     last   spread
   clk_ramp   slow    6496    1.371    1.440    1.564    0.194
   clk_ramp   fast    6496    0.593    0.639    0.688    0.094
   clk_fabric slow     375    1.107    1.136    1.161    0.054
   clk_fabric fast     375    0.467    0.484    0.506    0.039

   sram                                     corner    clock registers   offset
   u_limit.u_capture0.g_256x32.u_macro      slow     1.367    1.407   -0.040
   u_limit.u_capture1.g_256x32.u_macro      slow     1.435    1.456   -0.021
   u_limit.u_history.g_256x64.u_macro       slow     1.372    1.418   -0.047
   u_update.u_corr_bank0.g_256x48.u_macro   slow     1.355    1.404   -0.049
   u_update.u_corr_bank1.g_256x48.u_macro   slow     1.363    1.442   -0.080
   u_update.u_moment_buf.g_256x64.u_macro   slow     1.348    1.441   -0.093
   u_limit.u_capture0.g_256x32.u_macro      fast     0.605    0.615   -0.010
   u_limit.u_capture1.g_256x32.u_macro      fast     0.640    0.648   -0.008
   u_limit.u_history.g_256x64.u_macro       fast     0.607    0.623   -0.016
   u_update.u_corr_bank0.g_256x48.u_macro   fast     0.586    0.613   -0.026
   u_update.u_corr_bank1.g_256x48.u_macro   fast     0.614    0.639   -0.025
   u_update.u_moment_buf.g_256x64.u_macro   fast     0.582    0.627   -0.045

The SRAM leads shrank by up to 0.044 ns from the placement estimate to
extraction (capture buffer 1: 0.065 ns estimated, 0.021 ns extracted), so four
of the six fall below the 0.05 ns that the flow sets on estimates, the smallest
lead at the fast corner is 0.008 ns, and three SRAM clocks arrive up to
0.023 ns before the earliest register. The balance works on placement
estimates; the ECO stage does not trim the clock, and ``make clocks`` fails
only a lead below zero.

The lead is a midpoint figure, and it does not reach the timed checks. Each
SRAM clock buffer hangs on the column driver of the SRAM's region, while its
address and read-data registers hang below other trunk buffers and column
drivers, so only the root is shared and the 5% derates act on about 1.3 ns of
unshared clock path. At the worst setup check (correction bank 1's read into
``read_data[8]``) the macro's clock is timed at 1.454 ns late and the
register's at 1.372 ns early, with 0.018 ns of common-path credit. At the
history buffer's input hold check the macro's clock is 0.043 ns behind its data
register's. Both checks pass (+0.752 and +0.092 ns), the hold one through the
hold cells of the repairs.

ECO stage
---------

``make eco`` on this layout, from reports/10_eco_changes.rpt. The changes are
hold repairs at the SRAM inputs and the lane input registers; setup needed
none:

.. code-block:: text

   cells added: 12
     sg13g2_buf_1 12: hold14094 ... hold14105
   cells resized: 13 (nine buffers to sg13g2_dlygate4sd1_1, two to sg13g2_buf_1,
     two delay cells one size up)
   cells moved without a change of master: 0
   cells removed: 0
   nets rerouted: 49
   router violations: 0
   antenna violations: 0

   worst slack                 before     after   (ns, extracted)
   func slow setup             +0.755    +0.754
   func slow hold              +0.248    +0.281
   func fast setup             +2.630    +2.630
   func fast hold              +0.053    +0.100
   func SRAM inputs hold       +0.053    +0.101
   shift fast hold             +0.053    +0.100

The sign-off's own hold figure is +0.087 ns; it times the timestamp inputs
against the registers' mean arrival, which the flow's extraction places
differently, and its SRAM-input hold is +0.092 ns.

Worst paths
-----------

From ``make worst-paths`` on this run's sign-off output (launching and
capturing clock arrival, launching cell and its delay, the rest of the data
path with its cell count, setup or hold time; ns):

.. code-block:: text

   Setup, func, slow_1p08V_125C
   0.752 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[8] -> u_update.u_corr_bank1.read_data[8]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.561 / 0.343 ( 3 ) / 1.372 / 0.332 
   0.800 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[34] -> u_update.u_corr_bank1.read_data[34]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.563 / 0.369 ( 3 ) / 1.392 / 0.330 
   0.833 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[4] -> u_update.u_corr_bank1.read_data[4]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.566 / 0.259 ( 3 ) / 1.379 / 0.337 
   0.839 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[2] -> u_update.u_corr_bank1.read_data[2]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.563 / 0.257 ( 3 ) / 1.378 / 0.335 
   0.844 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[35] -> u_update.u_corr_bank1.read_data[35]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.572 / 0.323 ( 3 ) / 1.392 / 0.323 
   0.845 u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[16] -> u_update.u_corr_bank0.read_data[16]$_DFFE_PP_/D 
   1.416 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.564 / 0.262 ( 3 ) / 1.302 / 0.338 
   0.849 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[7] -> u_update.u_corr_bank1.read_data[7]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.563 / 0.242 ( 3 ) / 1.372 / 0.334 
   0.854 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[5] -> u_update.u_corr_bank1.read_data[5]$_DFFE_PP_/D 
   1.454 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.567 / 0.242 ( 3 ) / 1.379 / 0.333 
   0.860 u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[31] -> u_update.u_corr_bank0.read_data[31]$_DFFE_PP_/D 
   1.416 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.564 / 0.257 ( 3 ) / 1.365 / 0.339 
   0.861 u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[46] -> u_update.u_corr_bank0.read_data[46]$_DFFE_PP_/D 
   1.416 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.565 / 0.252 ( 3 ) / 1.359 / 0.335 

   Hold, func, fast_1p32V_m40C
   0.087 ts_time[5] -> u_edge.stamp_time_q[5]$_DFF_PP0_/D 
   0.640 / port 0.000 / 0.106 ( 2 ) / 0.717 / -0.108 
   0.090 ts_time[9] -> u_edge.stamp_time_q[9]$_DFF_PP0_/D 
   0.640 / port 0.000 / 0.109 ( 2 ) / 0.717 / -0.108 
   0.092 ts_time[3] -> u_edge.stamp_time_q[3]$_DFF_PP0_/D 
   0.640 / port 0.000 / 0.107 ( 2 ) / 0.714 / -0.109 
   0.092 u_limit.u_history.data_q[15]$_DFFE_PP_/Q -> u_limit.u_history.g_256x64.u_macro/A_DIN[15] 
   0.627 / sg13g2_sdfrbpq_1 0.136 / 0.437 ( 5 ) / 0.677 / 0.388 
   0.094 u_limit.u_history.data_q[13]$_DFFE_PP_/Q -> u_limit.u_history.g_256x64.u_macro/A_DIN[13] 
   0.625 / sg13g2_sdfrbpq_1 0.138 / 0.435 ( 5 ) / 0.677 / 0.384 

The ten worst setup paths are all reads of the correction banks. With the
on-chip variation the macro's clock is timed late (1.454 ns) and its read
register's early (1.37 to 1.39 ns), so the 0.08 ns lead that ``make clocks``
shows at the midpoint does not reach the check. The lanes' phase-error paths,
r12's worst, now have more than +0.86 ns. The worst hold paths are the
timestamp inputs into the lane input registers, whose clocks arrive about
0.08 ns after the mean arrival that the port budgets count from, and the
history buffer's data inputs.

Sequencer ports (DR-10), from the flow's extraction of the final layout with
the func constraints: setup +1.889 ns from ``seq_chirp_start``, +2.051 ns from
``seq_profile`` and +2.397 ns to ``seq_update_busy``; hold at least +0.163 ns
at the fast corner. The same query on r12's layout gives +1.739, +1.696 and
+2.424 ns.

Timing exceptions
-----------------

The sign-off's ``excepted_endpoints`` rose from 11,928 (r10, commit 5b535d2)
to 13,056 with the reset rework of r11 (commits a396fd6 and 3e28231) and is
13,056 here. ``make exceptions`` counts, for each exception and mode, the
endpoints of the paths that its ``-from``, ``-through`` and ``-to`` points
select, on the routed database, and adds both modes. The command's help does
not say how it counts; this rule reproduces its totals at r10 (flow rebuilt at
5b535d2, 4 threads), r12 and r14, and its ``timed_endpoints`` (39,367 and
39,407). Case analysis counts as an exception and covers no endpoint. A
hold-only false path covers the endpoints of the bound beside it, so each
bound's endpoints count twice. Pins where case analysis cuts a path (scan
bypass mux inputs in func) and the reset inputs' antenna diodes count as
endpoints.

.. list-table::
   :header-rows: 1

   * - Line
     - Exception
     - Reason, short
     - r10
     - r12, r14
   * - 15
     - ``set_case_analysis`` on ``scan_mode``
     - held by the tester
     - 0
     - 0
   * - 17
     - ``set_case_analysis`` on ``scan_en``
     - held with scan mode
     - 0
     - 0
   * - 71
     - ``set_case_analysis 0`` on ``scan_in[*]``, func
     - scan inputs reach only scan data pins
     - 0
     - 0
   * - 81
     - ``set_max_delay`` from the reset ports
     - assertion within one ramp period
     - 5,548
     - 6,110
   * - 83
     - ``set_false_path -hold`` from the reset ports
     - removal not timed
     - 5,548
     - 6,110
   * - 92
     - ``set_max_delay`` ``clk_fabric`` to ``clk_ramp``
     - request, payload, held reset
     - 222
     - 224
   * - 94
     - ``set_false_path -hold``, same clocks
     - hold across the crossing not timed
     - 222
     - 224
   * - 97
     - ``set_max_delay`` ``clk_ramp`` to ``clk_fabric``
     - acknowledge and read data
     - 194
     - 194
   * - 99
     - ``set_false_path -hold``, same clocks
     - hold across the crossing not timed
     - 194
     - 194
   * -
     - Total
     -
     - 11,928
     - 13,056

Line numbers are those of the constraints now; the commands are the same at
r10. The rise, 2 x (5 + 557 + 2) = 1,128, comes from the netlist:

- Reset ports in shift, 5,532 to 6,089. ``clm_cfg_regs`` now takes the bridge
  ramp half's reset (``bridge_rst_n``) and drops register writes, profile
  writes and the items sent to the units while it is low. In shift the reset
  pins drive it through the scan bypass, so they reach 550 more data pins: 40
  clock-gate enables (20 in ``clm_cfg_regs``, 20 in ``clm_update``), 324 flop
  inputs in ``clm_update`` (gain table, entry values, addresses), 152 in
  ``clm_limit`` (the history and capture SRAMs' address and data registers)
  and 34 in ``clm_cfg_regs`` (counts and alarm flags). The flops with a reset
  pin went from 5,491 to 5,498 (16 catch and held flops in place of 9).
- Reset ports in func, 16 to 21. The ports clear 12 catch and held flops
  instead of 9, and the scan bypass mux inputs went from 5 to 7.
- Fabric to ramp in func, 112 to 114. Each held flop now clears two catch
  stages of its own on ``clk_ramp`` (``g_held_catch``).

Every exception keeps its written reason. The reasons of the reset bound and of
the two crossing bounds were made to say what they cover (in shift the reset
bound covers those data and enable pins, which ``scan_en`` holds off; the
fabric-to-ramp bound also covers the held reset; no reset crosses back), in
comments only.

Not run or not checked
----------------------

- The kit's extra DRC rules are left out of the whole run, as before. They ran
  on a copy of this layout (the same final DEF) with ``signoff run
  signoff/tomato_clm.extra_rules.toml --only drc -D build=COPY -j 4``: drc
  PASS, 3 of 3 items, in 12,920 s, no marker in any deck part (main rules
  front, back and wells 648 to 736 s; extra parts 1, 2, 3 and 5 921 to
  1,639 s; part 0 8,550 s; part 4, latch-up, 12,431 s). The command notes that
  the SRAMs are black boxes, the kit's own, and that density was not checked.
- Density was not checked; the block carries no fill.
- The attempts above were not each run through the sign-off command; their
  figures are the flow's own. Attempts 4 and 6 had partial sign-off runs
  (slack, clocks, power and IR, and for 4 also electrical, exceptions and
  parasitics), which passed and gave the clock power above.
- The clock balance rests on placement estimates; the SRAM leads move by up to
  0.044 ns to extraction.
