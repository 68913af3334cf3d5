# Layout flow from synthesis to GDS, run from the project root

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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

.PHONY: synth floorplan place cts grt route final gds signoff place-image final-image flow-ci flow-ci-cases

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	$(ORFS) do-yosys do-1_synth

# floorplan, macros, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/keepouts.tcl flow/pdn.tcl \
  flow/pdn_crossing.tcl flow/scan_swap.tcl
	$(ORFS) do-floorplan

# global placement
place: $(FLOW_RESULTS)/3_3_place_gp.odb.def

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement, then the clock trees with repair at both corners
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/rc.tcl flow/cts_ports.tcl flow/cts_repair.tcl flow/clock_report.tcl flow/scan_reorder.tcl flow/repair.tcl \
  flow/reset_outputs.tcl
	$(ORFS) do-cts

# global and detailed routing, filler cells, the late clock-gate branches moved up their trees, then
# hold repair on the extracted wires
route: $(FLOW_RESULTS)/5_route.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_reserve.tcl flow/repair.tcl
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

$(FLOW_RESULTS)/5_4_clock_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/clock_eco.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_eco.tcl) RUN_LOG_NAME_STEM=5_4_clock_eco

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_clock_eco.odb flow/hold_eco.tcl flow/repair.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_5_hold_eco

# final database and its DEF, netlist and report
final: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# Sign-off of the final layout of this build, then every own check of it. Sign-off's [frozen] table
# compares the outline and pins with release 1.3's routed layout, which is rebuilt from its commit.
SIGNOFF_CONFIG ?= signoff/pme_top.toml
SIGNOFF_OUT ?= build/signoff/pme_top

SIGNOFF_ARGS ?=
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) -D build=$(FLOW_BUILD) -D release_1_3=$(RELEASE_1_3_DIR) \
  --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

.PHONY: signoff
signoff: gds release-1.3
	mkdir -p $(OWN_OUT)
	$(SIGNOFF_RUN) | tee $(OWN_OUT)/signoff.log; \
	  bash scripts/own_checks.sh --signoff-log $(OWN_OUT)/signoff.log $(OWN_OUT) $(OWN_CHECKS)

# A release's routed layout from its own commit and flow, with eight threads as it was signed off.
# Its DEF must come out byte for byte as signed off. Release 1.3 is the [frozen] reference, and the
# reset-path cases take release 1.2's.
.PHONY: release-1.2 release-1.3
RELEASE_1_2 = fb53997
RELEASE_1_2_DIR ?= build/release_1_2
RELEASE_1_2_DEF = $(RELEASE_1_2_DIR)/build/pme_top/eco/results/asap7/pme_top/base/6_final.def
RELEASE_1_2_SHA1 = 0eaaf082a487
RELEASE_1_3 = 72509e3
RELEASE_1_3_DIR ?= build/release_1_3
RELEASE_1_3_DEF = $(RELEASE_1_3_DIR)/build/pme_top/results/asap7/pme_top/base/6_final.def
RELEASE_1_3_SHA1 = 22e39bea239b

release-1.2: $(RELEASE_1_2_DEF)
release-1.3: $(RELEASE_1_3_DEF)

$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)
	MAKEFLAGS= MAKEOVERRIDES= $(MAKE) --no-print-directory -C $(RELEASE_1_2_DIR) FLOW_THREADS=8 eco > $(RELEASE_1_2_DIR).log 2>&1 \
	  || { tail -20 $(RELEASE_1_2_DIR).log; exit 1; }
	@sha1sum $@ | cut -c1-12 | grep -qx $(RELEASE_1_2_SHA1) \
	  || { echo "release 1.2: $@ is not the signed-off layout (sha1 $(RELEASE_1_2_SHA1))"; exit 1; }

$(RELEASE_1_3_DEF):
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)
	MAKEFLAGS= MAKEOVERRIDES= $(MAKE) --no-print-directory -C $(RELEASE_1_3_DIR) FLOW_THREADS=8 gds > $(RELEASE_1_3_DIR).log 2>&1 \
	  || { tail -20 $(RELEASE_1_3_DIR).log; exit 1; }
	@sha1sum $@ | cut -c1-12 | grep -qx $(RELEASE_1_3_SHA1) \
	  || { echo "release 1.3: $@ is not the signed-off layout (sha1 $(RELEASE_1_3_SHA1))"; exit 1; }

