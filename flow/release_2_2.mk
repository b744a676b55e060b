# Release 2.2: release 2.1's routed database with its metal fill laid again
# by the kit's fill rules, a metal-only ECO for both grades

R22_DIR := build/r22
R22_PNR := $(R22_DIR)/pnr
R22_STAMPS := $(R22_PNR)/stamps
R22_FILL := $(R22_PNR)/9_fill
R22_INPUT := $(R20_PNR)/8_eco
R22_SCRIPTS := flow/eco_fill.tcl flow/fill_classes.tcl flow/fill_settings.tcl flow/fill_layout.py flow/fill_clearance.tcl \
  flow/check_metal_only.py

.PHONY: r22-fill r22-gds r22-picture

# Classes of nets in func and capture, then the fill, then the database held
# to its input outside the fill
r22-fill: $(R22_FILL).odb
$(R22_STAMPS)/9_fill.sha: $(R22_INPUT).odb $(R22_INPUT).gds $(R22_SCRIPTS) $(R20_DEPS) flow/release_2_2.mk FORCE
	$(hash_inputs)
$(R22_FILL).odb: $(R22_STAMPS)/9_fill.sha
	mkdir -p $(R22_PNR)/logs
	for mode in func capture; do \
	  $(R20_ENV) MODE=$$mode FILL_INPUT=$(R22_INPUT).odb FILL_CLASSES=$(R22_PNR)/fill_classes_$$mode.txt \
	    $(PNR_RUN) flow/fill_classes.tcl 2>&1 | tee $(R22_PNR)/logs/9_fill_classes_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(R20_ENV) PYTHON_EXE=$(PYTHON_EXE) FILL_INPUT=$(R22_INPUT).odb FILL_INPUT_GDS=$(R22_INPUT).gds FILL_OUTPUT=$(R22_FILL) \
	  FILL_CLASSES=$(R22_PNR)/fill_classes_func.txt,$(R22_PNR)/fill_classes_capture.txt \
	  $(PNR_RUN) flow/eco_fill.tcl 2>&1 | tee $(R22_PNR)/logs/9_fill.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/check_metal_only.py $(R22_INPUT).def $(R22_FILL).def | tee $(R22_PNR)/logs/9_fill_metal_only.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cmp $(R22_INPUT).v $(R22_FILL).v

# GDS, with a technology file of its own, since LEF paths count from the
# DEF's folder
R22_LYT := $(R22_PNR)/klayout.lyt
$(R22_LYT): $(SRAM_LEF) Makefile
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(R22_PNR)
	sed -i "/<lefdef>/,/<\/lefdef>/s|<layer-map>layer_map('|<layer-map>layer_map($(FILL_LAYERS);'|" $@
	test $$(grep -c "met5.FILL : 59/28" $@) -eq 1

r22-gds: $(R22_FILL).gds
$(R22_FILL).gds: $(R22_FILL).odb $(R22_LYT)
	$(KLAYOUT) -zz -rd design_name=ppmr_rx -rd in_def=$(R22_FILL).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(R22_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(R22_PNR)/logs/9_fill_gds.log; test $${PIPESTATUS[0]} -eq 0

# Density against the kit's range, window by window: the final layout, the
# densest fill that the kit's rules allow on release 2.1's drawn metal (no
# class keep-outs), and for each window out of range the area left to fill.
# A window under the minimum that the densest fill also leaves under is
# listed in signoff/pending; any other window out of range fails.
R22_CHECKS := $(R22_DIR)/checks
R22_DENSITY := $(R22_CHECKS)/density
R22_DIE := 3075.56 1550.4
.PHONY: r22-density r22-densest
r22-densest: $(R22_DENSITY)/densest.json
$(R22_DENSITY)/densest.json: $(R22_INPUT).gds flow/fill_layout.py flow/fill_merge.py flow/fill_density.py
	mkdir -p $(R22_DENSITY)
	$(PYTHON_EXE) flow/fill_layout.py $(R22_INPUT).gds --die 0 0 $(R22_DIE) --threads $(THREADS) \
	  --out $(R22_DENSITY)/densest_boxes.txt --gds-out $(R22_DENSITY)/densest_fill.gds | tee $(R22_DENSITY)/densest.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) flow/fill_merge.py $(R22_INPUT).gds $(R22_DENSITY)/densest_fill.gds $(R22_DENSITY)/densest.gds
	$(PYTHON_EXE) flow/fill_density.py $(R22_DENSITY)/densest.gds --windows $(R22_DENSITY)/densest.json.part \
	  --report $(R22_DENSITY)/densest.txt > /dev/null || true
	test -s $(R22_DENSITY)/densest.json.part && grep -q '^fill density: ' $(R22_DENSITY)/densest.txt
	rm -f $(R22_DENSITY)/densest_boxes.txt $(R22_DENSITY)/densest.gds
	mv $(R22_DENSITY)/densest.json.part $@

