# Netlist checks: scan shift, clock controller bursts, X after reset

NETLIST_MK := $(lastword $(MAKEFILE_LIST))
include tools/sim.mk

NETLIST ?= build/pnr/4_place.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
NL_DIR ?= build/nl
CLOCK_CTRL_PLUSARGS ?=
# fast clock periods of a speed grade, e.g. +smp_period_ns=10.0
CLOCK_CTRL_PERIODS ?=
XPROP_SEED ?= 1

.PHONY: check-netlist check-scan check-clock-ctrl check-xprop check-netlist-faults

check-netlist: check-scan check-clock-ctrl check-xprop

# run_bench: log folder, run name, include folder, bench file, bench top, extra words
define run_bench
$(SIM_NETLIST) $(SIM_INCLUDE) $(3) $(NETLIST) $(4) $(SIM_TOP) $(5) $(6) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).log.status
endef

check-scan:
	@mkdir -p $(NL_DIR)/scan
	@rm -f $(NL_DIR)/scan/*.log*
	@python3 tests/scan/chains.py --chains $(SCAN_CHAINS) --netlist $(NETLIST) \
	  --out $(NL_DIR)/scan/scan_chains.svh > $(NL_DIR)/scan/chains.log 2>&1 \
	  || { cat $(NL_DIR)/scan/chains.log; echo "SCAN FAIL: chain file $(SCAN_CHAINS) against $(NETLIST)"; exit 1; }
	@$(call run_bench,$(NL_DIR)/scan,shift,$(NL_DIR)/scan,tests/scan/scan_shift_tb.sv,scan_shift_tb)
	@python3 tests/scan/verdict.py SCAN $(NL_DIR)/scan/shift.log

# The capture run starts from X; the func runs start from random cell states
# with test_clk held low, high, low.
check-clock-ctrl:
	@mkdir -p $(NL_DIR)/clock_ctrl
	@rm -f $(NL_DIR)/clock_ctrl/*.log*
	@python3 tests/scan/chains.py --chains $(SCAN_CHAINS) --netlist $(NETLIST) \
	  --out $(NL_DIR)/clock_ctrl/scan_chains.svh > $(NL_DIR)/clock_ctrl/chains.log 2>&1 \
	  || { cat $(NL_DIR)/clock_ctrl/chains.log; echo "CLOCK_CTRL FAIL: chain file $(SCAN_CHAINS) against $(NETLIST)"; exit 1; }
	@$(call run_bench,$(NL_DIR)/clock_ctrl,capture,$(NL_DIR)/clock_ctrl,tests/clock_ctrl/clock_ctrl_tb.sv,clock_ctrl_tb,$(CLOCK_CTRL_PERIODS) $(CLOCK_CTRL_PLUSARGS))
	@$(call run_bench,$(NL_DIR)/clock_ctrl,func_1,$(NL_DIR)/clock_ctrl,tests/clock_ctrl/clock_ctrl_tb.sv,clock_ctrl_tb,$(CLOCK_CTRL_PERIODS) +func_start=0 $(SIM_RANDOM_START)1)
	@$(call run_bench,$(NL_DIR)/clock_ctrl,func_2,$(NL_DIR)/clock_ctrl,tests/clock_ctrl/clock_ctrl_tb.sv,clock_ctrl_tb,$(CLOCK_CTRL_PERIODS) +func_start=1 $(SIM_RANDOM_START)2)
	@$(call run_bench,$(NL_DIR)/clock_ctrl,func_3,$(NL_DIR)/clock_ctrl,tests/clock_ctrl/clock_ctrl_tb.sv,clock_ctrl_tb,$(CLOCK_CTRL_PERIODS) +func_start=0 $(SIM_RANDOM_START)3)
	@python3 tests/scan/verdict.py CLOCK_CTRL $(NL_DIR)/clock_ctrl/capture.log \
	  $(NL_DIR)/clock_ctrl/func_1.log $(NL_DIR)/clock_ctrl/func_2.log $(NL_DIR)/clock_ctrl/func_3.log

check-xprop:
	@mkdir -p $(NL_DIR)/xprop
	@rm -f $(NL_DIR)/xprop/*.log*
	@python3 tests/xprop/netlist_graph.py probes --netlist $(NETLIST) --out $(NL_DIR)/xprop/xprop_probes.svh \
	  > $(NL_DIR)/xprop/probes.log 2>&1 \
	  || { cat $(NL_DIR)/xprop/probes.log; echo "XPROP FAIL: no probes from $(NETLIST)"; exit 1; }
	@$(call run_bench,$(NL_DIR)/xprop,run,$(NL_DIR)/xprop,tests/xprop/xprop_tb.sv,xprop_tb,+seed=$(XPROP_SEED))
	@if python3 tests/scan/verdict.py XPROP $(NL_DIR)/xprop/run.log > $(NL_DIR)/xprop/verdict.txt; then \
	  cat $(NL_DIR)/xprop/verdict.txt; \
	else \
	  python3 tests/xprop/netlist_graph.py trace --netlist $(NETLIST) --log $(NL_DIR)/xprop/run.log; \
	  cat $(NL_DIR)/xprop/verdict.txt; \
	  exit 1; \
	fi

# Each check must fail on its bad input: a cut chain link, a controller
# programmed other than the bench expects, a flop without its reset.
FAULT_DIR := $(NL_DIR)/faults

# expect_failure: check, its verdict name, make words, what was wrong
define expect_failure
$(MAKE) --no-print-directory -f $(NETLIST_MK) $(1) $(3) > $(FAULT_DIR)/$(1).out 2>&1; status=$$?; \
cat $(FAULT_DIR)/$(1).out; \
if [ $$status -eq 0 ] || ! grep -q '^$(2) FAIL' $(FAULT_DIR)/$(1).out; then \
  echo "FAULTS FAIL: $(1) did not fail on $(4)"; exit 1; fi
endef

check-netlist-faults:
	@mkdir -p $(FAULT_DIR)
	@cd tests/scan && python3 cut_link.py --chains $(abspath $(SCAN_CHAINS)) --netlist $(abspath $(NETLIST)) \
	  --out $(abspath $(FAULT_DIR))/cut_link.v
	@$(call expect_failure,check-scan,SCAN,NETLIST=$(FAULT_DIR)/cut_link.v NL_DIR=$(FAULT_DIR),a cut chain link)
	@$(call expect_failure,check-clock-ctrl,CLOCK_CTRL,NL_DIR=$(FAULT_DIR) CLOCK_CTRL_PLUSARGS=+misprogram=1,a controller programmed off by one)
	@cd tests/xprop && python3 drop_reset.py --netlist $(abspath $(NETLIST)) --port met_valid \
	  --out $(abspath $(FAULT_DIR))/drop_reset.v
	@$(call expect_failure,check-xprop,XPROP,NETLIST=$(FAULT_DIR)/drop_reset.v NL_DIR=$(FAULT_DIR),a met_valid flop without reset)
	@echo "FAULTS PASS: each netlist check failed on its bad input"