# The logs go beside the sign-off folder, which sign-off empties on each run. Each check runs as
# its own target does, with scan shift and four-state simulation writing into the log folder.
# The commands say make, not $(MAKE), so that make -n signoff prints the sign-off line and does
# not run it.
.PHONY: own-checks
OWN_OUT ?= $(SIGNOFF_OUT)-own
OWN_MAKE = make --no-print-directory FLOW_BUILD=$(FLOW_BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT)
OWN_CHECKS = \
  scan-shift '$(SCAN_SHIFT) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv $(OWN_OUT)/scan_shift' \
  xprop 'bash tools/xprop.sh rtl $(OWN_OUT)/xprop' \
  cell-shares '$(OWN_MAKE) cell-shares' \
  clock-tree '$(OWN_MAKE) clock-tree' \
  reset-path '$(OWN_MAKE) reset-path' \
  reset-crossings '$(OWN_MAKE) reset-crossings' \
  route-overflow '$(OWN_MAKE) route-overflow' \
  floorplan-targets '$(OWN_MAKE) floorplan-targets'

own-checks:
	bash scripts/own_checks.sh $(OWN_OUT) $(OWN_CHECKS)

# Each stage's database is also written as DEF, which OpenROAD and sign-off read.
$(FLOW_RESULTS)/%.odb.def: $(FLOW_RESULTS)/%.odb
	$(ORFS) $*.odb.def

# picture of the placed layout
place-image: $(FLOW_BUILD)/pme_top_placed.png

$(FLOW_BUILD)/pme_top_placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -exit flow/image.tcl

# picture of the routed layout, at 0.3 um a pixel to stay small
final-image: $(FLOW_BUILD)/pme_top_routed.png

$(FLOW_BUILD)/pme_top_routed.png: $(FLOW_RESULTS)/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 openroad -no_init -exit flow/image.tcl

# Picture of the routed layout for the README: cells by clock domain, macros by name, pins by group.
# The DEF is read, not made, because a build folder without its synthesis netlist (a copied run)
# would otherwise send make through the whole flow again. So the picture is redrawn on each call.
.PHONY: layout-picture
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_TITLE ?= pme_top, routed layout in $(FLOW_BUILD)
LAYOUT_FONT ?= /usr/share/fonts/truetype/dejavu/DejaVuSansCondensed.ttf
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

