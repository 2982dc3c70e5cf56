r19: tomato_clm_c3, closing run of release 1.2
==============================================

``make DESIGN=tomato_clm_c3 signoff SIGNOFF_FLAGS="--record -j 10"`` in a clean
checkout of commit 130e473, with an empty build folder, rebuilt the derivative
from synthesis and ran the whole sign-off with its outline goal in (die area at
most 3,160,000 um2, locked). The RTL is the frozen one. What changed since the
first pass (run r16) is the ramp clock's balance, the hand-off views built from
this layout, ``make clocks``' limits and the sign-off configuration's goals.
The final DEF is byte for byte that of the working build on which the balance
was developed, and KLayout finds the two GDS files the same layout
(``scripts/gds_compare.py``).

Verdict
-------

The run took 30 minutes of the command's time (37 for the whole target, from synthesis):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  slack        39 of 39 items passed, 604 s
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  power        4 of 4 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  rtl          7 of 7 items passed, 1558 s
         note: not a full proof: 128 of 23708 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=47100 die_area_um2=3.1528e+06 cell_area_um2=9.6123e+05
            power_mw=39.366 setup_slack_ns=0.81078 hold_slack_ns=0.086215
            excepted_endpoints=14254
   SIGNOFF PASS tomato_clm_c3: 29 passed; not applicable: lock, frozen, levels, faults, record

The other passing checks are design, size, structure, crossings, placement,
grid, antenna, parasitics, electrical, corners, macros, exceptions,
constrained, sdc, routing and mutants. The goals check held the three locked
goals (8 edges a cycle, a deadline of 51 cycles against 64, the die area
3,152,827 um2 against 3,160,000) and the configuration's three release bars
(clock power 8.646 mW against 8.65, setup +0.811 against +0.758, hold +0.086
against +0.082 ns). The lock check has nothing to compare in a checkout outside
the project's folder. ``--record`` replaced tomato_clm_c3's 15 figures in
runs/signoff.csv; tomato_clm's rows are unchanged.

The project's own scripts in the same run passed: scan shift through the eight
chains, the four-state reset run, the clock report with the derivative's limits,
the routed congestion report, the floorplan check and the worst-path list.

The clock, cause and fix
------------------------

Run r16 met release 1.1's clock targets only just. Its routed arrivals, read
end by end against the placement wires on which the flow had balanced them,
gave four causes (plan, section Clock distribution at order 3):

- The two moment gates, each driving two roots, were the latest ends on
  placement wires (1.527 ns, late) and set the balance target, but extracted
  they were among the earliest (midpoint means 1.444 and 1.465 ns), since they
  hang one level higher on the trunk.
- Placement wires read the pads too fast: ends with two or three pads came out
  0.06 to 0.09 ns later than estimated, ends without a pad 0.01 to 0.04 ns.
  Most registers sat on padded ends, above the target.
- A few tap leaves had registers up to 633 um apart; the slowest leaf took
  0.34 ns and held the latest registers (1.647 ns).
- Extraction took the history SRAM's lead from 0.05 ns on placement wires to
  0.000 ns at the fast corner.

Attempts, all on the same netlist and placement (``make clocks`` on the routed
layout; setup from the flow's extraction, and from the sign-off command where a
partial run of slack, power and clocks was made):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mean, spread (ns)
     - Least SRAM lead, fast
     - Setup (ns)
     - Clock power
     - Outcome
   * - r16, release 1.1's scripts
     - 1.493, 0.251
     - 0.000
     - +0.749 / +0.758
     - 8.649 mW
     - the starting point
   * - Gates far from their column driver hung on the trunk, with and without
       a trunk buffer of their own for the two-root gates
     - latest end 1.570 and 1.541 ns on placement wires
     - 
     - 
     - 
     - dropped at the clock-tree stage: the trunk was rebuilt, and the root's
       net, not the trunk buffer's load, sets the two-root gates' stage
   * - Ends balanced again on global-route wires before setup repair, target
       1.55 ns, wide leaves enlarged at the clock-tree stage
     - 1.474, 0.189
     - 0.012
     - +0.379
     - 
     - mean over, and setup repair strung buffers on a bridge path (0.37 ns
       lost)
   * - Clock-tree stage as r16's, balance after setup repair, target 1.52 ns
     - 1.468, 0.229
     - 0.019
     - +0.741
     - 
     - setup 8 ps below r16 on a correction-bank read
   * - SRAM leads 0.10 ns, target 1.50 ns
     - 1.463, 0.284
     - 
     - +0.770
     - 
     - spread over: ends with several pads went below those that could not
       come down
   * - Target 1.52 ns, pad step to ``sg13g2_buf_2``/``sg13g2_buf_4``, 33 wide
       leaves
     - 1.453, 0.201
     - 0.038
     - +0.773 / +0.820
     - 8.81 mW
     - clock power over
   * - 8 wide leaves
     - 1.454, 0.195
     - 0.023
     - +0.758 / +0.753
     - 8.69 mW
     - clock power and setup over
   * - 3 wide leaves, pad step at half a pad, SRAM pads never below the lead
     - 1.458, 0.205
     - 0.032
     - +0.808 / +0.849
     - 8.647 mW
     - every target met; reviewed
   * - Review fixes DR-32 to DR-34
     - 1.450, 0.203
     - 0.031
     - +0.780 / +0.811
     - 8.657 mW
     - clock power 7 uW over
   * - Pad step to ``sg13g2_buf_2`` only (this run)
     - 1.460, 0.211
     - 0.031
     - +0.785 / +0.811
     - 8.646 mW
     - every target met

