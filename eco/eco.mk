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
$(ECO_DIR)/syn.sha: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES) $(SRAM_LIB) FORCE
	$(hash_inputs)
$(ECO_DIR)/syn/ppmr_rx.v: $(ECO_DIR)/syn.sha
	mkdir -p $(ECO_DIR)/syn
	$(SYNTH_RUN) $(ECO_DIR)/syn $(THREADS) $(SEGMENTS) $(SRAM_LIB) 0 $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/syn/synth.log; test $${PIPESTATUS[0]} -eq 0
