# Saturation and blooming repair unit: model, testbench, synthesis, layout, sign-off and hand-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build/sbr
SBR_BUILD := $(CURDIR)/$(BUILD)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP := scripts/stamp.sh
comma := ,

.PHONY: all cases model-test bench bench-l2 synth synth-units synth-l2 synth-l2-units signoff ci early check-floorplan check-flow \
  clock-report hold-classes picture congestion-map FORCE

all: layout

# Reference model, test cases and testbench
cases:
	python3 model/make_cases.py tests/cases

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

bench:
	signoff run signoff/sbr.toml --only design,bench --out build/signoff/bench

# Testbench at two lanes, in the simulator
include tools/bench_l2.mk

# Synthesis, redone when the RTL, constraints or script change
# The flat run at four lanes feeds the layout. The others count cells by unit (every module kept) and at two lanes,
# with the settings that they pass to the synthesis script.
L2_BUILD := build/sbr_l2
SYNTH_RUNS := $(BUILD)/synth $(BUILD)/units $(L2_BUILD)/synth $(L2_BUILD)/units

SYNTH_SETTINGS :=
$(CURDIR)/$(BUILD)/units/sbr.v: SYNTH_SETTINGS := SBR_KEEP_MODULES=1
$(CURDIR)/$(L2_BUILD)/synth/sbr.v: SYNTH_SETTINGS := SBR_LANES=2
$(CURDIR)/$(L2_BUILD)/units/sbr.v: SYNTH_SETTINGS := SBR_LANES=2 SBR_KEEP_MODULES=1

$(SYNTH_RUNS:%=$(CURDIR)/%/inputs.sha): FORCE
	@$(STAMP) $@ $(RTL) constraints/sbr_func.sdc $(SYNTH_SCRIPT) design.json

$(SYNTH_RUNS:%=$(CURDIR)/%/sbr.v): $(CURDIR)/%/sbr.v: $(CURDIR)/%/inputs.sha
	$(SYNTH_SETTINGS) $(SYNTH) $(SYNTH_SCRIPT) $* $(THREADS) $(RTL) > $*/synth.log 2>&1 || (tail -30 $*/synth.log; exit 1)

synth: $(SBR_BUILD)/synth/sbr.v

synth-units: $(SBR_BUILD)/units/sbr.v

synth-l2: $(CURDIR)/$(L2_BUILD)/synth/sbr.v

synth-l2-units: $(CURDIR)/$(L2_BUILD)/units/sbr.v

# Layout stages
include flow/flow.mk

# Scan shift simulation of the final netlist
include tools/scan_sim.mk

FORCE:

# Equivalence with the RTL
include tools/equiv.mk

# Four-state check after reset
include tools/xprop.mk

# Revision B, by ECO on revision A's routed database
-include eco/eco.mk

# Revision A1, a metal-only fix on revision A's routed database: its patched sources, then its layout stages
include eco/reva1_sources.mk
-include eco/reva1.mk

# Hand-off views of both revisions for chip integration
-include flow/handoff.mk

# Small picture of revision A's routed layout for the README
picture: $(SBR_BUILD)/final/sbr.odb
	cd $(CURDIR) && SBR_BUILD=$(CURDIR)/$(BUILD) IMAGE_RESOLUTION=6.0 IMAGE_FILE=$(CURDIR)/runs/sbr_reva.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(BUILD)/final/picture.log 2>&1

# Congestion map of revision A's global route for runs/: cell density, macros and the gcell edges over capacity
congestion-map: $(SBR_BUILD)/global_route/sbr.odb
	$(PYTHON_EXE) scripts/congestion_map.py $(BUILD)/global_route runs/sbr_reva_congestion.png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD)/views/$(SRAM).lef

# Checks of the placed and routed design against the floorplan and flow targets
check-floorplan: $(SBR_BUILD)/place/sbr.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/sbr.def $(BUILD)/place/scan_chains.txt --revision a

check-flow: $(SBR_BUILD)/final/sbr.odb
	python3 scripts/check_flow.py $(BUILD)

early: $(SBR_BUILD)/place/sbr.odb
	signoff run signoff/sbr.toml --early $(BUILD)/place/sbr.def --out build/signoff/sbr.early

# Continuous integration: model, bench at both lane counts, mutants, the flow at full size, its gates and
# equivalence, revision B's ECO, and revision A1's metal fix with its equivalence and patched bench
ci:
	$(MAKE) model-test
	signoff run signoff/sbr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) bench-l2
	$(MAKE) layout
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-flow
	$(MAKE) clock-report
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final/sbr.v
	$(MAKE) xprop
	$(MAKE) eco
	$(MAKE) reva1 reva1-floorplan
	$(MAKE) reva1-equiv
	$(MAKE) reva1-cases
	signoff run signoff/sbr_reva1.toml --only lock,design,bench --out build/signoff/ci-reva1
	$(MAKE) reva1-bench-l2
	@echo "ci: 17 passed, 0 failed"

# Full sign-off of revisions A, B and A1, with the project's own checks
signoff:
	$(MAKE) layout
	signoff run signoff/sbr.toml --record --out build/signoff/sbr
	$(MAKE) check-floorplan check-flow clock-report scan-sim xprop
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final/sbr.v
	$(MAKE) eco
	signoff run signoff/sbr_revb.toml --record --out build/signoff/sbr-revb
	python3 scripts/check_floorplan.py build/sbr_revb/final/sbr.def $(BUILD)/place/scan_chains.txt --revision b
	$(MAKE) scan-sim SCAN_NETLIST=build/sbr_revb/final/sbr.v SCAN_SIM_DIR=build/sbr_revb/scan_sim
	$(MAKE) equiv EQUIV_NETLIST=build/sbr_revb/final/sbr.v
	$(MAKE) reva1 reva1-synth reva1-cases
	signoff run signoff/sbr_reva1.toml --record --out build/signoff/sbr-reva1
	$(MAKE) reva1-floorplan reva1-scan-sim reva1-xprop reva1-equiv reva1-bench-l2
	$(MAKE) handoff

# Hold cells of the clock tree and global route stages by endpoint class
hold-classes: $(SBR_BUILD)/global_route/sbr.odb
	cd $(CURDIR) && for stage in cts global_route; do \
	  HOLD_STAGE=$$stage $(PNR_RUN) flow/hold_classes.tcl > $(SBR_BUILD)/$$stage/hold_classes.log 2>&1 \
	    || { tail -5 $(SBR_BUILD)/$$stage/hold_classes.log; exit 1; }; \
	  cat $(SBR_BUILD)/$$stage/hold_classes.txt; \
	done

# Skew, insertion delay and mean arrivals of the routed clock trees
clock-report: $(SBR_BUILD)/final/sbr.odb
	cd $(CURDIR) && $(PNR_RUN) flow/clock_report.tcl 2>&1 | grep '^clock report' | tee $(BUILD)/final/clock_report.txt
	@grep -qx 'clock report: 4 passed, 0 failed' $(BUILD)/final/clock_report.txt