The balance report of this run (build/tomato_clm_c3/pnr/reports/
8_global_route_clock_balance.rpt):

.. code-block:: text

   leaves enlarged to sg13g2_buf_8: 3
   route round 1: target 1.520 ns, ends 1.537 to 1.675 ns (mean 1.601), SRAM leads 0.003 to 0.083 ns, 0 pads added, 38 taken out
   route round 2: target 1.520 ns, ends 1.479 to 1.669 ns (mean 1.559), SRAM leads 0.104 to 0.183 ns, 0 pads added, 2 taken out
   route round 3: target 1.520 ns, ends 1.480 to 1.668 ns (mean 1.554), SRAM leads 0.103 to 0.176 ns, 0 pads added, 0 taken out
   route trimmed: target 1.520 ns, ends 1.482 to 1.627 ns (mean 1.550)
   route_trimmed round 1: ... 0 pads added, 4 taken out
   route_trimmed round 2: target 1.520 ns, ends 1.451 to 1.614 ns (mean 1.544), SRAM leads 0.122 to 0.202 ns
   clock_sram_u_history: sg13g2_buf_16, lead 0.191 ns (buf_16 0.191, buf_8 0.256, buf_4 0.257, buf_2 0.277)
   clock_sram_u_capture0: sg13g2_buf_16, lead 0.100 ns (buf_16 0.100, buf_8 0.161, buf_4 0.163, buf_2 0.180)

Clock report
------------

``make DESIGN=tomato_clm_c3 clocks`` on this layout (the clock report of the
run):

.. code-block:: text

   clock      corner  flops    first     mean     last   spread     late
   clk_ramp   slow    7070    1.364    1.460    1.574    0.211    1.533
   clk_ramp   fast    7070    0.606    0.658    0.720    0.114    0.691
   clk_fabric slow     375    0.961    0.983    1.008    0.047    1.032
   clk_fabric fast     375    0.407    0.418    0.429    0.022    0.439

   sram                                     corner    clock registers   offset
   u_limit.u_capture0.g_256x32.u_macro      slow     1.424    1.498   -0.074
   u_limit.u_history.g_256x64.u_macro       slow     1.325    1.511   -0.186
   u_update.u_corr_bank1.g_256x48.u_macro   slow     1.304    1.447   -0.143
   u_limit.u_capture0.g_256x32.u_macro      fast     0.642    0.673   -0.031
   (the other eight rows between these)
   PASS: clock trees of final

