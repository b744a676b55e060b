# Release 1.4: SRAM port clocks gated to their access cycles, a power ECO on
# the routed release 1.3 database

POWER_ECO_DIR := build/eco_power
POWER_ECO_SRC := $(POWER_ECO_DIR)/src
POWER_ECO_PATCHES := eco/drop_clear_bench.patch eco/drop_clear_rtl.patch eco/power/sram_clock_gate.patch

.PHONY: eco-power-src eco-power-syn

# patched copy: release 1.2's patches, then the clock gates
eco-power-src: $(POWER_ECO_SRC)/design.json
$(POWER_ECO_DIR)/src.sha: $(POWER_ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) eco/power.mk FORCE
	$(hash_inputs)
$(POWER_ECO_SRC)/design.json: $(POWER_ECO_DIR)/src.sha
	rm -rf $(POWER_ECO_SRC)
	mkdir -p $(POWER_ECO_SRC)
	cp -r $(ECO_COPIED) $(POWER_ECO_SRC)/
	for patch in $(POWER_ECO_PATCHES); do \
	  patch -d $(POWER_ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	  design["files"] = [src + "/" + f for f in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [src + "/" + f for f in bench["files"]]; \
	  bench["data"] = [src + "/" + f for f in bench["data"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(src + "/design.json", "w"), indent=2)' $(POWER_ECO_SRC)

POWER_ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the patched copy, with the script and settings of release 1.1
eco-power-syn: $(POWER_ECO_DIR)/syn/ppmr_rx.v
$(POWER_ECO_DIR)/syn.sha: $(POWER_ECO_DIR)/src.sha $(POWER_ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_LIB) FORCE
	$(hash_inputs)
$(POWER_ECO_DIR)/syn/ppmr_rx.v: $(POWER_ECO_DIR)/syn.sha
	mkdir -p $(POWER_ECO_DIR)/syn
	$(SYNTH_RUN) $(POWER_ECO_DIR)/syn $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(POWER_ECO_RTL_FILES) 2>&1 | tee $(POWER_ECO_DIR)/syn/synth.log; test $${PIPESTATUS[0]} -eq 0

# the ECO on the routed release 1.3 database
POWER_ECO_BASE := $(CLOCK_ECO_OUTPUT)
POWER_ECO_OUTPUT := 11_eco_power

.PHONY: eco-power-layout eco-power-gds
eco-power-layout: $(PNR_DIR)/$(POWER_ECO_OUTPUT).odb
$(STAMPS)/$(POWER_ECO_OUTPUT).sha: flow/eco_power.tcl $(PNR_DIR)/$(POWER_ECO_BASE).odb $(FLOW_DEPS) eco/power.mk tools/tools.mk FORCE
	$(hash_inputs)
$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb: $(STAMPS)/$(POWER_ECO_OUTPUT).sha
	mkdir -p $(PNR_DIR)/logs
	ECO_INPUT=$(POWER_ECO_BASE) ECO_OUTPUT=$(POWER_ECO_OUTPUT) $(PNR_RUN) flow/eco_power.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/$(POWER_ECO_OUTPUT).log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stream,$(POWER_ECO_OUTPUT)))
eco-power-gds: $(PNR_DIR)/$(POWER_ECO_OUTPUT).gds

# Sign-off of release 1.4, then the project's own checks on its database: the
# netlist simulations, the gating count and its faults, the clock check with
# the release 1.4 targets on sign-off's parasitics (and its failure on
# release 1.3's database), the power and stage tables, the extraction
# correlation, the shift path check and the hand-off views. Every one runs,
# and the target fails if any of them failed.
POWER_ECO_SIGNOFF := build/signoff/ppmr_rx_eco3
POWER_ECO_HANDOFF_DIR := build/handoff_eco3

.PHONY: signoff-eco-power eco-power-clock-fault eco-power-power eco-power-stages eco-power-correlation eco-power-picture
POWER_ECO_WAIVERS := $(POWER_ECO_DIR)/handoff_waivers.txt
$(POWER_ECO_WAIVERS): tests/handoff/unconstrained.txt tests/handoff/gated_waivers.py
	mkdir -p $(@D)
	python3 tests/handoff/gated_waivers.py tests/handoff/unconstrained.txt > $@

signoff-eco-power: $(PNR_DIR)/$(POWER_ECO_OUTPUT).gds $(POWER_ECO_SRC)/design.json $(POWER_ECO_DIR)/syn/ppmr_rx.v \
	  $(POWER_ECO_WAIVERS)
	status=0; \
	signoff run signoff/ppmr_rx_eco3.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-netlist NETLIST=$(PNR_DIR)/$(POWER_ECO_OUTPUT).v SCAN_CHAINS=$(PNR_DIR)/$(POWER_ECO_OUTPUT)_scan_chains.txt \
	  NL_DIR=$(POWER_ECO_DIR)/nl || status=1; \
	$(MAKE) check-sram-gating NETLIST=$(PNR_DIR)/$(POWER_ECO_OUTPUT).v || status=1; \
	$(MAKE) check-sram-gating-faults || status=1; \
	$(MAKE) check-clocks CLOCK_TARGETS=release_1_4 SPEF_DIR=$(POWER_ECO_SIGNOFF) \
	  CLOCK_CHECKPOINT=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb CLOCK_DIR=$(POWER_ECO_DIR)/clk || status=1; \
	$(MAKE) eco-power-clock-fault || status=1; \
	$(MAKE) eco-power-power || status=1; \
	$(MAKE) eco-power-stages || status=1; \
	$(MAKE) eco-power-correlation || status=1; \
	$(MAKE) check-shift-paths SHIFT_CHECK_DB=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb || status=1; \
	$(MAKE) handoff HANDOFF_DB=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb HANDOFF_DIR=$(POWER_ECO_HANDOFF_DIR) \
	  HANDOFF_CHAINS=$(PNR_DIR)/$(POWER_ECO_OUTPUT)_scan_chains.txt HANDOFF_WAIVERS=$(POWER_ECO_WAIVERS) || status=1; \
	exit $$status

# The release 1.4 clock check must fail on release 1.3's database, whose SRAM
# clock pins hang on buffers.
eco-power-clock-fault:
	@$(MAKE) --no-print-directory check-clocks CLOCK_TARGETS=release_1_4 SPEF_DIR=$(CLOCK_ECO_SIGNOFF) CLOCK_MODES=func \
	  CLOCK_CHECKPOINT=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb CLOCK_DIR=$(POWER_ECO_DIR)/clk_fault > $(POWER_ECO_DIR)/clk_fault.out 2>&1; \
	status=$$?; grep -h 'clk[01]_gate' $(POWER_ECO_DIR)/clk_fault/reports/clocks_func_slow.txt | head -n 3; tail -n 1 $(POWER_ECO_DIR)/clk_fault.out; \
	fails=$$(grep -h '^FAIL .*clk[01]_gate' $(POWER_ECO_DIR)/clk_fault/reports/clocks_func_slow.txt | wc -l); \
	if [ $$status -eq 0 ] || [ $$fails -ne 14 ]; then \
	  echo "CLOCK_FAULT FAIL: the release 1.4 clock check did not fail on every ungated SRAM pin of release 1.3 ($$fails of 14)"; exit 1; fi; \
	echo "CLOCK_FAULT PASS: the release 1.4 clock check fails on release 1.3's 14 ungated SRAM clock pins"

# power by group with the select rates, and by clock domain, before and after
eco-power-power:
	python3 flow/power_groups.py $(CLOCK_ECO_SIGNOFF) --label "release 1.3" | tee $(POWER_ECO_DIR)/power_before.txt
	python3 flow/power_groups.py $(POWER_ECO_SIGNOFF) --label "release 1.4" | tee $(POWER_ECO_DIR)/power_after.txt
	python3 flow/power_domains.py $(CLOCK_ECO_SIGNOFF) $(PNR_DIR)/$(CLOCK_ECO_OUTPUT).v --label "release 1.3" \
	  | tee $(POWER_ECO_DIR)/domains_before.txt
	python3 flow/power_domains.py $(POWER_ECO_SIGNOFF) $(PNR_DIR)/$(POWER_ECO_OUTPUT).v --label "release 1.4" \
	  | tee $(POWER_ECO_DIR)/domains_after.txt

# stage and coupling tables of the release 1.4 trees on its sign-off parasitics
eco-power-stages:
	$(MAKE) clock-stages CLOCK_CHECKPOINT=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb STAGE_SPEF_DIR=$(POWER_ECO_SIGNOFF) \
	  CLOCK_DIR=$(POWER_ECO_DIR)/stages

# Our extraction, with the kit's cut resistances, against sign-off's on the
# clock nets and the longest signal nets of release 1.4. The clock check on
# our own extraction gives the flow's insertion figures against the
# specification; the target fails with it, after the comparison has run.
POWER_ECO_EXTRACTION := $(POWER_ECO_DIR)/extraction
eco-power-correlation:
	mkdir -p $(POWER_ECO_EXTRACTION)
	status=0; \
	$(MAKE) check-clocks CLOCK_CHECKPOINT=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb CLOCK_DIR=$(POWER_ECO_DIR)/clk_flow \
	  CLOCK_MODES=func CLOCK_CORNERS=slow || status=1; \
	test -s $(POWER_ECO_DIR)/clk_flow/func_ss_100C_1v60.spef || exit 1; \
	CHECKPOINT=$(PNR_DIR)/$(POWER_ECO_OUTPUT).odb NETS_TABLE=$(POWER_ECO_EXTRACTION)/nets.txt \
	  $(PNR_RUN) flow/extraction_nets.tcl > $(POWER_ECO_EXTRACTION)/nets.log 2>&1 || { tail -n 5 $(POWER_ECO_EXTRACTION)/nets.log; exit 1; }; \
	python3 flow/extraction_correlation.py $(POWER_ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  $(POWER_ECO_DIR)/clk_flow/func_ss_100C_1v60.spef --nets $(POWER_ECO_EXTRACTION)/nets.txt \
	  --net clock_root_dec_net --labels sign-off flow > $(POWER_ECO_EXTRACTION)/correlation.txt || exit 1; \
	head -n 40 $(POWER_ECO_EXTRACTION)/correlation.txt; \
	exit $$status

# pictures of the ECO with its cells and nets marked
eco-power-picture: $(PNR_DIR)/$(POWER_ECO_OUTPUT).odb flow/eco_picture.tcl
	mkdir -p doc/images
	PICTURE=doc/images/ppmr_rx_eco_power.png PICTURE_CLOSE=doc/images/ppmr_rx_eco_power_close.png \
	  PICTURE_DEF=$(PNR_DIR)/$(POWER_ECO_OUTPUT).def ECO_CHANGES=$(PNR_DIR)/reports/$(POWER_ECO_OUTPUT)_changes.txt \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/eco_picture.tcl 2>&1 | tail -n 3; test $${PIPESTATUS[0]} -eq 0
	test -s doc/images/ppmr_rx_eco_power.png -a -s doc/images/ppmr_rx_eco_power_close.png
