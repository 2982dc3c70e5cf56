# tomato-clm

tomato_clm is the chirp linearization and monitor block of a 77 GHz radar
transceiver. It drives the synthesizer's digital PLL with a frequency ramp,
measures eight interpolated timestamps of the divided oscillator every cycle
against the ideal ramp, and learns chirp by chirp a per-segment correction that
makes the ramp linear. It also checks the phase error against limits, keeps
histories and a decimated capture, and raises alarms to the safety manager. It
is hardened flat as one hard macro in IHP SG13G2 at 137.5 MHz, with six SRAM
macros. The design is flat, so its sign-off timing is its flat timing.

![Placed layout, run r10](doc/images/placed.png)

Placed layout of run r10: the keep-out (grey, north-west), the six SRAMs
(yellow) with their read registers in the rows over their pins, and registers
coloured by unit: edge lanes red, ramp generator orange, moment network green,
update engine blue, limit monitor purple, configuration brown; gates without a
unit name grey.

## Targets and results

Figures come from run r10, the whole sign-off run `make signoff` at commit
5b535d2 (runs/r10_whole_signoff.rst), unless another run is named.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | r10 | met |
| Ramp clock, setup at slow corner with OCV | 7.272 ns, slack >= 0 | +0.702 ns (extracted) | r10 | met |
| Hold, every corner | slack >= 0 | +0.044 ns | r10 | met |
| Fabric clock, scan shift | 20 ns, 40 ns | met (within the slacks above) | r10 | met |
| Port budgets, sequencer (DR-10) | input 4.0 ns, output 3.6 ns | slack +1.730 ns from `seq_chirp_start`, +2.662 ns to `seq_update_busy` | r10 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | pass; SRAM read data at most 14 fF against 64 fF (r07) | r10 | met |
| Clock trees | skew and insertion per clock and corner | `clk_ramp` slow 1.803 ns mean, 0.231 ns spread; fast 0.753, 0.100 | r10 | reported |
| Update deadline at the ports (DR-8) | <= 64 cycles | 51 cycles (bench figure) | r10 | met |
| Throughput | 8 edges per cycle | 8 (bench figure) | r10 | met |
| Static IR drop | <= 3% per rail | 0.11% (1.34 mV), 37.4 mW on the workload | r10 | met |
| Congestion over the moment network | <= 85% per layer, no overflow | 37.9% worst (Metal2), no overflow, routed database | r10 | met |
| DRC | no marker | 0, main rules; the kit's extra rules and density not run | r10 | met, with the gap stated |
| LVS | clean | 12 of 12 items | r10 | met |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | r10 | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85.0% in r10; 93.3%, 85.0% with the bench of commit 790d0b4 (`--only mutants` on the same RTL) | r10 | met |
| Gate-level simulation | bench on both netlists, four starts | 24 of 24 | r10 | met |
| Scan shift, four-state reset run | every chain, no unknown control output | pass | r10 | met |
| Size | about 31,000 cells before scan | 43,479 cells at FIT_ORDER 2 (46,292 at 3) | r03, r10 | over the estimate, see runs/r03_fit_order.rst |
| Utilization at placement | 46% | 47.02% (cells 807,912 um2, macros 427,038 um2, core 2,931,123 um2, keep-out 304,841 um2) | r10 | met |
| Outline | about 1.4:1, width >= 1,820 um | 2045.28 x 1459.08 um (1.40) | r10 | met |
| Keep-out, north-west | 30% x 35%, no cells, no routing | blockages on every layer, checked | r10 | met |

## What is closed and what is open

Signed off: run r10 (`make signoff` at commit 5b535d2) gave SIGNOFF PASS from
the sign-off command, and the project's own scripts in the same run passed
(scan shift, four-state reset run, clock report, routed congestion report,
floorplan and utilization check). `make signoff` in a fresh clone of commit
a6a2f59 (the same RTL and flow) reproduced it: SIGNOFF PASS with 30 checks,
the record check within 2% of runs/signoff.csv, and the same figures. The hand-off views are built by
`make handoff` into build/handoff.

Gaps that the pass leaves, stated plainly:

- DRC in the whole run ran the kit's main rules only. The extra rules are left
  out above 10,000 cells, as at a release; they ran on the r07 layout, where
  seven of nine deck parts were clean and two were stopped unfinished after
  100 minutes. Density rules were not checked.
- The sign-off rtl check rests on 20,000 random cycles for 128 compare points
  of the lanes' phase-error multiplier, which its proof did not decide.
- Five mutants survive within the check's bars with the bench of commit
  790d0b4 (seven in r10); tb/README.rst says what was tried on each and why it
  survives.
- The block is 43,479 cells against the plan's estimate of 31,000 at the
  lowest fit order the requirements accept, with no function cut or padded.
- Learning needs segments of 256 cycles or more (specification, section
  Learning law); at 64-cycle segments the quantization of the timestamps keeps
  the correction from settling.

The RTL is ready to freeze at commit 5b535d2: the figures the outline needs
(cell area with scan 807,912 um2, macro area 427,038 um2, core 2,931,123 um2,
keep-out 304,841 um2, utilization 47.02% at placement) come from run r10, and
CI runs coverage with the bench and mutants. From here an RTL change needs a
reason from a report, a review or a failing test.

## Running it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on lock, design, bench, mutants and coverage, the
flow through detailed placement with its checks (constraints of both modes,
supplies, floorplan, SRAM reset rule, reset-on-edge rule), equivalence of the
placed netlist with the RTL, and the early sign-off on the placed layout.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the scan shift through every chain (`make scan-shift`),
the four-state reset run (`make reset-x`), the clock report with skew and
insertion delay per clock and corner (`make clocks`), the routed congestion
report over the moment network (`make congestion-routed`), the floorplan and
utilization check, and the whole sign-off command. `make place` runs the flow
through placement, `make gds` to the routed GDS, `make handoff` builds the
hand-off views (GDS, LEF, Liberty for both corners, netlist, SPEF, SDC for both
modes, pin order) in build/handoff, and `make picture` redraws the layout
picture.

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
- tb/README.rst: the testbench's runs, the netlist simulations and what each
  covers.
- runs/: the run table and records; runs/signoff.csv holds the recorded
  figures of the last whole run.
