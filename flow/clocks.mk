# Clock insertion, skew and SRAM read-capture order on a routed checkpoint

CLOCK_CHECKPOINT ?= $(PNR_DIR)/8_eco.odb
CLOCK_DIR ?= build/clk
CLOCK_REPORTS ?= $(CLOCK_DIR)/reports
CLOCK_MODES ?= func shift capture
CLOCK_CORNERS ?= slow fast

# SPEF_DIR, when set, names a sign-off output folder (or its parasitics/
# folder), whose CORNER.spef files are read in place of our own extraction.
# FAST_SKEW_NS, SLOW_SKEW_NS, DOMAIN_INSERTION_NS, HCLK_INSERTION_NS and
# ORDER_MARGIN_NS override the targets.

.PHONY: check-clocks

# Every mode and corner runs, even after a failure, so that the summary is whole.
check-clocks:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clocks_*.txt
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    MODE=$$mode CORNER=$$corner CHECKPOINT=$(CLOCK_CHECKPOINT) CLOCK_DIR=$(CLOCK_DIR) \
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
	  for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    [ -s $(CLOCK_REPORTS)/clocks_$${mode}_$$corner.txt ] || echo "clocks $$mode $$corner: FAIL, no report"; \
	  done; done; \
	  echo "check-clocks: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) on $(CLOCK_CHECKPOINT)"; \
	} > $(CLOCK_REPORTS)/clocks_summary.txt; \
	tail -n 1 $(CLOCK_REPORTS)/clocks_summary.txt; \
	exit $$status

# Stage by stage figures of the functional clock trees, at each corner, from
# sign-off's parasitics

STAGE_SPEF_DIR ?= build/signoff/ppmr_rx

.PHONY: clock-stages

clock-stages:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/stages_*.txt
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner CHECKPOINT=$(CLOCK_CHECKPOINT) SPEF_DIR=$(STAGE_SPEF_DIR) \
	    REPORT=$(CLOCK_REPORTS)/stages_$$corner.txt \
	    $(PNR_RUN) flow/report_clock_stages.tcl > $(CLOCK_DIR)/stages_$$corner.log 2>&1 || status=1; \
	  if [ -s $(CLOCK_REPORTS)/stages_$$corner.txt ]; then \
	    tail -n 1 $(CLOCK_REPORTS)/stages_$$corner.txt; \
	  else \
	    echo "clock stages $$corner: FAIL, no report (see $(CLOCK_DIR)/stages_$$corner.log)"; status=1; \
	  fi; \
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
