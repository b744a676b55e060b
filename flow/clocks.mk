# Clock insertion, skew and SRAM read-capture order on a routed checkpoint

CLOCK_TARGETS ?= specification
CLOCK_PNR_DIR ?= $(if $(filter release_2_0 release_2_2 release_2_3,$(CLOCK_TARGETS)),build/r20/pnr,$(PNR_DIR))
CLOCK_CHECKPOINT ?= $(CLOCK_PNR_DIR)/8_eco.odb
CLOCK_COUPLING_BOUND ?= 0
CLOCK_DIR ?= $(if $(filter 1,$(CLOCK_COUPLING_BOUND)),build/clk_coupling,build/clk)
CLOCK_REPORTS ?= $(CLOCK_DIR)/reports
CLOCK_MODES ?= func shift capture
CLOCK_CORNERS ?= slow fast

# SPEF_DIR, when set, names a sign-off output folder (or its parasitics/
# folder), whose CORNER.spef files are read in place of our own extraction.
# The check then fails unless the SPEF belongs to the checkpoint: every
# routed net must carry the pins, total capacitance and resistance that an
# extraction of the checkpoint's DEF with the same rules gives it.
# FAST_SKEW_NS, SLOW_SKEW_NS, DOMAIN_INSERTION_NS, HCLK_INSERTION_NS and
# ORDER_MARGIN_NS override the targets.
# CLOCK_COUPLING_BOUND=1 reads the parasitics with every coupling capacitance
# doubled for late arrivals and dropped for early ones, and reports the same
# figures as INFO lines that no target is applied to. The run fails only
# where the bound cannot be had. Its default folder is build/clk_coupling, and
# a CLOCK_DIR given with it should be a folder of its own as well.

# Target sets: the specification's, or those of a release
CHECK_CLOCK_CORNERS = $(CLOCK_CORNERS)
CLOCK_TARGET_ENV =

# Release 1.3, clock electrical ECO. Its targets are stated on sign-off's
# parasitics, so the check fails without SPEF_DIR. The typical corner is
# added for the SRAM clock pins.
ifeq ($(CLOCK_TARGETS),release_1_3)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical

# Release 1.2 figures (mode corner clock ns), from sign-off's parasitics of
# release 1.2 in the run of record 17 (runs/17): insertion over every sink,
# register skew per domain.
RELEASE_1_2_INSERTION = \
  func slow smp_clk_gen 3.160 \
  func slow hclk 2.030
RELEASE_1_2_SKEW = \
  func slow smp_clk_gen 0.260 func slow dec_clk_gen 0.328 func slow hclk 0.171 \
  func fast smp_clk_gen 0.115 func fast dec_clk_gen 0.129 func fast hclk 0.042 \
  func typical smp_clk_gen 0.155 func typical dec_clk_gen 0.188 func typical hclk 0.073 \
  capture slow smp_clk_gen 0.260 capture slow dec_clk_gen 0.328 capture slow test_clk 0.171 \
  capture fast smp_clk_gen 0.115 capture fast dec_clk_gen 0.129 capture fast test_clk 0.042 \
  capture typical smp_clk_gen 0.155 capture typical dec_clk_gen 0.188 capture typical test_clk 0.073 \
  shift slow smp_clk_gen 0.260 shift slow dec_clk_gen 0.328 shift slow test_clk 0.171 \
  shift fast smp_clk_gen 0.115 shift fast dec_clk_gen 0.129 shift fast test_clk 0.042 \
  shift typical smp_clk_gen 0.155 shift typical dec_clk_gen 0.188 shift typical test_clk 0.073

CLOCK_TARGET_ENV = SPEF_REQUIRED=1 \
  CLOCK_TRANSITION_NS=0.50 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=3.40 DEC_INSERTION_CORNERS=slow \
  INSERTION_REFERENCE="$(strip $(RELEASE_1_2_INSERTION))" INSERTION_GROWTH_NS=0.000 \
  SKEW_REFERENCE="$(strip $(RELEASE_1_2_SKEW))" SKEW_GROWTH_NS=0.020 \
  ORDER_MARGIN_NS=0.05 ORDER_MARGIN_CORNERS="slow fast"

# Release 1.4, SRAM clock gating: release 1.3's thresholds against release
# 1.3's figures (runs/18), smp held to 3.40 ns as well, and every SRAM clock
# pin driven by a clock gate.
else ifeq ($(CLOCK_TARGETS),release_1_4)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical

RELEASE_1_3_INSERTION = \
  func slow hclk 2.030
RELEASE_1_3_SKEW = \
  func slow smp_clk_gen 0.260 func slow dec_clk_gen 0.301 func slow hclk 0.171 \
  func fast smp_clk_gen 0.116 func fast dec_clk_gen 0.118 func fast hclk 0.042 \
  func typical smp_clk_gen 0.155 func typical dec_clk_gen 0.176 func typical hclk 0.073 \
  capture slow smp_clk_gen 0.260 capture slow dec_clk_gen 0.301 capture slow test_clk 0.171 \
  capture fast smp_clk_gen 0.116 capture fast dec_clk_gen 0.118 capture fast test_clk 0.042 \
  capture typical smp_clk_gen 0.155 capture typical dec_clk_gen 0.176 capture typical test_clk 0.073 \
  shift slow smp_clk_gen 0.260 shift slow dec_clk_gen 0.301 shift slow test_clk 0.171 \
  shift fast smp_clk_gen 0.116 shift fast dec_clk_gen 0.118 shift fast test_clk 0.042 \
  shift typical smp_clk_gen 0.155 shift typical dec_clk_gen 0.176 shift typical test_clk 0.073

CLOCK_TARGET_ENV = SPEF_REQUIRED=1 \
  CLOCK_TRANSITION_NS=0.50 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=3.40 DEC_INSERTION_CORNERS=slow \
  SMP_INSERTION_NS=3.40 SMP_INSERTION_CORNERS=slow \
  INSERTION_REFERENCE="$(strip $(RELEASE_1_3_INSERTION))" INSERTION_GROWTH_NS=0.000 \
  SKEW_REFERENCE="$(strip $(RELEASE_1_3_SKEW))" SKEW_GROWTH_NS=0.020 \
  ORDER_MARGIN_NS=0.05 ORDER_MARGIN_CORNERS="slow fast" \
  SRAM_GATED=1
# Release 1.5, clock insertion on the layout as drawn. The same targets are
# held on both extractions: sign-off's parasitics with SPEF_DIR, and our own
# extraction of the drawn layout (the kit's cut resistances, the fill as
# laid, wires at their drawn width) without it, each against release 1.4's
# figures from the same extraction (runs/20). smp and dec insertion is held
# in capture as well as func.
else ifeq ($(CLOCK_TARGETS),release_1_5)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical

# On our extraction hclk is held to release 1.4 with the fill already
# cleared from the clock wires (2.073 ns, the study of runs/20) rather than
# as laid (2.111 ns), so that the fill's gain cannot hide load added by a
# rerouted wire.
ifeq ($(SPEF_DIR),)
RELEASE_1_4_INSERTION = \
  func slow hclk 2.073 func fast hclk 0.728 func typical hclk 1.111
RELEASE_1_4_SKEW = \
  func slow dec_clk_gen 0.359 func slow hclk 0.176 func slow smp_clk_gen 0.290 \
  func fast dec_clk_gen 0.123 func fast hclk 0.043 func fast smp_clk_gen 0.118 \
  func typical dec_clk_gen 0.194 func typical hclk 0.075 func typical smp_clk_gen 0.163 \
  capture slow dec_clk_gen 0.359 capture slow smp_clk_gen 0.290 capture slow test_clk 0.176 \
  capture fast dec_clk_gen 0.123 capture fast smp_clk_gen 0.118 capture fast test_clk 0.043 \
  capture typical dec_clk_gen 0.194 capture typical smp_clk_gen 0.163 capture typical test_clk 0.075 \
  shift slow dec_clk_gen 0.359 shift slow smp_clk_gen 0.290 shift slow test_clk 0.176 \
  shift fast dec_clk_gen 0.123 shift fast smp_clk_gen 0.118 shift fast test_clk 0.043 \
  shift typical dec_clk_gen 0.194 shift typical smp_clk_gen 0.163 shift typical test_clk 0.075
RELEASE_1_5_INSERTION_NS = 3.45
else
RELEASE_1_4_INSERTION = \
  func slow hclk 2.030 func fast hclk 0.723 func typical hclk 1.092
