# tomato-clm

tomato_clm is the chirp linearization and monitor block of a 77 GHz radar
transceiver. It drives the synthesizer's digital PLL with a frequency ramp,
measures eight interpolated timestamps of the divided oscillator every cycle
against the ideal ramp, and learns chirp by chirp a per-segment correction that
makes the ramp linear. It also checks the phase error against limits, keeps
histories and a decimated capture, and raises alarms to the safety manager. It
is hardened flat as one hard macro in IHP SG13G2 at 137.5 MHz, with six SRAM
macros. The design is flat, so its sign-off timing is its flat timing.

![Placed layout, run r14](doc/images/placed.png)

Placed layout of run r14, the same as r12's up to the clock tree: the keep-out
(grey, north-west), the six SRAMs
(yellow) with their read registers in the rows over their pins, and registers
coloured by unit: edge lanes red, ramp generator orange, moment network green,
update engine blue, limit monitor purple, configuration brown; gates without a
unit name grey.

## Targets and results

Figures come from run r36, the release run of release 1.5 (`make ECO=item_record
release` in a clean checkout of commit e572cae, runs/r36_release_1_5.rst), unless
another run is named. They describe tomato_clm's layout as handed off in release
1.5: the layout released in 1.1 (run r14, runs/r14_release_1_1_closing.rst),
with spare cells, the held-start fix, the ramp-reset fix and the item-record
mend added in the metal layers alone, so rows of placement and global routing
still come from r14. tomato_clm_c3's figures are in its own section below.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, 3 not applicable | r36 | met |
| Outline goal | die area at most 3,000,000 um2 | 2,984,227 um2 (2045.28 x 1459.08 um) | r36 | met |
| Ramp clock, setup at slow corner with OCV | 7.272 ns, slack >= 0 | +0.751 ns (extracted) | r36 | met |
| Hold, every corner and mode | slack >= 0 | +0.087 ns (func and shift, fast corner) | r36 | met |
| Fabric clock, scan shift | 20 ns, 40 ns | met (within the slacks above) | r36 | met |
| Port budgets, sequencer (DR-10) | input 4.0 ns, output 3.6 ns | slack +1.889 ns from `seq_chirp_start`, +2.051 ns from `seq_profile`, +2.397 ns to `seq_update_busy` (flow's extraction) | r14 layout | met |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | r36 | met |
| Clock trees | skew and insertion per clock and corner | `clk_ramp` slow 1.440 ns mean, registers 0.191 ns spread; fast 0.639, 0.094 (`make clocks`) | r34 | reported, release 1.1 targets met |
| Update deadline at the ports (DR-8) | <= 64 cycles | 51 cycles (bench figure) | r36 | met |
| Throughput | 8 edges per cycle | 8 (bench figure) | r36 | met |
| Static IR drop | <= 1.5% per rail, the block's share of 3% | 0.123% (1.475 mV) at 36.73 mW on the workload, of which 0.60 mW is the SRAMs' access power, an estimate from their datasheets | r36 | met |
| Congestion over the moment network | <= 85% per layer, no overflow | 38.0% worst (Metal2), no overflow, routed database (the ECOs do not route globally again) | r14 | met |
| DRC, main rules | no marker | 0 | r36 | met |
| DRC, the kit's extra rules | no marker | 0 in all nine deck parts; `drc` PASS with the extra rules in, 1 h 33 min (`signoff/tomato_clm_item_record.extra_rules.toml`, `--only drc`, on a copy of the layout) | r36 layout | met |
| DRC, density | kit's rules after fill | not run: the block carries no fill (doc/integration.rst) | | open, left to the chip |
| LVS | clean | 12 of 12 items | r36 | met |
| Equivalence, placed and routed netlists | proved equal to the RTL | `make ECO=item_record equiv-final` EQUIVALENT on the routed netlist against the patched RTL; the sign-off's equiv (against the patched RTL's synthesis) and rtl checks pass; `make equiv` EQUIVALENT on the placed netlist (r14 layout) | r36, r34 | met |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | r36 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 90.0% of 20; the four survivors are those proved equivalent for r14 (`make mutant-proofs`) | r36 | met |
| Gate-level simulation | bench on both netlists, four starts | 24 of 24 | r36 | met |
| Scan shift, four-state reset run | every chain, no unknown control output | pass (eight chains) | r36 | met |
| Size | about 31,000 cells before scan | 43,498 cells at FIT_ORDER 2 (the patched RTL's synthesis; 43,343 for release 1.1's RTL) | r03, r36 | over the estimate, see runs/r03_fit_order.rst |
| Utilization at placement | 46% | 47.02% (cells 807,967 um2, macros 427,038 um2, core 2,931,123 um2, keep-out 304,841 um2) | r14 | met |
| Keep-out, north-west | 30% x 35%, no cells, no routing | blockages on every layer, checked | r14 | met |

## Release 1.5

Release 1.5 mends the item record of release 1.4's ramp-reset fix on both
designs. The bridge's ramp half records the parity of every item that it
completes, and the engine now gives each item that it raises the complement of
the record as its synchronizer shows it, so an item counts as committed only
once the ramp half has done that very item (specification, section Clocks and
resets; interface specification, section Resets). An item cut by a ramp reset
before its commit is answered CODE 6 and leaves the entry unchanged, also right
after another item that a reset left undone, and a read so cut answers zeros.
Every other rule of section Resets stands, among them the two that release 1.4
mended: an item committed at edge `k + 1` is answered as done, and a packet
whose items all committed is answered normally however long its answer waits
for `cfg_out_ready`.

The change is a fourth ECO, `make ECO=item_record` (with
`DESIGN=tomato_clm_c3` for the derivative), on the ramp_reset layouts, in
Metal1 to Metal5 and their vias alone. Its RTL and testbench changes are the
patches in eco/item_record/, applied after those of held_start and ramp_reset
to a copy of the sources. In the layout, the parity's XNOR2 takes its toggle
through a spare NOR2 and a spare gate used as an inverter, from a group that
the ramp-reset fix had already opened (group 28 of tomato_clm, group 49 of
tomato_clm_c3). No cell was added, moved or resized, and no register was
added. The held_start and ramp_reset ECOs stay in the chain that builds this
layout, so no ECO script or patch is left unused. The released RTL, testbench
and flow scripts are unchanged, and the hand-off views under handoff/ are now
those of the item_record layouts. `make ECO=item_record equiv-final` proves
the routed netlists of both designs equal to the patched RTL, now that the
equivalence run names each spare flip-flop after the register that it holds.

