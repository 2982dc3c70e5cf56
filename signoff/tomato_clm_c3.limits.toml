# tomato_clm_c3, the chirp linearization and monitor block built at FIT_ORDER 3 (cubic fit,
# ten moment accumulators): the specification's limits, those of tomato_clm, and its own
# outline from the frozen RTL at 46% utilization
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the 31,000-cell estimate before scan, made for the cubic fit

[limits]
ir_drop_pct = 1.5                    # static drop per rail: the block's share of the 3% budget, the transceiver's grid takes the rest

[routing]
top_layer = "Metal5"                 # TopMetal2 belongs to the transceiver
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_ramp"]                  # 137.5 MHz from the synthesizer's reference
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_fabric"]                # 50 MHz, asynchronous to clk_ramp
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]                         # scan shift, 25 MHz on both clock ports
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ts_*"]                      # timestamps, west edge
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["pll_*"]                     # frequency control word, west edge
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["seq_*"]                     # chirp sequencer, east edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]               # seq_update_busy, as the other east-edge ramp outputs

[[timing.port]]
name = ["alarm_*"]                   # safety manager, east edge
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["cfg_*"]                     # configuration packet stream, east edge
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]                         # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# GOALS
[[goal]]
figure = "bench_edges_per_cycle"     # sustained run: timestamps taken into the moment sums per ramp cycle
min = 8.0

[[goal]]
figure = "bench_update_deadline_cycles"   # sustained run: worst last timestamp to last coefficient written
max = 64

[[goal]]
figure = "die_area_um2"              # outline at the frozen RTL: 46% utilization of the core less the keep-out
max = 3160000