RELEASE_1_4_SKEW = \
  func slow dec_clk_gen 0.301 func slow hclk 0.171 func slow smp_clk_gen 0.267 \
  func fast dec_clk_gen 0.118 func fast hclk 0.042 func fast smp_clk_gen 0.116 \
  func typical dec_clk_gen 0.176 func typical hclk 0.073 func typical smp_clk_gen 0.156 \
  capture slow dec_clk_gen 0.301 capture slow smp_clk_gen 0.267 capture slow test_clk 0.171 \
  capture fast dec_clk_gen 0.118 capture fast smp_clk_gen 0.116 capture fast test_clk 0.042 \
  capture typical dec_clk_gen 0.176 capture typical smp_clk_gen 0.156 capture typical test_clk 0.073 \
  shift slow dec_clk_gen 0.301 shift slow smp_clk_gen 0.267 shift slow test_clk 0.171 \
  shift fast dec_clk_gen 0.118 shift fast smp_clk_gen 0.116 shift fast test_clk 0.042 \
  shift typical dec_clk_gen 0.176 shift typical smp_clk_gen 0.156 shift typical test_clk 0.073
RELEASE_1_5_INSERTION_NS = 3.40
endif

CLOCK_TARGET_ENV = \
  CLOCK_TRANSITION_NS=0.50 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=$(RELEASE_1_5_INSERTION_NS) DEC_INSERTION_CORNERS=slow \
  SMP_INSERTION_NS=$(RELEASE_1_5_INSERTION_NS) SMP_INSERTION_CORNERS=slow \
  INSERTION_MODES="func capture" \
  INSERTION_REFERENCE="$(strip $(RELEASE_1_4_INSERTION))" INSERTION_GROWTH_NS=0.005 \
  SKEW_REFERENCE="$(strip $(RELEASE_1_4_SKEW))" SKEW_GROWTH_NS=0.020 \
  ORDER_MARGIN_NS=0.05 ORDER_MARGIN_CORNERS="slow fast" \
  SRAM_GATED=1
# Release 2.0, the 100 MHz grade, a new layout with the grade's constraints.
# It has no earlier figures of its own, so it is held to release 1.5's
# thresholds alone: smp and dec insertion over every sink at ss in func and
# capture at 3.45 ns on our extraction of the drawn layout and 3.40 ns on
# sign-off's, and the specification's hclk insertion and skew.
else ifeq ($(CLOCK_TARGETS),release_2_0)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical
CLOCK_GRADE ?= flow/grade_100mhz.tcl
RELEASE_2_0_INSERTION_NS = $(if $(SPEF_DIR),3.40,3.45)

CLOCK_TARGET_ENV = FLOW_GRADE=$(CLOCK_GRADE) PNR_DIR=$(CLOCK_PNR_DIR) \
  CLOCK_TRANSITION_NS=0.50 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=$(RELEASE_2_0_INSERTION_NS) DEC_INSERTION_CORNERS=slow \
  SMP_INSERTION_NS=$(RELEASE_2_0_INSERTION_NS) SMP_INSERTION_CORNERS=slow \
  INSERTION_MODES="func capture" \
  ORDER_MARGIN_NS=0.05 ORDER_MARGIN_CORNERS="slow fast" \
  SRAM_GATED=1
# Release 2.2, the fill laid again: release 2.0's targets, with hclk no more
# than 5 ps later than release 2.1's 2.043 ns on our extraction and 1.992 ns
# on sign-off's (runs/22).
else ifeq ($(CLOCK_TARGETS),release_2_2)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical
CLOCK_GRADE ?= flow/grade_100mhz.tcl
RELEASE_2_2_INSERTION_NS = $(if $(SPEF_DIR),3.40,3.45)

CLOCK_TARGET_ENV = FLOW_GRADE=$(CLOCK_GRADE) PNR_DIR=$(CLOCK_PNR_DIR) \
  CLOCK_TRANSITION_NS=0.50 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=$(RELEASE_2_2_INSERTION_NS) DEC_INSERTION_CORNERS=slow \
  SMP_INSERTION_NS=$(RELEASE_2_2_INSERTION_NS) SMP_INSERTION_CORNERS=slow \
  INSERTION_MODES="func capture" \
  INSERTION_REFERENCE="func slow hclk $(if $(SPEF_DIR),1.992,2.043)" INSERTION_GROWTH_NS=0.005 \
  ORDER_MARGIN_NS=0.05 ORDER_MARGIN_CORNERS="slow fast" \
  SRAM_GATED=1
