# The ECO stages' held-wire check on planted faults

HELD_WIRE_CHECKPOINT ?= $(PNR_DIR)/12_eco_insertion.odb
HELD_WIRE_DIR ?= build/eco_faults
HELD_WIRE_ROUTED_NET ?= net2225
HELD_WIRE_HELD_NET ?= net285
HELD_WIRE_CASES := clean stub removed

.PHONY: check-held-wire-faults

# The clock and power ECO stages carry their own copies of the rerouting
# procedures, so the run on flow/eco_routing.tcl stands for them only while
# the copies are the same text. The checkpoint is not a prerequisite, so
# that the fault run never rebuilds the layout.
check-held-wire-faults:
	@mkdir -p $(HELD_WIRE_DIR)
	@test -s $(HELD_WIRE_CHECKPOINT) || { echo "HELD_WIRE_FAULTS FAIL: no $(HELD_WIRE_CHECKPOINT)"; exit 1; }
	@status=0; \
	for stage in flow/eco_clock.tcl flow/eco_power.tcl; do \
	  for name in reroute wire_shapes; do \
	    if ! diff <(sed -n "/^proc $$name /,/^}/p" flow/eco_routing.tcl) <(sed -n "/^proc $$name /,/^}/p" $$stage) > /dev/null \
	       || [ -z "$$(sed -n "/^proc $$name /p" $$stage)" ]; then \
	      echo "HELD_WIRE_FAULT FAIL: $$stage's $$name is not flow/eco_routing.tcl's"; status=1; \
	    fi; \
	  done; \
	done; \
	for case in $(HELD_WIRE_CASES); do \
	  FAULT_CASE=$$case FAULT_DIR=$(HELD_WIRE_DIR) CHECKPOINT=$(HELD_WIRE_CHECKPOINT) THREADS=$(THREADS) \
	    ROUTED_NET=$(HELD_WIRE_ROUTED_NET) HELD_NET=$(HELD_WIRE_HELD_NET) \
	    $(PNR_RUN) tests/eco_faults/held_wire.tcl > $(HELD_WIRE_DIR)/$$case.log 2>&1 || status=1; \
	  grep -h '^planted\|^HELD_WIRE_FAULT' $(HELD_WIRE_DIR)/$$case.log || { echo "HELD_WIRE_FAULT FAIL: $$case gave no verdict"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "HELD_WIRE_FAULTS PASS: the held-wire check passes a clean reroute and stops on each changed held wire"; \
	else echo "HELD_WIRE_FAULTS FAIL"; exit 1; fi
