THREADS ?= 8

SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
PNR ?= laypnr
PNR_FLAGS ?= -no_init -no_splash -exit -threads $(THREADS)
SIM ?= poppy
EQUIV ?= eqcheck
