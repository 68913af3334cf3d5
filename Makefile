# Killyleagh-PME: models, bench, layout and sign-off, all from the project root

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/pme_top.toml

.PHONY: all model bench mutants ci signoff clean

all: ci

include flow/flow.mk

# Murphi models of the replay and ordering rules (outside CI)
model:
	$(MAKE) -C murphi

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# bench, mutants, the flow to global placement with its checks, equivalence and the early sign-off
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/pme_top build/signoff

# four-state simulation: no control output unknown after each reset, and its bad input
.PHONY: xprop xprop-case
xprop:
	bash tools/xprop.sh rtl build/xprop

xprop-case:
	bash tests/cases/xprop_no_reset.sh

# hold-buffer and SLVT shares of the routed layout, and their bad input
.PHONY: cell-shares cell-shares-case
cell-shares:
	DEF_FILE=$(FLOW_RESULTS)/6_final.def openroad -no_init -exit scripts/cell_shares.tcl

cell-shares-case:
	bash tests/cases/cell_shares_bad.sh $(FLOW_RESULTS)/6_final.def

# Registers of the synthesized netlist that survive a reset and take it as it falls, against their classes
# in constraints/reset_crossings.tsv, and the bad inputs: release 1.3's netlist, and a class list that has
# lost a line
.PHONY: reset-crossings reset-crossings-case
RESET_CROSSINGS_OUT ?= $(FLOW_BUILD)/reset_crossings
RELEASE_1_3_NETLIST ?= $(RELEASE_1_3_DIR)/build/pme_top/synth/pme_top.v
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_CROSSINGS_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))) \
  $(LIBERTY_DIR)/fakeram7_128x64.lib $(LIBERTY_DIR)/fakeregfile_128x64.lib

reset-crossings:
	python3 scripts/reset_crossings.py $(SYNTH_NETLIST) --classes constraints/reset_crossings.tsv \
	  --out $(RESET_CROSSINGS_OUT) --liberty $(RESET_CROSSINGS_LIBS)

reset-crossings-case:
	bash tests/cases/reset_crossings_bad.sh $(RESET_CROSSINGS_OUT)/case $(RELEASE_1_3_NETLIST) $(SYNTH_NETLIST) \
	  $(RESET_CROSSINGS_LIBS)

# The tier reset sweep (tb/tier_reset.sh's test) on the routed netlist with its own delays at SS, from
# sign-off's parasitics; its bad input is release 1.3's routed layout, extracted here, on which the
# sweep must lose or double a command, or find the FIFO's pointers disagreeing.
.PHONY: reset-sweep reset-sweep-case
RESET_SWEEP_OUT ?= $(FLOW_BUILD)/reset_sweep

reset-sweep:
	$(RESET_SWEEP) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def $(SIGNOFF_OUT)/parasitics/SS.spef $(RESET_SWEEP_OUT) SS

reset-sweep-case: $(RELEASE_1_3_DEF)
	@mkdir -p $(RESET_SWEEP_OUT)/case
	-DEF_FILE=$(RELEASE_1_3_DEF) EXTRACT_SPEF=$(RESET_SWEEP_OUT)/case/release_1_3.spef $(RESET_PATH) \
	  > $(RESET_SWEEP_OUT)/case/extract.log 2>&1
	@if SWEEP_SEEDS=1 $(RESET_SWEEP) $(RELEASE_1_3_DIR)/build/pme_top/results/asap7/pme_top/base/6_final.v $(RELEASE_1_3_DEF) \
	    $(RESET_SWEEP_OUT)/case/release_1_3.spef $(RESET_SWEEP_OUT)/case SS > $(RESET_SWEEP_OUT)/case/sweep.log 2>&1; then \
	  echo "reset sweep case release_1_3: FAIL, the sweep passed"; exit 1; fi
	@grep -E 'ERROR .*(pointers disagree|never reached|no outstanding request|twice)' $(RESET_SWEEP_OUT)/case/sim.SS.seed1.log | head -5
	@grep -qE 'ERROR .*(pointers disagree|never reached|no outstanding request|twice)' $(RESET_SWEEP_OUT)/case/sim.SS.seed1.log \
	  || { echo "reset sweep case release_1_3: FAIL, no lost, doubled or split command"; exit 1; }
	@echo "reset sweep cases: 1 passed, 0 failed"

