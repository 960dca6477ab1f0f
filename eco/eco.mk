# Revision B of sbr, made as an ECO on revision A's routed database; included by the Makefile after flow/flow.mk
#
# Like the layout stages, each ECO stage runs again only when the content of one of its inputs changes.

ECO_BUILD ?= $(SBR_ROOT)/build/sbr_revb
ECO_COMMON := $(SBR_ROOT)/eco/setup.tcl $(SBR_ROOT)/flow/setup.tcl $(SBR_ROOT)/eco/constraints/sbr_func.sdc \
  $(wildcard $(PNR_HOOKS))

.PHONY: eco eco-check

eco: $(ECO_BUILD)/final/sbr.gds $(ECO_BUILD)/final/timing_func.rpt $(ECO_BUILD)/final/timing_shift.rpt eco-check

# Start: a copy of revision A's final database, its synthesized netlist and its SRAM views
# The copy keeps the ECO and its sign-off on one revision A while revision A's own build goes on.
$(ECO_BUILD)/start/inputs.sha256: $(SBR_BUILD)/final/sbr.odb $(SBR_NETLIST) $(LAYOUT_VIEWS) FORCE
	@$(SBR_ROOT)/scripts/stamp.sh $@ $(SBR_BUILD)/final/sbr.odb $(SBR_BUILD)/final/sbr.def $(SBR_NETLIST) $(LAYOUT_VIEWS)
$(ECO_BUILD)/start/sbr.odb: $(ECO_BUILD)/start/inputs.sha256
	@mkdir -p $(ECO_BUILD)/views
	cp $(SBR_BUILD)/final/sbr.def $(ECO_BUILD)/start/
	cp $(SBR_NETLIST) $(ECO_BUILD)/start/synth.v
	cp $(LAYOUT_VIEWS) $(ECO_BUILD)/views/
	cp $(SBR_BUILD)/final/sbr.odb $@

# ECO stages
# Each stage runs eco/<stage>.tcl on the revision B build and keeps its database, log and run time in a folder of the
# same name.
ECO_STAGES := pins repair route final

$(ECO_STAGES:%=$(ECO_BUILD)/%/sbr.odb): $(ECO_BUILD)/%/sbr.odb: $(ECO_BUILD)/%/inputs.sha256
	@rm -f $@
	@echo "revision B stage $*"
	@cd $(SBR_ROOT) && scripts/run_session.sh $* $(ECO_BUILD)/$*/log.txt $(ECO_BUILD)/$*/runtime.txt $@ \
	  env SBR_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/$*.tcl

# Inputs of each stage
$(ECO_BUILD)/pins/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/pins.tcl $(ECO_BUILD)/start/sbr.odb FORCE
	$(stamp_inputs)

$(ECO_BUILD)/repair/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/repair.tcl $(ECO_BUILD)/pins/sbr.odb FORCE
	$(stamp_inputs)

$(ECO_BUILD)/route/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/route.tcl $(ECO_BUILD)/repair/sbr.odb FORCE
	$(stamp_inputs)

$(ECO_BUILD)/final/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/final.tcl $(ECO_BUILD)/route/sbr.odb FORCE
	$(stamp_inputs)

# Timing of each mode at the slow and fast corners, on the final parasitics
$(ECO_BUILD)/final/timing_%.rpt: $(ECO_COMMON) $(SBR_ROOT)/eco/timing.tcl $(SBR_ROOT)/constraints/sbr_shift.sdc \
    $(ECO_BUILD)/final/sbr.odb
	cd $(SBR_ROOT) && ECO_MODE=$* SBR_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/timing.tcl > $(ECO_BUILD)/final/timing_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/final/timing_$*.log; rm -f $@; exit 1; }
	@grep '^timing:' $@

# GDS, merged the same way as revision A's
$(ECO_BUILD)/final/sbr.def: $(ECO_BUILD)/final/sbr.odb ;
$(ECO_BUILD)/final/gds.sha256: $(SBR_ROOT)/flow/gds.py $(ECO_BUILD)/final/sbr.def $(ECO_BUILD)/views/$(SRAM).lef FORCE
	$(stamp_inputs)
$(ECO_BUILD)/final/sbr.gds: $(ECO_BUILD)/final/gds.sha256
	$(PYTHON_EXE) $(SBR_ROOT)/flow/gds.py $(ECO_BUILD)/final/sbr.def $@ $(ECO_BUILD)/views/$(SRAM).lef

# Clock tree, registers and macros against the start, and the cell change counts
eco-check: $(ECO_BUILD)/final/sbr.odb
	python3 $(SBR_ROOT)/scripts/check_eco.py $(ECO_BUILD)/start/sbr.def $(ECO_BUILD)/final/sbr.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_BUILD)/views/$(SRAM).lef
