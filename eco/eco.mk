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

# One ECO stage: script, log and run time
define eco_stage
	@rm -f $(ECO_BUILD)/$(1)/sbr.odb
	@echo "revision B stage $(1)"
	@cd $(SBR_ROOT) && scripts/run_session.sh $(1) $(ECO_BUILD)/$(1)/log.txt $(ECO_BUILD)/$(1)/runtime.txt \
	  $(ECO_BUILD)/$(1)/sbr.odb env SBR_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/$(1).tcl
endef

$(ECO_BUILD)/pins/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/pins.tcl $(ECO_BUILD)/start/sbr.odb FORCE
	$(stamp_inputs)
$(ECO_BUILD)/pins/sbr.odb: $(ECO_BUILD)/pins/inputs.sha256
	$(call eco_stage,pins)

$(ECO_BUILD)/repair/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/repair.tcl $(ECO_BUILD)/pins/sbr.odb FORCE
	$(stamp_inputs)
$(ECO_BUILD)/repair/sbr.odb: $(ECO_BUILD)/repair/inputs.sha256
	$(call eco_stage,repair)

$(ECO_BUILD)/route/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/route.tcl $(ECO_BUILD)/repair/sbr.odb FORCE
	$(stamp_inputs)
$(ECO_BUILD)/route/sbr.odb: $(ECO_BUILD)/route/inputs.sha256
	$(call eco_stage,route)

$(ECO_BUILD)/final/inputs.sha256: $(ECO_COMMON) $(SBR_ROOT)/eco/final.tcl $(ECO_BUILD)/route/sbr.odb FORCE
	$(stamp_inputs)
$(ECO_BUILD)/final/sbr.odb: $(ECO_BUILD)/final/inputs.sha256
	$(call eco_stage,final)

# Timing of each mode at the slow and fast corners, on the final parasitics
$(ECO_BUILD)/final/timing_%.rpt: $(ECO_COMMON) $(SBR_ROOT)/eco/timing.tcl $(SBR_ROOT)/constraints/sbr_shift.sdc \
    $(ECO_BUILD)/final/sbr.odb
	cd $(SBR_ROOT) && ECO_MODE=$* SBR_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/timing.tcl > $(ECO_BUILD)/final/timing_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/final/timing_$*.log; rm -f $@; exit 1; }
	@grep '^timing:' $@

# GDS, merged the same way as revision A's
$(ECO_BUILD)/final/gds.sha256: $(SBR_ROOT)/flow/gds.py $(ECO_BUILD)/final/sbr.odb FORCE
	$(stamp_inputs)
$(ECO_BUILD)/final/sbr.gds: $(ECO_BUILD)/final/gds.sha256
	$(PYTHON_EXE) $(SBR_ROOT)/flow/gds.py $(ECO_BUILD)/final/sbr.def $@ $(ECO_BUILD)/views/$(SRAM).lef

# Clock tree, registers and macros against the start, and the cell change counts
eco-check: $(ECO_BUILD)/final/sbr.odb
	python3 $(SBR_ROOT)/scripts/check_eco.py $(ECO_BUILD)/start/sbr.def $(ECO_BUILD)/final/sbr.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_BUILD)/views/$(SRAM).lef
