# Status reads of the RTL of releases 1.4 to 2.1 at both speed grades, in the
# top-level bench and in a unit bench of ppmr_regs

include tools/sim.mk

STATUS_READS_DIR ?= build/status_reads
STATUS_READS_PERIODS := 12.5 10.0
STATUS_READS_LABEL := the RTL of releases 1.4 to 2.1
STATUS_READS_BENCH = $(POWER_ECO_SRC)/tb/ppmr_rx_tb.sv
STATUS_READS_CASES = +cases=$(POWER_ECO_SRC)/tests/cases/
# The acquisition run has 70 loop checks of at least five judged reads each,
# so a run whose loop checks did not all run falls below this
STATUS_READS_FLOOR := 350

.PHONY: check-status-reads check-status-reads-faults status-reads-old-check check-status-unit check-status-unit-faults

# status_run: log, RTL files, smp_clk period in ns, run (acquisition by default)
define status_run
$(SIM_RTL) $(2) $(STATUS_READS_BENCH) $(SIM_TOP) ppmr_rx_tb +test=$(or $(4),acquisition) $(STATUS_READS_CASES) +period_ns=$(3) \
  > $(1) 2>&1
endef

# The acquisition run of the patched bench, whose loop checks read STATUS and
# FREQ_WORD at every step of the lock and after each LOCK change
check-status-reads: $(POWER_ECO_SRC)/design.json
	@mkdir -p $(STATUS_READS_DIR)
	@status=0; \
	for period in $(STATUS_READS_PERIODS); do \
	  log=$(STATUS_READS_DIR)/acquisition_$$period.log; \
	  $(call status_run,$$log,$(POWER_ECO_RTL_FILES),$$period); code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  judged=$$(sed -n 's/^run acquisition: \([0-9]*\) status reads judged$$/\1/p' $$log); \
	  echo "acquisition at $$period ns: $${verdict:-no verdict}, exit $$code, $${judged:-no count of} status reads judged, $$(grep -m 1 'consistent status reads' $$log)"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL:' $$log; then \
	    grep -m 3 'BENCH FAIL:' $$log; status=1; fi; \
	  if [ -z "$$judged" ] || [ "$$judged" -lt $(STATUS_READS_FLOOR) ]; then \
	    echo "acquisition at $$period ns judged $${judged:-no} status reads, fewer than $(STATUS_READS_FLOOR)"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "STATUS_READS FAIL: acquisition of $(STATUS_READS_LABEL)"; exit 1; fi; \
	echo "STATUS_READS PASS: acquisition of $(STATUS_READS_LABEL) at $(STATUS_READS_PERIODS) ns, at least $(STATUS_READS_FLOOR) status reads judged"

# Planted faults of the status crossing, each a patch of the patched RTL in
# tests/status_reads/ with the bench message that it must give, in the
# acquisition run unless another is named
STATUS_READS_FAULTS := freq_word_lsb first_snapshot late_snapshot older_word lock_lag no_hreset_zero fresh_copy drop_lag \
  request_hold
STATUS_READS_FAULT_DIR := $(STATUS_READS_DIR)/faults

STATUS_READS_MESSAGE_freq_word_lsb := ns, snapshot taken from
STATUS_READS_WHAT_freq_word_lsb := FREQ_WORD one LSB off in the snapshot
STATUS_READS_MESSAGE_first_snapshot := ns, snapshot taken from
STATUS_READS_WHAT_first_snapshot := an hclk side that keeps its first snapshot
STATUS_READS_MESSAGE_late_snapshot := ns, snapshot taken from
STATUS_READS_WHAT_late_snapshot := a snapshot one handshake late
STATUS_READS_MESSAGE_older_word := returns an older loop state than a read before it
STATUS_READS_WHAT_older_word := a FREQ_WORD read after STATUS that returns the snapshot before
STATUS_READS_MESSAGE_lock_lag := between FREQ_WORD reads
STATUS_READS_WHAT_lock_lag := LOCK from the snapshot before the one of FREQ_WORD
STATUS_READS_TEST_no_hreset_zero := hclk_reset
STATUS_READS_MESSAGE_no_hreset_zero := in the first two data phases after hresetn rises
STATUS_READS_WHAT_no_hreset_zero := a status register that hresetn does not clear
STATUS_READS_TEST_fresh_copy := hclk_reset
STATUS_READS_MESSAGE_fresh_copy := in the first two data phases after hresetn rises
STATUS_READS_WHAT_fresh_copy := a one-stage status request synchronizer, whose copy comes one hclk cycle early
STATUS_READS_TEST_drop_lag := dec_reset
STATUS_READS_MESSAGE_drop_lag := DROP_COUNT read
STATUS_READS_WHAT_drop_lag := DROP_COUNT one snapshot late
STATUS_READS_TEST_request_hold := hclk_reset
STATUS_READS_MESSAGE_request_hold := matches only outcomes that capture the cut set
STATUS_READS_WHAT_request_hold := a configuration request that hresetn does not clear

