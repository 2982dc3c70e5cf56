THREADS := 8

# SYNTHESIS
# $(1): log file. The script reads the design, kit and output paths from the environment.
run_synthesis = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(1) 2>&1

# PLACE AND ROUTE
# $(1): stage script, $(2): log file.
run_layout = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

# laypnr's hold repair also pads ends that meet the margin, against coupling and variation
# (RSZ-9495). The ECO changes only the ends under the margin.
export ECO_HOLD_REPAIR_OPTIONS := -hold_missed_only

# EQUIVALENCE
# $(1): netlist, $(2): work folder, $(3): log file. Func mode, scan held off.
run_equivalence = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) > $(3) 2>&1

# SIMULATION
# $(1): file list, $(2): top, $(3): seed, $(4): log file.
run_simulation = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# NETLIST SIMULATION
# $(1): netlist, $(2): testbench, $(3): top, $(4): plusargs, $(5): include folder, $(6): log
# file. The cell and SRAM models run with their specify blocks off, so the netlist runs at
# zero delay, and every register starts unknown.
run_netlist_simulation = poppy sim --threads $(THREADS) -nospecify $(DESIGN_DEFINES:%=-D %) -I $(5) $(KIT_SIM_MODELS) $(1) $(2) \
    --top $(3) $(4) 2>&1 | tee $(6)

# TRACED SIMULATION
# $(1): sources, $(2): top, $(3): build folder, $(4): log file. The testbench is built as the
# sign-off builds it, and sram_trace.vlt keeps every signal but the probe's out of the trace.
# This run takes Verilator, because Poppy draws other random streams from the same seeds.
build_traced_simulation = verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL $(DESIGN_DEFINES:%=-D%) --x-initial unique --x-assign unique -j $(THREADS) --top-module $(2) --Mdir $(3) -o bench \
    tools/sram_trace.vlt $(1) > $(4) 2>&1

# $(1): build folder, $(2): plusargs, $(3): log file. Seed 1 fixes the random start values
# and streams, as in the sign-off's runs.
run_traced_simulation = $(1)/bench +verilator+seed+1 $(2) 2>&1 | tee $(3)

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck
