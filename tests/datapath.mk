# Data-path setup and hold with the metal fill as laid, on our own extraction

DATAPATH_CHECKPOINT ?= $(PNR_DIR)/12_eco_insertion.odb
DATAPATH_SDC_DIR ?= constraints
# A grade folder without a shift file is timed in shift with the main one.
DATAPATH_SHIFT_SDC ?= $(or $(wildcard $(DATAPATH_SDC_DIR)/ppmr_rx_shift.sdc),constraints/ppmr_rx_shift.sdc)
DATAPATH_DIR ?= build/datapath
DATAPATH_REPORTS ?= $(DATAPATH_DIR)/reports
DATAPATH_MODES ?= func shift capture
DATAPATH_CORNERS ?= slow fast
DATAPATH_PATHS ?= 10

.PHONY: check-datapath check-datapath-faults

# One session for each mode and corner, since generated clocks mix corners
# when several are loaded. Every one runs, even after a failure, and the
# summary fails on a missing report or paths file. Words: constraints
# folder, shift constraints, output folder, modes, corners.
define datapath_check
mkdir -p $(3)/reports; \
	rm -f $(3)/reports/datapath_*.txt $(3)/reports/paths_*.txt; \
	status=0; \
	for mode in $(4); do \
	  case $$mode in shift) sdc=$(2);; *) sdc=$(1)/ppmr_rx_$$mode.sdc;; esac; \
	  for corner in $(5); do \
	    MODE=$$mode CORNER=$$corner SDC=$$sdc CHECKPOINT=$(DATAPATH_CHECKPOINT) DATAPATH_DIR=$(3) \
	      PATHS=$(DATAPATH_PATHS) REPORT=$(3)/reports/datapath_$${mode}_$$corner.txt \
	      $(PNR_RUN) flow/check_datapath.tcl > $(3)/datapath_$${mode}_$$corner.log 2>&1 || status=1; \
	    if [ -s $(3)/reports/datapath_$${mode}_$$corner.txt ]; then \
	      tail -n 1 $(3)/reports/datapath_$${mode}_$$corner.txt; \
	    else \
	      echo "datapath $$mode $$corner: FAIL, no report (see $(3)/datapath_$${mode}_$$corner.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	{ printf '%-8s %-5s %10s %10s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns setup_slack hold_wns hold_tns hold_slack; \
	  for mode in $(4); do for corner in $(5); do \
	    report=$(3)/reports/datapath_$${mode}_$$corner.txt; \
	    figure() { awk -v key=$$1 '$$4 == key { print $$5 }' $$report 2> /dev/null; }; \
	    printf '%-8s %-5s %10s %10s %10s %10s %10s %10s\n' $$mode $$corner \
	      "$$(figure setup_wns_ns)" "$$(figure setup_tns_ns)" "$$(figure setup_worst_slack_ns)" \
	      "$$(figure hold_wns_ns)" "$$(figure hold_tns_ns)" "$$(figure hold_worst_slack_ns)"; \
	  done; done; \
	  grep -h -v '^datapath ' $(3)/reports/datapath_*_*.txt 2> /dev/null | grep '^FAIL'; \
	  grep -h '^INFO .*_failing_endpoints' $(3)/reports/datapath_*_*.txt 2> /dev/null; \
	  grep -h '^datapath ' $(3)/reports/datapath_*_*.txt 2> /dev/null; \
	  for mode in $(4); do for corner in $(5); do \
	    [ -s $(3)/reports/datapath_$${mode}_$$corner.txt ] || echo "datapath $$mode $$corner: FAIL, no report"; \
	    for check in setup hold; do \
	      [ -s $(3)/reports/paths_$${mode}_$${corner}_$$check.txt ] || echo "datapath $$mode $$corner: FAIL, no $$check paths"; \
	    done; \
	  done; done; \
	} > $(3)/reports/datapath_summary.txt; \
	grep -q ': FAIL' $(3)/reports/datapath_summary.txt && status=1; \
	echo "check-datapath: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) on $(DATAPATH_CHECKPOINT) with $(1), modes $(4), corners $(5)" \
	  >> $(3)/reports/datapath_summary.txt; \
	cat $(3)/reports/datapath_summary.txt; \
	exit $$status
endef

check-datapath:
	@$(call datapath_check,$(DATAPATH_SDC_DIR),$(DATAPATH_SHIFT_SDC),$(DATAPATH_DIR),$(DATAPATH_MODES),$(DATAPATH_CORNERS))

# Planted fault: the functional constraints with the smp_clk period cut by
# DATAPATH_FAULT_CUT_NS, timed at the slow corner, must fail on setup.
DATAPATH_FAULT_DIR ?= $(DATAPATH_DIR)/fault
DATAPATH_FAULT_CUT_NS ?= 1.500

check-datapath-faults:
	@rm -rf $(DATAPATH_FAULT_DIR)
	@mkdir -p $(DATAPATH_FAULT_DIR)/sdc
	@period=$$(awk '$$1 == "create_clock" && $$3 == "smp_clk" { print $$5 }' constraints/ppmr_rx_func.sdc); \
	short=$$(awk -v p=$$period -v c=$(DATAPATH_FAULT_CUT_NS) 'BEGIN { printf "%.3f", p - c }'); \
	sed "/^create_clock -name smp_clk /s/-period $$period/-period $$short/" constraints/ppmr_rx_func.sdc \
	  > $(DATAPATH_FAULT_DIR)/sdc/ppmr_rx_func.sdc; \
	cp constraints/ppmr_rx_common.sdc $(DATAPATH_FAULT_DIR)/sdc/; \
	grep -q "^create_clock -name smp_clk -period $$short " $(DATAPATH_FAULT_DIR)/sdc/ppmr_rx_func.sdc \
	  || { echo "DATAPATH_FAULT FAIL: smp_clk period $$period not cut in the copy"; exit 1; }; \
	echo "planted: smp_clk period $$period ns cut to $$short ns"
	@( $(call datapath_check,$(DATAPATH_FAULT_DIR)/sdc,constraints/ppmr_rx_shift.sdc,$(DATAPATH_FAULT_DIR),func,slow) ) \
	  > $(DATAPATH_FAULT_DIR)/check.log 2>&1 \
	  && { cat $(DATAPATH_FAULT_DIR)/check.log; echo "DATAPATH_FAULT FAIL: the check passed the cut period"; exit 1; } || true
	@report=$(DATAPATH_FAULT_DIR)/reports/datapath_func_slow.txt; \
	awk '$$1 == "FAIL" && $$4 == "setup_wns_ns" { setup = 1 } $$1 == "FAIL" && $$4 != "setup_wns_ns" { other = 1 } \
	  END { exit !(setup && !other) }' $$report 2> /dev/null \
	  || { cat $(DATAPATH_FAULT_DIR)/check.log; echo "DATAPATH_FAULT FAIL: the check did not fail on setup alone"; exit 1; }
	@grep -h -e '^FAIL' -e 'setup_failing_endpoints' $(DATAPATH_FAULT_DIR)/reports/datapath_func_slow.txt
	@echo "DATAPATH_FAULT PASS: the check fails on the cut smp_clk period ($(DATAPATH_FAULT_CUT_NS) ns) in func at the slow corner"
