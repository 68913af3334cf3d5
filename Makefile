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
	  done; \
	done

views-check:
	VIEWS_THREADS=$(FLOW_THREADS) python3 flow/views_check.py $(VIEWS_OUT)

# Each case damages one view in a linked copy of the views and must make the check fail.
views-check-case:
	VIEWS_THREADS=$(FLOW_THREADS) bash tests/cases/views_check_bad.sh $(VIEWS_OUT)
