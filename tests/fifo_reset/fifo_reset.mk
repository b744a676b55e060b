# Metric FIFO write pointer reset: sequential equivalence with the reset removed

FIFO_RESET_DIR ?= build/fifo_reset

# Each source is proved with the pointer's reset removed, which must change no
# port. The two other cases must give a counterexample, or the proof is not
# trusted: the reset and the synchronous clear removed, and the reset removed
# behind a hold that never blocks.
FIFO_RESET_SOURCES = rtl:. eco:$(ECO_SRC)
FIFO_RESET_CASES = lost_reset:equal lost_reset_and_clear:differ lost_reset_open_hold:differ

.PHONY: check-fifo-reset
check-fifo-reset: $(ECO_SRC)/design.json
	@rm -rf $(FIFO_RESET_DIR)
	@status=0; \
	for source in $(FIFO_RESET_SOURCES); do \
	  for case in $(FIFO_RESET_CASES); do \
	    python3 tests/fifo_reset/prove.py --source $${source#*:} --case $${case%:*} --expect $${case#*:} --label $${source%:*} \
	      --out $(FIFO_RESET_DIR)/$${source%:*}/$${case%:*} || status=1; \
	  done; \
	done; \
	exit $$status
