# Release 1.2: DROP_COUNT clear, an ECO on the routed release 1.1 database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json

.PHONY: eco-src eco-syn

# patched copy of the sources
# design.json of the copy names the copy's files, so that sign-off reads the
# patched RTL and bench from the project's root.
eco-src: $(ECO_SRC)/design.json
$(ECO_DIR)/src.sha: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) eco/eco.mk FORCE
	$(hash_inputs)
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	  design["files"] = [src + "/" + f for f in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [src + "/" + f for f in bench["files"]]; \
	  bench["data"] = [src + "/" + f for f in bench["data"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(src + "/design.json", "w"), indent=2)' $(ECO_SRC)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the patched RTL, with the script and settings of release 1.1
eco-syn: $(ECO_DIR)/syn/ppmr_rx.v
$(ECO_DIR)/syn.sha: $(ECO_DIR)/src.sha $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_LIB) FORCE
	$(hash_inputs)
$(ECO_DIR)/syn/ppmr_rx.v: $(ECO_DIR)/syn.sha
	mkdir -p $(ECO_DIR)/syn
	$(SYNTH_RUN) $(ECO_DIR)/syn $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/syn/synth.log; test $${PIPESTATUS[0]} -eq 0

# The changed cones, found by comparing the patched netlist with the routed
# release 1.1 database
ECO_BASE := 8_eco
ECO_OUTPUT := 9_eco_drop_clear
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

.PHONY: eco-cones eco-layout eco-gds
eco-cones: $(ECO_CONES)
$(ECO_DIR)/cones.sha: $(ECO_DIR)/syn/ppmr_rx.v $(PNR_DIR)/$(ECO_BASE).odb flow/eco_cones.py FORCE
	$(hash_inputs)
$(ECO_CONES): $(ECO_DIR)/cones.sha
	python3 flow/eco_cones.py --patched $(ECO_DIR)/syn/ppmr_rx.v --database $(PNR_DIR)/$(ECO_BASE).v \
	  --liberty $(ECO_LIBERTY) --prefix eco_drop_clear --tcl $@ --summary $(ECO_DIR)/cones.txt

# the ECO on the routed database
eco-layout: $(PNR_DIR)/$(ECO_OUTPUT).odb
$(STAMPS)/$(ECO_OUTPUT).sha: flow/eco_function.tcl $(ECO_CONES) $(PNR_DIR)/$(ECO_BASE).odb $(FLOW_DEPS) Makefile eco/eco.mk tools/tools.mk FORCE
	$(hash_inputs)
$(PNR_DIR)/$(ECO_OUTPUT).odb: $(STAMPS)/$(ECO_OUTPUT).sha
	mkdir -p $(PNR_DIR)/logs
	ECO_INPUT=$(ECO_BASE) ECO_OUTPUT=$(ECO_OUTPUT) ECO_CONES=$(ECO_CONES) $(PNR_RUN) flow/eco_function.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/$(ECO_OUTPUT).log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stream,$(ECO_OUTPUT)))
eco-gds: $(PNR_DIR)/$(ECO_OUTPUT).gds

# Sign-off of release 1.2: the ECO's configuration, then the project's own
# checks on the ECO database and its hand-off views with their read-backs.
# Every one runs, and the target fails if any of them failed.
ECO_HANDOFF_DIR := build/handoff_eco

.PHONY: signoff-eco
signoff-eco: $(PNR_DIR)/$(ECO_OUTPUT).gds
	status=0; \
	signoff run signoff/ppmr_rx_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-netlist NETLIST=$(PNR_DIR)/$(ECO_OUTPUT).v SCAN_CHAINS=$(PNR_DIR)/$(ECO_OUTPUT)_scan_chains.txt \
	  NL_DIR=$(ECO_DIR)/nl || status=1; \
	$(MAKE) check-clocks CLOCK_CHECKPOINT=$(PNR_DIR)/$(ECO_OUTPUT).odb CLOCK_DIR=$(ECO_DIR)/clk || status=1; \
	$(MAKE) check-shift-paths SHIFT_CHECK_DB=$(PNR_DIR)/$(ECO_OUTPUT).odb || status=1; \
	$(MAKE) handoff HANDOFF_DB=$(PNR_DIR)/$(ECO_OUTPUT).odb HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_CHAINS=$(PNR_DIR)/$(ECO_OUTPUT)_scan_chains.txt || status=1; \
	exit $$status

# pictures of the ECO with its cells marked, for the documents
.PHONY: eco-picture
eco-picture: $(PNR_DIR)/$(ECO_OUTPUT).odb flow/eco_picture.tcl
	mkdir -p doc/images
	PICTURE=doc/images/ppmr_rx_eco_drop_clear.png PICTURE_CLOSE=doc/images/ppmr_rx_eco_drop_clear_close.png \
	  PICTURE_DEF=$(PNR_DIR)/$(ECO_OUTPUT).def ECO_CHANGES=$(PNR_DIR)/reports/$(ECO_OUTPUT)_changes.txt \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/eco_picture.tcl 2>&1 | tail -n 3; test $${PIPESTATUS[0]} -eq 0
	test -s doc/images/ppmr_rx_eco_drop_clear.png -a -s doc/images/ppmr_rx_eco_drop_clear_close.png
