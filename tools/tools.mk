# Tools of each step, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
KLAYOUT ?= klayout

# synthesis: gatesyn script, its words OUT THREADS SEGMENTS SRAM_LIB UNITS FILES..
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: laypnr runs the OpenROAD scripts of flow/, with hooks for its own commands
PNR_RUN = FLOW_HOOKS=tools/hooks $(PNR) -exit

# pictures: OpenROAD's own viewer, which laypnr lacks
OPENROAD ?= openroad
PICTURE_RUN = $(OPENROAD) -no_splash -exit
