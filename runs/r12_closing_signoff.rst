r12: closing sign-off run
=========================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` in a clean checkout of commit
e6b2406, with an empty build folder: synthesis, layout, GDS and the hand-off
views, the project's own scripts, the whole sign-off command with the locked
outline goal, and the worst-path listing. The command took 22 minutes on 10
cores. runs/signoff.csv holds the figures it recorded. The layout is the one of
run r11: its DEF is the same line for line, and KLayout's layout comparison
(scripts/gds_compare.py) finds the two GDS files identical, so the extra-rule
DRC run below, made on r11's copy, judges this layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  slack        39 of 39 items passed, 310 s
   PASS  gatesim      24 of 24 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 1033 s
         note: survivor 8 (all): rtl/clm_sram.sv:61: u_limit.u_capture1.read_pending_q stuck at 1
         note: survivor 11 (all): rtl/clm_update_round.sv:27: bit 31 of '(HIGH_BITS - 1)'(1) << scale' stuck at 0
         note: survivor 96 (control): rtl/clm_ramp.sv:44: u_ramp.start_mid_q is never reset
         note: survivor 106 (control): rtl/clm_limit.sv:82: u_limit.last_q2 is never reset
   PASS  rtl          7 of 7 items passed, 1165 s
         note: not a full proof: 128 of 21971 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  lvs          12 of 12 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 1308 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tomato_clm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other passing checks are lock, design, size, structure, equiv, crossings,
antenna, placement, parasitics, electrical, corners, grid, constrained,
exceptions, clocks, sdc, routing, macros and power. The goals check holds the
die area of 2,984,227 um2 to the locked goal of 3,000,000 um2.

The project's own scripts in the same ``make signoff`` passed: scan shift
through the eight chains (928 flops on each ramp chain, 375 on the fabric
chain), the four-state reset run, the clock report, the routed congestion
report and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Cells after synthesis
     - 43,479
     - 43,343
   * - Utilization at placement (cells, macros)
     - 47.02% (807,912 um2, 427,038 um2)
     - 47.02% (807,967 um2, 427,038 um2)
   * - Die area (goal at most 3,000,000 um2)
     - 2,984,227 um2
     - 2,984,227 um2
   * - Setup slack, func, slow corner (ns)
     - +0.702
     - +0.666
   * - Hold slack, fast corner (ns)
     - +0.044
     - +0.053
   * - Power on the workload, static IR drop
     - 37.4 mW, 0.11%
     - 37.2 mW, 0.13% (1.60 mV)
   * - Global-route use over the moment network, worst layer
     - 37.9% (Metal2)
     - 38.5% (Metal2)
   * - Mutants caught, all and control
     - 86.7%, 85.0%
     - 93.3%, 90.0%
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - Bench figures
     - 8 edges per cycle, 51 cycles
     - 8 edges per cycle, 51 cycles

Clock arrivals from ``make clocks`` on the final layout:

.. code-block:: text

   clock      corner  flops  srams    first     mean     last   spread sram offset
   clk_ramp   slow    6496      6    1.697    1.791    1.950    0.254     -0.094
   clk_ramp   fast    6496      6    0.680    0.749    0.800    0.121     -0.064
   clk_fabric slow     375      0    1.027    1.040    1.057    0.030      0.000
   clk_fabric fast     375      0    0.430    0.442    0.455    0.025      0.000

Worst paths
-----------

``make worst-paths`` lists, from the sign-off run's own timing, the ten worst
setup paths in func at the slow corner and the five worst hold paths at the
fast corner, and times each again on the run's layout and parasitics to split
its slack. Times are in ns: the launching and capturing clock arrivals, the
launching cell's delay (a flop's clock to output, or the SRAM's clock to
``A_DOUT``), the rest of the data path and its cell count, and the check's
setup or hold time.

.. code-block:: text

   Setup, func, slow_1p08V_125C
   slack  start -> end
          launch clock / launch cell delay / data (cells) / capture clock / setup or hold time
   +0.666 u_edge.g_history[1].phase_q[3]$_DFF_PP0_/Q -> u_edge.g_lane[1].u_lane.phase_error_q[15]$_DFF_PP0_/D
          1.959 / sg13g2_sdfrbpq_1 0.493 / 5.283 (28) / 1.643 / 0.344
   +0.676 u_edge.stamp_time_q[179]$_DFF_PP0_/Q -> u_edge.g_lane[7].u_lane.phase_error_q[15]$_DFF_PP0_/D
          1.905 / sg13g2_sdfrbpq_1 0.377 / 5.550 (39) / 1.703 / 0.321
   +0.691 u_edge.stamp_time_q[35]$_DFF_PP0_/Q -> u_edge.g_lane[1].u_lane.phase_error_q[11]$_DFF_PP0_/D
          1.927 / sg13g2_sdfrbpq_1 0.370 / 5.458 (33) / 1.729 / 0.409
   +0.696 u_edge.stamp_time_q[35]$_DFF_PP0_/Q -> u_edge.g_lane[1].u_lane.phase_error_q[10]$_DFF_PP0_/D
          1.927 / sg13g2_sdfrbpq_1 0.370 / 5.447 (33) / 1.729 / 0.414
   +0.697 u_edge.g_history[1].phase_q[3]$_DFF_PP0_/Q -> u_edge.g_lane[1].u_lane.phase_error_q[14]$_DFF_PP0_/D
          1.959 / sg13g2_sdfrbpq_1 0.493 / 5.231 (27) / 1.643 / 0.366
   +0.702 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[34] -> u_update.u_corr_bank1.read_data[34]$_DFFE_PP_/D
          1.837 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.569 / 0.359 (3) / 1.697 / 0.338
   +0.710 u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[8] -> u_update.u_corr_bank1.read_data[8]$_DFFE_PP_/D
          1.837 / RM_IHPSG13_1P_256x48_c2_bm_bist 5.571 / 0.329 (3) / 1.608 / 0.334
   +0.710 u_edge.g_history[1].phase_q[3]$_DFF_PP0_/Q -> u_edge.g_lane[1].u_lane.phase_error_q[6]$_DFF_PP0_/D
          1.959 / sg13g2_sdfrbpq_1 0.493 / 5.182 (26) / 1.639 / 0.398
   +0.723 u_edge.stamp_time_q[179]$_DFF_PP0_/Q -> u_edge.g_lane[7].u_lane.phase_error_q[14]$_DFF_PP0_/D
          1.905 / sg13g2_sdfrbpq_1 0.377 / 5.443 (37) / 1.713 / 0.389
   +0.760 u_edge.stamp_time_q[11]$_DFF_PP0_/Q -> u_edge.g_lane[0].u_lane.phase_error_q[15]$_DFF_PP0_/D
          1.927 / sg13g2_sdfrbpq_2 0.495 / 5.316 (29) / 1.728 / 0.356

   Hold, func, fast_1p32V_m40C
   slack  start -> end
          launch clock / launch cell delay / data (cells) / capture clock / setup or hold time
   +0.053 u_update.u_corr_bank0.address_q[3]$_DFFE_PP_/Q -> u_update.u_corr_bank0.g_256x48.u_macro/A_ADDR[3]
          0.700 / sg13g2_sdfrbpq_1 0.210 / 0.211 (4) / 0.716 / 0.315
   +0.066 u_update.u_corr_bank0.address_q[6]$_DFFE_PP_/Q -> u_update.u_corr_bank0.g_256x48.u_macro/A_ADDR[6]
          0.700 / sg13g2_sdfrbpq_1 0.203 / 0.223 (4) / 0.716 / 0.308
   +0.066 u_update.u_corr_bank1.address_q[3]$_DFFE_PP_/Q -> u_update.u_corr_bank1.g_256x48.u_macro/A_ADDR[3]
          0.700 / sg13g2_sdfrbpq_1 0.231 / 0.252 (4) / 0.763 / 0.318
   +0.076 u_limit.u_capture1.data_q[25]$_DFFE_PP_/Q -> u_limit.u_capture1.g_256x32.u_macro/A_DIN[25]
          0.687 / sg13g2_sdfrbpq_1 0.119 / 0.395 (4) / 0.776 / 0.322
   +0.080 u_limit.u_capture1.data_q[18]$_DFFE_PP_/Q -> u_limit.u_capture1.g_256x32.u_macro/A_DIN[18]
          0.701 / sg13g2_sdfrbpq_1 0.165 / 0.344 (3) / 0.776 / 0.327


Three classes of path limit the block:

- Lane phase error (setup, +0.67 to +0.76 ns). From a timestamp or history
  register through the lane's multiply and add into ``phase_error_q``, 26 to
  39 cells and 5.2 to 5.6 ns of logic, and the launching flop's clock
  arrives 0.2 to 0.3 ns later than the capturing flop's.
  Next to try: move the add of stage 1 into stage 2 (the lane pipeline
  carries select, product and add in its first stage, as r05 noted), or skew
  the ``phase_error_q`` clocks late by a buffer on their leaf nets.
- SRAM read data (setup, +0.70 ns). ``A_DOUT`` of the correction banks into
  their read registers: the macro's own clock to output is 5.57 ns of the
  7.27 ns period, and the macro's clock arrives 0.14 to 0.23 ns after the
  read register's. Next to try: clock the macros from an earlier branch of the tree,
  which the tree builder does not do unaided.
- Hold into SRAM inputs (+0.053 to +0.080 ns at the fast corner). Address and
  data registers into the correction banks and capture buffer 1: the macro's
  hold time (0.31 to 0.33 ns) against a path of 0.4 to 0.5 ns, with the macro
  clocked up to 0.09 ns after the register. Next to try: a larger hold margin
  for paths that end on macro pins only, so that the flow's estimate, which
  reads these about 0.1 ns better than extraction, leaves more at sign-off.

Extra DRC rules
---------------

``signoff run signoff/tomato_clm.extra_rules.toml --only drc -D build=COPY
--out build/signoff/drc_extra_d -j 8`` on a copy of r11's layout (the same
layout as this run's, see above). The deck parts started 8 minutes after the
run, once the GDS had been held to the database. The configuration is the
whole run's with the extra rules in and eight times the tools' patience. Each
deck part runs as its own KLayout job, the extra-rule parts flat on one core.

.. list-table::
   :header-rows: 1

   * - Deck part
     - Rules
     - Run time (the deck's own figure)
     - Markers
   * - front, back, wells
     - the main rules, in tiles
     - 710 to 817 s
     - 0
   * - extra 1, 2, 3, 5
     - extra rules, flat on one core
     - 923 to 1,985 s
     - 0
   * - extra 0
     - front-end extra rules (NW, PWB, NBL, Act, AFil, TGO, Gat and more)
     - 8,625 s
     - 0
   * - extra 4
     - latch-up rules LU.c and LU.c1 (tie extension beyond a contact)
     - 11,249 s
     - 0

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   ... KLayout DRC run for maximum ruleSet completed in 11248.57 seconds

   PASS  drc          3 of 3 items passed, 11700 s
         note: density was not checked

The whole command took 3 hours 15 minutes, and the check passed with the extra
rules in: no marker on the closing layout. No flow change was needed.

An earlier run on r07's layout had stopped parts 0 and 4 after about 100
minutes, and runs on the layouts between r10 and r11 were stopped when the
layout changed.

Equivalence
-----------

``make equiv`` and ``make equiv-final`` prove the placed and the routed
netlist equal to the RTL. Both reports give the verdict EQUIVALENT with exit
code 0 and a certificate that the checker accepted: 1,582 compare points (73
outputs and 1,308 SRAM pins among them) compared, none open, no difference.
The proof holds ``scan_en`` and ``scan_mode`` at 0, lets the RTL power up in
whichever state serves, and does not look for glitches on clocks and resets.
Registers are not paired one to one, so the 128 points of the lanes'
phase-error multiplier that the sign-off rtl check leaves on random cycles are
not compare points of their own there; every output and SRAM pin that they
reach is proved. For the routed netlist the 252 antenna diodes, which only load
a net, are left out of the comparison.

Not checked in this run: the density rules (the block carries no fill, see
the integration notes).
