# Equivalence of the placed netlist with the RTL, by eqcheck

EQCHECK ?= eqcheck
EQ_NETLIST ?= $(PNR_DIR)/4_place.v
EQ_DIR ?= build/eq
EQ_WALL_S ?= 900
EQ_CELL_LIB ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQ_SRAM_MODEL ?= $(KIT)/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: equiv

# written by the placement stage
$(PNR_DIR)/4_place.v: $(PNR_DIR)/4_place.odb ;

# The reference is the RTL with the SRAMs as black boxes, whose ports come
# from the kit's model. The scan outputs exist only after the stitch, so they
# leave both sides, and scan_en and test_mode hold the functional mode. With
# four clocks the guard against pulses is off, so crossings and glitches are
# judged by sign-off, not here. eqcheck refuses paths through a symbolic link
# and inputs in its own folder, so it runs in the resolved folder with its
# inputs in in/.
equiv: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/equiv.mk
	@grep -q 'parameter int SEGMENTS = $(SEGMENTS)$$' rtl/ppmr_rx.sv || \
	  { echo "equiv: FAIL, the reference takes SEGMENTS from the RTL default, not $(SEGMENTS)"; exit 1; }
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/out
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(SYNTH) ref --top ppmr_rx --lib $(EQ_CELL_LIB) --blackbox $(SRAM) --ignore-assertions \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(EQ_SRAM_MODEL) $(RTL_FILES) > $(EQ_DIR)/out/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/out/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	perl -0pe 's/^(module ppmr_rx \()(.*?)(\);)/$$1 . join(",\n    ", grep { $$_ ne "scan_out" } map { s#^\s+|\s+$$##gr } split(m#,#, $$2)) . $$3/mse; \
	  s/^ *output (\[\d+:\d+\] )?scan_out;/ wire $$1scan_out;/m' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@grep -q '^ wire \[7:0\] scan_out;' $(EQ_DIR)/in/net.v || { echo "equiv: FAIL, scan_out not taken off $(EQ_NETLIST)"; exit 1; }
	sed -e 's|@CELL_LIB@|$(EQ_CELL_LIB)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd "$$(realpath $(EQ_DIR))" && { $(EQCHECK) --config job.yaml > out/eqcheck.txt 2>&1; status=$$?; \
	  grep -h 'Verdict' out/eqcheck.txt | sed 's/^.*Verdict/Verdict/'; \
	  if [ $$status -eq 0 ]; then echo "equiv: PASS, $(EQ_NETLIST) equals the RTL"; \
	  else echo "equiv: FAIL (eqcheck exit $$status) on $(EQ_NETLIST), see $(EQ_DIR)/out/eqcheck.txt"; fi; \
	  exit $$status; }
