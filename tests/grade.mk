# Release 2.0, the 100 MHz speed grade: its design description and the
# controller bursts at its clock

R20_DIR ?= build/r20
R20_PERIOD_NS := 10.0
R20_SDC := constraints/grade_100mhz/ppmr_rx_func.sdc

# release 1.5's function and bench runs, with smp_clk at the grade's period
# and the grade's constraints
.PHONY: r20-design
r20-design: $(R20_DIR)/design.json
$(R20_DIR)/design.sha: $(POWER_ECO_SRC)/design.json flow/grade_design.py tests/grade.mk $(R20_SDC) FORCE
	$(hash_inputs)
$(R20_DIR)/design.json: $(R20_DIR)/design.sha
	python3 flow/grade_design.py $(POWER_ECO_SRC)/design.json $@ --clock smp_clk --period-ns $(R20_PERIOD_NS) --sdc $(R20_SDC)

# Capture bursts and func starts of both controllers on a release 2.0
# netlist, smp_clk at the grade's period
R20_NETLIST ?= $(R20_DIR)/pnr/8_eco.v
R20_SCAN_CHAINS ?= $(R20_DIR)/pnr/scan_chains.txt
R20_NL_DIR ?= $(R20_DIR)/nl
R20_CLOCK_PLUSARGS := +smp_period_ns=$(R20_PERIOD_NS)

.PHONY: check-clock-ctrl-r20 check-clock-ctrl-r20-fault
check-clock-ctrl-r20:
	@$(MAKE) --no-print-directory -f $(NETLIST_MK) check-clock-ctrl NETLIST=$(R20_NETLIST) SCAN_CHAINS=$(R20_SCAN_CHAINS) \
	  NL_DIR=$(R20_NL_DIR) CLOCK_CTRL_PERIODS="$(R20_CLOCK_PLUSARGS)"

# The same check must fail when the bench expects other counts than it programs.
check-clock-ctrl-r20-fault:
	@mkdir -p $(R20_NL_DIR)/faults
	@$(MAKE) --no-print-directory -f $(NETLIST_MK) check-clock-ctrl NETLIST=$(R20_NETLIST) SCAN_CHAINS=$(R20_SCAN_CHAINS) \
	  NL_DIR=$(R20_NL_DIR)/faults CLOCK_CTRL_PERIODS="$(R20_CLOCK_PLUSARGS)" CLOCK_CTRL_PLUSARGS=+misprogram=1 \
	  > $(R20_NL_DIR)/faults/clock_ctrl.out 2>&1; status=$$?; \
	cat $(R20_NL_DIR)/faults/clock_ctrl.out; \
	if [ $$status -eq 0 ] || ! grep -q '^CLOCK_CTRL FAIL' $(R20_NL_DIR)/faults/clock_ctrl.out; then \
	  echo "FAULTS FAIL: check-clock-ctrl at $(R20_PERIOD_NS) ns did not fail on a controller programmed off by one"; exit 1; fi; \
	echo "FAULTS PASS: check-clock-ctrl at $(R20_PERIOD_NS) ns fails on a controller programmed off by one"
