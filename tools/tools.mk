# Tool commands and options

THREADS ?= 8

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR      := laypnr
PNR_RUN   = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# Equivalence
EQUIV     := eqcheck
EQUIV_RUN  = $(EQUIV) --config

# Simulation
SIM       := poppy

# Reference netlist for the equivalence job
REF_RUN    = $(SYNTH) ref