# status_fault: fault name
define status_fault
rm -rf $(STATUS_READS_FAULT_DIR)/$(1); mkdir -p $(STATUS_READS_FAULT_DIR)/$(1); \
cp -r $(POWER_ECO_SRC)/rtl $(STATUS_READS_FAULT_DIR)/$(1)/; \
if ! patch -d $(STATUS_READS_FAULT_DIR)/$(1) -p1 --no-backup-if-mismatch < tests/status_reads/$(1).patch \
  > $(STATUS_READS_FAULT_DIR)/$(1)/patch.log 2>&1; then \
  cat $(STATUS_READS_FAULT_DIR)/$(1)/patch.log; echo "FAULTS FAIL: tests/status_reads/$(1).patch does not apply"; status=1; \
else for period in $(STATUS_READS_PERIODS); do \
  log=$(STATUS_READS_FAULT_DIR)/$(1)/$(or $(STATUS_READS_TEST_$(1)),acquisition)_$$period.log; \
  $(call status_run,$$log,$(patsubst $(POWER_ECO_SRC)/rtl/%,$(STATUS_READS_FAULT_DIR)/$(1)/rtl/%,$(POWER_ECO_RTL_FILES)),$$period,$(STATUS_READS_TEST_$(1))); \
  if grep -q -E '^BENCH FAIL$$' $$log && grep -F 'BENCH FAIL: ' $$log | grep -q -F '$(STATUS_READS_MESSAGE_$(1))'; then \
    echo "FAULTS PASS: $(or $(STATUS_READS_TEST_$(1)),acquisition) at $$period ns fails on $(STATUS_READS_WHAT_$(1)): $$(grep -F 'BENCH FAIL: ' $$log | grep -m 1 -F '$(STATUS_READS_MESSAGE_$(1))')"; \
  else \
    grep -m 3 -E 'BENCH FAIL|error' $$log; \
    echo "FAULTS FAIL: $(or $(STATUS_READS_TEST_$(1)),acquisition) at $$period ns did not fail on $(STATUS_READS_WHAT_$(1)) with '$(STATUS_READS_MESSAGE_$(1))'"; status=1; \
  fi; \
done; fi;
endef

check-status-reads-faults: $(POWER_ECO_SRC)/design.json
	@status=0; \
	$(foreach fault,$(STATUS_READS_FAULTS),$(call status_fault,$(fault))) \
	exit $$status

# Unit bench of ppmr_regs with the smp reset synchronizer and the tracker, at
# both grades: ages over a phase sweep, the consistent read, smp_rst_n pulses
# of the minimum low time and more, the reads after hresetn, and the
# restarted loop after a set with the load-frequency flag
STATUS_UNIT_DIR = $(STATUS_READS_DIR)/unit
STATUS_UNIT_RTL := ppmr_sync.sv ppmr_reset_sync.sv ppmr_clock_gate.sv ppmr_tracker.sv ppmr_regs.sv
STATUS_UNIT_SUMMARY := ^(free running|consistent reads|smp_rst_n pulses|hresetn pulses|restarts)

# status_unit_run: log, RTL folder, smp_clk period in ns, plusargs
define status_unit_run
$(SIM_RTL) $(addprefix $(2)/,$(STATUS_UNIT_RTL)) tests/status_reads/regs_tb.sv $(SIM_TOP) regs_tb +period_ns=$(3) $(4) \
  > $(1) 2>&1
endef

