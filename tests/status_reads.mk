# Status reads of release 1.5 at both speed grades, on the RTL

include tools/sim.mk

STATUS_READS_DIR ?= build/status_reads
STATUS_READS_PERIODS := 12.5 10.0
STATUS_READS_BENCH = $(ECO_SRC)/tb/ppmr_rx_tb.sv
STATUS_READS_CASES = +cases=$(ECO_SRC)/tests/cases/

.PHONY: check-status-reads check-status-reads-faults status-reads-old-check

# status_run: log, RTL files, smp_clk period in ns
define status_run
$(SIM_RTL) $(2) $(STATUS_READS_BENCH) $(SIM_TOP) ppmr_rx_tb +test=acquisition $(STATUS_READS_CASES) +period_ns=$(3) \
  > $(1) 2>&1
endef

# The acquisition run of the patched bench, whose loop checks read STATUS and
# FREQ_WORD at every step of the lock
check-status-reads: $(ECO_SRC)/design.json
	@mkdir -p $(STATUS_READS_DIR)
	@status=0; \
	for period in $(STATUS_READS_PERIODS); do \
	  log=$(STATUS_READS_DIR)/acquisition_$$period.log; \
	  $(call status_run,$$log,$(ECO_RTL_FILES),$$period); code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  echo "acquisition at $$period ns: $${verdict:-no verdict}, exit $$code, $$(grep -m 1 'consistent status reads' $$log)"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL:' $$log; then \
	    grep -m 3 'BENCH FAIL:' $$log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "STATUS_READS FAIL: acquisition of release 1.5"; exit 1; fi; \
	echo "STATUS_READS PASS: acquisition of release 1.5 at $(STATUS_READS_PERIODS) ns"

# Planted faults of the status crossing, each a patch of the patched RTL in
# tests/status_reads/ with the bench message that it must give
STATUS_READS_FAULTS := freq_word_lsb first_snapshot late_snapshot older_word
STATUS_READS_FAULT_DIR := $(STATUS_READS_DIR)/faults

STATUS_READS_MESSAGE_freq_word_lsb := ns, snapshot taken from
STATUS_READS_WHAT_freq_word_lsb := FREQ_WORD one LSB off in the snapshot
STATUS_READS_MESSAGE_first_snapshot := ns, snapshot taken from
STATUS_READS_WHAT_first_snapshot := an hclk side that keeps its first snapshot
STATUS_READS_MESSAGE_late_snapshot := ns, snapshot taken from
STATUS_READS_WHAT_late_snapshot := a snapshot one handshake late
STATUS_READS_MESSAGE_older_word := returns an older loop state than a read before it
STATUS_READS_WHAT_older_word := a FREQ_WORD read after STATUS that returns the snapshot before

# status_fault: fault name
define status_fault
rm -rf $(STATUS_READS_FAULT_DIR)/$(1); mkdir -p $(STATUS_READS_FAULT_DIR)/$(1); \
cp -r $(ECO_SRC)/rtl $(STATUS_READS_FAULT_DIR)/$(1)/; \
if ! patch -d $(STATUS_READS_FAULT_DIR)/$(1) -p1 --no-backup-if-mismatch < tests/status_reads/$(1).patch \
  > $(STATUS_READS_FAULT_DIR)/$(1)/patch.log 2>&1; then \
  cat $(STATUS_READS_FAULT_DIR)/$(1)/patch.log; echo "FAULTS FAIL: tests/status_reads/$(1).patch does not apply"; status=1; \
else for period in $(STATUS_READS_PERIODS); do \
  log=$(STATUS_READS_FAULT_DIR)/$(1)/acquisition_$$period.log; \
  $(call status_run,$$log,$(patsubst $(ECO_SRC)/rtl/%,$(STATUS_READS_FAULT_DIR)/$(1)/rtl/%,$(ECO_RTL_FILES)),$$period); \
  if grep -q -E '^BENCH FAIL$$' $$log && grep -F 'BENCH FAIL: ' $$log | grep -q -F '$(STATUS_READS_MESSAGE_$(1))'; then \
    echo "FAULTS PASS: acquisition at $$period ns fails on $(STATUS_READS_WHAT_$(1)): $$(grep -F 'BENCH FAIL: ' $$log | grep -m 1 -F '$(STATUS_READS_MESSAGE_$(1))')"; \
  else \
    grep -m 3 -E 'BENCH FAIL|error' $$log; \
    echo "FAULTS FAIL: acquisition at $$period ns did not fail on $(STATUS_READS_WHAT_$(1)) with '$(STATUS_READS_MESSAGE_$(1))'"; status=1; \
  fi; \
done; fi;
endef

check-status-reads-faults: $(ECO_SRC)/design.json
	@status=0; \
	$(foreach fault,$(STATUS_READS_FAULTS),$(call status_fault,$(fault))) \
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
