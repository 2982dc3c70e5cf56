r08: resets on clock edges, converter count and phase origin
=============================================================

The RTL of commit a905b29 changes three things found in a second reading of the
plan: every reset now reaches the registers through two apply stages after the
two catch stages, the lanes follow the converter's free-running count between
chirps, and each chirp's phase error is referred to its first valid sample. The
flow of commit b8b66a2 took it to GDS (``make gds``, 8 threads), then the
netlist simulations, the clock report, the routed congestion report and the
sign-off command's timing groups (``--only timing,electrical``).

Before the change, the new static check ``checks/reset_on_edges`` on the
synthesized netlist of r05's RTL gave::

   reset_on_edges: 6818 registers, 5655 live asynchronous pins, 5655 asynchronous registers, 8 catch stages
     u_ramp.start_mid_q$_DFF_PP0_: reset from {u_rst_ramp.stage2_q$_DFF_PN0_}
   FAIL: 5647 registers enter reset between clock edges

and after it::

   reset_on_edges: 6869 registers, 5698 live asynchronous pins, 8 asynchronous registers, 8 catch stages
   PASS: every register outside the reset synchronizers' catch stages enters and leaves reset on a clock edge

Synthesis estimated the clock met with 0.02 ns to spare, with the phase origin
(a priority select over the eight raw errors and a 16-bit subtraction in each
lane's output stage) as the latest path. After placement and routing it is not
among the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Cells after synthesis
     - 42,554
     - 43,502
   * - Utilization at placement
     - 46.91%
     - 46.90%
   * - Setup WNS at placement (ns)
     - -0.014
     - 0.000
   * - Setup slack, sign-off, slow corner (ns)
     - +0.360
     - +0.384
   * - Hold slack, sign-off (ns)
     - +0.058
     - +0.042
   * - ``clk_ramp`` insertion, slow (mean, spread, ns)
     - 1.726, 0.275
     - 1.751, 0.241
   * - Routed congestion over the moment network, worst layer
     - 38.6% (Metal2)
     - 38.4% (Metal2), no overflow
   * - Scan shift, eight chains
     - 
     - pass (927/928 flops on the ramp chains, 371 on the fabric chain)
   * - Four-state reset run
     - 
     - pass

The sign-off timing group passes slack, corners, clocks, sdc, constrained and
exceptions. Two checks fail:

- parasitics: 124 SRAM tie-off nets have no parasitics. The clock-tree stage
  gives each tie cell and its net the same name, and the written netlist then
  cannot be matched to the extracted nets. The flow now names the net apart.
- electrical: the correction bank 1's ``A_DOUT[47]`` and ``A_DOUT[40]`` carry
  118 fF and 108 fF against the macro's 64 fF, and its ``A_BM[47]`` tie net has a
  0.96 ns slew. In r05 the same fault stood on four limit-history read-data
  nets, so it moves with placement: the macros' read-data pins are not buffered
  when their loads end up far away.

Not run here: the function, logic, layout and deck groups.
