# ----------------------------------------------------------------------
# tools.mk   Tool commands and their fixed options
# ----------------------------------------------------------------------

# Thread budget
FLOW_THREADS    ?= 6

# Synthesis
SYNTHESIS       := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN       := $(SYNTHESIS) $(SYNTH_SCRIPT)

# Place and route, OpenROAD Tcl
LAYOUT          := laypnr
LAYOUT_RUN      := $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -no_init -exit

# Simulation
SIMULATOR       := poppy
SIMULATE        := $(SIMULATOR) sim
SIM_RUN         ?= $(SIMULATE) --seed 1 --top
SIM_NETLIST_RUN ?= $(SIMULATE) -nospecify --seed 1 --top

# Equivalence
EQUIVALENCE     := eqcheck
EQUIVALENCE_RUN := $(EQUIVALENCE) --config

export FLOW_THREADS
