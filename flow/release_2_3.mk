# Release 2.3: release 2.2's routed database with the clock-tree and
# crosstalk margin changes, a cell ECO for both grades, and the metal fill
# laid again by release 2.2's rules

R23_DIR := build/r23
R23_PNR := $(R23_DIR)/pnr
R23_STAMPS := $(R23_PNR)/stamps
R23_ECO := $(R23_PNR)/10_eco
R23_FILL := $(R23_PNR)/11_fill
R23_SCRIPTS := flow/eco_margin.tcl flow/eco_margin_settings.tcl flow/eco_routing.tcl flow/wire_geometry.tcl
R23_FILL_SCRIPTS := flow/eco_fill.tcl flow/fill_classes.tcl flow/fill_settings.tcl flow/fill_layout.py flow/fill_clearance.tcl \
  flow/check_metal_only.py

.PHONY: r23-eco r23-fill r23-gds

# the ECO, with every wire but those of the changed nets held
r23-eco: $(R23_ECO).odb
$(R23_STAMPS)/10_eco.sha: $(R22_FILL).odb $(R23_SCRIPTS) $(R20_DEPS) flow/release_2_3.mk FORCE
	$(hash_inputs)
$(R23_ECO).odb: $(R23_STAMPS)/10_eco.sha
	mkdir -p $(R23_PNR)/logs
	$(R20_ENV) ECO_INPUT=$(R22_FILL) ECO_OUTPUT=$(R23_ECO) $(PNR_RUN) flow/eco_margin.tcl 2>&1 | tee $(R23_PNR)/logs/10_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# GDS, with a technology file of its own, since LEF paths count from the
# DEF's folder
R23_LYT := $(R23_PNR)/klayout.lyt
$(R23_LYT): $(SRAM_LEF) Makefile
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(R23_PNR)
	sed -i "/<lefdef>/,/<\/lefdef>/s|<layer-map>layer_map('|<layer-map>layer_map($(FILL_LAYERS);'|" $@
	test $$(grep -c "met5.FILL : 59/28" $@) -eq 1
