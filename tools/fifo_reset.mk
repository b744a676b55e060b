# Metric FIFO write pointer reset: sequential equivalence with the reset removed, by eqcheck

FIFO_RESET_DIR ?= build/fifo_reset
FIFO_RESET_WALL_S ?= 300
FIFO_RESET_CELL_LIB ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Each source is proved with the pointer's reset removed, which must change no
# port (exit 0). The two other cases must end in a difference (exit 1), or the
# proof is not trusted: the reset and the synchronous clear removed, and the
# reset removed behind a hold that never blocks. Any other end fails.
FIFO_RESET_SOURCES = rtl:. eco:$(ECO_SRC)
FIFO_RESET_CASES = lost_reset:equal lost_reset_and_clear:differ lost_reset_open_hold:differ

.PHONY: check-fifo-reset
check-fifo-reset: $(ECO_SRC)/design.json tools/fifo_reset.sh tools/fifo_reset.yaml tests/fifo_reset/mutant.py
	@rm -rf $(FIFO_RESET_DIR)
	@status=0; \
	for source in $(FIFO_RESET_SOURCES); do \
	  for case in $(FIFO_RESET_CASES); do \
	    SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) CELL_LIB=$(FIFO_RESET_CELL_LIB) WALL_S=$(FIFO_RESET_WALL_S) \
	      bash tools/fifo_reset.sh $${source#*:} $${source%:*} $${case%:*} $${case#*:} \
	      $(FIFO_RESET_DIR)/$${source%:*}/$${case%:*} || status=1; \
	  done; \
	done; \
	exit $$status
