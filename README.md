# tomato-clm

tomato_clm is the chirp linearization and monitor block of a 77 GHz radar
transceiver. It drives the synthesizer's digital PLL with a frequency ramp,
measures eight interpolated timestamps of the divided oscillator every cycle
against the ideal ramp, and learns chirp by chirp a per-segment correction that
makes the ramp linear. It also checks the phase error against limits, keeps
histories and a decimated capture, and raises alarms to the safety manager. It
is hardened flat as one hard macro in IHP SG13G2 at 137.5 MHz, with six SRAM
macros. The design is flat, so its sign-off timing is its flat timing.

![Placed layout, run r12](doc/images/placed.png)

Placed layout of run r12: the keep-out (grey, north-west), the six SRAMs
(yellow) with their read registers in the rows over their pins, and registers
coloured by unit: edge lanes red, ramp generator orange, moment network green,
update engine blue, limit monitor purple, configuration brown; gates without a
unit name grey.

## Targets and results

Figures come from run r12, the whole sign-off run `make signoff` from a clean
checkout of commit e6b2406 (runs/r12_closing_signoff.rst), unless another run
is named.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | r12 | met |
| Outline goal | die area at most 3,000,000 um2 | 2,984,227 um2 (2045.28 x 1459.08 um) | r12 | met |
| Ramp clock, setup at slow corner with OCV | 7.272 ns, slack >= 0 | +0.666 ns (extracted) | r12 | met |
| Hold, every corner and mode | slack >= 0 | +0.053 ns (shift and func, fast corner) | r12 | met |
| Fabric clock, scan shift | 20 ns, 40 ns | met (within the slacks above) | r12 | met |
| Port budgets, sequencer (DR-10) | input 4.0 ns, output 3.6 ns | slack +1.744 ns from `seq_chirp_start`, +1.698 ns from `seq_profile`, +2.508 ns to `seq_update_busy` | r12 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | r12 | met |
| Clock trees | skew and insertion per clock and corner | `clk_ramp` slow 1.791 ns mean, 0.254 ns spread; fast 0.749, 0.121 | r12 | reported |
| Update deadline at the ports (DR-8) | <= 64 cycles | 51 cycles (bench figure) | r12 | met |
| Throughput | 8 edges per cycle | 8 (bench figure) | r12 | met |
| Static IR drop | <= 3% per rail | 0.13% (1.60 mV), 37.2 mW on the workload | r12 | met |
| Congestion over the moment network | <= 85% per layer, no overflow | 38.5% worst (Metal2), no overflow, routed database | r12 | met |
| DRC, main rules | no marker | 0 | r12 | met |
| DRC, the kit's extra rules | no marker | 0 in all nine deck parts; `drc` PASS with the extra rules in, 3 h 15 min (`signoff/tomato_clm.extra_rules.toml`, `--only drc`) | r12 layout | met |
| DRC, density | kit's rules after fill | not run: the block carries no fill (doc/integration.rst) | | open, left to the chip |
| LVS | clean | 12 of 12 items | r12 | met |
| Equivalence, placed and routed netlists | proved equal to the RTL | EQUIVALENT, 1,582 compare points each, no difference | r12 layout | met |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | r12 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 90.0% of 20; the four survivors each proved equivalent (`make mutant-proofs`) | r12 | met |
| Gate-level simulation | bench on both netlists, four starts | 24 of 24 | r12 | met |
| Scan shift, four-state reset run | every chain, no unknown control output | pass (eight chains, 928 flops on each ramp chain, 375 on the fabric chain) | r12 | met |
| Size | about 31,000 cells before scan | 43,343 cells at FIT_ORDER 2 | r03, r12 | over the estimate, see runs/r03_fit_order.rst |
| Utilization at placement | 46% | 47.02% (cells 807,967 um2, macros 427,038 um2, core 2,931,123 um2, keep-out 304,841 um2) | r12 | met |
| Keep-out, north-west | 30% x 35%, no cells, no routing | blockages on every layer, checked | r12 | met |

## Release 1.0

Release 1.0 is commit 9c2019a. `make release` in a clean checkout of it gave
SIGNOFF PASS with the sign-off command's release bars (run r13, 31 checks
passed, nothing open in signoff/pending or tb/pending), including the proof
that the committed views equal the rebuilt ones and the figures' match with
runs/signoff.csv from run r12. The design figures in the table above are r12's,
on the same layout.

- Views: handoff/ holds the LEF, the Liberty views at the slow (1.08 V, 125 C)
  and fast (1.32 V, -40 C) corners, the SDC of func and shift and the pin
  order. `make handoff` rebuilds them with the GDS, netlist, SPEF and scan list
  in build/handoff/. doc/integration.rst says how each was made and how to
  place, connect, time and power the macro.
- Closed: every check of the sign-off command, the kit's extra DRC rules on the
  same layout (run r12), and the project's own scripts.
- Open or unchecked, with reasons, in the next section: density (no fill in the
  block), the four mutants that survive with a proof of their own rather than a
  test, and the 128 multiplier registers that the rtl check leaves on random
  cycles.

## What is closed and what is open

