# ppmr_rx: synthesis, layout and sign-off
# The tools that run each step are named in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
THREADS ?= 8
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
FLOW_DEPS := flow/settings.tcl flow/load.tcl flow/extraction.tcl flow/fill.tcl flow/fill_clearance.tcl flow/capture_registers.tcl $(SDC_FILES)

.PHONY: all syn units floorplan pdn scan_swap place cts groute route finish eco gds picture modes congestion check-plan ci-place early signoff clean-pnr
.DELETE_ON_ERROR:

all: gds picture eco-insertion-gds r20-gds r22-gds

# run-time copies of the SRAM views
# The LEF gets a gate area on each input so that antenna repair protects
# them, and the Liberty loses the 0.04 ns slew limit that stops repair.
$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(SRAM_LIB): $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Results follow the content of their inputs, not their dates: each has a
# stamp holding a hash of its inputs, rewritten only when that hash changes.
STAMPS := $(PNR_DIR)/stamps
define hash_inputs
@mkdir -p $(@D); hash=$$(sha256sum $(filter-out FORCE,$^) | cut -c1-64 | sha256sum | cut -c1-64); \
  test "$$hash" = "$$(cat $@ 2>/dev/null)" || echo $$hash > $@
endef
.PHONY: FORCE
FORCE:

# synthesis
syn: $(SYN)/ppmr_rx.v
$(SYN)/stamp.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_LIB) FORCE
	$(hash_inputs)
$(SYN)/ppmr_rx.v: $(SYN)/stamp.sha
	mkdir -p $(SYN)
	$(SYNTH_RUN) $(SYN) $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(RTL_FILES) 2>&1 | tee $(SYN)/synth.log; test $${PIPESTATUS[0]} -eq 0

# cells per unit, from a build that keeps the units apart
units: $(SYN)/units/units.txt
$(SYN)/units/units.txt: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/unit_cells.py $(SRAM_LIB)
	mkdir -p $(SYN)/units
	$(SYNTH_RUN) $(SYN)/units $(THREADS) $(SEGMENTS) $(SRAM_LIB) 1 $(RTL_FILES) > $(SYN)/units/synth.log 2>&1
	python3 flow/unit_cells.py $(SYN)/units/ppmr_rx_units.v $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) | tee $@

# layout, one checkpoint a stage; the folders reach the scripts through the
# environment
export PNR_DIR
export SYN_DIR := $(SYN)
HOLD_MODES := func capture shift
run_stage = $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
run_hold = for mode in $(HOLD_MODES); do \
	  MODE=$$mode CHECKPOINT=$(1) $(PNR_RUN) flow/hold.tcl 2>&1 | tee $(PNR_DIR)/logs/$(1)_hold_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# stage target, script, checkpoint, inputs, and "hold" for hold repair in
# each mode after the script
define stage
$(1): $(PNR_DIR)/$(3).odb
$(STAMPS)/$(3).sha: flow/$(2).tcl $(4) $(FLOW_DEPS) Makefile tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash_inputs)
$(PNR_DIR)/$(3).odb: $(STAMPS)/$(3).sha
	mkdir -p $(PNR_DIR)/logs
	$$(call run_stage,$(2),$(3))
	$(if $(5),$$(call run_hold,$(3)))
endef

$(eval $(call stage,floorplan,floorplan,1_floorplan,$(SYN)/ppmr_rx.v $(SRAM_LEF) constraints/pin_order.txt))
$(eval $(call stage,pdn,pdn,2_pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call stage,scan_swap,scan_swap,3_scan,$(PNR_DIR)/2_pdn.odb))
$(eval $(call stage,place,place,4_place,$(PNR_DIR)/3_scan.odb flow/scan_stitch.tcl))
$(eval $(call stage,cts,cts,5_cts,$(PNR_DIR)/4_place.odb flow/hold.tcl,hold))
$(eval $(call stage,groute,route,6_groute,$(PNR_DIR)/5_cts.odb flow/hold.tcl,hold))
$(eval $(call stage,route,detail_route,6_route,$(PNR_DIR)/6_groute.odb))
$(eval $(call stage,finish,finish,7_final,$(PNR_DIR)/6_route.odb))

