r34: tomato_clm_item_record, closing run
========================================

``make ECO=item_record signoff SIGNOFF_FLAGS="--record -j 8"`` in the working
build at commit c2b0df6, with a clean working copy. Make rebuilt no layout: the
released layout, the spares, held_start and ramp_reset layouts and the change
had been built from committed files on this machine, the ramp_reset layouts
byte for byte as before the move of the spare-logic procedures. The whole
target took 18.5 minutes, with the kit's extra DRC rules running beside it on
copies of both item_record layouts.

Release 1.4 gave every item that the engine raised the next parity by a
toggle, while the bridge's ramp half changes its record only when it completes
an item. After an item that a ramp reset took away undone, the record still
held the parity of the item before it, which is the parity that the toggle gave
the next item, so the engine saw that item as committed from its issue on. A
ramp reset before its commit then set no CODE 6, the write was answered CODE 0
and not carried out, and a read was answered CODE 0 with the answer register's
old data. The patch gives each raised item the complement of the synchronized
record. In the layout the parity's XNOR2 now takes ``parity_q ^ (raise &
committed)`` through a spare NOR2 and a spare ``a21oi`` used as an inverter,
both of group 28, which the ramp-reset fix had opened, about 200 um (x plus y)
from the parity's XNOR2.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  slack        39 of 39 items passed, 410 s
   PASS  crossings    11 of 11 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 868 s
   PASS  lvs          12 of 12 items passed, 918 s
   PASS  drc          3 of 3 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tomato_clm_item_record: 31 passed; not applicable: levels, faults, record

The ``[frozen]`` table started at the ramp_reset layout: no cell was added,
moved, removed or resized, and 10 nets were rerouted on Metal1 to Metal5 (the
change's report counts the 6 nets whose pins changed; the router moved 4 more
wires beside them). The router and ``check_antennas`` reported no violation.
No register was added, so the scan chains are release 1.4's. The whole groups
and the spare coverage are as release 1.4 left them (1,830 raster points beyond
150 um of a whole group, up to 307 um).

The bench ran the patched testbench, whose ``reset_ramp`` now ends with two cut
packets in a row, the second swept over 31 ramp edges, for writes and reads of
the table and the history (tb/README.rst, section Two cut packets in a row).
Release 1.4's RTL fails it at both orders. Coverage is 99.8% of lines and
99.3% of branches, mutants 93.3% of 30 and 90.0% of 20. The project's own
scripts in the same run passed: scan shift through the eight chains, the
four-state reset run, the clock report, the routed congestion report, the
floorplan check and the worst-path list. Synthesis of the patched RTL gives
43,498 cells against 43,567 for release 1.4's; the layout's cells are the
same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ramp reset (r30)
     - Item record (r34)
   * - Setup, slow corner
     - +0.751 ns
     - +0.751 ns (``u_corr_bank1`` ``read_data[8]``)
   * - Hold, fast corner
     - +0.087 ns
     - +0.087 ns (``ts_time[5]``)
   * - ``clk_ramp`` mean, spread (slow)
     - 1.440, 0.193 ns
     - 1.440, 0.191 ns
   * - ``clk_fabric`` registers
     - 379, mean 1.141 ns, spread 0.058 ns (slow)
     - 379, mean 1.141 ns, spread 0.058 ns (slow)
   * - Clock power
     - 8.170 mW
     - 8.170 mW
   * - Power (SRAM share)
     - 36.732 mW (0.602)
     - 36.733 mW (0.602)
   * - IR drop, against 1.5%
     - 0.123% (1.475 mV)
     - 0.123% (1.475 mV)
   * - Excepted endpoints (sign-off's count)
     - 13,072
     - 13,072
   * - Deadline
     - 51 cycles
     - 51 cycles

Outside the whole run, on the same netlist: ``make ECO=item_record
equiv-final`` gave EQUIVALENT in under a minute, now that the copy of the netlist names
each spare flip-flop after the register whose net it drives (tools/README.rst,
section Equivalence). Release 1.4's ``make ECO=ramp_reset equiv-final`` had
ended INCONCLUSIVE (runs r30 and r31).

Not run or not passed here: the kit's extra DRC rules (run on a copy of the
layout, README, section Release 1.5), and density (no fill).
