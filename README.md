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

Figures come from run r04 at commit 802edae (runs/README.rst) unless a row
names another run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Ramp clock, setup at slow corner | 7.272 ns, WNS >= 0 | -0.014 ns placed, ideal clocks | open: not routed |
| Trial placement within 5% of the period | WNS >= -0.36 ns | -0.014 ns | met |
| Fabric clock | 20 ns | met placed | open: not routed |
| Hold at fast and slow corners | >= 0 | not timed | open |
| Size | about 31,000 cells before scan | 42,554 cells at FIT_ORDER 2 (46,292 at 3) | over the estimate, see runs/r03_fit_order.rst |
| Utilization at placement | 46% | 46.91% | met |
| Outline | about 1.4:1, width >= 1,820 um | 2032.80 x 1451.52 um (1.40) | met |
| Keep-out, north-west | 30% x 35%, no cells, no routing | blockages on every layer, checked | met (placement) |
| Congestion over the moment network | <= 85% per layer, no overflow | 17.2% worst (Metal4), 0 overflow | met at placement |
| Update deadline at the ports | <= 64 cycles | 51 by design; bench figure not yet measured | open |
| Throughput | 8 edges per cycle | bench figure not yet measured | open |
| Static IR drop | <= 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| Sign-off | SIGNOFF PASS | lock and design pass; bench open | not signed off |

## What is closed and what is open

Closed: the specification, the review table, the full RTL of the six units, the
reference model, constraints for both modes, and the flow through detailed
placement with its checks (floorplan, SRAM reset rule, constraints, supplies,
equivalence of the placed netlist, early sign-off).

Open: the testbench's runs do not all pass yet (signoff/pending lists each
miss), and nothing after placement has been run: clock trees, routing,
parasitic timing, power, IR drop, DRC, LVS and the whole sign-off run. The
design is not signed off.

## Running it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on lock, design and bench, the flow through
detailed placement with its checks, equivalence of the placed netlist with the
RTL, and the early sign-off on the placed layout. `make place` runs the flow
alone, `make congestion` writes the congestion report, and `make picture`
redraws the layout picture.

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