# Release 2.3, clock margins: smp and dec insertion at most 3.40 ns and the
# dec tree's edge at most 0.45 ns at ss on both extractions, hclk within the
# specification's 3.0 ns, read order at least 0.10 ns at ss and ff.
else ifeq ($(CLOCK_TARGETS),release_2_3)
CHECK_CLOCK_CORNERS = $(filter-out typical,$(CLOCK_CORNERS)) typical
CLOCK_GRADE ?= flow/grade_100mhz.tcl

CLOCK_TARGET_ENV = FLOW_GRADE=$(CLOCK_GRADE) PNR_DIR=$(CLOCK_PNR_DIR) \
  CLOCK_TRANSITION_NS=0.50 DEC_TRANSITION_NS=0.45 CLOCK_TRANSITION_CORNERS=slow \
  SRAM_TRANSITION_NS=0.150 SRAM_TRANSITION_CORNERS=typical \
  DEC_INSERTION_NS=3.40 DEC_INSERTION_CORNERS=slow \
  SMP_INSERTION_NS=3.40 SMP_INSERTION_CORNERS=slow \
  INSERTION_MODES="func capture" \
  ORDER_MARGIN_NS=0.10 ORDER_MARGIN_CORNERS="slow fast" \
  SRAM_GATED=1
else ifneq ($(CLOCK_TARGETS),specification)
CLOCK_TARGET_ERROR = no clock target set $(CLOCK_TARGETS) (specification, release_1_3, release_1_4, release_1_5, release_2_0, release_2_2 or release_2_3)
endif

