r30: tomato_clm_ramp_reset, closing run
=======================================

``make ECO=ramp_reset signoff SIGNOFF_FLAGS="--record -j 8"`` in the working
build at commit 0367d89, with the testbench patch eco/ramp_reset/2_testbench.patch
and the views of ``make ECO=ramp_reset handoff-commit`` in the working copy, as
committed after the run. Make rebuilt the hand-off views and no layout: the
released layout, the spares and held_start layouts and the fix had been built
from committed files on this machine. The sign-off command took 13 minutes and the whole target 16.

The fix mends the configuration answers across a ramp reset (interface
specification, section Resets). Release 1.3 answered CODE 6 for a one-item
write that the reset met up to eight ramp edges after the item committed, and
for a packet whose every item was done while its answer waited for
``cfg_out_ready``: the reset cleared the acknowledge of an item committed at
edge ``k + 1`` in the ramp half and, through the fabric half's reset, in its
synchronizer, and a fall of the bridge set CODE 6 in every state of an open
packet. The patch gives each item a parity that the ramp half records when it
completes the item, in a register that only ``rst_fabric_n`` clears; the engine
compares it through a two-flop synchronizer, takes a done read's answer when
the two agree, and sets CODE 6 at a fall only while an item is not done, or at
NEXT when the packet has items left. The ramp half's busy flag and the update
engine's item acknowledge now clear on the edge.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  crossings    11 of 11 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 712 s
   PASS  lvs          12 of 12 items passed, 715 s
   PASS  rtl          7 of 7 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tomato_clm_ramp_reset: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` table started at the held_start layout: no cell was added,
moved, removed or resized, and 123 nets were rerouted on Metal1 to Metal5. The
ECO took 53 spares of six groups (27, 28, 29, 38, 39 and 67): five flip-flops,
three mux2, two xnor2 and 43 gates, 16 of them other kinds standing in for a
NOR2, a NAND2 or an inverter, and two buffers for ``state_q[0]`` and
``state_q[2]``, which it loads past the fanout limit. The router reported no
violation after its first pass (34 markers in that pass, 22 of them shorts on
Metal2 to Metal4), and ``check_antennas`` none. Four new registers joined the
fabric chain (now 379 flops) and the record joined ramp chain 2 (929). The
whole groups left cover the core less well: 1,830 raster points lie beyond
150 um of one, up to 307 um, against 198 points and 206 um before.

The bench ran the patched testbench, whose ``reset_ramp`` sweeps the reset's
fall over 31 ramp edges after a one-item write of the history and of the table
and holds 16 reads on ``cfg_out_ready`` across a pulse. It fails on release
1.3's RTL and passes here at both orders (tb/README.rst). Coverage is 99.8% of
lines and 99.3% of branches (100% and 99.3% before), mutants 93.3% of 30 and
90.0% of 20. The project's own scripts in the same run passed: scan shift through
the eight chains, the four-state reset run, the clock report, the routed
congestion report, the floorplan check and the worst-path list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Held start (r26)
     - Ramp reset (r30)
   * - Setup, slow corner
     - +0.752 ns
     - +0.751 ns (``u_corr_bank1`` ``read_data[8]``)
   * - Hold, fast corner
     - +0.087 ns
     - +0.087 ns (``ts_time[5]``)
   * - ``clk_ramp`` mean, spread (slow)
     - 1.440, 0.194 ns
     - 1.440, 0.193 ns
   * - ``clk_fabric`` registers
     - 375
     - 379, mean 1.141 ns, spread 0.058 ns (slow)
   * - Clock power
     - 8.126 mW
     - 8.170 mW
   * - Power (SRAM share)
     - 36.642 mW (0.602)
     - 36.732 mW (0.602)
   * - IR drop, against 1.5%
     - 0.123%
     - 0.123% (1.475 mV)
   * - Excepted endpoints (sign-off's count)
     -
     - 13,072
   * - Deadline
     - 51 cycles
     - 51 cycles

The 0.044 mW of clock power and 0.09 mW in all are the fix's: five registers on
clock leaves, and the fabric half's answer bank, which now also takes the clock
while the engine waits with a matching record. In tomato_clm_c3's power runs
before and after the fix that bank rose from 0.015 to 0.039 mW.

Not run or not passed here: the kit's extra DRC rules, and density (no fill).
``make ECO=ramp_reset equiv-final`` on the same netlist ended INCONCLUSIVE
(exit 2) after 65 s: the prover found no partner for four of the five new
registers, whose counterparts in the RTL it took for constant. Two more jobs by
hand, with the resets named (and then also with unset registers chosen after
the reset), ran out of their budgets at 1,522 s and 1,322 s with the same
diagnosis. The
sign-off's equiv check (routed netlist against the patched RTL's synthesis)
and rtl check (against the RTL, by proof but for 128 of 22,004 points of the
edge lanes' phase error, which rest on random cycles as in every earlier run)
passed.

The kit's extra DRC rules ran later on a copy of the same layout, whose final
DEF is byte for byte that of the release run: drc PASS, no marker in any of the
nine deck parts, in 6,017 s (README, section Release 1.4).