# ECO on the routed database, one round a mode. A round with nothing failing
# changes nothing, and the last adds the fill and fails on any routing or
# antenna fault.
eco: $(PNR_DIR)/8_eco.odb
$(STAMPS)/8_eco.sha: flow/eco.tcl $(PNR_DIR)/6_route.odb $(FLOW_DEPS) Makefile tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)
$(PNR_DIR)/8_eco.odb: $(STAMPS)/8_eco.sha
	mkdir -p $(PNR_DIR)/logs
	input=6_route; last=$(lastword $(HOLD_MODES)); for mode in $(HOLD_MODES); do \
	  MODE=$$mode ECO_INPUT=$$input ECO_LAST=$$([ $$mode = $$last ] && echo 1 || echo 0) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/8_eco_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; input=8_eco; \
	done

# GDS streamed by KLayout from a DEF, with the kit's cell and SRAM layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
LYT := $(PNR_DIR)/klayout.lyt
# The platform's map has no entry for metal fill, so fill would land on the
# routing layers' own numbers. Each layer's fill goes to its mask layer,
# datatype 28, as the kit defines it.
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
$(LYT): $(SRAM_LEF) Makefile
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(PNR_DIR)
	sed -i "/<lefdef>/,/<\/lefdef>/s|<layer-map>layer_map('|<layer-map>layer_map($(FILL_LAYERS);'|" $@
	test $$(grep -c "met5.FILL : 59/28" $@) -eq 1

define stream
$(PNR_DIR)/$(1).gds: $(PNR_DIR)/$(1).odb $(LYT)
	$(KLAYOUT) -zz -rd design_name=ppmr_rx -rd in_def=$(PNR_DIR)/$(1).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_DIR)/logs/$(1)_gds.log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call stream,7_final))
$(eval $(call stream,8_eco))

gds: $(PNR_DIR)/7_final.gds $(PNR_DIR)/8_eco.gds

# layout picture of the final database for the documents
picture: doc/images/ppmr_rx_layout.png
doc/images/ppmr_rx_layout.png: $(PNR_DIR)/8_eco.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(PNR_DIR)/logs/picture.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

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

# The whole sign-off: release 1.5 and release 2.3 at both grades, each with
# the project's own checks of what sign-off does not measure, the read
# capture check on each release's RTL with its mutant, and the status reads
# at both grades with their planted faults. Every one runs, and the
# target fails if any of them failed. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv.
signoff:
	status=0; \
	$(MAKE) release-1-4-tables || status=1; \
	$(MAKE) signoff-eco-insertion || status=1; \
	$(MAKE) signoff-r23 || status=1; \
	$(MAKE) check-capture || status=1; \
	$(MAKE) check-capture-mutant || status=1; \
	$(MAKE) check-status-reads || status=1; \
	$(MAKE) check-status-reads-faults || status=1; \
	$(MAKE) check-status-unit || status=1; \
	$(MAKE) check-status-unit-faults || status=1; \
	$(MAKE) check-reset-phases || status=1; \
	exit $$status

# Releases 1.1 to 1.4, superseded by release 1.5, and releases 2.1 and 2.2,
# superseded by release 2.3, signed off again with their own checks.
.PHONY: signoff-superseded
signoff-superseded: $(PNR_DIR)/8_eco.gds
	status=0; \
	$(MAKE) signoff-r20 || status=1; \
	$(MAKE) signoff-r22 || status=1; \
	signoff run signoff/ppmr_rx.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-netlist NETLIST=$(PNR_DIR)/8_eco.v || status=1; \
	$(MAKE) check-clocks CLOCK_CHECKPOINT=$(PNR_DIR)/8_eco.odb || status=1; \
	$(MAKE) check-shift-paths || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-fifo-reset || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-eco-clock || status=1; \
	$(MAKE) signoff-eco-power || status=1; \
	$(MAKE) check-capture-netlist CAPTURE_NETLIST=$(PNR_DIR)/11_eco_power.v || status=1; \
	exit $$status

clean-pnr:
	rm -rf $(PNR_DIR)

# own checks of the netlist and of the clock trees
include tests/netlist.mk
include flow/clocks.mk

# equivalence, hand-off views and the shift false path check
include tools/equiv.mk
include flow/handoff.mk

# releases 1.2 to 1.4, ECOs on the routed database
include eco/eco.mk
include eco/clock.mk
include eco/power.mk
include eco/insertion.mk

