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
# folder, shift constraints, output folder, modes, corners, and optionally
# the target's name, the checkpoint and a text that the last line of every
# report must hold.
define datapath_check
mkdir -p $(3)/reports; \
	rm -f $(3)/reports/datapath_*.txt $(3)/reports/paths_*.txt; \
	status=0; \
	for mode in $(4); do \
	  case $$mode in shift) sdc=$(2);; *) sdc=$(1)/ppmr_rx_$$mode.sdc;; esac; \
	  for corner in $(5); do \
	    MODE=$$mode CORNER=$$corner SDC=$$sdc CHECKPOINT=$(or $(7),$(DATAPATH_CHECKPOINT)) DATAPATH_DIR=$(3) \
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
	  grep -h -e '^INFO .*setup_credit_slack_ns' -e '^PASS .*coupling_factors' $(3)/reports/datapath_*_*.txt 2> /dev/null; \
	  grep -h '^datapath ' $(3)/reports/datapath_*_*.txt 2> /dev/null; \
	  for mode in $(4); do for corner in $(5); do \
	    [ -s $(3)/reports/datapath_$${mode}_$$corner.txt ] || echo "datapath $$mode $$corner: FAIL, no report"; \
	    $(if $(8),tail -n 1 $(3)/reports/datapath_$${mode}_$$corner.txt 2> /dev/null | grep -q -F '$(8)' \
	      || echo "datapath $$mode $$corner: FAIL as the report lacks '$(8)'";) \
	    for check in setup hold; do \
	      [ -s $(3)/reports/paths_$${mode}_$${corner}_$$check.txt ] || echo "datapath $$mode $$corner: FAIL, no $$check paths"; \
	    done; \
	  done; done; \
	} > $(3)/reports/datapath_summary.txt; \
	grep -q ': FAIL' $(3)/reports/datapath_summary.txt && status=1; \
	echo "$(or $(6),check-datapath): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) on $(or $(7),$(DATAPATH_CHECKPOINT)) with $(1), modes $(4), corners $(5)" \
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

# Crosstalk bound: the same check with every coupling between signal nets
# doubled on late paths and dropped on early ones (COUPLING_BOUND=1).
CROSSTALK_CHECKPOINT ?= $(DATAPATH_CHECKPOINT)
CROSSTALK_SDC_DIR ?= constraints
CROSSTALK_SHIFT_SDC ?= $(or $(wildcard $(CROSSTALK_SDC_DIR)/ppmr_rx_shift.sdc),constraints/ppmr_rx_shift.sdc)
CROSSTALK_DIR ?= build/crosstalk
CROSSTALK_MODES ?= $(DATAPATH_MODES)
CROSSTALK_CORNERS ?= $(DATAPATH_CORNERS)
CROSSTALK_BOUND := couplings at 2x late and 0x early

.PHONY: check-crosstalk check-crosstalk-faults

check-crosstalk:
	@export COUPLING_BOUND=1; \
	$(call datapath_check,$(CROSSTALK_SDC_DIR),$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_DIR),$(CROSSTALK_MODES),$(CROSSTALK_CORNERS),check-crosstalk,$(CROSSTALK_CHECKPOINT),$(CROSSTALK_BOUND))

# Planted faults, in func at the slow corner, after the good input passes:
# an extraction whose threshold keeps no coupling must fail on the missing
# couplings and the factors, and an smp_clk period cut so that the nominal
# check passes must fail the bound on setup. Without CROSSTALK_FAULT_CUT_NS
# the cut is half the sum of the good input's nominal and bound slacks.
CROSSTALK_FAULT_DIR ?= $(CROSSTALK_DIR)/faults
CROSSTALK_FAULT_CUT_NS ?=
crosstalk_fault = { cat $(CROSSTALK_FAULT_DIR)/$(1)/check.log; echo "CROSSTALK_FAULT FAIL: $(2)"; exit 1; }
crosstalk_slack = awk '$$4 == "setup_worst_slack_ns" { print $$5 }' $(CROSSTALK_FAULT_DIR)/$(1)/reports/datapath_func_slow.txt