check-status-unit: $(POWER_ECO_SRC)/design.json
	@mkdir -p $(STATUS_UNIT_DIR)
	@status=0; \
	for period in $(STATUS_READS_PERIODS); do \
	  log=$(STATUS_UNIT_DIR)/unit_$$period.log; \
	  $(call status_unit_run,$$log,$(POWER_ECO_SRC)/rtl,$$period); code=$$?; \
	  verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -n 1); \
	  echo "unit bench at $$period ns: $${verdict:-no verdict}, exit $$code"; \
	  grep -E '$(STATUS_UNIT_SUMMARY)' $$log | sed 's/^/  /'; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "UNIT PASS" ]; then grep -m 5 'UNIT FAIL: [a-z]' $$log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "STATUS_UNIT FAIL: ppmr_regs of $(STATUS_READS_LABEL)"; exit 1; fi; \
	echo "STATUS_UNIT PASS: ppmr_regs of $(STATUS_READS_LABEL) at $(STATUS_READS_PERIODS) ns"

# The unit bench must fail with smp_rst_n pulses of 1 ns, below the minimum
# low time, by reporting missed pulses, and on a status request synchronizer
# of one stage, by reporting snapshots younger than 2 Th
check-status-unit-faults: $(POWER_ECO_SRC)/design.json
	@mkdir -p $(STATUS_UNIT_DIR)/fresh_copy
	@status=0; \
	for period in $(STATUS_READS_PERIODS); do \
	  log=$(STATUS_UNIT_DIR)/short_pulses_$$period.log; \
	  $(call status_unit_run,$$log,$(POWER_ECO_SRC)/rtl,$$period,+pulse_ns=1 +pulse_spread_ns=0); \
	  missed=$$(sed -n 's/^smp_rst_n pulses of 1.0 to 1.0 ns: \([0-9]*\) of .*/\1/p' $$log); \
	  if grep -q -E '^UNIT FAIL' $$log && [ -n "$$missed" ] && [ "$$missed" -gt 0 ]; then \
	    echo "FAULTS PASS: unit bench at $$period ns reports $$missed missed smp_rst_n pulses of 1 ns: $$(grep -m 1 'missed:' $$log)"; \
	  else \
	    grep -m 3 -E 'UNIT FAIL|^smp_rst_n pulses|error' $$log; \
	    echo "FAULTS FAIL: unit bench at $$period ns reports no missed smp_rst_n pulse of 1 ns"; status=1; \
	  fi; \
	done; \
	rm -rf $(STATUS_UNIT_DIR)/fresh_copy/rtl; cp -r $(POWER_ECO_SRC)/rtl $(STATUS_UNIT_DIR)/fresh_copy/; \
	if ! patch -d $(STATUS_UNIT_DIR)/fresh_copy -p1 --no-backup-if-mismatch < tests/status_reads/fresh_copy.patch \
	  > $(STATUS_UNIT_DIR)/fresh_copy/patch.log 2>&1; then \
	  cat $(STATUS_UNIT_DIR)/fresh_copy/patch.log; echo "FAULTS FAIL: tests/status_reads/fresh_copy.patch does not apply"; exit 1; fi; \
	for period in $(STATUS_READS_PERIODS); do \
	  log=$(STATUS_UNIT_DIR)/fresh_copy/unit_$$period.log; \
	  $(call status_unit_run,$$log,$(STATUS_UNIT_DIR)/fresh_copy/rtl,$$period); \
	  if grep -q -E '^UNIT FAIL' $$log && grep -q 'UNIT FAIL: age' $$log; then \
	    echo "FAULTS PASS: unit bench at $$period ns fails on a one-stage status request synchronizer: $$(grep -m 1 'UNIT FAIL: age' $$log)"; \
	  else \
	    grep -m 3 -E 'UNIT FAIL|error' $$log; \
	    echo "FAULTS FAIL: unit bench at $$period ns did not fail on a one-stage status request synchronizer"; status=1; \
	  fi; \
	done; \
	exit $$status

# A record, not a check: the bench before its status reads were judged one by
# one, at 10 ns, with every status register load and status read printed,
# cut to the lines before its first failure
STATUS_READS_OLD_COMMIT := ecef35297d6ca987d659f036bb916ce8dc883820
STATUS_READS_OLD_HEADER := \# make status-reads-old-check: bench of commit $(STATUS_READS_OLD_COMMIT), acquisition at \
  10 ns on the RTL with +verbose and tests/status_reads/status_probe.sv, the 31 lines before its first failure and the failure
