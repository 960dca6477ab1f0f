# Hand-off views of sbr for chip integration, one folder a revision; included by the Makefile after the layout and ECO
#
# The views are taken from a revision's finished layout and never rebuild it, so run the layout (or the ECO) first.
# Like the layout stages, a revision's views are made again only when the content of one of their inputs changes.

HANDOFF_DIR ?= $(SBR_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_REVB_BUILD ?= $(SBR_ROOT)/build/sbr_revb
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: handoff handoff-reva handoff-revb handoff-revb-absent

# Revision B joins once its final folder exists. Asked for by name, it fails without it.
handoff: handoff-reva $(if $(wildcard $(HANDOFF_REVB_BUILD)/final),handoff-revb,handoff-revb-absent)

handoff-revb-absent:
	@echo "handoff: revision B is left out, because $(HANDOFF_REVB_BUILD)/final does not exist"

# Sessions of the hand-off keep to their own thread count
$(HANDOFF_DIR)/%: THREADS = $(HANDOFF_THREADS)

# One session of flow/handoff.tcl: revision folder, step, revision letter, layout folder and functional SDC
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	@echo "handoff revision $(3): $(2)"
	@start=$$(date +%s); \
	cd $(SBR_ROOT) && HANDOFF_STEP=$(2) HANDOFF_REVISION=$(3) HANDOFF_BUILD=$(4) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1) \
	  HANDOFF_LAYOUT_NAME=$(patsubst $(SBR_ROOT)/%,%,$(4)/final/sbr.odb) HANDOFF_SDC_NAME=$(patsubst $(SBR_ROOT)/%,%,$(5)) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(HANDOFF_DIR)/work/$(1)/runtime_$(2).txt; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then \
	  tail -n 30 $(HANDOFF_DIR)/work/$(1)/$(2).log; echo "handoff revision $(3): $(2) failed"; rm -f $@; exit 1; \
	fi; \
	cat $(HANDOFF_DIR)/work/$(1)/runtime_$(2).txt
endef

# Rules of one revision: folder name, letter, layout folder and SDC folder
# Revision B has no shift-mode SDC of its own and keeps revision A's, as its own timing does.
define handoff_revision
handoff-$(1): $(HANDOFF_DIR)/work/$(1)/check.txt
	@cat $(HANDOFF_DIR)/work/$(1)/runtime_*.txt | awk '{ total += $$$$2 } END { print "handoff revision $(2): sessions " total " s" }'

$(1)_sdc := $(4)/sbr_func.sdc $(firstword $(wildcard $(4)/sbr_shift.sdc) $(SBR_ROOT)/constraints/sbr_shift.sdc)
$(1)_inputs := $(3)/final/sbr.odb $(3)/final/sbr.def $(3)/final/sbr.gds $(3)/views/$(SRAM).lib $$($(1)_sdc) \
  $(SBR_ROOT)/flow/handoff.tcl $(SBR_ROOT)/flow/handoff.mk $(SBR_ROOT)/scripts/pin_order.py \
  $(SBR_ROOT)/scripts/check_handoff.py

# Stamp of the inputs
# The GDS is merged from the DEF after the final stage, so one older than its DEF belongs to an earlier layout.
$(HANDOFF_DIR)/work/$(1)/inputs.sha256: FORCE
	@for file in $$($(1)_inputs); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing, so revision $(2) cannot be handed off"; exit 1; }; \
	done
	@test $(3)/final/sbr.gds -nt $(3)/final/sbr.def || \
	  { echo "handoff: $(3)/final/sbr.gds is older than its DEF, so make the GDS again first"; exit 1; }
	@$(SBR_ROOT)/scripts/stamp.sh $$@ $$($(1)_inputs)

# Functional SDC for the timing model, without set_driving_cell, and those lines alone for the slack report
$(HANDOFF_DIR)/work/$(1)/sbr_func_model.sdc: $(HANDOFF_DIR)/work/$(1)/inputs.sha256
	grep -v '^[[:space:]]*set_driving_cell' $(4)/sbr_func.sdc > $$@
	@grep '^[[:space:]]*set_driving_cell' $(4)/sbr_func.sdc > $(HANDOFF_DIR)/work/$(1)/sbr_func_drive.sdc || \
	  { echo "handoff: $(4)/sbr_func.sdc has no set_driving_cell"; rm -f $$@; exit 1; }
	@! grep -q '\\$$$$' $(HANDOFF_DIR)/work/$(1)/sbr_func_drive.sdc || \
	  { echo "handoff: a set_driving_cell command in $(4)/sbr_func.sdc goes on to the next line"; rm -f $$@; exit 1; }

# Parasitics, timing model and interface slack, one session a corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/sbr_$(corner).lib): \
    $(HANDOFF_DIR)/$(1)/sbr_%.lib: $(HANDOFF_DIR)/work/$(1)/sbr_func_model.sdc
	$$(call handoff_session,$(1),$$*,$(2),$(3),$(4)/sbr_func.sdc)
$(HANDOFF_DIR)/$(1)/sbr_max.spef: $(HANDOFF_DIR)/$(1)/sbr_ss_100C_1v60.lib
$(HANDOFF_DIR)/$(1)/sbr_min.spef: $(HANDOFF_DIR)/$(1)/sbr_ff_n40C_1v95.lib

# Abstract, netlist and the slack table
$(HANDOFF_DIR)/$(1)/sbr.lef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/sbr_$(corner).lib)
	$$(call handoff_session,$(1),abstract,$(2),$(3),$(4)/sbr_func.sdc)
$(HANDOFF_DIR)/$(1)/sbr.v $(HANDOFF_DIR)/$(1)/interface_slack.txt: $(HANDOFF_DIR)/$(1)/sbr.lef

# Layout, constraints by mode and pin order
$(HANDOFF_DIR)/$(1)/sbr.gds: $(HANDOFF_DIR)/work/$(1)/inputs.sha256
	@mkdir -p $$(@D)
	cp $(3)/final/sbr.gds $$@

$(HANDOFF_DIR)/$(1)/sbr_func.sdc $(HANDOFF_DIR)/$(1)/sbr_shift.sdc &: $(HANDOFF_DIR)/work/$(1)/inputs.sha256
	@mkdir -p $$(@D)
	cp $(4)/sbr_func.sdc $(HANDOFF_DIR)/$(1)/sbr_func.sdc
	cp $$(word 2,$$($(1)_sdc)) $(HANDOFF_DIR)/$(1)/sbr_shift.sdc

$(HANDOFF_DIR)/$(1)/pins.csv: $(HANDOFF_DIR)/work/$(1)/inputs.sha256
	@mkdir -p $$(@D)
	python3 $(SBR_ROOT)/scripts/pin_order.py $(3)/final/sbr.def -o $$@

# Checks of the folder against the DEF and the integration notes
$(HANDOFF_DIR)/work/$(1)/check.txt: $(HANDOFF_DIR)/$(1)/sbr.lef $(HANDOFF_DIR)/$(1)/sbr.gds $(HANDOFF_DIR)/$(1)/sbr_func.sdc \
    $(HANDOFF_DIR)/$(1)/pins.csv
	@$(PYTHON_EXE) $(SBR_ROOT)/scripts/check_handoff.py $(HANDOFF_DIR)/$(1) --def $(3)/final/sbr.def \
	  --sdc $$($(1)_sdc) > $(HANDOFF_DIR)/work/$(1)/check.log 2>&1; status=$$$$?; \
	cat $(HANDOFF_DIR)/work/$(1)/check.log; \
	if [ $$$$status -ne 0 ]; then echo "handoff revision $(2): checks failed"; rm -f $$@; exit 1; fi; \
	cp $(HANDOFF_DIR)/work/$(1)/check.log $$@
endef

$(eval $(call handoff_revision,reva,A,$(SBR_BUILD),$(SBR_ROOT)/constraints))
$(eval $(call handoff_revision,revb,B,$(HANDOFF_REVB_BUILD),$(SBR_ROOT)/eco/constraints))