check-crosstalk-faults:
	@rm -rf $(CROSSTALK_FAULT_DIR)
	@mkdir -p $(CROSSTALK_FAULT_DIR)/good $(CROSSTALK_FAULT_DIR)/nominal $(CROSSTALK_FAULT_DIR)/uncoupled \
	  $(CROSSTALK_FAULT_DIR)/cut_nominal $(CROSSTALK_FAULT_DIR)/cut $(CROSSTALK_FAULT_DIR)/sdc

	@( export COUPLING_BOUND=1; $(call datapath_check,$(CROSSTALK_SDC_DIR),$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_FAULT_DIR)/good,func,slow,check-crosstalk,$(CROSSTALK_CHECKPOINT),$(CROSSTALK_BOUND)) ) \
	  > $(CROSSTALK_FAULT_DIR)/good/check.log 2>&1 || $(call crosstalk_fault,good,the bound failed the good input)
	@( $(call datapath_check,$(CROSSTALK_SDC_DIR),$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_FAULT_DIR)/nominal,func,slow,check-datapath,$(CROSSTALK_CHECKPOINT)) ) \
	  > $(CROSSTALK_FAULT_DIR)/nominal/check.log 2>&1 || $(call crosstalk_fault,nominal,the nominal check failed the good input)
	@echo "good input: func slow passes, setup worst slack $$($(call crosstalk_slack,nominal)) ns nominal, $$($(call crosstalk_slack,good)) ns on the bound"

	@( export COUPLING_BOUND=1 COUPLING_THRESHOLD=1e9; \
	  $(call datapath_check,$(CROSSTALK_SDC_DIR),$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_FAULT_DIR)/uncoupled,func,slow,check-crosstalk,$(CROSSTALK_CHECKPOINT),$(CROSSTALK_BOUND)) ) \
	  > $(CROSSTALK_FAULT_DIR)/uncoupled/check.log 2>&1 && $(call crosstalk_fault,uncoupled,the check passed SPEFs without couplings) || true
	@awk '$$1 == "FAIL" && $$4 == "late_couplings" && $$5 == 0 { late = 1 } $$1 == "FAIL" && $$4 == "early_couplings" && $$5 == 0 { early = 1 } \
	  $$1 == "FAIL" && $$4 == "coupling_factors" { factors = 1 } END { exit !(late && early && factors) }' \
	  $(CROSSTALK_FAULT_DIR)/uncoupled/reports/datapath_func_slow.txt 2> /dev/null \
	  || $(call crosstalk_fault,uncoupled,no coupling entries and factors not acting were not the reasons)
	@grep -h '^FAIL' $(CROSSTALK_FAULT_DIR)/uncoupled/reports/datapath_func_slow.txt

	@period=$$(awk '$$1 == "create_clock" && $$3 == "smp_clk" { print $$5 }' $(CROSSTALK_SDC_DIR)/ppmr_rx_func.sdc); \
	cut=$(CROSSTALK_FAULT_CUT_NS); \
	[ -n "$$cut" ] || cut=$$(awk -v n=$$($(call crosstalk_slack,nominal)) -v b=$$($(call crosstalk_slack,good)) 'BEGIN { printf "%.3f", (n + b) / 2 }'); \
	short=$$(awk -v p=$$period -v c=$$cut 'BEGIN { printf "%.3f", p - c }'); \
	sed "/^create_clock -name smp_clk /s/-period $$period/-period $$short/" $(CROSSTALK_SDC_DIR)/ppmr_rx_func.sdc \
	  > $(CROSSTALK_FAULT_DIR)/sdc/ppmr_rx_func.sdc; \
	cp constraints/ppmr_rx_common.sdc $(CROSSTALK_FAULT_DIR)/sdc/; \
	cp constraints/ppmr_rx_common.sdc $(CROSSTALK_FAULT_DIR)/; \
	grep -q "^create_clock -name smp_clk -period $$short " $(CROSSTALK_FAULT_DIR)/sdc/ppmr_rx_func.sdc \
	  || { echo "CROSSTALK_FAULT FAIL: smp_clk period $$period not cut in the copy"; exit 1; }; \
	echo "planted: smp_clk period $$period ns cut by $$cut to $$short ns"
	@( $(call datapath_check,$(CROSSTALK_FAULT_DIR)/sdc,$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_FAULT_DIR)/cut_nominal,func,slow,check-datapath,$(CROSSTALK_CHECKPOINT)) ) \
	  > $(CROSSTALK_FAULT_DIR)/cut_nominal/check.log 2>&1 || $(call crosstalk_fault,cut_nominal,the nominal check failed the cut period and so plants no crosstalk fault)
	@( export COUPLING_BOUND=1; $(call datapath_check,$(CROSSTALK_FAULT_DIR)/sdc,$(CROSSTALK_SHIFT_SDC),$(CROSSTALK_FAULT_DIR)/cut,func,slow,check-crosstalk,$(CROSSTALK_CHECKPOINT),$(CROSSTALK_BOUND)) ) \
	  > $(CROSSTALK_FAULT_DIR)/cut/check.log 2>&1 && $(call crosstalk_fault,cut,the bound passed the cut period) || true
	@awk '$$1 == "FAIL" && $$4 == "setup_wns_ns" { setup = 1 } $$1 == "FAIL" && $$4 != "setup_wns_ns" { other = 1 } \
	  END { exit !(setup && !other) }' $(CROSSTALK_FAULT_DIR)/cut/reports/datapath_func_slow.txt 2> /dev/null \
	  || $(call crosstalk_fault,cut,the bound did not fail on setup alone)
	@echo "cut period: setup worst slack $$($(call crosstalk_slack,cut_nominal)) ns nominal (passes), $$($(call crosstalk_slack,cut)) ns on the bound (fails)"
	@grep -h -e '^FAIL' -e 'setup_failing_endpoints' $(CROSSTALK_FAULT_DIR)/cut/reports/datapath_func_slow.txt
	@echo "CROSSTALK_FAULT PASS: the bound passes the good input and fails SPEFs without couplings and the cut period that the nominal check passes"
