# Hand-off views of the final database, each read back by an open tool

HANDOFF_DB ?= $(if $(wildcard $(PNR_DIR)/8_eco.odb),$(PNR_DIR)/8_eco.odb,$(PNR_DIR)/7_final.odb)
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_CHAINS ?= $(dir $(HANDOFF_DB))scan_chains.txt
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
# The constraints come one file per grade, mode and corner. Their port
# delays hold the mean clock arrival of that corner, so one file never serves
# the other corner, and no budget of one corner is mixed with the arrival of
# another. The grade is in every file name that depends on it.
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow:ss_100C_1v60 fast:ff_n40C_1v95
# The grades a hand-off serves, each with the flow's SDC of each mode. A
# layout of the 100 MHz flow (FLOW_GRADE) is timed at both grades and its
# hand-off carries both; the 80 MHz flow's layouts serve 80 MHz alone.
HANDOFF_GRADES ?= $(if $(filter %grade_100mhz.tcl,$(FLOW_GRADE)),100mhz 80mhz,80mhz)
HANDOFF_SDC_80mhz_func := constraints/ppmr_rx_func.sdc
HANDOFF_SDC_80mhz_shift := constraints/ppmr_rx_shift.sdc
HANDOFF_SDC_80mhz_capture := constraints/ppmr_rx_capture.sdc
HANDOFF_SDC_100mhz_func := constraints/grade_100mhz/ppmr_rx_func.sdc
HANDOFF_SDC_100mhz_shift := constraints/ppmr_rx_shift.sdc
HANDOFF_SDC_100mhz_capture := constraints/grade_100mhz/ppmr_rx_capture.sdc
# worst slack of the read-back against the flow's SDC, by endpoint clock: never
# more than this above it, nor more than the clock's early-to-late spread
# plus this below it (ns)
HANDOFF_TOLERANCE ?= 0.05
# loaded nets that may lack parasitics
HANDOFF_UNANNOTATED ?= 0
HANDOFF_SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
HANDOFF_SCRIPTS := flow/handoff_gds.py flow/handoff.tcl flow/extraction.tcl flow/handoff_chains.tcl flow/handoff_sdc.tcl flow/settings.tcl \
	$(wildcard tests/handoff/*.py tests/handoff/*.tcl) tests/handoff/unconstrained.txt

# Every view is written in a session of its own, and each corner too: with
# both corners loaded, the fast timing view takes the slow clock-to-output.
# The SPEF comes first, the constraints of each grade, mode and corner from
# it, and the timing view from the functional constraints of its grade and
# corner.
handoff_view = VIEW=$(1) CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_CHAINS=$(HANDOFF_CHAINS) HANDOFF_SDC=$(3) HANDOFF_GRADE=$(4) $(PNR_RUN) flow/handoff.tcl \
	> $(HANDOFF_WORK)/$(1)_$(2)$(if $(4),_$(4)).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)$(if $(4),_$(4)).log; echo "handoff: FAIL in view $(1) $(2) $(4)"; exit 1; }

# The constraints are written in OpenROAD, which times the flow's SDC as
# sign-off does. The flow's SDC of the grade and mode also gives the
# reference timing that the read-back of the written file must meet.
handoff_sdc = MODE=$(1) CORNER=$(2) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/ppmr_rx_$(3).spef \
	HANDOFF_SDC_OUT=$(4) HANDOFF_REFERENCE=$(HANDOFF_WORK)/reference_$(5)_$(1)_$(2).txt HANDOFF_FLOW_SDC=$(6) \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(5)_$(1)_$(2).log 2>&1

# endpoints that the read-back accepts, with their reasons
HANDOFF_WAIVERS ?= tests/handoff/unconstrained.txt

handoff_libs = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIB)

# read-backs, each with its log; a failure is counted and the rest still run
check_sdc = CHECK_SDC=$(1) CHECK_MODE=$(2) CHECK_REFERENCE=$(HANDOFF_WORK)/reference_$(8)_$(2)_$(3).txt \
	CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_WAIVERS=$(HANDOFF_WAIVERS) \
	CHECK_LIBS="$(call handoff_libs,$(4))" CHECK_NETLIST=$(5) CHECK_SPEF=$(6) \
	python3 tests/handoff/run_sta.py --threads $(THREADS) --log $(7) tests/handoff/check_sdc.tcl
check_views = CHECK_LIBS="$(call handoff_libs,$(1))" CHECK_NETLIST=$(2) CHECK_SPEF=$(3) CHECK_UNANNOTATED=$(HANDOFF_UNANNOTATED) \
	python3 tests/handoff/run_sta.py --threads $(THREADS) --log $(4) tests/handoff/check_views.tcl
check_lib = CHECK_LIB=$(1) CHECK_REFERENCE=$(HANDOFF_WORK)/reference_$(4)_func_$(2).txt \
	python3 tests/handoff/run_sta.py --threads $(THREADS) --log $(3) tests/handoff/check_lib.tcl
die_size = $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(HANDOFF_DEF))
die_box = $$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $(HANDOFF_DEF))

.PHONY: handoff handoff-views handoff-checks handoff-faults

handoff:
	status=0; \
	$(MAKE) handoff-views || exit 1; \
	$(MAKE) handoff-checks || status=1; \
	$(MAKE) handoff-faults || status=1; \
	test $$status -eq 0 && echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR), all read back" \
	  || echo "handoff: FAIL, see the read-backs above and the logs in $(HANDOFF_WORK)"; \
	exit $$status

handoff-views: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_CHAINS) $(SDC_FILES) constraints/pin_order.txt \
	  $(HANDOFF_SCRIPTS) $(SRAM_LIB) $(SRAM_LEF)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_WORK)
	python3 flow/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_DIR)/ppmr_rx.gds
	cp constraints/pin_order.txt $(HANDOFF_DIR)/constraints/
	$(call handoff_view,lef)
	$(call handoff_view,netlist)
	$(call handoff_view,chains)
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%%:*}; \
	  $(call handoff_view,spef,$${corner}); \
	done
	$(foreach grade,$(HANDOFF_GRADES),\
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%%:*}; name=$${pair##*:}; \
	  $(foreach mode,$(HANDOFF_MODES),\
	  test -s "$(HANDOFF_SDC_$(grade)_$(mode))" || { echo "handoff: no $(mode) SDC for grade $(grade)"; exit 1; }; \
	  $(call handoff_sdc,$(mode),$${corner},$${name},$(HANDOFF_DIR)/constraints/ppmr_rx_$(mode)_$(grade)_$$name.sdc,$(grade),$(HANDOFF_SDC_$(grade)_$(mode))) \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$(grade)_$(mode)_$$corner.log; \
	      echo "handoff: FAIL in the $(grade) $(mode) constraints at $$corner"; exit 1; }; \
	  ) \
	  $(call handoff_view,lib,$${corner},$(HANDOFF_DIR)/constraints/ppmr_rx_func_$(grade)_$$name.sdc,$(grade)); \
	done;)
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

handoff-checks:
	status=0; log=$(HANDOFF_WORK)/check; \
	python3 tests/handoff/check_gds.py $(HANDOFF_DIR)/ppmr_rx.gds --die $(die_box) || status=1; \
	python3 tests/handoff/check_lef.py $(HANDOFF_DIR)/ppmr_rx.lef $(HANDOFF_DIR)/constraints/pin_order.txt --die $(die_size) || status=1; \
	python3 tests/handoff/check_chains.py $(HANDOFF_DIR)/ppmr_rx_scan_chains.txt $(HANDOFF_DIR)/ppmr_rx.v || status=1; \
	for pair in $(HANDOFF_CORNERS); do corner=$${pair%%:*}; name=$${pair##*:}; \
	  $(call check_views,$${name},$(HANDOFF_DIR)/ppmr_rx.v,$(HANDOFF_DIR)/ppmr_rx_$$name.spef,$${log}_views_$$corner.log) || status=1; \
	  for grade in $(HANDOFF_GRADES); do \
	    $(call check_lib,$(HANDOFF_DIR)/ppmr_rx_$${grade}_$${name}.lib,$${corner},$${log}_lib_$${grade}_$$corner.log,$${grade}) \
	      || status=1; \
	    for mode in $(HANDOFF_MODES); do \
	      $(call check_sdc,$(HANDOFF_DIR)/constraints/ppmr_rx_$${mode}_$${grade}_$$name.sdc,$${mode},$${corner},$${name},$(HANDOFF_DIR)/ppmr_rx.v,$(HANDOFF_DIR)/ppmr_rx_$$name.spef,$${log}_sdc_$${grade}_$${mode}_$$corner.log,$${grade}) \
	        || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# Each read-back must fail on broken copies of the views, with the fault
# that was put in named in its output.
FAULTS := $(HANDOFF_WORK)/faults
expect_fault = { echo "fault case $(1):"; ( $(2) ) > $(FAULTS)/$(1).out 2>&1 && { echo "  FAIL: the read-back passed"; status=1; } ; \
	for text in $(3); do grep -q -- "$$text" $(FAULTS)/$(1).out && echo "  seen: $$text" || { echo "  FAIL: '$$text' not reported"; status=1; }; done; }

handoff-faults:
	rm -rf $(FAULTS)
	python3 tests/handoff/faults.py $(HANDOFF_DIR) $(FAULTS) $(HANDOFF_DIR)/constraints/pin_order.txt $(HANDOFF_CHAINS) \
	  --grades $(HANDOFF_GRADES)
	status=0; \
	$(foreach grade,$(HANDOFF_GRADES),\
	$(call expect_fault,sdc_$(grade),$(call check_sdc,$(FAULTS)/ppmr_rx_func_$(grade)_ss_100C_1v60.sdc,func,slow,ss_100C_1v60,$(HANDOFF_DIR)/ppmr_rx.v,$(HANDOFF_DIR)/ppmr_rx_ss_100C_1v60.spef,$(FAULTS)/sdc_$(grade).log,$(grade)),\
	  "met_redy" "matches no path" "setup smp_clk_gen:" "unconstrained_endpoints: hrdata\[0\]"); \
	$(call expect_fault,sdc_constant_$(grade),$(call check_sdc,$(FAULTS)/ppmr_rx_shift_$(grade)_ss_100C_1v60.sdc,shift,slow,ss_100C_1v60,$(HANDOFF_DIR)/ppmr_rx.v,$(HANDOFF_DIR)/ppmr_rx_ss_100C_1v60.spef,$(FAULTS)/sdc_constant_$(grade).log,$(grade)),\
	  "differs from constraint value of 1 on pin u_smp_ctrl.u_fast_gate/CLK"); \
	$(call expect_fault,lib_$(grade),VIEW=lib CORNER=slow HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(FAULTS) HANDOFF_WORK=$(FAULTS) HANDOFF_GRADE=$(grade) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/ppmr_rx_ss_100C_1v60.spef HANDOFF_SDC=$(FAULTS)/ppmr_rx_func_$(grade)_ideal.sdc $(PNR_RUN) flow/handoff.tcl > $(FAULTS)/lib_view_$(grade).log 2>&1 && \
	  $(call check_lib,$(FAULTS)/ppmr_rx_$(grade)_ss_100C_1v60.lib,slow,$(FAULTS)/lib_$(grade).log,$(grade)),"shorter than the clock insertion"); \
	) \
	$(call expect_fault,sdc_rules,MODE=func CORNER=slow HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/ppmr_rx_ss_100C_1v60.spef \
	  HANDOFF_SDC_OUT=$(FAULTS)/generated.sdc HANDOFF_REFERENCE=$(FAULTS)/reference.txt HANDOFF_FLOW_SDC=$(FAULTS)/ppmr_rx_func.sdc \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl,"no rule for: set extra_ports"); \
	$(call expect_fault,netlist,$(call check_views,ss_100C_1v60,$(FAULTS)/ppmr_rx.v,$(HANDOFF_DIR)/ppmr_rx_ss_100C_1v60.spef,$(FAULTS)/netlist.log),\
	  "sdfxtp_7" "have no timing view"); \
	$(call expect_fault,spef,$(call check_views,ss_100C_1v60,$(HANDOFF_DIR)/ppmr_rx.v,$(FAULTS)/ppmr_rx_ss_100C_1v60.spef,$(FAULTS)/spef.log),\
	  "loaded nets without parasitics"); \
	$(call expect_fault,chains,python3 tests/handoff/check_chains.py $(FAULTS)/ppmr_rx_scan_chains.txt $(HANDOFF_DIR)/ppmr_rx.v,\
	  "DFX_P_ is not in the netlist" "in the list" "is in no chain"); \
	$(call expect_fault,stitched,VIEW=chains HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(FAULTS) HANDOFF_CHAINS=$(FAULTS)/stitched_chains.txt \
	  $(PNR_RUN) flow/handoff.tcl,"differs from"); \
	$(call expect_fault,lef,python3 tests/handoff/check_lef.py $(FAULTS)/ppmr_rx.lef $(FAULTS)/pin_order.txt --die $(die_size),\
	  "VPWR on" "north edge out of order"); \
	$(call expect_fault,gds,python3 tests/handoff/check_gds.py $(FAULTS)/ppmr_rx.gds --die $(die_box),\
	  "bounding box" "layers without shapes"); \
	$(call expect_fault,gds_pins,python3 tests/handoff/check_gds.py $(HANDOFF_GDS) --die $(die_box),\
	  "pin shapes without metal"); \
	test $$status -eq 0 && echo "handoff-faults: every read-back failed on its broken views" || echo "handoff-faults: FAIL"; \
	exit $$status

# The shift mode's false path to every */D and */GATE pin stands only where
# scan_en takes the pin out of use or shift holds it constant. The check
# proves that on the final database (or SHIFT_CHECK_DB) and fails on any
# other pin that the exception matches.
SHIFT_CHECK_DB ?= $(HANDOFF_DB)
SHIFT_SDC ?= constraints/ppmr_rx_shift.sdc

.PHONY: check-shift-paths
check-shift-paths: $(SHIFT_CHECK_DB) $(SHIFT_SDC) flow/check_shift_paths.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_LIB)
	SHIFT_CHECK_DB=$(SHIFT_CHECK_DB) SHIFT_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/check_shift_paths.tcl
