# Release 2.0: the 100 MHz grade, a new layout of release 1.5's function in
# release 1.5's outline, by the flow's own scripts with the grade's settings

R20_DIR := build/r20
R20_SYN := $(R20_DIR)/syn
R20_PNR := $(R20_DIR)/pnr
R20_STAMPS := $(R20_PNR)/stamps
R20_GRADE := flow/grade_100mhz.tcl
R20_SDC_FILES := $(wildcard constraints/grade_100mhz/*.sdc)
R20_ENV := PNR_DIR=$(R20_PNR) SYN_DIR=$(R20_SYN) FLOW_GRADE=$(R20_GRADE)
R20_DEPS := $(FLOW_DEPS) $(R20_SDC_FILES) $(R20_GRADE) flow/release_2_0.mk Makefile tools/tools.mk $(wildcard tools/hooks/*.tcl)

.PHONY: r20-syn r20-floorplan r20-pdn r20-scan r20-place r20-cts r20-groute r20-route r20-eco r20-gds r20-picture

# synthesis of release 1.5's RTL for 10 ns
r20-syn: $(R20_SYN)/ppmr_rx.v
$(R20_SYN)/stamp.sha: $(POWER_ECO_DIR)/src.sha $(POWER_ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES) $(R20_SDC_FILES) $(SRAM_LIB) FORCE
	$(hash_inputs)
$(R20_SYN)/ppmr_rx.v: $(R20_SYN)/stamp.sha
	mkdir -p $(R20_SYN)
	SYNTH_SDC=constraints/grade_100mhz/ppmr_rx_func.sdc $(SYNTH_RUN) $(R20_SYN) $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(POWER_ECO_RTL_FILES) 2>&1 | tee $(R20_SYN)/synth.log; test $${PIPESTATUS[0]} -eq 0

r20_run = $(R20_ENV) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(R20_PNR)/logs/$(2).log; test $${PIPESTATUS[0]} -eq 0
r20_hold = for mode in $(HOLD_MODES); do \
	  $(R20_ENV) MODE=$$mode CHECKPOINT=$(1) $(PNR_RUN) flow/hold.tcl 2>&1 | tee $(R20_PNR)/logs/$(1)_hold_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# target, script, checkpoint, inputs, and "hold" for hold repair after it
define r20_stage
$(1): $(R20_PNR)/$(3).odb
$(R20_STAMPS)/$(3).sha: flow/$(2).tcl $(4) $(R20_DEPS) FORCE
	$$(hash_inputs)
$(R20_PNR)/$(3).odb: $(R20_STAMPS)/$(3).sha
	mkdir -p $(R20_PNR)/logs
	$$(call r20_run,$(2),$(3))
	$(if $(5),$$(call r20_hold,$(3)))
endef

$(eval $(call r20_stage,r20-floorplan,floorplan,1_floorplan,$(R20_SYN)/ppmr_rx.v $(SRAM_LEF) constraints/pin_order.txt))
$(eval $(call r20_stage,r20-pdn,pdn,2_pdn,$(R20_PNR)/1_floorplan.odb))
$(eval $(call r20_stage,r20-scan,scan_swap,3_scan,$(R20_PNR)/2_pdn.odb))
$(eval $(call r20_stage,r20-place,place,4_place,$(R20_PNR)/3_scan.odb flow/scan_stitch.tcl))
$(eval $(call r20_stage,r20-cts,cts,5_cts,$(R20_PNR)/4_place.odb flow/hold.tcl,hold))
$(eval $(call r20_stage,r20-groute,route,6_groute,$(R20_PNR)/5_cts.odb flow/hold.tcl,hold))
$(eval $(call r20_stage,r20-route,detail_route,6_route,$(R20_PNR)/6_groute.odb))

# ECO rounds on the routed database, one a mode, the last with the fill
r20-eco: $(R20_PNR)/8_eco.odb
$(R20_STAMPS)/8_eco.sha: flow/eco.tcl $(R20_PNR)/6_route.odb $(R20_DEPS) FORCE
	$(hash_inputs)
$(R20_PNR)/8_eco.odb: $(R20_STAMPS)/8_eco.sha
	mkdir -p $(R20_PNR)/logs
	input=6_route; last=$(lastword $(HOLD_MODES)); for mode in $(HOLD_MODES); do \
	  $(R20_ENV) MODE=$$mode ECO_INPUT=$$input ECO_LAST=$$([ $$mode = $$last ] && echo 1 || echo 0) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(R20_PNR)/logs/8_eco_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; input=8_eco; \
	done

# GDS, with a technology file of its own, since LEF paths count from the
# DEF's folder
R20_LYT := $(R20_PNR)/klayout.lyt
$(R20_LYT): $(SRAM_LEF) Makefile
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(R20_PNR)
	sed -i "/<lefdef>/,/<\/lefdef>/s|<layer-map>layer_map('|<layer-map>layer_map($(FILL_LAYERS);'|" $@
	test $$(grep -c "met5.FILL : 59/28" $@) -eq 1

r20-gds: $(R20_PNR)/8_eco.gds
$(R20_PNR)/8_eco.gds: $(R20_PNR)/8_eco.odb $(R20_LYT)
	$(KLAYOUT) -zz -rd design_name=ppmr_rx -rd in_def=$(R20_PNR)/8_eco.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(R20_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(R20_PNR)/logs/8_eco_gds.log; test $${PIPESTATUS[0]} -eq 0

# timing of each mode on a release 2.0 checkpoint
r20-modes: $(R20_PNR)/$(CHECKPOINT).odb
	for mode in func shift capture; do \
	  $(R20_ENV) MODE=$$mode CHECKPOINT=$(CHECKPOINT) $(PNR_RUN) flow/report_modes.tcl 2>&1 | tee $(R20_PNR)/logs/modes_$(CHECKPOINT)_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Sign-off of release 2.0 at both grades, then the project's own checks on
# its database: the netlist simulations (the controllers at both grades),
# the gating count, the read capture check, the clock check in its
# specification configuration and with release 2.0's targets on both
# extractions, data-path timing with the fill as laid, the drop-in compare
# against release 1.5, the floorplan and scan targets, the shift path check
# and the hand-off views, then the reports beside release 1.5's and the
# planted-fault cases. Every one runs, and the target fails if any of them
# failed.
R20_SIGNOFF := build/signoff/ppmr_rx_100mhz
R20_SIGNOFF_80 := build/signoff/ppmr_rx_r20_80mhz
R20_CHECKS := $(R20_DIR)/checks
.PHONY: signoff-r20 r20-reports
signoff-r20: $(R20_PNR)/8_eco.gds $(R20_DIR)/design.json $(POWER_ECO_SRC)/design.json $(R20_SYN)/ppmr_rx.v $(POWER_ECO_WAIVERS)
	status=0; \
	signoff run signoff/ppmr_rx_100mhz.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ppmr_rx_r20_80mhz.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-netlist NETLIST=$(R20_PNR)/8_eco.v SCAN_CHAINS=$(R20_PNR)/scan_chains.txt NL_DIR=$(R20_CHECKS)/nl || status=1; \
	$(MAKE) check-clock-ctrl-r20 R20_NL_DIR=$(R20_CHECKS)/nl_100mhz || status=1; \
	$(MAKE) check-clock-ctrl-r20-fault R20_NL_DIR=$(R20_CHECKS)/nl_100mhz || status=1; \
	$(MAKE) check-sram-gating NETLIST=$(R20_PNR)/8_eco.v GATING_DIR=$(R20_CHECKS)/gating || status=1; \
	$(MAKE) check-capture-netlist CAPTURE_NETLIST=$(R20_PNR)/8_eco.v CAPTURE_NETLIST_DIR=$(R20_CHECKS)/capture || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_CHECKPOINT=$(R20_PNR)/8_eco.odb CLOCK_DIR=$(R20_CHECKS)/clk_specification || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_0 SPEF_DIR=$(R20_SIGNOFF) \
	  CLOCK_CHECKPOINT=$(R20_PNR)/8_eco.odb CLOCK_DIR=$(R20_CHECKS)/clk_signoff || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_0 \
	  CLOCK_CHECKPOINT=$(R20_PNR)/8_eco.odb CLOCK_DIR=$(R20_CHECKS)/clk_drawn || status=1; \
	$(MAKE) check-datapath DATAPATH_CHECKPOINT=$(R20_PNR)/8_eco.odb DATAPATH_SDC_DIR=constraints/grade_100mhz \
	  DATAPATH_DIR=$(R20_CHECKS)/datapath || status=1; \
	$(MAKE) check-dropin DROPIN_REFERENCE=$(PNR_DIR)/12_eco_insertion.def DROPIN_CANDIDATE=$(R20_PNR)/8_eco.def || status=1; \
	$(MAKE) r20-check-plan || status=1; \
	FLOW_GRADE=$(R20_GRADE) PNR_DIR=$(R20_PNR) SYN_DIR=$(R20_SYN) $(MAKE) check-shift-paths SHIFT_CHECK_DB=$(R20_PNR)/8_eco.odb \
	  || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) handoff HANDOFF_DB=$(R20_PNR)/8_eco.odb HANDOFF_DIR=build/handoff_r20 \
	  HANDOFF_CHAINS=$(R20_PNR)/scan_chains.txt HANDOFF_WAIVERS=$(POWER_ECO_WAIVERS) || status=1; \
	$(MAKE) r20-reports || status=1; \
	$(MAKE) r20-faults || status=1; \
	exit $$status

# Planted-fault cases of the checks that release 2.0 added or extended. The
# SPEF cases need sign-off's parasitics of releases 1.2 and 1.4, which
# make signoff no longer signs off, so they are extracted here.
.PHONY: r20-faults
r20-faults: $(ECO_SRC)/design.json $(POWER_ECO_SRC)/design.json
	status=0; \
	signoff run signoff/ppmr_rx_eco1.toml --only parasitics -j $(THREADS) --out $(CLOCK_FAULT_SIGNOFF_SPEF) || status=1; \
	signoff run signoff/ppmr_rx_eco3.toml --only parasitics -j $(THREADS) --out $(CLOCK_FAULT_OTHER_SPEF) || status=1; \
	$(MAKE) check-clocks-faults || status=1; \
	$(MAKE) check-held-wire-faults || status=1; \
	$(MAKE) check-dropin-faults || status=1; \
	$(MAKE) check-datapath-faults || status=1; \
	exit $$status

# floorplan and scan targets on the placed release 2.0 database
.PHONY: r20-check-plan
r20-check-plan: $(R20_PNR)/4_place.odb
	$(R20_ENV) CHECKPOINT=4_place $(PNR_RUN) flow/check_plan.tcl

# cells per unit, from a synthesis for 10 ns that keeps the units apart
.PHONY: r20-units
r20-units: $(R20_SYN)/units/units.txt
$(R20_SYN)/units/units.txt: $(R20_SYN)/stamp.sha flow/unit_cells.py
	mkdir -p $(R20_SYN)/units
	SYNTH_SDC=constraints/grade_100mhz/ppmr_rx_func.sdc $(SYNTH_RUN) $(R20_SYN)/units $(THREADS) $(SEGMENTS) $(SRAM_LIB) 1 \
	  $(POWER_ECO_RTL_FILES) > $(R20_SYN)/units/synth.log 2>&1
	python3 flow/unit_cells.py $(R20_SYN)/units/ppmr_rx_units.v $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) | tee $@

# Reports beside release 1.5's: power by group and by clock domain at
# 100 MHz from sign-off's run, IR drop, cells by unit of a synthesis, and metal density per layer and window against release 1.5's.
# Density misses the kit's minimum as in release 1.5 (signoff/pending), so
# the target fails on it after writing every table.
r20-reports: $(R20_PNR)/8_eco.gds
	mkdir -p $(R20_CHECKS)/density
	status=0; \
	python3 flow/power_groups.py $(R20_SIGNOFF) --label "release 2.0, 100 MHz" | tee $(R20_CHECKS)/power.txt || status=1; \
	python3 flow/power_domains.py $(R20_SIGNOFF) $(R20_PNR)/8_eco.v --label "release 2.0, 100 MHz" \
	  | tee $(R20_CHECKS)/domains.txt || status=1; \
	python3 flow/power_groups.py $(R20_SIGNOFF_80) --label "release 2.0, 80 MHz" | tee $(R20_CHECKS)/power_80mhz.txt || status=1; \
	$(MAKE) r20-units || status=1; \
	$(PYTHON_EXE) flow/fill_density.py $(PNR_DIR)/$(INSERTION_ECO_OUTPUT).gds --windows $(R20_CHECKS)/density/release_1_5.json \
	  --report $(R20_CHECKS)/density/release_1_5.txt > /dev/null || status=1; \
	test -s $(R20_CHECKS)/density/release_1_5.json || exit 1; \
	$(PYTHON_EXE) flow/fill_density.py $(R20_PNR)/8_eco.gds --against $(R20_CHECKS)/density/release_1_5.json \
	  --windows $(R20_CHECKS)/density/release_2_0.json --report $(R20_CHECKS)/density/release_2_0.txt > /dev/null || status=1; \
	test -s $(R20_CHECKS)/density/release_2_0.txt || exit 1; \
	tail -n 10 $(R20_CHECKS)/density/release_2_0.txt; \
	exit $$status

# CI: the release 2.0 flow through placement with its checks, and the
# equivalence of the placed netlist with release 1.5's RTL
.PHONY: r20-ci-place r20-equiv
r20-ci-place: $(R20_PNR)/4_place.odb
	for mode in func shift capture all; do \
	  $(R20_ENV) MODE=$$mode CHECKPOINT=4_place $(PNR_RUN) flow/check_place.tcl 2>&1 | tee $(R20_PNR)/logs/check_place_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(MAKE) r20-check-plan

r20-equiv: $(R20_PNR)/4_place.odb $(POWER_ECO_SRC)/design.json
	$(MAKE) equiv EQ_NETLIST=$(R20_PNR)/4_place.v RTL_FILES="$(POWER_ECO_RTL_FILES)" EQ_DIR=$(R20_DIR)/eq

# layout picture of release 2.0 for the documents
r20-picture: doc/images/ppmr_rx_r20_layout.png
doc/images/ppmr_rx_r20_layout.png: $(R20_PNR)/8_eco.odb flow/picture.tcl
	mkdir -p $(@D)
	PNR_DIR=$(R20_PNR) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(R20_PNR)/logs/picture.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -s $@
