# Release 1.3: clock electrical ECO on the routed release 1.2 database

CLOCK_ECO_BASE := $(ECO_OUTPUT)
CLOCK_ECO_OUTPUT := 10_eco_clock
CLOCK_ECO_DIR := build/eco_clock
CLOCK_ECO_SIGNOFF := build/signoff/ppmr_rx_eco2
CLOCK_ECO_HANDOFF_DIR := build/handoff_eco2

.PHONY: eco-clock-layout eco-clock-gds signoff-eco-clock eco-clock-stages eco-clock-picture

eco-clock-layout: $(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb
$(STAMPS)/$(CLOCK_ECO_OUTPUT).sha: flow/eco_clock.tcl $(PNR_DIR)/$(CLOCK_ECO_BASE).odb $(FLOW_DEPS) eco/clock.mk tools/tools.mk FORCE
	$(hash_inputs)
$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb: $(STAMPS)/$(CLOCK_ECO_OUTPUT).sha
	mkdir -p $(PNR_DIR)/logs
	ECO_INPUT=$(CLOCK_ECO_BASE) ECO_OUTPUT=$(CLOCK_ECO_OUTPUT) $(PNR_RUN) flow/eco_clock.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/$(CLOCK_ECO_OUTPUT).log; test $${PIPESTATUS[0]} -eq 0

$(eval $(call stream,$(CLOCK_ECO_OUTPUT)))
eco-clock-gds: $(PNR_DIR)/$(CLOCK_ECO_OUTPUT).gds

# Sign-off of release 1.3, then the project's own checks on its database: the
# netlist simulations, the clock check with the release 1.3 targets on
# sign-off's parasitics, the stage and coupling report, the shift path check
# and the hand-off views. Every one runs, and the target fails if any
# of them failed.
signoff-eco-clock: $(PNR_DIR)/$(CLOCK_ECO_OUTPUT).gds
	status=0; \
	signoff run signoff/ppmr_rx_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-netlist NETLIST=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).v SCAN_CHAINS=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT)_scan_chains.txt \
	  NL_DIR=$(CLOCK_ECO_DIR)/nl || status=1; \
	$(MAKE) check-clocks CLOCK_TARGETS=release_1_3 SPEF_DIR=$(CLOCK_ECO_SIGNOFF) \
	  CLOCK_CHECKPOINT=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb CLOCK_DIR=$(CLOCK_ECO_DIR)/clk || status=1; \
	$(MAKE) eco-clock-stages || status=1; \
	$(MAKE) check-shift-paths SHIFT_CHECK_DB=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb || status=1; \
	$(MAKE) handoff HANDOFF_DB=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb HANDOFF_DIR=$(CLOCK_ECO_HANDOFF_DIR) \
	  HANDOFF_CHAINS=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT)_scan_chains.txt || status=1; \
	exit $$status

# stage and coupling tables of release 1.2 and 1.3, each from its own
# sign-off parasitics
eco-clock-stages:
	$(MAKE) clock-stages CLOCK_CHECKPOINT=$(PNR_DIR)/$(ECO_OUTPUT).odb STAGE_SPEF_DIR=build/signoff/ppmr_rx_eco1 \
	  CLOCK_DIR=$(CLOCK_ECO_DIR)/stages_before
	$(MAKE) clock-stages CLOCK_CHECKPOINT=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb STAGE_SPEF_DIR=$(CLOCK_ECO_SIGNOFF) \
	  CLOCK_DIR=$(CLOCK_ECO_DIR)/stages_after

# pictures of the ECO with its cells and clock nets marked
eco-clock-picture: $(PNR_DIR)/$(CLOCK_ECO_OUTPUT).odb flow/eco_picture.tcl
	mkdir -p doc/images
	PICTURE=doc/images/ppmr_rx_eco_clock.png PICTURE_CLOSE=doc/images/ppmr_rx_eco_clock_close.png \
	  PICTURE_DEF=$(PNR_DIR)/$(CLOCK_ECO_OUTPUT).def ECO_CHANGES=$(PNR_DIR)/reports/$(CLOCK_ECO_OUTPUT)_changes.txt \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/eco_picture.tcl 2>&1 | tail -n 3; test $${PIPESTATUS[0]} -eq 0
	test -s doc/images/ppmr_rx_eco_clock.png -a -s doc/images/ppmr_rx_eco_clock_close.png