# release 2.0, the 100 MHz grade
include flow/release_2_0.mk
include tests/grade.mk
include tests/sram_gating.mk
include tests/capture_timing.mk
include tests/datapath.mk
include tests/dropin.mk
include tests/eco_faults.mk
# status reads of the RTL of releases 1.4 to 2.1 at both grades, on the
# top-level and a unit bench, with planted faults
include tests/status_reads.mk
# release 2.2, the metal fill by the kit's rules
include flow/release_2_2.mk
include tests/fill_rules.mk
# release 2.3, the crosstalk bound and clock margins
include flow/release_2_3.mk
include tests/clock_reach.mk
# proof that the FIFO write pointer's reset changes no port
include tools/fifo_reset.mk

# Release 1.5's tables compare its trees and nets with release 1.4's, so
# release 1.4's sign-off parasitics, clock stage table and net list are made
# first, without signing release 1.4 off again.
.PHONY: release-1-4-tables
release-1-4-tables: $(PNR_DIR)/$(POWER_ECO_OUTPUT).gds $(POWER_ECO_SRC)/design.json
	signoff run signoff/ppmr_rx_eco3.toml --only parasitics -j $(THREADS) --out $(POWER_ECO_SIGNOFF)
	$(MAKE) eco-power-stages
	mkdir -p $(POWER_ECO_EXTRACTION)
	CHECKPOINT=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb NETS_TABLE=$(POWER_ECO_EXTRACTION)/nets.txt \
	  $(PNR_RUN) flow/extraction_nets.tcl > $(POWER_ECO_EXTRACTION)/nets.log 2>&1 || { tail -n 5 $(POWER_ECO_EXTRACTION)/nets.log; exit 1; }
	test -s $(POWER_ECO_EXTRACTION)/nets.txt

# Continuous integration, the README's test command: the function checks
# with mutants and coverage of release 1.5's RTL at 80 MHz and its bench at
# 100 MHz, the DROP_COUNT reset proof, the SRAM gating count on release 1.4's
# synthesized netlist with its bad cases, the read capture check on each
# release's RTL and its mutant, the status reads at both grades with their
# planted faults, the density report's bad cases, then release 2.0's flow
# through placement with its checks, the tree step's far-region rule on
# its placement with its bad case, the equivalence of its placed netlist
# with the RTL and its early sign-off run.
CI_DIR := build/ci
.PHONY: ci
ci:
	$(MAKE) eco-src
	$(MAKE) eco-power-src
	signoff run signoff/ppmr_rx_eco3.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/power_function -j $(THREADS)
	$(MAKE) r20-design
	signoff run signoff/ppmr_rx_100mhz.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/grade_function -j $(THREADS)
	$(MAKE) check-fifo-reset
	$(MAKE) eco-power-syn
	$(MAKE) check-sram-gating NETLIST=$(POWER_ECO_DIR)/syn/ppmr_rx.v GATING_DIR=$(CI_DIR)/gating
	$(MAKE) check-sram-gating-faults GATING_DIR=$(CI_DIR)/gating
	$(MAKE) check-capture CAPTURE_DIR=$(CI_DIR)/capture
	$(MAKE) check-capture-mutant CAPTURE_DIR=$(CI_DIR)/capture
	$(MAKE) check-status-reads STATUS_READS_DIR=$(CI_DIR)/status_reads
	$(MAKE) check-status-reads-faults STATUS_READS_DIR=$(CI_DIR)/status_reads
	$(MAKE) check-status-unit STATUS_READS_DIR=$(CI_DIR)/status_reads
	$(MAKE) check-status-unit-faults STATUS_READS_DIR=$(CI_DIR)/status_reads
	$(MAKE) check-reset-phases STATUS_READS_DIR=$(CI_DIR)/status_reads
	$(MAKE) check-density-faults INSERTION_DENSITY=$(CI_DIR)/density
	$(MAKE) check-fill-rules-faults FILL_RULES_DIR=$(CI_DIR)/fill_rules
	$(MAKE) check-metal-only-faults METAL_ONLY_DIR=$(CI_DIR)/metal_only
	$(MAKE) r20-ci-place
	$(MAKE) check-clock-reach-faults CLOCK_REACH_DIR=$(CI_DIR)/clock_reach
	$(MAKE) r20-equiv
	signoff run signoff/ppmr_rx_100mhz.toml --early $(R20_PNR)/4_place.def --out $(CI_DIR)/early -j $(THREADS)