r22-density: $(R22_FILL).gds $(R22_DENSITY)/densest.json
	mkdir -p $(R22_DENSITY)
	status=0; \
	$(PYTHON_EXE) flow/fill_density.py $(R22_FILL).gds --windows $(R22_DENSITY)/release_2_2.json \
	  --report $(R22_DENSITY)/release_2_2.txt > /dev/null || status=1; \
	test -s $(R22_DENSITY)/release_2_2.json || exit 1; \
	sed -n '/^[0-9]* windows/,/^$$/p' $(R22_DENSITY)/release_2_2.txt; tail -n 1 $(R22_DENSITY)/release_2_2.txt; \
	python3 flow/fill_windows.py $(R22_DENSITY)/release_2_2.json $(R22_DENSITY)/densest.json $(R22_PNR)/fill_cells.json \
	  --die $(R22_DIE) --list $(R22_DENSITY)/windows.txt | tee $(R22_DENSITY)/windows_summary.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Sign-off of release 2.2 at both grades, then the project's own checks on
# its database: the fill against the kit's rules, density window by window,
# the netlist simulations, the gating count, the read capture check, the
# clock check in its specification configuration and with release 2.2's
# targets on both extractions, data-path timing with the fill as laid at
# both grades, the drop-in compare against release 1.5, the shift path
# check, the hand-off views, the reports and the planted-fault cases.
# Every one runs, and the target fails if any of them failed.
# The two sign-off runs and the fill rule check take the longest, and run
# side by side, each on half the threads.
R22_SIGNOFF_THREADS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
R22_SIGNOFF := build/signoff/ppmr_rx_r22_100mhz
R22_SIGNOFF_80 := build/signoff/ppmr_rx_r22_80mhz
.PHONY: signoff-r22 r22-reports r22-faults
signoff-r22: $(R22_FILL).gds $(R20_DIR)/design.json $(POWER_ECO_SRC)/design.json $(R20_SYN)/ppmr_rx.v $(POWER_ECO_WAIVERS)
	mkdir -p $(R22_CHECKS)
	status=0; \
	signoff run signoff/ppmr_rx_r22_100mhz.toml -j $(R22_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(R22_CHECKS)/signoff_100mhz.log 2>&1 & first=$$!; \
	signoff run signoff/ppmr_rx_r22_80mhz.toml -j $(R22_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(R22_CHECKS)/signoff_80mhz.log 2>&1 & second=$$!; \
	$(MAKE) check-fill-rules FILL_RULES_GDS=$(R22_FILL).gds FILL_RULES_DEF=$(R22_FILL).def FILL_RULES_DIR=$(R22_CHECKS)/fill_rules \
	  > $(R22_CHECKS)/fill_rules.log 2>&1 & third=$$!; \
	wait $$first || status=1; cat $(R22_CHECKS)/signoff_100mhz.log; \
	wait $$second || status=1; cat $(R22_CHECKS)/signoff_80mhz.log; \
	wait $$third || status=1; cat $(R22_CHECKS)/fill_rules.log; \
	$(MAKE) r22-density || status=1; \
	$(MAKE) check-netlist NETLIST=$(R22_FILL).v SCAN_CHAINS=$(R20_PNR)/scan_chains.txt NL_DIR=$(R22_CHECKS)/nl || status=1; \
	$(MAKE) check-clock-ctrl-r20 R20_NL_DIR=$(R22_CHECKS)/nl_100mhz R20_NETLIST=$(R22_FILL).v || status=1; \
	$(MAKE) check-clock-ctrl-r20-fault R20_NL_DIR=$(R22_CHECKS)/nl_100mhz R20_NETLIST=$(R22_FILL).v || status=1; \
	$(MAKE) check-sram-gating NETLIST=$(R22_FILL).v GATING_DIR=$(R22_CHECKS)/gating || status=1; \
	$(MAKE) check-capture-netlist CAPTURE_NETLIST=$(R22_FILL).v CAPTURE_NETLIST_DIR=$(R22_CHECKS)/capture || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_CHECKPOINT=$(R22_FILL).odb CLOCK_DIR=$(R22_CHECKS)/clk_specification \
	  || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_2 SPEF_DIR=$(R22_SIGNOFF) \
	  CLOCK_CHECKPOINT=$(R22_FILL).odb CLOCK_DIR=$(R22_CHECKS)/clk_signoff || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) check-clocks CLOCK_TARGETS=release_2_2 \
	  CLOCK_CHECKPOINT=$(R22_FILL).odb CLOCK_DIR=$(R22_CHECKS)/clk_drawn || status=1; \
	$(MAKE) check-datapath DATAPATH_CHECKPOINT=$(R22_FILL).odb DATAPATH_SDC_DIR=constraints/grade_100mhz \
	  DATAPATH_DIR=$(R22_CHECKS)/datapath || status=1; \
	python3 flow/datapath_reference.py $(R22_CHECKS)/datapath/reports/datapath_summary.txt \
	  tests/datapath/release_2_1_100mhz.txt || status=1; \
	$(MAKE) check-datapath DATAPATH_CHECKPOINT=$(R22_FILL).odb DATAPATH_SDC_DIR=constraints \
	  DATAPATH_DIR=$(R22_CHECKS)/datapath_80mhz || status=1; \
	python3 flow/datapath_reference.py $(R22_CHECKS)/datapath_80mhz/reports/datapath_summary.txt \
	  tests/datapath/release_2_1_80mhz.txt || status=1; \
	python3 flow/check_fill_keepouts.py $(R22_FILL).gds $(R22_PNR)/fill_keepouts.txt | tail -n 3; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) check-dropin DROPIN_REFERENCE=$(PNR_DIR)/12_eco_insertion.def DROPIN_CANDIDATE=$(R22_FILL).def \
	  DROPIN_DIR=$(R22_CHECKS)/dropin || status=1; \
	FLOW_GRADE=$(R20_GRADE) PNR_DIR=$(R20_PNR) SYN_DIR=$(R20_SYN) $(MAKE) check-shift-paths SHIFT_CHECK_DB=$(R22_FILL).odb \
	  || status=1; \
	FLOW_GRADE=$(R20_GRADE) $(MAKE) handoff HANDOFF_DB=$(R22_FILL).odb HANDOFF_DIR=build/handoff_r22 \
	  HANDOFF_CHAINS=$(R20_PNR)/scan_chains.txt HANDOFF_WAIVERS=$(POWER_ECO_WAIVERS) || status=1; \
	$(MAKE) r22-reports || status=1; \
	$(MAKE) r22-faults || status=1; \
	exit $$status