r23_gds = $(KLAYOUT) -zz -rd design_name=ppmr_rx -rd in_def=$(1).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(1).gds -rd tech_file=$(R23_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(R23_PNR)/logs/$(notdir $(1))_gds.log; test $${PIPESTATUS[0]} -eq 0
$(R23_ECO).gds: $(R23_ECO).odb $(R23_LYT)
	$(call r23_gds,$(R23_ECO))

# Net classes in func and capture, then the fill, then the database held to
# the ECO's outside the fill. Each net keeps the class that release 2.2 gave
# it: the classes found on the ECO's database, which has no fill and so
# reads more slack, only add the new nets and any that come closer to a
# limit.
r23-fill: $(R23_FILL).odb
$(R23_STAMPS)/11_fill.sha: $(R23_ECO).odb $(R23_ECO).gds $(R22_FILL).odb $(R23_FILL_SCRIPTS) $(R20_DEPS) flow/release_2_3.mk FORCE
	$(hash_inputs)
$(R23_FILL).odb: $(R23_STAMPS)/11_fill.sha
	for mode in func capture; do \
	  $(R20_ENV) MODE=$$mode FILL_INPUT=$(R23_ECO).odb FILL_CLASSES=$(R23_PNR)/fill_classes_$$mode.txt \
	    $(PNR_RUN) flow/fill_classes.tcl 2>&1 | tee $(R23_PNR)/logs/11_fill_classes_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(R20_ENV) PYTHON_EXE=$(PYTHON_EXE) FILL_INPUT=$(R23_ECO).odb FILL_INPUT_GDS=$(R23_ECO).gds FILL_OUTPUT=$(R23_FILL) \
	  FILL_CLASSES=$(R22_PNR)/fill_classes_func.txt,$(R22_PNR)/fill_classes_capture.txt,$(R23_PNR)/fill_classes_func.txt,$(R23_PNR)/fill_classes_capture.txt \
	  $(PNR_RUN) flow/eco_fill.tcl 2>&1 | tee $(R23_PNR)/logs/11_fill.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/check_metal_only.py $(R23_ECO).def $(R23_FILL).def | tee $(R23_PNR)/logs/11_fill_metal_only.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cmp $(R23_ECO).v $(R23_FILL).v

r23-gds: $(R23_FILL).gds
$(R23_FILL).gds: $(R23_FILL).odb $(R23_LYT)
	$(call r23_gds,$(R23_FILL))

# Density window by window, against release 2.2's: no layer may have fewer
# windows in the kit's range. The windows under the minimum stay listed in
# signoff/pending, so the report itself fails as release 2.2's did.
R23_CHECKS := $(R23_DIR)/checks
R23_DENSITY := $(R23_CHECKS)/density
.PHONY: r23-density
r23_density = mkdir -p $(R23_DENSITY); rm -f $(2).json $(2).txt; \
	$(PYTHON_EXE) flow/fill_density.py $(1) --windows $(2).json --report $(2).txt > /dev/null || true; \
	test -s $(2).json && grep -q '^fill density: ' $(2).txt
$(R23_DENSITY)/release_2_2.txt: $(R22_FILL).gds flow/fill_density.py
	$(call r23_density,$<,$(R23_DENSITY)/release_2_2)
$(R23_DENSITY)/release_2_3.txt: $(R23_FILL).gds flow/fill_density.py
	$(call r23_density,$<,$(R23_DENSITY)/release_2_3)
r23-density: $(R23_DENSITY)/release_2_3.txt $(R23_DENSITY)/release_2_2.txt
	sed -n '/^[0-9]* windows/,/^$$/p' $(R23_DENSITY)/release_2_3.txt; tail -n 1 $(R23_DENSITY)/release_2_3.txt
	python3 flow/density_compare.py $(R23_DENSITY)/release_2_3.txt $(R23_DENSITY)/release_2_2.txt \
	  | tee $(R23_DENSITY)/compare.txt; test $${PIPESTATUS[0]} -eq 0

# Sign-off of release 2.3 at both grades, then the project's own checks on
# its database: the fill rules and keep-outs, density against release 2.2,
# the netlist simulations, the gating count, the read
# capture check, the clock check in its specification configuration and
# with release 2.3's targets on both extractions, each beside its crosstalk
# bound, data-path timing nominal and on the crosstalk bound at both
# grades, the far-region rule of the tree step, the drop-in compare, the
# shift path check, the hand-off views with the constraints and timing
# models of both grades, the reports and the planted-fault
# cases. Every one runs, and the target fails if any of them failed. The
# two sign-off runs and the fill rule check take the longest, and run side
# by side, each on half the threads.
R23_SIGNOFF := build/signoff/ppmr_rx_r23_100mhz
R23_SIGNOFF_80 := build/signoff/ppmr_rx_r23_80mhz
.PHONY: signoff-r23 r23-reports r23-faults
signoff-r23: $(R23_FILL).gds $(R22_FILL).gds $(R20_DIR)/design.json $(POWER_ECO_SRC)/design.json $(R20_SYN)/ppmr_rx.v \
  $(POWER_ECO_WAIVERS)
	mkdir -p $(R23_CHECKS)
	status=0; \
	signoff run signoff/ppmr_rx_r23_100mhz.toml -j $(R22_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(R23_CHECKS)/signoff_100mhz.log 2>&1 & first=$$!; \
	signoff run signoff/ppmr_rx_r23_80mhz.toml -j $(R22_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(R23_CHECKS)/signoff_80mhz.log 2>&1 & second=$$!; \
	$(MAKE) check-fill-rules FILL_RULES_GDS=$(R23_FILL).gds FILL_RULES_DEF=$(R23_FILL).def FILL_RULES_DIR=$(R23_CHECKS)/fill_rules \
	  > $(R23_CHECKS)/fill_rules.log 2>&1 & third=$$!; \
	wait $$first || status=1; cat $(R23_CHECKS)/signoff_100mhz.log; \
	wait $$second || status=1; cat $(R23_CHECKS)/signoff_80mhz.log; \
	wait $$third || status=1; cat $(R23_CHECKS)/fill_rules.log; \
	python3 flow/check_fill_keepouts.py $(R23_FILL).gds $(R23_PNR)/fill_keepouts.txt | tail -n 3; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) r23-density || status=1; \
	$(MAKE) check-netlist NETLIST=$(R23_FILL).v SCAN_CHAINS=$(R20_PNR)/scan_chains.txt NL_DIR=$(R23_CHECKS)/nl || status=1; \
	$(MAKE) check-clock-ctrl-r20 R20_NL_DIR=$(R23_CHECKS)/nl_100mhz R20_NETLIST=$(R23_FILL).v || status=1; \
	$(MAKE) check-clock-ctrl-r20-fault R20_NL_DIR=$(R23_CHECKS)/nl_100mhz R20_NETLIST=$(R23_FILL).v || status=1; \
	$(MAKE) check-sram-gating NETLIST=$(R23_FILL).v GATING_DIR=$(R23_CHECKS)/gating || status=1; \
	$(MAKE) check-capture-netlist CAPTURE_NETLIST=$(R23_FILL).v CAPTURE_NETLIST_DIR=$(R23_CHECKS)/capture || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_CHECKPOINT=$(R23_FILL).odb CLOCK_DIR=$(R23_CHECKS)/clk_specification \
	  || status=1; \
	for extraction in signoff drawn; do \
	  spef=$$([ $$extraction = signoff ] && echo $(R23_SIGNOFF)); \
	  FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_3 SPEF_DIR=$$spef CLOCK_MODES="func capture" \
	    CLOCK_CHECKPOINT=$(R23_FILL).odb CLOCK_DIR=$(R23_CHECKS)/clk_$$extraction || status=1; \
	  FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_3 SPEF_DIR=$$spef CLOCK_MODES="func capture" \
	    CLOCK_COUPLING_BOUND=1 CLOCK_CHECKPOINT=$(R23_FILL).odb CLOCK_DIR=$(R23_CHECKS)/clk_$${extraction}_bound || status=1; \
	done; \
	$(MAKE) check-datapath DATAPATH_CHECKPOINT=$(R23_FILL).odb DATAPATH_SDC_DIR=constraints/grade_100mhz \
	  DATAPATH_DIR=$(R23_CHECKS)/datapath || status=1; \
	python3 flow/datapath_reference.py $(R23_CHECKS)/datapath/reports/datapath_summary.txt \
	  tests/datapath/release_2_2_100mhz.txt || status=1; \
	$(MAKE) check-datapath DATAPATH_CHECKPOINT=$(R23_FILL).odb DATAPATH_SDC_DIR=constraints \
	  DATAPATH_DIR=$(R23_CHECKS)/datapath_80mhz || status=1; \
	python3 flow/datapath_reference.py $(R23_CHECKS)/datapath_80mhz/reports/datapath_summary.txt \
	  tests/datapath/release_2_2_80mhz.txt || status=1; \
	$(MAKE) check-crosstalk CROSSTALK_CHECKPOINT=$(R23_FILL).odb CROSSTALK_SDC_DIR=constraints/grade_100mhz \
	  CROSSTALK_DIR=$(R23_CHECKS)/crosstalk || status=1; \
	$(MAKE) check-crosstalk CROSSTALK_CHECKPOINT=$(R23_FILL).odb CROSSTALK_SDC_DIR=constraints \
	  CROSSTALK_DIR=$(R23_CHECKS)/crosstalk_80mhz || status=1; \
	$(MAKE) check-clock-reach CLOCK_REACH_DB=$(R20_PNR)/4_place.odb CLOCK_REACH_DIR=$(R23_CHECKS)/clock_reach || status=1; \
	$(MAKE) check-dropin DROPIN_REFERENCE=$(PNR_DIR)/12_eco_insertion.def DROPIN_CANDIDATE=$(R23_FILL).def \
	  DROPIN_DIR=$(R23_CHECKS)/dropin || status=1; \
	FLOW_GRADE=$(R20_GRADE) PNR_DIR=$(R20_PNR) SYN_DIR=$(R20_SYN) $(MAKE) check-shift-paths SHIFT_CHECK_DB=$(R23_FILL).odb \
	  || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) handoff HANDOFF_DB=$(R23_FILL).odb HANDOFF_DIR=build/handoff_r23 HANDOFF_GRADES="100mhz 80mhz" \
	  HANDOFF_CHAINS=$(R20_PNR)/scan_chains.txt HANDOFF_WAIVERS=$(POWER_ECO_WAIVERS) || status=1; \
	$(MAKE) r23-reports || status=1; \
	$(MAKE) r23-faults || status=1; \
	exit $$status

# Power by group and by clock domain at both grades from sign-off's runs
r23-reports:
	status=0; \
	python3 flow/power_groups.py $(R23_SIGNOFF) --label "release 2.3, 100 MHz" | tee $(R23_CHECKS)/power.txt || status=1; \
	python3 flow/power_domains.py $(R23_SIGNOFF) $(R23_FILL).v --label "release 2.3, 100 MHz" \
	  | tee $(R23_CHECKS)/domains.txt || status=1; \
	python3 flow/power_groups.py $(R23_SIGNOFF_80) --label "release 2.3, 80 MHz" | tee $(R23_CHECKS)/power_80mhz.txt || status=1; \
	exit $$status

# Planted faults of the checks that release 2.3 adds, and of those that
# releases 2.2 and 2.0 added or extended
r23-faults:
	status=0; \
	$(MAKE) check-crosstalk-faults CROSSTALK_CHECKPOINT=$(R23_FILL).odb CROSSTALK_SDC_DIR=constraints/grade_100mhz \
	  CROSSTALK_DIR=$(R23_CHECKS)/crosstalk || status=1; \
	$(MAKE) check-clocks-coupling-fault CLOCK_FAULT_COUPLING_LAYOUT=$(R23_FILL).odb CLOCK_FAULT_COUPLING_SPEF=$(R23_SIGNOFF) \
	  CLOCK_FAULT_DIR=$(R23_CHECKS)/clk_faults || status=1; \
	$(MAKE) check-clock-reach-faults CLOCK_REACH_DB=$(R20_PNR)/4_place.odb CLOCK_REACH_DIR=$(R23_CHECKS)/clock_reach_faults \
	  || status=1; \
	$(MAKE) check-density-compare-faults || status=1; \
	$(MAKE) r22-faults || status=1; \
	exit $$status

# The density compare on release 2.2's report against itself passes, and
# with one met3 window moved out of range it fails.
.PHONY: check-density-compare-faults
check-density-compare-faults: $(R23_DENSITY)/release_2_2.txt
	@mkdir -p $(R23_DENSITY)/fault
	@awk '$$1 == "met3" && $$6 ~ /^[0-9]+$$/ { $$6 = $$6 + 1 } { print }' $(R23_DENSITY)/release_2_2.txt > $(R23_DENSITY)/fault/fewer.txt
	@python3 flow/density_compare.py $(R23_DENSITY)/release_2_2.txt $(R23_DENSITY)/release_2_2.txt > $(R23_DENSITY)/fault/same.txt \
	  || { cat $(R23_DENSITY)/fault/same.txt; echo "DENSITY_COMPARE_FAULT FAIL: the reference fails against itself"; exit 1; }
	@python3 flow/density_compare.py $(R23_DENSITY)/fault/fewer.txt $(R23_DENSITY)/release_2_2.txt > $(R23_DENSITY)/fault/fewer_check.txt \
	  && { cat $(R23_DENSITY)/fault/fewer_check.txt; echo "DENSITY_COMPARE_FAULT FAIL: one met3 window fewer passed"; exit 1; } || true
	@grep -q '^FAIL met3' $(R23_DENSITY)/fault/fewer_check.txt \
	  || { cat $(R23_DENSITY)/fault/fewer_check.txt; echo "DENSITY_COMPARE_FAULT FAIL: met3 not named"; exit 1; }
	@echo "DENSITY_COMPARE_FAULT PASS: one met3 window fewer in range fails, the reference against itself passes"
