# SRAM port clock gating on a netlist: func, capture and shift runs

include tools/sim.mk

# tests/netlist.mk gives NETLIST another default, so only a NETLIST from the
# command line is taken here.
GATING_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),build/pnr/11_eco_power.v)
GATING_DIR ?= build/eco_power/gating
GATING_PARTS ?= func capture shift
GATING_SEED ?= 1

# Release 1.4 has the function of release 1.2, so the runs take its patched
# bench and case data.
GATING_BENCH_SRC ?= $(POWER_ECO_SRC)
GATING_BENCH_FILES = $(GATING_BENCH_SRC)/tb/ppmr_rx_tb.sv tests/sram_gating/sram_gating_top.sv
GATING_CASES = +cases=$(GATING_BENCH_SRC)/tests/cases/
GATING_FILES = tests/sram_gating/sram_gating_monitor.sv

.PHONY: check-sram-gating check-sram-gating-faults

# gating_run: part, top, bench files, plusargs, DUT path, smp window, dec window
define gating_run
mkdir -p $(GATING_DIR)/$(1); rm -f $(GATING_DIR)/$(1)/run.*; \
python3 tests/sram_gating/probes.py --netlist $(GATING_NETLIST) --dut $(5) --smp-window $(6) --dec-window $(7) \
  --out $(GATING_DIR)/$(1) > $(GATING_DIR)/$(1)/probes.log 2>&1 \
  || { cat $(GATING_DIR)/$(1)/probes.log; \
       echo "SRAM_GATING FAIL: no SRAM clock probes from $(GATING_NETLIST)"; exit 1; }; \
start=$$(date +%s.%N); \
$(SIM_NETLIST) $(SIM_INCLUDE) $(GATING_DIR)/$(1) $(GATING_NETLIST) $(3) $(GATING_FILES) $(SIM_TOP) $(2) $(4) \
  > $(GATING_DIR)/$(1)/run.log 2>&1; echo $$? > $(GATING_DIR)/$(1)/run.log.status; \
echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(GATING_DIR)/$(1)/run.time
endef

# The bench runs are judged from each domain's reset release, the shift run
# while its bench says it shifts.
GATING_BENCH_TOP := sram_gating_top
GATING_BENCH_DUT := $(GATING_BENCH_TOP).bench.dut
GATING_SMP_RESET := $(GATING_BENCH_TOP).bench.smp_rst_n
GATING_DEC_RESET := $(GATING_BENCH_TOP).bench.dec_rst_n
GATING_SHIFT_WINDOW := sram_gating_shift_tb.shifting

check-sram-gating: $(GATING_BENCH_SRC)/design.json
	@test -f $(GATING_NETLIST) || { echo "SRAM_GATING FAIL: no netlist $(GATING_NETLIST)"; exit 1; }
	@$(if $(filter func,$(GATING_PARTS)),$(call gating_run,func,$(GATING_BENCH_TOP),$(GATING_BENCH_FILES),\
	  +test=workload $(GATING_CASES),$(GATING_BENCH_DUT),$(GATING_SMP_RESET),$(GATING_DEC_RESET)))
	@$(if $(filter capture,$(GATING_PARTS)),$(call gating_run,capture,$(GATING_BENCH_TOP),$(GATING_BENCH_FILES),\
	  +test=capture_burst $(GATING_CASES),$(GATING_BENCH_DUT),$(GATING_SMP_RESET),$(GATING_DEC_RESET)))
	@$(if $(filter shift,$(GATING_PARTS)),$(call gating_run,shift,sram_gating_shift_tb,\
	  tests/sram_gating/sram_gating_shift_tb.sv,+seed=$(GATING_SEED),sram_gating_shift_tb.dut,\
	  $(GATING_SHIFT_WINDOW),$(GATING_SHIFT_WINDOW)))
	@python3 tests/sram_gating/verdict.py --netlist $(GATING_NETLIST) \
	  $(foreach part,$(GATING_PARTS),$(part)=$(GATING_DIR)/$(part)/run.log)

# The check must fail on a netlist whose gates let unselected edges through:
# one read port gate enabled for good, and one read port gate on its write
# port's enable, which also loses the read edges. Until the release 1.4
# netlist exists its synthesized netlist is the base.
GATING_FAULT_BASE ?= $(firstword $(wildcard build/pnr/11_eco_power.v) $(POWER_ECO_DIR)/syn/ppmr_rx.v)
GATING_FAULT_DIR := $(GATING_DIR)/faults

# gating_fault: case, what must appear in the verdict, what was wrong
define gating_fault
$(MAKE) --no-print-directory check-sram-gating NETLIST=$(GATING_FAULT_DIR)/$(1).v GATING_DIR=$(GATING_FAULT_DIR)/$(1) \
  GATING_PARTS=func > $(GATING_FAULT_DIR)/$(1).out 2>&1; status=$$?; \
cat $(GATING_FAULT_DIR)/$(1).out; \
if [ $$status -eq 0 ] || ! grep -q '^SRAM_GATING FAIL' $(GATING_FAULT_DIR)/$(1).out \
  || ! grep -q '$(2)' $(GATING_FAULT_DIR)/$(1).out; then \
  echo "GATING_FAULTS FAIL: the check did not fail on $(3)"; exit 1; fi
endef

check-sram-gating-faults: $(GATING_BENCH_SRC)/design.json
	@mkdir -p $(GATING_FAULT_DIR)
	@test -f $(GATING_FAULT_BASE) || { echo "GATING_FAULTS FAIL: no base netlist $(GATING_FAULT_BASE)"; exit 1; }
	@python3 tests/sram_gating/tie_gate.py --netlist $(GATING_FAULT_BASE) \
	  --gate 'u_metric_buffer.g_sram[0].u_sram.u_p1_gate.u_cell' --out $(GATING_FAULT_DIR)/gate_high.v
	@$(call gating_fault,gate_high,edges with the port unselected,a read port gate enabled for good)
	@python3 tests/sram_gating/tie_gate.py --netlist $(GATING_FAULT_BASE) \
	  --gate 'u_slot_buffer.u_sram_0.u_p1_gate.u_cell' --from-gate 'u_slot_buffer.u_sram_0.u_p0_gate.u_cell' \
	  --out $(GATING_FAULT_DIR)/gate_swap.v
	@$(call gating_fault,gate_swap,missing edges,a read port gate on the write enable)
	@echo "GATING_FAULTS PASS: the gating check failed on each bad netlist"
