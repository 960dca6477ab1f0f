# Tool commands, included by the Makefile; the rest of the project names none of them
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 8

SYNTH_SCRIPT := tools/synth.tcl
PNR_RUN = $(PNR) -exit -threads $(THREADS)
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
