# Drop-in comparison of a new layout against the signed-off one: outline,
# rows, pins and their order, macros and supply pins

DROPIN_REFERENCE ?= build/pnr/12_eco_insertion.def
DROPIN_CANDIDATE ?= build/r20/pnr/8_eco.def
DROPIN_LEF ?= build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
DROPIN_DIR ?= build/dropin
DROPIN_FAULTS := pin_moved:position pin_layer:layer pins_swapped:pin_order macro_moved:position \
  macro_flipped:orientation no_pins:cannot

.PHONY: check-dropin check-dropin-faults

check-dropin:
	@mkdir -p $(DROPIN_DIR)
	@python3 flow/check_dropin.py $(DROPIN_REFERENCE) $(DROPIN_CANDIDATE) --lef $(DROPIN_LEF) \
	  > $(DROPIN_DIR)/dropin.txt 2>&1; status=$$?; \
	  grep '^DIFF' $(DROPIN_DIR)/dropin.txt | head -n 40; tail -n 1 $(DROPIN_DIR)/dropin.txt; exit $$status

# Each copy of the reference carries one fault and must fail the comparison
# with a difference of its kind; the reference against itself must pass.
# The copies are removed after their run, since each is as large as the DEF.
check-dropin-faults:
	@mkdir -p $(DROPIN_DIR)/faults
	@status=0; \
	python3 flow/check_dropin.py $(DROPIN_REFERENCE) $(DROPIN_REFERENCE) --lef $(DROPIN_LEF) \
	  > $(DROPIN_DIR)/faults/clean.txt 2>&1 || { echo "clean: FAIL, the reference differs from itself"; status=1; }; \
	tail -n 1 $(DROPIN_DIR)/faults/clean.txt; \
	for item in $(DROPIN_FAULTS); do \
	  name=$${item%%:*}; kind=$${item##*:}; copy=$(DROPIN_DIR)/faults/$$name.def; \
	  python3 tests/dropin/make_fault.py $(DROPIN_REFERENCE) $$copy $$name > $(DROPIN_DIR)/faults/$$name.txt 2>&1 \
	    || { cat $(DROPIN_DIR)/faults/$$name.txt; status=1; continue; }; \
	  python3 flow/check_dropin.py $(DROPIN_REFERENCE) $$copy --lef $(DROPIN_LEF) >> $(DROPIN_DIR)/faults/$$name.txt 2>&1; \
	  got=$$?; rm -f $$copy; \
	  found=$$(grep -c "^DIFF .*$$(echo $$kind | tr _ ' ')\|^dropin: FAIL, $$kind" $(DROPIN_DIR)/faults/$$name.txt); \
	  echo "$$name: exit $$got, $$found differences of kind $$kind ($$(head -n 1 $(DROPIN_DIR)/faults/$$name.txt | cut -d: -f3- | sed 's/^ //'))"; \
	  if [ $$got -ne 1 ] || [ $$found -eq 0 ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "DROPIN_FAULTS PASS: the comparison passes the reference and fails each planted fault"; \
	else echo "DROPIN_FAULTS FAIL"; exit 1; fi