# Every stage sources the file that FLOW_GRADE names, and only release 2.0's
# recipes may set it, as above and in flow/release_2_0.mk. A value left in the
# shell is therefore not passed on by the top-level make, so that it cannot
# reach releases 1.1 to 1.5. Sub-makes keep the value that those recipes give
# them. This sits here rather than in the Makefile because the Makefile is
# hashed into every stage's stamp.
ifeq ($(MAKELEVEL),0)
ifneq ($(filter environment%,$(origin FLOW_GRADE)),)
$(info FLOW_GRADE=$(FLOW_GRADE) from the shell is ignored, release 2.0's targets set the grade)
unexport FLOW_GRADE
endif
endif

.PHONY: check-clocks

# Every mode and corner runs, even after a failure, so that the summary is whole.
check-clocks:
	@if [ -n "$(CLOCK_TARGET_ERROR)" ]; then echo "check-clocks: FAIL, $(CLOCK_TARGET_ERROR)"; exit 1; fi
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clocks_*.txt
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CHECK_CLOCK_CORNERS); do \
	    $(CLOCK_TARGET_ENV) MODE=$$mode CORNER=$$corner CHECKPOINT=$(CLOCK_CHECKPOINT) CLOCK_DIR=$(CLOCK_DIR) \
	      CLOCK_COUPLING_BOUND=$(CLOCK_COUPLING_BOUND) \
	      REPORT=$(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt \
	      $(PNR_RUN) flow/check_clocks.tcl > $(CLOCK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    if [ -s $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt ]; then \
	      tail -n 1 $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt; \
	    else \
	      echo "clocks $$mode $$corner: FAIL, no report (see $(CLOCK_DIR)/clocks_$${mode}_$$corner.log)"; status=1; \
	    fi; \
	  done; \
	done; \
	{ grep -h -v '^clocks ' $(CLOCK_REPORTS)/clocks_*_*.txt | grep '^FAIL'; \
	  grep -h '^clocks ' $(CLOCK_REPORTS)/clocks_*_*.txt; \
	  for mode in $(CLOCK_MODES); do for corner in $(CHECK_CLOCK_CORNERS); do \
	    [ -s $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt ] || echo "clocks $$mode $$corner: FAIL, no report"; \
	  done; done; \
	  echo "check-clocks: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) on $(CLOCK_CHECKPOINT)"; \
	} > $(CLOCK_REPORTS)/clocks_summary.txt; \
	tail -n 1 $(CLOCK_REPORTS)/clocks_summary.txt; \
	exit $$status

# Fault cases of the clock check. Each runs the check on an input that must
# fail and looks for the failures it was chosen for, so that a check failing
# for another reason does not count.
CLOCK_FAULT_DIR ?= build/clk_faults
CLOCK_FAULT_LAYOUT ?= $(PNR_DIR)/12_eco_insertion.odb
CLOCK_FAULT_LAYOUT_SPEF ?= build/signoff/ppmr_rx_eco4
CLOCK_FAULT_OTHER_SPEF ?= build/signoff/ppmr_rx_eco3
CLOCK_FAULT_SIGNOFF_LAYOUT ?= $(PNR_DIR)/9_eco_drop_clear.odb
CLOCK_FAULT_SIGNOFF_SPEF ?= build/signoff/ppmr_rx_eco1
CLOCK_FAULT_R20_LAYOUT ?= $(PNR_DIR)/11_eco_power.odb
CLOCK_FAULT_COUPLING_LAYOUT ?= build/r23/pnr/11_fill.odb
CLOCK_FAULT_COUPLING_SPEF ?= build/signoff/ppmr_rx_r23_100mhz
CLOCK_FAULT_COUPLING_GRADE ?= flow/grade_100mhz.tcl

.PHONY: check-clocks-faults check-clocks-spef-fault check-clocks-signoff-fault check-clocks-release-2-0-fault \
  check-clocks-coupling-fault
check-clocks-faults:
	@status=0; \
	$(MAKE) --no-print-directory check-clocks-spef-fault || status=1; \
	$(MAKE) --no-print-directory check-clocks-signoff-fault || status=1; \
	$(MAKE) --no-print-directory check-clocks-release-2-0-fault || status=1; \
	$(MAKE) --no-print-directory check-clocks-coupling-fault || status=1; \
	exit $$status

# The SPEF match: release 1.5's layout passes with its own sign-off SPEF and
# fails with release 1.4's, which differs in the nets of the moved buffer.
check-clocks-spef-fault:
	@mkdir -p $(CLOCK_FAULT_DIR)
	@status=0; \
	for case in own:$(CLOCK_FAULT_LAYOUT_SPEF) other:$(CLOCK_FAULT_OTHER_SPEF); do \
	  name=$${case%%:*}; spef=$${case#*:}; \
	  $(MAKE) --no-print-directory check-clocks CLOCK_TARGETS=release_1_5 SPEF_DIR=$$spef CLOCK_MODES=func CLOCK_CORNERS=slow \
	    CLOCK_CHECKPOINT=$(CLOCK_FAULT_LAYOUT) CLOCK_DIR=$(CLOCK_FAULT_DIR)/spef_$$name > $(CLOCK_FAULT_DIR)/spef_$$name.out 2>&1; \
	  echo "$$name SPEF: exit $$?, $$(grep -h 'spef_match' $(CLOCK_FAULT_DIR)/spef_$$name/reports/clocks_func_*.txt | tail -n 1 | cut -c1-200)"; \
	done; \
	own_pass=$$(grep -h '^PASS .* spef_match ' $(CLOCK_FAULT_DIR)/spef_own/reports/clocks_func_*.txt | wc -l); \
	own_fail=$$(grep -h '^FAIL .* spef_match ' $(CLOCK_FAULT_DIR)/spef_own/reports/clocks_func_*.txt | wc -l); \
	other_fail=$$(grep -h '^FAIL .* spef_match .*clock_read_u_metric_buffer_g_sram2_u_sram_u_macro_net' \
	  $(CLOCK_FAULT_DIR)/spef_other/reports/clocks_func_*.txt | wc -l); \
	if [ $$own_pass -ne 2 ] || [ $$own_fail -ne 0 ] || [ $$other_fail -lt 2 ] \
	   || grep -q '^check-clocks: PASS' $(CLOCK_FAULT_DIR)/spef_other.out; then \
	  echo "SPEF_FAULT FAIL: the SPEF match did not pass its own SPEF ($$own_pass of 2) and fail release 1.4's on the moved buffer's net"; exit 1; fi; \
	echo "SPEF_FAULT PASS: the clock check takes release 1.5's own SPEF and fails release 1.4's on the nets that changed"

# The sign-off branch of the release 1.5 check on release 1.2's layout with
# its own sign-off SPEF. No release puts dec over 3.40 ns on sign-off's
# parasitics, so the case fails on release 1.2's other clock figures: the read
# order of metric buffer macro 0 (+0.023 ns), the dec tree transition, dec
# skew 27 ps over release 1.4's, and SRAM clock pins without a gate.
check-clocks-signoff-fault:
	@mkdir -p $(CLOCK_FAULT_DIR)
	@$(MAKE) --no-print-directory check-clocks CLOCK_TARGETS=release_1_5 SPEF_DIR=$(CLOCK_FAULT_SIGNOFF_SPEF) \
	  CLOCK_MODES="func capture" CLOCK_CORNERS=slow CLOCK_CHECKPOINT=$(CLOCK_FAULT_SIGNOFF_LAYOUT) \
	  CLOCK_DIR=$(CLOCK_FAULT_DIR)/signoff > $(CLOCK_FAULT_DIR)/signoff.out 2>&1; \
	status=$$?; reports=$(CLOCK_FAULT_DIR)/signoff/reports; \
	grep -h '^FAIL [a-z]* *slow .*\(order_dout\|transition_ns\|skew_growth\|insertion\)' $$reports/clocks_*_slow.txt | cut -c1-160; \
	matched=$$(grep -h '^PASS .* spef_match ' $$reports/clocks_*.txt | wc -l); \
	order=$$(grep -h '^FAIL \(func\|capture\) *slow u_metric_buffer.g_sram\[0\].u_sram.u_macro order_dout1_ns' $$reports/clocks_*_slow.txt | wc -l); \
	transition=$$(grep -h '^FAIL func *slow dec_clk_gen *transition_ns' $$reports/clocks_func_slow.txt | wc -l); \
	skew=$$(grep -h '^FAIL \(func\|capture\) *slow dec_clk_gen *skew_growth_ns' $$reports/clocks_*_slow.txt | wc -l); \
	if [ $$status -eq 0 ] || [ $$matched -ne 4 ] || [ $$order -ne 2 ] || [ $$transition -ne 1 ] || [ $$skew -ne 2 ]; then \
	  echo "SIGNOFF_CLOCK_FAULT FAIL: SPEF matched in $$matched of 4 runs, order $$order of 2, transition $$transition of 1, skew $$skew of 2"; exit 1; fi; \
	echo "SIGNOFF_CLOCK_FAULT PASS: on sign-off's own parasitics of release 1.2 the release 1.5 check fails its read order, dec transition and dec skew"

# The release 2.0 check on our extraction fails on release 1.4's layout,
# whose dec insertion there is 3.656 ns, in func and in capture.
check-clocks-release-2-0-fault:
	@mkdir -p $(CLOCK_FAULT_DIR)
	@$(MAKE) --no-print-directory check-clocks CLOCK_TARGETS=release_2_0 CLOCK_MODES="func capture" CLOCK_CORNERS=slow \
	  CLOCK_CHECKPOINT=$(CLOCK_FAULT_R20_LAYOUT) CLOCK_DIR=$(CLOCK_FAULT_DIR)/release_2_0 > $(CLOCK_FAULT_DIR)/release_2_0.out 2>&1; \
	status=$$?; reports=$(CLOCK_FAULT_DIR)/release_2_0/reports; \
	grep -h '^FAIL' $$reports/clocks_*_slow.txt | cut -c1-160; \
	fails=$$(grep -h '^FAIL \(func\|capture\) .*dec_clk_gen .*insertion_max_ns' $$reports/clocks_*_slow.txt | wc -l); \
	if [ $$status -eq 0 ] || [ $$fails -ne 2 ]; then \
	  echo "R20_CLOCK_FAULT FAIL: the release 2.0 clock check did not fail on release 1.4's dec insertion in func and capture ($$fails of 2)"; exit 1; fi; \
	echo "R20_CLOCK_FAULT PASS: the release 2.0 clock check fails on release 1.4's dec insertion in func and capture"

# The coupling bound on release 2.2's sign-off SPEF with every coupling
# capacitor turned into a ground capacitor on its own node. Each net keeps its
# total, so the SPEF still matches the layout, but no factor can act: every
# clock must fail its coupling_factor line and the clock nets their coupling
# line.
check-clocks-coupling-fault:
	@mkdir -p $(CLOCK_FAULT_DIR)/coupling_spef
	@spef=$$(ls $(CLOCK_FAULT_COUPLING_SPEF)/parasitics/ss_100C_1v60.spef $(CLOCK_FAULT_COUPLING_SPEF)/ss_100C_1v60.spef 2> /dev/null | head -n 1); \
	if [ -z "$$spef" ]; then echo "COUPLING_FAULT FAIL: no ss_100C_1v60.spef in $(CLOCK_FAULT_COUPLING_SPEF)"; exit 1; fi; \
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END)/ { cap = 0 } cap && NF == 4 { print $$1, $$2, $$4; next } { print }' $$spef \
	  > $(CLOCK_FAULT_DIR)/coupling_spef/ss_100C_1v60.spef; \
	FLOW_GRADE=$(CLOCK_FAULT_COUPLING_GRADE) $(MAKE) --no-print-directory check-clocks CLOCK_COUPLING_BOUND=1 \
	  SPEF_DIR=$(CLOCK_FAULT_DIR)/coupling_spef CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_CHECKPOINT=$(CLOCK_FAULT_COUPLING_LAYOUT) \
	  CLOCK_DIR=$(CLOCK_FAULT_DIR)/coupling > $(CLOCK_FAULT_DIR)/coupling.out 2>&1; \
	status=$$?; report=$(CLOCK_FAULT_DIR)/coupling/reports/clocks_func_slow.txt; \
	grep -h '^FAIL' $$report | cut -c1-200; \
	matched=$$(grep -h '^PASS .* spef_match ' $$report | wc -l); \
	factor=$$(grep -h '^FAIL func *slow \(smp_clk_gen\|dec_clk_gen\|hclk\) *coupling_factor ' $$report | wc -l); \
	nets=$$(grep -h '^FAIL func *slow coupling *clock_nets .*no coupling capacitance' $$report | wc -l); \
	if [ $$status -eq 0 ] || [ $$matched -ne 1 ] || [ $$factor -ne 3 ] || [ $$nets -ne 1 ]; then \
	  echo "COUPLING_FAULT FAIL: SPEF matched $$matched of 1, coupling_factor failed for $$factor of 3 clocks, clock nets $$nets of 1"; exit 1; fi; \
	echo "COUPLING_FAULT PASS: without coupling capacitors in the SPEF the coupling bound fails on every clock and on the clock nets"

# Stage by stage figures of the functional clock trees, at each corner, from
# sign-off's parasitics

STAGE_SPEF_DIR ?= build/signoff/ppmr_rx

.PHONY: clock-stages

# Each clock net's coupling capacitance is then taken from the same SPEF.
clock-stages:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/stages_*.txt $(CLOCK_REPORTS)/coupling_*.txt
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_DIR)/clock_nets_$$corner.txt; \
	  CORNER=$$corner CHECKPOINT=$(CLOCK_CHECKPOINT) SPEF_DIR=$(STAGE_SPEF_DIR) \
	    REPORT=$(CLOCK_REPORTS)/stages_$$corner.txt CLOCK_NETS=$(CLOCK_DIR)/clock_nets_$$corner.txt \
	    $(PNR_RUN) flow/report_clock_stages.tcl > $(CLOCK_DIR)/stages_$$corner.log 2>&1 || status=1; \
	  if [ -s $(CLOCK_REPORTS)/stages_$$corner.txt ]; then \
	    tail -n 1 $(CLOCK_REPORTS)/stages_$$corner.txt; \
	  else \
	    echo "clock stages $$corner: FAIL, no report (see $(CLOCK_DIR)/stages_$$corner.log)"; status=1; \
	  fi; \
	  case $$corner in slow) name=ss_100C_1v60;; fast) name=ff_n40C_1v95;; typical) name=tt_025C_1v80;; *) name=$$corner;; esac; \
	  spef=$$(ls $(STAGE_SPEF_DIR)/parasitics/$$name.spef $(STAGE_SPEF_DIR)/$$name.spef 2> /dev/null | head -n 1); \
	  python3 flow/clock_coupling.py --corner $$corner "$$spef" $(CLOCK_DIR)/clock_nets_$$corner.txt \
	    > $(CLOCK_REPORTS)/coupling_$$corner.txt 2>&1 || status=1; \
	  tail -n 1 $(CLOCK_REPORTS)/coupling_$$corner.txt; \
	done; \
	exit $$status

# Picture of the clock nets of a final DEF, each domain in a colour of its own
CLOCK_PICTURE_DEF ?= $(PNR_DIR)/8_eco.def
CLOCK_PICTURE ?= doc/images/ppmr_rx_clock_nets.png
.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE_DEF) flow/clock_picture.tcl
	mkdir -p $(dir $(CLOCK_PICTURE))
	PICTURE=$(CLOCK_PICTURE) PICTURE_DEF=$(CLOCK_PICTURE_DEF) QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/clock_picture.tcl 2>&1 | tail -n 3; test $${PIPESTATUS[0]} -eq 0
	test -s $(CLOCK_PICTURE)
