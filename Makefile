include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# DESIGN
# tomato_clm builds from design.json into build/. A derivative, such as tomato_clm_c3 at
# FIT_ORDER 3, takes the same sources with its own defines from designs/NAME.json, and
# builds into build/NAME/ with its own sign-off configuration.
DESIGN ?= tomato_clm
ifeq ($(DESIGN),tomato_clm)
DESIGN_JSON ?= design.json
BUILD ?= build
else
DESIGN_JSON ?= designs/$(DESIGN).json
BUILD ?= build/$(DESIGN)
endif
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) not found for design $(DESIGN))
endif
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
IMAGE_PREFIX := $(if $(filter tomato_clm,$(DESIGN)),,$(DESIGN)_)
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["$(1)"]) if isinstance(d["$(1)"], list) else d["$(1)"])')

# KIT
# The sign-off command reads the kit through the flow platform's copies of its views where
# that has them, so the layout is made from the same files.
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_view = $(firstword $(wildcard $(PLATFORM_VIEWS)/$(2)/$(1)) $(KIT)/$(3)/$(2)/$(1))
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export KIT_TECH_LEF := $(call kit_view,sg13g2_tech.lef,lef,sg13g2_stdcell)
export KIT_CELL_LEFS := $(call kit_view,sg13g2_stdcell.lef,lef,sg13g2_stdcell) \
    $(foreach m,$(SRAMS),$(call kit_view,$(m).lef,lef,sg13g2_sram))
# The SRAM Liberty is the kit's own: the flow platform's copies give the A_DOUT capacitance
# limit as "6.4e-14" in a pF library, which no load meets, and differ in nothing else. The
# sign-off command mends that value when it reads the platform's copies.
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib
export KIT_SLOW_LIBS := $(call kit_view,sg13g2_stdcell_slow_1p08V_125C.lib,lib,sg13g2_stdcell) \
    $(foreach m,$(SRAMS),$(call sram_lib,$(m),slow_1p08V_125C))
export KIT_FAST_LIBS := $(call kit_view,sg13g2_stdcell_fast_1p32V_m40C.lib,lib,sg13g2_stdcell) \
    $(foreach m,$(SRAMS),$(call sram_lib,$(m),fast_1p32V_m55C))
# Scan flops come in after the floorplan, latches and three-state cells are not wanted, and
# the only clock gate is the one with a test enable, instantiated in the RTL.
export KIT_CELL_GDS := $(call kit_view,sg13g2_stdcell.gds,gds,sg13g2_stdcell) \
    $(foreach m,$(SRAMS),$(call kit_view,$(m).gds,gds,sg13g2_sram))
export KIT_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebuf* sg13g2_einv*

export DESIGN_TOP := $(call design_field,top)
export DESIGN_FILES := $(call design_field,files)
export DESIGN_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or []; print(" ".join(d))')
ifneq ($(DESIGN_TOP),$(DESIGN))
$(error $(DESIGN_JSON) builds $(DESIGN_TOP), not $(DESIGN))
endif

# BUILD FOLDERS
# BUILD can point a second working copy of the flow elsewhere.
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
export FLOW_BUILD := $(BUILD)/pnr
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC := constraints/tomato_clm_func.sdc
export SYNTH_STAGES := $(SYNTH_DIR)/stages
export SYNTH_REPORTS := $(SYNTH_DIR)/reports
LAYOUT_BASE := $(FLOW_BUILD)
SIGNOFF_DIR := $(BUILD)/signoff
EQUIV_DIR := $(BUILD)

