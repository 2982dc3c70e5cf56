THREADS := 8

# SYNTHESIS
# $(1): log file. The script reads the design, kit and output paths from the environment.
run_synthesis = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(1) 2>&1

# PLACE AND ROUTE
# $(1): stage script, $(2): log file.
run_layout = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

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
run_netlist_simulation = poppy sim --threads $(THREADS) -nospecify -I $(5) $(KIT_SIM_MODELS) $(1) $(2) \
    --top $(3) $(4) 2>&1 | tee $(6)

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck
