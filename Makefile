include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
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
export KIT_SLOW_LIBS := $(call kit_view,sg13g2_stdcell_slow_1p08V_125C.lib,lib,sg13g2_stdcell) \
    $(foreach m,$(SRAMS),$(call kit_view,$(m)_slow_1p08V_125C.lib,lib,sg13g2_sram))
# Scan flops come in after the floorplan, latches and three-state cells are not wanted, and
# the only clock gate is the one with a test enable, instantiated in the RTL.
export KIT_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebuf* sg13g2_einv*

# DESIGN
export DESIGN_TOP := $(call design_field,top)
export DESIGN_FILES := $(call design_field,files)

# BUILD FOLDERS
STAMPS := build/stamps
SYNTH_DIR := build/synth
export FLOW_BUILD := build/pnr
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC := constraints/tomato_clm_func.sdc
export SYNTH_STAGES := $(SYNTH_DIR)/stages
export SYNTH_REPORTS := $(SYNTH_DIR)/reports

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/tomato_clm.sdc constraints/tomato_clm_func.sdc tools/tools.mk

# A stage runs again only when the content of its inputs changes: each stage depends on a
# stamp that holds the hashes of its inputs and settings, and the stamp is rewritten only
# when they differ.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan scan pdn global stitch place flow-ci congestion equiv clean-flow \
    ci function-ci early-ci picture

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
global: $(FLOW_BUILD)/4_global.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
place: $(FLOW_BUILD)/6_place.odb

# SYNTHESIS
$(STAMPS)/synth.sum: $(DESIGN_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/tomato_clm.sdc $(SYNTH_SDC) FORCE
	$(call content_stamp,$(KIT_SLOW_LIBS) $(KIT_CELL_LEFS) $(KIT_DONT_USE) $(DESIGN_TOP))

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

# CI
# The flow through placement, held to the constraints of both modes, the floorplan and the
# SRAM reset rule.
flow-ci: $(FLOW_BUILD)/6_place.odb
	CHECK_STAGE=6_place CHECK_MODE=func $(call run_layout,flow/check_stage.tcl,$(FLOW_BUILD)/check_func.log)
	CHECK_STAGE=6_place CHECK_MODE=shift $(call run_layout,flow/check_stage.tcl,$(FLOW_BUILD)/check_shift.log)
	checks/floorplan_check $(FLOW_BUILD)/6_place.def
	checks/sram_async_reset $(SYNTH_NETLIST)
	$(call run_layout,flow/report_congestion.tcl,$(FLOW_BUILD)/congestion.log)

# Global-route use over the moment network, per layer.
congestion: $(FLOW_BUILD)/6_place.odb
	$(call run_layout,flow/report_congestion.tcl,$(FLOW_BUILD)/congestion.log)

# The placed netlist against the RTL, in func.
equiv: $(FLOW_BUILD)/6_place.odb
	$(call run_equivalence,$(FLOW_BUILD)/6_place.v,build/equiv,build/equiv.log)

# Layout picture for the README, from the placed DEF.
picture: $(FLOW_BUILD)/6_place.odb
	PICTURE_DEF=$(FLOW_BUILD)/6_place.def PICTURE_FILE=doc/images/placed.png PICTURE_WIDTH=640 \
	    $${PYTHON_EXE:-python3} flow/picture.py

# The CI run: the bench and the design through the sign-off command, the flow through
# placement with its checks, equivalence of the placed netlist, and the early sign-off on
# the placed layout.
ci: function-ci flow-ci equiv early-ci

function-ci:
	signoff run signoff/tomato_clm.toml --only lock,design,bench --out build/signoff/function

early-ci: $(FLOW_BUILD)/6_place.odb
	signoff run signoff/tomato_clm.toml --early $(FLOW_BUILD)/6_place.def --out build/signoff/early

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(STAMPS) build/equiv build/equiv.log