# clock insertion and skew per domain in both modes on the routed layout, macros' clock pins
# included, with the sign-off run's SS parasitics; and its bad input
.PHONY: clock-tree clock-tree-case
CLOCK_TREE = DEF_FILE=$(FLOW_RESULTS)/6_final.def SPEF_FILE=$(SIGNOFF_OUT)/parasitics/SS.spef openroad -no_init -exit scripts/clock_tree.tcl
clock-tree:
	MODE=func $(CLOCK_TREE); func=$$?; MODE=shift $(CLOCK_TREE); shift=$$?; [ $$func -eq 0 ] && [ $$shift -eq 0 ]

clock-tree-case:
	EXTRA_SDC=tests/cases/clock_late.sdc MODE=func $(CLOCK_TREE) | grep -q '^FAIL core_clk' && echo "clock tree case: caught in func"
	EXTRA_SDC=tests/cases/clock_late_shift.sdc MODE=shift $(CLOCK_TREE) | grep -c '^FAIL scan_clk on the' | grep -qx 3 \
	  && echo "clock tree case: caught in shift"

# a pseudo-random stream shifted through every scan chain of the routed netlist, and its bad input
.PHONY: scan-shift scan-shift-case
scan-shift:
	$(SCAN_SHIFT) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv build/scan_shift/run

scan-shift-case:
	bash tests/cases/scan_shift_bad.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv $(SCAN_SHIFT)

# Hand-off views of the routed layout for chip integration: GDS, abstract LEF, netlist, SPEF and
# Liberty per corner, and one flat SDC per mode. OpenROAD extracts the parasitics and flattens the
# SDCs, as sign-off does, so the top gets the wires and port budgets that the block was signed off on.
# The mean clock arrival that the budgets count from is measured in a session of its own for each mode
# and corner (logs/arrival_MODE_CORNER.tsv), because corners that share a session mix their delays.
# The models are written by the layout tool's timer. Sessions of sign-off's timer, one a mode and
# corner and run side by side, then time every input, output and clock pin of each model again and
# move each table that asks less than the block needs, listing them (logs/arcs_MODE_CORNER.tsv). The
# outputs and clock pins are timed at the slews that the flat SDC's driving cells give at the clock
# ports (logs/slews_CORNER.tsv).
.PHONY: views views-check views-check-case
VIEWS_OUT ?= $(FLOW_BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_ENV = DEF_FILE=$(FLOW_RESULTS)/6_final.def VIEWS_OUT=$(VIEWS_OUT)
VIEWS_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit
views_log = > $(VIEWS_OUT)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/$(1).log; exit 1; }

views:
	@for file in 6_final.def 6_final.gds 6_final.v; do \
	  test -s $(FLOW_RESULTS)/$$file || { echo "views: $(FLOW_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)/logs $(VIEWS_OUT)/pme_top.* $(VIEWS_OUT)/pme_top_*
	mkdir -p $(VIEWS_OUT)/logs
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_OUT)/pme_top.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_OUT)/pme_top.v
	$(VIEWS_ENV) CORNER=SS $(VIEWS_PNR) flow/views_layout.tcl $(call views_log,layout)
	$(VIEWS_ENV) CORNER=SS $(VIEWS_OPENROAD) flow/views_spef.tcl $(call views_log,spef)
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ENV) CORNER=SS MODE=$$mode SPEF_FILE=$(VIEWS_OUT)/pme_top_SS.spef $(VIEWS_OPENROAD) flow/views_sdc.tcl \
	    $(call views_log,sdc_$$mode); \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) CORNER=$$corner MODE=$$mode SPEF_FILE=$(VIEWS_OUT)/pme_top_$$corner.spef $(VIEWS_PNR) \
	      flow/views_timing.tcl $(call views_log,model_$${mode}_$$corner); \
	    $(VIEWS_ENV) CORNER=$$corner MODE=$$mode SPEF_FILE=$(VIEWS_OUT)/pme_top_$$corner.spef $(VIEWS_OPENROAD) \
	      scripts/clock_arrivals.tcl $(call views_log,arrival_$${mode}_$$corner); \
	  done; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) CORNER=$$corner SPEF_FILE=$(VIEWS_OUT)/pme_top_$$corner.spef \
	    SLEWS_SDC=$(VIEWS_OUT)/pme_top_$(firstword $(VIEWS_MODES)).sdc SLEWS_FILE=$(VIEWS_OUT)/logs/slews_$$corner.tsv \
	    $(VIEWS_OPENROAD) flow/views_slews.tcl $(call views_log,slews_$$corner); \
	done
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import model_arcs; \
	  [model_arcs.register_libraries(corner, sys.argv[1]) for corner in sys.argv[2:]]' $(VIEWS_OUT)/logs $(VIEWS_CORNERS)
	pids=; for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) CORNER=$$corner MODE=$$mode SPEF_FILE=$(VIEWS_OUT)/pme_top_$$corner.spef VIEWS_LIBS=$(VIEWS_OUT)/logs/liberty \
	      openroad -no_init -threads 1 -exit flow/views_raise.tcl > $(VIEWS_OUT)/logs/raise_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    grep -q '^views-arcs: ' $(VIEWS_OUT)/logs/raise_$${mode}_$$corner.log \
	      || { tail -20 $(VIEWS_OUT)/logs/raise_$${mode}_$$corner.log; failed=1; }; \
	  done; \
	done; \
	test $$failed = 0

