# tomato-clm

tomato_clm is the chirp linearization and monitor block of a 77 GHz radar
transceiver. It drives the synthesizer's digital PLL with a frequency ramp,
measures eight interpolated timestamps of the divided oscillator every cycle
against the ideal ramp, and learns chirp by chirp a per-segment correction that
makes the ramp linear. It also checks the phase error against limits, keeps
histories and a decimated capture, and raises alarms to the safety manager. It
is hardened flat as one hard macro in IHP SG13G2 at 137.5 MHz, with six SRAM
macros.

![Placed layout, run r04](doc/images/placed.png)

Placed layout of run r04: the keep-out (grey, north-west), the six SRAMs
(yellow), and registers coloured by unit: edge lanes red, ramp generator
orange, moment network green, update engine blue, limit monitor purple,
configuration brown; gates without a unit name grey.

## Targets and results

Figures come from the runs in runs/README.rst: r04 (trial placement, commit
802edae), r05 (first routed layout and the sign-off command's timing and layout
groups) and r06 (deck checks, commit 941a02f).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ramp clock, setup at slow corner with OCV | 7.272 ns, slack >= 0 | +0.360 ns (sign-off, extracted) | r05 | met |
| Hold, slow and fast corners | >= 0 | +0.058 ns (sign-off) | r05 | met |
| Fabric clock | 20 ns | met (within the slack above) | r05 | met |
| Trial placement within 5% of the period | WNS >= -0.36 ns | -0.014 ns | r04 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 limit-history `A_DOUT` nets at 67 to 79 fF against 64 fF | r05 | open |
| Size | about 31,000 cells before scan | 42,554 cells at FIT_ORDER 2 (46,292 at 3) | r03, r04 | over the estimate, see runs/r03_fit_order.rst |
| Utilization at placement | 46% | 46.91% | r04 | met |
| Outline | about 1.4:1, width >= 1,820 um | 2032.80 x 1451.52 um (1.40) | r04 | met |
| Keep-out, north-west | 30% x 35%, no cells, no routing | blockages on every layer, checked | r04 | met |
| Congestion over the moment network | <= 85% per layer, no overflow | 38.6% worst (Metal2), 0 overflow, routed database | r05 | met |
| Placement, macros, grid, routing, antennas | sign-off items | pass | r06 | met |
| DRC | no marker | no result yet | r06 | open |
| LVS | clean | the GDS misses the routed vias, wires and fill | r06 | open |
| Update deadline at the ports | <= 64 cycles | 51 by design; bench figure not yet measured | | open |
| Throughput | 8 edges per cycle | bench figure not yet measured | | open |
| Static IR drop | <= 3% per rail | not run | | open |
| Sign-off | SIGNOFF PASS | lock and design pass; bench 9 of 11 runs, 2 open | | not signed off |

## What is closed and what is open

Closed: the specification, the review table, the full RTL of the six units, the
reference model, constraints for both modes, and the flow from synthesis to a
routed, filled layout with its GDS and hand-off views (`make handoff`). The
flow through placement is checked in CI (floorplan, SRAM reset rule,
constraints, supplies, equivalence of the placed netlist, early sign-off). The
routed layout passes the sign-off command's slack, clocks, sdc, constrained,
exceptions, placement, macros, grid, routing and antenna checks.

Open, each listed in signoff/pending: testbench runs that do not pass yet,
the capacitance of four limit-history read-data nets, the GDS merge (so LVS
and DRC), power and IR drop, gate-level simulation, coverage and mutants. The
design is not signed off.

## Running it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on lock, design and bench, the flow through
detailed placement with its checks, equivalence of the placed netlist with the
RTL, and the early sign-off on the placed layout. `make place` runs the flow
through placement, `make gds` to the routed GDS, `make handoff` builds the
hand-off views, `make congestion` and `make clocks` write the congestion and
clock reports, and `make picture` redraws the layout picture.

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence programs named
in tools/README.rst, which also says which runs each step.

## Documents

- doc/plan.rst: the specification, with the arithmetic, cycle timing,
  clocking, floorplan and sizes.
- doc/interface.rst: ports, packets, registers, memory maps, resets and
  collisions.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: views, pins, supply and scan for the transceiver.
- tb/README.rst: the testbench's runs and what each covers.
- runs/: the run table and records.