# Power by group and by clock domain at both grades from sign-off's runs,
# and the capacitance that the fill adds to each class of net on our
# extraction against release 2.1's
r22-reports:
	status=0; \
	python3 flow/power_groups.py $(R22_SIGNOFF) --label "release 2.2, 100 MHz" | tee $(R22_CHECKS)/power.txt || status=1; \
	python3 flow/power_domains.py $(R22_SIGNOFF) $(R22_FILL).v --label "release 2.2, 100 MHz" \
	  | tee $(R22_CHECKS)/domains.txt || status=1; \
	python3 flow/power_groups.py $(R22_SIGNOFF_80) --label "release 2.2, 80 MHz" | tee $(R22_CHECKS)/power_80mhz.txt || status=1; \
	exit $$status

# Planted faults of the checks that release 2.2 adds, and those that
# release 2.0 added or extended
r22-faults:
	status=0; \
	$(MAKE) check-fill-rules-faults FILL_RULES_DIR=$(R22_CHECKS)/fill_rules || status=1; \
	$(MAKE) check-metal-only-faults || status=1; \
	$(MAKE) check-fill-keepouts-faults || status=1; \
	$(MAKE) check-datapath-reference-faults || status=1; \
	$(MAKE) r20-faults || status=1; \
	exit $$status

# The metal-only check on small DEF pairs: fill alone changed passes, and a
# moved or flipped cell, a moved wire, a removed via, a changed strap, a
# moved pin and a DEF without fill each fail.
METAL_ONLY_DIR ?= $(R22_CHECKS)/metal_only
.PHONY: check-metal-only-faults
check-metal-only-faults:
	@rm -rf $(METAL_ONLY_DIR) && mkdir -p $(METAL_ONLY_DIR)
	@python3 tests/metal_only/make_cases.py $(METAL_ONLY_DIR)
	@status=0; cases=0; \
	while read -r name expected; do \
	  case "$$name" in '#'*|'') continue;; esac; \
	  cases=$$((cases + 1)); \
	  python3 flow/check_metal_only.py $(METAL_ONLY_DIR)/before.def $(METAL_ONLY_DIR)/$$name.def > $(METAL_ONLY_DIR)/$$name.txt 2>&1; got=$$?; \
	  if { [ $$expected = pass ] && [ $$got -eq 0 ]; } || { [ $$expected = fail ] && [ $$got -eq 1 ]; }; then result=ok; else result=WRONG; status=1; fi; \
	  echo "$$name: $$result, expected $$expected, $$(grep -m1 'FAIL' $(METAL_ONLY_DIR)/$$name.txt || tail -n 1 $(METAL_ONLY_DIR)/$$name.txt)"; \
	done < $(METAL_ONLY_DIR)/cases.txt; \
	if [ $$cases -eq 0 ]; then echo "METAL_ONLY_FAULTS FAIL: no cases"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "METAL_ONLY_FAULTS PASS: $$cases cases"; else echo "METAL_ONLY_FAULTS FAIL"; exit 1; fi