# ECOS
# An ECO changes a routed database by script and keeps everything else: spares adds spare
# cells to the released layout, held_start builds the fix of the held chirp start from
# them, ramp_reset the fix of the answers across a ramp reset on top of it, and item_record
# the mend of that fix's item record after an item left undone. ECO=NAME
# builds the ECO in $(BUILD)/eco/NAME from its base, which make brings up to date first, and
# judges it with signoff/DESIGN_NAME.toml. An ECO's RTL and testbench changes are patches in
# eco/NAME/, applied to a copy of the sources after those of the ECOs below it.
ECO ?=
ECO_BASE_spares :=
ECO_BASE_held_start := spares
ECO_BASE_ramp_reset := held_start
ECO_BASE_item_record := ramp_reset
eco_chain = $(if $(ECO_BASE_$(1)),$(call eco_chain,$(ECO_BASE_$(1)))) $(1)
ifneq ($(ECO),)
ECO_BASE := $(ECO_BASE_$(ECO))
ECO_DIR := $(BUILD)/eco/$(ECO)
BASE_FLOW_BUILD := $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE)/pnr,$(BUILD)/pnr)
export ECO_BASE_BUILD := $(BASE_FLOW_BUILD)
export FLOW_BUILD := $(ECO_DIR)/pnr
STAMPS := $(ECO_DIR)/stamps
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
SIGNOFF_DIR := $(ECO_DIR)/signoff
EQUIV_DIR := $(ECO_DIR)
ECO_PATCHES := $(foreach eco,$(call eco_chain,$(ECO)),$(sort $(wildcard eco/$(eco)/*.patch)))
ifneq ($(ECO_PATCHES),)
ECO_SOURCE := $(ECO_DIR)/src
SYNTH_DIR := $(ECO_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_STAGES := $(SYNTH_DIR)/stages
export SYNTH_REPORTS := $(SYNTH_DIR)/reports
export DESIGN_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
endif
endif

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(wildcard designs/$(DESIGN_TOP).flow.tcl) constraints/tomato_clm.sdc constraints/tomato_clm_func.sdc tools/tools.mk

# A stage runs again only when the content of its inputs changes: each stage depends on a
# stamp that holds the hashes of its inputs and settings, and the stamp is rewritten only
# when they differ.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE eco-source synth floorplan scan pdn global stitch place flow-ci congestion equiv clean-flow \
    ci function-ci early-ci picture cts route finish gds handoff clocks congestion-routed \
    scan-shift reset-x signoff equiv-final worst-paths mutant-proofs handoff-commit release eco \
    exceptions sram-accesses clock-picture power-sources unit-cells

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
global: $(FLOW_BUILD)/4_global.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
place: $(FLOW_BUILD)/6_place.odb
cts: $(FLOW_BUILD)/7_cts.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

ifeq ($(ECO),)
# SYNTHESIS
$(STAMPS)/synth.sum: $(DESIGN_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/tomato_clm.sdc $(SYNTH_SDC) FORCE
	$(call content_stamp,$(KIT_SLOW_LIBS) $(KIT_CELL_LEFS) $(KIT_DONT_USE) $(DESIGN_TOP) $(DESIGN_DEFINES))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_REPORTS)
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)

# LAYOUT STAGES
$(STAMPS)/1_floorplan.sum: flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(KIT_SLOW_LIBS) $(KIT_CELL_LEFS))
$(STAMPS)/2_scan.sum: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp)
$(STAMPS)/3_pdn.sum: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_scan.odb FORCE
	$(call content_stamp)
$(STAMPS)/4_global.sum: flow/place_global.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call content_stamp)
$(STAMPS)/5_stitch.sum: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_global.odb FORCE
	$(call content_stamp)
$(STAMPS)/6_place.sum: flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_stitch.odb FORCE
	$(call content_stamp)

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan.sum
	@mkdir -p $(FLOW_BUILD)/reports
	$(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/1_floorplan.log)
$(FLOW_BUILD)/2_scan.odb: $(STAMPS)/2_scan.sum
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_BUILD)/2_scan.log)
$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sum
	$(call run_layout,flow/pdn.tcl,$(FLOW_BUILD)/3_pdn.log)
$(FLOW_BUILD)/4_global.odb: $(STAMPS)/4_global.sum
	$(call run_layout,flow/place_global.tcl,$(FLOW_BUILD)/4_global.log)
$(FLOW_BUILD)/5_stitch.odb: $(STAMPS)/5_stitch.sum
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW_BUILD)/5_stitch.log)
$(FLOW_BUILD)/6_place.odb: $(STAMPS)/6_place.sum
	$(call run_layout,flow/place_detail.tcl,$(FLOW_BUILD)/6_place.log)

# CLOCK TREE, ROUTING, ECO AND FINISH
# These stages time hold at the fast corner too. The ECO repairs the routed database on its
# extracted parasitics, and the finish reads the ECO's database.
$(STAMPS)/7_cts.sum: flow/cts.tcl flow/clock_tree.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_place.odb FORCE
	$(call content_stamp,$(KIT_FAST_LIBS))
$(STAMPS)/8_global_route.sum: flow/route_global.tcl flow/clock_tree.tcl $(FLOW_COMMON) $(FLOW_BUILD)/7_cts.odb FORCE
	$(call content_stamp,$(KIT_FAST_LIBS))
$(STAMPS)/9_route.sum: flow/route_detail.tcl $(FLOW_COMMON) $(FLOW_BUILD)/8_global_route.odb FORCE
	$(call content_stamp,$(KIT_FAST_LIBS))
$(STAMPS)/10_eco.sum: flow/eco.tcl $(FLOW_COMMON) $(FLOW_BUILD)/9_route.odb FORCE
	$(call content_stamp,$(KIT_FAST_LIBS))
$(STAMPS)/final.sum: flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/10_eco.odb FORCE
	$(call content_stamp,$(KIT_FAST_LIBS))

$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/7_cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW_BUILD)/7_cts.log)
$(FLOW_BUILD)/8_global_route.odb: $(STAMPS)/8_global_route.sum
	$(call run_layout,flow/route_global.tcl,$(FLOW_BUILD)/8_global_route.log)
$(FLOW_BUILD)/9_route.odb: $(STAMPS)/9_route.sum
	$(call run_layout,flow/route_detail.tcl,$(FLOW_BUILD)/9_route.log)
$(FLOW_BUILD)/10_eco.odb: $(STAMPS)/10_eco.sum
	$(call run_layout,flow/eco.tcl,$(FLOW_BUILD)/10_eco.log)
$(FLOW_BUILD)/final.odb: $(STAMPS)/final.sum
	$(call run_layout,flow/finish.tcl,$(FLOW_BUILD)/final.log)
else
# THE ECO'S SOURCES
# The sources are copied, the ECO's patches applied in order, and the copy's design
# description made to name the copy's files.
ifneq ($(ECO_PATCHES),)
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(DESIGN_JSON) design.json $(wildcard designs/*.json) $(wildcard tb/*.sv) $(wildcard tb/*.rst) $(wildcard rtl/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCE) $(DESIGN_JSON)

eco-source: $(ECO_SOURCE)/design.json

$(STAMPS)/synth.sum: $(ECO_SOURCE)/design.json tools/synth.tcl tools/tools.mk constraints/tomato_clm.sdc $(SYNTH_SDC) FORCE
	$(call content_stamp,$(KIT_SLOW_LIBS) $(KIT_CELL_LEFS) $(KIT_DONT_USE) $(DESIGN_TOP) $(DESIGN_DEFINES) $(shell cat $(DESIGN_FILES) 2>/dev/null | sha256sum))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_REPORTS)
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)

ECO_SYNTH := $(SYNTH_NETLIST)
endif

# THE ECO'S LAYOUT
# The base is brought up to date by its own make, and the ECO runs again when its base
# database, its script, a script that it sources or its netlist changes.
ECO_SCRIPTS := eco/$(ECO).tcl $(if $(ECO),$(shell sed -n "s/^source //p" eco/$(ECO).tcl)) eco/common.tcl eco/settings.tcl
$(STAMPS)/eco.sum: $(ECO_SCRIPTS) $(FLOW_COMMON) $(ECO_SYNTH) FORCE
	$(MAKE) DESIGN=$(DESIGN) ECO=$(ECO_BASE) gds
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) $(BASE_FLOW_BUILD)/final.odb; echo '$(KIT_FAST_LIBS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/final.odb: $(STAMPS)/eco.sum
	@mkdir -p $(FLOW_BUILD)/reports
	cp $(BASE_FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	$(call run_layout,eco/$(ECO).tcl,$(FLOW_BUILD)/$(ECO).log)

$(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/final.odb
endif

$(STAMPS)/gds.sum: flow/gds_merge.py $(FLOW_BUILD)/final.odb FORCE
	$(call content_stamp,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_CELL_GDS))

# The GDS merges the final DEF with the kit's cell and SRAM layouts. The DEF reader only
# warns where it drops a via, a wire or a cell's size, so every warning fails the merge but
# those of the keep-out's blockages, which have no layer in the GDS.
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sum
	GDS_DEF=$(FLOW_BUILD)/final.def GDS_OUT=$@ GDS_TOP=$(DESIGN_TOP) \
	    $${PYTHON_EXE:-python3} flow/gds_merge.py > $(FLOW_BUILD)/gds.log 2>&1
	@dropped=$$(grep '^Warning' $(FLOW_BUILD)/gds.log | grep -v -e "purpose 'BLK'" -e "purpose 'BLOCKAGE'" || true); \
	if [ -n "$$dropped" ]; then \
	    echo "$$dropped" | head -5; \
	    echo "GDS merge: $$(echo "$$dropped" | wc -l) reader warnings in $(FLOW_BUILD)/gds.log"; \
	    exit 1; \
	fi

# HAND-OFF
# The views of the block for the transceiver, each timing view in a session of its own.
HANDOFF := $(if $(ECO),$(ECO_DIR)/handoff,$(BUILD)/handoff)
HANDOFF_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP)_slow_1p08V_125C.lib $(DESIGN_TOP)_fast_1p32V_m40C.lib \
    $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc
handoff: $(FLOW_BUILD)/final.gds flow/timing_view.tcl flow/block_views.tcl flow/handoff_sdc.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/$(DESIGN_TOP).gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/$(DESIGN_TOP).v
	cp $(FLOW_BUILD)/final_slow.spef $(HANDOFF)/$(DESIGN_TOP)_slow.spef
	cp $(FLOW_BUILD)/final_fast.spef $(HANDOFF)/$(DESIGN_TOP)_fast.spef
	cp $(FLOW_BUILD)/scan_chains.txt $(HANDOFF)/$(DESIGN_TOP).scan
	VIEW_DIR=$(HANDOFF) $(call run_layout,flow/block_views.tcl,$(HANDOFF)/block_views.log)
	VIEW_DIR=$(HANDOFF) VIEW_CORNER=slow $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_slow.log)
	VIEW_DIR=$(HANDOFF) VIEW_CORNER=fast $(call run_layout,flow/timing_view.tcl,$(HANDOFF)/timing_fast.log)
	VIEW_DIR=$(HANDOFF) VIEW_MODE=func $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF)/sdc_func.log)
	VIEW_DIR=$(HANDOFF) VIEW_MODE=shift $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF)/sdc_shift.log)
	for view in $(HANDOFF_VIEWS); do \
	    sed -i -e '1s|^# generated-by: .*|# Generated by make handoff from the routed database.|' \
	        -e '1s|^/\* generated-by: .* \*/$$|/* Generated by make handoff from the routed database. */|' $(HANDOFF)/$$view; \
	    head -1 $(HANDOFF)/$$view | grep -q 'Generated by make handoff' || { echo "$$view: no header"; exit 1; }; \
	done
	sed -i '1i # Generated by make handoff from the routed database.' $(HANDOFF)/$(DESIGN_TOP).pins
	$(if $(ECO),cp $(FLOW_BUILD)/spare_cells.txt $(HANDOFF)/$(DESIGN_TOP).spares)
	ls -l $(HANDOFF)

# The views that the transceiver reads are committed under handoff/, and every whole run
# proves them equal to the ones just built. After a change to the layout, this copies the
# new ones there.
handoff-commit: handoff
	mkdir -p handoff
	for view in $(HANDOFF_VIEWS) $(DESIGN_TOP).pins $(if $(ECO),$(DESIGN_TOP).spares); do cp $(HANDOFF)/$$view handoff/$$view; done

# IR-DROP FEED POINTS
# The sign-off configuration's feed points at the crossings of the block's TopMetal1 straps
# with the transceiver's TopMetal2 straps, from the final DEF. Rerun after an outline change.
power-sources: $(FLOW_BUILD)/final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW_BUILD)/final.def signoff/$(DESIGN).power.toml

# ROUTED REPORTS
# Clock arrivals per clock and corner on the final layout, and global-route use over the
# moment network on the routed database's global route.
clocks: $(FLOW_BUILD)/final.odb
	CLOCK_STAGE=final $(call run_layout,flow/report_clocks.tcl,$(FLOW_BUILD)/clocks.log)

congestion-routed: $(LAYOUT_BASE)/8_global_route.odb
	FLOW_BUILD=$(LAYOUT_BASE) CONGESTION_STAGE=8_global_route $(call run_layout,flow/report_congestion.tcl,$(FLOW_BUILD)/congestion_routed.log)

# TIMING EXCEPTIONS
# The endpoints that each exception covers in each mode, and their sum, on the routed
# database or on another stage's (EXCEPTIONS_STAGE=6_place).
EXCEPTIONS_STAGE ?= final
EXCEPTION_MODES := func shift
exceptions: $(FLOW_BUILD)/$(EXCEPTIONS_STAGE).odb scripts/exceptions.tcl scripts/exceptions_total.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	for mode in $(EXCEPTION_MODES); do \
	    EXCEPTIONS_MODE=$$mode EXCEPTIONS_STAGE=$(EXCEPTIONS_STAGE) \
	    EXCEPTIONS_TABLE=$(FLOW_BUILD)/reports/exceptions_$$mode.tsv \
	        $(call run_layout,scripts/exceptions.tcl,$(FLOW_BUILD)/exceptions_$$mode.log) || exit 1; \
	done
	tclsh scripts/exceptions_total.tcl $(EXCEPTION_MODES:%=$(FLOW_BUILD)/reports/exceptions_%.tsv) \
	    | tee $(FLOW_BUILD)/reports/exceptions.txt

# CELLS BY UNIT
# The first synthesis's cells by unit, each gate counted with the registers that it feeds.
unit-cells: $(SYNTH_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $(SYNTH_NETLIST) | tee $(SYNTH_REPORTS)/unit_cells.txt

# CI
# The flow through placement, held to the constraints of both modes, the floorplan and the
# SRAM reset rule.
flow-ci: $(FLOW_BUILD)/6_place.odb
	CHECK_STAGE=6_place CHECK_MODE=func $(call run_layout,flow/check_stage.tcl,$(FLOW_BUILD)/check_func.log)
	CHECK_STAGE=6_place CHECK_MODE=shift $(call run_layout,flow/check_stage.tcl,$(FLOW_BUILD)/check_shift.log)
	checks/floorplan_check $(FLOW_BUILD)/6_place.def
	checks/sram_async_reset $(SYNTH_NETLIST)
	checks/reset_on_edges $(SYNTH_NETLIST)
	$(call run_layout,flow/report_congestion.tcl,$(FLOW_BUILD)/congestion.log)

# Global-route use over the moment network, per layer.
congestion: $(FLOW_BUILD)/6_place.odb
	$(call run_layout,flow/report_congestion.tcl,$(FLOW_BUILD)/congestion.log)

# The placed and the routed netlist against the RTL, in func.
equiv: $(FLOW_BUILD)/6_place.odb
	$(call run_equivalence,$(FLOW_BUILD)/6_place.v,$(BUILD)/equiv,$(BUILD)/equiv.log)

equiv-final: $(FLOW_BUILD)/final.odb
	$(call run_equivalence,$(FLOW_BUILD)/final.v,$(EQUIV_DIR)/equiv_final,$(EQUIV_DIR)/equiv_final.log)

# Layout picture for the README, from the placed DEF.
picture: $(FLOW_BUILD)/6_place.odb
	PICTURE_DEF=$(FLOW_BUILD)/6_place.def PICTURE_FILE=doc/images/$(IMAGE_PREFIX)placed.png PICTURE_WIDTH=640 \
	    $${PYTHON_EXE:-python3} flow/picture.py

# Picture of the ramp clock's distribution on the final layout.
clock-picture: $(FLOW_BUILD)/final.odb
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_FILE=doc/images/$(IMAGE_PREFIX)clock_tree.png PICTURE_WIDTH=900 \
	    $${PYTHON_EXE:-python3} flow/clock_picture.py

# The CI run: the bench and the design through the sign-off command, the flow through
# placement with its checks, equivalence of the placed netlist, and the early sign-off on
# the placed layout, for tomato_clm and then for tomato_clm_c3, each followed by the bench of
# its item_record ECO on the patched copy of the sources, which holds the patches of every
# ECO below it.
ci: function-ci flow-ci equiv early-ci
ifeq ($(DESIGN),tomato_clm)
	$(MAKE) ECO=item_record function-ci
	$(MAKE) DESIGN=tomato_clm_c3 function-ci flow-ci equiv early-ci
	$(MAKE) DESIGN=tomato_clm_c3 ECO=item_record function-ci
endif

function-ci: $(if $(ECO_SOURCE),$(ECO_SOURCE)/design.json)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/function

early-ci: $(FLOW_BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_place.def --out $(SIGNOFF_DIR)/early

# NETLIST SIMULATION
# The scan shift through every chain and the four-state reset run, on the routed netlist.
# SIM_NETLIST and SCAN_CHAINS may name the files of another build; both must come from the
# same run.
SIM_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SIM_DIR := $(if $(ECO),$(ECO_DIR),$(BUILD))/sim
KIT_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v)
KIT_SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_SRAM_MODELS)

$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
ifeq ($(ECO),)
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/5_stitch.odb
endif

# The testbench checks every listed flop by instance name, from a list written here each
# run so that it always follows SCAN_CHAINS.
scan-shift: $(SIM_NETLIST) $(SCAN_CHAINS) tb/netlist/scan_shift_tb.sv
	@mkdir -p $(SIM_DIR)
	awk '/^chain /{chain = $$2; position = 0} /^  /{printf "check_flop(%d, %d, dut.\\%s .Q);\n", chain, position++, $$1}' \
	    $(SCAN_CHAINS) > $(SIM_DIR)/scan_flops.svh
	$(call run_netlist_simulation,$(SIM_NETLIST),tb/netlist/scan_shift_tb.sv,scan_shift_tb,+chains=$(SCAN_CHAINS),$(SIM_DIR),$(SIM_DIR)/scan_shift.log)
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan_shift.log

reset-x: $(SIM_NETLIST) tb/netlist/reset_x_tb.sv
	@mkdir -p $(SIM_DIR)
	$(call run_netlist_simulation,$(SIM_NETLIST),tb/netlist/reset_x_tb.sv,reset_x_tb,,$(SIM_DIR),$(SIM_DIR)/reset_x.log)
	grep -q '^RESET X PASS' $(SIM_DIR)/reset_x.log

# SRAM ACCESSES
# The workload run of the testbench on the RTL, with its plusargs and clock period from
# design.json as the sign-off gives them, and a probe bound to the testbench that traces the
# SRAM enables. The reads and writes of each macro are counted from the trace. With an ECO
# that patches the sources, the run takes the patched copy of the RTL and testbench.
SRAM_DIR := $(if $(ECO),$(ECO_DIR),$(BUILD))/sram
bench_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); $(1)')
BENCH_TOP := $(call bench_field,print(d["bench"]["top"]))
BENCH_FILES := $(call bench_field,print(" ".join(d["bench"]["files"])))
WORKLOAD_PLUSARGS := $(call bench_field,print(" ".join(p for p in d["bench"]["plusargs"] if p.startswith("+test=workload")))) \
    +period_ns=$(call bench_field,print(d["clocks"][0]["period_ns"]))
ifneq ($(ECO_SOURCE),)
BENCH_FILES := $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))
$(ECO_SOURCE)/%: $(ECO_SOURCE)/design.json ;
endif
SRAM_TRACE_SOURCES := $(KIT_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v $(DESIGN_FILES) $(BENCH_FILES) scripts/sram_trace_probe.sv

$(SRAM_DIR)/obj/bench: $(SRAM_TRACE_SOURCES) tools/sram_trace.vlt tools/tools.mk $(DESIGN_JSON)
	@mkdir -p $(SRAM_DIR)
	$(call build_traced_simulation,$(SRAM_TRACE_SOURCES),$(BENCH_TOP),$(SRAM_DIR)/obj,$(SRAM_DIR)/build.log)

sram-accesses: $(SRAM_DIR)/obj/bench
	rm -f $(SRAM_DIR)/workload.vcd $(SRAM_DIR)/workload.log
	$(call run_traced_simulation,$(SRAM_DIR)/obj,$(WORKLOAD_PLUSARGS) +sram_trace=$(SRAM_DIR)/workload.vcd,$(SRAM_DIR)/workload.log)
	grep -q '^test workload: ' $(SRAM_DIR)/workload.log
	grep -q '^BENCH PASS$$' $(SRAM_DIR)/workload.log
	python3 scripts/sram_accesses.py $(SRAM_DIR)/workload.vcd $(SRAM_DIR)/workload.log | tee $(SRAM_DIR)/accesses.txt

# MUTANT PROOFS
# Survivors of the sign-off's mutant draw that no test can reach, each proved equivalent to
# the RTL, and wrong changes that the same proofs must find.
PROOF_DIR := $(BUILD)/proofs
PROVED_MUTANTS := capture_read_pending_1 limit_last_q2_unreset ramp_start_mid_unreset round_shift_bit31_0 \
    round_scale_31_unreachable
WRONG_MUTANTS := capture_read_pending_0 limit_last_q2_set ramp_start_mid_set round_shift_bit31_0_any_scale \
    round_scale_26_unreachable

mutant-proofs: $(PROVED_MUTANTS:%=$(PROOF_DIR)/%.equivalent) $(WRONG_MUTANTS:%=$(PROOF_DIR)/%.different)

$(PROOF_DIR)/%.equivalent: FORCE
	proofs/prove.sh $* $(PROOF_DIR)/$* equivalent

$(PROOF_DIR)/%.different: FORCE
	proofs/prove.sh $* $(PROOF_DIR)/$* different

# SIGN-OFF
# Every result from the sources to GDS and the hand-off views, then the sign-off command
# and the project's own checks on the routed design. Each step runs even when an earlier
# one fails, and the target fails when any did. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= -j 10
signoff: $(FLOW_BUILD)/final.gds
	status=0; \
	$(MAKE) handoff > $(BUILD)/handoff.log 2>&1 || { echo "FAIL: handoff views"; status=1; }; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) clocks || status=1; \
	$(MAKE) congestion-routed || status=1; \
	checks/floorplan_check $(LAYOUT_BASE)/6_place.def || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full || status=1; \
	$(MAKE) worst-paths || status=1; \
	exit $$status

# RELEASE
# The whole run with the sign-off command's release bars, in which nothing may be open. A
# release compares its figures with runs/signoff.csv, which a whole run with --record writes.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_JOBS)"

# The sign-off run's ten worst setup paths in func at the slow corner and five worst hold
# paths at the fast corner, for the run record.
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/full --corner slow_1p08V_125C --delay max --count 10 \
	    --log $(SIGNOFF_DIR)/worst_setup.log > $(SIGNOFF_DIR)/worst_setup.txt
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/full --corner fast_1p32V_m40C --delay min --count 5 \
	    --log $(SIGNOFF_DIR)/worst_hold.log > $(SIGNOFF_DIR)/worst_hold.txt
	cat $(SIGNOFF_DIR)/worst_setup.txt $(SIGNOFF_DIR)/worst_hold.txt

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(STAMPS) $(BUILD)/equiv $(BUILD)/equiv.log $(SIM_DIR)