The closing runs r34 (tomato_clm) and r35 (tomato_clm_c3), `make [DESIGN=..]
ECO=item_record signoff SIGNOFF_FLAGS="--record -j 8"` in the working build at
commit c2b0df6 with a clean working copy, gave SIGNOFF PASS, 31 checks passed
each (tomato_clm_c3's goals 8 of 8), and recorded their figures in
runs/signoff.csv. Release 1.5 is commit e572cae: `make ECO=item_record
release` (run r36, runs/r36_release_1_5.rst) and `make DESIGN=tomato_clm_c3
ECO=item_record release` (run r37, runs/r37_c3_release_1_5.rst), each in a
clean checkout of it with an empty build and home folder, gave SIGNOFF PASS with the release bars (31 checks passed each),
nothing open (signoff/pending holds no row, and there is no tb/pending), every
figure matching runs/signoff.csv and the committed views equal to the rebuilt
ones. Their final DEFs are byte for byte those of the closing runs. The later
commits add records and documents only; `make ci` on a clean clone of 8c74d38
with an empty home folder exits 0 in 15 minutes.

| Figure | tomato_clm ramp_reset (r30) | item_record (r34) | tomato_clm_c3 ramp_reset (r31) | item_record (r35) |
|---|---|---|---|---|
| Sign-off | PASS, 31 | PASS, 31 | PASS, 31 | PASS, 31 |
| Spares taken by the change | 53 of six groups | 2 of group 28 | 54 of six groups | 2 of group 49 |
| `[frozen]` figures | 0 cells changed, 123 nets rerouted | 0 cells changed, 10 nets rerouted | 0 cells changed, 120 nets rerouted | 0 cells changed, 6 nets rerouted |
| Setup slack, slow corner | +0.751 ns | +0.751 ns, `u_corr_bank1` `read_data[8]` | +0.811 ns | +0.811 ns, `u_corr_bank0` `read_data[34]` |
| Hold slack, fast corner | +0.087 ns | +0.087 ns, `ts_time[5]` | +0.086 ns | +0.086 ns, `ts_time[16]` |
| Clock power | 8.170 mW | 8.170 mW | 8.687 mW | 8.687 mW (goal at most 8.691) |
| Power, of which SRAMs (estimate) | 36.732, 0.602 mW | 36.733, 0.602 mW | 39.461, 0.658 mW | 39.462, 0.658 mW |
| Static IR drop (limit 1.5%) | 0.123% | 0.123% (1.475 mV) | 0.134% | 0.134% (1.604 mV) |
| Coverage, lines and branches | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% | 99.8%, 99.3% |
| Excepted endpoints | 13,072 | 13,072 | 14,270 | 14,270 |
| Synthesized cells (patched RTL) | 43,567 | 43,498 | 47,309 | 47,291 |
| Update deadline | 51 cycles | 51 cycles | 51 cycles | 51 cycles |

Closed:

- Both designs give SIGNOFF PASS for the item_record configuration in recorded
  closing runs (r34 and r35) and in release runs of the release commit (r36
  and r37).
- The testbench's new `reset_ramp` section (two one-item packets in a row,
  each cut by a ramp reset, the first before its commit and the second at
  every ramp edge from its last data word, or its header for a read, to 30
  edges later, for writes and reads of the table and the history, each answer
  checked against one read-back after the second packet) passes at both orders
  on the patched RTL in both simulators and in the sign-off's gate-level runs,
  and fails on release 1.4's RTL with 120 mismatches (tb/README.rst, section
  Two cut packets in a row).
- `make ECO=item_record equiv-final` proves the routed netlist of each design
  equal to the patched RTL (EQUIVALENT, mode replace, scan held off). The
  ramp_reset netlist, named the same way, against the patched RTL is not
  proved, and the prover names the parity logic as the suspect.
- The hand-off views are rebuilt from the item_record layouts and committed;
  the LEF, pin order and insertion delays are unchanged.
