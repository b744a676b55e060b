# ppmr_rx: synthesis, layout and sign-off
# The tools that run each step are named in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
THREADS ?= 4
SEGMENTS ?= 4
export THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FILES := $(wildcard constraints/*.sdc)

KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := build/kit/$(SRAM).lef
SRAM_LIB := build/kit/$(SRAM)_TT_1p8V_25C.lib
SYN := build/syn
PNR_DIR := build/pnr
FLOW_DEPS := flow/settings.tcl flow/load.tcl $(SDC_FILES)

.PHONY: all syn units floorplan pdn scan_swap place cts route finish gds modes congestion check-plan ci-place early signoff clean-pnr
.DELETE_ON_ERROR:

all: gds

# run-time copies of the SRAM views
# The LEF gets a gate area on each input so that antenna repair protects
# them, and the Liberty loses the 0.04 ns slew limit that stops repair.
$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(SRAM_LIB): $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
syn: $(SYN)/ppmr_rx.v
$(SYN)/ppmr_rx.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(SYN)
	$(SYNTH_RUN) $(SYN) $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(RTL_FILES) 2>&1 | tee $(SYN)/synth.log; test $${PIPESTATUS[0]} -eq 0

# cells per unit, from a build that keeps the units apart
units: $(SYN)/units/units.txt
$(SYN)/units/units.txt: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/unit_cells.py $(SRAM_LIB)
	mkdir -p $(SYN)/units
	$(SYNTH_RUN) $(SYN)/units $(THREADS) $(SEGMENTS) $(SRAM_LIB) 1 $(RTL_FILES) > $(SYN)/units/synth.log 2>&1
	python3 flow/unit_cells.py $(SYN)/units/ppmr_rx_units.v $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) | tee $@

# layout, one checkpoint a stage
define stage
$(1): $(PNR_DIR)/$(2).odb
$(PNR_DIR)/$(2).odb: flow/$(1).tcl $(3) $(FLOW_DEPS)
	mkdir -p $(PNR_DIR)/logs
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call stage,floorplan,1_floorplan,$(SYN)/ppmr_rx.v $(SRAM_LEF) constraints/pin_order.txt))
$(eval $(call stage,pdn,2_pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage,scan_swap,3_scan,$(PNR_DIR)/2_pdn.odb))
$(eval $(call stage,place,4_place,$(PNR_DIR)/3_scan.odb))
$(eval $(call stage,cts,5_cts,$(PNR_DIR)/4_place.odb))
$(eval $(call stage,route,6_route,$(PNR_DIR)/5_cts.odb))
$(eval $(call stage,finish,7_final,$(PNR_DIR)/6_route.odb))

# GDS streamed by KLayout from the final DEF, with the kit's cell and SRAM layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
LYT := $(PNR_DIR)/klayout.lyt
$(LYT): $(SRAM_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(PNR_DIR)

gds: $(PNR_DIR)/7_final.gds
$(PNR_DIR)/7_final.gds: $(PNR_DIR)/7_final.odb $(LYT)
	$(KLAYOUT) -zz -rd design_name=ppmr_rx -rd in_def=$(PNR_DIR)/7_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_DIR)/logs/7_gds.log; test $${PIPESTATUS[0]} -eq 0

# timing of each mode on a checkpoint (default: the placement)
CHECKPOINT ?= 4_place
modes: $(PNR_DIR)/$(CHECKPOINT).odb
	for mode in func shift capture; do \
	  MODE=$$mode CHECKPOINT=$(CHECKPOINT) $(PNR_RUN) flow/report_modes.tcl 2>&1 | tee $(PNR_DIR)/logs/modes_$(CHECKPOINT)_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

congestion: $(PNR_DIR)/$(CHECKPOINT).odb
	CHECKPOINT=$(CHECKPOINT) $(PNR_RUN) flow/report_congestion.tcl 2>&1 | tee $(PNR_DIR)/logs/congestion_$(CHECKPOINT).log

# floorplan and scan targets on the placed design
check-plan: $(PNR_DIR)/4_place.odb
	CHECKPOINT=4_place $(PNR_RUN) flow/check_plan.tcl

# CI: the flow through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-place: $(PNR_DIR)/4_place.odb
	for mode in func shift capture all; do \
	  MODE=$$mode CHECKPOINT=4_place $(PNR_RUN) flow/check_place.tcl 2>&1 | tee $(PNR_DIR)/logs/check_place_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(MAKE) check-plan

early: $(PNR_DIR)/4_place.odb
	signoff run signoff/ppmr_rx.toml --early $(PNR_DIR)/4_place.def

signoff: $(PNR_DIR)/7_final.gds
	signoff run signoff/ppmr_rx.toml

clean-pnr:
	rm -rf $(PNR_DIR)
