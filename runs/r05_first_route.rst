r05: first clock trees, routing and sign-off groups
===================================================

The RTL of commit c4e5d48 taken through the stages committed in c2e01c3
(``make gds``, 8 threads, 2 to 4 minutes from a clean tree), then the sign-off
command's timing group (``--only slack,electrical,clocks,sdc,constrained,exceptions``)
and layout group (``--only placement,macros,grid,routing,antenna``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold slow / fast (ns)
     - Instances
     - Utilization
   * - placement (ideal clocks)
     - 0.000
     - not timed
     - 46,402
     - 46.98%
   * - clock trees (estimates)
     - +0.314
     - +0.394 / +0.150
     - 50,998
     - 49.25%
   * - global route (estimates)
     - +0.090
     - +0.337 / +0.150
     - 53,208
     - 50.00%
   * - routed, extracted
     - +0.364
     - +0.284 / +0.073
     - 53,208
     - 50.00%

TNS is 0 at every stage. The clock trees hold 2,105 buffers on ``clk_ramp`` and
116 on ``clk_fabric``, each leaf driving at most 8. Extracted insertion delay and
spread of the register arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ns)
     - Spread (ns)
   * - clk_ramp
     - slow
     - 1.726
     - 0.275
   * - clk_ramp
     - fast
     - 0.713
     - 0.119
   * - clk_fabric
     - slow
     - 1.008
     - 0.086
   * - clk_fabric
     - fast
     - 0.410
     - 0.040

Global-route use over the moment network on the routed database's global
route: Metal1 7.6%, Metal2 38.6%, Metal3 38.1%, Metal4 23.1%, Metal5 17.0%, no
overflow. The router's first pass left 23,351 violations and every later pass
0. Antenna violations went 126, 19, 0 over the router's repair.

Three causes were found and fixed on the way, each in the stage scripts:

- The LEF-derived wire values were 0.54 ns optimistic against extraction, and
  the slow corner's 12% capacitance cost 0.34 ns more; the first routed setup
  read -0.36 ns. The stages from the clock tree on use the kit's extraction
  values scaled by corner.
- A hold margin of 0.10 ns left 4 ps at the SRAM data inputs at the fast
  corner after extraction; the margin is now 0.15 ns.
- One tie cell fed every constant SRAM pin through about 20 levels of buffers,
  and 19 test and mask pins missed their slew limit; each pin now has a tie cell
  of its own (948 cells).

Sign-off command, timing group: ``SIGNOFF FAIL``, with slack, clocks,
constrained, sdc and exceptions passing (``setup_slack_ns=0.35967``,
``hold_slack_ns=0.058172``) and electrical failing::

    fail capacitance: u_limit.u_history A_DOUT[46], [50], [55], [56] at 67 to 79 fF (at most 64)

The limit history's read data leaves the macro under the lower capture's halo,
and the nets reach the logic only through about 450 um of channel that the
halos keep free of buffers. That is open.

Layout group: placement, macros, grid, routing and antenna pass.

Not run in r05: drc, lvs, power, ir, gatesim, mutants, coverage, equivalence of
the routed netlist.