- The kit's extra DRC rules on both item_record layouts, each with `signoff
  run signoff/DESIGN_item_record.extra_rules.toml --only drc -D build=COPY -D
  base=COPY -j 4` on a copy of the working build (final DEF byte for byte that
  of release runs r36 and r37), both run at the same time beside the closing
  and release runs: drc PASS, 3 of 3 items, no marker in any of the nine deck
  parts, in 5,571 s for tomato_clm and 5,939 s for tomato_clm_c3. The command
  notes that the SRAMs are the kit's black boxes and that density was not
  checked.

Open for release 1.5:

- Spare coverage: around the configuration unit, 1,830 raster points of
  tomato_clm and 1,570 of tomato_clm_c3 lie beyond 150 um of a whole group, up
  to 307 and 281 um (specification, section Spare cells), as in release 1.4.
- The ramp-reset fix's clock power stays (0.044 mW in tomato_clm, 0.035 mW in
  tomato_clm_c3): the fabric half's answer bank takes the clock while the
  engine waits with a matching record. tomato_clm_c3's clock power goal is
  8.691 mW, release 1.2's bar moved by that measured cost.
- The SDC's reasons for the bounds between the clocks name the bridge's request,
  acknowledge and payloads, not the parity and record, which the same bounds
  cover. The constraints were left as released, since any change to them
  rebuilds the released layouts.
- The engine reads the record when it sees the bridge fall, and takes it as
  settled when it raises an item. Both rest on the clocks' periods and on the
  acknowledge path's two extra registers: the record is final at most 21.8 ns
  after the fall of `rst_ramp_n` (ramp edge `k + 2`), and the value read
  entered the engine's synchronizer at least 40 ns after it. The testbench
  exercises this at the specified clocks only, and no proof covers it.
- Weaknesses of the new testbench section: the first packet is always a write;
  both packets hit the same entry and target; only one-item packets and at
  most two cut packets in a row; `cfg_out_ready` stays high, so the second
  answer is never held across its own reset; one phase of the fall for each
  ramp edge; and a CODE 6 that arrives after the second packet's fall is
  accepted whenever the entry agrees, since the ports do not show the commit
  edge. Release 1.4's weaknesses stand: the commit sweep crosses the commit
  edge once for each of its three phases and the phase between the clocks is
  not controlled; multi-item packets get no sweep; held reads with a pulse of
  2 or 3 cycles and the ready raised early do not tell release 1.3's RTL from
  a mended one; resets stay at least 0.4 ns from clock edges in the zero-delay
  simulation; a stuck packet can keep a run past the watchdog; and with
  `+verilator+error+limit+N` Verilator exits 0 on a failed bench.
- The `offset` run fails at FIT_ORDER 3 in the four-state simulator (25 spread
  errors); it is not one of tomato_clm_c3's configured runs (tb/README.rst).
- Density is not checked (no fill), and the SRAM power is the datasheet
  estimate.

## Release 1.4

Release 1.4 mends the configuration answers across a ramp reset on both
designs: an item that committed before the reset, one at edge `k + 1`
included, is answered as done, and a packet whose items are all done is
answered normally however long its answer waits for `cfg_out_ready`
(interface specification, section Resets; design review DR-4). In release 1.3
a one-item write that the reset met up to eight ramp edges after its commit,
and a read held by `cfg_out_ready` across a reset, got CODE 6. The fix is a
third ECO, `make ECO=ramp_reset` (with `DESIGN=tomato_clm_c3` for the
derivative), on the held_start layouts, in Metal1 to Metal5 and their vias
alone. Its RTL and testbench changes are the patches in eco/ramp_reset/,
applied after held_start's to a copy of the sources: the ramp half records the
parity of each item it completes, in a register that only `rst_fabric_n`
clears, and the engine reads the record through a two-flop synchronizer; two
registers clear on the clock edge instead of at once; and a fall of the bridge
gives CODE 6 only where an item is left undone. The released RTL, testbench
and flow scripts are unchanged, and the hand-off views under handoff/ are now
those of the ramp_reset layouts, with each design's spare list. This release
also gives the block 1.5% per rail of the 3% static IR-drop budget, in the
locked limits of both designs.

The closing runs r30 (tomato_clm) and r31 (tomato_clm_c3), `make [DESIGN=..]
ECO=ramp_reset signoff SIGNOFF_FLAGS="--record -j 8"` in the working build at
commit 0367d89 with the testbench patch and the new views in the working copy,
gave SIGNOFF PASS, 31 checks passed each (tomato_clm_c3's goals 8 of 8), and
recorded their figures in runs/signoff.csv. Release 1.4 is commit a4bdf2c:
`make ECO=ramp_reset release` (run r32, runs/r32_release_1_4.rst) and `make
DESIGN=tomato_clm_c3 ECO=ramp_reset release` (run r33,
runs/r33_c3_release_1_4.rst), each in a clean checkout of it with an empty build
and home folder, gave SIGNOFF PASS with the release bars (31 checks passed
each), nothing open (signoff/pending holds no row, and there is no tb/pending),
every figure matching runs/signoff.csv and the committed views equal to the
rebuilt ones. Their final DEFs are byte for byte those of the closing runs. The
later commits add records and documents only.

| Figure | tomato_clm held_start (r26) | ramp_reset (r30) | tomato_clm_c3 held_start (r25) | ramp_reset (r31) |
|---|---|---|---|---|
| Sign-off | PASS, 30 | PASS, 31 | PASS, 30 | PASS, 31 |
| Spares taken by the fix | 12 of group 26 | 53 of groups 27, 28, 29, 38, 39, 67 | 11 of group 37 | 54 of groups 28, 30, 39, 40, 49, 66 |
| `[frozen]` figures | 0 cells changed, 33 nets rerouted | 0 cells changed, 123 nets rerouted | 0 cells changed, 39 nets rerouted | 0 cells changed, 120 nets rerouted |
| Setup slack, slow corner | +0.752 ns | +0.751 ns, `u_corr_bank1` `read_data[8]` | +0.811 ns | +0.811 ns, `u_corr_bank0` `read_data[34]` |
| Hold slack, fast corner | +0.087 ns | +0.087 ns, `ts_time[5]` | +0.086 ns | +0.086 ns, `ts_time[16]` |
| `clk_ramp` mean, spread (slow) | 1.440, 0.194 ns | 1.440, 0.193 ns | 1.461, 0.211 ns | 1.461, 0.211 ns |
| `clk_fabric` registers | 375 | 379 | 375 | 379 |
| Clock power | 8.126 mW | 8.170 mW | 8.652 mW | 8.687 mW (goal at most 8.691) |
| Power, of which SRAMs (estimate) | 36.642, 0.602 mW | 36.732, 0.602 mW | 39.381, 0.658 mW | 39.461, 0.658 mW |
| Static IR drop (limit 1.5%) | 0.123% | 0.123% (1.475 mV) | 0.134% | 0.134% (1.604 mV) |
| Coverage, lines and branches | | 99.8%, 99.3% | | 99.8%, 99.3% |
| Excepted endpoints | 13,058 | 13,072 | 14,256 | 14,270 |
| Update deadline | 51 cycles | 51 cycles | 51 cycles | 51 cycles |

Checks outside the whole runs, on the same layouts: `make ECO=ramp_reset
exceptions` gives 13,072 excepted endpoints for tomato_clm, 14 more than
release 1.3, from the new crossings (the parity and the record, each under a
bound and a hold-only false path in both modes) and the new and changed reset
pins; `make ECO=ramp_reset sram-accesses` on the patched copy gives the
release's window counts (tomato_clm: 351 reads and 187 writes a correction
bank; tomato_clm_c3: 388 and 201, and 480 moment buffer writes), so the SRAM
power entered stands, and tomato_clm_c3's exceptions come to 14,270, also 14
more; `make ECO=ramp_reset clocks` passes with the release's limits in both
closing runs.

Closed:

- Both designs give SIGNOFF PASS for the ramp_reset configuration in recorded
  closing runs (r30 and r31) and in release runs of the release commit a4bdf2c
  (r32 and r33).
- The testbench's new `reset_ramp` cases (the reset's fall swept over 31 ramp
  edges after a one-item write of the history and of the table, and 16 reads
  held on `cfg_out_ready` across a pulse, each answer checked against the
  entry) pass at both orders on the patched RTL, in both simulators and in the
  sign-off's gate-level runs, and fail on release 1.3's RTL (tb/README.rst).
- The routed netlists are proved equal to the patched RTL's synthesis by the
  sign-off's equiv check, and match the RTL in its rtl check (by proof, but for
  the 128 compare points of the edge lanes' phase error that every run leaves
  to random cycles).
- The hand-off views are rebuilt from the ramp_reset layouts and committed; the
  LEF and pin order are unchanged.
- The kit's extra DRC rules on both ramp_reset layouts, each with `signoff run
  signoff/DESIGN_ramp_reset.extra_rules.toml --only drc -D build=COPY -D
  base=COPY -j 4` on a copy of the working build (final DEF byte for byte that
  of release runs r32 and r33), both run at the same time: drc PASS, 3 of 3
  items, no marker in any of the nine deck parts, in 6,017 s for tomato_clm and
  5,860 s for tomato_clm_c3. The command notes that the SRAMs are the kit's
  black boxes and that density was not checked.

Release 1.4 answers CODE 0 for an item cut by a ramp reset before its commit
when the item before it was also left undone, such as a resent packet that a
second reset cuts: the write is not carried out, and a read returns old data.
Release 1.5 mends that. Release 1.4's other open points carry over to release
1.5's list above, except its equivalence proof, which ended INCONCLUSIVE and
which release 1.5 closes.

## Release 1.3

Release 1.3 adds spare cells to both released layouts and builds the fix of a
start held during an update (design review DR-26) from them, in the metal and
via layers alone, as two ECOs on the released databases: `make ECO=spares` and
`make ECO=held_start`, each with `DESIGN=tomato_clm_c3` for the derivative. The
released RTL, testbench and flow scripts are unchanged, so make rebuilds each
released database first (byte for byte the final DEFs of runs r20 and r21); the
RTL and testbench changes are the patches in eco/held_start/, applied to a copy
of the sources (specification, sections Spare cells and Schedule and deadline;
interface specification, section Sequencer and ramp). Each ECO has its own
sign-off configuration with the same locked limits and a `[frozen]` table. The
hand-off views under handoff/ are those of the held_start layouts, with each
design's spare-cell list (handoff/*.spares).

Release 1.3 is commit 3c9b08c. `make ECO=held_start release` (run r27,
runs/r27_release_1_3.rst) and `make DESIGN=tomato_clm_c3 ECO=held_start release`
(run r28, runs/r28_c3_release_1_3.rst), each in a clean checkout of it with an
empty build folder, gave SIGNOFF PASS with the release bars (31 checks passed
each; tomato_clm_c3's goals 8 of 8), nothing open (signoff/pending holds no row,
and there is no tb/pending), every figure matching runs/signoff.csv and the committed views equal
to the rebuilt ones. Their final DEFs are byte for byte those of the working
build on which the checks below and the kit's extra DRC rules ran. The later
commits add records and documents only.

The closing runs r26 (tomato_clm, clean checkout of 4fe8c4c) and r25
(tomato_clm_c3, clean checkout of f492647) recorded the held_start figures;
the later commits change records, documents and the SRAM-access count of an
ECO only (after f492647 also the fanout repair, which leaves tomato_clm_c3's
layout byte for byte r25's, as its record says), and the layouts rebuilt at
the release commit give hand-off views byte for byte the committed ones. Releases 1.0 to 1.2 stay
buildable from their commits (9c2019a, ef7706c, e802a18); the flow at this
commit also rebuilds the released layouts of 1.1 and 1.2 byte for byte, and
`make release` in a clean checkout of release 1.0's commit, with the sign-off
command of these runs, gave SIGNOFF PASS with every figure equal to that
commit's record (run r29, runs/r29_release_1_0_rebuilt.rst).

| Figure | tomato_clm 1.1 (r21) | spares (r22) | held_start (r26) | tomato_clm_c3 1.2 (r20) | spares (r23) | held_start (r25) |
|---|---|---|---|---|---|---|
| Sign-off | PASS, 30 | PASS, 30 | PASS, 30; release run r27 PASS, 31 | PASS, 30 | PASS, 30 | PASS, 30; release run r28 PASS, 31 |
| Placed cells without spares and their ties, sign-off's count | 52,711 | 52,711 | 52,711 | 57,600 | 57,600 | 57,600 |
| Placed cells with spares and ties | | 54,097 (1,078 + 308) | 54,097 (12 spares taken) | | 59,040 (1,120 + 320) | 59,040 (11 spares taken) |
| Cell area | 882,811 um2 | 900,274 um2 | 900,274 um2 | 961,229 um2 | 979,373 um2 | 979,373 um2 |
| Die area | 2,984,227 um2 | same | same | 3,152,827 um2 | same | same |
| Utilization, sign-off's figure | 44.69% | 45.28% | 45.28% | 44.81% | 45.39% | 45.39% |
| Setup slack, slow corner, worst path | +0.752 ns, `u_corr_bank1` `read_data[8]` | same | same | +0.811 ns, `u_corr_bank0` `read_data[34]` | same | same |
| Hold slack, fast corner, worst path | +0.087 ns, `ts_time[5]` | same | same | +0.086 ns, `ts_time[16]` | same | same |
| `clk_ramp` mean, spread (`make clocks`, slow) | 1.440, 0.194 ns | 1.440, 0.194 ns | 1.440, 0.194 ns | 1.460, 0.211 ns | 1.461, 0.211 ns | 1.461, 0.211 ns |
| Clock power | 8.119 mW | 8.123 mW | 8.126 mW | 8.646 mW | 8.649 mW | 8.652 mW |
| Power, of which SRAMs (estimate) | 36.627, 0.602 mW | 36.634, 0.602 mW | 36.642, 0.602 mW | 39.366, 0.658 mW | 39.373, 0.658 mW | 39.381, 0.658 mW |
| Static IR drop | 0.123% | 0.123% | 0.123% | 0.134% | 0.134% | 0.134% |
| Update deadline | 51 cycles | 51 cycles | 51 cycles | 51 cycles | 51 cycles | 51 cycles |
| Congestion over the moment network, routed | 38.0% (Metal2) | unchanged (global route not redone) | unchanged | 38.6% (Metal2) | unchanged | unchanged |
| `[frozen]` figures | | 1,386 cells added, 0 moved or removed, 708 nets rerouted | 0 cells added, moved, removed or resized; 33 nets rerouted | | 1,440 added, 0 moved or removed, 734 rerouted | 0 cells added, moved, removed or resized; 39 nets rerouted |
| Timing exceptions, excepted endpoints (`make exceptions`) | 13,056 | | 13,058 | 14,254 | | 14,256 |
| The kit's extra DRC rules | no marker (r14) | not run | no marker in nine deck parts (r26 layout, 3 h 13 min) | no marker (r19) | not run | no marker in nine deck parts (r25 layout, 3 h 34 min) |

The held-start fix takes eleven cells of one spare group in each design, and in
tomato_clm a buffer of the same group for a net that it loads past the fanout
limit, and adds no cell. Its register joins a ramp scan chain. Equivalence of each routed
netlist with the patched RTL resynthesized is proved by the sign-off's equiv
check and by `make ECO=held_start equiv-final`. The testbench's held-start cases
run at both orders against the model bit for bit, also in the sign-off's
gate-level runs, and fail on the released RTL (tb/README.rst, after the patch).

Checks outside the whole run, on both final held_start layouts as rebuilt in
the working build (the same final DEFs as runs r27 and r28, hand-off views byte
for byte the committed ones): `make ECO=held_start equiv-final` EQUIVALENT for both designs (no difference
found); `make ECO=held_start exceptions` 13,058 and 14,256
excepted endpoints, two more than the release's, from the new register's reset
pin, which the reset ports reach in shift (one endpoint under the bound and one
under the hold-only false path); `make ECO=held_start sram-accesses` on the
patched copy gives the release's counts (tomato_clm: 351 reads and 187 writes a
correction bank in the window; tomato_clm_c3: 388 and 201, and 480 moment
buffer writes), so the SRAM power entered stands;
`make ECO=held_start clocks` passes with each release's limits (tomato_clm:
mean 1.440 ns, spread 0.194 ns, least SRAM lead 0.008 ns at the fast corner;
tomato_clm_c3: 1.461, 0.211 and 0.031 ns), as in the closing runs. `make equiv`, which proves the placed netlist, has no held_start stage of
its own: the ECOs place nothing, and the placed netlists are the releases'.
As a probe outside make, a stricter reading of the kit's antenna deck, in which
a protection diode counts only at the metal levels that already join it to the
gate (the kit's deck counts it at every level once any metal joins it), ran
once by hand on both final GDS files: no marker in any of its 31 rule
categories (31 and 34 minutes). It is not a project check and was not shown to
flag a bad input.

Closed:

- Both designs give SIGNOFF PASS for the spares configuration (runs r22 and r23,
  recorded), for the held_start configuration in recorded closing runs from a
  clean checkout (runs r26 and r25), and in release runs of the release commit
  3c9b08c (runs r27 and r28). The first closing run of tomato_clm, r24,
  failed on the fanout of one net that the fix extends, which the ECO now
  buffers from the same spare group.
- A held or stuck start never corrupts the table in the testbench at both
  orders, on the RTL and in gate-level simulation, and the new cases fail on the
  released RTL.
- One review by a fresh reader, four findings (DR-35 to DR-38), each fixed and
  covered.
- The kit's extra DRC rules on both final held_start layouts, each with
  `signoff run signoff/DESIGN_held_start.extra_rules.toml --only drc -D
  build=COPY -j 4` on a copy of the layout (the final DEF byte for byte that of
  release runs r27 and r28, the same GDS by `scripts/gds_compare.py`), both
  started at the same time:
  drc PASS, 3 of 3 items, no marker in any of the nine deck parts (front, back,
  wells, extra 0 to 5), in 11,569 s for tomato_clm and 12,820 s for
  tomato_clm_c3, most of it the front-end extra part (extra 0) and the
  latch-up part (extra 4), each on one core. The command
  notes that the SRAMs are the kit's black boxes and that density was not
  checked.

Open for release 1.3:

- Spare coverage: 20 raster points of tomato_clm's read band lie up to 189 um
  from a whole group, and after the fix 198 points of tomato_clm and 273 of
  tomato_clm_c3 around the update engine lie beyond 150 um, up to 206 and
  229 um (plan, section Spare cells).
- The sequencer's rule is now at most 8 starts in any 19 edges (DR-35).
  Releases 1.0 to 1.2 need it for correctness, and their notes gave the weaker
  8 consecutive edges.
- Density is not checked (the block carries no fill), and the SRAM power is the
  datasheet estimate, as in the earlier releases.

## Release 1.2

Release 1.2 holds both designs: tomato_clm as released in 1.1, with its layout
unchanged, and tomato_clm_c3, the derivative at `FIT_ORDER` 3, closed against
its own outline goal (die area at most 3,160,000 um2 in its locked limits) with
its ramp clock balanced again on global-route wires. Release 1.2 is commit
e802a18. `make DESIGN=tomato_clm_c3 release` (run r20,
runs/r20_c3_release_1_2.rst: 30 checks passed) and `make release` (run r21,
runs/r21_release_1_2.rst: 30 checks passed), each in a clean checkout of it,
gave SIGNOFF PASS with the release bars, nothing open (signoff/pending holds no row,
and there is no tb/pending), every figure matching runs/signoff.csv and the committed views
equal to the rebuilt ones. The later commits add records and documents only. The derivative's closing run r19 (`make DESIGN=tomato_clm_c3
signoff SIGNOFF_FLAGS="--record -j 10"` in a clean checkout of commit 130e473)
recorded its figures; runs/r19_c3_closing.rst has its record.

Releases 1.0 (commit 9c2019a) and 1.1 (commit ef7706c) stay buildable from
their commits, each with its own flow and configuration: release 1.2 changed
no locked file of tomato_clm, and its flow rebuilds release 1.1's layout of
tomato_clm byte for byte (compared against a clean build of ef7706c). Release
1.0's commit was not rebuilt for this release.

| Figure | tomato_clm, release 1.1 (r14) | tomato_clm_c3, release 1.2 (r19) |
|---|---|---|
| Fit order, moment accumulators | 2, six | 3, ten |
| Cells after synthesis / after layout without fill | 43,343 / 52,717 | 47,100 / 57,600 |
| Cell area / die area | 882,811 / 2,984,227 um2 | 961,229 / 3,152,827 um2 |
| Die | 2045.28 x 1459.08 um | 2100.96 x 1500.66 um |
| Utilization at placement | 47.02% | 46.97% |
| Power on the workload / of which SRAMs (estimate) | 36.63 / 0.60 mW | 39.37 / 0.66 mW |
| Static IR drop, worst rail | 0.123% | 0.134% (1.60 mV) |
| Setup slack, slow corner | +0.752 ns, correction bank 1 into `read_data[8]` | +0.811 ns, correction bank 0 into `read_data[34]` |
| Hold slack, fast corner | +0.087 ns, `ts_time[5]` into `stamp_time_q[5]` | +0.086 ns, `ts_time[16]` into `stamp_time_q[16]` |
| `clk_ramp` mean insertion, slow (`make clocks`, midpoint) | 1.440 ns | 1.460 ns |
| Same at the late derate / sign-off's own figure | 1.512 / 1.456 ns | 1.533 / 1.490 ns |
| `clk_ramp` register spread, slow / with the SRAM pins | 0.194 / 0.216 ns | 0.211 / 0.270 ns |
| Least SRAM clock lead, slow / fast | 0.021 / 0.008 ns | 0.074 / 0.031 ns |
| Clock power on the workload | 8.12 mW | 8.646 mW |
| Update deadline at the ports | 51 cycles (limit 64) | 51 cycles (limit 64) |
| Congestion over the moment network, routed | 38.0% (Metal2) | 38.6% (Metal2) |
| Learning, segment lengths | 256 cycles or more | 1,024 cycles; 256 only with a large bend |
| The kit's extra DRC rules | no marker (r14 layout) | no marker in nine deck parts (r19 layout, 4 h 1 min) |

Learning comes from the plan (sections Learning law and Learning at order 3,
scripts/learning_loop.py). At order 2 the rms frequency error settles at 13 to
16 LSB at 256-cycle segments and does not settle at 64 cycles. At order 3,
1,024-cycle segments settle at 3.3 to 4.0 LSB (order 2 on the same bent
oscillator: 6.3 to 6.6 LSB), 256-cycle segments find no floor unless the bend
is large, and neither order learns at 64 cycles.

The derivative's clock targets for this release, on its routed and extracted
layout, are all met, with thin margins: mean 1.460 ns (at most 1.47, 0.010 ns
to spare), register spread 0.211 ns (at most 0.234), every SRAM clock at least
0.031 ns ahead of its registers (at least 0.008), clock power 8.646 mW (at
most r16's 8.65 mW, 0.004 mW to spare), setup and hold better than r16's
(+0.758 and +0.082 ns). `make clocks` fails on the first three, and the
sign-off configuration's goals hold the last three in a release. The sign-off
command's own clock arrival figure, also a midpoint but on its own extraction,
reads 1.490 ns, over 1.47 ns; it read 1.518 ns for r16 and 1.456 ns for release
1.1. The cause, the attempts and the fix are in the plan (section Clock
distribution at order 3) and in r19's record.

## Release 1.1

Release 1.1 is commit ef7706c. `make release` in a clean checkout of it gave
SIGNOFF PASS with the sign-off command's release bars (run r15,
runs/r15_release_1_1.rst: 30 checks passed, nothing open in signoff/pending or
tb/pending), including the proof that the committed views equal the rebuilt
ones and that every figure matches runs/signoff.csv from run r14; the later
commits change documents, records and the worst-path script only.

Release 1.1 changes the layout and its records, not the RTL, the testbench or
the constraints' timing: the ramp clock's distribution is designed from the
floorplan and built by script (doc/plan.rst, section Clock distribution;
doc/images/clock_tree.png), a timing ECO stage on the routed database writes
the GDS and views, the SRAMs' access power is in the power and IR figures, and
every timing exception is traced. Figures are r14's against release 1.0's
(r12's layout):

| Figure | Release 1.0 (r12) | Release 1.1 (r14) |
|---|---|---|
| `clk_ramp` mean insertion, slow / fast | 1.791 / 0.749 ns | 1.440 / 0.639 ns |
| Spread of the registers, slow / fast | 0.254 / 0.121 ns | 0.194 / 0.094 ns |
| Spread with the SRAM clock pins, slow / fast | 0.254 / 0.121 ns | 0.216 / 0.106 ns |
| SRAM clock against its own registers' mean, slow | -0.052 to -0.007 ns | -0.093 to -0.021 ns |
| Same, fast | -0.020 to +0.001 ns | -0.045 to -0.008 ns |
| Clock buffers on `clk_ramp` | 2,636 | 1,183 |
| Clock power on the workload | 9.32 mW | 8.12 mW |
| Total power with the SRAM access share (estimate) | 37.74 mW | 36.63 mW |
| Total power without it | 37.16 mW | 36.04 mW |
| Static IR drop, worst rail | 0.133% | 0.123% |
| Setup slack, slow corner | +0.666 ns | +0.752 ns |
| Hold slack, fast corner | +0.053 ns | +0.087 ns |
| Cells after synthesis / without fill after layout | 43,343 / 55,992 | 43,343 / 52,717 |
| Cell area / die area | 895,165 / 2,984,227 um2 | 882,811 / 2,984,227 um2 |

The kit's extra DRC rules, which the whole and release runs leave out above
10,000 cells, ran to the end on a copy of r14's layout (the same final DEF,
byte for byte) with `signoff run signoff/tomato_clm.extra_rules.toml --only drc
-D build=COPY -j 4`: drc PASS, no marker in any of the nine deck parts, in 3
hours 35 minutes (the latch-up part 12,431 s on one core).

Clock figures come from `make clocks`, the rest from the sign-off command;
r12's registers-only spread and SRAM offsets were measured again with the new
`make clocks` on r12's layout, and its power with the SRAM share by a power run
on r12's layout with the SRAM figures entered (doc/plan.rst, section Power).

## Release 1.0

Release 1.0 is commit 9c2019a. `make release` in a clean checkout of it gave
SIGNOFF PASS with the sign-off command's release bars (run r13, 31 checks
passed), on r12's layout: `clk_ramp` built by the tree builder, no ECO stage,
no SRAM access power in the power figure. The commit still builds as it was:
release 1.1 changed the flow, the documents and the sign-off configuration,
not the RTL, the testbench or the locked files.

## tomato_clm_c3, the derivative at FIT_ORDER 3

tomato_clm_c3 is the same RTL built at `FIT_ORDER` 3, a cubic fit with ten
moment accumulators that learns `a0` to `a2`, for a transceiver whose ramp needs
the quadratic term of the correction learned. It is hardened as its own macro
with tomato_clm's ports, pin edges, clocks, modes, keep-out rule, layers,
budgets and targets, and its own outline. The define `TOMATO_CLM_C3` selects the
order and the top name; `make DESIGN=tomato_clm_c3 TARGET` builds it in
build/tomato_clm_c3/ from designs/tomato_clm_c3.json, and
signoff/tomato_clm_c3.toml configures its sign-off (doc/plan.rst, section
Derivative tomato_clm_c3; doc/integration.rst, section tomato_clm_c3).

![tomato_clm_c3 placed, run r16](doc/images/tomato_clm_c3_placed.png)

Outline, from the flow's derivation at 46% utilization (run r16): die
2100.96 um wide and 1500.66 um high, 3,152,827 um2 (1.40:1), core 2085.60 x
1485.54 um, keep-out x 0 to 630.72 um and y 975.24 um to the top. Its locked
limits hold the outline goal (die area at most 3,160,000 um2).

![tomato_clm_c3 clock distribution, run r19](doc/images/tomato_clm_c3_clock_tree.png)

The ramp clock's distribution of run r19 (root red, trunk orange, column
drivers blue, taps green, gates purple, SRAM clock buffers brown). Its tree is
built as tomato_clm's, then balanced again on global-route wires (plan, section
Clock distribution at order 3).

Figures from the closing run r19 (runs/r19_c3_closing.rst) unless another run
is named:

| Target | Specification | Measured | Status |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | met |
| Outline goal | die area at most 3,160,000 um2 | 3,152,827 um2 | met |
| Setup, slow corner with OCV | slack >= 0 (release: not worse than r16's +0.758 ns) | +0.811 ns | met |
| Hold, every corner and mode | slack >= 0 (release: not worse than r16's +0.082 ns) | +0.086 ns | met |
| Update deadline, throughput | <= 64 cycles, 8 edges a cycle | 51 cycles, 8 (bench figures) | met |
| `clk_ramp` mean insertion, slow (`make clocks`) | <= 1.47 ns | 1.460 ns (1.533 at the late derate; sign-off's own figure 1.490) | met on `make clocks`, 0.010 ns to spare |
| `clk_ramp` register spread, slow | <= 0.234 ns | 0.211 ns | met |
| SRAM clock lead, each corner | >= 0.008 ns | 0.074 ns slow, 0.031 ns fast (capture 0) | met |
| Clock power | <= 8.65 mW (r16) | 8.646 mW | met, 0.004 mW to spare |
| Static IR drop | <= 1.5% per rail, the block's share of 3% | 0.134% (1.60 mV) at 39.37 mW, of which 0.66 mW in the SRAMs (access share an estimate) | met |
| Congestion over the moment network | <= 85% per layer, no overflow | 16.6% placed, 38.6% routed (Metal2), no overflow | met |
| DRC main rules, LVS | clean | 0 markers, 12 of 12 | met |
| DRC, the kit's extra rules | no marker | 0 in all nine deck parts; `drc` PASS with the extra rules in (`signoff/tomato_clm_c3.extra_rules.toml`, `--only drc`, on a copy of the layout) | met |
| Cells | <= 62,000 (locked ceiling) | 47,100 after synthesis, 57,600 after layout without fill | met |
| Utilization at placement | 46% | 46.97% | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 99.27% branches; 28 of 30, 18 of 20 | met |
| Equivalence, placed and routed netlists | equal to the RTL | EQUIVALENT, 1,585 compare points each, none open (`make DESIGN=tomato_clm_c3 equiv`, `equiv-final`) | met |
| Scan shift, four-state reset run | pass | pass | met |

Open for tomato_clm_c3, beyond what it shares with tomato_clm below:

- The clock targets are met with thin margins (above), and on the sign-off
  command's own clock arrival figure the mean is 1.490 ns, over 1.47 ns.
- Four SRAM clocks lead their registers by 0.11 to 0.19 ns on global-route
  wires, more than the 0.10 ns aimed at: behind its pad the largest clock
  buffer gives the smallest lead, and a further pad would take the lead below
  it. The spread counted with the SRAM clock pins is 0.270 ns (0.216 ns in
  tomato_clm).
- Learning at 256-cycle segments finds no floor at order 3 when every chirp
  starts at the same phase, and order 3 is worse than order 2 there unless the
  bend is large (plan, section Learning at order 3).

Earlier runs: r16, the first full pass (flow at commit 16eba24, sign-off at
c4fc684), failed only gatesim on the testbench's own timing; r17 judged the
same layout with the mended testbench and gave SIGNOFF PASS
(runs/r16_c3_first_pass.rst, runs/r17_c3_whole_signoff.rst).

tomato_clm itself is unchanged: in its release run r21 at the release commit,
its synthesized netlist, clock-tree DEF, final DEF and routed netlist are byte
for byte those of a clean build of release 1.1 (commit ef7706c), and its GDS
is the same layout by `scripts/gds_compare.py`.

### RTL freeze

The RTL is frozen for both designs at this commit's RTL (last changed in
a0f7352, which declared one array packed with the same function and the same
netlists). A later RTL change needs a reason from a report, a review finding or
a failing test, and must leave each design's netlist equivalent to its frozen
one unless that reason is the change itself. Review finding DR-26 (a held
start pulse) is answered in the interface specification, not in the RTL, for
that reason.

## What is closed and what is open

The closed and open items of releases 1.3 to 1.5 are listed in their sections above.

Closed in release 1.2, for tomato_clm_c3 (run r19 and its release run r20):

- SIGNOFF PASS with its own outline goal in its locked limits, in a recorded
  closing run and in a release run of the release commit.
- Its ramp clock fixed at the causes that run r16's routed arrivals showed,
  without an RTL change, and every clock target of the release met on the
  routed, extracted layout (section Release 1.2), with `make clocks` and the
  configuration's goals holding them.
- The checks that a whole run leaves out, on its final layout: the kit's extra
  DRC rules, both equivalence proofs, the exception trace, the SRAM access
  counts and the clock report (runs/r19_c3_closing.rst).
- Its hand-off views rebuilt from that layout and proved equal to the rebuilt
  ones in both runs; the integration notes take the released figures.
- One review of the clock change and the release notes (design review, DR-30
  to DR-34), each finding fixed before the closing run.

Open for release 1.2: the thin clock margins and the sign-off figure of the
mean above (section tomato_clm_c3), and for both designs the items below.

The closing run r14 (`make signoff SIGNOFF_FLAGS="--record -j 10"` in a clean
checkout of commit da6022a) gave SIGNOFF PASS from the sign-off command (29
checks passed, 5 not applicable), with the outline goal of the locked limits
in, and the project's own scripts in the same run passed (scan shift,
four-state reset run, clock report, routed congestion report, floorplan and
utilization check). `make signoff` then failed at its last step, the worst-path
list, on paths that start at input ports; the script was mended and run again
on the same output. runs/signoff.csv holds r14's figures, and
runs/r14_release_1_1_closing.rst its record: the attempts at the clock
distribution, the ECO stage's changes, the worst paths and the trace of every
timing exception with its endpoint count.

Closed in release 1.1:

- `clk_ramp` distribution planned in the plan (section Clock distribution),
  built by script, and its targets met: mean insertion 1.440 ns at the slow
  corner (at most 1.5; the midpoint of early and late arrival, as release
  1.0's 1.791 was measured, and 1.512 ns at the 5% late derate), spread 0.194 ns for the registers and 0.216 ns with the
  SRAM pins (at most 0.254), every SRAM clock ahead of its own address and
  read-data registers at both corners, clock power 8.12 mW (below 9.3), setup
  and hold better than release 1.0's.
- SRAM access power in the power and IR figures (plan, section Power), marked
  as an estimate from the datasheets.
- A post-route ECO stage (`make eco`), from whose database the GDS and views
  are written.
- The timing exceptions traced: `make exceptions` gives each exception's
  endpoints, and the record explains the rise from 11,928 to 13,056.

Equivalence: `make equiv` and `make equiv-final` prove the placed and the
routed netlist of r14's layout equal to the RTL at all 1,582 compare points
(every output and SRAM pin), with `scan_en` and `scan_mode` at 0 and the RTL
free to power up in any state; none is left open. Registers are not paired in
that proof, so the 128 registers of the lanes' phase-error multiplier are not
proved one by one; for those the sign-off rtl check still rests on 20,000
random cycles, as its note says.

Open, stated plainly:

- Density: the block carries no fill, so the kit's density rules were not run;
  doc/integration.rst says how the transceiver's fill should treat the outline
  and the keep-out, and that the timing views were extracted without fill.
- The SRAM access power is an estimate from the datasheets at the slow corner,
  while the power run is at the typical corner, and an upper bound: the
  datasheet figure is the energy of a write with the read enable high, and the
  wrappers' own reads and writes would give 0.473 mW against 0.585 mW entered
  (plan, section Power; design review DR-23).
- In tomato_clm the clock balance works on placement estimates (the
  derivative balances again on global-route wires); the SRAM leads shrink by up
  to 0.044 ns to extraction, four of six end below the 0.05 ns set on
  estimates, and the smallest lead at the fast corner is 0.008 ns (capture
  buffer 1). The lead is a midpoint figure that the derates on unshared clock
  paths outweigh at the timed checks: the worst setup path, a correction-bank
  read at +0.752 ns, sees the macro's clock 0.08 ns behind its register's
  (DR-21, DR-22).
- Mutants: the draw leaves four survivors that change no output, each with an
  equivalence proof (`make mutant-proofs`, tb/README.rst), under the stated
  assumptions (start from zeros, one clock, scoped units); the proofs are not
  part of CI or of the sign-off command.
- The block is 43,343 cells after synthesis against the plan's estimate of
  31,000 at the lowest fit order the requirements accept, with no function cut
  or padded.
- Learning needs segments of 256 cycles or more (specification, section
  Learning law).
- The RTL raises MOMENT_FULL's clear one edge after its commit (a registered
  release); the ports cannot show the difference. Not changed.
- Releases 1.0 to 1.2: a start pulse held high while an update runs, 9 or more
  edges at order 2 or two shorter pulses close together, makes the update lose
  increments or store another update's coefficients (design review DR-26 and
  DR-35). Their RTL is frozen; the sequencer must keep to at most 8 starts in
  any 19 edges. Release 1.3 fixes it in both designs (section Release 1.3).

## Running it

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command on lock, design, bench, mutants and coverage, the
flow through detailed placement with its checks (constraints of both modes,
supplies, floorplan, SRAM reset rule, reset-on-edge rule), equivalence of the
placed netlist with the RTL, and the early sign-off on the placed layout, for
tomato_clm and then for tomato_clm_c3, each followed by lock, design, bench,
mutants and coverage of its item_record ECO on the patched copy of the sources
(the patches of held_start, ramp_reset and its own).

Every target below takes `DESIGN=tomato_clm_c3` to work on the derivative in
build/tomato_clm_c3/; without it, make builds tomato_clm in build/ exactly as
release 1.1. `make unit-cells` counts the first synthesis's cells by unit, and
`make power-sources` writes a design's IR-drop feed points from its final DEF.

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
mutants equivalent, `make exceptions` counts the endpoints that each timing
exception covers, `make sram-accesses` counts each SRAM's reads and writes on
the workload run for the power figures, `make clock-picture` draws the ramp
clock's distribution, and the kit's extra DRC rules run on a finished layout with
`signoff run signoff/tomato_clm.extra_rules.toml --only drc --out FOLDER`
(signoff/tomato_clm_c3.extra_rules.toml for the derivative; several hours on
one core for the longest deck part; `-D build=FOLDER` judges a copy of the
layout elsewhere).

`ECO=spares`, `ECO=held_start`, `ECO=ramp_reset` or `ECO=item_record` (with
either design) turns the flow targets to that ECO, in build/eco/NAME/
(build/tomato_clm_c3/eco/NAME/): make brings the ECO's base up to date first
(spares, then held_start, then ramp_reset, then item_record), `make
ECO=item_record gds` patches a copy of the sources with the patches of
held_start, ramp_reset and its own into build/eco/item_record/src/,
synthesizes it and builds the change on the ramp_reset layout, and `make ECO=NAME signoff`,
`handoff`, `handoff-commit`, `clocks`, `scan-shift`, `reset-x`, `equiv-final`,
`exceptions`, `sram-accesses` and `function-ci` work on the ECO's layout and
configuration (signoff/DESIGN_NAME.toml). Each fix reports in
build/eco/NAME/pnr/reports/NAME.rpt and lists the spares in
build/eco/NAME/pnr/spare_cells.txt; the extra DRC rules run with
signoff/DESIGN_NAME.extra_rules.toml.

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
  figures of the last whole run of each design.
- designs/tomato_clm_c3.json and signoff/tomato_clm_c3*.toml: the derivative's
  design file and sign-off configuration; designs/tomato_clm_c3.flow.tcl its
  own flow settings (the clock balance on global-route wires and its clock
  limits); handoff/tomato_clm_c3.* its views.
