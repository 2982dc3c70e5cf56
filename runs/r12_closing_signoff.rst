r12: closing sign-off run
=========================

@INTRO@

.. code-block:: text

@SUMMARY@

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
     - @MUT@
   * - Coverage, lines and branches
     - 100%, 99.3%
     - @COV@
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

@PATHS@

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
  7.27 ns period, and the macro's clock arrives about 0.15 ns after the read
  register's. Next to try: clock the macros from an earlier branch of the tree,
  which the tree builder does not do unaided.
- Hold into SRAM inputs (+0.053 to +0.080 ns at the fast corner). Address and
  data registers into the correction banks and capture buffer 1: the macro's
  hold time (0.31 to 0.33 ns) against a path of 0.3 to 0.6 ns, with the macro
  clocked up to 0.09 ns after the register. Next to try: a larger hold margin
  for paths that end on macro pins only, so that the flow's estimate, which
  reads these about 0.1 ns better than extraction, leaves more at sign-off.

Extra DRC rules
---------------

@EXTRARULES@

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
the integration notes). @NOTCHECKED@
