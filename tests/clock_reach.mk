# Far-region rule of the clock trees: the tree step is run again on a placed
# database in a folder of its own, and its DEF is read back

CLOCK_REACH_DB ?= build/r20/pnr/4_place.odb
CLOCK_REACH_GRADE ?= flow/grade_100mhz.tcl
CLOCK_REACH_DIR ?= build/clock_reach
# release 2.0's smp region that keeps its shared hub buffer
CLOCK_REACH_KEPT ?= clock_region_smp_0
CLOCK_REACH_ENV = $(if $(CLOCK_REACH_GRADE),FLOW_GRADE=$(CLOCK_REACH_GRADE))
CLOCK_REACH_LEFS := --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

.PHONY: check-clock-reach check-clock-reach-faults

check-clock-reach:
	@mkdir -p $(CLOCK_REACH_DIR)/logs
	@echo 'source flow/settings.tcl; if {[info exists clock_region_reach]} {puts $$clock_region_reach}' > $(CLOCK_REACH_DIR)/reach.tcl
	@reach=$$($(CLOCK_REACH_ENV) tclsh $(CLOCK_REACH_DIR)/reach.tcl) || { echo "CLOCK_REACH FAIL: settings not read"; exit 1; }; \
	if [ -z "$$reach" ]; then echo "CLOCK_REACH FAIL: the grade '$(CLOCK_REACH_GRADE)' sets no clock_region_reach"; exit 1; fi; \
	cp $(CLOCK_REACH_DB) $(CLOCK_REACH_DIR)/4_place.odb || exit 1; \
	PNR_DIR=$(CLOCK_REACH_DIR) $(CLOCK_REACH_ENV) $(PNR_RUN) flow/cts.tcl > $(CLOCK_REACH_DIR)/logs/5_cts.log 2>&1 \
	  || { tail -n 5 $(CLOCK_REACH_DIR)/logs/5_cts.log; echo "CLOCK_REACH FAIL: the tree step failed"; exit 1; }; \
	grep ' region clock_region_\| tree: ' $(CLOCK_REACH_DIR)/logs/5_cts.log; \
	python3 tests/clock_reach/check_reach.py $(CLOCK_REACH_DIR)/5_cts.def --reach $$reach $(CLOCK_REACH_LEFS) \
	  $(addprefix --kept ,$(CLOCK_REACH_KEPT)) \
	  | tee $(CLOCK_REACH_DIR)/check.txt; exit $${PIPESTATUS[0]}

# With one region fewer allowed at the hub, dec takes the hub-buffer branch.
# The check must pass where the reach holds there and fail on dec where the
# grade keeps its far region on a shared hub buffer.
check-clock-reach-faults:
	@mkdir -p $(CLOCK_REACH_DIR)
	@status=0; \
	$(MAKE) --no-print-directory check-clock-reach CLOCK_REACH_GRADE=tests/clock_reach/hub_branch.tcl \
	  CLOCK_REACH_DIR=$(CLOCK_REACH_DIR)/held > $(CLOCK_REACH_DIR)/held.out 2>&1 \
	  || { echo "held: FAIL, the check failed with the reach held in the hub-buffer branch"; status=1; }; \
	grep '^CLOCK_REACH' $(CLOCK_REACH_DIR)/held.out; \
	$(MAKE) --no-print-directory check-clock-reach CLOCK_REACH_GRADE=tests/clock_reach/hub_branch_unheld.tcl \
	  CLOCK_REACH_DIR=$(CLOCK_REACH_DIR)/unheld > $(CLOCK_REACH_DIR)/unheld.out 2>&1; got=$$?; \
	grep '^FAR WRONG clock_region_dec_\|^CLOCK_REACH' $(CLOCK_REACH_DIR)/unheld.out; \
	if [ $$got -eq 0 ] || ! grep -q '^FAR WRONG clock_region_dec_' $(CLOCK_REACH_DIR)/unheld.out; then \
	  echo "unheld: FAIL, the check did not fail on dec's far region on a shared hub buffer"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "CLOCK_REACH_FAULTS PASS: the check passes the held tree and fails the unheld one"; \
	else echo "CLOCK_REACH_FAULTS FAIL"; exit 1; fi