# The keep-out check on a copy of the keep-outs with one box laid over a
# fill square of the final GDS, and the reference check with release 2.1's
# 100 MHz setup raised by 1 ns: both must fail.
.PHONY: check-fill-keepouts-faults check-datapath-reference-faults
check-fill-keepouts-faults: $(R22_FILL).gds
	@mkdir -p $(R22_CHECKS)/keepout_fault
	@square=$$(awk '$$1 == "met3" { print; exit }' $(R22_PNR)/fill_boxes.txt); \
	  test -n "$$square" || { echo "KEEPOUT_FAULT FAIL: no met3 fill square to cover"; exit 1; }; \
	  echo "$$square" | awk '{ print $$1, "planted", $$2 - 100, $$3 - 100, $$4 + 100, $$5 + 100 }' > $(R22_CHECKS)/keepout_fault/keepouts.txt
	@python3 flow/check_fill_keepouts.py $(R22_FILL).gds $(R22_CHECKS)/keepout_fault/keepouts.txt \
	  > $(R22_CHECKS)/keepout_fault/check.txt 2>&1 \
	  && { cat $(R22_CHECKS)/keepout_fault/check.txt; echo "KEEPOUT_FAULT FAIL: the check passed a square inside a keep-out"; exit 1; } || true
	@grep -m 1 'FAIL, met3 planted' $(R22_CHECKS)/keepout_fault/check.txt \
	  || { echo "KEEPOUT_FAULT FAIL: the check did not name the planted keep-out"; exit 1; }
	@echo "KEEPOUT_FAULT PASS: a fill square under a planted keep-out fails the check"

check-datapath-reference-faults:
	@mkdir -p $(R22_CHECKS)/reference_fault
	@awk '$$1 ~ /^(func|shift|capture)$$/ { $$5 = sprintf("%.3f", $$5 + 1.0) } { print }' tests/datapath/release_2_1_100mhz.txt \
	  > $(R22_CHECKS)/reference_fault/raised.txt
	@python3 flow/datapath_reference.py tests/datapath/release_2_1_100mhz.txt tests/datapath/release_2_1_100mhz.txt \
	  > $(R22_CHECKS)/reference_fault/same.txt || { cat $(R22_CHECKS)/reference_fault/same.txt; \
	  echo "REFERENCE_FAULT FAIL: the reference fails against itself"; exit 1; }
	@python3 flow/datapath_reference.py tests/datapath/release_2_1_100mhz.txt $(R22_CHECKS)/reference_fault/raised.txt \
	  > $(R22_CHECKS)/reference_fault/raised_check.txt \
	  && { echo "REFERENCE_FAULT FAIL: the check passed setup 1 ns under the reference"; exit 1; } || true
	@test $$(grep -c 'setup: FAIL' $(R22_CHECKS)/reference_fault/raised_check.txt) -eq 6 \
	  || { cat $(R22_CHECKS)/reference_fault/raised_check.txt; echo "REFERENCE_FAULT FAIL: not every setup figure failed"; exit 1; }
	@echo "REFERENCE_FAULT PASS: setup 1 ns under the reference fails in all six modes and corners, the reference against itself passes"

# Picture of the density windows for the documents
.PHONY: r22-picture
r22-picture: doc/images/ppmr_rx_r22_density.png
doc/images/ppmr_rx_r22_density.png: $(R22_DENSITY)/release_2_2.json $(R22_DENSITY)/densest.json flow/fill_map.py
	python3 flow/fill_map.py $(R22_DENSITY)/release_2_2.json $(R22_DENSITY)/densest.json $@

# The switching power that release 2.2's fill adds at each grade, estimated
# from sign-off's power per driver and our extraction with the fill as
# ground against the fill removed
.PHONY: r22-fill-power
r22-fill-power:
	python3 flow/fill_power.py $(R22_SIGNOFF)/power/instances.tsv $(R22_CHECKS)/datapath/parasitics/func_slow_fill_removed.spef \
	  $(R22_CHECKS)/datapath/parasitics/func_slow_fill_grounded.spef --label "release 2.2, 100 MHz" | tee $(R22_CHECKS)/fill_power.txt
	python3 flow/fill_power.py $(R22_SIGNOFF_80)/power/instances.tsv $(R22_CHECKS)/datapath_80mhz/parasitics/func_slow_fill_removed.spef \
	  $(R22_CHECKS)/datapath_80mhz/parasitics/func_slow_fill_grounded.spef --label "release 2.2, 80 MHz" | tee -a $(R22_CHECKS)/fill_power.txt
