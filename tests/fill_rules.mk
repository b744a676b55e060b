# Fill of a final GDS against the kit's fill rules, and the check on its own cases

FILL_RULES_GDS ?= build/r20/pnr/8_eco.gds
FILL_RULES_DEF ?= build/r20/pnr/8_eco.def
FILL_RULES_DIR ?= build/fill_rules
FILL_RULES_THREADS ?= 4

.PHONY: check-fill-rules check-fill-rules-faults

check-fill-rules:
	@mkdir -p $(FILL_RULES_DIR)
	@rm -f $(FILL_RULES_DIR)/fill_rules.txt
	@$(PYTHON_EXE) flow/fill_rules.py $(FILL_RULES_GDS) --def $(FILL_RULES_DEF) --threads $(FILL_RULES_THREADS) \
	  --report $(FILL_RULES_DIR)/fill_rules.txt > /dev/null 2>&1; status=$$?; \
	  test -s $(FILL_RULES_DIR)/fill_rules.txt || { echo "fill rules: FAIL, no report from flow/fill_rules.py"; exit 1; }; \
	  grep '^met[1-5] fill' $(FILL_RULES_DIR)/fill_rules.txt; \
	  tail -n 1 $(FILL_RULES_DIR)/fill_rules.txt; exit $$status

# Each case must fail exactly the rules listed for it in cases.txt, the good
# case must pass, and an unreadable input must fail before any rule is run.
check-fill-rules-faults:
	@rm -rf $(FILL_RULES_DIR)/cases
	@mkdir -p $(FILL_RULES_DIR)/cases
	@$(PYTHON_EXE) tests/fill_rules/make_cases.py $(FILL_RULES_DIR)/cases \
	  || { echo "FILL_RULES_FAULTS FAIL: the cases were not written"; exit 1; }
	@status=0; cases=0; \
	while read -r name expected; do \
	  case "$$name" in '#'*|'') continue;; esac; \
	  cases=$$((cases + 1)); report=$(FILL_RULES_DIR)/cases/$$name.txt; \
	  $(PYTHON_EXE) flow/fill_rules.py $(FILL_RULES_DIR)/cases/$$name.gds --def $(FILL_RULES_DIR)/cases/$$name.def \
	    --threads $(FILL_RULES_THREADS) --report $$report > /dev/null 2>&1; got=$$?; \
	  verdict=$$(tail -n 1 $$report 2>/dev/null); \
	  failed=$$(echo "$$verdict" | sed -n 's/^fill rules: FAIL, [0-9]* violations: \(.*\); [0-9]* fill shapes.*/\1/p' \
	    | tr ',' '\n' | awk 'NF { print $$1 }' | sort | paste -sd, -); \
	  wanted=$$(echo "$$expected" | tr ',' '\n' | sort | paste -sd, -); \
	  case "$$expected" in \
	    pass) ok=$$([ $$got -eq 0 ] && echo "$$verdict" | grep -q '^fill rules: PASS' && echo yes);; \
	    error) ok=$$([ $$got -eq 1 ] && [ -z "$$failed" ] && echo "$$verdict" | grep -q '^fill rules: FAIL' && echo yes);; \
	    *) ok=$$([ $$got -eq 1 ] && [ "$$failed" = "$$wanted" ] && echo yes);; \
	  esac; \
	  if [ "$$ok" = yes ]; then result=ok; else result=WRONG; status=1; fi; \
	  echo "$$name: $$result, exit $$got, expected $$expected, failed $${failed:-no rule} ($$(echo "$$verdict" | cut -c1-90))"; \
	done < $(FILL_RULES_DIR)/cases/cases.txt; \
	if [ $$cases -eq 0 ]; then echo "FILL_RULES_FAULTS FAIL: no cases run"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "FILL_RULES_FAULTS PASS: $$cases cases, the good one passes and each fault fails on its own rules"; \
	else echo "FILL_RULES_FAULTS FAIL"; exit 1; fi
