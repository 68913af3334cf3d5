# Layout flow from synthesis through global placement, run from the project root

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/pme_top
FLOW_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST = $(FLOW_BUILD)/synth/pme_top.v
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/pme_top/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/pme_top/base

include tools/tools.mk

# The platform's own list replaces any set in the design's settings, so it goes on the command line.
# Cells without a scan twin stay out, as in synthesis.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ORFS_TOOL_ARGS)

.PHONY: synth floorplan place place-image flow-ci flow-ci-cases

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	$(ORFS) do-yosys do-1_synth

# floorplan, macros, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/keepouts.tcl flow/pdn.tcl
	$(ORFS) do-floorplan

# global placement
place: $(FLOW_RESULTS)/3_3_place_gp.odb.def

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Each stage's database is also written as DEF, which OpenROAD and sign-off read.
$(FLOW_RESULTS)/%.odb.def: $(FLOW_RESULTS)/%.odb
	$(ORFS) $*.odb.def

# picture of the placed layout
place-image: $(FLOW_BUILD)/pme_top_placed.png

$(FLOW_BUILD)/pme_top_placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/image.tcl

# CI: constraints, macros and supplies of the placed design
flow-ci: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_place
	grep -q '^flow-ci: all placement checks passed' $(FLOW_LOGS)/3_check_place.log

# Each check of flow-ci must fail on its bad input from tests/cases; the runs are expected to fail,
# and the lines they print decide.
flow-ci-cases: place
	$(ORFS) run RUN_SCRIPT=$(abspath tests/cases/flow_ci_macro_overlap.tcl) RUN_LOG_NAME_STEM=case_macro_damage
	$(ORFS) run RUN_SCRIPT=$(abspath tests/cases/flow_ci_supply_open.tcl) RUN_LOG_NAME_STEM=case_supply_damage
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_unmatched SDC_FILE=$(abspath tests/cases/flow_ci_unmatched.sdc)
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_unconstrained SDC_FILE=$(abspath tests/cases/flow_ci_unconstrained.sdc)
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_macro_overlap PLACED_DB=$(abspath $(FLOW_RESULTS))/case_macro_overlap.odb
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_supply_open PLACED_DB=$(abspath $(FLOW_RESULTS))/case_supply_open.odb
	grep -q '^flow-ci: FAIL constraints: .*no_such_register' $(FLOW_LOGS)/case_unmatched.log
	grep -q '^flow-ci: FAIL unconstrained endpoints' $(FLOW_LOGS)/case_unconstrained.log
	grep -q '^flow-ci: FAIL macros .* overlap' $(FLOW_LOGS)/case_macro_overlap.log
	grep -q '^flow-ci: FAIL supply pin .*/VDD is not connected' $(FLOW_LOGS)/case_supply_open.log
	! grep -q '^flow-ci: all placement checks passed' $(FLOW_LOGS)/case_*.log
	@echo "flow-ci cases: 4 passed, 0 failed"
