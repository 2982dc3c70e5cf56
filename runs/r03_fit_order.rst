r03: fit order from the trial synthesis
=======================================

The plan's estimate is 31,000 cells before scan at ``FIT_ORDER`` 3, and the
order is to be set from 2 to 4 to the count nearest it. Synthesis at the slow
corner, with every register kept:

.. list-table::
   :header-rows: 1

   * - FIT_ORDER
     - Run
     - Cells (6 macros included)
     - Registers
     - Cell area (um2)
   * - 3
     - r02
     - 46,292
     - 7,316
     - 1,154,766
   * - 2
     - r03
     - 41,131
     - 6,679
     - 1,078,949

Order 4 was not synthesized: it needs a second multiplier, two 256x64
correction macros and a new floorplan, and it would move the count further
from the estimate.

Order 2 is nearest, so the block is built at ``FIT_ORDER`` 2. Both counts are
well above the estimate. The largest differences against the plan's per-unit
figures were seen in the units' own syntheses: edge measurement 13,050 cells
against 9,000 (the kit has no full-adder cell, so each 28 x 10 lane product and
its 34-bit add is about 1,400 cells), moment network 8,989 against 7,000 and the
update engine 10,437 against 5,500 (its 56 x 18 multiplier's first stage alone
is about 4,800 cells). Nothing was added or removed to move the count.

At order 2 the engine learns ``a0`` and ``a1`` of each segment. The ramp still
evaluates all four coefficients, and ``a2`` and ``a3`` are set by configuration.
Keeping the ramp's cubic terms at order 2 (r03 had dropped them) brought the
count of r04 to 42,554.
