# Hand-off views of the final database

HANDOFF_DB ?= $(if $(wildcard $(PNR_DIR)/8_eco.odb),$(PNR_DIR)/8_eco.odb,$(PNR_DIR)/7_final.odb)
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_CHAINS ?= $(dir $(HANDOFF_DB))scan_chains.txt
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_SDCS := $(addprefix constraints/ppmr_rx_,func.sdc shift.sdc capture.sdc common.sdc)

.PHONY: handoff

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output.
handoff: $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_CHAINS) $(HANDOFF_SDCS) constraints/pin_order.txt \
	  flow/handoff.tcl flow/settings.tcl $(SRAM_LIB) $(SRAM_LEF)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_WORK)/sdc
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ppmr_rx.gds
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/ppmr_rx_scan_chains.txt
	cp $(HANDOFF_SDCS) constraints/pin_order.txt $(HANDOFF_DIR)/constraints/
	cp constraints/ppmr_rx_func.sdc $(HANDOFF_WORK)/sdc/
	sed '/set_driving_cell/d' constraints/ppmr_rx_common.sdc > $(HANDOFF_WORK)/sdc/ppmr_rx_common.sdc
	! grep -q set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc
	for view in layout slow fast; do \
	  VIEW=$$view HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/ppmr_rx_func.sdc \
	    $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff_$$view.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/handoff_$$view.log; echo "handoff: FAIL in view $$view"; exit 1; }; \
	done
	for file in ppmr_rx.gds ppmr_rx.lef ppmr_rx.v ppmr_rx_scan_chains.txt \
	    ppmr_rx_ss_100C_1v60.lib ppmr_rx_ff_n40C_1v95.lib ppmr_rx_ss_100C_1v60.spef ppmr_rx_ff_n40C_1v95.spef \
	    constraints/pin_order.txt $(addprefix constraints/,$(notdir $(HANDOFF_SDCS))); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: FAIL, $$file missing or empty"; exit 1; }; \
	done
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

# The shift mode's false path to every */D and */GATE pin stands only where
# scan_en takes the pin out of use or shift holds it constant. The check
# proves that on the final database (or SHIFT_CHECK_DB) and fails on any
# other pin that the exception matches.
SHIFT_CHECK_DB ?= $(HANDOFF_DB)
SHIFT_SDC ?= constraints/ppmr_rx_shift.sdc

.PHONY: check-shift-paths
check-shift-paths: $(SHIFT_CHECK_DB) $(SHIFT_SDC) flow/check_shift_paths.tcl flow/settings.tcl $(HANDOFF_SDCS) $(SRAM_LIB)
	SHIFT_CHECK_DB=$(SHIFT_CHECK_DB) SHIFT_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/check_shift_paths.tcl