layout-picture:
	@test -f $(LAYOUT_DEF) || { echo "layout picture: no $(LAYOUT_DEF), make final first"; exit 1; }
	mkdir -p $(FLOW_BUILD)
	DEF_FILE=$(LAYOUT_DEF) TABLE_FILE=$(FLOW_BUILD)/pme_top_layout.tsv openroad -no_init -threads 1 -exit scripts/layout_picture.tcl
	$(LAYOUT_PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/pme_top_layout.tsv $(FLOW_BUILD)/pme_top_layout.png \
	  --font $(LAYOUT_FONT) --title '$(LAYOUT_TITLE)'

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
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_not_endpoint SDC_FILE=$(abspath tests/cases/flow_ci_not_endpoint.sdc)
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_macro_overlap PLACED_DB=$(abspath $(FLOW_RESULTS))/case_macro_overlap.odb
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=case_supply_open PLACED_DB=$(abspath $(FLOW_RESULTS))/case_supply_open.odb
	grep -q '^flow-ci: FAIL constraints: .*no_such_register' $(FLOW_LOGS)/case_unmatched.log
	grep -q '^flow-ci: FAIL unconstrained endpoints' $(FLOW_LOGS)/case_unconstrained.log
	grep -q '^flow-ci: FAIL constraints: .*STA-1551' $(FLOW_LOGS)/case_not_endpoint.log
	grep -q '^flow-ci: FAIL macros .* overlap' $(FLOW_LOGS)/case_macro_overlap.log
	grep -q '^flow-ci: FAIL supply pin .*/VDD is not connected' $(FLOW_LOGS)/case_supply_open.log
	! grep -q '^flow-ci: all placement checks passed' $(FLOW_LOGS)/case_*.log
	@echo "flow-ci cases: 5 passed, 0 failed"

# Equivalence of the netlist of global placement, scan chains included, with the RTL
.PHONY: equiv equiv-cases check-floorplan check-floorplan-cases

equiv: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(EQUIV_CHECK) $(FLOW_BUILD)/equiv $< $(FLOW_BUILD)/synth/stages $(RTL_FILES)

# The check must find one changed gate, as a difference rather than as no answer.
equiv-cases: $(FLOW_RESULTS)/3_3_place_gp.odb
	@if EQUIV_EDIT=tests/cases/equiv_one_gate.tcl $(EQUIV_CHECK) $(FLOW_BUILD)/equiv_one_gate $< \
	    $(FLOW_BUILD)/synth/stages $(RTL_FILES) > $(FLOW_BUILD)/equiv_one_gate.log 2>&1; then \
	  echo "equiv cases: 0 passed, 1 failed (a changed gate passed)"; exit 1; \
	fi
	@grep -v 'at work' $(FLOW_BUILD)/equiv_one_gate.log | tail -6
	@grep -q 'equivalence: FAIL (.* exit 1;' $(FLOW_BUILD)/equiv_one_gate.log \
	  || { echo "equiv cases: 0 passed, 1 failed (no difference reported)"; exit 1; }
	@echo "equiv cases: 1 passed, 0 failed"

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN = openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb.def
	DEF_FILE=$< SCAN_MAP=$(FLOW_RESULTS)/scan_chains_place.tsv $(CHECK_FLOORPLAN)

# The same check, passing where each failing target is a listed miss in signoff/pending at the figure
# that the check gives (scripts/listed_misses.py). make signoff and CI run this one.
.PHONY: floorplan-targets floorplan-targets-cases
FLOORPLAN_LOG = $(FLOW_BUILD)/check_floorplan.log

floorplan-targets: $(FLOW_RESULTS)/3_3_place_gp.odb.def
	@DEF_FILE=$< SCAN_MAP=$(FLOW_RESULTS)/scan_chains_place.tsv $(CHECK_FLOORPLAN) > $(FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(FLOORPLAN_LOG); python3 scripts/listed_misses.py check-floorplan $(FLOORPLAN_LOG) $$status

floorplan-targets-cases: floorplan-targets
	bash tests/cases/listed_misses_bad.sh $(FLOORPLAN_LOG) signoff/pending $(FLOW_BUILD)/listed_misses_cases

# Each case damages one target of the placed design (tests/cases/floorplan_bad_inputs.tcl) and must
# make the check print FAIL for that target.
FLOORPLAN_CASES ?= utilization aspect_ratio halo_rows halo_cells channels_open pins_fast_tier staging_macros \
  queue_macros scan_lockups scan_heads scan_chain_length scan_stage1 scan_enable_tree scan_map spare_names \
  spare_domains spare_ties spare_outputs spare_scan spare_area supply_layers signal_layers
CASES_DIR = $(FLOW_BUILD)/floorplan_cases

check-floorplan-cases: $(FLOW_RESULTS)/3_3_place_gp.odb.def
	@mkdir -p $(CASES_DIR)
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  rm -f $(CASES_DIR)/$$case.*; \
	  if ! DEF_FILE=$< SCAN_MAP=$(FLOW_RESULTS)/scan_chains_place.tsv CASE=$$case CASE_DEF=$(CASES_DIR)/$$case.def \
	      CASE_SETTINGS=$(CASES_DIR)/$$case.mk CASE_MAP=$(CASES_DIR)/$$case.tsv \
	      openroad -no_init -exit tests/cases/floorplan_bad_inputs.tcl > $(CASES_DIR)/$$case.make.log 2>&1; then \
	    echo "case $$case: FAIL, the generator stopped"; failed=$$((failed + 1)); continue; \
	  fi; \
	  map=$(FLOW_RESULTS)/scan_chains_place.tsv; [ -f $(CASES_DIR)/$$case.tsv ] && map=$(CASES_DIR)/$$case.tsv; \
	  settings=flow/config.mk; [ -f $(CASES_DIR)/$$case.mk ] && settings=$(CASES_DIR)/$$case.mk; \
	  if DEF_FILE=$(CASES_DIR)/$$case.def SCAN_MAP=$$map FLOW_SETTINGS=$$settings $(CHECK_FLOORPLAN) \
	      > $(CASES_DIR)/$$case.log 2>&1; then \
	    echo "case $$case: FAIL, the check passed a bad input"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL $$case:" $(CASES_DIR)/$$case.log; then \
	    echo "case $$case: caught: $$(grep "^FAIL $$case:" $(CASES_DIR)/$$case.log | cut -c1-150)"; \
	  else \
	    echo "case $$case: FAIL, the check failed without FAIL $$case"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-floorplan cases: $$(( $(words $(FLOORPLAN_CASES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Global-routing overflow at the end of the congestion passes, no worse than release 1.3's 124 tracks
# at the same reserve, with no gcell edge short of tracks, and its bad inputs. A failing target passes
# only as a listed miss in signoff/pending, at the figure that the check gives.
.PHONY: route-overflow route-overflow-case
ROUTE_OVERFLOW_MAX = 124
ROUTE_OVERFLOW_LOG = $(FLOW_BUILD)/route_overflow.log

route-overflow:
	@mkdir -p $(FLOW_BUILD)
	@$(ROUTE_OVERFLOW) $(FLOW_LOGS)/5_1_grt.log $(ROUTE_OVERFLOW_MAX) > $(ROUTE_OVERFLOW_LOG) 2>&1; \
	  status=$$?; cat $(ROUTE_OVERFLOW_LOG); python3 scripts/listed_misses.py route-overflow $(ROUTE_OVERFLOW_LOG) $$status

route-overflow-case:
	$(ROUTE_OVERFLOW_CASE) $(FLOW_LOGS)/5_1_grt.log

# Hold buffers by class and standard-cell area by function on the routed layout, for the run records;
# the classes take the sign-off run's FF and SS parasitics
.PHONY: hold-classes area-by-function
hold-classes:
	DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics OUT_DIR=$(FLOW_BUILD)/hold_classes \
	  bash scripts/hold_classes.sh

area-by-function:
	DEF_FILE=$(FLOW_RESULTS)/6_final.def SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -no_init -exit scripts/area_by_function.tcl

# Reset assertion paths from the three reset pins to the six gated outputs of the routed layout, clear
# arcs traced, with sign-off's parasitics, and the tier ports' counting registers against their pins
# at SS and FF. Its bad inputs: release 1.2's layout, whose four tier outputs miss the bound,
# extracted here; bounds tighter than every path on this layout; and tier clocks that reach the
# counting registers 250 ps early, or 150 ps late.
.PHONY: reset-path reset-path-case
RESET_PATH = openroad -no_init -threads 1 -exit scripts/reset_path.tcl
RESET_PATH_CASES ?= $(FLOW_BUILD)/reset_path_cases

reset-path:
	CORNER=SS DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef $(RESET_PATH); ss=$$?; \
	CORNER=FF DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/FF.spef $(RESET_PATH); ff=$$?; \
	[ $$ss -eq 0 ] && [ $$ff -eq 0 ]

reset-path-case: $(RELEASE_1_2_DEF)
	@mkdir -p $(RESET_PATH_CASES)
	@if DEF_FILE=$(RELEASE_1_2_DEF) EXTRACT_SPEF=$(RESET_PATH_CASES)/release_1_2.spef $(RESET_PATH) \
	    > $(RESET_PATH_CASES)/release_1_2.log 2>&1; then \
	  echo "reset path case release_1_2: FAIL, the check passed"; exit 1; fi
	@grep '^FAIL' $(RESET_PATH_CASES)/release_1_2.log
	@test $$(grep -c '^FAIL [fs]t_\(cmd\|wr\)_valid: from [fs]t_rst_n, .*slack -' $(RESET_PATH_CASES)/release_1_2.log) -eq 4 \
	  && test $$(grep -c '^FAIL [a-z_]*: from' $(RESET_PATH_CASES)/release_1_2.log) -eq 4
	@if DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    EXTRA_SDC=tests/cases/reset_path_tight_all.sdc $(RESET_PATH) > $(RESET_PATH_CASES)/tight.log 2>&1; then \
	  echo "reset path case tight: FAIL, the check passed"; exit 1; fi
	@grep '^FAIL .*slack -' $(RESET_PATH_CASES)/tight.log
	@test $$(grep -c '^FAIL [a-z_]*: from .*slack -' $(RESET_PATH_CASES)/tight.log) -eq 6
	@if DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    EXTRA_SDC=tests/cases/reset_path_early_clock.sdc $(RESET_PATH) > $(RESET_PATH_CASES)/early_clock.log 2>&1; then \
	  echo "reset path case early_clock: FAIL, the check passed"; exit 1; fi
	@grep '^FAIL .*counted by' $(RESET_PATH_CASES)/early_clock.log
	@test $$(grep -c '^FAIL [fs]t_\(cmd\|wr\)_valid counted by .*margin -' $(RESET_PATH_CASES)/early_clock.log) -eq 4
	@if DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    EXTRA_SDC=tests/cases/reset_path_late_clock.sdc $(RESET_PATH) > $(RESET_PATH_CASES)/late_clock.log 2>&1; then \
	  echo "reset path case late_clock: FAIL, the check passed"; exit 1; fi
	@grep '^FAIL .*after the edge' $(RESET_PATH_CASES)/late_clock.log
	@test $$(grep -c '^FAIL [fs]t_\(cmd\|wr\)_valid counted by .*after the edge' $(RESET_PATH_CASES)/late_clock.log) -eq 4
	@echo "reset path cases: 4 passed, 0 failed"