views-check:
	VIEWS_THREADS=$(FLOW_THREADS) python3 flow/views_check.py $(VIEWS_OUT)

# Each case damages one view in a linked copy of the views and must make the check fail.
views-check-case:
	VIEWS_THREADS=$(FLOW_THREADS) bash tests/cases/views_check_bad.sh $(VIEWS_OUT)

# Hand-off figures of one run, from that run's own reports: the pin map from its routed DEF, and the
# clock arrivals of make views, sign-off's hold slack and the hold-buffer share, written between the
# handoff-figures markers of the documents. Run make views on the same layout first. For a metal-only
# change, HANDOFF_START names the DEF it started from, and for a layout at a frozen outline the
# reference DEF of sign-off's [frozen] table, which its report lists too.
.PHONY: pin-map handoff-figures handoff-figures-case
RUN_NAME ?= final_pass
HANDOFF_OUT ?= $(VIEWS_OUT)/handoff
HANDOFF_DOCS = doc/integration.rst README.rst

# The cell-share check exits 1 when a limit is missed, so its exit status goes into the log, and the
# figures script judges it with the tally.
cell_shares_log = $(MAKE) --no-print-directory cell-shares > $(1) 2>&1; echo "make cell-shares: exit $$?" >> $(1)

pin-map:
	python3 scripts/pin_map.py $(FLOW_RESULTS)/6_final.def doc/pin_map.rst --run $(RUN_NAME)

handoff-figures: pin-map
	@mkdir -p $(HANDOFF_OUT)
	$(call cell_shares_log,$(HANDOFF_OUT)/cell_shares.log)
	python3 scripts/handoff_figures.py --run $(RUN_NAME) --report $(SIGNOFF_OUT)/report.json \
	  --def $(FLOW_RESULTS)/6_final.def $(if $(HANDOFF_START),--start $(HANDOFF_START)) --arrivals $(VIEWS_OUT)/logs \
	  --cell-shares $(HANDOFF_OUT)/cell_shares.log $(HANDOFF_DOCS)

# Each case damages one input in a copy and must stop the script with its own message, leaving copies
# of the documents untouched.
handoff-figures-case:
	@mkdir -p $(HANDOFF_OUT)/case
	$(call cell_shares_log,$(HANDOFF_OUT)/case/cell_shares.log)
	bash tests/cases/handoff_figures_bad.sh $(HANDOFF_OUT)/case $(SIGNOFF_OUT)/report.json $(FLOW_RESULTS)/6_final.def \
	  $(VIEWS_OUT)/logs $(HANDOFF_OUT)/case/cell_shares.log $(HANDOFF_START)

# Every port arc of the Liberty models, and the clock pins' insertion, pulse width and period arcs,
# against OpenSTA's timing of the routed layout with the views' SPEF and flat SDCs, each mode and
# corner in sessions of its own (about 25 minutes each). Only an arc that asks less of the top than
# the block needs fails; one that asks more is listed. The cases alter copies of the func SS model
# (one setup arc lowered, the earliest insertion of core_clk and the earliest falling output of
# ft_wr_valid made later, the latest falling insertion of st_clk made earlier), and each must be
# reported; they take the block's figures of the last model-arcs run.
.PHONY: model-arcs model-arcs-case
MODEL_ARCS = python3 scripts/model_arcs.py $(VIEWS_OUT) --def $(FLOW_RESULTS)/6_final.def
MODEL_ARCS_JOBS ?= 2

model-arcs:
	$(MODEL_ARCS) --jobs $(MODEL_ARCS_JOBS)

model-arcs-case:
	$(MODEL_ARCS) --reuse --modes func --corners SS --case
