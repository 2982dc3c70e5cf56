r10: whole sign-off run, SIGNOFF PASS
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` at commit 5b535d2, from the
sources through synthesis, layout, GDS and the hand-off views, then the
project's own checks and the whole sign-off command (34 minutes for the
command on 14 cores). Two RTL changes since r09 came from that run and from the
bench: the moment shadow carry became a packed vector (r09's rtl check), and
the bridge's ramp half now waits in reset for its fabric half (an item that
committed after a short ramp reset in a bench run from another random stream).
The bench now judges power-up by the specification's reset rule.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 1077 s
         note: not a full proof: 128 of 21950 compare points rest on 20000 random cycles
   PASS  slack        39 of 39 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  power        4 of 4 items passed, 528 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  lvs          12 of 12 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1498 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   SIGNOFF PASS tomato_clm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other passing checks are lock, design, size, structure, crossings, equiv,
placement, parasitics, corners, grid, antenna, macros, exceptions, clocks,
constrained, sdc, routing and goals. The project's own scripts in the same
``make signoff`` all passed: scan shift through the eight chains (927 or 928
flops on each ramp chain, 372 on the fabric chain), the four-state reset run,
the clock report, the routed congestion report and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Cells after synthesis
     - 43,345
     - 43,479
   * - Utilization at placement (cells 807,912 um2, macros 427,038 um2)
     - 47.00%
     - 47.02%
   * - Outline
     - 2045.28 x 1459.08 um
     - 2045.28 x 1459.08 um
   * - Setup slack, func, slow corner (ns)
     - +0.740
     - +0.702
   * - Hold slack (ns)
     - +0.042
     - +0.044
   * - Clock skew, port skew (ns)
     - 0.257, 0.113
     - 0.229, 0.106
   * - Power on the workload, static IR drop
     - not measured
     - 37.4 mW, 0.11% (1.34 mV)
   * - Mutants caught, all and control
     - 
     - 86.7%, 85.0%
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.3%
   * - Bench figures
     - 8 edges per cycle, 51 cycles
     - 8 edges per cycle, 51 cycles

The slow-corner timing of the sequencer ports (DR-10) from this run: setup
slack +1.730 ns from ``seq_chirp_start`` and +1.733 to +2.107 ns from
``seq_profile`` against the 4.0 ns input budget, +2.662 ns to
``seq_update_busy`` against the 3.6 ns output budget; hold at least +0.382 ns
at the slow corner. The deadline at the ports (DR-8) is the bench's figure,
51 cycles from the last timestamp to the fall of ``seq_update_busy``, against
64.

Clock arrivals from ``make clocks`` on the final layout:

.. code-block:: text

   clock      corner  flops  srams    first     mean     last   spread sram offset
   clk_ramp   slow    6492      6    1.694    1.803    1.925    0.231     -0.077
   clk_ramp   fast    6492      6    0.703    0.753    0.804    0.100     -0.034
   clk_fabric slow     372      0    1.075    1.100    1.123    0.048      0.000
   clk_fabric fast     372      0    0.448    0.461    0.473    0.025      0.000

Global-route use over the moment network on the routed database: Metal2 37.9%,
Metal3 36.5%, Metal4 21.5%, Metal5 11.2%, Metal1 7.6%, no overflow.

Not checked in this run: the kit's extra DRC rules (run on r07's layout, seven
of nine deck parts clean, two stopped unfinished) and the density rules. The
rtl check rests on random cycles for 128 points of the lanes' phase-error
multiplier. Seven mutants survive, within the check's bars (26 of 30, 17 of 20
in control logic): a bit of the gain estimate's step down, a capture buffer's
read-pending bit, a bit of the rounding mask at large shifts, bit 10 of the
count copy taken from a lane between chirps, and three registers that lose
their reset. The testbench notes say what is known of each.

Reproduction
------------

``make signoff SIGNOFF_FLAGS="-j 8"`` in a fresh clone of commit a6a2f59 (same
RTL and flow, empty build folder) rebuilt everything and gave the same
verdict, with the record check now comparing against runs/signoff.csv::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tomato_clm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r10's (setup +0.70219 ns, hold +0.04445 ns, 43,479 cells,
37.386 mW), and the project's own scripts passed again.