STATUS_READS_OLD_DIR := $(STATUS_READS_DIR)/old_check

status-reads-old-check:
	rm -rf $(STATUS_READS_OLD_DIR)
	mkdir -p $(STATUS_READS_OLD_DIR)
	git archive $(STATUS_READS_OLD_COMMIT) tb/ppmr_rx_tb.sv tests/cases | tar -x -C $(STATUS_READS_OLD_DIR)
	cd $(STATUS_READS_OLD_DIR) && $(SIM_RTL) $(abspath $(RTL_FILES)) tb/ppmr_rx_tb.sv \
	  $(abspath tests/status_reads/status_probe.sv) $(SIM_TOP) ppmr_rx_tb $(SIM_TOP) status_probe \
	  +test=acquisition +period_ns=10.0 +verbose > run.log 2>&1 || true
	grep -E 'status register loads|STATUS read|FREQ_WORD read|BENCH FAIL' $(STATUS_READS_OLD_DIR)/run.log \
	  | awk -v header="$(STATUS_READS_OLD_HEADER)" \
	    'BEGIN { print header } /BENCH FAIL:/ { for (n = NR - 31; n < NR; n++) if (n > 0) print lines[n % 32]; print; found = 1; exit } \
	     { lines[NR % 32] = $$0 } END { if (!found) { print "no failure"; exit 1 } }' \
	  > $(STATUS_READS_DIR)/old_check_10ns.log
	@cat $(STATUS_READS_DIR)/old_check_10ns.log

# Reset runs over clock phases: hclk_reset, smp_reset and dec_reset at 16
# phases of hclk and of dec_clk against smp_clk, spread over one period of
# each from the bench's own (1.7 and 3.1 ns), at both grades, on the RTL of
# releases 1.4 to 2.1. RESET_PHASES_JOBS runs go at once, each on
# RESET_PHASES_THREADS simulation threads. The simulator compiles on a second
# core beside each run, so two runs at once keep to four cores.
RESET_PHASES_DIR = $(STATUS_READS_DIR)/reset_phases
RESET_PHASES_JOBS ?= 2
RESET_PHASES_THREADS ?= 1
RESET_PHASES_TESTS := hclk_reset smp_reset dec_reset
RESET_PHASES_CLOCKS_hclk_reset := hclk
RESET_PHASES_CLOCKS_smp_reset := hclk dec
RESET_PHASES_CLOCKS_dec_reset := dec hclk
RESET_PHASES_OFFSETS_hclk := 1.70 2.95 4.20 5.45 6.70 7.95 9.20 10.45 11.70 12.95 14.20 15.45 16.70 17.95 19.20 0.45
RESET_PHASES_OFFSETS_dec := 3.100 3.933 4.767 5.600 6.433 7.267 8.100 8.933 9.767 10.600 11.433 12.266 13.100 0.600 1.433 2.267
RESET_PHASES_RUNS := $(foreach test,$(RESET_PHASES_TESTS),$(foreach period,$(STATUS_READS_PERIODS),\
  $(foreach clock,$(RESET_PHASES_CLOCKS_$(test)),$(foreach offset,$(RESET_PHASES_OFFSETS_$(clock)),\
  $(test)-$(period)-$(clock)-$(offset)))))
RESET_PHASES_BENCH = $(STATUS_READS_BENCH)
RESET_PHASES_CASES = $(POWER_ECO_SRC)/tests/cases/

.PHONY: check-reset-phases reset-phases-runs reset-phases-old-sweep

# One run: test, period, clock and offset from the log's name
$(RESET_PHASES_DIR)/%.log:
	@mkdir -p $(@D)
	@$(SIM_RTL) $(POWER_ECO_RTL_FILES) $(RESET_PHASES_BENCH) $(SIM_TOP) ppmr_rx_tb \
	  +test=$(word 1,$(subst -, ,$*)) +cases=$(RESET_PHASES_CASES) +period_ns=$(word 2,$(subst -, ,$*)) \
	  +$(word 3,$(subst -, ,$*))_offset_ns=$(word 4,$(subst -, ,$*)) > $@.run 2>&1; echo "exit $$?" >> $@.run; mv $@.run $@

