r04: trial placement at FIT_ORDER 2
===================================

Commit 802edae, flow through detailed placement (``make place``), 8 threads.

- Synthesis: 42,554 cells, 6,742 registers, area 1,096,220 um2.
- Outline derived from the area: 2032.80 x 1451.52 um (core 2017.44 x 1436.40),
  with a scan allowance of 97,861 um2 for 6,742 flops.
- Utilization on the placed scan netlist: 46.91% (cells 790,911 um2, macros
  427,038 um2, core 2,897,851 um2, keep-out 301,364 um2).
- Timing, func at the slow corner: WNS -0.014 ns, TNS -0.014 ns, within 5% of
  the 7.272 ns period (the bound is -0.36 ns). The one failing endpoint is
  ``u_edge.g_lane[7].u_lane.phase_error_q[15]`` (arrival 6.68 ns, required
  6.67 ns), through the history select, the lane product and its add.

Global-route use over the placed moment network (its registers' region, 518 to
1046 um by 210 to 724 um):

.. code-block:: text

   layer      capacity     demand      use    fullest  overflow
   Metal1        18240       1320     7.2%     100.0%         0
   Metal2        70920      11133    15.7%      75.0%         0
   Metal3        89397      15118    16.9%      58.8%         0
   Metal4        70920      12167    17.2%      87.5%         0
   Metal5        88027      10010    11.4%      66.7%         0

Every layer is far under 85% and nothing overflows.

Checks run on this database: the floorplan check, the SRAM reset check, the
constraint and supply checks of both modes, equivalence of the placed scan
netlist with the RTL (func, scan held at 0), and the early sign-off run (lock,
sdc, constrained and exceptions pass). Not run: clock tree, routing, hold, and
every sign-off check that needs a routed layout.

The placed report lists 224 SRAM ``A_DOUT`` pins over a 0.00 pF capacitance
limit. The flow's copy of the SRAM Liberty gives ``max_capacitance`` as
"6.4e-14", which reads as 0.064 fF, where the kit's own file gives 0.064 pF.
This is left for the routed run.
