# Simulation of netlists and RTL with the kit's cell and SRAM models, included by tests/netlist.mk and others

SIM ?= poppy
SIM_THREADS ?= 4
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Four states, cells without delays or timing checks; the words that follow are
# the include folder, the files, the top and plusargs.
SIM_NETLIST = $(SIM) sim --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS)
SIM_INCLUDE = -I
SIM_TOP = --top

# RTL runs take the same models, for the kit cells that the clock and SRAM
# wrappers instantiate; the words that follow are the files, the tops and
# plusargs.
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(SIM_MODELS)

# Every flop and latch of the cell models starts from a value drawn from this seed.
SIM_RANDOM_START = -initreg random:
