# Hand-off views of sbr for chip integration, one folder a revision; included by the Makefile after the layout and ECO
#
# The views are taken from a revision's finished layout and never rebuild it, so run the layout (or the ECO) first.
# Like the layout stages, a revision's views are made again only when the content of one of their inputs changes.
# In the rules below, % is the revision's folder name (reva, revb, reva1, or g125 for the 125 MHz grade).

HANDOFF_DIR ?= $(SBR_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_REVB_BUILD ?= $(SBR_ROOT)/build/sbr_revb
HANDOFF_REVA1_BUILD ?= $(SBR_ROOT)/build/sbr_reva1
HANDOFF_G125_BUILD ?= $(SBR_ROOT)/build/sbr_125
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
STA ?= sta

# Revisions: layout folder, letter and the SDC of each mode
# Revision B has no shift-mode SDC of its own and keeps revision A's, as its own timing does.
reva_layout := $(SBR_BUILD)
reva_letter := A
reva_func_sdc := $(SBR_ROOT)/constraints/sbr_func.sdc
reva_shift_sdc := $(SBR_ROOT)/constraints/sbr_shift.sdc

revb_layout := $(HANDOFF_REVB_BUILD)
revb_letter := B
revb_func_sdc := $(SBR_ROOT)/eco/constraints/sbr_func.sdc
revb_shift_sdc := $(firstword $(wildcard $(SBR_ROOT)/eco/constraints/sbr_shift.sdc) $(SBR_ROOT)/constraints/sbr_shift.sdc)

# Revision A1 is a metal fix of revision A and keeps its constraints.
reva1_layout := $(HANDOFF_REVA1_BUILD)
reva1_letter := A1
reva1_func_sdc := $(SBR_ROOT)/constraints/sbr_func.sdc
reva1_shift_sdc := $(SBR_ROOT)/constraints/sbr_shift.sdc

# The 125 MHz grade is revision A's design on a layout of its own. Scan shift runs at the same rate as in revision A.
g125_layout := $(HANDOFF_G125_BUILD)
g125_letter := A-125
g125_func_sdc := $(SBR_ROOT)/constraints/sbr_125_func.sdc
g125_shift_sdc := $(SBR_ROOT)/constraints/sbr_shift.sdc

HANDOFF_VIEWS := sbr.gds sbr.lef sbr.v sbr_max.spef sbr_min.spef pins.csv interface_slack.txt README.txt \
  $(foreach corner,$(HANDOFF_CORNERS),sbr_$(corner).lib sbr_func_$(corner).sdc sbr_shift_$(corner).sdc)

.PHONY: handoff handoff-reva handoff-revb handoff-reva1 handoff-g125 handoff-revb-absent handoff-reva1-absent \
  handoff-g125-absent

# Revisions B and A1 and the grade join once their final folders exist. Asked for by name, each fails without it.
handoff: handoff-reva $(if $(wildcard $(HANDOFF_REVB_BUILD)/final),handoff-revb,handoff-revb-absent) \
  $(if $(wildcard $(HANDOFF_REVA1_BUILD)/final),handoff-reva1,handoff-reva1-absent) \
  $(if $(wildcard $(HANDOFF_G125_BUILD)/final),handoff-g125,handoff-g125-absent)

handoff-revb-absent:
	@echo "handoff: revision B is left out, because $(HANDOFF_REVB_BUILD)/final does not exist"

handoff-reva1-absent:
	@echo "handoff: revision A1 is left out, because $(HANDOFF_REVA1_BUILD)/final does not exist"

handoff-g125-absent:
	@echo "handoff: the 125 MHz grade is left out, because $(HANDOFF_G125_BUILD)/final does not exist"

handoff-reva handoff-revb handoff-reva1 handoff-g125: handoff-%: $(HANDOFF_DIR)/work/%/check.txt $(HANDOFF_DIR)/work/%/resolved_sdc.txt
	@cat $(HANDOFF_DIR)/work/$*/runtime_*.txt | awk '{ total += $$2 } END { print "handoff revision $($*_letter): sessions " total " s" }'

# Sessions of the hand-off keep to their own thread count
$(HANDOFF_DIR)/%: THREADS = $(HANDOFF_THREADS)

# Settings and session runner shared by every rule, for the revision in $*
handoff_layout = $($*_layout)
handoff_inputs = $(addprefix $(handoff_layout)/,final/sbr.odb final/sbr.def final/sbr.gds views/$(SRAM).lib) \
  $($*_func_sdc) $($*_shift_sdc) \
  $(addprefix $(SBR_ROOT)/flow/,handoff.mk handoff.tcl handoff_timing.tcl handoff_plain.tcl handoff_groups.tcl) \
  $(addprefix $(SBR_ROOT)/scripts/,pin_order.py check_handoff.py slack_table.py compare_slack.py)
handoff_env = env HANDOFF_REVISION=$($*_letter) HANDOFF_BUILD=$(handoff_layout) \
  HANDOFF_OUT=$(HANDOFF_DIR)/$* HANDOFF_WORK=$(HANDOFF_DIR)/work/$*
handoff_run = cd $(SBR_ROOT) && scripts/run_session.sh $(1) $(HANDOFF_DIR)/work/$*/$(1).log \
  $(HANDOFF_DIR)/work/$*/runtime_$(1).txt

# Stamp of the inputs
# The GDS is merged from the DEF after the final stage. Its stamp must hold the present content of the DEF, or the GDS
# belongs to an earlier layout.
$(HANDOFF_DIR)/work/%/inputs.sha256: FORCE
	@for file in $(handoff_inputs); do \
	  test -s $$file || { echo "handoff: $$file is missing, so revision $($*_letter) cannot be handed off"; exit 1; }; \
	done
	@$(SBR_ROOT)/scripts/stamp.sh --check $(handoff_layout)/final/gds.sha256 $(SBR_ROOT)/flow/gds.py \
	  $(handoff_layout)/final/sbr.def $(handoff_layout)/views/$(SRAM).lef || \
	  { echo "handoff: $(handoff_layout)/final/sbr.gds was not merged from the present DEF, so make the GDS again first"; \
	  exit 1; }
	@$(SBR_ROOT)/scripts/stamp.sh $@ $(handoff_inputs)

# Once the stamp's recipe has run, make takes it as changed for every rule after the first that reads it, even when its
# date stays, so one rule reads it and the others depend on this copy.
$(HANDOFF_DIR)/work/%/inputs.txt: $(HANDOFF_DIR)/work/%/inputs.sha256
	cp $< $@

# Functional SDC for the timing model, without set_driving_cell
$(HANDOFF_DIR)/work/%/sbr_func_model.sdc: $(HANDOFF_DIR)/work/%/inputs.txt
	@mkdir -p $(HANDOFF_DIR)/$*
	@! grep -q '^[[:space:]]*set_driving_cell.*\\$$' $($*_func_sdc) || \
	  { echo "handoff: a set_driving_cell command in $($*_func_sdc) goes on to the next line"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $($*_func_sdc) > $@

# Parasitics and timing model, one router session a corner
$(HANDOFF_DIR)/%/sbr_ss_100C_1v60.lib: $(HANDOFF_DIR)/work/%/sbr_func_model.sdc
	@echo "handoff revision $($*_letter): timing model at ss_100C_1v60"
	@$(call handoff_run,ss_100C_1v60) $@ $(handoff_env) HANDOFF_STEP=ss_100C_1v60 $(PNR_RUN) flow/handoff.tcl

$(HANDOFF_DIR)/%/sbr_ff_n40C_1v95.lib: $(HANDOFF_DIR)/work/%/sbr_func_model.sdc
	@echo "handoff revision $($*_letter): timing model at ff_n40C_1v95"
	@$(call handoff_run,ff_n40C_1v95) $@ $(handoff_env) HANDOFF_STEP=ff_n40C_1v95 $(PNR_RUN) flow/handoff.tcl

$(HANDOFF_DIR)/%/sbr_max.spef: $(HANDOFF_DIR)/%/sbr_ss_100C_1v60.lib ; @test -s $@
$(HANDOFF_DIR)/%/sbr_min.spef: $(HANDOFF_DIR)/%/sbr_ff_n40C_1v95.lib ; @test -s $@

# Abstract and netlist
$(HANDOFF_DIR)/%/sbr.lef: $(HANDOFF_DIR)/work/%/inputs.txt
	@mkdir -p $(HANDOFF_DIR)/$*
	@echo "handoff revision $($*_letter): abstract and netlist"
	@$(call handoff_run,abstract) $@ $(handoff_env) HANDOFF_STEP=abstract $(PNR_RUN) flow/handoff.tcl

$(HANDOFF_DIR)/%/sbr.v: $(HANDOFF_DIR)/%/sbr.lef ; @test -s $@

# Resolved SDC of each mode and corner, and the interface slack, in the plain timer
handoff_timing = @echo "handoff revision $($*_letter): $(1) constraints at $(2)"; \
  $(call handoff_run,$(1)_$(2)) $@ $(handoff_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$($*_$(1)_sdc) \
  HANDOFF_SDC_NAME=$(patsubst $(SBR_ROOT)/%,%,$($*_$(1)_sdc)) \
  HANDOFF_LAYOUT_NAME=$(patsubst $(SBR_ROOT)/%,%,$(handoff_layout))/final/sbr.odb \
  $(STA) -no_init -exit flow/handoff_timing.tcl

$(HANDOFF_DIR)/%/sbr_func_ss_100C_1v60.sdc: $(HANDOFF_DIR)/%/sbr.v $(HANDOFF_DIR)/%/sbr_max.spef
	$(call handoff_timing,func,ss_100C_1v60)

$(HANDOFF_DIR)/%/sbr_func_ff_n40C_1v95.sdc: $(HANDOFF_DIR)/%/sbr.v $(HANDOFF_DIR)/%/sbr_min.spef
	$(call handoff_timing,func,ff_n40C_1v95)

$(HANDOFF_DIR)/%/sbr_shift_ss_100C_1v60.sdc: $(HANDOFF_DIR)/%/sbr.v $(HANDOFF_DIR)/%/sbr_max.spef
	$(call handoff_timing,shift,ss_100C_1v60)

$(HANDOFF_DIR)/%/sbr_shift_ff_n40C_1v95.sdc: $(HANDOFF_DIR)/%/sbr.v $(HANDOFF_DIR)/%/sbr_min.spef
	$(call handoff_timing,shift,ff_n40C_1v95)

# Slack table and the folder's notes
$(HANDOFF_DIR)/%/interface_slack.txt: $(HANDOFF_DIR)/%/sbr_func_ss_100C_1v60.sdc $(HANDOFF_DIR)/%/sbr_func_ff_n40C_1v95.sdc
	python3 $(SBR_ROOT)/scripts/slack_table.py $(HANDOFF_DIR)/work/$* $(HANDOFF_DIR)/$* --revision $($*_letter) \
	  --layout $(patsubst $(SBR_ROOT)/%,%,$(handoff_layout))/final/sbr.odb --sdc $(patsubst $(SBR_ROOT)/%,%,$($*_func_sdc))

$(HANDOFF_DIR)/%/README.txt: $(HANDOFF_DIR)/%/interface_slack.txt ; @test -s $@

# Layout and pin order
$(HANDOFF_DIR)/%/sbr.gds: $(HANDOFF_DIR)/work/%/inputs.txt
	@mkdir -p $(@D)
	cp $(handoff_layout)/final/sbr.gds $@

$(HANDOFF_DIR)/%/pins.csv: $(HANDOFF_DIR)/work/%/inputs.txt
	@mkdir -p $(@D)
	python3 $(SBR_ROOT)/scripts/pin_order.py $(handoff_layout)/final/sbr.def -o $@

# Resolved SDC in a plain session
# The timer reads the handed-off netlist, parasitics and resolved SDC with /opt/signoff hidden behind an empty mount,
# so the SDC can lean on nothing of the sign-off's. Every port group must then give the table's slack within 1 ps.
handoff_plain = $(call handoff_run,plain_$(1)) $(HANDOFF_DIR)/work/$*/plain_slack_$(1).txt $(handoff_env) \
  HANDOFF_CORNER=$(1) unshare --mount --propagation private sh -c \
  'mount -t tmpfs -o size=1m,mode=000 none /opt/signoff && exec $(STA) -no_init -exit flow/handoff_plain.tcl'

$(HANDOFF_DIR)/work/%/resolved_sdc.txt: $(HANDOFF_DIR)/%/interface_slack.txt
	@echo "handoff revision $($*_letter): resolved SDC in a plain session"
	@$(call handoff_plain,ss_100C_1v60)
	@$(call handoff_plain,ff_n40C_1v95)
	@python3 $(SBR_ROOT)/scripts/compare_slack.py $< $(@D) > $(@D)/resolved_sdc.log; status=$$?; \
	cat $(@D)/resolved_sdc.log; \
	if [ $$status -ne 0 ]; then echo "handoff revision $($*_letter): resolved SDC check failed"; rm -f $@; exit 1; fi; \
	cp $(@D)/resolved_sdc.log $@

# Checks of the folder against the DEF and the integration notes
$(HANDOFF_DIR)/work/%/check.txt: $(addprefix $(HANDOFF_DIR)/%/,$(HANDOFF_VIEWS))
	@$(PYTHON_EXE) $(SBR_ROOT)/scripts/check_handoff.py $(HANDOFF_DIR)/$* --def $(handoff_layout)/final/sbr.def \
	  --sdc $($*_func_sdc) $($*_shift_sdc) > $(@D)/check.log 2>&1; status=$$?; \
	cat $(@D)/check.log; \
	if [ $$status -ne 0 ]; then echo "handoff revision $($*_letter): checks failed"; rm -f $@; exit 1; fi; \
	cp $(@D)/check.log $@

# Every view and stamp stays after the build, though only pattern rules name them
.NOTINTERMEDIATE: $(addprefix $(HANDOFF_DIR)/%/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/work/%/inputs.sha256 \
  $(HANDOFF_DIR)/work/%/inputs.txt $(HANDOFF_DIR)/work/%/sbr_func_model.sdc