reset-phases-runs: $(addprefix $(RESET_PHASES_DIR)/,$(addsuffix .log,$(RESET_PHASES_RUNS)))

check-reset-phases: $(POWER_ECO_SRC)/design.json
	@rm -rf $(RESET_PHASES_DIR)
	@$(MAKE) --no-print-directory -j $(RESET_PHASES_JOBS) reset-phases-runs SIM_THREADS=$(RESET_PHASES_THREADS)
	@status=0; \
	for run in $(RESET_PHASES_RUNS); do \
	  set -- $$(echo $$run | tr '-' ' '); log=$(RESET_PHASES_DIR)/$$run.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  code=$$(sed -n 's/^exit //p' $$log); \
	  line="$$1 at $$2 ns, $$3 offset $$4 ns: $${verdict:-no verdict}, exit $$code"; \
	  if [ "$$code" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL:' $$log; then \
	    echo "$$line: $$(grep -m 1 -E 'BENCH FAIL:|error' $$log)"; status=1; \
	  else \
	    echo "$$line, $$(sed -n 's/^run [a-z_]*: \([0-9]*\) status reads judged$$/\1/p' $$log) status reads judged"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "RESET_PHASES FAIL: reset runs of $(STATUS_READS_LABEL) over clock phases"; exit 1; fi; \
	echo "RESET_PHASES PASS: $(words $(RESET_PHASES_RUNS)) reset runs of $(STATUS_READS_LABEL) at $(STATUS_READS_PERIODS) ns over 16 phases of hclk and dec_clk"

# A record, not a check: the same sweep on the bench and cases of release 2.1
# (commit ccac3da), before the model allowed a cut set. That bench starts
# hclk and dec_clk at fixed offsets, which the sed turns into the sweep's
# plusargs; nothing else of it changes.
RESET_PHASES_OLD_COMMIT := ccac3da9ddf1fdef9015d4d87fa6a5ea38c811ee
RESET_PHASES_OLD_SRC = $(STATUS_READS_DIR)/reset_phases_old_src
RESET_PHASES_OLD_HEADER := \# make reset-phases-old-sweep: make check-reset-phases on the bench and cases of commit \
  $(RESET_PHASES_OLD_COMMIT) with its drop-clear patch, hclk and dec_clk offsets from plusargs

reset-phases-old-sweep: $(POWER_ECO_SRC)/design.json
	rm -rf $(RESET_PHASES_OLD_SRC)
	mkdir -p $(RESET_PHASES_OLD_SRC)
	git archive $(RESET_PHASES_OLD_COMMIT) design.json model tb tests/cases eco/drop_clear_bench.patch | tar -x -C $(RESET_PHASES_OLD_SRC)
	patch -d $(RESET_PHASES_OLD_SRC) -p1 --no-backup-if-mismatch < $(RESET_PHASES_OLD_SRC)/eco/drop_clear_bench.patch > /dev/null
	sed -i -e 's/^    #1\.7;$$/    begin real offset = 1.7; if ($$value$$plusargs("hclk_offset_ns=%f", offset)) begin end #(offset); end/' \
	  -e 's/^    #3\.1;$$/    begin real offset = 3.1; if ($$value$$plusargs("dec_offset_ns=%f", offset)) begin end #(offset); end/' \
	  $(RESET_PHASES_OLD_SRC)/tb/ppmr_rx_tb.sv
	test $$(grep -c '_offset_ns=%f' $(RESET_PHASES_OLD_SRC)/tb/ppmr_rx_tb.sv) -eq 2
	{ echo "$(RESET_PHASES_OLD_HEADER)"; \
	  $(MAKE) --no-print-directory check-reset-phases RESET_PHASES_DIR=$(STATUS_READS_DIR)/reset_phases_old \
	    RESET_PHASES_BENCH=$(RESET_PHASES_OLD_SRC)/tb/ppmr_rx_tb.sv RESET_PHASES_CASES=$(RESET_PHASES_OLD_SRC)/tests/cases/ \
	    | grep -v '^make'; } > $(STATUS_READS_DIR)/reset_phases_before.log || true
	@grep -v 'BENCH PASS' $(STATUS_READS_DIR)/reset_phases_before.log