The closing run r12 (`make signoff SIGNOFF_FLAGS="--record -j 10"` in a clean
checkout of commit e6b2406) gave SIGNOFF PASS from the sign-off command (29
checks passed, 5 not applicable), with the outline goal of the locked limits
in, and the project's own scripts in the same
run passed (scan shift, four-state reset run, clock report, routed congestion
report, floorplan and utilization check). runs/signoff.csv holds its figures,
runs/r12_closing_signoff.rst its record with the ten worst setup and five worst
hold paths. The hand-off views are built by `make handoff` into build/handoff.

Since r10 the checks found and we fixed (runs/r11_commit_after_reset.rst):

- an item that still committed after edge `k + 1` of a short fabric reset,
  once the bench held commits to the interface specification, and a reset
  clear through logic that one simulator took a clock edge late (RTL);
- a hold miss of 9 ps in shift from `scan_in[6]` to its chain's first flop,
  which the flow never repaired (flow);
- a reset synchronizer's single held flop that the crossings check refused
  (RTL).

The interface specification now settles what a packet with a bad operation or
target carries, the order of header codes and CODE 6, how the history widens
its extremes, the count copy after a ramp reset, the phase origin's edge, the
edge of MOMENT_FULL and the fabric edges of CODE 6 around a ramp reset, and the
bench checks each against the other reading. The sequencer's learning bound is
derived in the specification (section Learning law, timestamp quantization);
`sequencer` passes on random streams 1 to 48 and `workload` on 1 to 24
(tb/README.rst, Random streams).

The kit's extra DRC rules ran to the end on the closing layout with `signoff
run signoff/tomato_clm.extra_rules.toml --only drc` (the whole run's
configuration with the extra rules in, its own output folder, eight times the
usual patience): drc PASS with no marker in any of the nine deck parts, in 3
hours 15 minutes; the latch-up part took 3 hours 7 minutes on one core. The
whole and release runs leave the extra rules out above 10,000 cells, as the
sign-off command does at a release.

Equivalence: `make equiv` and `make equiv-final` prove the placed and the
routed netlist equal to the RTL at all 1,582 compare points (every output and
SRAM pin), with `scan_en` and `scan_mode` at 0 and the RTL free to power up in
any state; no point is left undecided. Registers are not paired in that
proof, so it covers the effect of the lanes' phase-error multiplier on every
output and SRAM pin, but it does not prove the 128 multiplier registers equal
one by one. For those the sign-off rtl check still rests on 20,000 random
cycles, as its note says.

Open, stated plainly:

- Density: the block carries no fill, so the kit's density rules were not run;
  doc/integration.rst says how the transceiver's fill should treat the outline
  and the keep-out, and that the timing views were extracted without fill.
- Mutants: the closing run's draw leaves four survivors that change no output, each with an
  equivalence proof (`make mutant-proofs`, tb/README.rst), under the stated
  assumptions (start from zeros, one clock, scoped units); the proofs are not
  part of CI or of the sign-off command.
- The block is 43,343 cells against the plan's estimate of 31,000 at the
  lowest fit order the requirements accept, with no function cut or padded.
- Learning needs segments of 256 cycles or more (specification, section
  Learning law).
- The RTL raises MOMENT_FULL's clear one edge after its commit (a registered
  release); the bench's per-edge copies of the model absorb it, and the ports
  cannot show the difference. Not changed.

## Running it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on lock, design, bench, mutants and coverage, the
flow through detailed placement with its checks (constraints of both modes,
supplies, floorplan, SRAM reset rule, reset-on-edge rule), equivalence of the
placed netlist with the RTL, and the early sign-off on the placed layout.

`make release` is `make signoff` with the sign-off command's release bars
(`--release`), in which nothing may be open and the figures are compared with
runs/signoff.csv. `make signoff` rebuilds
everything from a clean checkout to GDS and the hand-off views, runs the scan shift through every chain (`make scan-shift`),
the four-state reset run (`make reset-x`), the clock report with skew and
insertion delay per clock and corner (`make clocks`), the routed congestion
report over the moment network (`make congestion-routed`), the floorplan and
utilization check, and the whole sign-off command. `make place` runs the flow
through placement, `make eco` through the timing ECO on the routed database
(build/pnr/reports/10_eco_changes.rpt lists what it changed), `make gds` to the
GDS of the ECO's database, `make handoff` builds the
hand-off views (GDS, LEF, Liberty for both corners, netlist, SPEF, SDC for both
modes, pin order) in build/handoff, and `make picture` redraws the layout
picture. `make signoff` ends with `make worst-paths`, which lists the run's ten
worst setup and five worst hold paths. Outside it: `make equiv-final` proves the
routed netlist equal to the RTL, `make mutant-proofs` proves the surviving
mutants equivalent, and the kit's extra DRC rules run on a finished layout with
`signoff run signoff/tomato_clm.extra_rules.toml --only drc --out FOLDER`
(several hours on one core for the longest deck part; `-D build=FOLDER` judges
a copy of the layout elsewhere).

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
- doc/integration.rst: views, pins, keep-out, clocks, supply, antennas, fill
  and scan for the transceiver.
- handoff/: the committed views (LEF, Liberty at both corners, SDC of both
  modes, pin order), which every whole run proves equal to the rebuilt ones;
  `make handoff-commit` refreshes them after a layout change.
- tb/README.rst: the testbench's runs, the netlist simulations and what each
  covers.
- runs/: the run table and records; runs/signoff.csv holds the recorded
  figures of the last whole run.