The sign-off command's own clock arrival figure for ``clk_ramp`` at the slow
corner, also the midpoint of early and late arrival but on its own extraction,
is 1.490 ns (r16: 1.518, release 1.1: 1.456), above 1.47 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r19
   * - Cells without fill after layout
     - 57,485
     - 57,600
   * - Cell area
     - 960,226 um2
     - 961,229 um2
   * - Setup, slow corner
     - +0.758 ns
     - +0.811 ns
   * - Hold, fast corner
     - +0.082 ns
     - +0.086 ns
   * - ``clk_ramp`` mean (``make clocks``), spread, slow
     - 1.493, 0.251 ns
     - 1.460, 0.211 ns
   * - Least SRAM lead, slow / fast
     - 0.027 / 0.000 ns
     - 0.074 / 0.031 ns
   * - ``clk_ramp`` cells
     - 1,287 (171 pads)
     - 1,243 (127 pads)
   * - Power on the workload, typical corner
     - 39.37 mW
     - 39.37 mW
   * - of which clock network
     - 8.649 mW
     - 8.646 mW
   * - of which SRAM macros (access share an estimate)
     - 0.658 mW
     - 0.658 mW
   * - Static IR drop, worst rail
     - 0.133% (1.60 mV)
     - 0.134% (1.60 mV)
   * - Routed congestion over the moment network
     - 38.5% (Metal2)
     - 38.6% (Metal2), no overflow
   * - Excepted endpoints
     - 14,254
     - 14,254

Worst paths
-----------

From ``make DESIGN=tomato_clm_c3 worst-paths`` on this run's sign-off output
(slack, start and end; ns). The worst setup paths are still the correction
banks' reads, now with the banks' clocks leading their read registers by 0.11
and 0.14 ns at the midpoint:

.. code-block:: text

   Setup, func, slow_1p08V_125C
   0.811  u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[34]  u_update.u_corr_bank0.read_data[34]/D
   0.823  u_update.u_corr_bank0.g_256x48.u_macro/A_DOUT[33]  u_update.u_corr_bank0.read_data[33]/D
   0.828  u_update.u_corr_bank1.g_256x48.u_macro/A_DOUT[0]   u_update.u_corr_bank1.read_data[0]/D

   Hold, func, fast_1p32V_m40C
   0.086  ts_time[16]                     u_edge.stamp_time_q[16]/D
   0.087  ts_time[33]                     u_edge.stamp_time_q[33]/D
   0.095  u_ramp.poly_d2_q[50]/Q          u_ramp.coef_a0_q[21]/SCD
   0.096  u_update.u_corr_bank1.address_q[2]/Q  u_update.u_corr_bank1.g_256x48.u_macro/A_ADDR[2]
   0.097  ts_time[8]                      u_edge.stamp_time_q[8]/D

The timestamp inputs into the lane registers stay the hold limit, as in r16
and tomato_clm; with the constraints read again before the hold repair
(DR-32) they are at +0.086 to +0.097 ns against +0.087 to +0.100 ns before.

Checks on the final layout
--------------------------

``make DESIGN=tomato_clm_c3 equiv equiv-final exceptions sram-accesses clocks``
on the working build, whose final DEF is this run's byte for byte:

- ``equiv`` and ``equiv-final``: EQUIVALENT, 1,585 compare points each (73
  outputs and 1,308 SRAM pins), none open, registers free, ``scan_en`` and
  ``scan_mode`` at 0. The routed netlist's 251 cells that only load a net
  (input diodes and the like) are let off.
- ``exceptions``: 9 exceptions, 14,254 excepted endpoints, as in r16; the clock
  change moved no endpoint.
- ``sram-accesses``: the workload run (seed 20) passes with a worst deadline of
  51 cycles; in the window of 34,114 cycles the moment buffer takes 480 writes
  and each correction bank 388 reads and 201 writes, as in r16, so the SRAM
  power entered in the sign-off configuration stands.
- ``clocks``: as above, PASS with the derivative's limits.

The kit's extra DRC rules
-------------------------

``signoff run signoff/tomato_clm_c3.extra_rules.toml --only drc -D build=COPY
--out DIR -j 6`` on a copy of this layout (the same final DEF byte for byte,
and the same GDS by ``scripts/gds_compare.py``): drc PASS, 3 of 3 items, with
the kit's extra rules in and no marker in any of the nine deck parts. The
command took 4 hours 1 minute, most of it the latch-up part on one core.

.. list-table::
   :header-rows: 1

   * - Deck part
     - Run time (the deck's own figure)
     - Markers
   * - front, back, wells (main rules, in tiles)
     - 813 to 933 s
     - 0
   * - extra 1, 2, 3, 5
     - 965 to 1,895 s
     - 0
   * - extra 0 (front-end extra rules)
     - 9,472 s
     - 0
   * - extra 4 (latch-up rules LU.c and LU.c1)
     - 13,894 s
     - 0

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   ... KLayout DRC run for maximum ruleSet completed in 13893.65 seconds
   PASS  drc          3 of 3 items passed, 14465 s
         note: density was not checked
